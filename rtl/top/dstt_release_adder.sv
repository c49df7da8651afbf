// Release key and clamp

module dstt_release_adder
  import dstt_pkg::*;
(
  input  logic              clk,
  input  logic [TIME_W-1:0] ingress_time,
  input  logic [23:0]       hold_ns,
  input  logic [TIME_W-1:0] time_now,
  output logic [KEY_W-1:0]  release_key
);

  localparam int LONG_W = TIME_W - KEY_LSB;

  logic [TIME_W-1:0] release_time;
  logic [LONG_W-1:0] release_long;
  logic [LONG_W-1:0] now_long;
  logic [KEY_W-1:0]  ahead_key;
  logic [LONG_W-1:0] lead;

  // Add the hold bound in whole nanoseconds
  assign release_time = ingress_time + {24'd0, hold_ns, 16'd0};

  always_ff @(posedge clk) begin
    release_long <= release_time[TIME_W-1:KEY_LSB];
    now_long <= time_now[TIME_W-1:KEY_LSB];
    ahead_key <= time_now[KEY_LSB +: KEY_W] + KEY_AHEAD_MAX;
  end

  // Take the lead over every time bit above the key's unit, so that a release time of any age
  // before now reads as before it. A good trailer keeps the lead within its signed range.
  assign lead = release_long - now_long;

  // Clamp the key into the window from now to now plus the look-ahead
  always_ff @(posedge clk) begin
    if (lead[LONG_W-1]) begin
      release_key <= now_long[KEY_W-1:0];
    end else if (lead > LONG_W'(KEY_AHEAD_MAX)) begin
      release_key <= ahead_key;
    end else begin
      release_key <= release_long[KEY_W-1:0];
    end
  end

endmodule
