# file: handoff.lef
# expect: obstruction (1.08, 0.1, 18.9, 9.7) on M5 outside the plan's
s/RECT  1.08 0.2 18.9 9.7 ;/RECT  1.08 0.1 18.9 9.7 ;/
