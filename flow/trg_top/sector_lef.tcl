proc read_lines {path} {
  set channel [open $path r]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# KIT ANTENNA AREAS
# Gate area of each cell input and drain area of each cell output, by master and pin.
set master ""
set pin ""
foreach line [read_lines $::env(CELL_LEF)] {
  if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
    continue
  }
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind area]} {
    dict set kit_area $master/$pin $kind $area
  }
}

# SIDE-AREA RULES
# Thickness of each layer and the ratio of its PWL at a diffusion area.
set layer ""
foreach line [read_lines $::env(TECH_LEF)] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  if {[regexp {^\s*THICKNESS\s+([0-9.]+)} $line -> thickness]} {
    dict set thickness_of $layer $thickness
  }
  if {[regexp {ANTENNADIFFSIDEAREARATIO\s+PWL\s+\((.*)\)\s*;} $line -> points]} {
    dict set side_rule $layer [regexp -all -inline {[0-9.]+} $points]
  }
}

proc side_ratio {points diff} {
  set ratio [lindex $points 1]
  for {set index 0} {$index + 3 < [llength $points]} {incr index 2} {
    lassign [lrange $points $index [expr {$index + 3}]] d0 r0 d1 r1
    if {$diff >= $d1} {
      set ratio $r1
    } elseif {$diff > $d0} {
      set ratio [expr {$r0 + ($r1 - $r0) * ($diff - $d0) / ($d1 - $d0)}]
    }
  }
  return $ratio
}

# Side-area ratio and required ratio of each layer for the gates of one net, by the partition's own
# check, which joins a layer's wires, diodes and gates only through the layers up to it. A layer
# takes the worst of the net's gates.
proc net_side_ratios {name report} {
  check_antennas -net $name -verbose -report_file $report
  set ratios [dict create]
  set layer ""
  set partial ""
  foreach line [read_lines $report] {
    if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
      set partial ""
    } elseif {[regexp {^\s*Partial area ratio:\s+([0-9.]+)} $line -> partial]} {
    } elseif {[regexp {^\s*Required ratio:\s+([0-9.]+) \(Side area\)} $line -> required]} {
      if {$layer eq "" || $partial eq ""} {
        error "$report: a side-area ratio without its layer"
      }
      if {![dict exists $ratios $layer]
          || $required - $partial < [lindex [dict get $ratios $layer] 1] - [lindex [dict get $ratios $layer] 0]} {
        dict set ratios $layer [list $partial $required]
      }
    }
  }
  return $ratios
}

# Side area of a net's wires on each layer, in um2, joined or not.
proc net_side_areas {net units} {
  set areas [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $areas
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set side [expr {2.0 * ([$shape getDX] + [$shape getDY]) / $units * [dict get $::thickness_of $layer]}]
      if {[dict exists $areas $layer]} {
        set side [expr {$side + [dict get $areas $layer]}]
      }
      dict set areas $layer $side
    }
  }
  return $areas
}

# PARTITION PINS
# The abstract gives no antenna areas, so the router would neither protect the nets into the
# partition nor credit the drivers of the nets out of it. Each input takes the diffusion area of its
# pin diodes, and each output the drain area of its driver.
read_db $::env(SECTOR_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $kit_area $key]} {
      continue
    }
    if {[$iterm isInputSignal] && [dict exists $kit_area $key GATE]} {
      set gate [expr {$gate + [dict get $kit_area $key GATE]}]
    }
    if {[dict exists $kit_area $key DIFF] && ([$iterm isOutputSignal] || [string match *__diode_* $key])} {
      set diff [expr {$diff + [dict get $kit_area $key DIFF]}]
    }
  }
  dict set pin_area [$bterm getName] [list $gate $diff]
}

# GATE AREAS OF THE INPUTS
# The top's check sees neither the partition's own wires nor where its gates and diodes join them,
# and takes the gate and the diodes to be at the pin. So an input's gate area is given as 0.06 um2,
# under half the smallest cell input of the kit, and less where a layer from the pin's up leaves
# less of the ratio to the top's wires: by the side-area ratio inside, and by the required ratio
# inside against the one that the pin's diodes give the top.
# A database before routing (the landing checks' top) has no wires to count.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set report [file rootname $::env(OUTPUT_LEF)]_antennas.txt
set reduced 0
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [dict get $pin_area $name] gate diff
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend sides [list output $name $diff [net_side_areas [$bterm getNet] $units]]
    continue
  }
  if {[$bterm getIoType] ne "INPUT" || $gate == 0} {
    continue
  }

  set model [expr {min($gate, 0.06)}]
  set plain $model
  if {!$routed} {
    dict set pin_area $name [list $model $diff]
    continue
  }
  set pin_level [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  set ratios [net_side_ratios $name $report]
  set inside ""
  set layers {}
  foreach layer [$tech getLayers] {
    set layer_name [$layer getName]
    if {[$layer getType] ne "ROUTING" || ![dict exists $side_rule $layer_name]} {
      continue
    }
    if {[dict exists $ratios $layer_name]} {
      set inside [dict get $ratios $layer_name]
    } elseif {$inside ne ""} {
      set inside [list 0.0 [lindex $inside 1]]
    }
    if {[$layer getRoutingLevel] < $pin_level || $inside eq ""} {
      continue
    }
    lassign $inside partial required
    set top [side_ratio [dict get $side_rule $layer_name] $diff]
    set model [expr {min($model, $gate * ($required - $partial) / $top)}]
    dict set layers $layer_name [list [expr {$partial * $gate}] $required]
  }
  if {$inside eq ""} {
    error "$name: the partition's check gives no side-area ratio"
  }
  if {$model <= 0} {
    error "$name: the partition's own wires take the whole antenna ratio of its gates"
  }
  if {$model < $plain} {
    incr reduced
  }
  dict set pin_area $name [list $model $diff]
  lappend sides [list input $name $gate $diff $model $layers]
}

# OWN WIRES FOR THE TOP
# A net driven from a partition's output joins that driver's own wires to the top's gates and to
# the ring and polar inputs of another copy (361 um2 of side area on met4 behind polar_out[0]). No
# gate area at a pin can stand for those, so the top's clean-up stage reads them from this table:
# by input, its gate, diode and model areas and, from the pin's layer up, the side area inside and
# the required ratio inside; by output, its drain and the side area of each layer of its net.
set channel [open [file rootname $::env(OUTPUT_LEF)]_sides.txt w]
puts $channel [join $sides "\n"]
close $channel

set output {}
set annotated 0
foreach line [read_lines $::env(SECTOR_LEF)] {
  lappend output $line
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {![regexp {^\s*DIRECTION\s+(INPUT|OUTPUT)\s*;} $line -> direction] || ![dict exists $pin_area $pin]} {
    continue
  }
  lassign [dict get $pin_area $pin] gate diff
  if {$direction eq "INPUT" && $gate > 0} {
    lappend output [format "    ANTENNAGATEAREA %.4f ;" $gate]
    if {$diff > 0} {
      lappend output [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    incr annotated
  } elseif {$direction eq "OUTPUT" && $diff > 0} {
    lappend output [format "    ANTENNADIFFAREA %.4f ;" $diff]
    incr annotated
  }
}
if {$annotated != [dict size $pin_area]} {
  error "[file tail $::env(SECTOR_DB)]: antenna areas for $annotated of [dict size $pin_area] pins"
}

set channel [open $::env(OUTPUT_LEF) w]
puts -nonewline $channel [join $output "\n"]
close $channel
if {$routed} {
  puts "trg_sector: antenna areas on $annotated pins from [file tail $::env(SECTOR_DB)],\
    $reduced gate areas below 0.06 um2 for the partition's own wires"
} else {
  puts "trg_sector: antenna areas on $annotated pins from [file tail $::env(SECTOR_DB)], which is not routed"
}
