// Two-port 64x64 register file

module dstt_rf_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // Clock each side of the macro only in cycles that use it
  dstt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_mode),
    .clk_gated   (read_clk)
  );

  dstt_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .clk_gated   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
