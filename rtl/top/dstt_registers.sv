// Core register file

module dstt_registers
  import dstt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Accesses from the APB bridge
  input  logic                  req_valid,
  input  logic                  req_write,
  input  logic [11:2]           req_addr,
  input  logic [31:0]           req_wdata,
  output logic                  resp_valid,
  output logic [31:0]           resp_rdata,

  // Ingress counter events
  input  logic                  count_frame,
  input  logic [1:0]            count_unmatched,
  input  logic                  count_length,
  input  logic                  count_trailer,

  output logic [31:0]           time_step,

  // Access shared by the stream table and the time translator
  output logic [8:2]            access_index,
  output logic [31:0]           access_data,
  output logic                  table_write,
  input  logic [31:0]           table_rdata,

  // Time translator
  output logic                  op_offset_low,
  output logic                  op_offset_high,
  output logic                  op_deviation,
  output logic                  op_capture,
  output logic [1:0]            op_domain,
  input  logic                  op_done,
  input  logic [31:0]           domain_rdata,
  input  logic [TIME_W-1:0]     capture_time,
  input  logic [TIME_W-1:0]     capture_tsn,

  // Partition register bus
  output logic [PORTS-1:0]      cfg_valid,
  output logic                  cfg_write,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [CFG_DATA_W-1:0] cfg_wdata,
  input  logic                  cfg_rvalid,
  input  logic [CFG_DATA_W-1:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h44535454;
  localparam logic [31:0] CONFIG_VALUE = {12'd0, 4'(DOMAINS), 8'(STREAMS), 4'(PORTS), 4'(HEAPS)};

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    READ,
    WAIT_OP,
    WAIT_PORT
  } state_t;

  state_t      state;
  logic        access_write;
  logic [11:2] access_addr;

  logic [3:0]  region;
  logic        in_global;
  logic        in_domain;
  logic        in_table;
  logic        in_port;
  logic [2:0]  port_index;
  logic [5:0]  word_index;
  logic        dev_window;

  logic [31:0] frames_in;
  logic [31:0] drop_unmatched;
  logic [31:0] drop_length;
  logic [31:0] drop_trailer;
  logic [31:0] global_rdata;

  assign access_index = access_addr[8:2];

  // Decode the held address
  assign region = access_addr[11:8];
  assign in_global = region == 4'd0;
  assign in_domain = region == 4'd1;
  assign in_table = region == 4'd2 || region == 4'd3;
  assign in_port = region >= 4'd4 && region < 4'(4 + PORTS);
  assign port_index = 3'(region - 4'd4);
  assign word_index = access_addr[7:2];
  assign dev_window = word_index[5:2] == 4'd4;

  // Read the global page
  always_comb begin
    case (word_index)
      6'd0: global_rdata = ID_VALUE;
      6'd1: global_rdata = CONFIG_VALUE;
      6'd2: global_rdata = 32'd1;
      6'd3: global_rdata = time_step;
      6'd4: global_rdata = frames_in;
      6'd5: global_rdata = drop_unmatched;
      6'd6: global_rdata = drop_length;
      6'd7: global_rdata = drop_trailer;
      6'd10: global_rdata = capture_time[31:0];
      6'd11: global_rdata = capture_time[63:32];
      6'd12: global_rdata = capture_tsn[31:0];
      6'd13: global_rdata = capture_tsn[63:32];
      default: global_rdata = '0;
    endcase
  end

  // Serve one access at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      resp_valid <= 1'b0;
      table_write <= 1'b0;
      op_offset_low <= 1'b0;
      op_offset_high <= 1'b0;
      op_deviation <= 1'b0;
      op_capture <= 1'b0;
      cfg_valid <= '0;
      time_step <= TIME_STEP_RESET;
    end else begin
      resp_valid <= 1'b0;
      table_write <= 1'b0;
      op_offset_low <= 1'b0;
      op_offset_high <= 1'b0;
      op_deviation <= 1'b0;
      op_capture <= 1'b0;
      cfg_valid <= '0;
      case (state)
        IDLE: begin
          if (req_valid) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (in_port) begin
            if (access_write & dev_window) begin
              state <= IDLE;
              resp_valid <= 1'b1;
            end else begin
              state <= access_write ? IDLE : WAIT_PORT;
              resp_valid <= access_write;
              cfg_valid[port_index] <= 1'b1;
            end
          end else if (!access_write) begin
            state <= READ;
          end else if (in_global && word_index == 6'd8) begin
            state <= WAIT_OP;
            op_capture <= 1'b1;
          end else if (in_domain && word_index[3:0] <= 4'd2) begin
            state <= WAIT_OP;
            op_offset_low <= word_index[3:0] == 4'd0;
            op_offset_high <= word_index[3:0] == 4'd1;
            op_deviation <= word_index[3:0] == 4'd2;
            cfg_valid <= (word_index[3:0] == 4'd2) ? '1 : '0;
          end else begin
            state <= IDLE;
            resp_valid <= 1'b1;
            table_write <= in_table;
            if (in_global && word_index == 6'd3) begin
              time_step <= access_data;
            end
          end
        end
        READ: begin
          state <= IDLE;
          resp_valid <= 1'b1;
        end
        WAIT_OP: begin
          if (op_done) begin
            state <= IDLE;
            resp_valid <= 1'b1;
          end
        end
        default: begin
          if (cfg_rvalid) begin
            state <= IDLE;
            resp_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  // Hold the access
  always_ff @(posedge clk) begin
    if (state == IDLE && req_valid) begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_data <= req_wdata;
    end
  end

  // Set the response data
  always_ff @(posedge clk) begin
    if (state == READ) begin
      if (in_global) begin
        resp_rdata <= global_rdata;
      end else if (in_domain) begin
        resp_rdata <= domain_rdata;
      end else if (in_table) begin
        resp_rdata <= table_rdata;
      end else begin
        resp_rdata <= '0;
      end
    end else if (state == WAIT_PORT) begin
      resp_rdata <= cfg_rdata;
    end else if (state == DECODE) begin
      resp_rdata <= '0;
    end
  end

  // Drive the partition register bus; a deviation goes to every partition's copy
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      if (in_port) begin
        cfg_write <= access_write;
        cfg_addr <= word_index;
      end else begin
        cfg_write <= 1'b1;
        cfg_addr <= 6'h10 + 6'(access_addr[7:6]);
      end
      cfg_wdata <= access_data;
      op_domain <= in_domain ? access_addr[7:6] : access_data[1:0];
    end
  end

  // Count the ingress events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_in <= '0;
      drop_unmatched <= '0;
      drop_length <= '0;
      drop_trailer <= '0;
    end else begin
      frames_in <= frames_in + 32'(count_frame);
      drop_unmatched <= drop_unmatched + 32'(count_unmatched[0]) + 32'(count_unmatched[1]);
      drop_length <= drop_length + 32'(count_length);
      drop_trailer <= drop_trailer + 32'(count_trailer);
    end
  end

endmodule
