# file: handoff.lef
# expect: pin data_in is in one view only
/PIN data_in/,/END data_in/d
