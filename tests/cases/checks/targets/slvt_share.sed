# file: level.def
# expect: FAIL  slvt-share
# Three of seven placed cells on SLVT
s/^- r1 SDFHx1_ASAP7_75t_R /- r1 SDFHx1_ASAP7_75t_SL /
s/^- r2 SDFHx1_ASAP7_75t_R /- r2 SDFHx1_ASAP7_75t_SL /
