// Registered skid buffer

module dstt_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             out_load;
  logic             out_data_load;
  logic             skid_load;
  logic             skid_fill;
  logic             out_clk;
  logic             skid_clk;

  // Take a word whenever the skid register is empty
  assign in_ready = ~skid_valid_q;

  // Refill the output when it is empty or being taken, else park the word
  assign out_load = ~out_valid_q | out_ready;
  assign skid_load = ~out_load & in_valid & ~skid_valid_q;
  assign skid_fill = in_valid & ~skid_valid_q;

  // Clock the output word only while a word is on offer, and in reset, so that no sideband
  // bit is unknown while the output is idle. The ready input selects at the register's data
  // input and stays off the clock gate's enable, whose clock runs ahead of the registers'.
  assign out_data_load = skid_valid_q | in_valid | ~rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= skid_valid_q | in_valid;
      skid_valid_q <= 1'b0;
    end else if (skid_load) begin
      skid_valid_q <= 1'b1;
    end
  end

  dstt_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_data_load),
    .test_enable (test_mode),
    .clk_gated   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data_q <= '0;
    end else if (out_load) begin
      out_data_q <= skid_valid_q ? skid_data_q : in_data;
    end
  end

  // The skid word is read only while skid_valid_q is set, so it may take every offered word
  // while empty, which keeps the ready input off this enable too
  dstt_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_fill),
    .test_enable (test_mode),
    .clk_gated   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= in_data;
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
