# LIBRARIES OF ONE CORNER
# Each session loads one corner, so that the partition view keeps its own clock-to-output. The
# partition has no typical view, and the typical session reports clock slew alone.
set corner $::env(CHECK_CORNER)
set stdcell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set stdcell_lib [dict get {slow ss_100C_1v60 fast ff_n40C_1v95 typical tt_025C_1v80} $corner]
read_liberty $stdcell_lib_dir/sky130_fd_sc_hd__$stdcell_lib.lib
foreach sram {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $::env(KIT_VIEWS)/${sram}_TT_1p8V_25C.lib
}
set sector_corner [expr {$corner eq "typical" ? "slow" : $corner}]
read_liberty $::env(SECTOR_VIEWS)/trg_sector_$sector_corner.lib

# DATABASE, CONSTRAINTS AND PARASITICS
# The mode as sign-off reads it, with the test controls held by case analysis. The clocks must
# exist before the estimate, which gives clock nets their own layer.
read_db $::env(CHECK_ODB)
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
puts [format "check: %s mode, %s corner, %s parasitics, %s" $::env(CHECK_MODE) $corner $parasitics \
  [file tail $::env(CHECK_ODB)]]

# CLOCK ARRIVALS
# The clock and its rising edge at a pin, midway between early and late, in ns.
proc clock_at {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set clock [lindex [dict keys $times] 0]
  return [list $clock [expr {[lindex [dict get $times $clock] 1] * 1e9}]]
}

proc arrival {pin} {
  return [lindex [clock_at $pin] 1]
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A partition's registers see its pin arrival plus the tree inside, which its view gives as the
# rising clock tree path, early and late.
proc tree_inside {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set found {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "$path: no $kind clock tree path"
    }
    lappend found $value
  }
  return $found
}
set inside [tree_inside $::env(SECTOR_VIEWS)/trg_sector_$sector_corner.lib]

set registers {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict lappend registers $clock [expr {[lindex $corners 1] * 1e9}]
  }
}
dict for {clock values} $registers {
  lassign [stats $values] mean low high
  set mean_arrival($clock) $mean
  puts [format "registers %-8s %5d  mean %6.3f  min %6.3f  max %6.3f ns" $clock [llength $values] $mean $low $high]
}

# CLOCK SLEW AT REGISTERS
set worst 0.0
set worst_pin ""
set over 0
foreach pin [all_registers -clock_pins] {
  if {[regexp {^(trg_sector|sky130_sram)} [get_property [$pin instance] ref_name]]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9}]
  if {$slew > 0.15} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock slew at registers, worst %.3f ns at %s, %d over 0.15 ns" $worst $worst_pin $over]
if {$corner eq "typical"} {
  exit
}

set partition_times {}
set sector_names [lsort [lmap inst [get_cells -filter "ref_name == trg_sector" *] {get_full_name $inst}]]
foreach name $sector_names {
  set pin [get_pins $name/trig_clk]
  set at_pin [arrival $pin]
  set at_registers [expr {$at_pin + ([tcl::mathfunc::min {*}$inside] + [tcl::mathfunc::max {*}$inside]) / 2}]
  lappend partition_times $at_registers
  puts [format "partition %-10s pin %6.3f  registers %6.3f  against top mean %+6.3f ns" \
    $name $at_pin $at_registers [expr {$at_registers - $mean_arrival(trig_clk)}]]
}
lassign [stats $partition_times] mean low high
puts [format "partition skew %.3f ns" [expr {$high - $low}]]

foreach pin [lsort [get_pins -hierarchical {*u_sram/clk0 *u_sram/clk1}]] {
  lassign [clock_at $pin] clock time
  puts [format "sram %-32s %-8s %6.3f  against top mean %+6.3f ns" [get_full_name $pin] $clock \
    $time [expr {$time - $mean_arrival($clock)}]]
}

# PORT REGISTERS
# Clock gates are no sinks of the tree, so only flops count here.
proc report_port_registers {label args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set worst 0.0
  set worst_pin ""
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      if {![regexp {__s?e?df} [get_name [$inst liberty_cell]]]} {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
      if {$clock_pin eq ""} {
        continue
      }
      lassign [clock_at $clock_pin] clock time
      set offset [expr {$time - $::mean_arrival($clock)}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin [get_full_name $clock_pin]
      }
    }
  }
  puts [format "port registers %-10s %4d paths, worst %+6.3f ns at %s" $label [llength $paths] $worst $worst_pin]
}
report_port_registers hit_links -from [get_ports {hit_valid* hit_chan*}]
report_port_registers trig_word -to [get_ports trig_word*]
report_port_registers ahb_in -from [get_ports ahb_h*]
report_port_registers ahb_out -to [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
report_port_registers scan -from [get_ports scan_in*]
report_port_registers scan -to [get_ports scan_out*]

# SLACK BY INTERFACE
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1]
  set slack 1e30
  set where ""
  foreach path_end $paths {
    if {[$path_end slack] < $slack} {
      set slack [$path_end slack]
      set where [get_full_name [[$path_end path] pin]]
    }
  }
  if {$where eq ""} {
    return [list - none]
  }
  return [list [format %+.3f [expr {$slack * 1e9}]] $where]
}

proc report_interface {label args} {
  lassign [worst max {*}$args] setup setup_at
  lassign [worst min {*}$args] hold hold_at
  puts [format "%-22s setup %7s (%s)  hold %7s (%s)" $label $setup $setup_at $hold $hold_at]
}

set sector_clocks [get_pins [lmap name $sector_names {string cat $name /trig_clk}]]
set top_registers [all_registers -cells]
set ring_inputs [get_pins {u_sector*/ringh_in* u_sector*/ringv_in* u_sector*/polar_in*}]
set hit_inputs [get_pins {u_sector*/patch_* u_sector*/hot_threshold* u_sector*/trig_rst_n}]
report_interface "ring and polar" -from $sector_clocks -to $ring_inputs
report_interface "partition scan" -from $sector_clocks -to [get_pins u_sector*/scan_in*]
report_interface "top to partition" -through [get_pins {u_sector*/patch_* u_sector*/hot_threshold*}]
report_interface "top scan to partition" -from [concat [all_inputs] $top_registers] -to [get_pins u_sector*/scan_in*]
report_interface "partition to top" -from $sector_clocks -through [get_pins u_sector*/report_*]
report_interface "partition to ports" -from $sector_clocks -to [all_outputs]
report_interface "into srams" -to [get_pins -hierarchical {*u_sram/addr* *u_sram/din* *u_sram/csb* *u_sram/web* *u_sram/wmask*}]
report_interface "out of srams" -through [get_pins -hierarchical {*u_sram/dout*}]
report_interface "trig_clk" -to [get_clocks trig_clk]
report_interface "fab_clk" -to [get_clocks fab_clk]
report_interface "everything"
