// ===========================================================================
// ppe_profile_buffer.sv  Profile words from the solver to the ring
// ===========================================================================

module ppe_profile_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [5:0]  node_id,
  input  logic [5:0]  profile_dest,
  input  logic [15:0] estimate_number,

  input  logic        res_valid,
  input  logic        res_last,
  input  logic [63:0] res_data,
  output logic        res_ready,
  output logic        profile_stored,

  output logic        profile_pending,
  output logic [63:0] profile_data,
  output logic        profile_last,
  input  logic        profile_take
);

  localparam int          WORDS         = 17;
  localparam logic [3:0]  OPCODE_PROFILE = 4'h9;
  localparam logic [7:0]  PAYLOAD_WORDS  = 8'd17;

  localparam logic [1:0] STATE_EMPTY   = 2'd0;
  localparam logic [1:0] STATE_FILLING = 2'd1;
  localparam logic [1:0] STATE_FULL    = 2'd2;

  logic [1:0]  state;
  logic [4:0]  send_index;
  logic [15:0] profile_estimate;
  logic [63:0] words [0:WORDS-1];

  logic        accept;
  logic        shift;
  logic        shift_clock;
  logic [63:0] header;

  assign accept = res_valid & ((state == STATE_EMPTY) | (state == STATE_FILLING));
  assign shift  = accept | (profile_take & (send_index != 5'd0));

  // Fill, hold and send
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state            <= STATE_EMPTY;
      send_index       <= 5'd0;
      res_ready        <= 1'b0;
      profile_stored   <= 1'b0;
      profile_estimate <= 16'd0;
    end else begin
      profile_stored <= accept & res_last;
      case (state)
        STATE_EMPTY, STATE_FILLING: begin
          if (accept & res_last) begin
            state            <= STATE_FULL;
            send_index       <= 5'd0;
            profile_estimate <= estimate_number;
          end else if (accept) begin
            state <= STATE_FILLING;
          end
        end
        default: begin
          if (profile_take) begin
            send_index <= send_index + 5'd1;
            if (profile_last) begin
              state <= STATE_EMPTY;
            end
          end
        end
      endcase
      res_ready <= (state == STATE_EMPTY) & ~accept;
    end
  end

  // One shift register for filling and sending, so no word multiplexer is needed
  ppe_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (shift | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    for (int i = 0; i < WORDS - 1; i++) begin
      words[i] <= words[i+1];
    end
    words[WORDS-1] <= res_data;
  end

  // PROFILE packet
  assign header          = {profile_dest, node_id, OPCODE_PROFILE, profile_estimate[7:0], PAYLOAD_WORDS,
                            profile_estimate, 16'h0000};
  assign profile_pending = (state == STATE_FULL);
  assign profile_data    = (send_index == 5'd0) ? header : words[0];
  assign profile_last    = (send_index == 5'd17);

endmodule
