# ===========================================================================
# scan_map.tcl  Scan port map of a level from its database
# ===========================================================================

# Each scan_in and scan_out bit is traced through port buffers to the first
# cell that is not a buffer or inverter. A partition is any instance whose
# master has scan_in pins.

set block [ord::get_db_block]

proc map_is_repeater { master } {
  return [regexp {^(BUF|INV|HB)[0-9x]} [$master getName]]
}

proc map_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc map_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Endpoint of a pin: own (a scan flop of this level), partition, tie or
# other, with instance, master and pin
proc map_endpoint { iterm } {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set pin    [[$iterm getMTerm] getName]
  if { [regexp {^SDF} [$master getName]] && $pin in {SI QN QN0 Q} } {
    return [list own - - -]
  }
  if { [regexp {^TIE} [$master getName]] } {
    return [list tie [$inst getName] [$master getName] $pin]
  }
  if { [$master findMTerm "scan_in\[0\]"] != "NULL" } {
    return [list partition [$inst getName] [$master getName] $pin]
  }
  return [list other [$inst getName] [$master getName] $pin]
}

proc map_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [map_is_repeater [$inst getMaster]] } {
      set next [map_output_net $inst]
      if { $next != "NULL" } {
        set found [concat $found [map_loads $next]]
      }
    } else {
      lappend found [map_endpoint $iterm]
    }
  }
  return $found
}

proc map_driver { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [map_is_repeater [$inst getMaster]] } {
      set next [map_input_net $inst]
      if { $next == "NULL" } {
        return [list open - - -]
      }
      return [map_driver $next]
    }
    return [map_endpoint $iterm]
  }
  return [list open - - -]
}

# One line a port bit: index, then the input and the output endpoint
set map [open $::env(SCAN_MAP) w]
set count 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set loads {}
  if { [$bterm getNet] != "NULL" } {
    set loads [map_loads [$bterm getNet]]
  }
  if { [llength $loads] == 0 } {
    set in_end [list open - - -]
  } elseif { [llength $loads] > 1 } {
    set in_end [list many - - -]
  } else {
    set in_end [lindex $loads 0]
  }
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  if { $out_bterm == "NULL" || [$out_bterm getNet] == "NULL" } {
    set out_end [list open - - -]
  } else {
    set out_end [map_driver [$out_bterm getNet]]
  }
  puts $map "port $index [join $in_end] [join $out_end]"
  incr count
}
close $map
puts "scan_map: $count scan_in bits"
