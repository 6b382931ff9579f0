read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# SCAN FLOPS
set ::scan_flop_pattern {^sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+$}
set ::buffer_pattern {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+s)_[0-9]+$}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp $::scan_flop_pattern [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# The pins that a net hands the chain on to. Buffers that repair or port buffering put on the
# path are passed through, so a flop's output may reach both logic and the next scan input.
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp $::scan_flop_pattern $master] && $pin eq "SCD"} {
      lappend loads $iterm
    } elseif {$master eq "trg_sector" && [string match scan_in* $pin]} {
      lappend loads $iterm
    } elseif {[regexp $::buffer_pattern $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[chain_loads $output]
      }
    }
  }
  return $loads
}

# Whether a net reaches the port, directly or through buffers.
proc chain_ends_at {net port} {
  if {[[$port getNet] getName] eq [$net getName]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp $::buffer_pattern [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [chain_ends_at $output $port]} {
        return 1
      }
    }
  }
  return 0
}

# CHAIN TRACE
# Each chain is followed from its scan input port to its scan output port. A partition counts as
# one step here, and its own chain length is added by the caller.
set chains [open $::env(SCAN_CHAINS) w]
set visited 0
set chain_flops [dict create]
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set flops {}
  set steps {}
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  while {![chain_ends_at $net $output_port]} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 911 "Scan chain $chain has [llength $loads] next steps at net [$net getName]."
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend flops $inst
      lappend steps flop
      set net [[$inst findITerm Q] getNet]
    } else {
      regexp {\[([0-9]+)\]} $pin -> partition_chain
      lappend steps "[$inst getName]:$partition_chain"
      set net [[$inst findITerm "scan_out\[$partition_chain\]"] getNet]
    }
    if {[llength $steps] > 100000} {
      utl::error FLW 912 "Scan chain $chain does not reach scan_out\[$chain\]."
    }
  }
  set partition_steps [lsearch -all -inline -not $steps flop]
  puts $chains "$chain [llength $flops] $partition_steps"
  utl::info FLW 913 "Scan chain $chain: [llength $flops] flops, partition chains: [expr {[llength $partition_steps] ? $partition_steps : {none}}]"
  dict set chain_flops $chain $flops
  incr visited [llength $flops]
  incr chain
}
close $chains

if {$visited != $scan_flops} {
  utl::error FLW 914 "$scan_flops scan flops, of which $visited lie on a chain."
}

# SHIFT CONE
# While scan_en is high, a flop's data and enable inputs and a clock gate's enable are not
# selected, and nor is a partition's functional input. The logic that drives only those is left
# out of the netlist, since its activity took four fifths of the simulation time.
if {![info exists ::env(SCAN_FULL)]} {
  proc shift_inputs {inst} {
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[regexp $::scan_flop_pattern $master] && $pin in {D DE}} {
        continue
      }
      if {[string match sky130_fd_sc_hd__sdlclkp_* $master] && $pin eq "GATE"} {
        continue
      }
      if {$master eq "trg_sector" && ![regexp {^(trig_clk|trig_rst_n|scan_en|test_mode|scan_in)} $pin]} {
        continue
      }
      lappend inputs $iterm
    }
    return $inputs
  }

  set queue {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $::scan_flop_pattern $master] || [string match sky130_fd_sc_hd__sdlclkp_* $master]
        || $master eq "trg_sector"} {
      lappend queue $inst
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      set driver [[$bterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend queue [$driver getInst]
      }
    }
  }

  set kept [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    if {[dict exists $kept $inst]} {
      continue
    }
    dict set kept $inst 1
    foreach iterm [shift_inputs $inst] {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && ![dict exists $kept [$driver getInst]]} {
        lappend queue [$driver getInst]
      }
    }
  }

  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![dict exists $kept $inst]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  utl::info FLW 916 "Shift cone: [dict size $kept] instances kept, $removed left out."
}

write_verilog $::env(SCAN_NETLIST)

# SWAPPED COPY
# For the negative run, two scan inputs trade their nets, a quarter and a half of the way along
# the own flops of the first chain that has four or more. The chain then skips the flops between
# them, which form a loop.
if {[info exists ::env(SCAN_SWAP_NETLIST)]} {
  set flops {}
  dict for {chain flops} $chain_flops {
    if {[llength $flops] >= 4} {
      break
    }
  }
  if {[llength $flops] < 4} {
    utl::error FLW 917 "No chain has four flops of its own to swap."
  }
  set first [[lindex $flops [expr {[llength $flops] / 4}]] findITerm SCD]
  set second [[lindex $flops [expr {[llength $flops] / 2}]] findITerm SCD]
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  utl::info FLW 915 "Chain $chain: swapped the scan inputs of [[$first getInst] getName] and [[$second getInst] getName]."
  write_verilog $::env(SCAN_SWAP_NETLIST)
}
