// ===========================================================================
// ppe_ring_stop.sv  Management ring stop
// ===========================================================================

module ppe_ring_stop (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_early,
  input  logic        scan_en,

  input  logic [5:0]  cfg_node_id,
  input  logic [63:0] cfg_in_tdata,
  input  logic        cfg_in_tvalid,
  input  logic        cfg_in_tlast,
  output logic        cfg_in_tready,
  output logic [63:0] cfg_out_tdata,
  output logic        cfg_out_tvalid,
  output logic        cfg_out_tlast,
  input  logic        cfg_out_tready,

  output logic        local_write,
  output logic [3:0]  local_address,
  output logic [31:0] local_write_data,
  input  logic [31:0] local_read_data,

  output logic        reg_wr,
  output logic        reg_rd,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_rvalid,
  input  logic [31:0] reg_rdata,

  input  logic [5:0]  profile_dest,
  input  logic [15:0] estimate_number,
  input  logic        res_valid,
  input  logic        res_last,
  input  logic [63:0] res_data,
  output logic        res_ready,
  output logic        profile_stored,
  output logic        profile_pending
);

  localparam logic [1:0] DECODE_HEADER  = 2'd0;
  localparam logic [1:0] DECODE_CONSUME = 2'd1;
  localparam logic [1:0] DECODE_DISCARD = 2'd2;

  localparam logic [2:0] OWNER_NONE     = 3'd0;
  localparam logic [2:0] OWNER_ABORT    = 3'd1;
  localparam logic [2:0] OWNER_RESPONSE = 3'd2;
  localparam logic [2:0] OWNER_PROFILE  = 3'd3;
  localparam logic [2:0] OWNER_FORWARD  = 3'd4;

  // Code of the framing key: a constant, so that nothing that may change
  // during a reset decides whether the framing is kept. Bits 0 and 6
  // differ, and all zeros and all ones never match it.
  localparam logic [15:0] FRAMING_CODE = 16'hC3A5;

  logic [5:0]  node_id;
  logic        framing_match;
  logic        framing_kept;
  logic        in_packet;
  logic        out_packet;
  logic        abort_pending;
  logic [1:0]  decode_state;
  logic [2:0]  owner;

  logic        hold;
  logic        head_valid;
  logic [64:0] head_word;
  logic        head_last;
  logic [63:0] head_data;
  logic        head_ready;
  logic        header_turn;
  logic        head_ours;
  logic        consume_start;
  logic        consume_word;
  logic        discard_word;
  logic        forward_request;
  logic        engine_idle;
  logic        response_valid;
  logic [63:0] response_data;
  logic        response_last;
  logic [63:0] profile_data;
  logic        profile_last;
  logic [63:0] abort_data;
  logic        source_valid;
  logic [64:0] source_word;
  logic        output_ready;
  logic        output_push;
  logic        output_valid;
  logic [64:0] output_word;
  logic        boundary;

  // Node ID strap register
  always_ff @(posedge clk) begin
    node_id <= cfg_node_id;
  end

  assign hold = reset_early | ~reset_n;

  // Input skid buffer, cfg_in_tready depends only on its level
  ppe_ring_buffer u_input_buffer (
    .clk       (clk),
    .reset_n   (reset_n),
    .hold      (hold),
    .in_valid  (cfg_in_tvalid),
    .in_data   ({cfg_in_tlast, cfg_in_tdata}),
    .in_ready  (cfg_in_tready),
    .out_valid (head_valid),
    .out_data  (head_word),
    .out_ready (head_ready)
  );

  assign head_last = head_word[64];
  assign head_data = head_word[63:0];

  // Framing key, written once the stop has left a reset. A reset keeps it,
  // so only a reset after power-up finds it; a power-up state matches it
  // with a chance of 2^-16.
  ppe_framing_key u_framing_key (
    .clk   (clk),
    .write (~hold),
    .code  (FRAMING_CODE),
    .match (framing_match)
  );

  assign framing_kept = ~hold | framing_match;

  // Framing kept through every reset once the key is written. An unknown
  // key in four-state simulation takes the clearing branch.
  always_ff @(posedge clk) begin
    if (framing_kept) begin
      if (cfg_in_tvalid & cfg_in_tready) begin
        in_packet <= ~cfg_in_tlast;
      end
      if (cfg_out_tvalid & cfg_out_tready) begin
        out_packet <= ~cfg_out_tlast;
      end
    end else begin
      in_packet  <= 1'b0;
      out_packet <= 1'b0;
    end
  end

  // Header decode, one consumed packet at a time
  assign header_turn     = (decode_state == DECODE_HEADER) & (owner != OWNER_FORWARD) & engine_idle;
  assign head_ours       = (head_data[63:58] == node_id);
  assign consume_start   = header_turn & head_valid & head_ours;
  assign forward_request = header_turn & head_valid & ~head_ours;
  assign consume_word    = (decode_state == DECODE_CONSUME) & head_valid;
  assign discard_word    = (decode_state == DECODE_DISCARD) & head_valid;
  assign head_ready      = consume_start | consume_word | discard_word | (output_push & (owner == OWNER_FORWARD));

  // A reset inside a received packet drops the rest of it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_state <= in_packet ? DECODE_DISCARD : DECODE_HEADER;
    end else begin
      case (decode_state)
        DECODE_HEADER: begin
          if (consume_start & ~head_last) begin
            decode_state <= DECODE_CONSUME;
          end
        end
        default: begin
          if (head_valid & head_last) begin
            decode_state <= DECODE_HEADER;
          end
        end
      endcase
    end
  end

  ppe_request_engine u_request_engine (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .node_id          (node_id),
    .packet_start     (consume_start),
    .packet_word      (consume_word),
    .packet_data      (head_data),
    .packet_last      (head_last),
    .engine_idle      (engine_idle),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_last    (response_last),
    .response_take    (output_push & (owner == OWNER_RESPONSE)),
    .local_write      (local_write),
    .local_address    (local_address),
    .local_write_data (local_write_data),
    .local_read_data  (local_read_data),
    .reg_wr           (reg_wr),
    .reg_rd           (reg_rd),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rvalid       (reg_rvalid),
    .reg_rdata        (reg_rdata)
  );

  ppe_profile_buffer u_profile_buffer (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .node_id         (node_id),
    .profile_dest    (profile_dest),
    .estimate_number (estimate_number),
    .res_valid       (res_valid),
    .res_last        (res_last),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .profile_stored  (profile_stored),
    .profile_pending (profile_pending),
    .profile_data    (profile_data),
    .profile_last    (profile_last),
    .profile_take    (output_push & (owner == OWNER_PROFILE))
  );

  // Output owner, chosen only between packets
  assign abort_data = {6'h3F, node_id, 4'hF, 8'h00, 8'h00, 16'hDEAD, 16'h0000};

  always_comb begin
    case (owner)
      OWNER_ABORT: begin
        source_valid = 1'b1;
        source_word  = {1'b1, abort_data};
      end
      OWNER_RESPONSE: begin
        source_valid = response_valid;
        source_word  = {response_last, response_data};
      end
      OWNER_PROFILE: begin
        source_valid = profile_pending;
        source_word  = {profile_last, profile_data};
      end
      OWNER_FORWARD: begin
        source_valid = head_valid;
        source_word  = head_word;
      end
      default: begin
        source_valid = 1'b0;
        source_word  = head_word;
      end
    endcase
  end

  assign output_push = source_valid & output_ready;

  // The next packet is chosen only in the cycle its predecessor's last word
  // leaves cfg_out, or later. Choosing while that word waits on a stalled ring
  // would let a foreign packet pass a response that became due in the stall.
  // With no owner the output buffer holds the tail of one packet only, so its
  // head carries tlast exactly when a single word is left.
  assign boundary = (owner == OWNER_NONE) & (~output_valid | (cfg_out_tready & output_word[64]));

  // After a reset that cut an outgoing packet, an ABORT word closes it first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owner         <= OWNER_NONE;
      abort_pending <= out_packet;
    end else begin
      if (boundary) begin
        if (abort_pending) begin
          owner <= OWNER_ABORT;
        end else if (response_valid) begin
          owner <= OWNER_RESPONSE;
        end else if (profile_pending) begin
          owner <= OWNER_PROFILE;
        end else if (forward_request) begin
          owner <= OWNER_FORWARD;
        end
      end else if (output_push & source_word[64]) begin
        owner <= OWNER_NONE;
      end
      if (output_push & (owner == OWNER_ABORT)) begin
        abort_pending <= 1'b0;
      end
    end
  end

  // Output buffer, cfg_out_* straight from its head register
  ppe_ring_buffer u_output_buffer (
    .clk       (clk),
    .reset_n   (reset_n),
    .hold      (hold),
    .in_valid  (source_valid),
    .in_data   (source_word),
    .in_ready  (output_ready),
    .out_valid (output_valid),
    .out_data  (output_word),
    .out_ready (cfg_out_tready)
  );

  assign cfg_out_tvalid = output_valid;
  assign cfg_out_tlast  = output_word[64];
  assign cfg_out_tdata  = output_word[63:0];

endmodule
