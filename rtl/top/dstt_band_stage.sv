// Band pipeline stage

module dstt_band_stage
  import dstt_pkg::*;
#(
  parameter int VALID_W = 1,
  parameter int DATA_W = 1
) (
  input  logic                  clk,

  // Toward the partitions
  input  logic                  reset_in_n,
  input  logic [VALID_W-1:0]    valid_in,
  input  logic [DATA_W-1:0]     data_in,
  output logic                  reset_out_n,
  output logic [VALID_W-1:0]    valid_out,
  output logic [DATA_W-1:0]     data_out,

  // Read data back to the register file
  input  logic                  return_valid_in,
  input  logic [CFG_DATA_W-1:0] return_data_in,
  output logic                  return_valid_out,
  output logic [CFG_DATA_W-1:0] return_data_out
);

  logic return_taken;

  assign return_taken = return_valid_in & reset_in_n;

  // Carry the reset along with the buses
  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

  // Clear valids while the reset passes, so nothing launched before it survives
  always_ff @(posedge clk) begin
    valid_out <= valid_in & {VALID_W{reset_in_n}};
    data_out <= data_in;
  end

  // Zero idle read data so that the returns can be merged by OR
  always_ff @(posedge clk) begin
    return_valid_out <= return_taken;
    return_data_out <= return_taken ? return_data_in : '0;
  end

endmodule
