# ===========================================================================
# incremental_place.tcl  Placement carried over from the base database
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_2_place_iop.odb 2_floorplan.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_ROOT)/flow/lib/place_shift.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# Netlist edits of the ordinary global placement, so that repair starts from
# the same netlist as in a placement from scratch
if { $::env(GPL_TIMING_DRIVEN) } {
  remove_buffers
}
if { ![env_var_exists_and_non_empty FOOTPRINT] && !$::env(DONT_BUFFER_PORTS) } {
  buffer_ports {*}[env_var_or_empty BUFFER_PORTS_ARGS]
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DB)
set base_block [[$base_db getChip] getBlock]

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------
proc incremental_box { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Outline, rows, pins, macros, fixed cells, blockages and supply grid of
# one block
proc incremental_floorplan { block } {
  set plan [list die [incremental_box [$block getDieArea]] core [incremental_box [$block getCoreArea]]]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [concat [incremental_box [$row getBBox]] [$row getOrient]]
  }
  lappend plan rows [lsort $rows]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [concat [$bterm getName] [[$box getTechLayer] getName] [incremental_box $box]]
      }
    }
  }
  lappend plan pins [lsort $pins]
  set fixed {}
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
      lappend fixed [concat [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [incremental_box [$inst getBBox]]]
    }
  }
  lappend plan fixed [lsort $fixed]
  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [concat [$blockage isSoft] [incremental_box [$blockage getBBox]]]
  }
  lappend plan blockages [lsort $blockages]
  set grid {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [expr { [$wire isVia] ? "via" : [[$wire getTechLayer] getName] }]
        lappend grid [concat [$net getName] $layer [incremental_box $wire]]
      }
    }
  }
  lappend plan grid [lsort $grid]
  return $plan
}

proc incremental_function { master_name } {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} name
  if { [regexp {^(DFFHQN|SDFH)x} $name] } {
    return flop
  }
  regsub {x[0-9p]+[A-Za-z_]*$} $name {} name
  return $name
}

# One line of the step table: cells moved since the previous step, their
# mean and largest move, cells still on their base place, wire length and
# slack at the slow corner
proc incremental_step { step before } {
  global incremental_table incremental_kept
  set after [shift_places [ord::get_db_block]]
  lassign [shift_moves $before $after] moved mean largest
  set home [expr { [dict size $incremental_kept] - [lindex [shift_moves $incremental_kept $after] 0] }]
  lassign [shift_timing] wns tns
  set line [format "%-22s %8d %8.2f %8.2f %8d %10.0f %8.1f %12.1f" $step $moved $mean $largest \
    $home [shift_hpwl] $wns $tns]
  lappend incremental_table $line
  utl::info FLW 1001 "incremental: $line"
  return $after
}

# Sites that a box takes, one line for each row it reaches
proc incremental_block_rows { stream row_ys height box } {
  lassign $box x0 y0 x1 y1
  foreach y $row_ys {
    if { $y >= $y1 } {
      break
    }
    if { $y + $height > $y0 } {
      puts $stream "block $y $x0 $x1"
    }
  }
}

# Kept cells and the base buffers taken over, held in place (FIRM) while
# the new cells move, or released (PLACED)
proc incremental_hold { status } {
  global used_base
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $used_base [$inst getName]] } {
      $inst setPlacementStatus $status
    }
  }
}

# Anchors (centres of placed cells and ports) and new neighbours of a new
# cell, over its nets of at most the given number of pins
proc incremental_neighbors { inst limit } {
  global slot
  set anchors {}
  set links {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > $limit } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst } {
        continue
      }
      if { [info exists slot($other_inst)] } {
        lappend links $slot($other_inst)
      } else {
        lappend anchors [shift_center $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if { $found } {
        lappend anchors [list $x $y]
      }
    }
  }
  return [list $anchors $links]
}

# ---------------------------------------------------------------------------
# Floorplan of the base
# ---------------------------------------------------------------------------
# The floorplan stage builds the outline, pins, macros, taps, grid and rail
# stub blockages with the base's own scripts. They must come out exactly as
# in the base database, or the kept places would no longer be legal and
# the revision would no longer fit the top.
set plan      [incremental_floorplan $block]
set base_plan [incremental_floorplan $base_block]
foreach key [dict keys $plan] {
  set ours   [dict get $plan $key]
  set theirs [dict get $base_plan $key]
  if { $ours ne $theirs } {
    set first {}
    foreach a $ours b $theirs {
      if { $a ne $b } {
        set first "$a against $b"
        break
      }
    }
    utl::error FLW 1002 "incremental: $key differs from the base database, first $first"
  }
}
utl::info FLW 1003 "incremental: outline, rows, pins, macros, taps, blockages and grid equal the base"

# ---------------------------------------------------------------------------
# Instance matching
# ---------------------------------------------------------------------------
# A register is matched by its name, which synthesis takes from the RTL.
# Gate names are numbered per module, and the numbers shift where a module
# changed, so a gate is matched only when its name, its function and the
# names of the nets on its outputs all agree with the base. A kept instance
# takes the base's master (same function, the base's size and Vt) as well
# as its place and orientation, so the kept cells are legal among
# themselves.
set incremental_table {}
set kept_count 0
set kept_flops 0
set resized 0
set new_insts {}
set used_base [dict create]
foreach inst [$block getInsts] {
  if { ![shift_movable $inst] } {
    continue
  }
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set base   [$base_block findInst $name]
  set match 0
  if { $base != "NULL" && [shift_movable $base] } {
    set base_master [[$base getMaster] getName]
    set function [incremental_function $master]
    if { $function eq [incremental_function $base_master] } {
      set match 1
      if { $function ne "flop" } {
        foreach iterm [$inst getITerms] {
          if { ![$iterm isOutputSignal] } {
            continue
          }
          set base_iterm [$base findITerm [[$iterm getMTerm] getName]]
          set net [$iterm getNet]
          set base_net [expr { $base_iterm == "NULL" ? "NULL" : [$base_iterm getNet] }]
          if { $net == "NULL" || $base_net == "NULL" || [$net getName] ne [$base_net getName] } {
            set match 0
          }
        }
      }
    }
  }
  if { $match && $base_master ne $master } {
    set swap [$db findMaster $base_master]
    if { $swap == "NULL" || ![$inst swapMaster $swap] } {
      set match 0
    } else {
      incr resized
    }
  }
  if { !$match } {
    lappend new_insts $inst
    continue
  }
  $inst setOrient [$base getOrient]
  $inst setLocation {*}[$base getLocation]
  $inst setPlacementStatus PLACED
  dict set used_base $name 1
  incr kept_count
  if { $function eq "flop" } {
    incr kept_flops
  }
}
set incremental_kept [dict filter [shift_places $block] script {name place} {
  dict exists $used_base $name
}]

set movable 0
set flops 0
foreach inst [$block getInsts] {
  if { [shift_movable $inst] } {
    incr movable
    if { [incremental_function [[$inst getMaster] getName]] eq "flop" } {
      incr flops
    }
  }
}
utl::info FLW 1004 [format "incremental: %d of %d cells kept (%.1f%%), %d of %d flops, %d on the base's master" \
  $kept_count $movable [expr { 100.0 * $kept_count / $movable }] $kept_flops $flops $resized]

# ---------------------------------------------------------------------------
# Buffer trees of the base
# ---------------------------------------------------------------------------
# Rebuilt by repair on the kept placement, the scan enable tree came out as
# a chain of eleven buffers, 800 ps late at every scan flop. So a net of
# more than 30 loads whose driver is kept, or is a port, takes the base's
# tree of buffers as it stands: the buffers at their base places, and each
# kept load on the branch that it had in the base. New loads join the
# nearest branch once they are legalized. Inverters end a tree, and the
# loads below them are left to repair. Clock nets are left to the clock
# tree stage.
set tree_limit 30
set wide_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set loads 0
  set driver "NULL"
  set port 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set driver $bterm
      set port 1
    } else {
      incr loads
    }
  }
  if { $loads > $tree_limit && $driver != "NULL" } {
    lappend wide_nets [list $net $driver $port]
  }
}

set tree_pending {}
set tree_nodes {}
set tree_buffers 0
set tree_nets 0
foreach entry $wide_nets {
  lassign $entry net driver port
  if { $port } {
    set base_term [$base_block findBTerm [$driver getName]]
    set root [expr { $base_term == "NULL" ? "NULL" : [$base_term getNet] }]
  } else {
    set name [[$driver getInst] getName]
    set root "NULL"
    if { [dict exists $used_base $name] } {
      set base_term [[$base_block findInst $name] findITerm [[$driver getMTerm] getName]]
      set root [$base_term getNet]
    }
  }
  if { $root == "NULL" || [$root getSigType] eq "CLOCK" } {
    continue
  }

  # Base buffers below the driver, parents first
  set queue [list $root]
  set buffers {}
  set usable 1
  while { [llength $queue] > 0 && $usable } {
    set base_net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$base_net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [dict exists $used_base [$inst getName]] } {
        continue
      }
      if { [regexp {^BUF} [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { [$block findInst [$inst getName]] != "NULL" || $output == "NULL" \
             || [$output getSigType] eq "CLOCK" } {
          set usable 0
          break
        }
        lappend buffers [list $inst $base_net]
        lappend queue $output
      }
    }
  }
  if { !$usable || [llength $buffers] == 0 } {
    continue
  }

  set mapped [dict create [$root getName] $net]
  if { $port } {
    set nodes [list [list $net [lrange [$driver getFirstPinLocation] 1 2]]]
  } else {
    set nodes [list [list $net [shift_center [$driver getInst]]]]
  }
  set created [dict create]
  foreach buffer $buffers {
    lassign $buffer base_inst base_input
    set inst [odb::dbInst_create $block [$db findMaster [[$base_inst getMaster] getName]] [$base_inst getName]]
    $inst setOrient [$base_inst getOrient]
    $inst setLocation {*}[$base_inst getLocation]
    $inst setPlacementStatus PLACED
    set base_output [[$base_inst findITerm Y] getNet]
    set net_name [$base_output getName]
    while { [$block findNet $net_name] != "NULL" } {
      append net_name _base
    }
    set output [odb::dbNet_create $block $net_name]
    [$inst findITerm A] connect [dict get $mapped [$base_input getName]]
    [$inst findITerm Y] connect $output
    dict set mapped [$base_output getName] $output
    dict set used_base [$inst getName] 1
    dict set created [$inst getName] 1
    lappend nodes [list $output [shift_center $inst]]
    incr tree_buffers
  }

  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [dict exists $created [$inst getName]] } {
      continue
    }
    set base_inst [$base_block findInst [$inst getName]]
    if { [dict exists $incremental_kept [$inst getName]] && $base_inst != "NULL" } {
      set base_iterm [$base_inst findITerm [[$iterm getMTerm] getName]]
      set base_net [expr { $base_iterm == "NULL" ? "NULL" : [$base_iterm getNet] }]
      if { $base_net != "NULL" && [dict exists $mapped [$base_net getName]] } {
        $iterm disconnect
        $iterm connect [dict get $mapped [$base_net getName]]
      }
    } else {
      lappend tree_pending [list $iterm [llength $tree_nodes]]
    }
  }
  lappend tree_nodes $nodes
  incr tree_nets
}
utl::info FLW 1008 "incremental: $tree_buffers base buffers kept on $tree_nets wide nets,\
  [llength $tree_pending] new loads to join them"

# Base cells that the final netlist does not hold are dropped, and their
# sites are free for the new cells.
set dropped [dict create fill 0 clock 0 buffer 0 flop 0 logic 0]
foreach inst [$base_block getInsts] {
  if { ![shift_movable $inst] || [dict exists $used_base [$inst getName]] } {
    continue
  }
  set master [[$inst getMaster] getName]
  set output_clock 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      set output_clock 1
    }
  }
  if { [regexp {^(FILLER|DECAP)} $master] } {
    dict incr dropped fill
  } elseif { $output_clock || [regexp {^clkbuf|^clkload|^clock_} [$inst getName]] } {
    dict incr dropped clock
  } elseif { [regexp {^(BUF|INV|HB)} $master] } {
    dict incr dropped buffer
  } elseif { [incremental_function $master] eq "flop" } {
    dict incr dropped flop
  } else {
    dict incr dropped logic
  }
}
utl::info FLW 1005 "incremental: base cells dropped by class: $dropped"

# ---------------------------------------------------------------------------
# New cells beside their connections
# ---------------------------------------------------------------------------
# Each new cell goes to the mean of the pins it connects to, over nets of
# at most 30 pins, which leaves out clock, reset and scan enable. Kept
# cells, macros and ports are anchors. New cells next to new cells only
# are reached in later passes.
set fanout_limit 30
set index 0
foreach inst $new_insts {
  set slot($inst) $index
  incr index
}

# A cell whose nets are all above the limit (a tie cell on a wide constant,
# for example) takes every net instead.
set neighbors {}
foreach inst $new_insts {
  set entry [incremental_neighbors $inst $fanout_limit]
  if { $entry eq {{} {}} } {
    set entry [incremental_neighbors $inst 1000000]
  }
  lappend neighbors $entry
}

set count [llength $new_insts]
set known [lrepeat $count 0]
set xs [lrepeat $count 0.0]
set ys [lrepeat $count 0.0]
for { set pass 0 } { $pass < 12 } { incr pass } {
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $neighbors $i] anchors links
    set n 0
    set sx 0.0
    set sy 0.0
    foreach anchor $anchors {
      lassign $anchor x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
      incr n
    }
    foreach j $links {
      if { [lindex $known $j] } {
        set sx [expr { $sx + [lindex $xs $j] }]
        set sy [expr { $sy + [lindex $ys $j] }]
        incr n
      }
    }
    if { $n > 0 } {
      lset xs $i [expr { $sx / $n }]
      lset ys $i [expr { $sy / $n }]
      lset known $i 1
    }
  }
}

lassign [incremental_box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set stranded 0
foreach inst $new_insts x $xs y $ys placed $known {
  set master [$inst getMaster]
  if { !$placed } {
    set x [expr { ($core_x0 + $core_x1) / 2 }]
    set y [expr { ($core_y0 + $core_y1) / 2 }]
    incr stranded
  }
  set x [expr { round($x - [$master getWidth] / 2) }]
  set y [expr { round($y - [$master getHeight] / 2) }]
  set x [expr { min(max($x, $core_x0), $core_x1 - [$master getWidth]) }]
  set y [expr { min(max($y, $core_y0), $core_y1 - [$master getHeight]) }]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
utl::info FLW 1006 "incremental: [llength $new_insts] new cells seeded, $stranded without a placed neighbour"

set places [incremental_step "kept and seeded" $incremental_kept]

# ---------------------------------------------------------------------------
# Kept cells released where the seeds crowd them
# ---------------------------------------------------------------------------
# Held in place, the kept cells leave the new cells no room where many of
# them gather. The final tile's table registers gathered beside the
# register window in the south-east corner, where placement left 76% to 78%
# of the free area taken against 44% to 55% in the base and at most 66%
# from scratch, and the router still had 643 violations there after its
# fifth pass (ppe_tile-final-route-1). Kept cells in every 10 um bin whose
# seeded density exceeds the placement density by more than 0.1, and in
# the bins around it, move with the new cells in the spreading and the
# legalization, which still moves each as little as it can.
set bin_size [expr { 10 * [$block getDbUnitsPerMicron] }]
lassign [incremental_box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set bins_x [expr { ($core_x1 - $core_x0 + $bin_size - 1) / $bin_size }]
set bins_y [expr { ($core_y1 - $core_y0 + $bin_size - 1) / $bin_size }]
proc incremental_bin_add { table box } {
  upvar 1 $table area
  global bin_size core_x0 core_y0 bins_x bins_y
  lassign $box x0 y0 x1 y1
  for { set i [expr { max(0, ($x0 - $core_x0) / $bin_size) }] } { $i < $bins_x } { incr i } {
    set bx0 [expr { $core_x0 + $i * $bin_size }]
    if { $bx0 >= $x1 } {
      break
    }
    for { set j [expr { max(0, ($y0 - $core_y0) / $bin_size) }] } { $j < $bins_y } { incr j } {
      set by0 [expr { $core_y0 + $j * $bin_size }]
      if { $by0 >= $y1 } {
        break
      }
      set w [expr { min($x1, $bx0 + $bin_size) - max($x0, $bx0) }]
      set h [expr { min($y1, $by0 + $bin_size) - max($y0, $by0) }]
      if { $w > 0 && $h > 0 } {
        dict incr area "$i $j" [expr { $w * $h }]
      }
    }
  }
}

set taken [dict create]
set used [dict create]
foreach inst [$block getInsts] {
  if { [shift_movable $inst] } {
    lassign [shift_center $inst] x y
    set master [$inst getMaster]
    set half_w [expr { [$master getWidth] / 2 }]
    set half_h [expr { [$master getHeight] / 2 }]
    incremental_bin_add used [list [expr { $x - $half_w }] [expr { $y - $half_h }] \
      [expr { $x + $half_w }] [expr { $y + $half_h }]]
  } else {
    incremental_bin_add taken [incremental_box [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    incremental_bin_add taken [incremental_box [$blockage getBBox]]
  }
}

set release_margin [expr { [env_var_exists_and_non_empty INCREMENTAL_RELEASE_MARGIN] ? \
  $::env(INCREMENTAL_RELEASE_MARGIN) : 0.1 }]
set release_limit [expr { $::env(PLACE_DENSITY) + $release_margin }]
set release_ring [expr { [env_var_exists_and_non_empty INCREMENTAL_RELEASE_RING] ? \
  $::env(INCREMENTAL_RELEASE_RING) : 1 }]
set crowded {}
dict for {key area} $used {
  lassign $key i j
  set bx0 [expr { $core_x0 + $i * $bin_size }]
  set by0 [expr { $core_y0 + $j * $bin_size }]
  set free [expr { double(min($core_x1, $bx0 + $bin_size) - $bx0) * (min($core_y1, $by0 + $bin_size) - $by0) }]
  if { [dict exists $taken $key] } {
    set free [expr { $free - [dict get $taken $key] }]
  }
  if { $free <= 0 || double($area) / $free > $release_limit } {
    for { set di -$release_ring } { $di <= $release_ring } { incr di } {
      for { set dj -$release_ring } { $dj <= $release_ring } { incr dj } {
        dict set crowded "[expr { $i + $di }] [expr { $j + $dj }]" 1
      }
    }
  }
}

set released 0
foreach inst [$block getInsts] {
  if { ![dict exists $used_base [$inst getName]] } {
    continue
  }
  lassign [shift_center $inst] x y
  set key "[expr { ($x - $core_x0) / $bin_size }] [expr { ($y - $core_y0) / $bin_size }]"
  if { [dict exists $crowded $key] } {
    dict unset used_base [$inst getName]
    lappend new_insts $inst
    incr released
  }
}
utl::info FLW 1014 "incremental: $released kept cells released in [dict size $crowded] crowded bins of 10 um\
  (seeded density above $release_limit and the bins around)"

# ---------------------------------------------------------------------------
# Spreading of the new cells
# ---------------------------------------------------------------------------
# Seeded at the mean of their connections, the new cells pile up on each
# other, and legalizing the piles moved them 4.7 um on average and added a
# quarter to the wire length. The flow's global placer therefore spreads
# them first, from the seeds and around the kept cells held in place, at
# the density of the ordinary placement.
incremental_hold FIRM
global_placement -skip_initial_place -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
incremental_hold PLACED
set places [incremental_step "spread" $places]

# ---------------------------------------------------------------------------
# Legalization of the new cells
# ---------------------------------------------------------------------------
# Kept cells, taps, macros and hard blockages take their sites, and the new
# cells are legalized into what is left by scripts/place/abacus.py.
set site [[lindex [$block getRows] 0] getSite]
set row_ys {}
set request_file $::env(RESULTS_DIR)/3_3_abacus_in.txt
set answer_file  $::env(RESULTS_DIR)/3_3_abacus_out.txt
set request [open $request_file w]
puts $request "site [$site getWidth] [$site getHeight]"
foreach row [$block getRows] {
  lassign [incremental_box [$row getBBox]] x0 y0 x1 y1
  puts $request "row $y0 $x0 $x1 [$row getOrient]"
  lappend row_ys $y0
}
set row_ys [lsort -integer -unique $row_ys]

set new_set [dict create]
foreach inst $new_insts {
  dict set new_set $inst 1
}
foreach inst [$block getInsts] {
  if { [dict exists $new_set $inst] } {
    continue
  }
  incremental_block_rows $request $row_ys [$site getHeight] [incremental_box [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    incremental_block_rows $request $row_ys [$site getHeight] [incremental_box [$blockage getBBox]]
  }
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $request "cell [$inst getName] [[$inst getMaster] getWidth] $x $y"
}
close $request

exec python3 $::env(PROJECT_ROOT)/scripts/place/abacus.py $request_file $answer_file >@ stdout 2>@ stderr

set answer [open $answer_file r]
set answered 0
while { [gets $answer line] >= 0 } {
  lassign [split $line] name x y orient
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  incr answered
}
close $answer
if { $answered != [llength $new_insts] } {
  utl::error FLW 1007 "incremental: abacus placed $answered of [llength $new_insts] cells"
}
set violations [check_placement -verbose]
if { $violations > 0 } {
  utl::error FLW 1009 "incremental: $violations placement violations after legalization"
}

# New loads of the kept trees join the nearest branch.
foreach pending $tree_pending {
  lassign $pending iterm tree
  lassign [shift_center [$iterm getInst]] x y
  set best "NULL"
  set best_distance 0
  foreach node [lindex $tree_nodes $tree] {
    lassign $node node_net center
    set distance [expr { abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $node_net
      set best_distance $distance
    }
  }
  if { $best ne [$iterm getNet] } {
    $iterm disconnect
    $iterm connect $best
  }
}
set places [incremental_step "legalized (Abacus)" $places]

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------
# The detailed placer's improvement starts with independent set matching,
# then swaps and reorders cells, within the flow's displacement limit. The
# kept cells are held fixed here, so that only the new cells trade places.
# The flow's own detailed placement after repair moves every cell.
incremental_hold FIRM
if { [env_var_exists_and_non_empty DPO_MAX_DISPLACEMENT] } {
  improve_placement -max_displacement $::env(DPO_MAX_DISPLACEMENT)
} else {
  improve_placement
}
incremental_hold PLACED
set violations [check_placement -verbose]
if { $violations > 0 } {
  utl::error FLW 1010 "incremental: $violations placement violations after detailed placement"
}
set places [incremental_step "detailed (matching)" $places]

set report [open $::env(REPORTS_DIR)/incremental_place.txt w]
puts $report [format "%-22s %8s %8s %8s %8s %10s %8s %12s" step moved "mean um" "max um" "at base" \
  "HPWL um" "worst ps" "TNS ps"]
foreach line $incremental_table {
  puts $report $line
}
close $report

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
source_step_tcl POST GLOBAL_PLACE

orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
