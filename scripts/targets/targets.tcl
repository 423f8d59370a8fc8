# ===========================================================================
# targets.tcl  Finished level against the targets sign-off leaves out
# ===========================================================================

# Run in OpenROAD by targets.sh, with TARGETS_ODB and TARGETS_RULES (the
# level's flow/<level>/targets.tcl) in the environment.

proc verdict { name ok detail } {
  puts [format "%s  %-15s %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
}

proc figure { name detail } {
  puts [format "INFO  %-15s %s" $name $detail]
}

proc give_up { message } {
  puts [format "FAIL  %-15s %s" input $message]
  exit 1
}

foreach name {TARGETS_ODB TARGETS_RULES} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    give_up "$name is not set or not readable"
  }
}
if { [catch { read_db $::env(TARGETS_ODB) } message] } {
  give_up "read_db: $message"
}
source $::env(TARGETS_RULES)
foreach name {target_utilization target_chains target_chain_limit target_pin_sides target_keepout} {
  if { ![info exists $name] } {
    give_up "$name missing from $::env(TARGETS_RULES)"
  }
}

set block [ord::get_db_block]
if { $block eq "NULL" } {
  give_up "no block in $::env(TARGETS_ODB)"
}
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } elseif { ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] } {
    lappend cells $inst
  }
}
if { [llength $cells] == 0 } {
  give_up "no standard cell in $::env(TARGETS_ODB)"
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
# Standard cells with buffers, clock tree, taps and ties, without fill or
# decap, over the core less the macro footprints (design review, R12).
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set width  [expr { min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin]) }]
  set height [expr { min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin]) }]
  if { $width > 0 && $height > 0 } {
    set macro_area [expr { $macro_area + [um $width] * [um $height] }]
  }
}
set free_area [expr { [um [$core dx]] * [um [$core dy]] - $macro_area }]
set utilization [expr { 100.0 * $cell_area / $free_area }]
lassign $target_utilization low high

# A partition's routed utilization has a target of its own in each revision
set revision base
if { [info exists ::env(TARGETS_REVISION)] && $::env(TARGETS_REVISION) ne "" } {
  set revision $::env(TARGETS_REVISION)
}
if { [info exists target_routed_utilization] } {
  if { ![dict exists $target_routed_utilization $revision] } {
    give_up "no routed utilization target for revision $revision"
  }
  lassign [dict get $target_routed_utilization $revision] low high
}
verdict utilization [expr { $utilization >= $low && $utilization <= $high }] \
  [format "%.1f%% (%g to %g), %.1f um2 of cells over %.1f um2" $utilization $low $high $cell_area $free_area]

# ---------------------------------------------------------------------------
# Threshold voltage
# ---------------------------------------------------------------------------
# Share of the placed cells, which leave out taps as well as fill and decap.
set slvt_limit 32.0
set placed 0
set slvt 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [string match TAPCELL* $master] } {
    continue
  }
  incr placed
  if { [string match *_ASAP7_75t_SL $master] } {
    incr slvt
  }
}
set share [expr { $placed ? 100.0 * $slvt / $placed : 100.0 }]
verdict slvt-share [expr { $share <= $slvt_limit }] \
  [format "%.1f%% (at most %.1f%%), %d of %d placed cells" $share $slvt_limit $slvt $placed]

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
# Each macro faces its nearest neighbour to the east and to the north
# where their spans overlap. Between two partitions the channel must meet
# target_channel. Any other channel is either closed, narrower than two
# keep-outs so that no row fits, or open and at least 10 um wide.
set open_minimum 10.0
set closed_limit [expr { 2.0 * $target_keepout }]
set channels {}
foreach inst $macros {
  set a [$inst getBBox]
  foreach direction {east north} {
    set nearest {}
    foreach other $macros {
      set b [$other getBBox]
      if { $direction eq "east" } {
        set facing  [expr { [$b xMin] >= [$a xMax] }]
        set overlap [expr { min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin]) }]
        set gap     [expr { [$b xMin] - [$a xMax] }]
      } else {
        set facing  [expr { [$b yMin] >= [$a yMax] }]
        set overlap [expr { min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]) }]
        set gap     [expr { [$b yMin] - [$a yMax] }]
      }
      if { $facing && $overlap > 0 } {
        lappend nearest [list $other $gap]
      }
    }
    set nearest [lsort -integer -index 1 $nearest]
    foreach candidate $nearest {
      if { [lindex $candidate 1] == [lindex $nearest 0 1] } {
        lappend channels [list $inst {*}$candidate]
      }
    }
  }
}

proc is_partition { inst } {
  return [expr { ![string match fake* [[$inst getMaster] getName]] }]
}

set partition_gaps {}
set bad {}
foreach channel $channels {
  lassign $channel a b gap
  set width [um $gap]
  set label "[$a getName] to [$b getName] [format %.2f $width]"
  if { [is_partition $a] && [is_partition $b] } {
    lappend partition_gaps [format %.2f $width]
    if { ![info exists target_channel] } {
      lappend bad "$label, no target_channel"
    } elseif { $width < [lindex $target_channel 0] || $width > [lindex $target_channel 1] } {
      lappend bad $label
    }
  } elseif { $width >= $closed_limit && $width < $open_minimum } {
    lappend bad $label
  }
  figure channel "$label um"
}
set detail "[llength $channels] channels"
if { [llength $partition_gaps] > 0 } {
  append detail ", partitions [lsort -unique -real $partition_gaps] um ([join $target_channel { to }])"
}
verdict channels [expr { [llength $bad] == 0 }] \
  "$detail, others below [format %.1f $closed_limit] or from $open_minimum um [lrange $bad 0 3]"

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------
set die [$block getDieArea]
set pins 0
set bad {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr pins
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $target_pin_sides {
    if { [string match $pattern $name] } {
      set wanted $side
      break
    }
  }
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMin] <= [$die yMin] } {
        lappend sides south
      } elseif { [$box yMax] >= [$die yMax] } {
        lappend sides north
      } elseif { [$box xMin] <= [$die xMin] } {
        lappend sides west
      } elseif { [$box xMax] >= [$die xMax] } {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  if { $wanted eq "" } {
    lappend bad "$name has no rule"
  } elseif { [lsort -unique $sides] ne $wanted } {
    lappend bad "$name on [expr { $sides eq {} ? {no edge} : [lsort -unique $sides] }], wanted $wanted"
  }
}
verdict pin-sides [expr { $pins > 0 && [llength $bad] == 0 }] "$pins pins, [llength $bad] off their side [lrange $bad 0 3]"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# A chain is followed from its scan_in port through SI and QN of each scan
# flop, and through buffers and inverters, to a scan_out port. A chain that
# enters a partition pin belongs to that partition's own check.
proc is_register { inst } {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Successors of a net on a chain: scan flops, scan pins of partitions and
# scan_out ports, searched through repeaters when none is on the net itself.
# The search goes through up to 32 repeaters: the top's ECO put 8 and 9
# hold buffers on scan inputs (ppe_top-eco-1), and a limit of 8 ended three
# intact chains at their port.
proc chain_step { net depth } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if { ![$iterm isInputSignal] } {
      continue
    } elseif { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
      lappend found [list partition [$inst getName]/$pin]
    } elseif { $pin eq "SI" } {
      lappend found [list flop $inst]
    }
  }
  if { [llength $found] == 0 && $depth < 32 } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_repeater $inst] } {
        lappend found {*}[chain_step [[$inst findITerm Y] getNet] [expr { $depth + 1 }]]
      }
    }
  }
  return $found
}

set chained [dict create]
set lengths {}
set bad {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while { $net ne "NULL" && $end eq "" } {
    set found [chain_step $net 0]
    if { [llength $found] != 1 } {
      set end "[llength $found] successors on [$net getName]"
      break
    }
    lassign [lindex $found 0] kind item
    switch -- $kind {
      port      { set end $item }
      partition { set end partition }
      flop {
        incr length
        dict incr chained [$item getName]
        set net [[$item findITerm QN] getNet]
      }
    }
    if { $length > 100000 } {
      set end "a loop"
    }
  }
  if { $end eq "partition" } {
    continue
  }
  lappend lengths $length
  if { $end ne "scan_out\[$index\]" } {
    lappend bad "scan_in\[$index\] ends at '$end' after $length flops"
  } elseif { $length > $target_chain_limit } {
    lappend bad "chain $index holds $length flops"
  }
}
set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    incr scan_flops
    if { ![dict exists $chained [$inst getName]] } {
      lappend bad "[$inst getName] on no chain"
    } elseif { [dict get $chained [$inst getName]] > 1 } {
      lappend bad "[$inst getName] on two chains"
    }
  } elseif { [string match DFF* $master] } {
    incr plain_flops
  }
}
if { $plain_flops > 0 } {
  lappend bad "$plain_flops flops without scan"
}
if { [llength $lengths] != $target_chains } {
  lappend bad "[llength $lengths] chains of the level's own, $target_chains wanted"
}
set range [expr { [llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" : "no" }]
verdict scan-chains [expr { [llength $bad] == 0 && $scan_flops > 0 }] \
  "[llength $lengths] chains of $range flops (at most $target_chain_limit),\
   [dict size $chained] of $scan_flops scan flops [lrange $bad 0 3]"

# ---------------------------------------------------------------------------
# Tap latency
# ---------------------------------------------------------------------------
# Each tap_out bit is traced back through D and QN of registers, buffers
# and inverters, and must end at the tap_in bit of the same name after
# exactly three registers and an even number of inversions.
set tap_registers 3

proc tap_source { net } {
  set registers 0
  set inversions 0
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list [$bterm getName] $registers $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [list "undriven [$net getName]" $registers $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [is_register $inst] } {
      incr registers
      if { [[$driver getMTerm] getName] eq "QN" } {
        incr inversions
      }
      set net [[$inst findITerm D] getNet]
    } elseif { [is_repeater $inst] } {
      if { [string match *INV* $master] } {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "[$inst getName] ($master)" $registers $inversions]
    }
    if { $net eq "NULL" || $registers > 10 } {
      return [list "open input at [$inst getName]" $registers $inversions]
    }
  }
}

set outputs 0
set bad {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match tap_out_* $name] } {
    continue
  }
  incr outputs
  lassign [tap_source [$bterm getNet]] source registers inversions
  set wanted [string map {tap_out_ tap_in_} $name]
  if { $source ne $wanted || $registers != $tap_registers || $inversions % 2 != 0 } {
    lappend bad "$name from $source over $registers registers, $inversions inversions"
  }
}
if { $outputs == 0 } {
  figure tap-latency "no tap_out port at this level"
} else {
  verdict tap-latency [expr { [llength $bad] == 0 }] \
    "$outputs tap_out bits, [llength $bad] not from their tap_in bit over $tap_registers registers [lrange $bad 0 3]"
}

figure done [file tail $::env(TARGETS_ODB)]
