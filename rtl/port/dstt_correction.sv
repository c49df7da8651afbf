// Correction field tracker

module dstt_correction
  import dstt_pkg::*;
(
  input  logic                   clk,
  input  logic [TIME_W-1:0]      time_now,
  input  logic [31:0]            egress_latency,
  input  logic [TIME_W-1:0]      ingress_time,
  input  logic [DEVIATION_W-1:0] deviation,
  output logic [TIME_W-1:0]      residence,
  output logic [TIME_W-1:0]      scaled
);

  localparam int CHUNK_W = 8;
  localparam int CHUNKS = RESIDENCE_W / CHUNK_W;
  localparam int PART_W = CHUNK_W + 1 + DEVIATION_W;
  localparam int PRODUCT_W = RESIDENCE_W + DEVIATION_W;
  localparam int SCALED_W = PRODUCT_W - DEVIATION_FRACTION;

  logic [TIME_W-1:0]      residence_raw;
  logic                   residence_negative;
  logic                   residence_over;
  logic [RESIDENCE_W-1:0] residence_clamped;
  logic [TIME_W-1:0]      residence_q;
  logic [RESIDENCE_W-1:0] clamped_q;
  logic [DEVIATION_W-1:0] deviation_q;
  logic [PART_W-1:0]      part_q [CHUNKS];
  logic [PRODUCT_W-1:0]   product;
  logic [TIME_W-1:0]      scaled_q;

  // Form the residence from this cycle's time
  assign residence_raw = time_now + TIME_W'(egress_latency) - ingress_time;

  // Clamp it to 0 .. 2^48 - 1 for the multiplier
  assign residence_negative = residence_raw[TIME_W-1];
  assign residence_over = |residence_raw[TIME_W-2:RESIDENCE_W];
  always_comb begin
    if (residence_negative) begin
      residence_clamped = '0;
    end else if (residence_over) begin
      residence_clamped = '1;
    end else begin
      residence_clamped = residence_raw[RESIDENCE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    residence_q <= residence_raw;
    clamped_q <= residence_clamped;
    deviation_q <= deviation;
  end

  // Multiply each byte by the deviation
  for (genvar i = 0; i < CHUNKS; i++) begin : g_part
    logic signed [CHUNK_W:0]        chunk;
    logic signed [DEVIATION_W-1:0]  factor;
    logic signed [PART_W-1:0]       part;

    assign chunk = $signed({1'b0, clamped_q[i*CHUNK_W+:CHUNK_W]});
    assign factor = $signed(deviation_q);
    assign part = chunk * factor;

    always_ff @(posedge clk) begin
      part_q[i] <= part;
    end
  end

  // Add the shifted parts and keep the integer nanoseconds
  always_comb begin
    product = '0;
    for (int i = 0; i < CHUNKS; i++) begin
      product = product + ({{(PRODUCT_W - PART_W){part_q[i][PART_W-1]}}, part_q[i]} << (i * CHUNK_W));
    end
  end

  always_ff @(posedge clk) begin
    scaled_q <= {{(TIME_W - SCALED_W){product[PRODUCT_W-1]}}, product[PRODUCT_W-1:DEVIATION_FRACTION]};
  end

  assign residence = residence_q;
  assign scaled = scaled_q;

endmodule
