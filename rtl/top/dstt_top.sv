// Kariba-DSTT top level

module dstt_top
  import dstt_pkg::*;
(
  input  logic              clk,
  input  logic              pclk,
  input  logic              rst_n,
  input  logic              presetn,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out,

  // Modem stream
  input  logic [63:0]       s_axis_tdata,
  input  logic [7:0]        s_axis_tkeep,
  input  logic              s_axis_tlast,
  input  logic              s_axis_tvalid,
  output logic              s_axis_tready,

  // 5G time
  input  logic [TIME_W-1:0] t5g_time,

  // MAC port 0
  output logic [63:0]       mac0_tdata,
  output logic [7:0]        mac0_tkeep,
  output logic              mac0_tlast,
  output logic              mac0_tvalid,
  input  logic              mac0_tready,

  // MAC port 1
  output logic [63:0]       mac1_tdata,
  output logic [7:0]        mac1_tkeep,
  output logic              mac1_tlast,
  output logic              mac1_tvalid,
  input  logic              mac1_tready,

  // MAC port 2
  output logic [63:0]       mac2_tdata,
  output logic [7:0]        mac2_tkeep,
  output logic              mac2_tlast,
  output logic              mac2_tvalid,
  input  logic              mac2_tready,

  // MAC port 3
  output logic [63:0]       mac3_tdata,
  output logic [7:0]        mac3_tkeep,
  output logic              mac3_tlast,
  output logic              mac3_tvalid,
  input  logic              mac3_tready,

  // MAC port 4
  output logic [63:0]       mac4_tdata,
  output logic [7:0]        mac4_tkeep,
  output logic              mac4_tlast,
  output logic              mac4_tvalid,
  input  logic              mac4_tready,

  // MAC port 5
  output logic [63:0]       mac5_tdata,
  output logic [7:0]        mac5_tkeep,
  output logic              mac5_tlast,
  output logic              mac5_tvalid,
  input  logic              mac5_tready,

  // APB
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr
);

  // Resets
  logic                  reset_synced_n;
  logic                  core_rst_n;

  // Registered 5G time
  logic [TIME_W-1:0]     time_now;

  // Stream table lookup
  logic                  lookup_valid;
  logic [47:0]           lookup_mac;
  logic                  lookup_tagged;
  logic [11:0]           lookup_vid;
  logic                  result_valid;
  logic                  result_hit;
  logic [4:0]            result_stream;
  logic [2:0]            result_port;
  logic [1:0]            result_class;
  logic [23:0]           result_hold;

  // Ingress bus launch
  logic [PORTS-1:0]      ing_valid;
  logic                  ing_last;
  logic [63:0]           ing_data;
  logic [7:0]            ing_keep;
  logic                  ing_drop;
  logic [TIME_W-1:0]     ing_time;
  logic [KEY_W-1:0]      ing_key;
  logic [4:0]            ing_stream;
  logic [1:0]            ing_class;
  logic                  ing_ptp;
  logic [1:0]            ing_domain;
  logic                  ing_tagged;

  // Counter events
  logic                  count_frame;
  logic [1:0]            count_unmatched;
  logic                  count_length;
  logic                  count_trailer;

  // Register accesses
  logic                  req_valid;
  logic                  req_write;
  logic [11:2]           req_addr;
  logic [31:0]           req_wdata;
  logic                  resp_valid;
  logic [31:0]           resp_rdata;
  logic [31:0]           time_step;
  logic [8:2]            access_index;
  logic [31:0]           access_data;
  logic                  table_write;
  logic [31:0]           table_rdata;
  logic                  op_offset_low;
  logic                  op_offset_high;
  logic                  op_deviation;
  logic                  op_capture;
  logic [1:0]            op_domain;
  logic                  op_done;
  logic [31:0]           domain_rdata;
  logic [TIME_W-1:0]     capture_time;
  logic [TIME_W-1:0]     capture_tsn;

  // Register bus
  logic [PORTS-1:0]      cfg_valid;
  logic                  cfg_write;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [CFG_DATA_W-1:0] cfg_wdata;
  logic                  cfg_rvalid;
  logic [CFG_DATA_W-1:0] cfg_rdata;

  // Partition pins
  logic                  port_rst_n [PORTS];
  logic                  port_ing_valid [PORTS];
  logic                  port_ing_last [PORTS];
  logic [63:0]           port_ing_data [PORTS];
  logic [7:0]            port_ing_keep [PORTS];
  logic                  port_ing_drop [PORTS];
  logic [TIME_W-1:0]     port_ing_time [PORTS];
  logic [KEY_W-1:0]      port_ing_key [PORTS];
  logic [4:0]            port_ing_stream [PORTS];
  logic [1:0]            port_ing_class [PORTS];
  logic                  port_ing_ptp [PORTS];
  logic [1:0]            port_ing_domain [PORTS];
  logic                  port_ing_tagged [PORTS];
  logic [TIME_W-1:0]     port_time [PORTS];
  logic                  port_cfg_valid [PORTS];
  logic                  port_cfg_write [PORTS];
  logic [CFG_ADDR_W-1:0] port_cfg_addr [PORTS];
  logic [CFG_DATA_W-1:0] port_cfg_wdata [PORTS];
  logic                  port_cfg_rvalid [PORTS];
  logic [CFG_DATA_W-1:0] port_cfg_rdata [PORTS];
  logic [PORT_CHAINS-1:0] scan_chain [PORTS+1];

  logic                  top_unused;

  // Synchronize the core reset
  dstt_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (reset_synced_n)
  );

  // Register the core reset for the top units and the modem's ready
  always_ff @(posedge clk) begin
    core_rst_n <= reset_synced_n;
    s_axis_tready <= reset_synced_n;
  end

  // Register the 5G time
  always_ff @(posedge clk) begin
    time_now <= t5g_time;
  end

  dstt_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ready           (s_axis_tready),
    .time_now        (time_now),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .lookup_valid    (lookup_valid),
    .lookup_mac      (lookup_mac),
    .lookup_tagged   (lookup_tagged),
    .lookup_vid      (lookup_vid),
    .result_valid    (result_valid),
    .result_hit      (result_hit),
    .result_stream   (result_stream),
    .result_port     (result_port),
    .result_class    (result_class),
    .result_hold     (result_hold),
    .ing_valid       (ing_valid),
    .ing_last        (ing_last),
    .ing_data        (ing_data),
    .ing_keep        (ing_keep),
    .ing_drop        (ing_drop),
    .ing_time        (ing_time),
    .ing_key         (ing_key),
    .ing_stream      (ing_stream),
    .ing_class       (ing_class),
    .ing_ptp         (ing_ptp),
    .ing_domain      (ing_domain),
    .ing_tagged      (ing_tagged),
    .count_frame     (count_frame),
    .count_unmatched (count_unmatched),
    .count_length    (count_length),
    .count_trailer   (count_trailer)
  );

  dstt_stream_table u_stream_table (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .write         (table_write),
    .access_entry  (access_index[8:4]),
    .access_word   (access_index[3:2]),
    .write_data    (access_data),
    .read_data     (table_rdata),
    .lookup_valid  (lookup_valid),
    .lookup_mac    (lookup_mac),
    .lookup_tagged (lookup_tagged),
    .lookup_vid    (lookup_vid),
    .result_valid  (result_valid),
    .result_hit    (result_hit),
    .result_stream (result_stream),
    .result_port   (result_port),
    .result_class  (result_class),
    .result_hold   (result_hold)
  );

  dstt_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr[11:2]),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .resp_valid  (resp_valid),
    .resp_rdata  (resp_rdata)
  );

  dstt_registers u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .resp_valid      (resp_valid),
    .resp_rdata      (resp_rdata),
    .count_frame     (count_frame),
    .count_unmatched (count_unmatched),
    .count_length    (count_length),
    .count_trailer   (count_trailer),
    .time_step       (time_step),
    .access_index    (access_index),
    .access_data     (access_data),
    .table_write     (table_write),
    .table_rdata     (table_rdata),
    .op_offset_low   (op_offset_low),
    .op_offset_high  (op_offset_high),
    .op_deviation    (op_deviation),
    .op_capture      (op_capture),
    .op_domain       (op_domain),
    .op_done         (op_done),
    .domain_rdata    (domain_rdata),
    .capture_time    (capture_time),
    .capture_tsn     (capture_tsn),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata)
  );

  dstt_time_translator u_time_translator (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .time_now       (time_now),
    .op_offset_low  (op_offset_low),
    .op_offset_high (op_offset_high),
    .op_deviation   (op_deviation),
    .op_capture     (op_capture),
    .op_domain      (op_domain),
    .op_data        (access_data),
    .op_done        (op_done),
    .read_index     (access_index[7:2]),
    .read_data      (domain_rdata),
    .capture_time   (capture_time),
    .capture_tsn    (capture_tsn)
  );

  dstt_distribute u_distribute (
    .clk             (clk),
    .reset_n         (core_rst_n),
    .time_now        (time_now),
    .time_step       (time_step),
    .ing_valid       (ing_valid),
    .ing_last        (ing_last),
    .ing_data        (ing_data),
    .ing_keep        (ing_keep),
    .ing_drop        (ing_drop),
    .ing_time        (ing_time),
    .ing_key         (ing_key),
    .ing_stream      (ing_stream),
    .ing_class       (ing_class),
    .ing_ptp         (ing_ptp),
    .ing_domain      (ing_domain),
    .ing_tagged      (ing_tagged),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .port_rst_n      (port_rst_n),
    .port_ing_valid  (port_ing_valid),
    .port_ing_last   (port_ing_last),
    .port_ing_data   (port_ing_data),
    .port_ing_keep   (port_ing_keep),
    .port_ing_drop   (port_ing_drop),
    .port_ing_time   (port_ing_time),
    .port_ing_key    (port_ing_key),
    .port_ing_stream (port_ing_stream),
    .port_ing_class  (port_ing_class),
    .port_ing_ptp    (port_ing_ptp),
    .port_ing_domain (port_ing_domain),
    .port_ing_tagged (port_ing_tagged),
    .port_time       (port_time),
    .port_cfg_valid  (port_cfg_valid),
    .port_cfg_write  (port_cfg_write),
    .port_cfg_addr   (port_cfg_addr),
    .port_cfg_wdata  (port_cfg_wdata),
    .port_cfg_rvalid (port_cfg_rvalid),
    .port_cfg_rdata  (port_cfg_rdata)
  );

  // Chain the partitions west to east, and leave chains 4 and 5 to the flow
  assign scan_chain[0] = scan_in[PORT_CHAINS-1:0];
  assign scan_out = {(TOP_CHAINS - PORT_CHAINS)'(0), scan_chain[PORTS]};
  assign top_unused = ^{scan_in[TOP_CHAINS-1:PORT_CHAINS], apb_paddr[1:0]};

  // Partitions, west to east
  dstt_port u_port0 (
    .clk           (clk),
    .rst_n         (port_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1]),
    .ing_valid     (port_ing_valid[0]),
    .ing_last      (port_ing_last[0]),
    .ing_drop      (port_ing_drop[0]),
    .ing_ptp       (port_ing_ptp[0]),
    .ing_tagged    (port_ing_tagged[0]),
    .ing_data      (port_ing_data[0]),
    .ing_keep      (port_ing_keep[0]),
    .ing_time      (port_ing_time[0]),
    .ing_key       (port_ing_key[0]),
    .ing_stream    (port_ing_stream[0]),
    .ing_class     (port_ing_class[0]),
    .ing_domain    (port_ing_domain[0]),
    .t5g_time      (port_time[0]),
    .cfg_valid     (port_cfg_valid[0]),
    .cfg_write     (port_cfg_write[0]),
    .cfg_addr      (port_cfg_addr[0]),
    .cfg_wdata     (port_cfg_wdata[0]),
    .cfg_rvalid    (port_cfg_rvalid[0]),
    .cfg_rdata     (port_cfg_rdata[0]),
    .m_axis_tdata  (mac0_tdata),
    .m_axis_tkeep  (mac0_tkeep),
    .m_axis_tlast  (mac0_tlast),
    .m_axis_tvalid (mac0_tvalid),
    .m_axis_tready (mac0_tready)
  );

  dstt_port u_port1 (
    .clk           (clk),
    .rst_n         (port_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2]),
    .ing_valid     (port_ing_valid[1]),
    .ing_last      (port_ing_last[1]),
    .ing_drop      (port_ing_drop[1]),
    .ing_ptp       (port_ing_ptp[1]),
    .ing_tagged    (port_ing_tagged[1]),
    .ing_data      (port_ing_data[1]),
    .ing_keep      (port_ing_keep[1]),
    .ing_time      (port_ing_time[1]),
    .ing_key       (port_ing_key[1]),
    .ing_stream    (port_ing_stream[1]),
    .ing_class     (port_ing_class[1]),
    .ing_domain    (port_ing_domain[1]),
    .t5g_time      (port_time[1]),
    .cfg_valid     (port_cfg_valid[1]),
    .cfg_write     (port_cfg_write[1]),
    .cfg_addr      (port_cfg_addr[1]),
    .cfg_wdata     (port_cfg_wdata[1]),
    .cfg_rvalid    (port_cfg_rvalid[1]),
    .cfg_rdata     (port_cfg_rdata[1]),
    .m_axis_tdata  (mac1_tdata),
    .m_axis_tkeep  (mac1_tkeep),
    .m_axis_tlast  (mac1_tlast),
    .m_axis_tvalid (mac1_tvalid),
    .m_axis_tready (mac1_tready)
  );

  dstt_port u_port2 (
    .clk           (clk),
    .rst_n         (port_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3]),
    .ing_valid     (port_ing_valid[2]),
    .ing_last      (port_ing_last[2]),
    .ing_drop      (port_ing_drop[2]),
    .ing_ptp       (port_ing_ptp[2]),
    .ing_tagged    (port_ing_tagged[2]),
    .ing_data      (port_ing_data[2]),
    .ing_keep      (port_ing_keep[2]),
    .ing_time      (port_ing_time[2]),
    .ing_key       (port_ing_key[2]),
    .ing_stream    (port_ing_stream[2]),
    .ing_class     (port_ing_class[2]),
    .ing_domain    (port_ing_domain[2]),
    .t5g_time      (port_time[2]),
    .cfg_valid     (port_cfg_valid[2]),
    .cfg_write     (port_cfg_write[2]),
    .cfg_addr      (port_cfg_addr[2]),
    .cfg_wdata     (port_cfg_wdata[2]),
    .cfg_rvalid    (port_cfg_rvalid[2]),
    .cfg_rdata     (port_cfg_rdata[2]),
    .m_axis_tdata  (mac2_tdata),
    .m_axis_tkeep  (mac2_tkeep),
    .m_axis_tlast  (mac2_tlast),
    .m_axis_tvalid (mac2_tvalid),
    .m_axis_tready (mac2_tready)
  );

  dstt_port u_port3 (
    .clk           (clk),
    .rst_n         (port_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4]),
    .ing_valid     (port_ing_valid[3]),
    .ing_last      (port_ing_last[3]),
    .ing_drop      (port_ing_drop[3]),
    .ing_ptp       (port_ing_ptp[3]),
    .ing_tagged    (port_ing_tagged[3]),
    .ing_data      (port_ing_data[3]),
    .ing_keep      (port_ing_keep[3]),
    .ing_time      (port_ing_time[3]),
    .ing_key       (port_ing_key[3]),
    .ing_stream    (port_ing_stream[3]),
    .ing_class     (port_ing_class[3]),
    .ing_domain    (port_ing_domain[3]),
    .t5g_time      (port_time[3]),
    .cfg_valid     (port_cfg_valid[3]),
    .cfg_write     (port_cfg_write[3]),
    .cfg_addr      (port_cfg_addr[3]),
    .cfg_wdata     (port_cfg_wdata[3]),
    .cfg_rvalid    (port_cfg_rvalid[3]),
    .cfg_rdata     (port_cfg_rdata[3]),
    .m_axis_tdata  (mac3_tdata),
    .m_axis_tkeep  (mac3_tkeep),
    .m_axis_tlast  (mac3_tlast),
    .m_axis_tvalid (mac3_tvalid),
    .m_axis_tready (mac3_tready)
  );

  dstt_port u_port4 (
    .clk           (clk),
    .rst_n         (port_rst_n[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[4]),
    .scan_out      (scan_chain[5]),
    .ing_valid     (port_ing_valid[4]),
    .ing_last      (port_ing_last[4]),
    .ing_drop      (port_ing_drop[4]),
    .ing_ptp       (port_ing_ptp[4]),
    .ing_tagged    (port_ing_tagged[4]),
    .ing_data      (port_ing_data[4]),
    .ing_keep      (port_ing_keep[4]),
    .ing_time      (port_ing_time[4]),
    .ing_key       (port_ing_key[4]),
    .ing_stream    (port_ing_stream[4]),
    .ing_class     (port_ing_class[4]),
    .ing_domain    (port_ing_domain[4]),
    .t5g_time      (port_time[4]),
    .cfg_valid     (port_cfg_valid[4]),
    .cfg_write     (port_cfg_write[4]),
    .cfg_addr      (port_cfg_addr[4]),
    .cfg_wdata     (port_cfg_wdata[4]),
    .cfg_rvalid    (port_cfg_rvalid[4]),
    .cfg_rdata     (port_cfg_rdata[4]),
    .m_axis_tdata  (mac4_tdata),
    .m_axis_tkeep  (mac4_tkeep),
    .m_axis_tlast  (mac4_tlast),
    .m_axis_tvalid (mac4_tvalid),
    .m_axis_tready (mac4_tready)
  );

  dstt_port u_port5 (
    .clk           (clk),
    .rst_n         (port_rst_n[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[5]),
    .scan_out      (scan_chain[6]),
    .ing_valid     (port_ing_valid[5]),
    .ing_last      (port_ing_last[5]),
    .ing_drop      (port_ing_drop[5]),
    .ing_ptp       (port_ing_ptp[5]),
    .ing_tagged    (port_ing_tagged[5]),
    .ing_data      (port_ing_data[5]),
    .ing_keep      (port_ing_keep[5]),
    .ing_time      (port_ing_time[5]),
    .ing_key       (port_ing_key[5]),
    .ing_stream    (port_ing_stream[5]),
    .ing_class     (port_ing_class[5]),
    .ing_domain    (port_ing_domain[5]),
    .t5g_time      (port_time[5]),
    .cfg_valid     (port_cfg_valid[5]),
    .cfg_write     (port_cfg_write[5]),
    .cfg_addr      (port_cfg_addr[5]),
    .cfg_wdata     (port_cfg_wdata[5]),
    .cfg_rvalid    (port_cfg_rvalid[5]),
    .cfg_rdata     (port_cfg_rdata[5]),
    .m_axis_tdata  (mac5_tdata),
    .m_axis_tkeep  (mac5_tkeep),
    .m_axis_tlast  (mac5_tlast),
    .m_axis_tvalid (mac5_tvalid),
    .m_axis_tready (mac5_tready)
  );

endmodule
