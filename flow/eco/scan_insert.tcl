# CHAINS OF THE FROZEN DATABASE
# Each chain is walked from its scan input through the scan data pins.
set scan_data_pins {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        set data [$inst findITerm SCD]
        if {[$data getNet] ne "NULL"} {
            dict lappend scan_data_pins [[$data getNet] getName] $inst
        }
    }
}

# Hold buffers of the shift paths sit between some flops, and a flop's output can feed its own
# logic as well as such a buffer, so the walk searches the buffers behind a net for the one scan
# data pin that it reaches. A new flop is inserted where the chain reaches that pin.
proc ::chain_step {net pins_name} {
    upvar $pins_name pins
    set queue [list $net]
    set found {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $pins [$net getName]]} {
            lappend found $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    if {[llength $found] > 1} {
        utl::error FLW 975 "Scan path from [[lindex $found 0] getName] reaches [llength $found] scan data pins."
    }
    return [lindex $found 0]
}

set chain_count 0
set chain_lengths {}
set chain_of {}
set chain_net {}
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    set net [::chain_step [[$block findBTerm "scan_in\[$chain_count\]"] getNet] scan_data_pins]
    set length 0
    while {$net ne ""} {
        set flops [dict get $scan_data_pins [$net getName]]
        if {[llength $flops] != 1} {
            utl::error FLW 971 "Chain $chain_count forks at net [$net getName]."
        }
        set flop [lindex $flops 0]
        set net [::chain_step [[$flop findITerm Q] getNet] scan_data_pins]
        incr length
        # The last flop has no successor, so no new flop goes after it.
        if {$net ne ""} {
            dict set chain_of [$flop getName] $chain_count
            dict set chain_net [$flop getName] $net
        }
    }
    lappend chain_lengths $length
    incr chain_count
}
utl::info FLW 974 "Scan chains before the change: [join $chain_lengths { }] flops."

# PLACES IN THE CHAINS
# New flops go behind the nearest old flop of a chain that is still short, so that the chains
# end up within one flop of each other.
set total [expr [join $chain_lengths +] + [llength $new_registers]]
set target [expr {($total + $chain_count - 1) / $chain_count}]
set room {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set room $chain [expr {$target - [lindex $chain_lengths $chain]}]
}

set choices {}
foreach inst $new_registers {
    set taken {}
    foreach other [::nearest_registers $block $inst [dict size $chain_of]] {
        if {![dict exists $chain_of [$other getName]]} continue
        set chain [dict get $chain_of [$other getName]]
        if {[dict exists $taken $chain] && [dict get $taken $chain] >= [llength $new_registers]} continue
        dict incr taken $chain
        lassign [::centre $inst] x y
        lassign [::centre $other] other_x other_y
        lappend choices [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $inst $other $chain]
    }
}

set placed {}
set used {}
foreach choice [lsort -integer -index 0 $choices] {
    lassign $choice distance inst other chain
    if {[dict exists $placed [$inst getName]] || [dict exists $used [$other getName]]} continue
    if {[dict get $room $chain] <= 0} continue
    dict set placed [$inst getName] $chain
    dict set used [$other getName] 1
    dict incr room $chain -1

    set before [dict get $chain_net [$other getName]]
    set successor [lindex [dict get $scan_data_pins [$before getName]] 0]
    [$inst findITerm SCD] connect $before
    [$successor findITerm SCD] disconnect
    [$successor findITerm SCD] connect [[$inst findITerm Q] getNet]
    ::touch $before
    ::touch [[$inst findITerm Q] getNet]
    lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
}
if {[dict size $placed] != [llength $new_registers]} {
    utl::error FLW 972 "Only [dict size $placed] of [llength $new_registers] new flops found a chain place."
}
utl::info FLW 973 "Scan chains: [join $chain_lengths { }] flops."
