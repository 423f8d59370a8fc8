# file: other.txt
# expect: FAIL  same places: u_tile3 is missing from
/^u_tile3 /d
