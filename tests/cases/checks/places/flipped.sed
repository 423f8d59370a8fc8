# file: other.txt
# expect: FAIL  same places: u_solver turned from R0 to MY
s/^\(u_solver .*\) R0 /\1 MY /
