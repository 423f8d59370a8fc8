# file: level.def
# remove
# expect: no database
