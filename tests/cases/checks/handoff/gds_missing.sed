# file: level.gds
# expect: handoff: missing
# remove
