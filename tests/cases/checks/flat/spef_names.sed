# file: ppe_tile/parasitics/SS.spef
# expect: unparsed line
# A tile SPEF that names an instance the netlist does not hold
s/^\*I flop:D I$/*I flip:D I/
s/ flop:D 0.03$/ flip:D 0.03/
