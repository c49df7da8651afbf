// Port partition

module dstt_port
  import dstt_pkg::*;
  import dstt_port_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [PORT_CHAINS-1:0] scan_in,
  output logic [PORT_CHAINS-1:0] scan_out,

  input  logic                  ing_valid,
  input  logic                  ing_last,
  input  logic                  ing_drop,
  input  logic                  ing_ptp,
  input  logic                  ing_tagged,
  input  logic [63:0]           ing_data,
  input  logic [7:0]            ing_keep,
  input  logic [63:0]           ing_time,
  input  logic [KEY_W-1:0]      ing_key,
  input  logic [4:0]            ing_stream,
  input  logic [1:0]            ing_class,
  input  logic [1:0]            ing_domain,

  input  logic [63:0]           t5g_time,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_rvalid,
  output logic [CFG_DATA_W-1:0] cfg_rdata,

  output logic [63:0]           m_axis_tdata,
  output logic [7:0]            m_axis_tkeep,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready
);

  // Input registers
  logic                  reset_n_q;
  logic                  ing_valid_q;
  logic                  ing_last_q;
  logic                  ing_drop_q;
  logic                  ing_ptp_q;
  logic                  ing_tagged_q;
  logic [63:0]           ing_data_q;
  logic [7:0]            ing_keep_q;
  logic [63:0]           ing_time_q;
  logic [KEY_W-1:0]      ing_key_q;
  logic [4:0]            ing_stream_q;
  logic [1:0]            ing_class_q;
  logic [1:0]            ing_domain_q;
  logic [TIME_W-1:0]     time_q;
  logic                  cfg_valid_q;
  logic                  cfg_write_q;
  logic [CFG_ADDR_W-1:0] cfg_addr_q;
  logic [CFG_DATA_W-1:0] cfg_wdata_q;
  logic [KEY_W-1:0]      now_key;

  // Free list
  logic                  alloc;
  logic [CELL_W-1:0]     free_head;
  logic [CELL_W:0]       free_count;
  logic [2:0]            return_valid;
  logic [2:0][CELL_W-1:0] return_first;
  logic [2:0][CELL_W-1:0] return_last;
  logic [2:0][CELL_W:0]  return_count;
  logic [CELL_W-1:0]     link_cell;
  logic [CELL_W-1:0]     link_next;

  // Payload banks
  logic [BANKS-1:0]             line_valid;
  logic [BANKS-1:0][CELL_W-1:0] line_row;
  logic [BANKS-1:0][LINE_W-1:0] line_data;
  logic [BANKS-1:0]             line_done;
  logic                         payload_read;
  logic [1:0]                   payload_read_bank;
  logic [CELL_W-1:0]            payload_read_row;
  logic [BANKS-1:0][LINE_W-1:0] payload_data;

  // Descriptor banks
  logic                  desc_write;
  logic [CELL_W-1:0]     desc_write_row;
  logic [TIME_W-1:0]     desc_write_time;
  descriptor_t           desc_write_info;
  logic                  desc_write_done;
  logic                  desc_read;
  logic [CELL_W-1:0]     desc_read_row;
  logic [TIME_W-1:0]     desc_time;
  descriptor_t           desc_info;
  logic                  desc_valid;

  // Heaps
  logic [HEAPS-1:0]            heap_ready;
  logic [HEAPS-1:0]            insert_valid;
  logic [7:0]                  insert_index;
  logic [KEY_W-1:0]            insert_key;
  logic [HEAPS-1:0]            pop_valid;
  logic [HEAPS-1:0]            root_valid;
  logic [HEAPS-1:0][7:0]       root_index;
  logic [HEAPS-1:0][KEY_W-1:0] root_key;
  logic [HEAPS-1:0][7:0]       heap_count;
  logic [HEAPS-1:0]            heap_full;

  // Release to egress
  logic                  room;
  logic                  push_valid;
  logic [CELL_W-1:0]     push_index;

  // Settings and events
  logic [31:0]                         egress_latency;
  logic [DOMAINS-1:0][DEVIATION_W-1:0] deviation;
  logic                                frame_sent;
  logic                                drop_no_cell;
  logic                                drop_heap_full;
  logic                                drop_stale;
  logic                                drop_ingress;
  logic                                ptp_corrected;

  // Scan chains are stitched by the layout flow
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = '0;

  // Register the reset too, so that its tree has a whole cycle
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Register every input on entry
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      ing_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      ing_valid_q <= ing_valid;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    ing_last_q <= ing_last;
    ing_drop_q <= ing_drop;
    ing_ptp_q <= ing_ptp;
    ing_tagged_q <= ing_tagged;
    ing_data_q <= ing_data;
    ing_keep_q <= ing_keep;
    ing_time_q <= ing_time;
    ing_key_q <= ing_key;
    ing_stream_q <= ing_stream;
    ing_class_q <= ing_class;
    ing_domain_q <= ing_domain;
    time_q <= t5g_time;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // Key of the partition time
  assign now_key = time_q[KEY_LSB +: KEY_W];

  dstt_port_ingress u_ingress (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .test_mode      (test_mode),
    .in_valid       (ing_valid_q),
    .in_last        (ing_last_q),
    .in_drop        (ing_drop_q),
    .in_ptp         (ing_ptp_q),
    .in_tagged      (ing_tagged_q),
    .in_data        (ing_data_q),
    .in_keep        (ing_keep_q),
    .in_time        (ing_time_q),
    .in_key         (ing_key_q),
    .in_stream      (ing_stream_q),
    .in_class       (ing_class_q),
    .in_domain      (ing_domain_q),
    .free_count     (free_count),
    .free_head      (free_head),
    .alloc          (alloc),
    .return_valid   (return_valid[0]),
    .return_first   (return_first[0]),
    .return_last    (return_last[0]),
    .return_count   (return_count[0]),
    .line_valid     (line_valid),
    .line_row       (line_row),
    .line_data      (line_data),
    .line_done      (line_done),
    .desc_valid     (desc_write),
    .desc_row       (desc_write_row),
    .desc_time      (desc_write_time),
    .desc_info      (desc_write_info),
    .desc_done      (desc_write_done),
    .insert_valid   (insert_valid),
    .insert_index   (insert_index),
    .insert_key     (insert_key),
    .heap_ready     (heap_ready),
    .heap_full      (heap_full),
    .drop_no_cell   (drop_no_cell),
    .drop_heap_full (drop_heap_full),
    .drop_ingress   (drop_ingress)
  );

  dstt_buffer_manager u_buffer_manager (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .alloc        (alloc),
    .free_head    (free_head),
    .free_count   (free_count),
    .return_valid (return_valid),
    .return_first (return_first),
    .return_last  (return_last),
    .return_count (return_count),
    .link_cell    (link_cell),
    .link_next    (link_next)
  );

  // Payload banks, release reads ahead of ingress writes
  for (genvar k = 0; k < BANKS; k++) begin : g_payload
    logic read;

    assign read = payload_read & (payload_read_bank == 2'(k));
    assign line_done[k] = line_valid[k] & ~read;

    dstt_sram_256x128 u_sram (
      .clk          (clk),
      .test_mode    (test_mode),
      .chip_enable  (read | line_valid[k]),
      .write_enable (~read & line_valid[k]),
      .address      (read ? payload_read_row : line_row[k]),
      .write_data   (line_data[k]),
      .read_data    (payload_data[k])
    );
  end

  // Descriptor banks, written and read together
  assign desc_write_done = desc_write & ~desc_read;

  dstt_sram_256x64 u_desc_bank0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (desc_read | desc_write),
    .write_enable (~desc_read & desc_write),
    .address      (desc_read ? desc_read_row : desc_write_row),
    .write_data   (desc_write_time),
    .read_data    (desc_time)
  );

  dstt_sram_256x64 u_desc_bank1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (desc_read | desc_write),
    .write_enable (~desc_read & desc_write),
    .address      (desc_read ? desc_read_row : desc_write_row),
    .write_data   (desc_write_info),
    .read_data    (desc_info)
  );

  // One heap a traffic class
  for (genvar h = 0; h < HEAPS; h++) begin : g_heap
    dstt_heap u_heap (
      .clk          (clk),
      .rst_n        (reset_n_q),
      .test_mode    (test_mode),
      .ready        (heap_ready[h]),
      .insert_valid (insert_valid[h]),
      .insert_index (insert_index),
      .insert_key   (insert_key),
      .pop_valid    (pop_valid[h]),
      .now_key      (now_key),
      .root_valid   (root_valid[h]),
      .root_index   (root_index[h]),
      .root_key     (root_key[h]),
      .count        (heap_count[h]),
      .full         (heap_full[h])
    );
  end

  dstt_release u_release (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .now_key         (now_key),
    .root_valid      (root_valid),
    .root_index      (root_index),
    .root_key        (root_key),
    .heap_ready      (heap_ready),
    .pop_valid       (pop_valid),
    .room            (room),
    .push_valid      (push_valid),
    .push_index      (push_index),
    .desc_read_valid (desc_read),
    .desc_read_row   (desc_read_row),
    .desc_last_cell  (desc_info.last_cell),
    .desc_cells      (desc_info.cells),
    .desc_valid      (desc_valid),
    .return_valid    (return_valid[2]),
    .return_first    (return_first[2]),
    .return_last     (return_last[2]),
    .return_count    (return_count[2]),
    .stale_drop      (drop_stale)
  );

  dstt_egress u_egress (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .test_mode      (test_mode),
    .time_now       (time_q),
    .egress_latency (egress_latency),
    .deviation      (deviation),
    .room           (room),
    .push_valid     (push_valid),
    .push_index     (push_index),
    .desc_valid     (desc_valid),
    .desc_time      (desc_time),
    .desc_info      (desc_info),
    .read_valid     (payload_read),
    .read_bank      (payload_read_bank),
    .read_row       (payload_read_row),
    .read_data      (payload_data),
    .link_cell      (link_cell),
    .link_next      (link_next),
    .return_valid   (return_valid[1]),
    .return_first   (return_first[1]),
    .return_last    (return_last[1]),
    .return_count   (return_count[1]),
    .frame_sent     (frame_sent),
    .ptp_corrected  (ptp_corrected),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

  dstt_port_registers u_registers (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .test_mode      (test_mode),
    .cfg_valid      (cfg_valid_q),
    .cfg_write      (cfg_write_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_wdata      (cfg_wdata_q),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .free_cells     (free_count),
    .heap_count     (heap_count),
    .frame_sent     (frame_sent),
    .drop_no_cell   (drop_no_cell),
    .drop_heap_full (drop_heap_full),
    .drop_stale     (drop_stale),
    .drop_ingress   (drop_ingress),
    .ptp_corrected  (ptp_corrected),
    .egress_latency (egress_latency),
    .deviation      (deviation)
  );

endmodule
