// ===========================================================================
// ppe_top_tb.sv  Self-checking top-level testbench of the estimator
// ===========================================================================

// ---------------------------------------------------------------------------
// Runs and the review findings they cover
// ---------------------------------------------------------------------------
// Run (+test=)   Content                                                 Findings
// regs           reset values read in the first cycle after the          R9
//                power-up reset, read and write of every register and
//                window while idle, every error code, pass-through under
//                back-pressure, a response due while a packet passes
// ring_reset     later reset at every word of a passing packet (ABORT    R7, R6
//                word and dropped tail) and of a read response, reset
//                with the ring idle, resets of 32 cycles and more inside
//                a long packet with gaps, and resets that change
//                cfg_node_id inside such a packet
// estimates      one step at the launch, then a step in every tile as    R1, R2, R3
//                the next estimate, each setting written just before the
//                point where it must not yet be taken
// fullscale      full-scale data over four blocks, error-free data       R8
//                (reason 1), all-zero beats, BLOCKS of 0, a loading that
//                overflows p.Ap (reason 4)
// capture        short bursts, beats outside a burst, a 96-beat burst    R4
//                followed at once by a long burst, bursts while both
//                buffers are full, ENABLE cleared during an estimate,
//                and cleared and set again while a block waits
// reset_phases   later reset with traffic in flight during capture,      R6, R2
//                FFT, accumulation, gather and solve, then an estimate
// profile_cut    later reset after each of the 19 word counts of a       R7
//                profile (+cut_first, +cut_last select a range)
// order          READ_RESP and ERROR due with a profile behind a         R2
//                stalled packet, three estimates completing while the
//                ring is stalled and the solver is busy
// workload       three estimates back to back, FIGURE lines for the      R5
//                block and solve cycles, checked against the ports
// loading        LOADING negative, near 2^97, 2^103 and 2^119, infinite  R8
//                and NaN, on all-zero, full-scale and inner-level data,
//                each read back before its estimate
// iterations     ITERATIONS above 32 with high bits set, a limit of 1    R8
//                written during a solve, a subnormal loading
// Every run asserts the 3-cycle tap latency and checks the ring ports
// around resets. R10, R11, R12, R14 and R15 are for the scan, power and
// timing runs, and R13 needs no test.

module ppe_top_tb;

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE        = 32'h5050_4531;
  localparam logic [31:0] LOADING_RESET   = 32'h3C23_D70A;
  localparam logic [31:0] SOLVER_INFO     = 32'h0000_0002;
  localparam logic [5:0]  HOST            = 6'h01;

  localparam logic [3:0]  OP_WRITE        = 4'h1;
  localparam logic [3:0]  OP_READ         = 4'h2;
  localparam logic [3:0]  OP_READ_RESP    = 4'h8;
  localparam logic [3:0]  OP_PROFILE      = 4'h9;
  localparam logic [3:0]  OP_ERROR        = 4'hA;
  localparam logic [3:0]  OP_ABORT        = 4'hF;

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CTRL        = 16'h0001;
  localparam logic [15:0] REG_STATUS      = 16'h0002;
  localparam logic [15:0] REG_BLOCKS      = 16'h0003;
  localparam logic [15:0] REG_DEST        = 16'h0004;
  localparam logic [15:0] REG_ESTIMATES   = 16'h0005;
  localparam logic [15:0] REG_DONE        = 16'h0006;
  localparam logic [15:0] REG_LOST        = 16'h0007;
  localparam logic [15:0] REG_BLOCK_CYC   = 16'h0008;
  localparam logic [15:0] REG_SOLVE_CYC   = 16'h0009;
  localparam logic [15:0] TILE_BASE       = 16'h0100;
  localparam logic [15:0] TILE_STRIDE     = 16'h0020;
  localparam logic [15:0] TILE_INFO       = 16'h0000;
  localparam logic [15:0] TILE_STATUS     = 16'h0001;
  localparam logic [15:0] TILE_DISP       = 16'h0002;
  localparam logic [15:0] SOLVER_BASE     = 16'h0200;
  localparam logic [15:0] REG_SOLVER_INFO = 16'h0200;
  localparam logic [15:0] REG_SOLVER_STAT = 16'h0201;
  localparam logic [15:0] REG_ITERATIONS  = 16'h0202;
  localparam logic [15:0] REG_LOADING     = 16'h0203;

  localparam int          CASE_SLOTS      = 8;
  localparam int          SLOT_BEATS      = 512;
  localparam int          SETUP_WORDS     = 10;
  localparam int          PROFILE_WORDS   = 17;
  localparam int          ERROR_LIMIT     = 30;

  // -------------------------------------------------------------------------
  // Clock, reset and design
  // -------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [87:0]  scan_in = '0;
  wire  [87:0]  scan_out;
  logic [175:0] tap_in_data = '0;
  logic         tap_in_valid = 1'b0;
  logic         tap_in_first = 1'b0;
  wire  [175:0] tap_out_data;
  wire          tap_out_valid;
  wire          tap_out_first;
  logic [63:0]  cfg_in_tdata = '0;
  logic         cfg_in_tvalid = 1'b0;
  logic         cfg_in_tlast = 1'b0;
  wire          cfg_in_tready;
  wire  [63:0]  cfg_out_tdata;
  wire          cfg_out_tvalid;
  wire          cfg_out_tlast;
  logic         cfg_out_tready = 1'b1;
  logic [5:0]   cfg_node_id = 6'h15;

  real          period_ns = 1.0;
  bit           started = 1'b0;
  string        test_name;
  longint       cycle = 0;
  longint       cycle_limit;
  bit           verbose = 1'b0;
  int           errors = 0;
  int           ring_port_errors;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  ppe_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tap_in_data    (tap_in_data),
    .tap_in_valid   (tap_in_valid),
    .tap_in_first   (tap_in_first),
    .tap_out_data   (tap_out_data),
    .tap_out_valid  (tap_out_valid),
    .tap_out_first  (tap_out_first),
    .cfg_in_tdata   (cfg_in_tdata),
    .cfg_in_tvalid  (cfg_in_tvalid),
    .cfg_in_tlast   (cfg_in_tlast),
    .cfg_in_tready  (cfg_in_tready),
    .cfg_out_tdata  (cfg_out_tdata),
    .cfg_out_tvalid (cfg_out_tvalid),
    .cfg_out_tlast  (cfg_out_tlast),
    .cfg_out_tready (cfg_out_tready),
    .cfg_node_id    (cfg_node_id)
  );

  ppe_tb_tap_check u_tap_check (
    .clk       (clk),
    .in_data   (tap_in_data),
    .in_valid  (tap_in_valid),
    .in_first  (tap_in_first),
    .out_data  (tap_out_data),
    .out_valid (tap_out_valid),
    .out_first (tap_out_first)
  );

  ppe_tb_ring_check u_ring_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_in_tready  (cfg_in_tready),
    .cfg_out_tdata  (cfg_out_tdata),
    .cfg_out_tvalid (cfg_out_tvalid),
    .cfg_out_tlast  (cfg_out_tlast),
    .cfg_out_tready (cfg_out_tready),
    .errors         (ring_port_errors)
  );

  // -------------------------------------------------------------------------
  // Reporting
  // -------------------------------------------------------------------------
  function automatic void fail(string text);
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE  %s cycle %0d: %s", test_name, cycle, text);
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [175:0] random176();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom[15:0]};
  endfunction

  // -------------------------------------------------------------------------
  // Packet words
  // -------------------------------------------------------------------------
  function automatic logic [63:0] header(logic [5:0] dest, logic [5:0] src, logic [3:0] opcode,
                                         logic [7:0] tag, logic [7:0] count, logic [15:0] info,
                                         logic [15:0] addr);
    return {dest, src, opcode, tag, count, info, addr};
  endfunction

  function automatic logic [63:0] abort_word(logic [5:0] src);
    return header(6'h3F, src, OP_ABORT, 8'h00, 8'h00, 16'hDEAD, 16'h0000);
  endfunction

  function automatic bit is_abort(logic [63:0] word);
    return word[63:58] == 6'h3F && word[51:48] == OP_ABORT && word[31:16] == 16'hDEAD;
  endfunction

  function automatic logic [5:0] other_node();
    logic [5:0] value;
    do value = 6'($urandom); while (value == cfg_node_id);
    return value;
  endfunction

  // -------------------------------------------------------------------------
  // Register model
  // -------------------------------------------------------------------------
  // Registers that the bench can predict hold known = 1. Counters and status
  // are known only where a test states them.
  logic [31:0] model_value [0:1023];
  bit          model_known [0:1023];
  int          lanes_seen = 0;

  function automatic bit mapped(logic [15:0] addr);
    if (addr <= REG_SOLVE_CYC)
      return 1;
    if (addr >= TILE_BASE && addr < TILE_BASE + 4 * TILE_STRIDE && addr[4:0] <= TILE_DISP[4:0])
      return 1;
    return addr >= SOLVER_BASE && addr <= REG_LOADING;
  endfunction

  function automatic void model_reset();
    for (int index = 0; index < 1024; index++) begin
      model_value[index] = '0;
      model_known[index] = 1'b0;
    end
    for (int index = 0; index <= int'(REG_SOLVE_CYC); index++)
      model_known[index] = 1'b1;
    model_value[REG_ID] = ID_VALUE;
    model_value[REG_BLOCKS] = 32'd1;
    for (int tile = 0; tile < 4; tile++) begin
      model_known[TILE_BASE + TILE_STRIDE * tile + TILE_STATUS] = 1'b1;
      model_known[TILE_BASE + TILE_STRIDE * tile + TILE_DISP] = 1'b1;
    end
    for (int index = int'(REG_SOLVER_INFO); index <= int'(REG_LOADING); index++)
      model_known[index] = 1'b1;
    model_value[REG_SOLVER_INFO] = SOLVER_INFO;
    model_value[REG_ITERATIONS] = 32'd32;
    model_value[REG_LOADING] = LOADING_RESET;
  endfunction

  // Once estimation runs, status and counters are no longer predicted.
  function automatic void model_running();
    for (int index = int'(REG_STATUS); index <= int'(REG_SOLVE_CYC); index++)
      if (index != REG_BLOCKS && index != REG_DEST)
        model_known[index] = 1'b0;
    for (int tile = 0; tile < 4; tile++)
      model_known[TILE_BASE + TILE_STRIDE * tile + TILE_STATUS] = 1'b0;
    model_known[REG_SOLVER_STAT] = 1'b0;
  endfunction

  function automatic void model_write(logic [15:0] addr, logic [31:0] value);
    case (addr)
      REG_CTRL: begin
        model_value[REG_CTRL] = value & 32'h1;
        if (value[0])
          model_running();
      end
      REG_BLOCKS:
        model_value[REG_BLOCKS] = value & 32'hFFFF;
      REG_DEST:
        model_value[REG_DEST] = value & 32'h3F;
      REG_LOADING:
        model_value[REG_LOADING] = value;
      REG_ITERATIONS: begin
        // Values outside 1 to 32 are clamped when taken; their read-back is not stated.
        model_value[REG_ITERATIONS] = value;
        model_known[REG_ITERATIONS] = value >= 1 && value <= 32;
      end
      default:
        if (addr >= TILE_BASE && addr < TILE_BASE + 4 * TILE_STRIDE && addr[4:0] == TILE_DISP[4:0])
          model_value[addr[9:0]] = value;
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Ring source, sink, reset and tap drivers
  // -------------------------------------------------------------------------
  logic [64:0]  tx_queue [$];
  int           tx_budget = -1;
  int           tx_gap_percent = 0;
  bit           tx_junk = 1'b0;
  int           rx_budget = -1;
  int           rx_ready_percent = 100;
  logic [178:0] tap_queue [$];
  longint       tap_mark_cycle = 0;
  bit           start_random = 1'b1;

  int           reset_length = 0;
  int           reset_left = 0;
  bit           reset_random = 1'b0;
  bit           driving_low = 1'b0;
  bit           reset_id_change = 1'b0;
  logic [5:0]   reset_id = 6'h00;
  int           low_index = 0;
  int           first_access_wait = -1;
  int           reset_count = 0;

  // Scoreboard state
  bit           board_on = 1'b0;
  logic [64:0]  in_packet [$];
  bit           in_drop = 1'b0;
  longint       in_header_cycle = 0;
  logic [64:0]  forward_queue [$];
  bit           out_mid = 1'b0;
  bit           out_forward = 1'b0;
  bit           abort_due = 1'b0;
  logic [64:0]  out_packet [$];
  logic [15:0]  out_log [$];

  logic [64:0]  expected_word [$];
  logic [63:0]  expected_mask [$];
  int           expected_length [$];
  longint       expected_cycle [$];
  logic [63:0]  profile_word [$];
  bit           profile_any [$];
  logic [31:0]  profile_mask [$];

  logic [31:0]  read_value [0:255][0:15];
  bit           read_ready [0:255];
  logic [7:0]   error_code [0:255];
  bit           error_ready [0:255];
  logic [7:0]   next_tag = 8'h00;

  bit           latency_strict = 1'b0;
  int           latency_worst = 0;
  int           estimate_base = -1;
  int           profiles_since_reset = 0;
  longint       profile_end_cycle = 0;
  logic [63:0]  last_status_word;

  int           aborts_checked = 0;
  int           words_dropped = 0;
  int           packets_forwarded = 0;
  int           responses_checked = 0;
  int           profiles_checked = 0;
  int           profile_cuts = 0;
  int           error_codes_seen = 0;
  int           aborted_requests = 0;

  // Input side: every word the design takes
  function automatic void in_accept(logic [63:0] data, logic last);
    if (verbose)
      $display("%0d in  %h %0b%s", cycle, data, last, in_drop ? " dropped" : "");
    if (in_drop) begin
      words_dropped++;
      if (last)
        in_drop = 1'b0;
      return;
    end
    if (in_packet.size() == 0)
      in_header_cycle = cycle;
    in_packet.push_back({last, data});
    if (in_packet[0][63:58] != cfg_node_id)
      forward_queue.push_back({last, data});
    if (last) begin
      if (in_packet[0][63:58] == cfg_node_id)
        decode_request();
      in_packet.delete();
    end
  endfunction

  function automatic void expect_response(logic [63:0] word, logic last, logic [63:0] mask);
    expected_word.push_back({last, word});
    expected_mask.push_back(mask);
  endfunction

  // The consumed packet in in_packet, as interface section 3.5 decodes it
  function automatic void decode_request();
    logic [63:0] head;
    logic [3:0]  opcode;
    int          count;
    int          words;
    int          code;
    logic [15:0] addr;
    head = in_packet[0][63:0];
    opcode = head[51:48];
    count = int'(head[39:32]);
    addr = head[15:0];
    words = in_packet.size();
    code = 0;
    if (words >= 2 && is_abort(in_packet[words - 1][63:0])) begin
      aborted_requests++;
      return;
    end
    if (opcode != OP_WRITE && opcode != OP_READ)
      code = 1;
    else if (count == 0 || count > 16)
      code = 2;
    else if (opcode == OP_WRITE && words - 1 != count)
      code = 3;
    else if (opcode == OP_READ && words != 1)
      code = 4;
    else
      for (int index = 0; index < count; index++)
        if (!mapped(addr + 16'(index)))
          code = 5;

    if (code != 0) begin
      expect_response(header(head[57:52], cfg_node_id, OP_ERROR, head[47:40], head[39:32], 16'(code), addr), 1'b1, '1);
      expected_length.push_back(1);
      expected_cycle.push_back(in_header_cycle);
      return;
    end
    if (opcode == OP_WRITE) begin
      for (int index = 0; index < count; index++)
        model_write(addr + 16'(index), in_packet[1 + index][31:0]);
      return;
    end
    expect_response(header(head[57:52], cfg_node_id, OP_READ_RESP, head[47:40], head[39:32], 16'h0000, addr), 1'b0, '1);
    for (int index = 0; index < count; index++) begin
      logic [15:0] at;
      at = addr + 16'(index);
      expect_response({32'h0, model_value[at[9:0]]}, index == count - 1,
                      model_known[at[9:0]] ? '1 : 64'hFFFF_FFFF_0000_0000);
    end
    expected_length.push_back(count + 1);
    expected_cycle.push_back(in_header_cycle);
  endfunction

  // Output side: every word the design sends
  function automatic void out_emit(logic [63:0] data, logic last);
    if (verbose)
      $display("%0d out %h %0b", cycle, data, last);
    if (abort_due) begin
      abort_due = 1'b0;
      aborts_checked++;
      out_log.push_back({8'h41, 8'h00});
      if ({last, data} != {1'b1, abort_word(cfg_node_id)})
        fail($sformatf("first word after a cut packet is %h last %0b, expected the ABORT word %h", data, last, abort_word(cfg_node_id)));
      return;
    end
    if (!out_mid) begin
      out_forward = forward_queue.size() != 0 && forward_queue[0] == {last, data};
      out_packet.delete();
      if (out_forward)
        out_log.push_back({8'h46, data[47:40]});
    end
    if (out_forward) begin
      if (forward_queue.size() == 0 || forward_queue[0] != {last, data})
        fail($sformatf("forwarded word %h last %0b, expected %h", data, last,
                       forward_queue.size() != 0 ? forward_queue[0] : 65'h0));
      else
        void'(forward_queue.pop_front());
      if (last)
        packets_forwarded++;
    end else begin
      out_packet.push_back({last, data});
      if (last)
        check_response();
    end
    out_mid = !last;
  endfunction

  // A response or profile packet, complete in out_packet
  function automatic void check_response();
    logic [63:0] head;
    logic [3:0]  opcode;
    head = out_packet[0][63:0];
    opcode = head[51:48];
    if (head[57:52] != cfg_node_id || !(opcode inside {OP_READ_RESP, OP_ERROR, OP_PROFILE})) begin
      fail($sformatf("packet %h of %0d words on cfg_out is neither forwarded nor a response", head, out_packet.size()));
      return;
    end
    if (opcode == OP_PROFILE) begin
      check_profile();
      return;
    end
    out_log.push_back({opcode == OP_ERROR ? 8'h45 : 8'h52, head[47:40]});
    if (expected_length.size() == 0) begin
      fail($sformatf("response %h was not asked for", head));
      return;
    end
    if (expected_length[0] != out_packet.size())
      fail($sformatf("response %h has %0d words, expected %0d (header %h)", head, out_packet.size(),
                     expected_length[0], expected_word[0][63:0]));
    for (int index = 0; index < out_packet.size() && index < expected_length[0]; index++) begin
      logic [63:0] mask;
      mask = {expected_mask[index][63:0]};
      if (((out_packet[index][63:0] ^ expected_word[index][63:0]) & mask) != 0 ||
          out_packet[index][64] != expected_word[index][64]) begin
        if (index == 0)
          fail($sformatf("response header %h, expected %h", out_packet[0][63:0], expected_word[0][63:0]));
        else
          fail($sformatf("read of %h word %0d is %h, expected %h", expected_word[0][15:0] + 16'(index - 1), index,
                         out_packet[index][63:0], expected_word[index][63:0]));
      end
    end
    if (opcode == OP_READ_RESP) begin
      for (int index = 1; index < out_packet.size() && index <= 16; index++)
        read_value[head[47:40]][index - 1] = out_packet[index][31:0];
      read_ready[head[47:40]] = 1'b1;
    end else begin
      error_code[head[47:40]] = head[23:16];
      error_ready[head[47:40]] = 1'b1;
      error_codes_seen |= 1 << head[23:16];
    end
    if (latency_strict && cycle - expected_cycle[0] > 64)
      fail($sformatf("response %h left %0d cycles after its request header, limit 64", head, cycle - expected_cycle[0]));
    if (int'(cycle - expected_cycle[0]) > latency_worst && latency_strict)
      latency_worst = int'(cycle - expected_cycle[0]);
    for (int index = 0; index < expected_length[0]; index++) begin
      void'(expected_word.pop_front());
      void'(expected_mask.pop_front());
    end
    void'(expected_length.pop_front());
    void'(expected_cycle.pop_front());
    responses_checked++;
  endfunction

  function automatic void check_profile();
    logic [63:0] head;
    int          number;
    head = out_packet[0][63:0];
    out_log.push_back({8'h50, head[47:40]});
    profile_end_cycle = cycle;
    if (profile_any.size() == 0) begin
      fail($sformatf("profile %h was not expected", head));
      return;
    end
    if (estimate_base < 0) begin
      estimate_base = int'(head[31:16]) - profiles_since_reset;
      if (estimate_base != 0 && estimate_base != 1)
        fail($sformatf("first profile carries estimate number %0d", head[31:16]));
      note($sformatf("profiles number estimates from %0d", estimate_base));
    end
    number = estimate_base + profiles_since_reset;
    profiles_since_reset++;
    if (head[63:58] != model_value[REG_DEST][5:0] || head[57:52] != cfg_node_id || head[47:40] != 8'(number) ||
        head[39:32] != 8'(PROFILE_WORDS) || head[31:16] != 16'(number) || head[15:0] != 16'h0)
      fail($sformatf("profile header %h, expected %h", head, header(model_value[REG_DEST][5:0], cfg_node_id,
                     OP_PROFILE, 8'(number), 8'(PROFILE_WORDS), 16'(number), 16'h0)));
    if (out_packet.size() != PROFILE_WORDS + 1)
      fail($sformatf("profile has %0d words, expected %0d", out_packet.size(), PROFILE_WORDS + 1));
    last_status_word = out_packet[out_packet.size() - 1][63:0];
    if (profile_mask[0] != 0)
      check_standout(profile_mask[0]);
    if (!profile_any[0]) begin
      int wrong;
      wrong = 0;
      for (int index = 0; index < PROFILE_WORDS && index + 1 < out_packet.size(); index++)
        if (out_packet[index + 1][63:0] != profile_word[index]) begin
          wrong++;
          if (wrong <= 6)
            fail($sformatf("profile %0d word %0d is %h, expected %h", number, index, out_packet[index + 1][63:0],
                           profile_word[index]));
        end
      if (wrong == 0)
        note($sformatf("profile %0d matches the model, status %h", number, out_packet[PROFILE_WORDS][63:0]));
    end
    for (int index = 0; index < PROFILE_WORDS; index++)
      void'(profile_word.pop_front());
    void'(profile_any.pop_front());
    void'(profile_mask.pop_front());
    profiles_checked++;
  endfunction

  // The steps in mask must be the largest of the profile by magnitude. For
  // finite FP32 values the magnitude order is the order of bits [30:0].
  function automatic void check_standout(logic [31:0] mask);
    logic [30:0] inside_low;
    logic [30:0] outside_high;
    int          peak;
    logic [30:0] peak_value;
    inside_low = '1;
    outside_high = '0;
    peak = 0;
    peak_value = '0;
    for (int step = 0; step < 32; step++) begin
      logic [30:0] magnitude;
      magnitude = step % 2 == 0 ? out_packet[1 + step / 2][30:0] : out_packet[1 + step / 2][62:32];
      if (magnitude > peak_value) begin
        peak = step;
        peak_value = magnitude;
      end
      if (mask[step] && magnitude < inside_low)
        inside_low = magnitude;
      if (!mask[step] && magnitude > outside_high)
        outside_high = magnitude;
    end
    if (inside_low <= outside_high)
      fail($sformatf("steps %h do not stand out of the profile (peak at step %0d)", mask, peak));
    else
      note($sformatf("profile stands out at steps %h, peak at step %0d", mask, peak));
  endfunction

  // Framing at a reset. Every reset after power-up keeps it: a packet cut
  // on cfg_out is closed by one ABORT word, and the rest of a packet cut on
  // cfg_in is dropped. Words taken but not yet sent are lost in either case.
  function automatic void ring_cut(bit power_up);
    if (out_mid && !out_forward && out_packet.size() != 0 && out_packet[0][51:48] == OP_PROFILE) begin
      int wrong;
      wrong = 0;
      for (int index = 1; index < out_packet.size(); index++)
        if (profile_any.size() != 0 && !profile_any[0] && out_packet[index][63:0] != profile_word[index - 1])
          wrong++;
      if (wrong != 0)
        fail($sformatf("cut profile differs from the model in %0d of its first %0d words", wrong, out_packet.size() - 1));
      profile_cuts++;
    end
    abort_due = !power_up && out_mid;
    in_drop = !power_up && in_packet.size() != 0;
    out_mid = 1'b0;
    out_forward = 1'b0;
    out_packet.delete();
    in_packet.delete();
    forward_queue.delete();
    expected_word.delete();
    expected_mask.delete();
    expected_length.delete();
    expected_cycle.delete();
    profile_word.delete();
    profile_any.delete();
    profile_mask.delete();
    profiles_since_reset = 0;
    model_reset();
  endfunction

  // One process drives every input, so the order within a cycle is fixed.
  always @(posedge clk) begin
    bit in_taken;
    bit out_taken;
    bit random_cycle;
    cycle++;
    if (cycle > cycle_limit) begin
      $display("ERROR %s: watchdog at cycle %0d", test_name, cycle);
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
    in_taken = cfg_in_tvalid && cfg_in_tready;
    out_taken = cfg_out_tvalid && cfg_out_tready;

    // Transfers of the cycle that ends here
    if (in_taken && !tx_junk) begin
      if (board_on)
        in_accept(cfg_in_tdata, cfg_in_tlast);
      void'(tx_queue.pop_front());
      if (tx_budget > 0)
        tx_budget--;
      first_access_wait = -1;
    end else if (in_taken && board_on) begin
      fail("cfg_in took a word during reset");
    end
    if (out_taken && board_on)
      out_emit(cfg_out_tdata, cfg_out_tlast);
    if (out_taken && rx_budget > 0)
      rx_budget--;
    if (first_access_wait >= 0) begin
      first_access_wait++;
      if (first_access_wait > 5) begin
        fail("the word offered in the first cycle after reset was not taken within 5 cycles");
        first_access_wait = -1;
      end
    end

    // Reset
    if (reset_left > 0) begin
      rst_n <= 1'b0;
      low_index = reset_length - reset_left;
      reset_left--;
      driving_low = 1'b1;
      // cfg_node_id may change while rst_n is low: here in its second cycle
      if (reset_id_change && low_index == 1) begin
        cfg_node_id <= reset_id;
        reset_id_change = 1'b0;
      end
    end else begin
      if (driving_low) begin
        if (verbose)
          $display("%0d reset release, out_mid %0b, in packet %0d words", cycle, out_mid, in_packet.size());
        ring_cut(reset_count == 0);
        board_on = 1'b1;
        start_random = 1'b0;
        reset_count++;
        if (tx_queue.size() != 0 && tx_budget != 0)
          first_access_wait = 0;
      end
      driving_low = 1'b0;
      rst_n <= 1'b1;
    end
    random_cycle = start_random || (driving_low && low_index >= 3 && reset_random);

    // Ring source. A word once offered stays until taken, except that the
    // port is dropped from the fourth reset cycle on, where the design's
    // cfg_in_tready is low.
    if (random_cycle) begin
      cfg_in_tvalid <= 1'($urandom);
      cfg_in_tlast <= 1'($urandom);
      cfg_in_tdata <= random64();
      tx_junk = 1'b1;
    end else if (cfg_in_tvalid && !in_taken && !tx_junk) begin
      tx_junk = 1'b0;
    end else if (!driving_low && tx_queue.size() != 0 && tx_budget != 0 &&
                 (first_access_wait == 0 || $urandom_range(99) >= tx_gap_percent)) begin
      cfg_in_tvalid <= 1'b1;
      cfg_in_tlast <= tx_queue[0][64];
      cfg_in_tdata <= tx_queue[0][63:0];
      tx_junk = 1'b0;
    end else begin
      cfg_in_tvalid <= 1'b0;
      cfg_in_tlast <= 1'($urandom);
      cfg_in_tdata <= random64();
      tx_junk = 1'b0;
    end

    // Ring sink
    if (random_cycle)
      cfg_out_tready <= 1'($urandom);
    else if (rx_budget == 0)
      cfg_out_tready <= 1'b0;
    else
      cfg_out_tready <= $urandom_range(99) < rx_ready_percent;

    // Tap. Bursts wait while rst_n is low, so a queued burst starts in the
    // first cycle after a reset.
    if (random_cycle) begin
      tap_in_valid <= 1'($urandom);
      tap_in_first <= 1'($urandom);
      tap_in_data <= random176();
    end else if (!driving_low && tap_queue.size() != 0) begin
      tap_in_valid <= tap_queue[0][177];
      tap_in_first <= tap_queue[0][176];
      tap_in_data <= tap_queue[0][175:0];
      if (tap_queue[0][178])
        tap_mark_cycle = cycle + 1;
      void'(tap_queue.pop_front());
    end else begin
      tap_in_valid <= 1'b0;
      tap_in_first <= 1'b0;
      tap_in_data <= random176();
    end
  end

  // -------------------------------------------------------------------------
  // Stimulus tasks
  // -------------------------------------------------------------------------
  logic [63:0] build [$];

  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic void send_built();
    for (int index = 0; index < build.size(); index++)
      tx_queue.push_back({index == build.size() - 1, build[index]});
    build.delete();
  endfunction

  function automatic logic [7:0] new_tag();
    next_tag++;
    read_ready[next_tag] = 1'b0;
    error_ready[next_tag] = 1'b0;
    return next_tag;
  endfunction

  function automatic void queue_read(logic [15:0] addr, int count, logic [7:0] tag);
    build.push_back(header(cfg_node_id, HOST, OP_READ, tag, 8'(count), 16'h0, addr));
    send_built();
  endfunction

  function automatic void queue_write(logic [15:0] addr, logic [31:0] value);
    build.push_back(header(cfg_node_id, HOST, OP_WRITE, new_tag(), 8'd1, 16'h0, addr));
    build.push_back({$urandom, value});
    send_built();
  endfunction

  function automatic void queue_foreign(int words, logic [7:0] tag);
    build.push_back(header(other_node(), other_node(), 4'($urandom), tag, 8'($urandom), 16'($urandom), 16'($urandom)));
    for (int index = 1; index < words; index++)
      build.push_back(random64());
    send_built();
  endfunction

  task automatic read_regs(input logic [15:0] addr, input int count, output logic [7:0] tag);
    int waited;
    tag = new_tag();
    queue_read(addr, count, tag);
    waited = 0;
    while (!read_ready[tag]) begin
      tick();
      waited++;
      if (waited > 20000) begin
        fail($sformatf("no response to the read of %h", addr));
        finish_run();
      end
    end
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] value);
    logic [7:0] tag;
    read_regs(addr, 1, tag);
    value = read_value[tag][0];
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] value);
    queue_write(addr, value);
    ring_quiet();
  endtask

  task automatic check_reg(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] seen;
    read_reg(addr, seen);
    if (seen != value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, seen, value));
  endtask

  // Wait until everything sent on the ring has been answered or passed on.
  task automatic ring_quiet(input int limit = 20000);
    int waited;
    waited = 0;
    while (tx_queue.size() != 0 || in_packet.size() != 0 || forward_queue.size() != 0 ||
           expected_length.size() != 0 || out_mid || abort_due || in_drop) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("ring not quiet after %0d cycles: %0d to send, %0d to forward, %0d responses due",
                       limit, tx_queue.size(), forward_queue.size(), expected_length.size()));
        finish_run();
      end
    end
    tick(4);
  endtask

  task automatic wait_profiles(input int limit);
    int waited;
    waited = 0;
    while (profile_any.size() != 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d profiles still missing after %0d cycles", profile_any.size(), limit));
        finish_run();
      end
    end
    tick(2);
  endtask

  task automatic apply_reset(input int length, input bit randomize);
    reset_length = length;
    reset_left = length;
    reset_random = randomize;
    tick();
    while (reset_left != 0 || driving_low)
      tick();
  endtask

  function automatic void tap_beat(logic valid, logic first, logic [175:0] data, logic mark = 1'b0);
    tap_queue.push_back({mark, valid, first, data});
  endfunction

  function automatic void tap_idle(int count);
    for (int index = 0; index < count; index++)
      tap_beat(1'b0, 1'($urandom), random176());
  endfunction

  task automatic tap_drain();
    int waited;
    waited = 0;
    while (tap_queue.size() != 0) begin
      tick();
      waited++;
      if (waited > 200000) begin
        fail("tap queue did not drain");
        finish_run();
      end
    end
    tick(4);
  endtask

  // -------------------------------------------------------------------------
  // Cases from the reference model
  // -------------------------------------------------------------------------
  logic [175:0] case_beats   [0:CASE_SLOTS * SLOT_BEATS - 1];
  logic [31:0]  case_setup   [0:CASE_SLOTS * SETUP_WORDS - 1];
  logic [63:0]  case_profile [0:CASE_SLOTS * PROFILE_WORDS - 1];
  string        case_name    [0:CASE_SLOTS - 1];

  // Setup words: blocks of the estimate, DISP_COEFF of tiles 0 to 3,
  // LOADING, ITERATIONS as written, the steps that must stand out in the
  // profile, blocks stored and the stop reason.
  task automatic load_case(input int slot, input string name);
    string folder;
    folder = {"tests/cases/top/", name, "/"};
    case_name[slot] = name;
    for (int index = 0; index < SETUP_WORDS; index++)
      case_setup[slot * SETUP_WORDS + index] = '0;
    $readmemh({folder, "beats.hex"}, case_beats, slot * SLOT_BEATS);
    $readmemh({folder, "setup.hex"}, case_setup, slot * SETUP_WORDS);
    $readmemh({folder, "profile.hex"}, case_profile, slot * PROFILE_WORDS);
    if (case_setup[slot * SETUP_WORDS] == 0 || case_setup[slot * SETUP_WORDS + 8] > SLOT_BEATS / 64 ||
        case_setup[slot * SETUP_WORDS + 8] < case_setup[slot * SETUP_WORDS]) begin
      fail($sformatf("case %s could not be read", name));
      finish_run();
    end
  endtask

  function automatic int case_blocks(int slot);
    return int'(case_setup[slot * SETUP_WORDS]);
  endfunction

  function automatic logic [175:0] case_beat(int slot, int block, int beat);
    return case_beats[slot * SLOT_BEATS + block * 64 + beat];
  endfunction

  // Tile coefficients and solver settings of a case, written in one packet each
  task automatic program_case(input int slot, input bit with_blocks = 1'b1);
    for (int tile = 0; tile < 4; tile++)
      queue_write(TILE_BASE + TILE_STRIDE * tile + TILE_DISP, case_setup[slot * SETUP_WORDS + 1 + tile]);
    build.push_back(header(cfg_node_id, HOST, OP_WRITE, new_tag(), 8'd2, 16'h0, REG_ITERATIONS));
    build.push_back({32'h0, case_setup[slot * SETUP_WORDS + 6]});
    build.push_back({32'h0, case_setup[slot * SETUP_WORDS + 5]});
    send_built();
    if (with_blocks)
      queue_write(REG_BLOCKS, case_setup[slot * SETUP_WORDS]);
    ring_quiet();
  endtask

  function automatic void expect_profile(int slot);
    for (int index = 0; index < PROFILE_WORDS; index++)
      profile_word.push_back(case_profile[slot * PROFILE_WORDS + index]);
    profile_any.push_back(1'b0);
    profile_mask.push_back(case_setup[slot * SETUP_WORDS + 7]);
  endfunction

  function automatic void expect_any_profile();
    for (int index = 0; index < PROFILE_WORDS; index++)
      profile_word.push_back('0);
    profile_any.push_back(1'b1);
    profile_mask.push_back('0);
  endfunction

  // One block as a burst of its own
  function automatic void queue_block(int slot, int block, int gap = 1);
    for (int beat = 0; beat < 64; beat++)
      tap_beat(1'b1, beat == 0, case_beat(slot, block, beat), beat == 63);
    tap_idle(gap);
  endfunction

  task automatic full_buffers(output int count);
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    count = int'(status[3:2]);
  endtask

  task automatic wait_buffer_free(input int limit = 80000);
    int count;
    int waited;
    waited = 0;
    full_buffers(count);
    while (count >= 2) begin
      tick(500);
      waited += 500;
      if (waited > limit) begin
        fail("no block buffer became free");
        finish_run();
      end
      full_buffers(count);
    end
  endtask

  // Sends every block of a case, each when a buffer is free
  task automatic send_case_blocks(input int slot);
    for (int block = 0; block < case_blocks(slot); block++) begin
      wait_buffer_free();
      queue_block(slot, block);
      tap_drain();
    end
  endtask

  task automatic wait_tile_state(input int bit_index, input int limit, input int after_step = 0);
    logic [31:0] value;
    int waited;
    waited = 0;
    read_reg(TILE_BASE + TILE_STATUS, value);
    while (!(value[bit_index] && int'(value[7:4]) >= after_step)) begin
      tick(200);
      waited += 200;
      if (waited > limit) begin
        fail($sformatf("tile status bit %0d not seen in %0d cycles (last %h)", bit_index, limit, value));
        finish_run();
      end
      read_reg(TILE_BASE + TILE_STATUS, value);
    end
  endtask

  task automatic wait_solver_busy(input int limit);
    logic [31:0] value;
    int waited;
    waited = 0;
    read_reg(REG_SOLVER_STAT, value);
    while (!value[0]) begin
      tick(200);
      waited += 200;
      if (waited > limit) begin
        fail("solver never became busy");
        finish_run();
      end
      read_reg(REG_SOLVER_STAT, value);
    end
  endtask

  task automatic enable(input bit on);
    write_reg(REG_CTRL, {31'h0, on});
  endtask

  // -------------------------------------------------------------------------
  // Run end
  // -------------------------------------------------------------------------
  task automatic finish_run();
    errors += ring_port_errors;
    $display("NOTE  %s: %0d resets, %0d packets forwarded, %0d responses, %0d profiles, %0d aborts, %0d words dropped, %0d tap beats checked",
             test_name, reset_count, packets_forwarded, responses_checked, profiles_checked, aborts_checked,
             words_dropped, u_tap_check.checked);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // -------------------------------------------------------------------------
  // Run: regs
  // -------------------------------------------------------------------------
  task automatic run_regs();
    logic [7:0]  tag;
    logic [31:0] value;
    int          lanes;

    // Reset values, offered in the first cycle after the power-up reset
    latency_strict = 1'b1;
    read_regs(REG_ID, 10, tag);
    for (int tile = 0; tile < 4; tile++) begin
      read_regs(TILE_BASE + TILE_STRIDE * tile, 3, tag);
      lanes = int'(read_value[tag][0][10:8]);
      if (read_value[tag][0][1:0] != 2'(tile) || lanes < 2 || lanes > 6)
        fail($sformatf("TILE_INFO of tile %0d is %h", tile, read_value[tag][0]));
      if (tile == 0)
        lanes_seen = lanes;
      else if (lanes != lanes_seen)
        fail($sformatf("tile %0d has %0d lanes, tile 0 has %0d", tile, lanes, lanes_seen));
    end
    note($sformatf("tiles report %0d MAC lanes", lanes_seen));
    read_regs(SOLVER_BASE, 4, tag);
    ring_quiet();
    latency_strict = 1'b0;
    note($sformatf("slowest read response %0d cycles", latency_worst));

    // Writable registers, each written and read back while every unit is idle
    for (int round = 0; round < 3; round++) begin
      queue_write(REG_CTRL, {$urandom_range(0, 32'h7FFF_FFFF), 1'b0});
      queue_write(REG_BLOCKS, $urandom);
      queue_write(REG_DEST, $urandom);
      for (int tile = 0; tile < 4; tile++)
        queue_write(TILE_BASE + TILE_STRIDE * tile + TILE_DISP, $urandom);
      queue_write(REG_ITERATIONS, $urandom_range(1, 32));
      queue_write(REG_LOADING, $urandom);
      queue_read(REG_ID, 10, new_tag());
      for (int tile = 0; tile < 4; tile++)
        queue_read(TILE_BASE + TILE_STRIDE * tile + TILE_STATUS, 2, new_tag());
      queue_read(SOLVER_BASE, 4, new_tag());
      ring_quiet();
    end

    // Read-only registers ignore writes and raise no error
    foreach (model_value[index]) begin
      logic [15:0] addr;
      addr = 16'(index);
      if (mapped(addr) && (addr == REG_ID || addr == REG_STATUS || (addr >= REG_ESTIMATES && addr <= REG_SOLVE_CYC) ||
                           addr == REG_SOLVER_INFO || addr == REG_SOLVER_STAT ||
                           (addr >= TILE_BASE && addr[4:0] <= TILE_STATUS[4:0] && addr < SOLVER_BASE)))
        queue_write(addr, $urandom);
    end
    build.push_back(header(cfg_node_id, HOST, OP_WRITE, new_tag(), 8'd4, 16'h0, REG_CTRL));
    build.push_back(64'h0);
    build.push_back(random64());
    build.push_back({$urandom, 32'h0000_0005});
    build.push_back({$urandom, 32'h0000_0007});
    send_built();
    queue_read(REG_ID, 10, new_tag());
    for (int tile = 0; tile < 4; tile++)
      queue_read(TILE_BASE + TILE_STRIDE * tile + TILE_STATUS, 2, new_tag());
    queue_read(SOLVER_BASE, 4, new_tag());
    ring_quiet();

    // Read and write of one register, executed in packet order
    queue_write(REG_BLOCKS, 32'h0000_1234);
    queue_read(REG_BLOCKS, 1, new_tag());
    queue_write(REG_BLOCKS, 32'h0000_4321);
    queue_read(REG_BLOCKS, 2, new_tag());
    queue_write(REG_BLOCKS, 32'h0000_0002);
    ring_quiet();
    check_reg(REG_BLOCKS, 32'd2, "write then read");

    // Malformed packets, one cause each
    run_malformed();

    // Pass-through with back-pressure, gaps and requests in between
    for (int round = 0; round < 3; round++) begin
      rx_ready_percent = 30 + 30 * round;
      tx_gap_percent = 40 - 20 * round;
      for (int packet = 0; packet < 14; packet++) begin
        case ($urandom_range(0, 5))
          0: queue_read(16'($urandom_range(0, 9)), $urandom_range(1, 6), new_tag());
          1: queue_write(REG_DEST, $urandom);
          2: begin
            build.push_back(abort_word(other_node()));
            send_built();
          end
          default: queue_foreign($urandom_range(1, 24), 8'($urandom));
        endcase
      end
      ring_quiet(60000);
    end
    rx_ready_percent = 100;
    tx_gap_percent = 0;

    // A response due while a long foreign packet passes goes right after it
    run_response_behind_packet(REG_ID, 2);
    run_response_behind_packet(TILE_BASE + 3 * TILE_STRIDE, 3);
    run_response_behind_packet(SOLVER_BASE, 4);

    if (error_codes_seen != 'h7E)
      fail($sformatf("error codes seen %h, expected 1 to 6", error_codes_seen));
  endtask

  // A foreign packet P0 is on its way out when the read arrives behind it,
  // so the response is due while P0 passes and must go between P0 and P1.
  task automatic run_response_behind_packet(input logic [15:0] addr, input int count);
    logic [7:0] read_tag;
    int         read_at;
    int         first_at;
    int         second_at;
    out_log.delete();
    rx_ready_percent = 25;
    queue_foreign(40, 8'hA1);
    read_tag = new_tag();
    queue_read(addr, count, read_tag);
    queue_foreign(3, 8'hA2);
    ring_quiet(60000);
    rx_ready_percent = 100;
    read_at = -1;
    first_at = -1;
    second_at = -1;
    foreach (out_log[index]) begin
      if (out_log[index] == {8'h52, read_tag})
        read_at = index;
      if (out_log[index] == {8'h46, 8'hA1})
        first_at = index;
      if (out_log[index] == {8'h46, 8'hA2})
        second_at = index;
    end
    if (first_at < 0 || read_at != first_at + 1 || second_at != read_at + 1)
      fail($sformatf("response to %h at position %0d, foreign packets at %0d and %0d", addr, read_at, first_at, second_at));
  endtask

  task automatic run_malformed();
    logic [31:0] blocks_before;
    logic [31:0] dest_before;
    logic [31:0] disp_before;
    logic [15:0] unmapped [0:15];

    blocks_before = model_value[REG_BLOCKS];
    dest_before = model_value[REG_DEST];
    disp_before = model_value[TILE_BASE + TILE_STRIDE + TILE_DISP];

    // Code 1: opcodes other than WRITE and READ
    for (int index = 0; index < 15; index++) begin
      logic [3:0] opcode;
      opcode = 4'(index);
      if (opcode != OP_WRITE && opcode != OP_READ && opcode != OP_ABORT) begin
        build.push_back(header(cfg_node_id, HOST, opcode, new_tag(), 8'd1, 16'h0, REG_ID));
        send_built();
      end
    end

    // Code 2: count 0 or above 16
    build.push_back(header(cfg_node_id, HOST, OP_READ, new_tag(), 8'd0, 16'h0, REG_ID));
    send_built();
    build.push_back(header(cfg_node_id, HOST, OP_READ, new_tag(), 8'd17, 16'h0, REG_ID));
    send_built();
    build.push_back(header(cfg_node_id, HOST, OP_WRITE, new_tag(), 8'd0, 16'h0, REG_BLOCKS));
    send_built();
    build.push_back(header(cfg_node_id, HOST, OP_WRITE, new_tag(), 8'd17, 16'h0, REG_BLOCKS));
    for (int index = 0; index < 17; index++)
      build.push_back(64'h0000_0000_0000_0009);
    send_built();
    build.push_back(header(cfg_node_id, HOST, OP_READ, new_tag(), 8'd255, 16'h0, REG_ID));
    send_built();

    // Code 3: WRITE length differs from count
    build.push_back(header(cfg_node_id, HOST, OP_WRITE, new_tag(), 8'd2, 16'h0, REG_BLOCKS));
    build.push_back(64'h0000_0000_0000_0011);
    send_built();
    build.push_back(header(cfg_node_id, HOST, OP_WRITE, new_tag(), 8'd2, 16'h0, REG_BLOCKS));
    build.push_back(64'h0000_0000_0000_0012);
    build.push_back(64'h0000_0000_0000_0013);
    build.push_back(64'h0000_0000_0000_0014);
    send_built();
    build.push_back(header(cfg_node_id, HOST, OP_WRITE, new_tag(), 8'd1, 16'h0, REG_BLOCKS));
    send_built();

    // Code 4: READ with payload
    build.push_back(header(cfg_node_id, HOST, OP_READ, new_tag(), 8'd1, 16'h0, REG_ID));
    build.push_back(random64());
    send_built();
    build.push_back(header(cfg_node_id, HOST, OP_READ, new_tag(), 8'd2, 16'h0, REG_ID));
    build.push_back(random64());
    build.push_back(random64());
    build.push_back(random64());
    send_built();
    ring_quiet();

    // Code 5: an address of the range outside the map
    unmapped = '{16'h000A, 16'h00FF, 16'h0103, 16'h011F, 16'h0163, 16'h0180, 16'h01FF, 16'h0204,
                 16'h0207, 16'h021F, 16'h0220, 16'h03FF, 16'h0400, 16'h8000, 16'hFFFF, 16'h0080};
    foreach (unmapped[index]) begin
      build.push_back(header(cfg_node_id, HOST, OP_READ, new_tag(), 8'd1, 16'h0, unmapped[index]));
      send_built();
    end
    build.push_back(header(cfg_node_id, HOST, OP_READ, new_tag(), 8'd3, 16'h0, REG_BLOCK_CYC));
    send_built();
    build.push_back(header(cfg_node_id, HOST, OP_READ, new_tag(), 8'd4, 16'h0, 16'h0161));
    send_built();
    build.push_back(header(cfg_node_id, HOST, OP_READ, new_tag(), 8'd2, 16'h0, 16'h01FF));
    send_built();
    build.push_back(header(cfg_node_id, HOST, OP_WRITE, new_tag(), 8'd8, 16'h0, REG_BLOCKS));
    for (int index = 0; index < 8; index++)
      build.push_back(64'h0000_0000_0000_0021);
    send_built();
    build.push_back(header(cfg_node_id, HOST, OP_WRITE, new_tag(), 8'd4, 16'h0, TILE_BASE + TILE_STRIDE));
    for (int index = 0; index < 4; index++)
      build.push_back(64'h0000_0000_0000_0022);
    send_built();
    ring_quiet();

    // Code 6: a packet closed by an ABORT word is dropped without a response
    build.push_back(header(cfg_node_id, HOST, OP_WRITE, new_tag(), 8'd2, 16'h0, REG_BLOCKS));
    build.push_back(64'h0000_0000_0000_0031);
    build.push_back(abort_word(other_node()));
    send_built();
    build.push_back(header(cfg_node_id, HOST, OP_READ, new_tag(), 8'd1, 16'h0, REG_ID));
    build.push_back(abort_word(other_node()));
    send_built();
    build.push_back(header(cfg_node_id, HOST, OP_WRITE, new_tag(), 8'd3, 16'h0, REG_BLOCKS));
    build.push_back(64'h0000_0000_0000_0032);
    build.push_back(64'h0000_0000_0000_0033);
    build.push_back(abort_word(other_node()));
    send_built();
    ring_quiet();
    if (aborted_requests == 3)
      error_codes_seen |= 1 << 6;

    // Nothing of the above may have written a register
    check_reg(REG_BLOCKS, blocks_before, "after malformed packets");
    check_reg(REG_DEST, dest_before, "after malformed packets");
    check_reg(TILE_BASE + TILE_STRIDE + TILE_DISP, disp_before, "after malformed packets");
  endtask

  // -------------------------------------------------------------------------
  // Run: ring_reset
  // -------------------------------------------------------------------------
  // A passing packet whose payload words look like READ requests to node
  // bait_id, this node's ID now or after a reset, so a stop that decodes a
  // dropped tail as a header answers them.
  function automatic void queue_bait_packet(int words, logic [7:0] tag, logic [5:0] bait_id);
    logic [5:0] dest;
    do dest = other_node(); while (dest == bait_id);
    build.push_back(header(dest, other_node(), OP_WRITE, tag, 8'(words - 1), 16'h0, 16'h0003));
    for (int index = 1; index < words; index++)
      build.push_back(header(bait_id, HOST, OP_READ, 8'(8'hC0 + index), 8'd1, 16'h0, REG_ID));
    send_built();
  endfunction

  task automatic idle_access_after_reset(input bit full);
    // A READ and a tap burst offered in the first cycle after the reset
    queue_read(REG_CTRL, 3, new_tag());
    for (int beat = 0; beat < 80; beat++)
      tap_beat(1'b1, beat == 0, random176());
    apply_reset(full ? 32 : 8, 1'b1);
    ring_quiet();
    tap_drain();
  endtask

  task automatic run_ring_reset();
    localparam int LENGTH = 10;
    int aborts_before;
    int dropped_before;
    int responses_before;
    int long_lengths [0:2] = '{32, 40, 300};
    logic [5:0] changed_ids [0:1];

    // Every word of a passing packet, input side: the source stops after k
    // words and the stop drains what it took, so both the ABORT word and the
    // dropped tail are due.
    for (int k = 1; k <= LENGTH; k++) begin
      aborts_before = aborts_checked;
      dropped_before = words_dropped;
      tx_budget = k;
      queue_bait_packet(LENGTH, 8'(k), cfg_node_id);
      while (tx_budget != 0)
        tick();
      tick(8);
      queue_read(REG_BLOCKS, 1, new_tag());
      queue_foreign(3, 8'hE0);
      apply_reset(8, 1'b1);
      tx_budget = -1;
      ring_quiet();
      if (k < LENGTH && (aborts_checked != aborts_before + 1 || words_dropped != dropped_before + LENGTH - k))
        fail($sformatf("cut after word %0d: %0d ABORT words, %0d words dropped", k, aborts_checked - aborts_before,
                       words_dropped - dropped_before));
    end

    // Output side: cfg_out stalls after j words while the input runs ahead
    for (int j = 0; j <= LENGTH; j++) begin
      rx_budget = j;
      queue_bait_packet(LENGTH, 8'(8'h40 + j), cfg_node_id);
      tick(LENGTH + 12);
      apply_reset(8, 1'b1);
      rx_budget = -1;
      queue_foreign(2, 8'hE1);
      ring_quiet();
    end

    // Output side with random back-pressure and source gaps
    for (int k = 1; k <= 2 * LENGTH; k++) begin
      rx_ready_percent = 50;
      tx_gap_percent = 30;
      queue_bait_packet(LENGTH, 8'(8'h80 + k), cfg_node_id);
      queue_foreign(4, 8'hE2);
      tick(k + 2);
      apply_reset(8, 1'b1);
      ring_quiet();
    end
    rx_ready_percent = 100;
    tx_gap_percent = 0;

    // A read response cut by the reset is closed as well
    for (int j = 1; j <= 11; j += 2) begin
      aborts_before = aborts_checked;
      rx_budget = j;
      queue_read(REG_ID, 10, new_tag());
      tick(80);
      apply_reset(8, 1'b1);
      rx_budget = -1;
      ring_quiet();
      if (aborts_checked != aborts_before + (j < 11 ? 1 : 0))
        fail($sformatf("read response cut after %0d words was not closed once", j));
    end

    // Ring idle at the reset: the next packet for this node is decoded
    idle_access_after_reset(1'b0);
    idle_access_after_reset(1'b1);

    // Resets of any length keep the framing once the stop has left its
    // power-up reset. A 60-word packet with gaps is cut after its tenth
    // word, and the node upstream sends the rest after the reset.
    foreach (long_lengths[index]) begin
      aborts_before = aborts_checked;
      dropped_before = words_dropped;
      responses_before = responses_checked;
      tx_gap_percent = 30;
      tx_budget = 10;
      queue_bait_packet(60, 8'(8'hF0 + index), cfg_node_id);
      while (tx_budget != 0)
        tick();
      tick(20);
      apply_reset(long_lengths[index], 1'b1);
      tx_budget = -1;
      ring_quiet();
      tx_gap_percent = 0;
      if (aborts_checked != aborts_before + 1 || words_dropped != dropped_before + 50 ||
          responses_checked != responses_before)
        fail($sformatf("reset of %0d cycles after word 10 of 60: %0d ABORT words, %0d words dropped, %0d responses",
                       long_lengths[index], aborts_checked - aborts_before, words_dropped - dropped_before,
                       responses_checked - responses_before));
    end

    // A later reset that changes cfg_node_id keeps the framing as well. The
    // ID changes in the reset's second cycle, the tail's words are READ
    // requests to the new ID, and the second reset changes it back.
    changed_ids = '{6'h30, cfg_node_id};
    foreach (changed_ids[index]) begin
      aborts_before = aborts_checked;
      dropped_before = words_dropped;
      responses_before = responses_checked;
      tx_gap_percent = 30;
      tx_budget = 10;
      queue_bait_packet(60, 8'(8'hF8 + index), changed_ids[index]);
      while (tx_budget != 0)
        tick();
      tick(20);
      reset_id = changed_ids[index];
      reset_id_change = 1'b1;
      apply_reset(index == 0 ? 17 : 40, 1'b1);
      tx_budget = -1;
      ring_quiet();
      tx_gap_percent = 0;
      if (cfg_node_id != changed_ids[index])
        fail($sformatf("cfg_node_id is %h after the reset, expected %h", cfg_node_id, changed_ids[index]));
      if (aborts_checked != aborts_before + 1 || words_dropped != dropped_before + 50 ||
          responses_checked != responses_before)
        fail($sformatf("reset that changed cfg_node_id to %h after word 10 of 60: %0d ABORT words, %0d words dropped, %0d responses",
                       changed_ids[index], aborts_checked - aborts_before, words_dropped - dropped_before,
                       responses_checked - responses_before));
    end

    // The stop works after all of this
    write_reg(REG_DEST, 32'h2B);
    check_reg(REG_DEST, 32'h2B, "after the resets");
    check_reg(REG_CTRL, 32'h0, "after the resets");
  endtask


  // -------------------------------------------------------------------------
  // Estimate tasks
  // -------------------------------------------------------------------------
  task automatic setup_profile_dest();
    logic [5:0] dest;
    dest = other_node();
    write_reg(REG_DEST, {26'h0, dest});
  endtask

  // STATUS bits 0 and 1, and no profile pending. Whether an estimate counts
  // as running during its solve is not stated, so running may be -1.
  task automatic check_status(input int running, input bit solving, input string when_seen);
    logic [31:0] value;
    read_reg(REG_STATUS, value);
    if ((running >= 0 && value[0] != running[0]) || value[1] != solving || value[4])
      fail($sformatf("STATUS %h %0s: expected estimate running %0d, solve running %0b, no profile pending", value,
                     when_seen, running, solving));
  endtask

  // Completed estimates and lost blocks, once the estimator is idle
  task automatic check_counters(input int estimates, input int lost);
    check_reg(REG_ESTIMATES, 32'(estimates), "estimates completed");
    check_reg(REG_LOST, 32'(lost), "blocks lost");
    check_reg(REG_SOLVER_STAT, solver_status_after_profile(), "idle solver");
  endtask

  task automatic wait_blocks_done(input int count, input int limit = 120000);
    logic [31:0] value;
    int waited;
    waited = 0;
    read_reg(REG_DONE, value);
    while (int'(value) < count) begin
      tick(500);
      waited += 500;
      if (waited > limit) begin
        fail($sformatf("BLOCKS_DONE stays at %0d, waiting for %0d", value, count));
        finish_run();
      end
      read_reg(REG_DONE, value);
    end
  endtask

  // Polls the four tiles in turn until a gather has been seen to end. A
  // tile is never in its FFT and accumulation phases at once, and its local
  // step only rises within a block.
  task automatic watch_tile_status(input int limit);
    logic [31:0] value;
    int          seen_fft;
    int          seen_accumulation;
    int          seen_gather;
    int          last_step [0:3];
    longint      started_at;
    int          tile;
    seen_fft = 0;
    seen_accumulation = 0;
    seen_gather = 0;
    last_step = '{0, 0, 0, 0};
    started_at = cycle;
    tile = 0;
    forever begin
      read_reg(TILE_BASE + TILE_STRIDE * tile + TILE_STATUS, value);
      if (value[0] && value[1])
        fail($sformatf("tile %0d status %h: FFT and accumulation at once", tile, value));
      if (value[1])
        last_step[tile] = 0;
      if (value[0]) begin
        if (int'(value[7:4]) < last_step[tile])
          fail($sformatf("tile %0d local step went from %0d to %0d", tile, last_step[tile], value[7:4]));
        last_step[tile] = int'(value[7:4]);
        seen_fft++;
      end
      seen_accumulation += value[1];
      seen_gather += value[2];
      if (seen_gather != 0 && !value[2])
        break;
      tile = (tile + 1) % 4;
      if (cycle - started_at > limit) begin
        fail($sformatf("no gather seen in the tile status within %0d cycles", limit));
        finish_run();
      end
    end
    if (seen_fft == 0 || seen_accumulation == 0)
      fail("tile status showed no FFT or no accumulation phase before the gather");
    note($sformatf("tile status: %0d reads in FFT, %0d in accumulation, %0d in gather", seen_fft, seen_accumulation,
                   seen_gather));
  endtask

  task automatic wait_tiles_idle(input int limit);
    logic [31:0] value;
    int waited;
    waited = 0;
    read_reg(TILE_BASE + TILE_STATUS, value);
    while (value[2:0] != 0) begin
      tick(500);
      waited += 500;
      if (waited > limit) begin
        fail("tiles never went idle");
        finish_run();
      end
      read_reg(TILE_BASE + TILE_STATUS, value);
    end
  endtask

  // Program a case, enable, send its blocks and check its profile
  task automatic run_case(input int slot, input int limit = 200000, input bit blocks_zero = 1'b0);
    program_case(slot);
    if (blocks_zero)
      write_reg(REG_BLOCKS, 32'h0000_0000);
    enable(1'b1);
    expect_profile(slot);
    send_case_blocks(slot);
    wait_profiles(limit);
  endtask

  // Reset values after a reset from random inputs; the access is offered
  // in the first cycle after rst_n rises.
  task automatic reset_in_phase(input string phase, input bit traffic = 1'b1);
    logic [7:0] tag;
    if (traffic) begin
      rx_ready_percent = 50;
      queue_foreign(12, 8'hD0);
      for (int beat = 0; beat < 40; beat++)
        tap_beat(1'b1, beat == 0, random176());
      tick($urandom_range(3, 12));
    end
    tag = new_tag();
    queue_read(REG_ID, 10, tag);
    for (int beat = 0; beat < 70; beat++)
      tap_beat(1'b1, beat == 0, random176());
    note($sformatf("reset in %0s", phase));
    apply_reset(8, 1'b1);
    rx_ready_percent = 100;
    ring_quiet();
    tap_drain();
    for (int tile = 0; tile < 4; tile++)
      queue_read(TILE_BASE + TILE_STRIDE * tile + TILE_STATUS, 2, new_tag());
    queue_read(SOLVER_BASE, 4, new_tag());
    ring_quiet();
  endtask

  // -------------------------------------------------------------------------
  // Run: estimates
  // -------------------------------------------------------------------------
  // The second estimate's settings are written while the first runs, each
  // just before the point where it must not yet be taken.
  task automatic run_estimates();
    load_case(0, "step_launch");
    load_case(1, "step_tiles");
    setup_profile_dest();
    program_case(0);
    enable(1'b1);
    expect_profile(0);
    expect_profile(1);
    send_case_blocks(0);

    // BLOCKS is taken at the next estimate start, DISP_COEFF at the next block start
    wait_blocks_done(1);
    wait_tile_state(0, 40000, 1);
    check_status(1, 1'b0, "during the first estimate's second block");
    for (int tile = 0; tile < 4; tile++)
      queue_write(TILE_BASE + TILE_STRIDE * tile + TILE_DISP, case_setup[1 * SETUP_WORDS + 1 + tile]);
    queue_write(REG_BLOCKS, case_setup[1 * SETUP_WORDS]);
    ring_quiet();
    send_case_blocks(1);
    watch_tile_status(90000);

    // ITERATIONS and LOADING are taken at the next solve start
    wait_solver_busy(80000);
    queue_write(REG_ITERATIONS, case_setup[1 * SETUP_WORDS + 6]);
    queue_write(REG_LOADING, case_setup[1 * SETUP_WORDS + 5]);
    ring_quiet();
    wait_profiles(200000);

    check_counters(2, 0);
  endtask

  // -------------------------------------------------------------------------
  // Run: fullscale
  // -------------------------------------------------------------------------
  task automatic run_fullscale();
    load_case(0, "full_scale");
    load_case(1, "zero_error");
    load_case(2, "zero_beats");
    load_case(3, "loading_overflow");
    setup_profile_dest();
    run_case(0, 300000);
    check_reason(0);
    // BLOCKS of 0 is taken as 1
    run_case(1, 200000, 1'b1);
    check_reason(1);
    run_case(2, 200000, 1'b1);
    check_reason(2);

    // A loading so large that p.Ap overflows stops with reason 4
    run_case(3);
    check_reason(3);
  endtask

  function automatic void check_reason(int slot);
    if (int'(last_status_word[11:8]) != int'(case_setup[slot * SETUP_WORDS + 9]))
      fail($sformatf("%s stopped with reason %0d, expected %0d", case_name[slot], last_status_word[11:8],
                     case_setup[slot * SETUP_WORDS + 9]));
  endfunction

  // -------------------------------------------------------------------------
  // Run: capture
  // -------------------------------------------------------------------------
  task automatic run_capture();
    int          full;
    int          lost;
    logic [31:0] value;
    logic [7:0]  status_tag;
    logic [7:0]  tile_tag;
    int          short_lengths [0:2] = '{10, 40, 63};

    load_case(0, "capture_first");
    load_case(1, "capture_second");
    load_case(2, "enable_drop");
    setup_profile_dest();
    program_case(0);
    enable(1'b1);

    // Short bursts start a block each and lose it at their gap
    lost = 0;
    foreach (short_lengths[index]) begin
      for (int beat = 0; beat < short_lengths[index]; beat++)
        tap_beat(1'b1, beat == 0, random176());
      tap_idle(3);
      lost++;
    end

    // Valid beats outside a burst are never captured
    for (int beat = 0; beat < 150; beat++)
      tap_beat(1'b1, 1'b0, random176());
    tap_idle(2);
    tap_drain();
    check_reg(REG_LOST, 32'(lost), "after short bursts");
    check_reg(REG_DONE, 32'd0, "after short bursts");
    read_reg(REG_STATUS, value);
    if (value[4:1] != 0)
      fail($sformatf("STATUS %h after short bursts: no buffer, solve or profile may be busy", value));
    ring_quiet();

    // Burst A of 96 beats, then burst B at once with valid held high. A0 is
    // captured and A1 lost at B's first beat, which starts block B0. The rest
    // of B repeats one block, so the block captured when a buffer frees is
    // known however long the tiles take.
    expect_profile(0);
    for (int beat = 0; beat < 96; beat++)
      tap_beat(1'b1, beat == 0, beat < 64 ? case_beat(0, 0, beat) : case_beat(0, 2, beat - 64));
    for (int beat = 0; beat < 64; beat++)
      tap_beat(1'b1, beat == 0, case_beat(0, 1, beat));
    for (int repeat_index = 0; repeat_index < 450; repeat_index++)
      for (int beat = 0; beat < 64; beat++)
        tap_beat(1'b1, 1'b0, case_beat(1, 0, beat));
    tap_idle(4);
    lost++;
    tick(2000);
    full_buffers(full);
    if (full != 2)
      fail($sformatf("%0d full block buffers during burst B, expected 2", full));
    tap_drain();

    // Both buffers hold blocks now: bursts are forwarded and not captured
    full_buffers(full);
    if (full != 2)
      fail($sformatf("%0d full block buffers after burst B, expected 2", full));
    for (int beat = 0; beat < 20; beat++)
      tap_beat(1'b1, beat == 0, random176());
    tap_idle(2);
    for (int beat = 0; beat < 128; beat++)
      tap_beat(1'b1, beat == 0, random176());
    tap_idle(2);
    tap_drain();
    check_reg(REG_LOST, 32'(lost), "after bursts while both buffers are full");

    // The second estimate: the repeated block of B, then one more block
    wait_profiles(200000);
    expect_profile(1);
    queue_write(REG_ITERATIONS, case_setup[1 * SETUP_WORDS + 6]);
    queue_write(REG_LOADING, case_setup[1 * SETUP_WORDS + 5]);
    ring_quiet();
    wait_buffer_free();
    queue_block(1, 1);
    tap_drain();
    wait_profiles(200000);
    check_counters(2, lost);

    // ENABLE cleared during an estimate: the captured block is processed, a
    // block in capture is abandoned, and the estimate ends without a profile
    check_reg(REG_SOLVER_STAT, solver_status_after_profile(), "after the second estimate");
    program_case(2, 1'b0);
    write_reg(REG_BLOCKS, 32'd2);
    queue_block(0, 0);
    tap_drain();
    wait_tile_state(0, 20000, 1);
    for (int beat = 0; beat < 64; beat++)
      tap_beat(1'b1, beat == 0, random176());
    tap_idle(2);
    enable(1'b0);
    tap_drain();
    wait_tiles_idle(100000);
    tick(8000);
    check_reg(REG_SOLVER_STAT, solver_status_after_profile(), "after the dropped estimate");
    check_reg(REG_STATUS, 32'h0, "after the dropped estimate");

    // The next enable starts a new estimate, whose first block overwrites
    // the row sums of the dropped one
    write_reg(REG_BLOCKS, 32'd1);
    enable(1'b1);
    expect_profile(2);
    queue_block(2, 0);
    tap_drain();
    wait_profiles(200000);

    // ENABLE cleared while block A is in the tiles and block B waits in the
    // other buffer, and set again before the tiles take B. A and B are
    // processed and dropped, and the estimate is of the next two blocks.
    load_case(3, "enable_held");
    program_case(3);
    queue_block(3, 2);
    queue_block(3, 3);
    tap_drain();
    full_buffers(full);
    if (full != 2)
      fail($sformatf("%0d full block buffers after blocks A and B, expected 2", full));
    tick(3000);
    enable(1'b0);
    tick(20000);

    // The reads go ahead of the write in packet order, so they show the
    // state that the write meets.
    status_tag = new_tag();
    queue_read(REG_STATUS, 1, status_tag);
    tile_tag = new_tag();
    queue_read(TILE_BASE + TILE_STATUS, 1, tile_tag);
    queue_write(REG_CTRL, 32'h1);
    ring_quiet();
    if (read_value[status_tag][0][3:2] == 0 || read_value[tile_tag][0][1:0] == 0)
      fail($sformatf("STATUS %h, TILE_STATUS %h when ENABLE is set again: block B no longer waits",
                     read_value[status_tag][0], read_value[tile_tag][0]));
    expect_profile(3);
    send_case_blocks(3);
    wait_profiles(300000);
    check_counters(4, lost);
  endtask

  // SOLVER_STATUS of an idle solver holds the last solve's iterations and reason
  function automatic logic [31:0] solver_status_after_profile();
    return {12'h0, last_status_word[11:8], last_status_word[7:0], 8'h0};
  endfunction

  // -------------------------------------------------------------------------
  // Run: reset_phases
  // -------------------------------------------------------------------------
  task automatic run_reset_phases();
    load_case(0, "after_reset");
    load_case(1, "capture_first");

    // Capture
    setup_profile_dest();
    program_case(0);
    enable(1'b1);
    for (int beat = 0; beat < 30; beat++)
      tap_beat(1'b1, beat == 0, case_beat(0, 0, beat));
    tap_drain();
    reset_in_phase("capture", 1'b0);

    // FFT phase, accumulation phase, gather and solve
    for (int phase = 0; phase < 4; phase++) begin
      setup_profile_dest();
      program_case(0);
      enable(1'b1);
      queue_block(1, phase % 2);
      tap_drain();
      if (phase == 0) begin
        wait_tile_state(0, 20000, 2);
        reset_in_phase("the FFT phase");
      end else if (phase == 1) begin
        wait_tile_state(1, 60000);
        tick($urandom_range(100, 3000));
        reset_in_phase("the accumulation phase");
      end else if (phase == 2) begin
        wait_solver_busy(80000);
        reset_in_phase("the gather");
      end else begin
        wait_solver_busy(80000);
        tick($urandom_range(1500, 2500));
        reset_in_phase("the solve");
      end
    end

    // Every estimate restarts, and the next one matches the model
    setup_profile_dest();
    run_case(0);
    check_counters(1, 0);
  endtask

  // -------------------------------------------------------------------------
  // Run: profile_cut
  // -------------------------------------------------------------------------
  // The profile is stopped after a given number of its 18 words by holding
  // cfg_out_tready low, and a later reset cuts it there. +cut_first and
  // +cut_last select the words, so the cuts can be shared between runs.

  function automatic int profile_words_sent();
    if (out_mid && !out_forward && out_packet.size() != 0 && out_packet[0][51:48] == OP_PROFILE)
      return out_packet.size();
    return 0;
  endfunction

  task automatic run_profile_cut();
    int aborts_before;
    int waited;
    int first;
    int last;
    if (!$value$plusargs("cut_first=%d", first))
      first = 0;
    if (!$value$plusargs("cut_last=%d", last))
      last = PROFILE_WORDS + 1;
    load_case(0, "cut");
    for (int words = first; words <= last; words++) begin
      setup_profile_dest();
      program_case(0);
      enable(1'b1);
      expect_profile(0);
      send_case_blocks(0);
      wait_solver_busy(80000);
      aborts_before = aborts_checked;
      rx_budget = words;
      waited = 0;
      while (!(words > 0 && profile_words_sent() >= words) && profile_any.size() != 0 &&
             waited < (words == 0 ? 8000 : 30000)) begin
        tick();
        waited++;
      end
      if (words > 0 && words <= PROFILE_WORDS && profile_words_sent() != words)
        fail($sformatf("profile did not stop at word %0d", words));
      tick(20);
      apply_reset(8, 1'b1);
      rx_budget = -1;
      ring_quiet();
      if (aborts_checked != aborts_before + (words > 0 && words <= PROFILE_WORDS ? 1 : 0))
        fail($sformatf("profile cut after %0d words gave %0d ABORT words", words, aborts_checked - aborts_before));
      else
        note($sformatf("profile cut after %0d words", words));
    end

    // The stop and the estimator work after the last cut
    setup_profile_dest();
    run_case(0);
  endtask

  // -------------------------------------------------------------------------
  // Run: order
  // -------------------------------------------------------------------------
  task automatic run_order();
    logic [7:0] read_tag;
    logic [7:0] error_tag;
    int         read_at;
    int         error_at;
    int         profile_at;
    int         forward_at;
    int         release_at;
    logic [7:0] status_tag;

    for (int slot = 0; slot < 4; slot++)
      load_case(slot, $sformatf("held_%0d", slot + 1));
    setup_profile_dest();

    // A read and an error response wait behind a stalled foreign packet
    // while the profile becomes due. READ_RESP and ERROR go first, then the
    // profile, then the next foreign packet.
    program_case(0);
    enable(1'b1);
    expect_profile(0);
    send_case_blocks(0);
    wait_solver_busy(80000);
    note("solver busy, cfg_out stalls after 4 more words for 12000 cycles");
    out_log.delete();
    rx_budget = 4;
    read_tag = new_tag();
    queue_read(TILE_BASE + 2 * TILE_STRIDE, 3, read_tag);
    error_tag = new_tag();
    build.push_back(header(cfg_node_id, HOST, OP_READ, error_tag, 8'd0, 16'h0, REG_ID));
    send_built();
    queue_foreign(6, 8'hB1);
    queue_foreign(2, 8'hB2);
    tick(12000);
    release_at = out_log.size();
    rx_budget = -1;
    wait_profiles(20000);
    ring_quiet();
    read_at = -1;
    error_at = -1;
    profile_at = -1;
    forward_at = -1;
    foreach (out_log[index]) begin
      if (out_log[index] == {8'h52, read_tag})
        read_at = index;
      if (out_log[index] == {8'h45, error_tag})
        error_at = index;
      if (out_log[index][15:8] == 8'h50)
        profile_at = index;
      if (index >= release_at && out_log[index][15:8] == 8'h46 && forward_at < 0)
        forward_at = index;
    end
    if (read_at < 0 || error_at < 0 || profile_at < 0 || read_at > profile_at || error_at > profile_at ||
        (forward_at >= 0 && forward_at < profile_at))
      fail($sformatf("after the stall, packet %0d on cfg_out is forwarded ahead of the pending profile at %0d (read %0d, error %0d, stall at %0d)",
                     forward_at, profile_at, read_at, error_at, release_at));

    // Three estimates complete behind a stalled ring: their profiles wait in
    // the stop and the solver, and the last estimate's row sums wait in the
    // tiles. All three leave in order once the ring moves.
    write_reg(REG_BLOCKS, 32'd1);
    for (int slot = 1; slot < 4; slot++)
      expect_profile(slot);
    queue_block(1, 0);
    queue_block(2, 0);
    tap_drain();
    rx_budget = 0;
    tick(25000);
    queue_block(3, 0);
    tap_drain();
    tick(100000);
    if (profile_any.size() != 3)
      fail("a profile left while cfg_out_tready was low");

    // A read taken while profiles wait sees STATUS.4 set. Its response
    // follows the profile whose header already stands on cfg_out, and
    // leaves ahead of the next one.
    out_log.delete();
    status_tag = new_tag();
    queue_read(REG_STATUS, 1, status_tag);
    tick(200);
    rx_budget = -1;
    wait_profiles(150000);
    if (out_log.size() < 3 || out_log[0][15:8] != 8'h50 || out_log[1] != {8'h52, status_tag})
      fail("the read taken while profiles waited did not leave right after the profile on cfg_out");
    else if (!read_value[status_tag][0][4] || read_value[status_tag][0][3:2] != 0)
      fail($sformatf("STATUS %h while profiles wait: expected profile pending and no full buffer",
                     read_value[status_tag][0]));
    check_counters(4, 0);
  endtask

  // -------------------------------------------------------------------------
  // Run: workload
  // -------------------------------------------------------------------------
  // The middle estimate has one block sent to idle tiles and an idle solver,
  // so its latency at the ports is the block and solve cycles plus the
  // hand-over between them.
  task automatic run_workload();
    logic [31:0] block_cycles;
    logic [31:0] solve_cycles;
    longint      latency;
    longint      overhead;

    for (int slot = 0; slot < 3; slot++)
      load_case(slot, $sformatf("workload_%0d", slot + 1));
    setup_profile_dest();
    program_case(0);
    enable(1'b1);
    expect_profile(0);
    send_case_blocks(0);
    wait_solver_busy(120000);
    check_status(-1, 1'b1, "during the first solve");
    wait_profiles(100000);

    queue_write(REG_BLOCKS, case_setup[1 * SETUP_WORDS]);
    queue_write(REG_ITERATIONS, case_setup[1 * SETUP_WORDS + 6]);
    ring_quiet();
    expect_profile(1);
    queue_block(1, 0);
    tap_drain();
    wait_profiles(200000);
    latency = profile_end_cycle - tap_mark_cycle;
    read_reg(REG_BLOCK_CYC, block_cycles);
    read_reg(REG_SOLVE_CYC, solve_cycles);
    overhead = latency - longint'(block_cycles) - longint'(solve_cycles);
    note($sformatf("last beat to last profile word %0d cycles, BLOCK_CYCLES %0d, SOLVE_CYCLES %0d", latency,
                   block_cycles, solve_cycles));
    if (block_cycles == 0 || solve_cycles == 0 || overhead < 0 || overhead > 200)
      fail($sformatf("port latency %0d disagrees with BLOCK_CYCLES %0d plus SOLVE_CYCLES %0d", latency, block_cycles,
                     solve_cycles));
    $display("FIGURE tile_block_cycles %0d", block_cycles);
    $display("FIGURE solve_cycles %0d", solve_cycles);

    queue_write(REG_BLOCKS, case_setup[2 * SETUP_WORDS]);
    queue_write(REG_ITERATIONS, case_setup[2 * SETUP_WORDS + 6]);
    ring_quiet();
    expect_profile(2);
    send_case_blocks(2);
    wait_profiles(300000);
    check_counters(3, 0);
  endtask

  // -------------------------------------------------------------------------
  // Run: loading
  // -------------------------------------------------------------------------
  // One estimate of a case, with the solver window read back once its
  // settings are written and SOLVER_STATUS read after its profile
  task automatic run_solver_case(input int slot);
    program_case(slot);
    queue_read(SOLVER_BASE, 4, new_tag());
    ring_quiet();
    enable(1'b1);
    expect_profile(slot);
    send_case_blocks(slot);
    wait_profiles(200000);
    check_reason(slot);
    check_reg(REG_SOLVER_STAT, solver_status_after_profile(), case_name[slot]);
  endtask

  task automatic run_loading();
    string names [0:5] = '{"loading_negative", "loading_alpha_zero", "loading_floor", "loading_x_floor", "loading_infinite",
                           "loading_nan"};

    foreach (names[slot])
      load_case(slot, names[slot]);
    setup_profile_dest();
    foreach (names[slot])
      run_solver_case(slot);
    check_counters(6, 0);
  endtask

  // -------------------------------------------------------------------------
  // Run: iterations
  // -------------------------------------------------------------------------
  task automatic run_iterations();
    load_case(0, "iterations_above");
    load_case(1, "iterations_wide");
    setup_profile_dest();

    // ITERATIONS of 0x41 is taken as 32, and the limit and loading written
    // during the solve wait for the next one
    program_case(0);
    enable(1'b1);
    expect_profile(0);
    send_case_blocks(0);
    wait_solver_busy(80000);
    queue_write(REG_ITERATIONS, 32'd1);
    queue_write(REG_LOADING, LOADING_RESET ^ 32'h0040_0000);
    ring_quiet();
    wait_profiles(200000);
    check_reason(0);
    check_reg(REG_SOLVER_STAT, solver_status_after_profile(), "after a limit written during the solve");

    // ITERATIONS of 0x80000001 with a subnormal loading, which is taken as zero
    run_solver_case(1);
    check_counters(2, 0);
  endtask

  // -------------------------------------------------------------------------
  // Main
  // -------------------------------------------------------------------------
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "regs";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    cfg_node_id = 6'($urandom_range(2, 62));
    model_reset();

    if (!$value$plusargs("cycle_limit=%d", cycle_limit))
      cycle_limit = 3_000_000;

    // Power-up: rst_n is low from the first edge, with random inputs, for
    // the power-up reset. A read of the top registers is offered in the first
    // cycle after it.
    queue_read(REG_ID, 10, new_tag());
    apply_reset(32, 1'b1);
    ring_quiet();

    if (!(test_name inside {"regs", "ring_reset", "estimates", "fullscale", "capture", "reset_phases",
                            "profile_cut", "order", "workload", "loading", "iterations"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    started = 1'b1;
  end

  // Each run is a process of its own, which keeps the simulator's
  // functions small enough to compile quickly.
  initial begin
    wait (started);
    if (test_name == "regs") begin
      run_regs();
      run_end();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring_reset") begin
      run_ring_reset();
      run_end();
    end
  end

  initial begin
    wait (started);
    if (test_name == "estimates") begin
      run_estimates();
      run_end();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fullscale") begin
      run_fullscale();
      run_end();
    end
  end

  initial begin
    wait (started);
    if (test_name == "capture") begin
      run_capture();
      run_end();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_phases") begin
      run_reset_phases();
      run_end();
    end
  end

  initial begin
    wait (started);
    if (test_name == "profile_cut") begin
      run_profile_cut();
      run_end();
    end
  end

  initial begin
    wait (started);
    if (test_name == "order") begin
      run_order();
      run_end();
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      run_end();
    end
  end

  initial begin
    wait (started);
    if (test_name == "loading") begin
      run_loading();
      run_end();
    end
  end

  initial begin
    wait (started);
    if (test_name == "iterations") begin
      run_iterations();
      run_end();
    end
  end

  task automatic run_end();
    ring_quiet();
    finish_run();
  endtask

endmodule
