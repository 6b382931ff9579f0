set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set ::die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Spreads the named pins evenly from start to end along one edge, each on a track of its layer.
proc ::place_edge {names edge start end} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
    if {$edge in {east west}} {
        set layer met3
        set offset 0.34
        set pitch 0.68
        set size {2.0 0.3}
    } else {
        set layer met2
        set offset 0.23
        set pitch 0.46
        set size {0.28 2.0}
    }
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            south { set location [list $along 0.0] }
            north { set location [list $along $::die_height] }
            east { set location [list $::die_width $along] }
            west { set location [list 0.0 $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}
proc ::bus {pattern} {
    set names {}
    foreach terminal [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$terminal getName]]} {
            lappend names [$terminal getName]
        }
    }
    return [lsort -dictionary $names]
}

# Pairs each output bit with the input bit of the same index. A mirrored neighbor then faces
# every output with its own input one slot along.
proc ::interleave {outputs inputs} {
    set pairs {}
    foreach output $outputs input $inputs {
        lappend pairs $output $input
    }
    return $pairs
}

# WEST EDGE
# Every group that faces the top sits on the half toward the north-west corner, which lies beside a
# side strip and near the horizontal channel in every copy. From the middle of the edge upward:
# test, threshold, hit bus, clock and reset, report. Groups are 2.1 um a pin with 6 um between them.
set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend lanes "patch_valid\[$lane\]"
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend lanes "patch_code\[[expr {8 * $lane + $bit}]\]"
    }
}
set test [list scan_en test_mode {*}[::bus scan_in*] {*}[::bus scan_out*]]
set central [list trig_rst_n trig_clk {*}[::bus sector_id*]]
set report [concat [::bus report_seeds*] [::bus report_hot*] [::bus report_face*]]

set along [expr {0.50 * $::die_height + 5.0}]
foreach group [list $test [::bus hot_threshold*] $lanes $central $report] {
    set span [expr {2.1 * ([llength $group] - 1)}]
    ::place_edge $group west $along [expr {$along + $span}]
    set along [expr {$along + $span + 6.0}]
}
if {$along - 6.0 > $::die_height - 10.0} {
    error "west edge groups end at [format %.1f [expr {$along - 6.0}]] um, past the north-west corner"
}

# EAST EDGE
# Horizontal ring, then the polar outputs within 60 um of the north-east corner.
::place_edge [::interleave [::bus ringh_out*] [::bus ringh_in*]] east 15.0 [expr {$::die_height - 75.0}]
::place_edge [::bus polar_out*] east [expr {$::die_height - 55.0}] [expr {$::die_height - 5.0}]

# NORTH EDGE
# Vertical ring, then the polar inputs within 60 um of the north-east corner.
::place_edge [::interleave [::bus ringv_out*] [::bus ringv_in*]] north 15.0 [expr {$::die_width - 75.0}]
::place_edge [::bus polar_in*] north [expr {$::die_width - 55.0}] [expr {$::die_width - 5.0}]

write_pin_placement $::env(RESULTS_DIR)/2_pins.tcl
