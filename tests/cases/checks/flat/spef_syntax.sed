# file: ppe_solver/parasitics/SS.spef
# expect: FAIL  join-spef
# A line the SPEF reader cannot place, in a net at a partition pin
s/^\*P \*2 I$/*P *2 I\n*X *2 I/
