# file: level_func_SS.sdc
# expect: does not stand alone: reads or defines more than constraints (source)
$a source level.sdc
