# file: other.txt
# expect: FAIL  same places: cannot read
# remove
