// ===========================================================================
// ppe_request_engine.sv  Execution of READ and WRITE packets
// ===========================================================================

module ppe_request_engine (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [5:0]  node_id,

  input  logic        packet_start,
  input  logic        packet_word,
  input  logic [63:0] packet_data,
  input  logic        packet_last,
  output logic        engine_idle,

  output logic        response_valid,
  output logic [63:0] response_data,
  output logic        response_last,
  input  logic        response_take,

  output logic        local_write,
  output logic [3:0]  local_address,
  output logic [31:0] local_write_data,
  input  logic [31:0] local_read_data,

  output logic        reg_wr,
  output logic        reg_rd,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_rvalid,
  input  logic [31:0] reg_rdata
);

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_COLLECT = 3'd1;
  localparam logic [2:0] STATE_CHECK   = 3'd2;
  localparam logic [2:0] STATE_LOCAL   = 3'd3;
  localparam logic [2:0] STATE_PROBE   = 3'd4;
  localparam logic [2:0] STATE_WRITE   = 3'd5;
  localparam logic [2:0] STATE_RESPOND = 3'd6;

  localparam logic [3:0] OPCODE_WRITE     = 4'h1;
  localparam logic [3:0] OPCODE_READ      = 4'h2;
  localparam logic [3:0] OPCODE_READ_RESP = 4'h8;
  localparam logic [3:0] OPCODE_ERROR     = 4'hA;

  localparam logic [2:0] ERROR_NONE    = 3'd0;
  localparam logic [2:0] ERROR_OPCODE  = 3'd1;
  localparam logic [2:0] ERROR_COUNT   = 3'd2;
  localparam logic [2:0] ERROR_LENGTH  = 3'd3;
  localparam logic [2:0] ERROR_PAYLOAD = 3'd4;
  localparam logic [2:0] ERROR_ADDRESS = 3'd5;

  // A partition answers within 8 cycles, and 12 also covers the registers on both sides
  localparam logic [3:0] ANSWER_TIMEOUT = 4'd12;

  logic [2:0]  state;
  logic [5:0]  request_src;
  logic [3:0]  request_opcode;
  logic [7:0]  request_tag;
  logic [7:0]  request_count;
  logic [15:0] request_addr;
  logic [4:0]  data_words;
  logic        abort_seen;
  logic [2:0]  error_code;
  logic [3:0]  access_index;
  logic [9:0]  access_address;
  logic        issue_done;
  logic [4:0]  answer_count;
  logic [3:0]  wait_count;
  logic [4:0]  response_index;
  logic        answer_valid;
  logic [31:0] answer_data;
  logic [15:0][31:0] buffer_words;

  logic        abort_word;
  logic        opcode_write;
  logic        opcode_read;
  logic        count_valid;
  logic [16:0] range_last;
  logic        local_range;
  logic        partition_range;
  logic [2:0]  check_code;
  logic [4:0]  count_words;
  logic        last_access;
  logic        answers_complete;
  logic [4:0]  response_length;
  logic [63:0] response_header;
  logic [3:0]  buffer_read_index;
  logic [31:0] buffer_read_data;
  logic        buffer_write;
  logic [3:0]  buffer_write_index;
  logic [31:0] buffer_write_data;
  logic [15:0] buffer_clock;

  // The word that closes a packet cut by a reset upstream
  assign abort_word = (packet_data[63:58] == 6'h3F) & (packet_data[51:48] == 4'hF) & (packet_data[47:32] == 16'h0000)
                    & (packet_data[31:16] == 16'hDEAD) & (packet_data[15:0] == 16'h0000);

  // Packet checks
  assign opcode_write    = (request_opcode == OPCODE_WRITE);
  assign opcode_read     = (request_opcode == OPCODE_READ);
  assign count_valid     = (request_count != 8'd0) & (request_count <= 8'd16);
  assign count_words     = request_count[4:0];
  assign range_last      = {1'b0, request_addr} + {9'd0, request_count} - 17'd1;
  assign local_range     = (range_last <= 17'h00009);
  assign partition_range = (request_addr >= 16'h0100) & (range_last <= 17'h003FF);

  always_comb begin
    if (!opcode_write & !opcode_read) begin
      check_code = ERROR_OPCODE;
    end else if (!count_valid) begin
      check_code = ERROR_COUNT;
    end else if (opcode_write & (data_words != count_words)) begin
      check_code = ERROR_LENGTH;
    end else if (opcode_read & (data_words != 5'd0)) begin
      check_code = ERROR_PAYLOAD;
    end else if (!local_range & !partition_range) begin
      check_code = ERROR_ADDRESS;
    end else begin
      check_code = ERROR_NONE;
    end
  end

  assign last_access      = ({1'b0, access_index} == count_words - 5'd1);
  assign answers_complete = (answer_count == count_words);

  // Answers from the partitions, ORed at the top
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_valid <= 1'b0;
      answer_data  <= 32'd0;
    end else begin
      answer_valid <= reg_rvalid;
      answer_data  <= reg_rdata;
    end
  end

  // Request sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state          <= STATE_IDLE;
      request_src    <= 6'd0;
      request_opcode <= 4'd0;
      request_tag    <= 8'd0;
      request_count  <= 8'd0;
      request_addr   <= 16'd0;
      data_words     <= 5'd0;
      abort_seen     <= 1'b0;
      error_code     <= ERROR_NONE;
      access_index   <= 4'd0;
      access_address <= 10'd0;
      issue_done     <= 1'b0;
      answer_count   <= 5'd0;
      wait_count     <= 4'd0;
      response_index <= 5'd0;
      reg_wr         <= 1'b0;
      reg_rd         <= 1'b0;
      reg_addr       <= 10'd0;
      reg_wdata      <= 32'd0;
    end else begin
      reg_wr <= 1'b0;
      reg_rd <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (packet_start) begin
            request_src    <= packet_data[57:52];
            request_opcode <= packet_data[51:48];
            request_tag    <= packet_data[47:40];
            request_count  <= packet_data[39:32];
            request_addr   <= packet_data[15:0];
            data_words     <= 5'd0;
            abort_seen     <= packet_last & abort_word;
            state          <= packet_last ? STATE_CHECK : STATE_COLLECT;
          end
        end

        STATE_COLLECT: begin
          if (packet_word) begin
            if (data_words != 5'd17) begin
              data_words <= data_words + 5'd1;
            end
            if (packet_last) begin
              abort_seen <= abort_word;
              state      <= STATE_CHECK;
            end
          end
        end

        STATE_CHECK: begin
          error_code     <= check_code;
          access_index   <= 4'd0;
          access_address <= request_addr[9:0];
          issue_done     <= 1'b0;
          answer_count   <= 5'd0;
          wait_count     <= 4'd0;
          response_index <= 5'd0;
          if (abort_seen) begin
            state <= STATE_IDLE;
          end else if (check_code != ERROR_NONE) begin
            state <= STATE_RESPOND;
          end else if (local_range) begin
            state <= STATE_LOCAL;
          end else begin
            state <= STATE_PROBE;
          end
        end

        STATE_LOCAL: begin
          access_index   <= access_index + 4'd1;
          access_address <= access_address + 10'd1;
          if (last_access) begin
            state <= opcode_read ? STATE_RESPOND : STATE_IDLE;
          end
        end

        // Every address is read first, so an unmapped one fails the whole
        // packet before any register is written
        STATE_PROBE: begin
          if (!issue_done) begin
            reg_rd         <= 1'b1;
            reg_addr       <= access_address;
            access_index   <= access_index + 4'd1;
            access_address <= access_address + 10'd1;
            issue_done     <= last_access;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
          if (answer_valid & !answers_complete) begin
            answer_count <= answer_count + 5'd1;
          end
          if (answers_complete) begin
            access_index   <= 4'd0;
            access_address <= request_addr[9:0];
            state          <= opcode_read ? STATE_RESPOND : STATE_WRITE;
          end else if (issue_done & (wait_count == ANSWER_TIMEOUT)) begin
            error_code <= ERROR_ADDRESS;
            state      <= STATE_RESPOND;
          end
        end

        STATE_WRITE: begin
          reg_wr         <= 1'b1;
          reg_addr       <= access_address;
          reg_wdata      <= buffer_read_data;
          access_index   <= access_index + 4'd1;
          access_address <= access_address + 10'd1;
          if (last_access) begin
            state <= STATE_IDLE;
          end
        end

        STATE_RESPOND: begin
          if (response_take) begin
            response_index <= response_index + 5'd1;
            if (response_last) begin
              state <= STATE_IDLE;
            end
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign engine_idle = (state == STATE_IDLE);

  // Own registers, one access a cycle
  assign local_write      = (state == STATE_LOCAL) & opcode_write;
  assign local_address    = access_address[3:0];
  assign local_write_data = buffer_read_data;

  // Data buffer with one clock gate a word
  always_comb begin
    buffer_write       = 1'b0;
    buffer_write_index = access_index;
    buffer_write_data  = local_read_data;
    case (state)
      STATE_COLLECT: begin
        buffer_write       = packet_word & (data_words < 5'd16);
        buffer_write_index = data_words[3:0];
        buffer_write_data  = packet_data[31:0];
      end
      STATE_LOCAL: begin
        buffer_write = opcode_read;
      end
      STATE_PROBE: begin
        buffer_write       = opcode_read & answer_valid & !answers_complete;
        buffer_write_index = answer_count[3:0];
        buffer_write_data  = answer_data;
      end
      default: begin
      end
    endcase
  end

  for (genvar i = 0; i < 16; i++) begin : g_buffer_word
    ppe_clock_gate u_word_gate (
      .clk       (clk),
      .enable    ((buffer_write & (buffer_write_index == 4'(i))) | ~reset_n),
      .scan_en   (scan_en),
      .gated_clk (buffer_clock[i])
    );

    logic [31:0] stored_word;

    always_ff @(posedge buffer_clock[i]) begin
      stored_word <= buffer_write_data;
    end

    assign buffer_words[i] = stored_word;
  end

  assign buffer_read_index = (state == STATE_RESPOND) ? response_index[3:0] - 4'd1 : access_index;
  assign buffer_read_data  = buffer_words[buffer_read_index];

  // READ_RESP or ERROR packet
  assign response_length = (error_code == ERROR_NONE) ? count_words : 5'd0;
  assign response_header = {request_src, node_id, (error_code == ERROR_NONE) ? OPCODE_READ_RESP : OPCODE_ERROR,
                            request_tag, request_count, 13'd0, error_code, request_addr};
  assign response_valid  = (state == STATE_RESPOND);
  assign response_last   = (response_index == response_length);
  assign response_data   = (response_index == 5'd0) ? response_header : {32'd0, buffer_read_data};

endmodule
