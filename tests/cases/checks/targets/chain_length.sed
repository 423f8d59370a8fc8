# file: level.def
# expect: FAIL  scan-chains
# A fourth flop on chain 1, which is held to three
s/^COMPONENTS 12 ;/COMPONENTS 13 ;/
s/^- scan_buffer BUFx2_ASAP7_75t_R + PLACED ( 34000 10000 ) N ;/&\n- c SDFHx1_ASAP7_75t_R + PLACED ( 36000 10000 ) N ;/
s/^NETS 12 ;/NETS 13 ;/
s/^- tap_stage3 ( r3 QN ) ( tap_inverter A ) ( scan_buffer A ) ;/- tap_stage3 ( r3 QN ) ( tap_inverter A ) ( c SI ) ;\n- chain_c ( c QN ) ( scan_buffer A ) ;/
