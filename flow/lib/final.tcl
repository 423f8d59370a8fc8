# ===========================================================================
# final.tcl  Final report settings
# ===========================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of a grid with straps there. The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# A level may finish its layout further before the final database is
# written (flow/LEVEL/final_fill.tcl).
set level_final $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/final_fill.tcl
if { [file exists $level_final] } {
  source $level_final
}
