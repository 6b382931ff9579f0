set block [ord::get_db_block]

# The clock port behind a register, through clock gates and buffers.
proc clock_port {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]: clock pin not connected"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "[$net getName]: no driver"
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
  }
}

# Snake order in bands of 50 um, so that each link of a chain is short.
proc by_location {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / (50.0 * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Links each register's scan input to the net before it and returns the last net.
proc stitch {net insts} {
  foreach inst $insts {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }
  return $net
}

# REGISTERS BY DOMAIN
set domains [dict create trig_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] ne "NULL"} {
    continue
  }
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
if {[dict size $domains] != 2} {
  error "scan registers on clocks [dict keys $domains]"
}

# PARTITION CHAINS
# Each top chain 0 to 6 already runs through two or three partition chains. The top's own trigger
# registers follow those with the fewest, so the longest chain grows no further, and every
# partition's scan input keeps the net that the RTL gives it.
proc first_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

set least 99
for {set chain 0} {$chain < 7} {incr chain} {
  set head [first_input [[$block findBTerm scan_in\[$chain\]] getNet]]
  set length 0
  set iterm $head
  while {$iterm ne ""} {
    incr length
    dict set tails $chain [[$iterm getInst] getName]
    set pin [string map {scan_in scan_out} [[$iterm getMTerm] getName]]
    set iterm [first_input [[[$iterm getInst] findITerm $pin] getNet]]
  }
  dict set heads $chain $head
  dict set lengths $chain $length
  set least [expr {min($least, $length)}]
}
set shortest {}
dict for {chain length} $lengths {
  if {$length == $least} {
    lappend shortest $chain
  }
}

# TRIGGER CHAINS
# The output registers of the trigger word stand in the north strip above the west side strip. They
# are stitched in one run at the head of the chain whose partition chains end in u_sector3, whose
# interface lies in the same strip, so that one scan net enters the north strip and one leaves it.
set word_registers {}
set registers {}
foreach inst [dict get $domains trig_clk] {
  if {[string match u_decide.trig_word* [$inst getName]]} {
    lappend word_registers $inst
  } else {
    lappend registers $inst
  }
}
set registers [by_location $registers]
set word_chain ""
foreach chain $shortest {
  if {[dict get $tails $chain] eq "u_sector3"} {
    set word_chain $chain
  }
}
if {$word_chain eq "" || [llength $word_registers] != 32} {
  error "no chain for the [llength $word_registers] trigger word registers"
}
set share [expr {int(ceil([llength $registers] / double([llength $shortest])))}]
set first 0
foreach chain $shortest {
  set group [lrange $registers $first [expr {$first + $share - 1}]]
  incr first $share
  if {$chain == $word_chain} {
    set group [concat [by_location $word_registers] $group]
  }
  set port [$block findBTerm scan_out\[$chain\]]
  set tail [$port getNet]
  set last [stitch $tail $group]
  $port disconnect
  $port connect $last
  # The partition's output net would keep the port's name, which a netlist then reads as the port.
  $tail rename scan_tail_$chain
  puts "scan: chain $chain holds [llength $group] top registers and $least partition chains"
}

# FABRIC CHAIN
# scan_out[7] is tied low in the RTL, and its tie cell gives way to the last fabric register.
set registers [by_location [dict get $domains fab_clk]]
set last [stitch [[$block findBTerm scan_in\[7\]] getNet] $registers]
set port [$block findBTerm scan_out\[7\]]
set tied [$port getNet]
foreach iterm [$tied getITerms] {
  set tie [$iterm getInst]
  $iterm disconnect
  set used 0
  foreach other [$tie getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $tie
  }
}
$port disconnect
$port connect $last
odb::dbNet_destroy $tied
puts "scan: chain 7 holds [llength $registers] fabric registers"
