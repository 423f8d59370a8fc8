# ===========================================================================
# pins.tcl  Top level pins
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/pins.tcl
source $::env(PROJECT_ROOT)/flow/ppe_top/plan.tcl

# ---------------------------------------------------------------------------
# Tap
# ---------------------------------------------------------------------------
# West in and east out on M6 within the height of the tile row, so the
# forwarded beat runs straight across the tiles. The grid's stacks from M5
# to M8 stand under the M8 straps of the feed rows (pairs every 5.4 um, VSS
# on the tile row's centre line and VDD 2.6 um above it, pdn.tcl and
# stacks.tcl), and their M6 plates leave the gcells along such a strap
# without a horizontal track across a tile. Tap bits on those rows were
# detoured up and down on M7, up to 1,039 um for a 147 um segment
# (ppe_top-busplan-3). The pins take only M6 tracks at least 0.95 um from
# the centre line of any M8 strap, which holds for every choice of feed rows.
set tap_low  [expr { $tile_y + 2.0 }]
set tap_high [expr { $core_y1 - 2.0 }]
set tile_centre [expr { $tile_y + $tile_h / 2.0 }]
lassign [dict get $::pin_tracks M6] track_offset track_pitch
set tap_tracks {}
for { set y [expr { $track_offset + ceil(($tap_low - $track_offset) / $track_pitch) * $track_pitch }] } \
  { $y <= $tap_high } { set y [expr { $y + $track_pitch }] } {
  set phase [expr { fmod($y - $tile_centre + 540.0, 5.4) }]
  set clear 1
  foreach strap {0.0 2.6 5.4} {
    if { abs($phase - $strap) < 0.95 } {
      set clear 0
    }
  }
  if { $clear } {
    lappend tap_tracks $y
  }
}

proc place_tap_pins { pins edge tracks } {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr { double($edge eq "west" ? [$die xMin] : [$die xMax]) / $dbu }]
  set count [llength $pins]
  set last [expr { [llength $tracks] - 1 }]
  if { $count > [llength $tracks] } {
    utl::error FLW 924 "tap pins: $count pins for [llength $tracks] clear tracks"
  }
  set index 0
  foreach pin $pins {
    set y [lindex $tracks [expr { round(double($index) * $last / max(1, $count - 1)) }]]
    place_pin -pin_name $pin -layer M6 -location [list $x $y] \
      -pin_size [dict get $::pin_sizes M6] -force_to_die_boundary -placed_status
    lappend ::pins_placed $pin
    incr index
  }
}

place_tap_pins [concat [pins_matching tap_in_valid] [pins_matching tap_in_first] \
  [pins_matching tap_in_data*]] west $tap_tracks
place_tap_pins [concat [pins_matching tap_out_valid] [pins_matching tap_out_first] \
  [pins_matching tap_out_data*]] east $tap_tracks

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Each partition's slice of the scan bus sits under that partition's own
# scan pins. The top's own chains are stitched in stripes of equal flop
# count from west to east, and the fences set where the flops stand: the
# west tap stage, the replay and capture between the block buffers, the
# sequencer and the hub west of the solver, the middle tap stage, seven
# stripes of the ring stop east of the solver and the east tap stage. Each
# chain's pins stand at the south edge below its stripe, outside the
# solver's span and the other pin rows. The ring stop's stripes lie under
# the ring input pins, so their pins stand in the gap between those and
# the scan slice of u_tile2.
proc scan_slice { low high } {
  set pins {}
  for { set bit $low } { $bit <= $high } { incr bit } {
    lappend pins "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $pins
}

set ring_x     [expr { $solver_x + $solver_w + 3.0 }]
set ring_end_x [expr { $ring_x + 40.0 }]
set own_scan_x [list [expr { $core_x0 + 5.0 }] \
  [expr { [lindex $tile_x 0] + 4.0 + [macro_width [lindex [macros_matching fakeram7_64x256 *block_buffer0*] 0]] + 6.5 }] \
  [expr { $solver_x - 32.0 }] [expr { $solver_x - 5.0 }]]
for { set stripe 0 } { $stripe < 7 } { incr stripe } {
  lappend own_scan_x [expr { $ring_end_x + 1.0 + 1.5 * $stripe }]
}
lappend own_scan_x [expr { $core_x1 - 6.0 }]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} x $own_scan_x {
  place_pin_row [scan_slice $bit $bit] south M5 $x [expr { $x + 1.0 }]
}
foreach index {0 1 2 3} {
  set low  [expr { 12 + 16 * $index }]
  set x0   [partition_pin_x $tile_master "scan_in\[0\]" [lindex $tile_x $index]]
  place_pin_row [scan_slice $low [expr { $low + 15 }]] south M5 $x0 [expr { $x0 + 7.0 }]
}
set x0 [partition_pin_x $solver_master "scan_in\[0\]" $solver_x]
place_pin_row [scan_slice 76 87] south M5 $x0 [expr { $x0 + 6.0 }]

# ---------------------------------------------------------------------------
# Clock, reset and ring
# ---------------------------------------------------------------------------
# The clock enters on M7 under the middle of the core, where the trunk's
# root buffer stands in the band above the solver. The solver owns only M1
# to M5, so the wire to the root runs straight up over it. From beside the
# ring pins, the stub to the root was detoured with the buses in the band
# and over the tile row (ppe_top-busplan-2).
place_pin_row [list clk] south M7 [expr { ($core_x0 + $core_x1) / 2.0 }] \
  [expr { ($core_x0 + $core_x1) / 2.0 }]

# Reset, scan enable and ring just east of the solver, where the ring stop
# has rows. Under the solver the ring wires could only climb over it on M6
# and M7, and the trial route overflowed there.
place_pin_row [list rst_n scan_en] south M5 $ring_x [expr { $ring_x + 1.0 }]
place_pin_row [concat [pins_matching cfg_in_tvalid] [pins_matching cfg_in_tlast] \
                      [pins_matching cfg_in_tready] [pins_matching cfg_in_tdata*]] \
  south M5 [expr { $ring_x + 3.0 }] $ring_end_x

# The ring output side continues east of u_tile2's scan slice.
set ring_out_x [expr { [partition_pin_x $tile_master "scan_in\[0\]" [lindex $tile_x 2]] + 9.0 }]
place_pin_row [concat [pins_matching cfg_out_tvalid] [pins_matching cfg_out_tlast] \
                      [pins_matching cfg_out_tready] [pins_matching cfg_out_tdata*] \
                      [pins_matching cfg_node_id*]] \
  south M5 $ring_out_x [expr { $ring_out_x + 43.0 }]

pins_check_all_placed
