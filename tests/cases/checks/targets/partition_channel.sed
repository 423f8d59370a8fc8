# file: level.def
# expect: FAIL  channels
# A 15 um channel between the partitions
s/^- P1 ppe_part + FIXED ( 71000 2000 ) N ;/- P1 ppe_part + FIXED ( 75000 2000 ) N ;/
