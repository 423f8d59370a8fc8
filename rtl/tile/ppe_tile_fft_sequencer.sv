// ===========================================================================
// ppe_tile_fft_sequencer.sv  FFT phase schedule, loads and butterfly issue
// ===========================================================================

module ppe_tile_fft_sequencer
  import ppe_tile_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  tile_index,
  input  logic        block_start,
  input  logic [31:0] disp_coeff,
  input  logic        acc_start,
  input  logic        beat_valid,
  input  logic [5:0]  beat_index,
  output butterfly_t  issue,
  output logic        read0_enable,
  output logic [6:0]  read0_address,
  output logic        read1_enable,
  output logic [6:0]  read1_address,
  output logic        load_request,
  output logic        error_pass,
  output logic [31:0] step_coeff,
  output logic [2:0]  column,
  output logic [3:0]  step,
  output logic        running,
  output logic        done
);

  // Load request point: butterfly 50 of stage 3 of the column pass. Loads
  // from there on overwrite only words that stage 3 has already read.
  localparam logic [5:0] REQUEST_INDEX = 6'd50;
  localparam logic [4:0] DRAIN_CYCLES  = 5'd16;

  logic [31:0] coeff;
  logic [3:0]  load_step;
  logic        load_waiting;
  logic        load_complete;
  logic        issuing;
  logic [1:0]  pass;
  logic [1:0]  stage;
  logic [5:0]  index;
  logic [2:0]  phase;
  logic [2:0]  period_last;
  logic [1:0]  kind;
  logic        draining;
  logic [4:0]  drain_count;
  logic        pass_end;
  logic        request_now;
  logic        issue_start;

  butterfly_t  current;

  // ---------------------------------------------------------------------------
  // Butterfly kind and period
  // ---------------------------------------------------------------------------

  always_comb begin
    kind        = KIND_TWIDDLE;
    period_last = 3'd1;
    if (stage == 2'd3) begin
      case (pass)
        PASS_DECIDED, PASS_COLUMN: begin
          kind        = KIND_DISPERSION;
          period_last = 3'd2;
        end
        PASS_KERR: begin
          kind        = KIND_KERR;
          period_last = 3'd7;
        end
        default: begin
          kind        = KIND_TWIDDLE;
          period_last = 3'd1;
        end
      endcase
    end
  end

  assign current.valid = issuing && (phase == 3'd0);
  assign current.kind  = kind;
  assign current.pass  = pass;
  assign current.stage = stage;
  assign current.index = index;

  assign pass_end    = issuing && (phase == period_last) && (stage == 2'd3) && (index == 6'd63);
  assign request_now = issuing && (pass == PASS_COLUMN) && (stage == 2'd3) &&
                       (index == REQUEST_INDEX) && (phase == 3'd0);
  assign issue_start = running && load_complete && !issuing && !draining;

  // ---------------------------------------------------------------------------
  // Block, step and load control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      done          <= 1'b0;
      load_request  <= 1'b0;
      load_waiting  <= 1'b0;
      load_complete <= 1'b0;
      load_step     <= 4'd0;
      step          <= 4'd0;
      draining      <= 1'b0;
      drain_count   <= 5'd0;
    end else begin
      load_request <= 1'b0;
      if (block_start && !running && !done) begin
        running      <= 1'b1;
        load_request <= 1'b1;
        load_waiting <= 1'b1;
        load_step    <= 4'd0;
        step         <= 4'd0;
      end
      if (request_now) begin
        load_request <= 1'b1;
        load_waiting <= 1'b1;
        load_step    <= step + 4'd1;
      end
      if (load_waiting && beat_valid && (beat_index == 6'd63)) begin
        load_waiting  <= 1'b0;
        load_complete <= 1'b1;
      end
      if (issue_start) begin
        load_complete <= 1'b0;
        step          <= load_step;
      end
      if (pass_end && (pass == PASS_ERROR)) begin
        draining    <= 1'b1;
        drain_count <= DRAIN_CYCLES;
      end
      if (draining) begin
        drain_count <= drain_count - 5'd1;
        if (drain_count == 5'd0) begin
          draining <= 1'b0;
          running  <= 1'b0;
          done     <= 1'b1;
        end
      end
      if (acc_start && done) begin
        done <= 1'b0;
      end
    end
  end

  // Block coefficient and step coefficient D (8 t + j)
  always_ff @(posedge clk) begin
    if (block_start && !running && !done) begin
      coeff      <= disp_coeff;
      step_coeff <= ((tile_index[1] ? disp_coeff << 1 : 32'd0) +
                     (tile_index[0] ? disp_coeff : 32'd0)) << 3;
    end else if (issue_start && (load_step != 4'd0) && (load_step != 4'd8)) begin
      step_coeff <= step_coeff + coeff;
    end
  end

  assign error_pass = (load_step == 4'd8);
  assign column     = step[2:0];

  // ---------------------------------------------------------------------------
  // Butterfly issue
  // ---------------------------------------------------------------------------

  // Stages and passes follow each other without a gap and without an
  // interlock. The butterfly order keeps every read at least ten cycles after
  // the write of its word, stage 3 running in bin order k0.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      pass    <= PASS_DECIDED;
      stage   <= 2'd0;
      index   <= 6'd0;
      phase   <= 3'd0;
    end else if (issue_start) begin
      issuing <= 1'b1;
      pass    <= (load_step == 4'd8) ? PASS_ERROR : PASS_DECIDED;
      stage   <= 2'd0;
      index   <= 6'd0;
      phase   <= 3'd0;
    end else if (issuing) begin
      if (phase == period_last) begin
        phase <= 3'd0;
        index <= index + 6'd1;
        if (index == 6'd63) begin
          stage <= stage + 2'd1;
          if (stage == 2'd3) begin
            if ((pass == PASS_COLUMN) || (pass == PASS_ERROR)) begin
              issuing <= 1'b0;
            end else begin
              pass <= pass + 2'd1;
            end
          end
        end
      end else begin
        phase <= phase + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registered read ports and descriptor
  // ---------------------------------------------------------------------------

  logic [7:0] first_word;
  logic [7:0] second_word;
  logic       bank_of_first;

  // Phase 0 reads operands 0 and 1, phase 1 operands 2 and 3
  assign first_word    = storage(current, {phase[0], 1'b0});
  assign second_word   = storage(current, {phase[0], 1'b1});
  assign bank_of_first = digit_parity(first_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue        <= '0;
      read0_enable <= 1'b0;
      read1_enable <= 1'b0;
    end else begin
      issue        <= current;
      read0_enable <= issuing && (phase <= 3'd1);
      read1_enable <= issuing && (phase <= 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    read0_address <= bank_of_first ? second_word[7:1] : first_word[7:1];
    read1_address <= bank_of_first ? first_word[7:1] : second_word[7:1];
  end

endmodule
