# file: level.def
# expect: FAIL  channels
# A 5 um channel between the register files, too wide to close and too narrow to use
s/^- F1 fakeregfile_128x64 + FIXED ( 12360 2000 ) N ;/- F1 fakeregfile_128x64 + FIXED ( 15360 2000 ) N ;/
