# ===========================================================================
# pdn.tcl  Top level power grid
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/pdn.tcl
source $::env(PROJECT_ROOT)/flow/lib/macros.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Strap positions
# ---------------------------------------------------------------------------
# M8 pairs every 5.4 um, the pitch of the partitions' supply straps, VSS
# first and VDD 2.6 um above it. The sign-off drop analysis feeds each
# partition's current in at its centre line, so a VSS strap runs on the
# centre line of the tile row, where the VSS bumps are farthest.
set tile_box [[lindex [macros_matching ppe_tile u_tile*] 0] getBBox]
set tile_centre [expr { ([$tile_box yMin] + [$tile_box yMax]) / 2.0 / $dbu }]
set m8_pitch 5.4
set m8_offset [expr { fmod($tile_centre - $core_y0, $m8_pitch) }]

# The bump map has a 16 um pad every 50 um for each rail, VSS offset by
# 25 um in x and y from VDD, both grids centred on the core
# (scripts/power/bump_sources.py). M9 pairs every 25 / 3 um, on the
# database grid, VDD first and VSS 3 um east of it, put two straps of its
# own rail under every pad.
set vdd_column [expr { ($core_x0 + $core_x1) / 2.0 + 12.5 }]
set m9_pitch 8.333
set m9_offset [expr { fmod($vdd_column - 1.5 - $core_x0, $m9_pitch) }]

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# M6 and M7 carry no straps, since the forwarded tap and the buses cross
# the tile row on them. They hold only the stacks from M5 to M8.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch $m9_pitch -offset $m9_offset \
  -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# A stack is one column of cuts at a 0.08 um pitch, at most 8 rows. The
# deck wants V6 cuts 45 nm apart, and more rows make an M6 plate taller
# than its largest height of 0.64 um.
set stack {-cut_pitch {0.08 0.08} -max_rows 8}
add_pdn_connect -grid top -layers {M5 M8} {*}$stack
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------
# Block buffers: M5 straps every 2.7 um across their M4 supply stripes, a
# pair on each buffer's centre, with stacks to M8
set buffer [lindex [macros_matching fakeram7_64x256 *block_buffer*] 0]
set buffer_offset [expr { fmod([macro_width $buffer] / 2.0 - 0.096, 2.7) }]
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -starts_with GROUND -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 \
  -offset $buffer_offset
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M8} {*}$stack

# Partitions: a stack where an M8 strap crosses a supply pin of its net.
# Over the tile row and the solver, stacks.tcl keeps them on feed rows only.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ppe_tile ppe_solver} \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partitions -layers {M5 M8} {*}$stack
