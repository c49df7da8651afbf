// Single-port 256x128 SRAM

module dstt_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic memory_clk;

  // Clock the macro only in enabled cycles
  dstt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_mode),
    .clk_gated   (memory_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (memory_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
