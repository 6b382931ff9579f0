source $::env(TOP_FLOW_DIR)/geometry.tcl

proc to_dbu {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $box {expr {round($value * $dbu)}}]
}

# KEEP-OUT
# Placement and met1 to met4 are barred, met5 straps may cross.
set tech [[ord::get_db] getTech]
odb::dbBlockage_create $block {*}[to_dbu $::fp(keepout)]
foreach layer {met1 met2 met3 met4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[to_dbu $::fp(keepout)]
}

# A cell flush with the keep-out would have its met1 pins closer to the obstruction than the
# spacing rule allows, so cells stay a small gap away.
odb::dbBlockage_create $block {*}[to_dbu $::fp(keepout_cells)]

# PARTITION CHANNELS
# No top cell stands between two partitions, so every ring and polar net is a plain wire.
foreach box $::fp(channels) {
  odb::dbBlockage_create $block {*}[to_dbu $box]
}

# TRIGGER WORD REGISTERS
# The output registers stay in the north strip next to their pins, above the west side strip, and
# the word comes up the strip ahead of them.
set region [odb::dbRegion_create $block trig_word_registers]
odb::dbBox_create $region {*}[to_dbu $::fp(word_box)]
set registers 0
foreach inst [$block getInsts] {
  if {[string match u_decide.trig_word* [$inst getName]] && [string match *__*df* [[$inst getMaster] getName]]} {
    $region addInst $inst
    incr registers
  }
}
if {$registers != 32} {
  error "found $registers trig_word registers"
}
