# ===========================================================================
# pdn.tcl  Supply nets and partition power grid
# ===========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Partition grid on M1 to M5, with its supply pins on the M5 straps. The
# SRAMs have their supplies as M4 stripes and no obstruction on M5, so the
# core straps run on across every SRAM, and the macro grid only adds the
# M4 to M5 vias. A macro grid with straps of its own left them unconnected.
# The top reaches each strap by a via stack from M8 whose M6 plate may be
# at most 0.64 um tall, so the strap's width sets the number of cut
# columns. At 0.12 um a stack had one column of 8 cuts, and the top's
# drop model read 3.04% on VDD against 2.5% (ppe_top-grid-1). The
# straps are 0.312 um wide, a width step of M5 that holds three columns.
proc partition_grid { strap_pitch } {
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr { $strap_pitch / 2 }]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend srams [[$inst getMaster] getName]
    }
  }
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $srams] \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid sram -layers {M4 M5}
}
