# ===========================================================================
# tb.patch  Final revision: step-table bench runs and TILE_INFO bit 12
# ===========================================================================
--- a/tb/ppe_top_tb.sv
+++ b/tb/ppe_top_tb.sv
@@ -38,6 +38,14 @@
 //                each read back before its estimate
 // iterations     ITERATIONS above 32 with high bits set, a limit of 1    R8
 //                written during a solve, a subnormal loading
+// fibres         final revision: a link of two fiber types with the
+//                step tables programmed, a short reset during the FFT
+//                phase, the tables read at reset and the same link
+//                giving the base profile
+// table_write    final revision: every table register written and read
+//                back, unmapped offsets, table writes during step 3 and
+//                early in step 0 of the first block of a two-block
+//                estimate
 // Every run asserts the 3-cycle tap latency and checks the ring ports
 // around resets. R10, R11, R12, R14 and R15 are for the scan, power and
 // timing runs, and R13 needs no test.
@@ -74,6 +82,10 @@
   localparam logic [15:0] TILE_INFO       = 16'h0000;
   localparam logic [15:0] TILE_STATUS     = 16'h0001;
   localparam logic [15:0] TILE_DISP       = 16'h0002;
+  localparam logic [15:0] TILE_OFFSET0    = 16'h0008;
+  localparam logic [15:0] TILE_WEIGHT0    = 16'h0010;
+  localparam logic [31:0] WEIGHT_ONE      = 32'h0000_0400;
+  localparam int          TABLE_WORDS     = 16;
   localparam logic [15:0] SOLVER_BASE     = 16'h0200;
   localparam logic [15:0] REG_SOLVER_INFO = 16'h0200;
   localparam logic [15:0] REG_SOLVER_STAT = 16'h0201;
@@ -85,6 +97,8 @@
   localparam int          SETUP_WORDS     = 10;
   localparam int          PROFILE_WORDS   = 17;
   localparam int          ERROR_LIMIT     = 30;
+  localparam string       FINAL_CASES     = "tests/cases/top_final/";
+  localparam int          STEP_ZERO_LIMIT = 90;
 
   // -------------------------------------------------------------------------
   // Clock, reset and design
@@ -230,9 +244,17 @@
       return 1;
     if (addr >= TILE_BASE && addr < TILE_BASE + 4 * TILE_STRIDE && addr[4:0] <= TILE_DISP[4:0])
       return 1;
+    if (table_register(addr))
+      return 1;
     return addr >= SOLVER_BASE && addr <= REG_LOADING;
   endfunction
 
+  // DISP_OFFSET0 to 7 and NL_WEIGHT0 to 7 of a tile window
+  function automatic bit table_register(logic [15:0] addr);
+    return addr >= TILE_BASE && addr < TILE_BASE + 4 * TILE_STRIDE &&
+           addr[4:0] >= TILE_OFFSET0[4:0] && addr[4:0] < TILE_OFFSET0[4:0] + 5'(TABLE_WORDS);
+  endfunction
+
   function automatic void model_reset();
     for (int index = 0; index < 1024; index++) begin
       model_value[index] = '0;
@@ -245,6 +267,11 @@
     for (int tile = 0; tile < 4; tile++) begin
       model_known[TILE_BASE + TILE_STRIDE * tile + TILE_STATUS] = 1'b1;
       model_known[TILE_BASE + TILE_STRIDE * tile + TILE_DISP] = 1'b1;
+      for (int entry = 0; entry < 8; entry++) begin
+        model_known[TILE_BASE + TILE_STRIDE * tile + TILE_OFFSET0 + entry] = 1'b1;
+        model_known[TILE_BASE + TILE_STRIDE * tile + TILE_WEIGHT0 + entry] = 1'b1;
+        model_value[TILE_BASE + TILE_STRIDE * tile + TILE_WEIGHT0 + entry] = WEIGHT_ONE;
+      end
     end
     for (int index = int'(REG_SOLVER_INFO); index <= int'(REG_LOADING); index++)
       model_known[index] = 1'b1;
@@ -284,6 +311,10 @@
       default:
         if (addr >= TILE_BASE && addr < TILE_BASE + 4 * TILE_STRIDE && addr[4:0] == TILE_DISP[4:0])
           model_value[addr[9:0]] = value;
+        else if (table_register(addr) && addr[4:0] >= TILE_WEIGHT0[4:0])
+          model_value[addr[9:0]] = value > WEIGHT_ONE ? WEIGHT_ONE : value;
+        else if (table_register(addr))
+          model_value[addr[9:0]] = value;
     endcase
   endfunction
 
@@ -881,13 +912,15 @@
   logic [31:0]  case_setup   [0:CASE_SLOTS * SETUP_WORDS - 1];
   logic [63:0]  case_profile [0:CASE_SLOTS * PROFILE_WORDS - 1];
   string        case_name    [0:CASE_SLOTS - 1];
+  logic [31:0]  case_tables  [0:CASE_SLOTS * 4 * TABLE_WORDS - 1];
+  logic [31:0]  table_writes [0:31];
 
   // Setup words: blocks of the estimate, DISP_COEFF of tiles 0 to 3,
   // LOADING, ITERATIONS as written, the steps that must stand out in the
   // profile, blocks stored and the stop reason.
-  task automatic load_case(input int slot, input string name);
+  task automatic load_case(input int slot, input string name, input string root = "tests/cases/top/");
     string folder;
-    folder = {"tests/cases/top/", name, "/"};
+    folder = {root, name, "/"};
     case_name[slot] = name;
     for (int index = 0; index < SETUP_WORDS; index++)
       case_setup[slot * SETUP_WORDS + index] = '0;
@@ -922,6 +955,36 @@
     ring_quiet();
   endtask
 
+  // Step tables of a final-revision case: tables.hex, 16 words a tile
+  task automatic load_tables(input int slot, input string name);
+    for (int index = 0; index < 4 * TABLE_WORDS; index++)
+      case_tables[slot * 4 * TABLE_WORDS + index] = 'x;
+    $readmemh({FINAL_CASES, name, "/tables.hex"}, case_tables, slot * 4 * TABLE_WORDS);
+    if ($isunknown(case_tables[(slot + 1) * 4 * TABLE_WORDS - 1])) begin
+      fail($sformatf("tables of case %s could not be read", name));
+      finish_run();
+    end
+  endtask
+
+  // Both tables of a tile in one packet, since they are adjacent
+  task automatic program_tables(input int slot);
+    for (int tile = 0; tile < 4; tile++) begin
+      build.push_back(header(cfg_node_id, HOST, OP_WRITE, new_tag(), 8'(TABLE_WORDS), 16'h0,
+                             TILE_BASE + TILE_STRIDE * tile + TILE_OFFSET0));
+      for (int index = 0; index < TABLE_WORDS; index++)
+        build.push_back({$urandom, case_tables[(slot * 4 + tile) * TABLE_WORDS + index]});
+      send_built();
+    end
+    ring_quiet();
+  endtask
+
+  // Every table register read, and checked against the register model
+  task automatic read_tables();
+    for (int tile = 0; tile < 4; tile++)
+      queue_read(TILE_BASE + TILE_STRIDE * tile + TILE_OFFSET0, TABLE_WORDS, new_tag());
+    ring_quiet();
+  endtask
+
   function automatic void expect_profile(int slot);
     for (int index = 0; index < PROFILE_WORDS; index++)
       profile_word.push_back(case_profile[slot * PROFILE_WORDS + index]);
@@ -2040,6 +2103,189 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // Run: fibres
+  // -------------------------------------------------------------------------
+  // The second fiber of the link starts inside tile 1. The same blocks give
+  // the right profile with the tables programmed and the base profile, with
+  // its peaks at other steps, once a reset has cleared the tables.
+  task automatic run_fibres();
+    logic [31:0] info;
+
+    load_case(0, "mixed_link", FINAL_CASES);
+    load_case(1, "mixed_base", FINAL_CASES);
+    load_tables(0, "mixed_link");
+    setup_profile_dest();
+    for (int tile = 0; tile < 4; tile++) begin
+      read_reg(TILE_BASE + TILE_STRIDE * tile + TILE_INFO, info);
+      if (!info[12] || info[1:0] != 2'(tile))
+        fail($sformatf("TILE_INFO of tile %0d is %h, expected bit 12 set", tile, info));
+    end
+    read_tables();
+
+    // Tables programmed
+    program_case(0);
+    program_tables(0);
+    read_tables();
+    enable(1'b1);
+    expect_profile(0);
+    send_case_blocks(0);
+    wait_profiles(300000);
+    check_counters(1, 0);
+
+    // Short reset during the FFT phase of the next estimate
+    queue_block(0, 0);
+    tap_drain();
+    wait_tile_state(0, 20000, 2);
+    reset_in_phase("the FFT phase with the tables programmed");
+    read_tables();
+
+    // The tables at reset give the base profile of the same blocks
+    setup_profile_dest();
+    program_case(1);
+    enable(1'b1);
+    expect_profile(1);
+    send_case_blocks(1);
+    wait_profiles(300000);
+    check_counters(1, 0);
+  endtask
+
+  // -------------------------------------------------------------------------
+  // Run: table_write
+  // -------------------------------------------------------------------------
+  task automatic run_table_write();
+    logic [31:0] value;
+    logic [15:0] unmapped [0:7];
+
+    // Every table register, while idle. Weights above 1.0 read as 1.0.
+    for (int round = 0; round < 3; round++) begin
+      for (int tile = 0; tile < 4; tile++) begin
+        build.push_back(header(cfg_node_id, HOST, OP_WRITE, new_tag(), 8'(TABLE_WORDS), 16'h0,
+                               TILE_BASE + TILE_STRIDE * tile + TILE_OFFSET0));
+        for (int index = 0; index < TABLE_WORDS; index++) begin
+          case (round)
+            0: value = index < 8 ? $urandom : $urandom_range(0, 32'h400);
+            1: value = index < 8 ? $urandom : $urandom_range(32'hFFFF_FFFF, 32'h401);
+            default: value = $urandom;
+          endcase
+          build.push_back({$urandom, value});
+        end
+        send_built();
+      end
+      read_tables();
+    end
+
+    // One entry written alone lands in its own register
+    for (int tile = 0; tile < 4; tile++)
+      for (int index = 0; index < TABLE_WORDS; index++)
+        queue_write(TILE_BASE + TILE_STRIDE * tile + TILE_OFFSET0 + 16'(index), $urandom);
+    read_tables();
+
+    // Offsets that stay unmapped in the final revision
+    unmapped = '{16'h0103, 16'h0107, 16'h0118, 16'h011F, 16'h0127, 16'h0158, 16'h0178, 16'h017F};
+    foreach (unmapped[index]) begin
+      build.push_back(header(cfg_node_id, HOST, OP_READ, new_tag(), 8'd1, 16'h0, unmapped[index]));
+      send_built();
+    end
+    build.push_back(header(cfg_node_id, HOST, OP_READ, new_tag(), 8'd2, 16'h0, 16'h0137));
+    send_built();
+    build.push_back(header(cfg_node_id, HOST, OP_WRITE, new_tag(), 8'd2, 16'h0, 16'h0157));
+    build.push_back(64'h0000_0000_0000_0123);
+    build.push_back(64'h0000_0000_0000_0456);
+    send_built();
+    build.push_back(header(cfg_node_id, HOST, OP_WRITE, new_tag(), 8'd2, 16'h0, 16'h0107));
+    build.push_back(64'h0000_0000_0000_0789);
+    build.push_back(64'h0000_0000_0000_0ABC);
+    send_built();
+    ring_quiet();
+    read_tables();
+    if (error_codes_seen != 'h20)
+      fail($sformatf("error codes seen %h, expected code 5 alone", error_codes_seen));
+
+    // Writes during step 3, then early in step 0, which has taken its
+    // entries at the block start
+    table_write_estimate("table_write", 1);
+    table_write_estimate("first_step_write", 2);
+  endtask
+
+  // Two-block estimate. The writes land while every tile runs the case's
+  // step of the first block: entries of later steps are taken in this
+  // block, the others in the next one.
+  task automatic table_write_estimate(input string name, input int estimates);
+    int          write_step;
+    int          write_count;
+    logic [31:0] value;
+    int          waited;
+    longint      landed;
+
+    load_case(0, name, FINAL_CASES);
+    load_tables(0, name);
+    for (int index = 0; index < 32; index++)
+      table_writes[index] = 'x;
+    $readmemh({FINAL_CASES, name, "/writes.hex"}, table_writes);
+    write_step = int'(table_writes[0]);
+    write_count = int'(table_writes[1]);
+    if ($isunknown(table_writes[1 + 2 * write_count]) || write_step > 7) begin
+      fail($sformatf("writes of case %s could not be read", name));
+      finish_run();
+    end
+    setup_profile_dest();
+    program_case(0);
+    program_tables(0);
+    enable(1'b1);
+    expect_profile(0);
+
+    // A read behind the write shows that ENABLE is set before the burst.
+    check_reg(REG_CTRL, 32'h1, "before the first block");
+    queue_block(0, 0);
+    tap_drain();
+
+    waited = 0;
+    forever begin
+      read_reg(TILE_BASE + TILE_STATUS, value);
+      if (value[0] && int'(value[7:4]) == write_step)
+        break;
+      if (value[0] && int'(value[7:4]) > write_step) begin
+        fail($sformatf("step %0d was not seen in the first block (status %h)", write_step, value));
+        finish_run();
+      end
+      tick(write_step == 0 ? 1 : 40);
+      waited += write_step == 0 ? 1 : 40;
+      if (waited > 40000) begin
+        fail($sformatf("step %0d was not reached (status %h)", write_step, value));
+        finish_run();
+      end
+    end
+    for (int index = 0; index < write_count; index++)
+      queue_write(16'(table_writes[2 + 2 * index]), table_writes[3 + 2 * index]);
+
+    // Reads go in packet order, so a status read after the writes shows the
+    // step that they met, and its response bounds the cycle they landed in.
+    for (int tile = 0; tile < 4; tile++) begin
+      read_reg(TILE_BASE + TILE_STRIDE * tile + TILE_STATUS, value);
+      if (tile == 0)
+        landed = cycle - tap_mark_cycle;
+      if (!value[0] || int'(value[7:4]) != write_step)
+        fail($sformatf("table writes landed after step %0d of tile %0d (status %h)", write_step, tile, value));
+    end
+    note($sformatf("%0d table writes during step %0d of the first block, landed within %0d cycles of its last beat",
+                   write_count, write_step, landed));
+
+    // Step 0 starts a few cycles after the block's last beat, and its first
+    // load ends about 99 cycles later at the earliest. Writes that land after
+    // that show nothing of when step 0 took its entries.
+    if (write_step == 0 && landed > STEP_ZERO_LIMIT)
+      fail($sformatf("step 0 writes landed up to %0d cycles after the block's last beat, limit %0d", landed,
+                     STEP_ZERO_LIMIT));
+
+    wait_buffer_free();
+    queue_block(0, 1);
+    tap_drain();
+    wait_profiles(300000);
+    read_tables();
+    check_counters(estimates, 0);
+  endtask
+
+  // -------------------------------------------------------------------------
   // Main
   // -------------------------------------------------------------------------
   initial begin
@@ -2064,7 +2310,7 @@
     ring_quiet();
 
     if (!(test_name inside {"regs", "ring_reset", "estimates", "fullscale", "capture", "reset_phases",
-                            "profile_cut", "order", "workload", "loading", "iterations"})) begin
+                            "profile_cut", "order", "workload", "loading", "iterations", "fibres", "table_write"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -2160,6 +2406,22 @@
       run_end();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "fibres") begin
+      run_fibres();
+      run_end();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "table_write") begin
+      run_table_write();
+      run_end();
+    end
+  end
 
   task automatic run_end();
     ring_quiet();
--- a/tb/unit/ppe_tile_tb.sv
+++ b/tb/unit/ppe_tile_tb.sv
@@ -416,7 +416,7 @@
 
     // Registers: information, window decode and coefficients
     for (int t = 0; t < 4; t++) begin
-      register_read(10'h100 + 10'(32 * t), t, {21'd0, 3'(LANES), 6'd0, 2'(t)}, 32'hffffffff);
+      register_read(10'h100 + 10'(32 * t), t, {19'd0, 1'b1, 1'b0, 3'(LANES), 6'd0, 2'(t)}, 32'hffffffff);
       register_write(10'h102 + 10'(32 * t), disp[t]);
     end
     for (int t = 0; t < 4; t++) begin
