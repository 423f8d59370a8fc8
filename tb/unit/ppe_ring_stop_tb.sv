// ===========================================================================
// ppe_ring_stop_tb.sv  Unit testbench of the ring stop
// ===========================================================================

`timescale 1ns/1ps

module ppe_ring_stop_tb;

  // ------------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------------

  localparam logic [5:0]  NODE            = 6'h15;
  localparam logic [5:0]  OTHER_NODE      = 6'h07;
  localparam logic [15:0] ESTIMATE_NUMBER = 16'h0A5C;
  localparam int          WATCHDOG_CYCLES = 400000;

  localparam logic [3:0] OPCODE_WRITE     = 4'h1;
  localparam logic [3:0] OPCODE_READ      = 4'h2;
  localparam logic [3:0] OPCODE_READ_RESP = 4'h8;
  localparam logic [3:0] OPCODE_PROFILE   = 4'h9;
  localparam logic [3:0] OPCODE_ERROR     = 4'hA;

  localparam logic [31:0] STATUS_VALUE       = 32'h0000_0009;
  localparam logic [31:0] ESTIMATES_VALUE    = 32'h1234_5678;
  localparam logic [15:0] BLOCKS_DONE_VALUE  = 16'h0042;
  localparam logic [31:0] BLOCKS_LOST_VALUE  = 32'h0000_0321;
  localparam logic [31:0] BLOCK_CYCLES_VALUE = 32'h0000_8C9D;
  localparam logic [31:0] SOLVE_CYCLES_VALUE = 32'h0000_5A11;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reset_n;
  logic        reset_early;

  logic [63:0] cfg_in_tdata = 64'd0;
  logic        cfg_in_tvalid = 1'b0;
  logic        cfg_in_tlast = 1'b0;
  logic        cfg_in_tready;
  logic [63:0] cfg_out_tdata;
  logic        cfg_out_tvalid;
  logic        cfg_out_tlast;
  logic        cfg_out_tready = 1'b1;

  logic        local_write;
  logic [3:0]  local_address;
  logic [31:0] local_write_data;
  logic [31:0] local_read_data;
  logic        enable;
  logic [15:0] blocks_setting;
  logic [5:0]  profile_dest;

  logic        reg_wr;
  logic        reg_rd;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_rvalid = 1'b0;
  logic [31:0] reg_rdata = 32'd0;

  logic        res_valid = 1'b0;
  logic        res_last = 1'b0;
  logic [63:0] res_data = 64'd0;
  logic        res_ready;
  logic        profile_stored;
  logic        profile_pending;

  always #5 clk = ~clk;

  ppe_reset_control u_reset_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_n     (reset_n),
    .reset_early (reset_early)
  );

  ppe_ring_stop u_ring_stop (
    .clk              (clk),
    .reset_n          (reset_n),
    .reset_early      (reset_early),
    .scan_en          (1'b0),
    .cfg_node_id      (NODE),
    .cfg_in_tdata     (cfg_in_tdata),
    .cfg_in_tvalid    (cfg_in_tvalid),
    .cfg_in_tlast     (cfg_in_tlast),
    .cfg_in_tready    (cfg_in_tready),
    .cfg_out_tdata    (cfg_out_tdata),
    .cfg_out_tvalid   (cfg_out_tvalid),
    .cfg_out_tlast    (cfg_out_tlast),
    .cfg_out_tready   (cfg_out_tready),
    .local_write      (local_write),
    .local_address    (local_address),
    .local_write_data (local_write_data),
    .local_read_data  (local_read_data),
    .reg_wr           (reg_wr),
    .reg_rd           (reg_rd),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rvalid       (reg_rvalid),
    .reg_rdata        (reg_rdata),
    .profile_dest     (profile_dest),
    .estimate_number  (ESTIMATE_NUMBER),
    .res_valid        (res_valid),
    .res_last         (res_last),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .profile_stored   (profile_stored),
    .profile_pending  (profile_pending)
  );

  ppe_registers u_registers (
    .clk              (clk),
    .reset_n          (reset_n),
    .local_write      (local_write),
    .local_address    (local_address),
    .local_write_data (local_write_data),
    .local_read_data  (local_read_data),
    .enable           (enable),
    .blocks_setting   (blocks_setting),
    .profile_dest     (profile_dest),
    .estimate_running (1'b1),
    .solve_running    (1'b0),
    .buffer_full      (2'b11),
    .profile_pending  (1'b0),
    .estimates        (ESTIMATES_VALUE),
    .blocks_done      (BLOCKS_DONE_VALUE),
    .blocks_lost      (BLOCKS_LOST_VALUE),
    .block_cycles     (BLOCK_CYCLES_VALUE),
    .solve_cycles     (SOLVE_CYCLES_VALUE)
  );

  // ------------------------------------------------------------------------
  // Bookkeeping
  // ------------------------------------------------------------------------

  int          seed;
  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // ------------------------------------------------------------------------
  // Ring input driver
  // ------------------------------------------------------------------------

  logic [64:0] in_queue [$];
  int          in_gap_percent = 0;
  int          in_accepted = 0;
  int          in_limit = 1 << 30;
  bit          in_taken = 1'b0;

  always @(posedge clk) begin
    in_taken <= 1'b0;
    if (cfg_in_tvalid && cfg_in_tready) begin
      void'(in_queue.pop_front());
      in_accepted <= in_accepted + 1;
      in_taken    <= 1'b1;
    end
  end

  // A word once offered stays offered until it is taken
  always @(negedge clk) begin
    if (cfg_in_tvalid && in_taken) begin
      cfg_in_tvalid = 1'b0;
    end
    if (!cfg_in_tvalid && in_queue.size() > 0 && in_accepted < in_limit
        && $urandom_range(99) >= in_gap_percent) begin
      cfg_in_tvalid = 1'b1;
      cfg_in_tlast  = in_queue[0][64];
      cfg_in_tdata  = in_queue[0][63:0];
    end
  end

  // ------------------------------------------------------------------------
  // Ring output monitor
  // ------------------------------------------------------------------------

  logic [64:0] out_words [$];
  int          out_ready_percent = 100;
  int          out_count = 0;
  logic        last_out_valid = 1'b0;
  logic        last_out_ready = 1'b0;
  logic [64:0] last_out_word = 65'd0;
  int          last_out_cycle = 0;

  int          out_budget = -1;

  // A budget stops the output after a given number of words
  always @(negedge clk) begin
    cfg_out_tready = ($urandom_range(99) < out_ready_percent);
    if (out_budget >= 0 && out_count >= out_budget) begin
      cfg_out_tready = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (last_out_valid && !last_out_ready && reset_n && !reset_early) begin
      if (!cfg_out_tvalid || {cfg_out_tlast, cfg_out_tdata} != last_out_word) begin
        fail("cfg_out word changed before it was taken");
      end
    end
    last_out_valid <= cfg_out_tvalid;
    last_out_ready <= cfg_out_tready;
    last_out_word  <= {cfg_out_tlast, cfg_out_tdata};
    if (cfg_out_tvalid && cfg_out_tready) begin
      out_words.push_back({cfg_out_tlast, cfg_out_tdata});
      out_count      <= out_count + 1;
      last_out_cycle <= cycle;
    end
  end

  // No transfer from the cycle after rst_n falls until the last reset copy rises
  logic [2:0] reset_seen = 3'b000;

  always @(posedge clk) begin
    if (reset_seen != 3'b000) begin
      if (cfg_in_tready) begin
        fail("cfg_in_tready high during reset");
      end
      if (cfg_out_tvalid) begin
        fail("cfg_out_tvalid high during reset");
      end
    end
    reset_seen <= {reset_seen[1:0], ~rst_n};
  end

  // ------------------------------------------------------------------------
  // Partition register model
  // ------------------------------------------------------------------------

  // Copy 0 is written through the bus, copy 1 when a write is queued
  int          tile_window = 3;
  int          tile_latency = 3;
  int          solver_latency = 5;
  logic [31:0] tile_coeff [2][4];
  logic [31:0] solver_iterations [2];
  logic [31:0] solver_loading [2];
  int          answer_due [$];
  logic [31:0] answer_value [$];
  int          partition_reads = 0;
  int          partition_writes = 0;

  function automatic bit model_read(input logic [9:0] address, input int copy, output logic [31:0] value,
                                    output int latency);
    int offset;
    value   = 32'd0;
    latency = tile_latency;
    if (address >= 10'h100 && address < 10'h180) begin
      offset = int'(address[4:0]);
      if (offset >= tile_window) begin
        return 1'b0;
      end
      case (offset)
        0:       value = {21'd0, 3'd4, 6'd0, address[6:5]};
        1:       value = 32'd0;
        2:       value = tile_coeff[copy][address[6:5]];
        default: value = {address[6:5], 14'd0, 6'd0, address};
      endcase
      return 1'b1;
    end
    latency = solver_latency;
    case (address)
      10'h200: value = 32'd2;
      10'h201: value = 32'd0;
      10'h202: value = solver_iterations[copy];
      10'h203: value = solver_loading[copy];
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  task automatic model_write(input logic [9:0] address, input int copy, input logic [31:0] value);
    if (address >= 10'h100 && address < 10'h180 && address[4:0] == 5'd2) begin
      tile_coeff[copy][address[6:5]] = value;
    end
    if (address == 10'h202) begin
      solver_iterations[copy] = value;
    end
    if (address == 10'h203) begin
      solver_loading[copy] = value;
    end
  endtask

  task automatic model_reset();
    for (int copy = 0; copy < 2; copy++) begin
      for (int t = 0; t < 4; t++) begin
        tile_coeff[copy][t] = 32'd0;
      end
      solver_iterations[copy] = 32'd32;
      solver_loading[copy]    = 32'h3C23_D70A;
    end
  endtask

  always @(posedge clk) begin
    logic [31:0] value;
    int          latency;
    if (reg_rd) begin
      partition_reads++;
      if (model_read(reg_addr, 0, value, latency)) begin
        answer_due.push_back(cycle + latency);
        answer_value.push_back(value);
      end
    end
    if (reg_wr) begin
      partition_writes++;
      model_write(reg_addr, 0, reg_wdata);
    end
    if (reg_rd && reg_wr) begin
      fail("reg_rd and reg_wr in one cycle");
    end
  end

  // Answers appear on the bus in the cycle they are due
  always @(negedge clk) begin
    reg_rvalid = 1'b0;
    reg_rdata  = 32'd0;
    while (answer_due.size() > 0 && answer_due[0] <= cycle) begin
      if (reg_rvalid) begin
        fail("two partition answers in one cycle");
      end
      reg_rvalid = 1'b1;
      reg_rdata  = reg_rdata | answer_value[0];
      void'(answer_due.pop_front());
      void'(answer_value.pop_front());
    end
  end

  // ------------------------------------------------------------------------
  // Own register model
  // ------------------------------------------------------------------------

  logic [31:0] model_ctrl;
  logic [31:0] model_blocks;
  logic [31:0] model_profile_dest;

  task automatic local_reset();
    model_ctrl         = 32'd0;
    model_blocks       = 32'd1;
    model_profile_dest = 32'd0;
  endtask

  function automatic logic [31:0] local_value(input int address);
    case (address)
      0:       return 32'h5050_4531;
      1:       return model_ctrl;
      2:       return STATUS_VALUE;
      3:       return model_blocks;
      4:       return model_profile_dest;
      5:       return ESTIMATES_VALUE;
      6:       return {16'd0, BLOCKS_DONE_VALUE};
      7:       return BLOCKS_LOST_VALUE;
      8:       return BLOCK_CYCLES_VALUE;
      9:       return SOLVE_CYCLES_VALUE;
      default: return 32'd0;
    endcase
  endfunction

  task automatic local_write_model(input int address, input logic [31:0] value);
    case (address)
      1:       model_ctrl = {31'd0, value[0]};
      3:       model_blocks = {16'd0, value[15:0]};
      4:       model_profile_dest = {26'd0, value[5:0]};
      default: ;
    endcase
  endtask

  // ------------------------------------------------------------------------
  // Packets
  // ------------------------------------------------------------------------

  logic [64:0] expected [$];

  function automatic logic [63:0] header(input logic [5:0] dest, input logic [5:0] src, input logic [3:0] opcode,
                                         input logic [7:0] tag, input logic [7:0] count, input logic [15:0] info,
                                         input logic [15:0] addr);
    return {dest, src, opcode, tag, count, info, addr};
  endfunction

  function automatic logic [63:0] abort_word();
    return header(6'h3F, NODE, 4'hF, 8'h00, 8'h00, 16'hDEAD, 16'h0000);
  endfunction

  task automatic push_word(ref logic [64:0] queue [$], input logic [63:0] data, input bit last);
    queue.push_back({last, data});
  endtask

  // Foreign packet of random payload, sent and expected unchanged
  task automatic foreign_packet(input int length, output logic [64:0] words [$]);
    logic [5:0] dest;
    words.delete();
    do begin
      dest = 6'($urandom_range(63));
    end while (dest == NODE);
    push_word(words, {dest, OTHER_NODE, 4'($urandom_range(15)), 8'($urandom_range(255)), 8'(length - 1), 16'h0,
                      16'($urandom_range(65535))}, length == 1);
    for (int i = 1; i < length; i++) begin
      push_word(words, {$urandom, $urandom}, i == length - 1);
    end
  endtask

  task automatic send_words(input logic [64:0] words [$]);
    foreach (words[i]) begin
      in_queue.push_back(words[i]);
    end
  endtask

  task automatic expect_words(input logic [64:0] words [$]);
    foreach (words[i]) begin
      expected.push_back(words[i]);
    end
  endtask

  task automatic send_foreign(input int length);
    logic [64:0] words [$];
    foreign_packet(length, words);
    send_words(words);
    expect_words(words);
  endtask

  // WRITE to own or partition registers; error 0 means a valid write
  task automatic send_write(input logic [15:0] addr, input logic [7:0] count, input int data_words,
                            input logic [7:0] tag, input int error, input bit end_with_abort = 1'b0);
    logic [31:0] values [$];
    push_word(in_queue, header(NODE, OTHER_NODE, OPCODE_WRITE, tag, count, 16'h0, addr),
              data_words == 0 && !end_with_abort);
    for (int i = 0; i < data_words; i++) begin
      values.push_back($urandom);
      push_word(in_queue, {$urandom, values[i]}, i == data_words - 1 && !end_with_abort);
    end
    if (end_with_abort) begin
      push_word(in_queue, header(6'h3F, OTHER_NODE, 4'hF, 8'h00, 8'h00, 16'hDEAD, 16'h0000), 1'b1);
    end else if (error != 0) begin
      push_word(expected, header(OTHER_NODE, NODE, OPCODE_ERROR, tag, count, 16'(error), addr), 1'b1);
    end else begin
      for (int i = 0; i < int'(count); i++) begin
        if (addr < 16'h0100) begin
          local_write_model(int'(addr) + i, values[i]);
        end else begin
          model_write(10'(addr + 16'(i)), 1, values[i]);
        end
      end
    end
  endtask

  // READ with the expected READ_RESP or ERROR
  task automatic send_read(input logic [15:0] addr, input logic [7:0] count, input logic [7:0] tag,
                           input int error, input int payload_words = 0);
    logic [31:0] value;
    int          latency;
    push_word(in_queue, header(NODE, OTHER_NODE, OPCODE_READ, tag, count, 16'h0, addr), payload_words == 0);
    for (int i = 0; i < payload_words; i++) begin
      push_word(in_queue, {$urandom, $urandom}, i == payload_words - 1);
    end
    if (error != 0) begin
      push_word(expected, header(OTHER_NODE, NODE, OPCODE_ERROR, tag, count, 16'(error), addr), 1'b1);
      return;
    end
    push_word(expected, header(OTHER_NODE, NODE, OPCODE_READ_RESP, tag, count, 16'h0, addr), 1'b0);
    for (int i = 0; i < int'(count); i++) begin
      if (addr < 16'h0100) begin
        value = local_value(int'(addr) + i);
      end else if (!model_read(10'(addr + 16'(i)), 1, value, latency)) begin
        fail($sformatf("bench reads unmapped partition address %h", addr + 16'(i)));
      end
      push_word(expected, {32'd0, value}, i == int'(count) - 1);
    end
  endtask

  // ------------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------------

  task automatic wait_quiet(input int quiet_cycles = 60);
    int start;
    start = cycle;
    while (!(in_queue.size() == 0 && !cfg_in_tvalid && cycle - last_out_cycle > quiet_cycles
             && cycle - start > quiet_cycles)) begin
      @(posedge clk);
    end
  endtask

  function automatic string word_text(input logic [64:0] word);
    return $sformatf("%0d:%h", word[64], word[63:0]);
  endfunction

  task automatic compare_output(input string name);
    int count;
    checks++;
    count = (out_words.size() > expected.size()) ? out_words.size() : expected.size();
    for (int i = 0; i < count; i++) begin
      if (i >= out_words.size()) begin
        fail($sformatf("%s: word %0d missing, expected %s", name, i, word_text(expected[i])));
        break;
      end
      if (i >= expected.size()) begin
        fail($sformatf("%s: extra word %0d %s", name, i, word_text(out_words[i])));
        break;
      end
      if (out_words[i] !== expected[i]) begin
        fail($sformatf("%s: word %0d is %s, expected %s", name, i, word_text(out_words[i]), word_text(expected[i])));
        break;
      end
    end
    out_words.delete();
    expected.delete();
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    local_reset();
    model_reset();
  endtask

  // ------------------------------------------------------------------------
  // Profile source
  // ------------------------------------------------------------------------

  logic [63:0] profile_words [17];

  task automatic load_profile(input int gap_percent);
    int sent;
    for (int i = 0; i < 17; i++) begin
      profile_words[i] = {$urandom, $urandom};
    end
    @(negedge clk);
    while (!res_ready) begin
      @(negedge clk);
    end
    sent = 0;
    while (sent < 17) begin
      if ($urandom_range(99) >= gap_percent) begin
        res_valid = 1'b1;
        res_last  = (sent == 16);
        res_data  = profile_words[sent];
        sent++;
      end else begin
        res_valid = 1'b0;
        res_last  = 1'b0;
      end
      @(negedge clk);
    end
    res_valid = 1'b0;
    res_last  = 1'b0;
  endtask

  // The profile goes anywhere between packets; take it out and check it
  task automatic extract_profile(input string name);
    int          start;
    logic [63:0] expected_header;
    bit          boundary;
    expected_header = header(model_profile_dest[5:0], NODE, OPCODE_PROFILE, ESTIMATE_NUMBER[7:0], 8'd17,
                             ESTIMATE_NUMBER, 16'h0000);
    start    = -1;
    boundary = 1'b1;
    foreach (out_words[i]) begin
      if (boundary && out_words[i][63:0] == expected_header) begin
        start = i;
        break;
      end
      boundary = out_words[i][64];
    end
    checks++;
    if (start < 0) begin
      fail($sformatf("%s: no PROFILE packet at a packet boundary", name));
      return;
    end
    if (start + 18 > out_words.size()) begin
      fail($sformatf("%s: PROFILE packet cut short", name));
      return;
    end
    if (out_words[start][64]) begin
      fail($sformatf("%s: PROFILE header carries tlast", name));
    end
    for (int i = 0; i < 17; i++) begin
      if (out_words[start + 1 + i] !== {i == 16, profile_words[i]}) begin
        fail($sformatf("%s: PROFILE word %0d is %s", name, i, word_text(out_words[start + 1 + i])));
      end
    end
    for (int i = 0; i < 18; i++) begin
      out_words.delete(start);
    end
  endtask

  // ------------------------------------------------------------------------
  // Response priority coverage
  // ------------------------------------------------------------------------

  int both_pending = 0;

  always @(posedge clk) begin
    if (reset_n && u_ring_stop.boundary && u_ring_stop.response_valid && u_ring_stop.profile_pending
        && !u_ring_stop.abort_pending) begin
      both_pending++;
      #1;
      if (u_ring_stop.owner != 3'd2) begin
        fail("PROFILE chosen before a pending response");
      end
    end
  end

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------

  // Power-up state with a packet open in both directions and a framing key
  // that has not been written
  task automatic power_up_state();
    u_ring_stop.in_packet   <= 1'b1;
    u_ring_stop.out_packet  <= 1'b1;
    u_ring_stop.u_framing_key.key <= ~u_ring_stop.FRAMING_CODE;
  endtask

  // The power-up reset clears the framing: no ABORT word, and the first
  // packets are decoded
  task automatic test_power_up();
    in_gap_percent    = 0;
    out_ready_percent = 100;
    send_read(16'h0000, 8'd1, 8'h77, 0);
    send_foreign(3);
    wait_quiet();
    compare_output("first packets after power-up");
  endtask

  task automatic test_pass_through();
    in_gap_percent    = 30;
    out_ready_percent = 70;
    for (int p = 0; p < 60; p++) begin
      send_foreign(1 + $urandom_range(19));
    end
    wait_quiet();
    compare_output("pass-through");
  endtask

  task automatic test_full_rate();
    int first_cycle;
    in_gap_percent    = 0;
    out_ready_percent = 100;
    for (int p = 0; p < 10; p++) begin
      send_foreign(16);
    end
    @(posedge clk);
    first_cycle = cycle;
    wait_quiet();
    $display("FIGURE forward_cycles_160_words %0d", last_out_cycle - first_cycle);
    checks++;
    if (last_out_cycle - first_cycle > 160 + 10 * 2 + 10) begin
      fail($sformatf("forwarding too slow: 160 words in %0d cycles", last_out_cycle - first_cycle));
    end
    compare_output("full rate");
  endtask

  task automatic test_local_registers();
    in_gap_percent    = 20;
    out_ready_percent = 60;
    send_read(16'h0000, 8'd10, 8'h01, 0);
    send_write(16'h0001, 8'd4, 4, 8'h02, 0);
    send_read(16'h0001, 8'd4, 8'h03, 0);
    send_write(16'h0003, 8'd1, 1, 8'h04, 0);
    send_read(16'h0003, 8'd1, 8'h05, 0);
    send_write(16'h0000, 8'd10, 10, 8'h06, 0);
    send_read(16'h0000, 8'd10, 8'h07, 0);
    for (int a = 0; a < 10; a++) begin
      send_read(16'(a), 8'd1, 8'(16 + a), 0);
    end
    wait_quiet();
    compare_output("own registers");
    checks++;
    if ({31'd0, enable} != model_ctrl || {16'd0, blocks_setting} != model_blocks
        || {26'd0, profile_dest} != model_profile_dest) begin
      fail("own register outputs differ from the written values");
    end
  endtask

  task automatic test_partition_registers();
    in_gap_percent    = 10;
    out_ready_percent = 80;
    for (int t = 0; t < 4; t++) begin
      send_write(16'h0102 + 16'(32 * t), 8'd1, 1, 8'(t), 0);
    end
    for (int t = 0; t < 4; t++) begin
      send_read(16'h0100 + 16'(32 * t), 8'd3, 8'(8 + t), 0);
    end
    send_write(16'h0202, 8'd2, 2, 8'h20, 0);
    send_read(16'h0200, 8'd4, 8'h21, 0);
    send_read(16'h0202, 8'd1, 8'h22, 0);
    wait_quiet();
    compare_output("partition registers");
  endtask

  task automatic test_malformed();
    logic [31:0] before_blocks;
    in_gap_percent    = 10;
    out_ready_percent = 90;
    before_blocks     = model_blocks;
    push_word(in_queue, header(NODE, OTHER_NODE, 4'h3, 8'h30, 8'd1, 16'h0, 16'h0003), 1'b0);
    push_word(in_queue, 64'h5, 1'b1);
    push_word(expected, header(OTHER_NODE, NODE, OPCODE_ERROR, 8'h30, 8'd1, 16'h1, 16'h0003), 1'b1);
    push_word(in_queue, header(NODE, OTHER_NODE, 4'h8, 8'h31, 8'd1, 16'h0, 16'h0000), 1'b1);
    push_word(expected, header(OTHER_NODE, NODE, OPCODE_ERROR, 8'h31, 8'd1, 16'h1, 16'h0000), 1'b1);
    send_write(16'h0003, 8'd0, 0, 8'h32, 2);
    send_write(16'h0003, 8'd17, 17, 8'h33, 2);
    send_read(16'h0000, 8'd0, 8'h34, 2);
    send_read(16'h0000, 8'd200, 8'h35, 2);
    send_write(16'h0003, 8'd2, 1, 8'h36, 3);
    send_write(16'h0003, 8'd2, 3, 8'h37, 3);
    send_write(16'h0003, 8'd16, 17, 8'h38, 3);
    send_write(16'h0003, 8'd3, 0, 8'h39, 3);
    send_read(16'h0003, 8'd1, 8'h3A, 4, 1);
    send_read(16'h0003, 8'd1, 8'h3B, 4, 5);
    send_read(16'h000A, 8'd1, 8'h3C, 5);
    send_read(16'h0008, 8'd3, 8'h3D, 5);
    send_write(16'h0003, 8'd8, 8, 8'h3E, 5);
    send_read(16'h00FF, 8'd2, 8'h3F, 5);
    send_read(16'h0103, 8'd1, 8'h40, 5);
    send_read(16'h0101, 8'd3, 8'h41, 5);
    send_write(16'h0142, 8'd2, 2, 8'h42, 5);
    send_read(16'h0180, 8'd1, 8'h43, 5);
    send_read(16'h03FF, 8'd2, 8'h44, 5);
    send_read(16'h0400, 8'd1, 8'h45, 5);
    send_read(16'hFFFF, 8'd16, 8'h46, 5);
    send_write(16'h0201, 8'd4, 4, 8'h47, 5);
    send_write(16'h0003, 8'd1, 1, 8'h48, 0, 1'b1);
    send_write(16'h0203, 8'd1, 1, 8'h49, 0, 1'b1);
    send_read(16'h0003, 8'd1, 8'h4A, 0);
    send_read(16'h0200, 8'd4, 8'h4B, 0);
    wait_quiet();
    compare_output("malformed packets");
    checks++;
    if (model_blocks != before_blocks || {16'd0, blocks_setting} != before_blocks) begin
      fail("a malformed packet wrote BLOCKS");
    end
  endtask

  task automatic test_abort_forwarded();
    logic [64:0] words [$];
    foreign_packet(5, words);
    words[4] = {1'b1, header(6'h3F, OTHER_NODE, 4'hF, 8'h00, 8'h00, 16'hDEAD, 16'h0000)};
    send_words(words);
    expect_words(words);
    send_foreign(3);
    wait_quiet();
    compare_output("foreign packet ending in ABORT");
  endtask

  task automatic test_ordering();
    in_gap_percent    = 25;
    out_ready_percent = 50;
    for (int i = 0; i < 40; i++) begin
      case ($urandom_range(4))
        0: send_read(16'($urandom_range(9)), 8'd1, 8'(i), 0);
        1: send_read(16'h0200, 8'd4, 8'(i), 0);
        2: send_write(16'h0004, 8'd1, 1, 8'(i), 0);
        3: send_read(16'h0020, 8'd1, 8'(i), 5);
        default: send_foreign(1 + $urandom_range(17));
      endcase
      if ($urandom_range(1) == 0) begin
        send_foreign(1 + $urandom_range(17));
      end
    end
    wait_quiet();
    compare_output("responses between packets");
  endtask

  task automatic test_profile();
    in_gap_percent    = 20;
    out_ready_percent = 60;
    send_write(16'h0004, 8'd1, 1, 8'h50, 0);
    wait_quiet();
    compare_output("PROFILE_DEST write");
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 12; p++) begin
        send_foreign(1 + $urandom_range(19));
        if (p == 6) begin
          send_read(16'h0000, 8'd2, 8'h51, 0);
        end
      end
      repeat ($urandom_range(40)) @(posedge clk);
      load_profile(round == 0 ? 0 : 30);
      wait_quiet();
      extract_profile($sformatf("profile round %0d", round));
      compare_output($sformatf("profile round %0d", round));
    end
  endtask

  // Sweep the profile arrival across a READ so both become pending at once
  task automatic test_priority();
    in_gap_percent    = 0;
    out_ready_percent = 100;
    for (int offset = 0; offset < 32; offset++) begin
      fork
        load_profile(0);
        begin
          repeat (offset) @(posedge clk);
          send_read(16'h0200, 8'd1, 8'(offset), 0);
        end
      join
      wait_quiet();
      extract_profile($sformatf("priority offset %0d", offset));
      compare_output($sformatf("priority offset %0d", offset));
    end
  endtask

  // The profile becomes due while cfg_out is stalled inside a leading packet,
  // with a foreign packet waiting behind it. Once the ring moves, the profile
  // must follow the leading packet and pass the waiting one. In the last
  // kind a READ is taken during the stall, so its response goes first.
  task automatic test_stalled_boundary();
    logic [64:0] leading [$];
    logic [64:0] waiting [$];
    logic [63:0] profile_header;
    string       name;
    int          first_budget [5] = '{0, 0, 0, 0, 4};
    int          lengths [5] = '{1, 2, 5, 6, 6};
    in_gap_percent    = 0;
    out_ready_percent = 100;
    profile_header    = header(model_profile_dest[5:0], NODE, OPCODE_PROFILE, ESTIMATE_NUMBER[7:0], 8'd17,
                               ESTIMATE_NUMBER, 16'h0000);
    for (int kind = 0; kind < 5; kind++) begin
      for (int budget = first_budget[kind]; budget < lengths[kind]; budget++) begin
        out_budget = out_count + budget;
        case (kind)
          0: send_read(16'h000A, 8'd1, 8'(8'h80 + budget), 5);
          1: send_read(16'h0000, 8'd1, 8'(8'h88 + budget), 0);
          2: send_read(16'h0200, 8'd4, 8'(8'h90 + budget), 0);
          default: begin
            foreign_packet(6, leading);
            send_words(leading);
            expect_words(leading);
            if (kind == 4) begin
              send_read(16'h0003, 8'd1, 8'(8'h98 + budget), 0);
            end
          end
        endcase
        leading = expected;
        foreign_packet(1 + $urandom_range(5), waiting);
        send_words(waiting);
        repeat (60) @(posedge clk);
        load_profile(0);
        repeat (20) @(posedge clk);
        out_budget = -1;
        wait_quiet();
        name = $sformatf("profile due in a stall of leading packet %0d after %0d words", kind, budget);
        checks++;
        if (out_words.size() <= leading.size() || out_words[leading.size()][63:0] != profile_header) begin
          fail($sformatf("%s: PROFILE does not follow the leading packet", name));
        end
        extract_profile(name);
        expect_words(waiting);
        compare_output(name);
      end
    end
  endtask

  // Response time with the ring free, counted from the header transfer
  task automatic read_latency(input logic [15:0] addr, input logic [7:0] count, input string name);
    int start;
    int latency;
    in_gap_percent    = 0;
    out_ready_percent = 100;
    send_read(addr, count, 8'h60, 0);
    while (!(cfg_in_tvalid && cfg_in_tready)) begin
      @(posedge clk);
    end
    start = cycle;
    @(posedge clk);
    while (!cfg_out_tvalid) begin
      @(posedge clk);
    end
    latency = cycle - start;
    $display("FIGURE read_latency_%s %0d", name, latency);
    checks++;
    if (latency > 64) begin
      fail($sformatf("READ response of %s after %0d cycles", name, latency));
    end
    wait_quiet();
    compare_output({"read latency ", name});
  endtask

  task automatic test_latency();
    read_latency(16'h0000, 8'd10, "own_10");
    solver_latency = 8;
    read_latency(16'h0200, 8'd4, "solver_4");
    tile_window  = 19;
    tile_latency = 8;
    read_latency(16'h0160, 8'd16, "tile_16");
    tile_window    = 3;
    tile_latency   = 3;
    solver_latency = 5;
  endtask

  // A reset when k words of a six-word foreign packet have been taken. The
  // sender was not reset, so it sends the rest of the packet afterwards.
  task automatic reset_in_packet(input int cut_words, input int reset_length, input int ready_percent);
    logic [64:0] words [$];
    int          taken;
    int          sent;
    in_gap_percent    = 0;
    out_ready_percent = ready_percent;
    foreign_packet(6, words);
    in_limit = in_accepted + cut_words;
    send_words(words);
    repeat (cut_words + 3 + $urandom_range(3)) @(posedge clk);
    apply_reset(reset_length);
    taken = in_accepted - (in_limit - cut_words);
    sent  = out_words.size();
    for (int i = 0; i < sent; i++) begin
      expected.push_back(words[i]);
    end
    in_limit = 1 << 30;
    if (sent > 0 && sent < 6) begin
      expected.push_back({1'b1, abort_word()});
    end
    if (taken == 0) begin
      expect_words(words);
    end
    out_ready_percent = 100;
    send_read(16'h0000, 8'd1, 8'h70, 0);
    send_foreign(4);
    wait_quiet();
    compare_output($sformatf("reset of %0d cycles after %0d words (%0d taken, %0d sent)", reset_length,
                             cut_words, taken, sent));
  endtask

  task automatic test_reset_sweep();
    int lengths [5] = '{8, 31, 32, 40, 200};
    foreach (lengths[l]) begin
      for (int k = 0; k <= 6; k++) begin
        reset_in_packet(k, lengths[l], 100);
        reset_in_packet(k, lengths[l], 40);
        reset_in_packet(k, lengths[l], 0);
      end
    end
  endtask

  // Foreign packet cut after three words, all three already forwarded
  task automatic test_cut_after_three();
    logic [64:0] words [$];
    in_gap_percent    = 0;
    out_ready_percent = 100;
    foreign_packet(6, words);
    in_limit = in_accepted + 3;
    send_words(words);
    while (out_words.size() < 3) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    apply_reset(8);
    in_limit = 1 << 30;
    for (int i = 0; i < 3; i++) begin
      expected.push_back(words[i]);
    end
    expected.push_back({1'b1, abort_word()});
    send_read(16'h0000, 8'd1, 8'h71, 0);
    wait_quiet();
    compare_output("six-word packet cut after three words");
  endtask

  // A reset that ends with the ring idle loses no packet for this node
  task automatic test_idle_reset(input int reset_length);
    in_gap_percent    = 0;
    out_ready_percent = 100;
    wait_quiet(10);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (reset_length) @(negedge clk);
    send_read(16'h0000, 8'd1, 8'h72, 0);
    rst_n = 1'b1;
    local_reset();
    model_reset();
    wait_quiet();
    compare_output($sformatf("idle reset of %0d cycles", reset_length));
  endtask

  // A reset inside an outgoing READ_RESP closes it with ABORT
  task automatic test_response_cut(input int reset_length, input int words_out);
    logic [64:0] response [$];
    in_gap_percent    = 0;
    out_ready_percent = 0;
    send_read(16'h0000, 8'd10, 8'h73, 0);
    response = expected;
    expected.delete();
    repeat (40) @(posedge clk);
    out_budget        = out_count + words_out;
    out_ready_percent = 100;
    while (out_words.size() < words_out) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
    apply_reset(reset_length);
    for (int i = 0; i < out_words.size(); i++) begin
      expected.push_back(response[i]);
    end
    if (out_words.size() > 0 && out_words.size() < response.size()) begin
      expected.push_back({1'b1, abort_word()});
    end
    out_budget        = -1;
    out_ready_percent = 100;
    send_read(16'h0001, 8'd1, 8'h74, 0);
    wait_quiet();
    compare_output($sformatf("READ_RESP cut after %0d words by %0d reset cycles", words_out, reset_length));
  endtask

  // A reset inside a consumed packet drops its rest
  task automatic test_consumed_cut(input int reset_length);
    in_gap_percent    = 0;
    out_ready_percent = 100;
    in_limit = in_accepted + 3;
    push_word(in_queue, header(NODE, OTHER_NODE, OPCODE_WRITE, 8'h75, 8'd5, 16'h0, 16'h0003), 1'b0);
    for (int i = 0; i < 5; i++) begin
      push_word(in_queue, 64'h0000_0000_0000_0033, i == 4);
    end
    repeat (10) @(posedge clk);
    apply_reset(reset_length);
    in_limit = 1 << 30;
    send_read(16'h0003, 8'd1, 8'h76, 0);
    wait_quiet();
    compare_output($sformatf("consumed WRITE cut by %0d reset cycles", reset_length));
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("INFO seed %0d", seed);
    void'($urandom(seed));
    model_reset();
    local_reset();
    power_up_state();
    rst_n = 1'b0;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    $display("INFO cycle %0d: %s", cycle, "test_power_up()");
    test_power_up();
    $display("INFO cycle %0d: %s", cycle, "test_pass_through()");
    test_pass_through();
    $display("INFO cycle %0d: %s", cycle, "test_full_rate()");
    test_full_rate();
    $display("INFO cycle %0d: %s", cycle, "test_local_registers()");
    test_local_registers();
    $display("INFO cycle %0d: %s", cycle, "test_partition_registers()");
    test_partition_registers();
    $display("INFO cycle %0d: %s", cycle, "test_malformed()");
    test_malformed();
    $display("INFO cycle %0d: %s", cycle, "test_abort_forwarded()");
    test_abort_forwarded();
    $display("INFO cycle %0d: %s", cycle, "test_ordering()");
    test_ordering();
    $display("INFO cycle %0d: %s", cycle, "test_profile()");
    test_profile();
    $display("INFO cycle %0d: %s", cycle, "test_priority()");
    test_priority();
    $display("INFO cycle %0d: %s", cycle, "test_stalled_boundary()");
    test_stalled_boundary();
    $display("INFO cycle %0d: %s", cycle, "test_latency()");
    test_latency();
    $display("INFO cycle %0d: %s", cycle, "test_cut_after_three()");
    test_cut_after_three();
    $display("INFO cycle %0d: %s", cycle, "test_idle_reset(8)");
    test_idle_reset(8);
    $display("INFO cycle %0d: %s", cycle, "test_idle_reset(32)");
    test_idle_reset(32);
    for (int w = 1; w <= 11; w++) begin
      $display("INFO cycle %0d: %s", cycle, "test_response_cut(8, w)");
      test_response_cut(8, w);
      $display("INFO cycle %0d: %s", cycle, "test_response_cut(32, w)");
      test_response_cut(32, w);
    end
    $display("INFO cycle %0d: %s", cycle, "test_consumed_cut(8)");
    test_consumed_cut(8);
    $display("INFO cycle %0d: %s", cycle, "test_consumed_cut(32)");
    test_consumed_cut(32);
    $display("INFO cycle %0d: %s", cycle, "test_reset_sweep()");
    test_reset_sweep();
    $display("INFO cycle %0d: %s", cycle, "test_local_registers()");
    test_local_registers();

    $display("INFO %0d comparisons, %0d partition reads, %0d partition writes, %0d cycles with both responses pending",
             checks, partition_reads, partition_writes, both_pending);
    if (both_pending == 0) begin
      fail("the priority case was never reached");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
