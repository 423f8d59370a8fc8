# ===========================================================================
# final.tcl  Final report settings
# ===========================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of a grid with straps there. The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
