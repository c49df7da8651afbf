// Release key and clamp

module dstt_release_adder
  import dstt_pkg::*;
(
  input  logic             clk,
  input  logic [24:0]      ingress_ns,    // ingress time bits 40:16
  input  logic [23:0]      hold_ns,
  input  logic [KEY_W-1:0] now_key,
  output logic [KEY_W-1:0] release_key
);

  logic [24:0]      release_ns;
  logic [KEY_W-1:0] raw_key;
  logic [KEY_W-1:0] now_held;
  logic [KEY_W-1:0] ahead_key;
  logic [KEY_W-1:0] lead;

  // Add the hold bound in whole nanoseconds
  assign release_ns = ingress_ns + {1'b0, hold_ns};

  always_ff @(posedge clk) begin
    raw_key <= KEY_W'(release_ns >> 2);
    now_held <= now_key;
    ahead_key <= now_key + KEY_AHEAD_MAX;
  end

  // Clamp the key into the window from now to now plus the look-ahead
  assign lead = raw_key - now_held;

  always_ff @(posedge clk) begin
    if (lead[KEY_W-1]) begin
      release_key <= now_held;
    end else if (lead > KEY_AHEAD_MAX) begin
      release_key <= ahead_key;
    end else begin
      release_key <= raw_key;
    end
  end

endmodule
