# file: handoff.lef
# expect: size differs
s/SIZE 20.0 BY 10.0 ;/SIZE 20.0 BY 10.27 ;/
