// Four-state reset test of the top level

`timescale 1ps/100fs

module dstt_reset_x_tb;

  localparam real CLK_PERIOD = 909.0;
  localparam real PCLK_PERIOD = 4000.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int READ_CYCLE = 150;
  localparam int READ_TIMEOUT = 32;
  localparam logic [63:0] TIME_STEP = 64'd59578;
  localparam int PORTS = 6;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [5:0] scan_in = '0;
  wire  [5:0] scan_out;

  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic [63:0] t5g_time = '0;

  wire  [63:0] mac_tdata [PORTS];
  wire  [7:0]  mac_tkeep [PORTS];
  wire  [PORTS-1:0] mac_tlast;
  wire  [PORTS-1:0] mac_tvalid;
  logic [PORTS-1:0] mac_tready = '1;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // Clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // Advance the 5G time by the nominal step
  always @(posedge clk) begin
    t5g_time <= t5g_time + TIME_STEP;
  end

  dstt_top dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .t5g_time      (t5g_time),
    .mac0_tdata    (mac_tdata[0]),
    .mac0_tkeep    (mac_tkeep[0]),
    .mac0_tlast    (mac_tlast[0]),
    .mac0_tvalid   (mac_tvalid[0]),
    .mac0_tready   (mac_tready[0]),
    .mac1_tdata    (mac_tdata[1]),
    .mac1_tkeep    (mac_tkeep[1]),
    .mac1_tlast    (mac_tlast[1]),
    .mac1_tvalid   (mac_tvalid[1]),
    .mac1_tready   (mac_tready[1]),
    .mac2_tdata    (mac_tdata[2]),
    .mac2_tkeep    (mac_tkeep[2]),
    .mac2_tlast    (mac_tlast[2]),
    .mac2_tvalid   (mac_tvalid[2]),
    .mac2_tready   (mac_tready[2]),
    .mac3_tdata    (mac_tdata[3]),
    .mac3_tkeep    (mac_tkeep[3]),
    .mac3_tlast    (mac_tlast[3]),
    .mac3_tvalid   (mac_tvalid[3]),
    .mac3_tready   (mac_tready[3]),
    .mac4_tdata    (mac_tdata[4]),
    .mac4_tkeep    (mac_tkeep[4]),
    .mac4_tlast    (mac_tlast[4]),
    .mac4_tvalid   (mac_tvalid[4]),
    .mac4_tready   (mac_tready[4]),
    .mac5_tdata    (mac_tdata[5]),
    .mac5_tkeep    (mac_tkeep[5]),
    .mac5_tlast    (mac_tlast[5]),
    .mac5_tvalid   (mac_tvalid[5]),
    .mac5_tready   (mac_tready[5]),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  int unknown_count = 0;
  int unknown_by_name [string];
  time first_unknown [string];
  time last_unknown [string];
  int checked_core = 0;
  int checked_apb = 0;
  bit core_released = 1'b0;
  bit apb_released = 1'b0;
  bit read_done = 1'b0;

  // Count one unknown output, and print the first of each name
  task automatic unknown(string name);
    unknown_count++;
    if (!unknown_by_name.exists(name)) begin
      unknown_by_name[name] = 0;
      first_unknown[name] = $time;
      $display("reset-x: %0t ps  %s unknown", $time, name);
    end
    unknown_by_name[name]++;
    last_unknown[name] = $time;
  endtask

  // Check the core outputs in every clk cycle once out of reset
  always @(negedge clk) begin
    if (core_released) begin
      checked_core++;
      if ($isunknown(s_axis_tready)) begin
        unknown("s_axis_tready");
      end
      for (int port = 0; port < PORTS; port++) begin
        if ($isunknown(mac_tvalid[port])) begin
          unknown($sformatf("mac%0d_tvalid", port));
        end
        if ($isunknown(mac_tlast[port])) begin
          unknown($sformatf("mac%0d_tlast", port));
        end
        if (mac_tvalid[port] === 1'b1 && $isunknown({mac_tdata[port], mac_tkeep[port]})) begin
          unknown($sformatf("mac%0d_tdata/tkeep with tvalid", port));
        end
      end
    end
  end

  // Check the APB outputs in every pclk cycle once out of reset
  always @(negedge pclk) begin
    if (apb_released) begin
      checked_apb++;
      if ($isunknown(apb_pready)) begin
        unknown("apb_pready");
      end
      if ($isunknown(apb_pslverr)) begin
        unknown("apb_pslverr");
      end
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        unknown("apb_prdata with pready");
      end
    end
  end

  // Release the core reset after its minimum length
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("reset-x: rst_n released after %0d clk cycles at %0t ps", CORE_RESET_CYCLES, $time);
  end

  // Release the APB reset after its minimum length
  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_released = 1'b1;
    $display("reset-x: presetn released after %0d pclk cycles at %0t ps", APB_RESET_CYCLES, $time);
  end

  // Read the ID register once, so pready and prdata are seen in an access
  initial begin
    wait (core_released && apb_released);
    repeat (READ_CYCLE) @(posedge clk);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= 12'h000;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int cycle = 0; cycle < READ_TIMEOUT; cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        $display("reset-x: ID read gives %h, pslverr %b, after %0d wait states",
                 apb_prdata, apb_pslverr, cycle);
        read_done = 1'b1;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  end

  // Run, then give the verdict
  initial begin
    wait (core_released && apb_released);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("reset-x: %0d clk and %0d pclk cycles checked after reset", checked_core, checked_apb);
    if (!read_done) begin
      $error("reset-x: FAIL  the ID read got no pready within %0d pclk cycles", READ_TIMEOUT);
    end
    foreach (unknown_by_name[name]) begin
      $display("reset-x: %s unknown in %0d checks, %0t to %0t ps",
               name, unknown_by_name[name], first_unknown[name], last_unknown[name]);
    end
    if (unknown_count > 0) begin
      $error("reset-x: FAIL  %0d unknown control outputs after reset", unknown_count);
    end
    if (read_done && unknown_count == 0) begin
      $display("reset-x: PASS  no control output unknown after reset");
    end
    $finish;
  end

endmodule
