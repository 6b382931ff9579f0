# SCAN FLOPS
# Each flop but the synchronizer stages takes its mux-D twin of the same strength. The twin is a new
# instance under the old name, since swapMaster refuses masters with more pins.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]*)_([0-9]+)$} $master -> kind strength]} {
    continue
  }
  set name [$inst getName]
  set synchronizer 0
  foreach pattern $::env(TOP_DONT_SCAN) {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    incr kept
    continue
  }
  if {$kind ni {dfxtp dfrtp dfstp edfxtp}} {
    error "$name: no scan twin for $master"
  }

  set twin [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__s${kind}_$strength] ${name}.scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

puts "scan: $swapped flops replaced by scan flops, $kept synchronizer flops kept"

# CONSTRAINTS
# Exceptions from the replaced flops now start nowhere, and would bound every path to their
# clock. They are dropped with the others to each clock, and the constraints read again.
foreach clock [all_clocks] {
  unset_path_exceptions -to $clock
  unset_path_exceptions -hold -to $clock
}
read_sdc $::env(TOP_SDC)
