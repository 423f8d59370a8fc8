# file: level.def
# expect: FAIL  utilization
# Rows over a 3 um by 1 um corner of the die, so the cells fill more than half the core
s/^ROW ROW_0 .*/ROW ROW_0 asap7sc7p5t 24000 10000 N DO 60 BY 1 STEP 54 0 ;/
s/^ROW ROW_1 .*/ROW ROW_1 asap7sc7p5t 24000 10810 FS DO 60 BY 1 STEP 54 0 ;/
