read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set ::scan_flop_pattern {^sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+$}
set ::buffer_pattern {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+s)_[0-9]+$}
set ::inverter_pattern {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_[0-9]+$}
set ::failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Output net of a buffer or an inverter, or "" for any other cell.
proc passed_on {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp $::buffer_pattern $master]} {
    return [[$inst findITerm X] getNet]
  }
  if {[regexp $::inverter_pattern $master]} {
    return [[$inst findITerm Y] getNet]
  }
  return ""
}

# Whether a net is driven from a port, directly or through buffers and inverters.
proc driven_from {net port_name} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [passed_on $driver] eq ""} {
      return 0
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# LOADS OF EACH SCAN INPUT
# Every load, through buffers and inverters, must be the scan data pin of a scan flop whose enable
# comes from scan_en, a scan input of a partition whose scan_en comes from scan_en, or a diode.
set ports 0
set data_pins 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  incr ports
  set reached 0
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set next [passed_on $inst]
      if {$next ne ""} {
        lappend pending $next
      } elseif {[string match *__diode_* $master]} {
        continue
      } elseif {[regexp $::scan_flop_pattern $master] && $pin eq "SCD"} {
        incr reached
        if {![driven_from [[$inst findITerm SCE] getNet] scan_en]} {
          fail "[$bterm getName] reaches [$inst getName]/SCD, whose SCE is not driven from scan_en"
        }
      } elseif {$master eq "trg_sector" && [string match scan_in* $pin]} {
        incr reached
        if {![driven_from [[$inst findITerm scan_en] getNet] scan_en]} {
          fail "[$bterm getName] reaches [$inst getName]/$pin, whose scan_en is not driven from scan_en"
        }
      } else {
        fail "[$bterm getName] reaches [$inst getName]/$pin ($master)"
      }
    }
  }
  if {$reached == 0} {
    fail "[$bterm getName] reaches no scan data pin"
  }
  incr data_pins $reached
}
if {$ports == 0} {
  fail "no scan_in port in [$block getName]"
}

if {[llength $::failures]} {
  puts "SCAN INPUTS FAIL [$block getName]: [llength $::failures] problems"
  exit 1
}
puts "SCAN INPUTS PASS [$block getName]: $ports ports reach $data_pins scan data pins, each enabled by scan_en"
