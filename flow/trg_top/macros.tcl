source $::env(TOP_FLOW_DIR)/geometry.tcl

# DIE
set die [$block getDieArea]
set die_found [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
if {abs([lindex $die_found 0] - [lindex $::fp(die) 2]) > 0.01 || abs([lindex $die_found 1] - [lindex $::fp(die) 3]) > 0.01} {
  error "die $die_found differs from the computed [lrange $::fp(die) 2 3]"
}

# PARTITIONS AND SRAMS
# The mirrored partitions are snapped onto the tracks, the SRAMs keep their top edge on its grid.
foreach name [concat $::fp(sectors) $::fp(map_rams) $::fp(history_rams)] {
  lassign $::fp(place,$name) x y orient
  if {$name in $::fp(sectors)} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
  } else {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  }
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-28s %-5s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# CHANNELS
# Placement snaps the copies onto the tracks, so the channels are measured again here.
set boxes {}
foreach name $::fp(sectors) {
  lappend boxes [[$block findInst $name] getBBox]
}
lassign $boxes south_west south_east north_east north_west
foreach {west east} [list $south_west $south_east $north_west $north_east] {
  set gap [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
  if {$gap <= 0 || $gap > $::env(TOP_CHANNEL)} {
    error "vertical channel of $gap um"
  }
}
foreach {south north} [list $south_west $north_west $south_east $north_east] {
  set gap [expr {([$north yMin] - [$south yMax]) / double($dbu)}]
  if {$gap <= 0 || $gap > $::env(TOP_CHANNEL)} {
    error "horizontal channel of $gap um"
  }
}
