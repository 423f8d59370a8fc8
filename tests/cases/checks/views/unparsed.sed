# file: handoff.lef
# expect: unparsed line
0,/USE SIGNAL ;/s//USE SIGNAL ;\n    TAPER ;/
