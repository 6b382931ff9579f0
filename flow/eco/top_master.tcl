# The closed top keeps the frozen partition master, whose obstructions differ from those of the
# changed partition's LEF. A database cannot read a second macro of the same name, so the top goes
# through DEF into a database built from the new LEF. Placement, wiring, fill and supplies carry over.
source $::env(ECO_FLOW)/top_procs.tcl
set database $::env(ECO_MASTER_ODB)
set def [file rootname $database].def

# FROZEN MASTER
if {$::env(ECO_MASTER_STEP) eq "def"} {
  read_db $database
  write_def $def
  set channel [open [file rootname $database].obstructions w]
  foreach box [[[ord::get_db] findMaster trg_sector] getObstructions] {
    puts $channel "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $channel
  exit
}

# NEW MASTER
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ECO_MASTER_LEFS) {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set master [[ord::get_db] findMaster trg_sector]
if {$master eq "NULL"} {
  utl::error FLW 981 "No trg_sector master in the new LEFs."
}

# OBSTRUCTION CHECK
# Top wires that come nearer to a partition copy's new obstructions than the layer's spacing, where
# they were not that near to its old ones, are listed. Each obstruction counts grown by that spacing,
# since a wire beside it breaks the rule as well as one across it. An obstruction is far wider than
# a wire, so the spacing is the layer's table row for its width (0.28 um on met1, not 0.14 um). Their nets lose their wires and
# are routed again by the ECO stage. Wires onto the partition's pins lay inside the old obstructions
# too.
set old_boxes {}
foreach line [::read_lines [file rootname $database].obstructions] {
  if {[llength $line] == 5} {
    lappend old_boxes [list [lindex $line 0] [odb::new_Rect [lindex $line 1] [lindex $line 2] [lindex $line 3] [lindex $line 4]]]
  }
}
if {![llength $old_boxes]} {
  utl::error FLW 983 "No obstructions read for the frozen partition master."
}
set new_boxes {}
foreach box [$master getObstructions] {
  lappend new_boxes [list [[$box getTechLayer] getName] [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
set obstructions {}
set old_obstructions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  foreach {boxes list} {new_boxes obstructions old_boxes old_obstructions} {
    foreach pair [set $boxes] {
      lassign $pair layer rect
      # Layers that carry no wire (wells) are kept at their size.
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      set spacing 0
      if {$tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING"} {
        set spacing [$tech_layer getSpacing [expr {min([$rect dx], [$rect dy])}] 0]
      }
      lassign [::placed_box $inst $rect] x1 y1 x2 y2
      lappend $list [list [$inst getName] $layer [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] \
        [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
    }
  }
}
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [::wire_shapes [$net getWire]] {
    lassign $shape layer x1 y1 x2 y2
    foreach obstruction $obstructions {
      lassign $obstruction name other ox1 oy1 ox2 oy2
      if {$layer ne $other || $x1 >= $ox2 || $x2 <= $ox1 || $y1 >= $oy2 || $y2 <= $oy1} continue
      set inside 0
      foreach old $old_obstructions {
        lassign $old - layer_old px1 py1 px2 py2
        if {$layer eq $layer_old && max($x1, $ox1) >= $px1 && min($x2, $ox2) <= $px2
            && max($y1, $oy1) >= $py1 && min($y2, $oy2) <= $py2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        dict set crossing [$net getName] $name
        break
      }
    }
    if {[dict exists $crossing [$net getName]]} break
  }
}
set channel [open [file rootname $database].crossing w]
puts $channel [join [dict keys $crossing] \n]
close $channel
utl::info FLW 982 "Partition master replaced from the new LEF; [dict size $crossing] top nets cross its obstructions."
write_db $database
