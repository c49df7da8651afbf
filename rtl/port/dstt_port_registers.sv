// Port register window

module dstt_port_registers
  import dstt_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  input  logic                                cfg_valid,
  input  logic                                cfg_write,
  input  logic [CFG_ADDR_W-1:0]               cfg_addr,
  input  logic [CFG_DATA_W-1:0]               cfg_wdata,
  output logic                                cfg_rvalid,
  output logic [CFG_DATA_W-1:0]               cfg_rdata,

  input  logic [CELL_W:0]                     free_cells,
  input  logic [HEAPS-1:0][7:0]               heap_count,
  input  logic                                frame_sent,
  input  logic                                drop_no_cell,
  input  logic                                drop_heap_full,
  input  logic                                drop_stale,
  input  logic                                drop_ingress,
  input  logic                                ptp_corrected,

  output logic [31:0]                         egress_latency,
  output logic [DOMAINS-1:0][DEVIATION_W-1:0] deviation
);

  localparam logic [CFG_ADDR_W-1:0] PORT_STATUS = 6'h00;
  localparam logic [CFG_ADDR_W-1:0] EGRESS_LATENCY = 6'h01;
  localparam logic [CFG_ADDR_W-1:0] FREE_CELLS = 6'h02;
  localparam logic [CFG_ADDR_W-1:0] HEAP_COUNT = 6'h03;
  localparam logic [CFG_ADDR_W-1:0] FRAMES_OUT = 6'h04;
  localparam logic [CFG_ADDR_W-1:0] DROP_NO_CELL = 6'h05;
  localparam logic [CFG_ADDR_W-1:0] DROP_HEAP_FULL = 6'h06;
  localparam logic [CFG_ADDR_W-1:0] DROP_STALE = 6'h07;
  localparam logic [CFG_ADDR_W-1:0] DROP_INGRESS = 6'h08;
  localparam logic [CFG_ADDR_W-1:0] PTP_CORRECTED = 6'h09;
  localparam logic [CFG_ADDR_W-1:0] FREE_CELLS_MIN = 6'h0A;
  localparam logic [CFG_ADDR_W-1:0] DEV_BASE = 6'h10;

  // PORT_STATUS bit 4: the window has FREE_CELLS_MIN
  localparam logic [CFG_DATA_W-1:0] STATUS_HAS_MIN = CFG_DATA_W'(1 << 4);

  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][31:0] counter;
  logic [23:0]               heap_counts;
  logic [CFG_DATA_W-1:0]     read_value;

  // Count events, wrapping at 2^32
  assign count_event = {ptp_corrected, drop_ingress, drop_stale, drop_heap_full, drop_no_cell, frame_sent};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [31:0] value_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value_q <= '0;
      end else if (count_event[i]) begin
        value_q <= value_q + 1'b1;
      end
    end

    assign counter[i] = value_q;
  end

  // Write the egress latency from software
  logic latency_clk;
  logic latency_write;

  assign latency_write = cfg_valid & cfg_write & (cfg_addr == EGRESS_LATENCY);

  dstt_clock_gate u_latency_gate (
    .clk         (clk),
    .enable      (latency_write | ~rst_n),
    .test_enable (test_mode),
    .clk_gated   (latency_clk)
  );

  always_ff @(posedge latency_clk) begin
    if (!rst_n) begin
      egress_latency <= '0;
    end else begin
      egress_latency <= cfg_wdata;
    end
  end

  // Write the deviation copies from the top's broadcast
  for (genvar d = 0; d < DOMAINS; d++) begin : g_deviation
    logic deviation_clk;
    logic deviation_write;
    logic [DEVIATION_W-1:0] value_q;

    assign deviation_write = cfg_valid & cfg_write & (cfg_addr == DEV_BASE + CFG_ADDR_W'(d));

    dstt_clock_gate u_gate (
      .clk         (clk),
      .enable      (deviation_write | ~rst_n),
      .test_enable (test_mode),
      .clk_gated   (deviation_clk)
    );

    always_ff @(posedge deviation_clk) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= cfg_wdata;
      end
    end

    assign deviation[d] = value_q;
  end

  // Keep the lowest free count reached since the last write or core reset; a
  // write, whatever its data, restarts it from the present count
  logic [CELL_W:0] free_cells_min;
  logic            free_cells_min_write;

  assign free_cells_min_write = cfg_valid & cfg_write & (cfg_addr == FREE_CELLS_MIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells_min <= (CELL_W + 1)'(1 << CELL_W);
    end else if (free_cells_min_write || (free_cells < free_cells_min)) begin
      free_cells_min <= free_cells;
    end
  end

  // Place up to three heap counts side by side
  always_comb begin
    heap_counts = '0;
    for (int h = 0; h < HEAPS; h++) begin
      heap_counts[8*h+:8] = heap_count[h];
    end
  end

  // Select the word read
  always_comb begin
    read_value = '0;
    case (cfg_addr)
      PORT_STATUS:    read_value = CFG_DATA_W'(HEAPS) | STATUS_HAS_MIN;
      EGRESS_LATENCY: read_value = egress_latency;
      FREE_CELLS:     read_value = CFG_DATA_W'(free_cells);
      HEAP_COUNT:     read_value = CFG_DATA_W'(heap_counts);
      FRAMES_OUT:     read_value = counter[0];
      DROP_NO_CELL:   read_value = counter[1];
      DROP_HEAP_FULL: read_value = counter[2];
      DROP_STALE:     read_value = counter[3];
      DROP_INGRESS:   read_value = counter[4];
      PTP_CORRECTED:  read_value = counter[5];
      FREE_CELLS_MIN: read_value = CFG_DATA_W'(free_cells_min);
      DEV_BASE + 6'd0: read_value = deviation[0];
      DEV_BASE + 6'd1: read_value = deviation[1];
      DEV_BASE + 6'd2: read_value = deviation[2];
      DEV_BASE + 6'd3: read_value = deviation[3];
      default:        read_value = '0;
    endcase
  end

  // Answer a read in the next cycle from the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= cfg_valid & ~cfg_write;
      if (cfg_valid & ~cfg_write) begin
        cfg_rdata <= read_value;
      end
    end
  end

endmodule
