module level; endmodule
