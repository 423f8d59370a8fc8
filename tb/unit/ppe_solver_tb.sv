// ===========================================================================
// ppe_solver_tb.sv  Unit testbench of the solver partition
// ===========================================================================

module ppe_solver_tb;

  localparam int GATHER_WORDS = 1088;
  localparam int PROFILE_WORDS = 17;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int RESET_CYCLES = 8;
  localparam logic [9:0] SOLVER_INFO = 10'h200;
  localparam logic [9:0] SOLVER_STATUS = 10'h201;
  localparam logic [9:0] ITERATIONS = 10'h202;
  localparam logic [9:0] LOADING = 10'h203;

  // -------------------------------------------------------------------------
  // Clock, DUT
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  real  half_period_ns = 0.5;

  always #(half_period_ns) clk = ~clk;

  logic        rst_n;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic        seq_solve_start;
  logic        seq_solve_busy;
  logic        col_in_valid;
  logic [63:0] col_in_data;
  logic        res_ready;
  logic        res_valid;
  logic        res_last;
  logic [63:0] res_data;
  logic        reg_wr;
  logic        reg_rd;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_rvalid;
  logic [31:0] reg_rdata;

  ppe_solver dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .seq_solve_start (seq_solve_start),
    .seq_solve_busy  (seq_solve_busy),
    .col_in_valid    (col_in_valid),
    .col_in_data     (col_in_data),
    .res_ready       (res_ready),
    .res_valid       (res_valid),
    .res_last        (res_last),
    .res_data        (res_data),
    .reg_wr          (reg_wr),
    .reg_rd          (reg_rd),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rvalid      (reg_rvalid),
    .reg_rdata       (reg_rdata)
  );

  // -------------------------------------------------------------------------
  // Bookkeeping
  // -------------------------------------------------------------------------

  int          errors = 0;
  int          cycle = 0;
  int          received = 0;
  int          last_seen_cycle = -1;
  logic [63:0] profile [0:PROFILE_WORDS - 1];
  logic        expect_quiet = 1'b0;

  int watchdog_limit = 2 * WATCHDOG_CYCLES;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_limit) begin
      $display("ERROR watchdog: simulation ran %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Profile words, res_last only on the last one
  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      if (expect_quiet) begin
        errors++;
        $display("ERROR res_valid while no profile is due (cycle %0d)", cycle);
      end
      if (received < PROFILE_WORDS) begin
        profile[received] = res_data;
      end
      if (res_last != (received == PROFILE_WORDS - 1)) begin
        errors++;
        $display("ERROR res_last %0d on profile word %0d", res_last, received);
      end
      if (res_last) begin
        last_seen_cycle = cycle;
      end
      received++;
    end
  end

  // scan_out is tied low
  always @(posedge clk) begin
    if (scan_out !== 12'd0) begin
      errors++;
      $display("ERROR scan_out not low");
    end
  end

  // -------------------------------------------------------------------------
  // Register access
  // -------------------------------------------------------------------------

  task automatic register_write(input logic [9:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_wr = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_wr = 1'b0;
  endtask

  task automatic register_read(input logic [9:0] address, output logic [31:0] data);
    int waited;
    @(negedge clk);
    reg_rd = 1'b1;
    reg_addr = address;
    @(negedge clk);
    reg_rd = 1'b0;
    waited = 0;
    while (!reg_rvalid && waited < 8) begin
      @(negedge clk);
      waited++;
    end
    if (!reg_rvalid) begin
      errors++;
      $display("ERROR no reg_rvalid within 8 cycles for address %03x", address);
      data = 32'hX;
    end else begin
      data = reg_rdata;
    end
  endtask

  task automatic register_expect(input logic [9:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      errors++;
      $display("ERROR %s reads %08x, expected %08x", name, value, expected);
    end
  endtask

  // An unmapped offset gives no reg_rvalid at all, so the top can report it
  task automatic register_silent(input logic [9:0] address);
    bit answered;
    @(negedge clk);
    reg_rd = 1'b1;
    reg_addr = address;
    @(negedge clk);
    reg_rd = 1'b0;
    answered = 1'b0;
    repeat (12) begin
      answered = answered | reg_rvalid;
      @(negedge clk);
    end
    if (answered) begin
      errors++;
      $display("ERROR unmapped address %03x answered", address);
    end
  endtask

  // -------------------------------------------------------------------------
  // Case files
  // -------------------------------------------------------------------------

  localparam string CASE_ROOT = "tests/cases/solver";

  string names [$];

  // Case names, separated by commas
  function automatic void split_names(input string text);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > first) begin
          names.push_back(text.substr(first, i - 1));
        end
        first = i + 1;
      end
    end
  endfunction

  // A name without a slash is a folder of CASE_ROOT
  function automatic string folder_of(input string name);
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == "/") begin
        return name;
      end
    end
    return {CASE_ROOT, "/", name};
  endfunction

  function automatic string base_name(input string folder);
    for (int i = folder.len() - 1; i >= 0; i--) begin
      if (folder[i] == "/") begin
        return folder.substr(i + 1, folder.len() - 1);
      end
    end
    return folder;
  endfunction

  logic [63:0] gather [0:GATHER_WORDS - 1];
  logic [63:0] expected [0:PROFILE_WORDS - 1];
  logic [31:0] case_loading;
  int          case_iterations;

  task automatic load_case(input string folder, output bit ok);
    int    fd;
    int    count;
    string line;
    logic [31:0] value;
    ok = 1'b1;
    for (int i = 0; i < GATHER_WORDS; i++) begin
      gather[i] = 64'hX;
    end
    for (int i = 0; i < PROFILE_WORDS; i++) begin
      expected[i] = 64'hX;
    end
    $readmemh({folder, "/gather.hex"}, gather);
    $readmemh({folder, "/expected_profile.hex"}, expected);
    if ($isunknown(gather[GATHER_WORDS - 1]) || $isunknown(expected[PROFILE_WORDS - 1])) begin
      $display("ERROR %s: gather.hex or expected_profile.hex missing or short", folder);
      ok = 1'b0;
    end
    case_loading = 32'hX;
    case_iterations = -1;
    fd = $fopen({folder, "/params.txt"}, "r");
    if (fd == 0) begin
      $display("ERROR %s: params.txt missing", folder);
      ok = 1'b0;
      return;
    end
    while (!$feof(fd)) begin
      count = $fgets(line, fd);
      if (count == 0 || line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "loading %h", value) == 1) begin
        case_loading = value;
      end else if ($sscanf(line, "iterations %d", count) == 1) begin
        case_iterations = count;
      end
    end
    $fclose(fd);
    if ($isunknown(case_loading) || case_iterations < 0) begin
      $display("ERROR %s: params.txt lacks loading or iterations", folder);
      ok = 1'b0;
    end
  endtask

  // -------------------------------------------------------------------------
  // One solve
  // -------------------------------------------------------------------------

  int gap_percent = 0;
  int ready_delay = 0;

  task automatic drive_gather();
    int sent;
    sent = 0;
    while (sent < GATHER_WORDS) begin
      @(negedge clk);
      if ($urandom_range(99) < gap_percent) begin
        col_in_valid = 1'b0;
        col_in_data = {$urandom, $urandom};
      end else begin
        col_in_valid = 1'b1;
        col_in_data = gather[sent];
        sent++;
      end
    end
    @(negedge clk);
    col_in_valid = 1'b0;
  endtask

  task automatic drive_ready(input int start_cycle);
    while (cycle < start_cycle + ready_delay) begin
      @(negedge clk);
    end
    res_ready = 1'b1;
  endtask

  task automatic run_solve(input string name, input int reset_cycle, output int cycles, output bit passed);
    int start_cycle;
    int errors_before;
    logic [31:0] status;
    errors_before = errors;
    passed = 1'b0;

    register_write(ITERATIONS, case_iterations);
    register_write(LOADING, case_loading);
    register_expect(ITERATIONS, case_iterations, "ITERATIONS");
    register_expect(LOADING, case_loading, "LOADING");

    // Hub traffic before the start is not the solver's
    for (int i = 0; i < 5; i++) begin
      @(negedge clk);
      col_in_valid = 1'b1;
      col_in_data = {$urandom, $urandom};
    end

    @(negedge clk);
    col_in_valid = 1'b0;
    res_ready = ready_delay == 0;
    received = 0;
    expect_quiet = 1'b0;
    seq_solve_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    seq_solve_start = 1'b0;
    repeat (3) @(negedge clk);

    fork
      drive_gather();
      drive_ready(start_cycle);
      begin
        // Settings written during a solve apply to the next one only
        if (reset_cycle == 0) begin
          repeat (2000) @(negedge clk);
          register_write(ITERATIONS, 32'd1);
          register_write(LOADING, 32'h4000_0000);
        end
      end
      begin
        if (reset_cycle > 0) begin
          while (cycle < start_cycle + reset_cycle) begin
            @(negedge clk);
          end
          rst_n = 1'b0;
          repeat (RESET_CYCLES) @(negedge clk);
          rst_n = 1'b1;
        end
      end
    join

    if (reset_cycle > 0) begin
      repeat (4) @(negedge clk);
      if (seq_solve_busy !== 1'b0 || res_valid !== 1'b0 || reg_rvalid !== 1'b0) begin
        errors++;
        $display("ERROR outputs not idle after a reset in mid-solve");
      end
      register_expect(ITERATIONS, 32'd32, "ITERATIONS after reset");
      register_expect(LOADING, 32'h3C23_D70A, "LOADING after reset");
      cycles = 0;
      passed = errors == errors_before;
      $display("CASE %s reset at %0d: outputs idle, settings at reset values", name, reset_cycle);
      return;
    end

    while (received < PROFILE_WORDS && cycle < start_cycle + WATCHDOG_CYCLES) begin
      @(negedge clk);
    end
    if (received < PROFILE_WORDS) begin
      errors++;
      $display("ERROR %s: %0d of %0d profile words within %0d cycles", name, received, PROFILE_WORDS,
               WATCHDOG_CYCLES);
      return;
    end
    cycles = last_seen_cycle - start_cycle + 1;

    // Busy falls right after the last word
    if (seq_solve_busy !== 1'b0) begin
      errors++;
      $display("ERROR seq_solve_busy still high after the last profile word");
    end
    expect_quiet = 1'b1;
    res_ready = 1'b0;

    for (int i = 0; i < PROFILE_WORDS; i++) begin
      if (profile[i] !== expected[i]) begin
        errors++;
        $display("ERROR %s word %0d: got %016x expected %016x", name, i, profile[i], expected[i]);
      end
    end

    // Status register against the status word
    register_read(SOLVER_STATUS, status);
    if (status !== {12'd0, expected[16][11:8], expected[16][7:0], 8'd0}) begin
      errors++;
      $display("ERROR %s SOLVER_STATUS %08x, status word %016x", name, status, expected[16]);
    end
    register_expect(ITERATIONS, 32'd1, "ITERATIONS written during the solve");
    passed = errors == errors_before;
  endtask

  // The clock gate is closed while the solver is idle, so this reset reaches
  // the gated registers only through the gate enable.
  task automatic idle_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    register_expect(SOLVER_STATUS, 32'd0, "SOLVER_STATUS after a reset while idle");
    register_expect(ITERATIONS, 32'd32, "ITERATIONS after a reset while idle");
    register_expect(LOADING, 32'h3C23_D70A, "LOADING after a reset while idle");
  endtask

  // -------------------------------------------------------------------------
  // Busy from start to the last word
  // -------------------------------------------------------------------------

  logic start_seen;
  int   start_seen_cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else if (seq_solve_start) begin
      start_seen <= 1'b1;
      start_seen_cycle <= cycle;
    end else if (start_seen && cycle >= start_seen_cycle + 2 && received < PROFILE_WORDS && !seq_solve_busy
                 && !expect_quiet) begin
      errors++;
      $display("ERROR seq_solve_busy low during a solve (cycle %0d)", cycle);
      start_seen <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Main
  // -------------------------------------------------------------------------

  initial begin
    string case_text;
    string folder;
    string name;
    real   period_ns;
    int    cycles;
    int    longest;
    int    cases;
    int    failed;
    int    reset_cycle;
    int    seed;
    bit    ok;
    bit    passed;
    bit    corrupt;

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 12'd0;
    seq_solve_start = 1'b0;
    col_in_valid = 1'b0;
    col_in_data = 64'd0;
    res_ready = 1'b0;
    reg_wr = 1'b0;
    reg_rd = 1'b0;
    reg_addr = 10'd0;
    reg_wdata = 32'd0;

    // Options: the cases, hub gaps, res_ready delay, a reset in the first
    // solve, and a flipped expected bit to see the check fail
    if (!$value$plusargs("case=%s", case_text)) begin
      $display("ERROR no +case given");
      $display("BENCH FAIL");
      $finish;
    end
    split_names(case_text);
    watchdog_limit = (names.size() + 1) * 2 * WATCHDOG_CYCLES;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period_ns = period_ns / 2.0;
    end
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("ready_delay=%d", ready_delay));
    if (!$value$plusargs("reset_cycle=%d", reset_cycle)) begin
      reset_cycle = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    corrupt = $test$plusargs("corrupt");

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Reset values
    register_expect(SOLVER_INFO, 32'd2, "SOLVER_INFO");
    register_expect(SOLVER_STATUS, 32'd0, "SOLVER_STATUS");
    register_expect(ITERATIONS, 32'd32, "ITERATIONS");
    register_expect(LOADING, 32'h3C23_D70A, "LOADING");

    // Unmapped offsets of the window and addresses beside it
    register_silent(10'h204);
    register_silent(10'h207);
    register_silent(10'h21F);
    register_silent(10'h220);
    register_silent(10'h1FF);
    register_write(10'h206, 32'd5);
    register_write(10'h222, 32'd7);
    register_write(10'h223, 32'h4000_0000);
    register_silent(10'h206);
    register_expect(ITERATIONS, 32'd32, "ITERATIONS after writes to unmapped offsets");
    register_expect(LOADING, 32'h3C23_D70A, "LOADING after writes to unmapped offsets");

    cases = 0;
    failed = 0;
    longest = 0;
    foreach (names[index]) begin
      folder = folder_of(names[index]);
      name = base_name(folder);
      load_case(folder, ok);
      if (!ok) begin
        errors++;
        failed++;
        continue;
      end
      if (corrupt && cases == 0) begin
        expected[3][0] = ~expected[3][0];
      end
      if (reset_cycle > 0 && cases == 0) begin
        run_solve(name, reset_cycle, cycles, passed);
        if (!passed) begin
          failed++;
        end
        load_case(folder, ok);
      end
      run_solve(name, 0, cycles, passed);
      cases++;
      if (!passed) begin
        failed++;
      end
      if (expected[16][7:0] == 8'd32 && cycles > longest) begin
        longest = cycles;
      end
      $display("CASE %-22s reason %0d iterations %2d exponent %2d cycles %5d %s", name, expected[16][11:8],
               expected[16][7:0], expected[16][23:16], cycles, passed ? "PASS" : "FAIL");
    end

    if (cases == 0) begin
      $display("ERROR no case was run");
      errors++;
    end else begin
      idle_reset();
      folder = folder_of(names[0]);
      name = base_name(folder);
      load_case(folder, ok);
      run_solve(name, 0, cycles, passed);
      if (!passed) begin
        failed++;
      end
      $display("CASE %-22s again after a reset while idle %s", name, passed ? "PASS" : "FAIL");
    end
    if (longest > 0) begin
      $display("FIGURE solve_cycles %0d", longest);
    end
    $display("%0d passed, %0d failed", cases - failed, failed);
    if (errors == 0 && failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
