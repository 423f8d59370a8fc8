# ===========================================================================
# join_spef.tcl  Level parasitics joined at the partition pins
# ===========================================================================
# Usage: tclsh scripts/flat/join_spef.tcl OUT TOP.spef INSTANCE LEVEL.spef ...

# OpenSTA keeps a net that crosses a partition pin as two parasitic networks
# and times each driver with its own side only. boundary.spef holds each
# such net as one network named after its driver's side, and is read last
# so that it replaces both.

if { [llength $argv] < 4 || [llength $argv] % 2 != 0 } {
  puts "FAIL  join-spef  usage: join_spef.tcl OUT TOP.spef INSTANCE LEVEL.spef ..."
  exit 1
}
set argv [lassign $argv out_folder top_file]
set level_files [dict create {*}$argv]
file mkdir $out_folder

proc give_up { message } {
  puts "FAIL  join-spef  $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------
# A flat layout whose names hold a slash comes with '|' as the divider. The
# copy escapes every slash and goes back to '/', because the hierarchical
# netlist that the timer links has real hierarchy.
proc unit_scale { value unit table } {
  if { ![dict exists $table $unit] || ![string is double -strict $value] } {
    give_up "unit $value $unit is not known"
  }
  return [expr { $value * [dict get $table $unit] }]
}

proc expand { token } {
  global name_map
  if { [regexp {^\*([0-9]+)(.*)$} $token -> index rest] } {
    if { ![dict exists $name_map $index] } {
      give_up "name *$index is not in the name map"
    }
    set token [dict get $name_map $index]$rest
  }
  return $token
}

proc starts_with { text prefix } {
  return [expr { [string first $prefix $text] == 0 }]
}

# Partition pins are matched with brackets unescaped, since the two levels
# may escape bus bits differently.
proc bit { name } {
  return [string map {\\[ [ \\] ]} $name]
}

proc escaped { text } {
  return [string map {\\/ \\/ / \\/} $text]
}

# Keeps a net as {name total conn caps resistors}, with its names expanded,
# coupling grounded, capacitance in fF and resistance in kOhm.
proc keep_net { lines } {
  global cap_scale res_scale
  set section ""
  set conn {}
  set caps {}
  set resistors {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      *D_NET {
        set name  [expand [lindex $words 1]]
        set total [expr { [lindex $words 2] * $cap_scale }]
        continue
      }
      *CONN - *CAP - *RES {
        set section [lindex $words 0]
        continue
      }
      *END {
        break
      }
    }
    switch -- $section {
      *CONN {
        if { [lindex $words 0] in {*I *P} } {
          lappend conn [list [lindex $words 0] [expand [lindex $words 1]] [lindex $words 2]]
        } elseif { [lindex $words 0] ne "*N" } {
          give_up "unparsed line in *CONN of $name: $line"
        }
      }
      *CAP {
        if { [llength $words] == 3 } {
          lappend caps [list [expand [lindex $words 1]] [expr { [lindex $words 2] * $cap_scale }]]
        } elseif { [llength $words] == 4 } {
          set node [expand [lindex $words 1]]
          if { ![starts_with $node $name:] && $node ni [lmap pin $conn { lindex $pin 1 }] } {
            set node [expand [lindex $words 2]]
          }
          lappend caps [list $node [expr { [lindex $words 3] * $cap_scale }]]
        } else {
          give_up "unparsed line in *CAP of $name: $line"
        }
      }
      *RES {
        if { [llength $words] != 4 } {
          give_up "unparsed line in *RES of $name: $line"
        }
        lappend resistors [list [expand [lindex $words 1]] [expand [lindex $words 2]] \
                             [expr { [lindex $words 3] * $res_scale }]]
      }
      default {
        give_up "unparsed line in $name: $line"
      }
    }
  }
  return [list $name $total $conn $caps $resistors]
}

# Copies one file and returns its design name and the nets that reach a
# partition pin (top) or a port (partition).
proc read_level { path partitions } {
  global name_map escape cap_scale res_scale
  if { [catch { open $path r } input] } {
    give_up "cannot read $path"
  }
  fconfigure $input -encoding iso8859-1 -translation lf -buffersize 1000000
  unset -nocomplain cap_scale res_scale
  set name_map [dict create]
  set escape 0
  set design ""
  set copy ""
  set held {}
  set in_map 0
  set in_net 0
  set crossing 0
  set kept {}
  set pending {}
  while { [gets $input line] >= 0 } {

    # Header, copied once the design name is known
    if { $copy eq "" } {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        *DESIGN        { set design [string trim [lindex $words 1] \"] }
        *DIVIDER       { set escape [expr { [lindex $words 1] eq "|" }]
                         set line "*DIVIDER /" }
        *DELIMITER     { if { [lindex $words 1] ne ":" } { give_up "$path: delimiter [lindex $words 1]" } }
        *BUS_DELIMITER { if { [lindex $words 1] ne "\[\]" } { give_up "$path: bus delimiter [lindex $words 1]" } }
        *C_UNIT        { set cap_scale [unit_scale [lindex $words 1] [lindex $words 2] {FF 1.0 PF 1000.0}] }
        *R_UNIT        { set res_scale [unit_scale [lindex $words 1] [lindex $words 2] {OHM 0.001 KOHM 1.0}] }
        *NAME_MAP - *PORTS - *D_NET - *POWER_NETS - *GROUND_NETS {
          if { $design eq "" || ![info exists cap_scale] || ![info exists res_scale] } {
            give_up "$path: header without design name or units"
          }
          set copy [open [file join $::out_folder $design.spef] w]
          fconfigure $copy -encoding iso8859-1 -translation lf -buffersize 1000000
          foreach header $pending {
            puts $copy $header
          }
        }
      }
      if { $copy eq "" } {
        lappend pending $line
        continue
      }
    }

    if { $escape && [string first / $line] >= 0 } {
      set line [escaped $line]
    }
    puts $copy $line

    # Name map and nets
    if { [string index $line 0] ne "*" } {
      if { $in_net } {
        lappend held $line
      }
      continue
    }
    if { [regexp {^\*(NAME_MAP|PORTS|POWER_NETS|GROUND_NETS)\s*$} $line -> heading] } {
      set in_map [expr { $heading eq "NAME_MAP" }]
      continue
    }
    if { $in_map && [regexp {^\*([0-9]+)\s+(\S+)$} $line -> index name] } {
      dict set name_map $index $name
      continue
    }
    if { [string match {\*D_NET *} $line] } {
      set in_map 0
      set in_net 1
      set crossing 0
      set held {}
    }
    if { $in_net } {
      lappend held $line
      if { [string match {\*P *} $line] && $partitions eq "" } {
        set crossing 1
      } elseif { [regexp {^\*I (\S+):} $line -> instance] && [expand $instance] in $partitions } {
        set crossing 1
      } elseif { [string match {\*END*} $line] } {
        set in_net 0
        if { $crossing } {
          lappend kept [keep_net $held]
        }
      }
    }
  }
  close $input
  if { $copy eq "" } {
    give_up "$path holds no net"
  }
  close $copy
  if { $in_net } {
    give_up "$path ends inside a net"
  }
  return [list $design $kept]
}

set partitions [dict keys $level_files]
lassign [read_level $top_file $partitions] top_design top_nets
set designs [dict create]
set level_nets [dict create]
set port_nets [dict create]
foreach file [lsort -unique [dict values $level_files]] {
  lassign [read_level $file {}] design nets
  dict set designs $file $design
  foreach net $nets {
    dict set level_nets $design [lindex $net 0] $net
    foreach connection [lindex $net 2] {
      lassign $connection kind port
      if { $kind eq "*P" } {
        dict set port_nets $design [bit $port] [lindex $net 0]
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Joining
# ---------------------------------------------------------------------------
# A group starts at a top net and takes the partition net behind each of
# its partition pins, and any top net behind another port of that net.
set top_by_pin [dict create]
foreach net $top_nets {
  foreach connection [lindex $net 2] {
    lassign $connection kind pin
    if { $kind eq "*I" && [regexp {^(.+):([^:]+)$} $pin -> instance port] && $instance in $partitions } {
      dict set top_by_pin $instance:[bit $port] [lindex $net 0]
    }
  }
  dict set top_net [lindex $net 0] $net
}

set done [dict create]
set groups {}
set open_pins 0
foreach start [dict keys $top_net] {
  if { [dict exists $done [list top $start]] } {
    continue
  }
  set segments {}
  set queue [list [list top $start]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    if { [dict exists $done $item] } {
      continue
    }
    dict set done $item 1
    lassign $item owner name
    if { $owner eq "top" } {
      set net [dict get $top_net $name]
      lappend segments [list top $net]
      foreach connection [lindex $net 2] {
        lassign $connection kind pin
        if { $kind eq "*I" && [regexp {^(.+):([^:]+)$} $pin -> instance port] && $instance in $partitions } {
          set design [dict get $designs [dict get $level_files $instance]]
          if { [dict exists $port_nets $design [bit $port]] } {
            lappend queue [list $instance [dict get $port_nets $design [bit $port]]]
          } else {
            incr open_pins
          }
        }
      }
    } else {
      set design [dict get $designs [dict get $level_files $owner]]
      set net [dict get $level_nets $design $name]
      foreach connection [lindex $net 2] {
        lassign $connection kind port
        if { $kind eq "*P" && [dict exists $top_by_pin $owner:[bit $port]] } {
          lappend queue [list top [dict get $top_by_pin $owner:[bit $port]]]
        }
      }
      lappend segments [list $owner $net]
    }
  }
  lappend groups $segments
}

# ---------------------------------------------------------------------------
# Writing
# ---------------------------------------------------------------------------
set output [open [file join $out_folder boundary.spef] w]
puts $output "*SPEF \"ieee 1481-1999\""
puts $output "*DESIGN \"$top_design\""
puts $output "*DATE \"\""
puts $output "*VENDOR \"\""
puts $output "*PROGRAM \"join_spef.tcl\""
puts $output "*VERSION \"1\""
puts $output "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
puts $output "*DIVIDER /"
puts $output "*DELIMITER :"
puts $output "*BUS_DELIMITER \[\]"
puts $output "*T_UNIT 1 PS"
puts $output "*C_UNIT 1 FF"
puts $output "*R_UNIT 1 KOHM"
puts $output "*L_UNIT 1 HENRY"

set joined 0
set crossings 0
foreach segments $groups {
  if { [llength $segments] < 2 } {
    continue
  }

  # Name of the driver's side
  set name ""
  set drivers 0
  foreach segment $segments {
    lassign $segment owner net
    foreach connection [lindex $net 2] {
      lassign $connection kind pin direction
      if { $kind eq "*I" && $direction eq "O" || $owner eq "top" && $kind eq "*P" && $direction eq "I" } {
        if { $owner eq "top" && [regexp {^(.+):[^:]+$} $pin -> instance] && $instance in $partitions } {
          continue
        }
        incr drivers
        set name [expr { $owner eq "top" ? [lindex $net 0] : "$owner/[lindex $net 0]" }]
      }
    }
  }
  if { $drivers != 1 } {
    give_up "net [lindex $segments 0 1 0] has $drivers drivers"
  }

  # Nodes of every side on one numbering, partition pins as inner nodes
  set node_ids [dict create]
  set next 1
  set conn {}
  set caps {}
  set resistors {}
  set total 0.0
  foreach segment $segments {
    lassign $segment owner net
    lassign $net net_name net_total net_conn net_caps net_resistors
    set total [expr { $total + $net_total }]
    set ports {}
    foreach connection $net_conn {
      lassign $connection kind pin direction
      if { $owner ne "top" && $kind eq "*P" } {
        lappend ports $pin
      } elseif { $owner eq "top" && [regexp {^(.+):[^:]+$} $pin -> instance] && $instance in $partitions } {
        incr crossings
      } else {
        lappend conn [list $kind [expr { $owner eq "top" ? $pin : "$owner/$pin" }] $direction]
      }
    }
    set node_names [dict create]
    foreach item [concat $net_caps $net_resistors] {
      foreach node [lrange $item 0 end-1] {
        if { [dict exists $node_names $node] } {
          continue
        }
        if { [starts_with $node $net_name:] } {
          set key $owner/$node
        } elseif { $owner eq "top" && [regexp {^(.+):([^:]+)$} $node -> instance port] && $instance in $partitions } {
          set key pin/$instance:[bit $port]
        } elseif { $owner ne "top" && $node in $ports } {
          set key pin/$owner:[bit $node]
        } else {
          dict set node_names $node [expr { $owner eq "top" ? $node : "$owner/$node" }]
          continue
        }
        if { ![dict exists $node_ids $key] } {
          dict set node_ids $key $next
          incr next
        }
        dict set node_names $node "$name:[dict get $node_ids $key]"
      }
    }
    foreach cap $net_caps {
      lappend caps [list [dict get $node_names [lindex $cap 0]] [lindex $cap 1]]
    }
    foreach resistor $net_resistors {
      lassign $resistor from to value
      lappend resistors [list [dict get $node_names $from] [dict get $node_names $to] $value]
    }
  }

  puts $output ""
  puts $output "*D_NET $name [format %.6g $total]"
  puts $output "*CONN"
  foreach connection $conn {
    puts $output [join $connection " "]
  }
  puts $output "*CAP"
  set index 0
  foreach cap $caps {
    puts $output "[incr index] [lindex $cap 0] [format %.6g [lindex $cap 1]]"
  }
  puts $output "*RES"
  set index 0
  foreach resistor $resistors {
    puts $output "[incr index] [lindex $resistor 0] [lindex $resistor 1] [format %.6g [lindex $resistor 2]]"
  }
  puts $output "*END"
  incr joined
}
close $output

puts "INFO  join-spef  $joined nets joined over $crossings partition pins, $open_pins pins with no net inside"
