# file: ppe_solver/parasitics/SS.spef
# remove
# expect: no parasitics
