# ===========================================================================
# rtl.patch  Final revision: per-step dispersion offsets and weights
# ===========================================================================
--- a/rtl/tile/ppe_tile.sv
+++ b/rtl/tile/ppe_tile.sv
@@ -129,29 +129,34 @@
   // Register window
   // ---------------------------------------------------------------------------
 
-  logic [31:0] disp_coeff;
-  logic [31:0] tile_status;
-  logic        fft_running;
-  logic        fft_done;
-  logic        gather_active;
-  logic [3:0]  step;
+  logic [31:0]  disp_coeff;
+  logic [255:0] disp_offsets;
+  logic [87:0]  nl_weights;
+  logic [31:0]  tile_status;
+  logic         fft_running;
+  logic         fft_done;
+  logic         gather_active;
+  logic [3:0]   step;
 
   assign tile_status = {24'd0, step, 1'b0, gather_active, acc_active, fft_running};
 
   ppe_tile_registers #(
     .LANES (LANES)
   ) u_registers (
-    .clk        (clk),
-    .rst_n      (reset_n),
-    .tile_index (seq_tile_index),
-    .write      (register_write),
-    .read       (register_read),
-    .address    (register_address),
-    .write_data (register_write_data),
-    .status     (tile_status),
-    .disp_coeff (disp_coeff),
-    .read_valid (reg_rvalid),
-    .read_data  (reg_rdata)
+    .clk          (clk),
+    .rst_n        (reset_n),
+    .scan_en      (scan_en),
+    .tile_index   (seq_tile_index),
+    .write        (register_write),
+    .read         (register_read),
+    .address      (register_address),
+    .write_data   (register_write_data),
+    .status       (tile_status),
+    .disp_coeff   (disp_coeff),
+    .disp_offsets (disp_offsets),
+    .nl_weights   (nl_weights),
+    .read_valid   (reg_rvalid),
+    .read_data    (reg_rdata)
   );
 
   // First-block flag of the running block
@@ -176,6 +181,7 @@
   logic        load_request;
   logic        error_pass;
   logic [31:0] step_coeff;
+  logic [10:0] step_weight;
   logic [2:0]  fft_column;
   logic [63:0] fft_bank0_read_data;
   logic [63:0] fft_bank1_read_data;
@@ -196,6 +202,8 @@
     .tile_index    (seq_tile_index),
     .block_start   (block_start),
     .disp_coeff    (disp_coeff),
+    .disp_offsets  (disp_offsets),
+    .nl_weights    (nl_weights),
     .acc_start     (acc_start),
     .beat_valid    (beat_valid),
     .beat_index    (beat_index),
@@ -207,6 +215,7 @@
     .load_request  (load_request),
     .error_pass    (error_pass),
     .step_coeff    (step_coeff),
+    .step_weight   (step_weight),
     .column        (fft_column),
     .step          (step),
     .running       (fft_running),
@@ -220,6 +229,7 @@
     .bank0_read_data      (fft_bank0_read_data),
     .bank1_read_data      (fft_bank1_read_data),
     .step_coeff           (step_coeff),
+    .step_weight          (step_weight),
     .column               (fft_column),
     .beat_valid           (beat_valid),
     .beat_index           (beat_index),
--- a/rtl/tile/ppe_tile_fft_datapath.sv
+++ b/rtl/tile/ppe_tile_fft_datapath.sv
@@ -11,6 +11,7 @@
   input  logic [63:0]  bank0_read_data,
   input  logic [63:0]  bank1_read_data,
   input  logic [31:0]  step_coeff,
+  input  logic [10:0]  step_weight,
   input  logic [2:0]   column,
   input  logic         beat_valid,
   input  logic [5:0]   beat_index,
@@ -29,7 +30,7 @@
   output logic         busy
 );
 
-  localparam int DEPTH = 15;
+  localparam int DEPTH = 17;
 
   localparam logic [1:0] MODE_ROTATE = 2'd0;
   localparam logic [1:0] MODE_POWER  = 2'd1;
@@ -100,7 +101,8 @@
   // ---------------------------------------------------------------------------
 
   // Rotation stages feed operands 1 and 3 to the unit, stage 3 also operand 0.
-  // The Kerr stage feeds all four twice, first for the power, then to scale.
+  // The Kerr stage feeds all four twice, first for the power, then to scale,
+  // with two cycles between for the weight.
   always_comb begin
     unit_operand = 2'd0;
     unit_mode    = MODE_ROTATE;
@@ -120,13 +122,13 @@
       unit_operand = kind_is(stage[5], KIND_KERR) ? 2'd1 :
                      kind_is(stage[6], KIND_KERR) ? 2'd2 :
                      kind_is(stage[7], KIND_KERR) ? 2'd3 : 2'd0;
-    end else if (kind_is(stage[8], KIND_KERR) || kind_is(stage[9], KIND_KERR) ||
-                 kind_is(stage[10], KIND_KERR) || kind_is(stage[11], KIND_KERR)) begin
+    end else if (kind_is(stage[10], KIND_KERR) || kind_is(stage[11], KIND_KERR) ||
+                 kind_is(stage[12], KIND_KERR) || kind_is(stage[13], KIND_KERR)) begin
       unit_mode    = MODE_SCALE;
       unit_inverse = 1'b1;
-      unit_operand = kind_is(stage[9], KIND_KERR) ? 2'd1 :
-                     kind_is(stage[10], KIND_KERR) ? 2'd2 :
-                     kind_is(stage[11], KIND_KERR) ? 2'd3 : 2'd0;
+      unit_operand = kind_is(stage[11], KIND_KERR) ? 2'd1 :
+                     kind_is(stage[12], KIND_KERR) ? 2'd2 :
+                     kind_is(stage[13], KIND_KERR) ? 2'd3 : 2'd0;
     end
   end
 
@@ -222,6 +224,7 @@
   logic [1:0]         unit_mode_sum;
   logic [63:0]        unit_selected;
   logic [63:0]        unit_result;
+  logic [15:0]        weighted_power;
 
   always_comb begin
     case (unit_operand)
@@ -233,8 +236,8 @@
 
   // Multiplier inputs by mode
   // Power mode: with cosine b and sine a the imaginary part is a^2 + b^2.
-  // Scale mode takes the operand's power from the result register, where it
-  // arrives in the cycle that the operand is selected again.
+  // Scale mode takes the operand's weighted power, which arrives in the
+  // cycle that the operand is selected again.
   always_ff @(posedge clk) begin
     unit_sample <= unit_selected;
     case (unit_mode)
@@ -245,9 +248,9 @@
         y_sin <= 17'(signed'(unit_selected[47:32]));
       end
       MODE_SCALE: begin
-        x_cos <= signed'(unit_result[16:0]);
+        x_cos <= signed'({1'b0, weighted_power});
         x_sin <= 17'sd0;
-        y_cos <= signed'(unit_result[16:0]);
+        y_cos <= signed'({1'b0, weighted_power});
         y_sin <= 17'sd0;
       end
       default: begin
@@ -371,6 +374,24 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Nonlinear weight
+  // ---------------------------------------------------------------------------
+
+  // The power of operand m is in the result register while stage 8 + m
+  // holds the Kerr butterfly. Only bits 9 and up of the product are kept,
+  // since the weight has 10 fraction bits. A weight of at most 1.0 keeps
+  // the rounded result within 16 bits.
+  logic [16:0] weight_product;
+
+  always_ff @(posedge clk) begin
+    weight_product <= 17'((27'(unit_result[15:0]) * 27'(step_weight)) >> 9);
+  end
+
+  always_ff @(posedge clk) begin
+    weighted_power <= 16'((weight_product + 17'd1) >> 1);
+  end
+
+  // ---------------------------------------------------------------------------
   // Half unit: operand 2, one polarization a cycle
   // ---------------------------------------------------------------------------
 
@@ -493,19 +514,19 @@
     end else if (kind_is(stage[10], KIND_DISPERSION)) begin
       even_write   = written(stage[10]);
       even_owner   = stage[10];
-    end else if (kind_is(stage[12], KIND_KERR)) begin
-      even_write   = 1'b1;
-      even_owner   = stage[12];
-    end else if (kind_is(stage[13], KIND_KERR)) begin
-      odd_write    = 1'b1;
-      odd_owner    = stage[13];
     end else if (kind_is(stage[14], KIND_KERR)) begin
       even_write   = 1'b1;
       even_owner   = stage[14];
-      even_operand = 2'd2;
     end else if (kind_is(stage[15], KIND_KERR)) begin
       odd_write    = 1'b1;
       odd_owner    = stage[15];
+    end else if (kind_is(stage[16], KIND_KERR)) begin
+      even_write   = 1'b1;
+      even_owner   = stage[16];
+      even_operand = 2'd2;
+    end else if (kind_is(stage[17], KIND_KERR)) begin
+      odd_write    = 1'b1;
+      odd_owner    = stage[17];
       odd_operand  = 2'd3;
     end
   end
--- a/rtl/tile/ppe_tile_fft_sequencer.sv
+++ b/rtl/tile/ppe_tile_fft_sequencer.sv
@@ -5,26 +5,29 @@
 module ppe_tile_fft_sequencer
   import ppe_tile_pkg::*;
 (
-  input  logic        clk,
-  input  logic        rst_n,
-  input  logic [1:0]  tile_index,
-  input  logic        block_start,
-  input  logic [31:0] disp_coeff,
-  input  logic        acc_start,
-  input  logic        beat_valid,
-  input  logic [5:0]  beat_index,
-  output butterfly_t  issue,
-  output logic        read0_enable,
-  output logic [6:0]  read0_address,
-  output logic        read1_enable,
-  output logic [6:0]  read1_address,
-  output logic        load_request,
-  output logic        error_pass,
-  output logic [31:0] step_coeff,
-  output logic [2:0]  column,
-  output logic [3:0]  step,
-  output logic        running,
-  output logic        done
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic [1:0]   tile_index,
+  input  logic         block_start,
+  input  logic [31:0]  disp_coeff,
+  input  logic [255:0] disp_offsets,
+  input  logic [87:0]  nl_weights,
+  input  logic         acc_start,
+  input  logic         beat_valid,
+  input  logic [5:0]   beat_index,
+  output butterfly_t   issue,
+  output logic         read0_enable,
+  output logic [6:0]   read0_address,
+  output logic         read1_enable,
+  output logic [6:0]   read1_address,
+  output logic         load_request,
+  output logic         error_pass,
+  output logic [31:0]  step_coeff,
+  output logic [10:0]  step_weight,
+  output logic [2:0]   column,
+  output logic [3:0]   step,
+  output logic         running,
+  output logic         done
 );
 
   // Load request point: butterfly 50 of stage 3 of the column pass. Loads
@@ -33,6 +36,7 @@
   localparam logic [4:0] DRAIN_CYCLES  = 5'd16;
 
   logic [31:0] coeff;
+  logic [31:0] step_base;
   logic [3:0]  load_step;
   logic        load_waiting;
   logic        load_complete;
@@ -40,8 +44,8 @@
   logic [1:0]  pass;
   logic [1:0]  stage;
   logic [5:0]  index;
-  logic [2:0]  phase;
-  logic [2:0]  period_last;
+  logic [3:0]  phase;
+  logic [3:0]  period_last;
   logic [1:0]  kind;
   logic        draining;
   logic [4:0]  drain_count;
@@ -57,26 +61,26 @@
 
   always_comb begin
     kind        = KIND_TWIDDLE;
-    period_last = 3'd1;
+    period_last = 4'd1;
     if (stage == 2'd3) begin
       case (pass)
         PASS_DECIDED, PASS_COLUMN: begin
           kind        = KIND_DISPERSION;
-          period_last = 3'd2;
+          period_last = 4'd2;
         end
         PASS_KERR: begin
           kind        = KIND_KERR;
-          period_last = 3'd7;
+          period_last = 4'd9;
         end
         default: begin
           kind        = KIND_TWIDDLE;
-          period_last = 3'd1;
+          period_last = 4'd1;
         end
       endcase
     end
   end
 
-  assign current.valid = issuing && (phase == 3'd0);
+  assign current.valid = issuing && (phase == 4'd0);
   assign current.kind  = kind;
   assign current.pass  = pass;
   assign current.stage = stage;
@@ -84,7 +88,7 @@
 
   assign pass_end    = issuing && (phase == period_last) && (stage == 2'd3) && (index == 6'd63);
   assign request_now = issuing && (pass == PASS_COLUMN) && (stage == 2'd3) &&
-                       (index == REQUEST_INDEX) && (phase == 3'd0);
+                       (index == REQUEST_INDEX) && (phase == 4'd0);
   assign issue_start = running && load_complete && !issuing && !draining;
 
   // ---------------------------------------------------------------------------
@@ -142,14 +146,27 @@
     end
   end
 
-  // Block coefficient and step coefficient D (8 t + j)
+  // Block coefficient and D (8 t + j) of the step being loaded
   always_ff @(posedge clk) begin
     if (block_start && !running && !done) begin
-      coeff      <= disp_coeff;
-      step_coeff <= ((tile_index[1] ? disp_coeff << 1 : 32'd0) +
-                     (tile_index[0] ? disp_coeff : 32'd0)) << 3;
-    end else if (issue_start && (load_step != 4'd0) && (load_step != 4'd8)) begin
-      step_coeff <= step_coeff + coeff;
+      coeff     <= disp_coeff;
+      step_base <= ((tile_index[1] ? disp_coeff << 1 : 32'd0) +
+                    (tile_index[0] ? disp_coeff : 32'd0)) << 3;
+    end else if (request_now) begin
+      step_base <= step_base + coeff;
+    end
+  end
+
+  // Table entries of the step, taken as it starts: step 0 at the block
+  // start, when TILE_STATUS shows it, and the later steps as they issue
+  always_ff @(posedge clk) begin
+    if (block_start && !running && !done) begin
+      step_coeff  <= (((tile_index[1] ? disp_coeff << 1 : 32'd0) +
+                       (tile_index[0] ? disp_coeff : 32'd0)) << 3) + disp_offsets[31:0];
+      step_weight <= nl_weights[10:0];
+    end else if (issue_start && (load_step != 4'd0)) begin
+      step_coeff  <= step_base + disp_offsets[32*load_step[2:0] +: 32];
+      step_weight <= nl_weights[11*load_step[2:0] +: 11];
     end
   end
 
@@ -170,16 +187,16 @@
       pass    <= PASS_DECIDED;
       stage   <= 2'd0;
       index   <= 6'd0;
-      phase   <= 3'd0;
+      phase   <= 4'd0;
     end else if (issue_start) begin
       issuing <= 1'b1;
       pass    <= (load_step == 4'd8) ? PASS_ERROR : PASS_DECIDED;
       stage   <= 2'd0;
       index   <= 6'd0;
-      phase   <= 3'd0;
+      phase   <= 4'd0;
     end else if (issuing) begin
       if (phase == period_last) begin
-        phase <= 3'd0;
+        phase <= 4'd0;
         index <= index + 6'd1;
         if (index == 6'd63) begin
           stage <= stage + 2'd1;
@@ -192,7 +209,7 @@
           end
         end
       end else begin
-        phase <= phase + 3'd1;
+        phase <= phase + 4'd1;
       end
     end
   end
@@ -217,8 +234,8 @@
       read1_enable <= 1'b0;
     end else begin
       issue        <= current;
-      read0_enable <= issuing && (phase <= 3'd1);
-      read1_enable <= issuing && (phase <= 3'd1);
+      read0_enable <= issuing && (phase <= 4'd1);
+      read1_enable <= issuing && (phase <= 4'd1);
     end
   end
 
--- a/rtl/tile/ppe_tile_pkg.sv
+++ b/rtl/tile/ppe_tile_pkg.sv
@@ -12,7 +12,7 @@
   localparam logic [1:0] KIND_TWIDDLE    = 2'd0;
   // Stage 3 with the dispersion rotation, every 3 cycles
   localparam logic [1:0] KIND_DISPERSION = 2'd1;
-  // Stage 3 with the Kerr term, every 8 cycles
+  // Stage 3 with the Kerr term, every 10 cycles
   localparam logic [1:0] KIND_KERR       = 2'd2;
 
   // Passes
--- a/rtl/tile/ppe_tile_registers.sv
+++ b/rtl/tile/ppe_tile_registers.sv
@@ -5,23 +5,31 @@
 module ppe_tile_registers #(
   parameter int LANES = 4
 ) (
-  input  logic        clk,
-  input  logic        rst_n,
-  input  logic [1:0]  tile_index,
-  input  logic        write,
-  input  logic        read,
-  input  logic [9:0]  address,
-  input  logic [31:0] write_data,
-  input  logic [31:0] status,
-  output logic [31:0] disp_coeff,
-  output logic        read_valid,
-  output logic [31:0] read_data
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic         scan_en,
+  input  logic [1:0]   tile_index,
+  input  logic         write,
+  input  logic         read,
+  input  logic [9:0]   address,
+  input  logic [31:0]  write_data,
+  input  logic [31:0]  status,
+  output logic [31:0]  disp_coeff,
+  output logic [255:0] disp_offsets,
+  output logic [87:0]  nl_weights,
+  output logic         read_valid,
+  output logic [31:0]  read_data
 );
 
   localparam logic [4:0] OFFSET_INFO   = 5'h00;
   localparam logic [4:0] OFFSET_STATUS = 5'h01;
   localparam logic [4:0] OFFSET_DISP   = 5'h02;
 
+  // Step tables at 0x08 + j and 0x10 + j
+  localparam logic [1:0]  TABLE_OFFSETS = 2'b01;
+  localparam logic [1:0]  TABLE_WEIGHTS = 2'b10;
+  localparam logic [10:0] WEIGHT_ONE    = 11'h400;
+
   // Window at 0x0100 + 0x20 t
   logic window;
 
@@ -35,6 +43,52 @@
     end
   end
 
+  // A weight above 1.0 is taken as 1.0
+  logic [10:0] weight_limited;
+
+  assign weight_limited = (write_data > 32'(WEIGHT_ONE)) ? WEIGHT_ONE : write_data[10:0];
+
+  // Each table register has its own clock gate in place of a load
+  // multiplexer. The gate opens for the write and for the reset.
+  for (genvar entry = 0; entry < 8; entry++) begin : g_step_table
+    logic        entry_write;
+    logic        offset_enable;
+    logic        weight_enable;
+    logic        offset_clk;
+    logic        weight_clk;
+    logic [31:0] dispersion_offset;
+    logic [10:0] weight;
+
+    assign entry_write   = write && window && (address[2:0] == 3'(entry));
+    assign offset_enable = !rst_n || (entry_write && (address[4:3] == TABLE_OFFSETS));
+    assign weight_enable = !rst_n || (entry_write && (address[4:3] == TABLE_WEIGHTS));
+
+    ppe_clock_gate u_offset_gate (
+      .clk       (clk),
+      .enable    (offset_enable),
+      .scan_en   (scan_en),
+      .gated_clk (offset_clk)
+    );
+
+    ppe_clock_gate u_weight_gate (
+      .clk       (clk),
+      .enable    (weight_enable),
+      .scan_en   (scan_en),
+      .gated_clk (weight_clk)
+    );
+
+    always_ff @(posedge offset_clk) begin
+      dispersion_offset <= rst_n ? write_data : 32'd0;
+    end
+
+    always_ff @(posedge weight_clk) begin
+      weight <= rst_n ? weight_limited : WEIGHT_ONE;
+    end
+
+    assign disp_offsets[32*entry +: 32] = dispersion_offset;
+    assign nl_weights[11*entry +: 11]   = weight;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_valid <= 1'b0;
@@ -46,7 +100,7 @@
         case (address[4:0])
           OFFSET_INFO: begin
             read_valid <= 1'b1;
-            read_data  <= {21'd0, 3'(LANES), 6'd0, tile_index};
+            read_data  <= {19'd0, 1'b1, 1'b0, 3'(LANES), 6'd0, tile_index};
           end
           OFFSET_STATUS: begin
             read_valid <= 1'b1;
@@ -57,7 +111,13 @@
             read_data  <= disp_coeff;
           end
           default: begin
-            read_valid <= 1'b0;
+            if (address[4:3] == TABLE_OFFSETS) begin
+              read_valid <= 1'b1;
+              read_data  <= disp_offsets[32*address[2:0] +: 32];
+            end else if (address[4:3] == TABLE_WEIGHTS) begin
+              read_valid <= 1'b1;
+              read_data  <= {21'd0, nl_weights[11*address[2:0] +: 11]};
+            end
           end
         endcase
       end
