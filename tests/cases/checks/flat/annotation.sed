# file: ppe_top/parasitics/SS.spef
# expect: FAIL  annotation
# The top's input net left out of the parasitics
/^\*D_NET data_in /,/^\*END/d
