# file: other.txt
# expect: FAIL  same places: u_tile2 moved from 310176 74208 to 310224 74208
s/^u_tile2 ppe_tile 310176 /u_tile2 ppe_tile 310224 /
