# ===========================================================================
# pdn.tcl  Top level power grid
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/pdn.tcl

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Rails on M1 and M2, M5 straps for the top's own rows and for the block
# buffers, and an M8 and M9 mesh that carries the supply and holds the pins.
# M6 and M7 stay free for the forwarded tap and the buses over the tiles.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 10.8

# The M9 straps follow the bump map's 25 um columns (a 16 um pad every 50 um
# for each rail, VSS offset by 25 um from VDD, centred on the core), so that
# a strap of its own rail runs within 1 um of every pad's centre.
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 24.43 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8}

# The deck wants the M8 to M9 cuts further apart than pdngen puts them.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------
# Block buffers: the M5 straps cross their M4 supply stripes.
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid buffers -layers {M4 M5}

# Partitions: the M8 straps reach their M5 supply pins by via stacks.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ppe_tile ppe_solver} \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partitions -layers {M5 M8}
