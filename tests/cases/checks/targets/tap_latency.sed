# file: level.def
# expect: FAIL  tap-latency
# The tap output taken after the second register
s/^- tap_stage2 ( r2 QN ) ( r3 D ) ( r3 SI ) ;/- tap_stage2 ( r2 QN ) ( r3 D ) ( r3 SI ) ( tap_inverter A ) ;/
s/^- tap_stage3 ( r3 QN ) ( tap_inverter A ) ( scan_buffer A ) ;/- tap_stage3 ( r3 QN ) ( scan_buffer A ) ;/
