# file: handoff.lef
# expect: supply pin VDD shape
s/RECT  3.72 1.08 3.84 8.92 ;/RECT  3.72 1.08 3.84 10.2 ;/
