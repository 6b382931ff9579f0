set output_dir [lindex $argv 0]
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8}
file mkdir $output_dir

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

foreach macro $macros {
  # LEF: the kit gives no antenna area, so the router would not protect the nets into the macro
  set lines {}
  set inputs 0
  foreach line [split [read_file $kit_dir/lef/$macro.lef] "\n"] {
    lappend lines $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      lappend lines "      ANTENNAGATEAREA 0.06 ;"
      incr inputs
    }
  }
  if {$inputs == 0} {
    error "$macro.lef: no input pin found"
  }
  write_file $output_dir/$macro.lef [join $lines "\n"]

  # Liberty: the 0.04 ns input slew limit stops repair at the slow corner, the SDC sets its own
  set lib_name ${macro}_TT_1p8V_25C.lib
  set text [read_file $kit_dir/lib/$lib_name]
  set removed [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
  if {$removed == 0} {
    error "$lib_name: no 0.04 ns slew limit found"
  }
  write_file $output_dir/$lib_name $text
  puts "$macro: $inputs input pins with antenna area, $removed slew limits removed"
}
