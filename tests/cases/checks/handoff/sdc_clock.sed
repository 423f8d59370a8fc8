# file: level_func_SS.sdc
# expect: does not stand alone: creates no clock
/^create_clock/d
