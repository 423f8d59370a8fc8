# file: other.v
# expect: FAIL  same netlist:
s/^endmodule$/  wire n2;\nendmodule/
