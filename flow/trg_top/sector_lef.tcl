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

# PARTITION PINS
# The abstract gives no antenna areas, so the router would neither protect the nets into the
# partition nor credit the drivers of the nets out of it. Each input takes the gate area of the cells
# behind it in the partition's own database and the diffusion area of its pin diode, and each
# output the drain area of its driver.
read_db $::env(SECTOR_DB)
set block [ord::get_db_block]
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
puts "trg_sector: antenna areas on $annotated pins from [file tail $::env(SECTOR_DB)]"
