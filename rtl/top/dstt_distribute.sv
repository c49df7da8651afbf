// Partition bus distribution

module dstt_distribute
  import dstt_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // Time bus source
  input  logic [TIME_W-1:0]     time_now,
  input  logic [31:0]           time_step,

  // Ingress bus from the ingress launch registers
  input  logic [PORTS-1:0]      ing_valid,
  input  logic                  ing_last,
  input  logic [63:0]           ing_data,
  input  logic [7:0]            ing_keep,
  input  logic                  ing_drop,
  input  logic [TIME_W-1:0]     ing_time,
  input  logic [KEY_W-1:0]      ing_key,
  input  logic [4:0]            ing_stream,
  input  logic [1:0]            ing_class,
  input  logic                  ing_ptp,
  input  logic [1:0]            ing_domain,
  input  logic                  ing_tagged,

  // Register bus from the register file
  input  logic [PORTS-1:0]      cfg_valid,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_rvalid,
  output logic [CFG_DATA_W-1:0] cfg_rdata,

  // Partition pins
  output logic                  port_rst_n [PORTS],
  output logic                  port_ing_valid [PORTS],
  output logic                  port_ing_last [PORTS],
  output logic [63:0]           port_ing_data [PORTS],
  output logic [7:0]            port_ing_keep [PORTS],
  output logic                  port_ing_drop [PORTS],
  output logic [TIME_W-1:0]     port_ing_time [PORTS],
  output logic [KEY_W-1:0]      port_ing_key [PORTS],
  output logic [4:0]            port_ing_stream [PORTS],
  output logic [1:0]            port_ing_class [PORTS],
  output logic                  port_ing_ptp [PORTS],
  output logic [1:0]            port_ing_domain [PORTS],
  output logic                  port_ing_tagged [PORTS],
  output logic [TIME_W-1:0]     port_time [PORTS],
  output logic                  port_cfg_valid [PORTS],
  output logic                  port_cfg_write [PORTS],
  output logic [CFG_ADDR_W-1:0] port_cfg_addr [PORTS],
  output logic [CFG_DATA_W-1:0] port_cfg_wdata [PORTS],
  input  logic                  port_cfg_rvalid [PORTS],
  input  logic [CFG_DATA_W-1:0] port_cfg_rdata [PORTS]
);

  localparam int ING_W = 1 + 64 + 8 + 1 + TIME_W + KEY_W + 5 + 2 + 1 + 2 + 1;
  localparam int CFG_W = 1 + CFG_ADDR_W + CFG_DATA_W;
  localparam int DATA_W = ING_W + TIME_W + CFG_W;

  logic [34:0]           step_advance;
  logic [TIME_W-1:0]     time_advanced;
  logic [DATA_W-1:0]     launch_data;

  logic                  hub_reset_n;
  logic [2*PORTS-1:0]    hub_valid;
  logic [DATA_W-1:0]     hub_data;
  logic                  hub_return_valid;
  logic [CFG_DATA_W-1:0] hub_return_data;

  logic                  west_reset_n;
  logic [5:0]            west_valid;
  logic [DATA_W-1:0]     west_data;
  logic                  west_return_valid;
  logic [CFG_DATA_W-1:0] west_return_data;

  logic                  east_reset_n;
  logic [5:0]            east_valid;
  logic [DATA_W-1:0]     east_data;
  logic                  east_return_valid;
  logic [CFG_DATA_W-1:0] east_return_data;

  logic [1:0]            feed_valid [PORTS];
  logic [DATA_W-1:0]     feed_data [PORTS];
  logic                  feed_return_valid [PORTS];
  logic [CFG_DATA_W-1:0] feed_return_data [PORTS];

  // Advance the time by the whole path, as a fixed multiple of the nominal step
  always_ff @(posedge clk) begin
    step_advance <= 35'(time_step) * 35'(TIME_LATENCY);
    time_advanced <= time_now + 64'(step_advance);
  end

  // Pack the buses
  assign launch_data = {
    ing_last, ing_data, ing_keep, ing_drop, ing_time, ing_key,
    ing_stream, ing_class, ing_ptp, ing_domain, ing_tagged,
    time_advanced,
    cfg_write, cfg_addr, cfg_wdata
  };

  // Hub stage, above port 1 and port 2
  dstt_band_stage #(
    .VALID_W (2 * PORTS),
    .DATA_W  (DATA_W)
  ) u_band_hub (
    .clk              (clk),
    .reset_in_n       (reset_n),
    .valid_in         ({cfg_valid, ing_valid}),
    .data_in          (launch_data),
    .reset_out_n      (hub_reset_n),
    .valid_out        (hub_valid),
    .data_out         (hub_data),
    .return_valid_in  (west_return_valid | east_return_valid),
    .return_data_in   (west_return_data | east_return_data),
    .return_valid_out (hub_return_valid),
    .return_data_out  (hub_return_data)
  );

  assign cfg_rvalid = hub_return_valid;
  assign cfg_rdata = hub_return_data;

  // West stage for ports 0 to 2
  dstt_band_stage #(
    .VALID_W (6),
    .DATA_W  (DATA_W)
  ) u_band_west (
    .clk              (clk),
    .reset_in_n       (hub_reset_n),
    .valid_in         ({hub_valid[8:6], hub_valid[2:0]}),
    .data_in          (hub_data),
    .reset_out_n      (west_reset_n),
    .valid_out        (west_valid),
    .data_out         (west_data),
    .return_valid_in  (feed_return_valid[0] | feed_return_valid[1] | feed_return_valid[2]),
    .return_data_in   (feed_return_data[0] | feed_return_data[1] | feed_return_data[2]),
    .return_valid_out (west_return_valid),
    .return_data_out  (west_return_data)
  );

  // East stage for ports 3 to 5
  dstt_band_stage #(
    .VALID_W (6),
    .DATA_W  (DATA_W)
  ) u_band_east (
    .clk              (clk),
    .reset_in_n       (hub_reset_n),
    .valid_in         ({hub_valid[11:9], hub_valid[5:3]}),
    .data_in          (hub_data),
    .reset_out_n      (east_reset_n),
    .valid_out        (east_valid),
    .data_out         (east_data),
    .return_valid_in  (feed_return_valid[3] | feed_return_valid[4] | feed_return_valid[5]),
    .return_data_in   (feed_return_data[3] | feed_return_data[4] | feed_return_data[5]),
    .return_valid_out (east_return_valid),
    .return_data_out  (east_return_data)
  );

  // Feed stages, one above each partition
  dstt_band_stage #(
    .VALID_W (2),
    .DATA_W  (DATA_W)
  ) u_band_feed0 (
    .clk              (clk),
    .reset_in_n       (west_reset_n),
    .valid_in         ({west_valid[3], west_valid[0]}),
    .data_in          (west_data),
    .reset_out_n      (port_rst_n[0]),
    .valid_out        (feed_valid[0]),
    .data_out         (feed_data[0]),
    .return_valid_in  (port_cfg_rvalid[0]),
    .return_data_in   (port_cfg_rdata[0]),
    .return_valid_out (feed_return_valid[0]),
    .return_data_out  (feed_return_data[0])
  );

  dstt_band_stage #(
    .VALID_W (2),
    .DATA_W  (DATA_W)
  ) u_band_feed1 (
    .clk              (clk),
    .reset_in_n       (west_reset_n),
    .valid_in         ({west_valid[4], west_valid[1]}),
    .data_in          (west_data),
    .reset_out_n      (port_rst_n[1]),
    .valid_out        (feed_valid[1]),
    .data_out         (feed_data[1]),
    .return_valid_in  (port_cfg_rvalid[1]),
    .return_data_in   (port_cfg_rdata[1]),
    .return_valid_out (feed_return_valid[1]),
    .return_data_out  (feed_return_data[1])
  );

  dstt_band_stage #(
    .VALID_W (2),
    .DATA_W  (DATA_W)
  ) u_band_feed2 (
    .clk              (clk),
    .reset_in_n       (west_reset_n),
    .valid_in         ({west_valid[5], west_valid[2]}),
    .data_in          (west_data),
    .reset_out_n      (port_rst_n[2]),
    .valid_out        (feed_valid[2]),
    .data_out         (feed_data[2]),
    .return_valid_in  (port_cfg_rvalid[2]),
    .return_data_in   (port_cfg_rdata[2]),
    .return_valid_out (feed_return_valid[2]),
    .return_data_out  (feed_return_data[2])
  );

  dstt_band_stage #(
    .VALID_W (2),
    .DATA_W  (DATA_W)
  ) u_band_feed3 (
    .clk              (clk),
    .reset_in_n       (east_reset_n),
    .valid_in         ({east_valid[3], east_valid[0]}),
    .data_in          (east_data),
    .reset_out_n      (port_rst_n[3]),
    .valid_out        (feed_valid[3]),
    .data_out         (feed_data[3]),
    .return_valid_in  (port_cfg_rvalid[3]),
    .return_data_in   (port_cfg_rdata[3]),
    .return_valid_out (feed_return_valid[3]),
    .return_data_out  (feed_return_data[3])
  );

  dstt_band_stage #(
    .VALID_W (2),
    .DATA_W  (DATA_W)
  ) u_band_feed4 (
    .clk              (clk),
    .reset_in_n       (east_reset_n),
    .valid_in         ({east_valid[4], east_valid[1]}),
    .data_in          (east_data),
    .reset_out_n      (port_rst_n[4]),
    .valid_out        (feed_valid[4]),
    .data_out         (feed_data[4]),
    .return_valid_in  (port_cfg_rvalid[4]),
    .return_data_in   (port_cfg_rdata[4]),
    .return_valid_out (feed_return_valid[4]),
    .return_data_out  (feed_return_data[4])
  );

  dstt_band_stage #(
    .VALID_W (2),
    .DATA_W  (DATA_W)
  ) u_band_feed5 (
    .clk              (clk),
    .reset_in_n       (east_reset_n),
    .valid_in         ({east_valid[5], east_valid[2]}),
    .data_in          (east_data),
    .reset_out_n      (port_rst_n[5]),
    .valid_out        (feed_valid[5]),
    .data_out         (feed_data[5]),
    .return_valid_in  (port_cfg_rvalid[5]),
    .return_data_in   (port_cfg_rdata[5]),
    .return_valid_out (feed_return_valid[5]),
    .return_data_out  (feed_return_data[5])
  );

  // Unpack the buses at every partition
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_ing_valid[p] = feed_valid[p][0];
      port_cfg_valid[p] = feed_valid[p][1];
      {
        port_ing_last[p], port_ing_data[p], port_ing_keep[p], port_ing_drop[p],
        port_ing_time[p], port_ing_key[p], port_ing_stream[p], port_ing_class[p],
        port_ing_ptp[p], port_ing_domain[p], port_ing_tagged[p],
        port_time[p],
        port_cfg_write[p], port_cfg_addr[p], port_cfg_wdata[p]
      } = feed_data[p];
    end
  end

endmodule
