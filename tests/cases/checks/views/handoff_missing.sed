# file: handoff.lef
# expect: cannot read
# remove
