// ===========================================================================
// ppe_tile_twiddle.sv  Cosine and sine of a rotation exponent
// ===========================================================================

module ppe_tile_twiddle (
  input  logic        [9:0]  exponent,
  output logic signed [16:0] cosine,
  output logic signed [16:0] sine
);

  logic [1:0] quadrant;
  logic [7:0] remainder;
  logic       folded;
  logic [8:0] octant;
  logic [8:0] near;
  logic [8:0] far;
  logic [16:0] table_near;
  logic [16:0] table_far;
  logic [16:0] quarter_cos;
  logic [16:0] quarter_sin;

  assign quadrant  = exponent[9:8];
  assign remainder = exponent[7:0];

  // Octant fold keeps both table reads within entries 0 to 256
  assign folded = remainder[7] & (remainder[6:0] != 7'd0);
  assign octant = folded ? 9'd256 - 9'(remainder) : 9'(remainder);
  assign near   = octant;
  assign far    = 9'd256 - octant;

  assign table_near = 17'(ppe_tables_pkg::quarter_cos(near));
  assign table_far  = 17'(ppe_tables_pkg::quarter_cos(far));

  // Q(r) and Q(256 - r)
  assign quarter_cos = folded ? table_far : table_near;
  assign quarter_sin = folded ? table_near : table_far;

  // Quadrant and the exact identity at exponent 0
  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = signed'(quarter_cos);
        sine   = signed'(quarter_sin);
      end
      2'd1: begin
        cosine = -signed'(quarter_sin);
        sine   = signed'(quarter_cos);
      end
      2'd2: begin
        cosine = -signed'(quarter_cos);
        sine   = -signed'(quarter_sin);
      end
      default: begin
        cosine = signed'(quarter_sin);
        sine   = -signed'(quarter_cos);
      end
    endcase
    if (exponent == 10'd0) begin
      cosine = 17'sd32768;
      sine   = 17'sd0;
    end
  end

endmodule
