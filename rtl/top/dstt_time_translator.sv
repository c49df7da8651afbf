// TSN time domains

module dstt_time_translator
  import dstt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [TIME_W-1:0] time_now,

  // Register operations, one at a time
  input  logic              op_offset_low,
  input  logic              op_offset_high,
  input  logic              op_deviation,
  input  logic              op_capture,
  input  logic [1:0]        op_domain,
  input  logic [31:0]       op_data,
  output logic              op_done,

  // Read port, index = domain and register word
  input  logic [5:0]        read_index,
  output logic [31:0]       read_data,
  output logic [TIME_W-1:0] capture_time,
  output logic [TIME_W-1:0] capture_tsn
);

  // Domain registers
  logic [31:0]       offset_stage [DOMAINS];
  logic [TIME_W-1:0] offset [DOMAINS];
  logic [TIME_W-1:0] reference [DOMAINS];
  logic [31:0]       deviation [DOMAINS];

  // Operation in flight
  logic              kind_stage;
  logic              kind_commit;
  logic              kind_fold;
  logic              kind_capture;
  logic [1:0]        domain;
  logic [31:0]       data;
  logic [TIME_W-1:0] time_taken;
  logic [9:1]        step;

  logic [31:0]       selected_stage;
  logic [TIME_W-1:0] selected_offset;
  logic [TIME_W-1:0] selected_reference;
  logic [31:0]       selected_deviation;

  // Multiplier pipeline
  logic signed [TIME_W-1:0] difference;
  logic signed [TIME_W-1:0] single;
  logic signed [65:0]       triple;
  logic signed [65:0]       negated;
  logic [31:0]              digits;
  logic signed [65:0]       row [16];
  logic signed [67:0]       pair [8];
  logic signed [71:0]       quad [4];
  logic signed [79:0]       octet [2];
  logic signed [96:0]       total;
  logic [TIME_W-1:0]        scaled;
  logic [TIME_W-1:0]        base;
  logic [TIME_W-1:0]        result;

  // Register write strobes
  logic              stage_write;
  logic              commit_write;
  logic              fold_write;
  logic              capture_write;
  logic              capture_clock;

  // Take the operation and the 5G time it uses
  always_ff @(posedge clk) begin
    if (op_offset_low | op_offset_high | op_deviation | op_capture) begin
      kind_stage <= op_offset_low;
      kind_commit <= op_offset_high;
      kind_fold <= op_deviation;
      kind_capture <= op_capture;
      domain <= op_domain;
      data <= op_data;
      time_taken <= time_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      op_done <= 1'b0;
    end else begin
      step <= {step[8:1], op_offset_low | op_offset_high | op_deviation | op_capture};
      op_done <= (step[2] & (kind_stage | kind_commit)) | (step[9] & (kind_fold | kind_capture));
    end
  end

  // Select the domain
  always_ff @(posedge clk) begin
    selected_stage <= offset_stage[domain];
    selected_offset <= offset[domain];
    selected_reference <= reference[domain];
    selected_deviation <= deviation[domain];
  end

  // Take the difference and the term the product is added to; the operands stay put until
  // the operation ends, so only the stages that need it are pipelined
  always_ff @(posedge clk) begin
    difference <= time_taken - selected_reference;
    base <= (kind_capture ? time_taken : '0) + selected_offset;
  end

  // Form the multiples of the difference that a base-4 digit selects
  always_ff @(posedge clk) begin
    single <= difference;
    triple <= 66'(difference) + (66'(difference) <<< 1);
    negated <= '0 - 66'(difference);
    digits <= selected_deviation;
  end

  // Read the top digit as signed, from -2 to 1, so no sign correction is needed
  always_comb begin
    for (int j = 0; j < 15; j++) begin
      case (digits[2*j +: 2])
        2'd0: row[j] = '0;
        2'd1: row[j] = 66'(single);
        2'd2: row[j] = 66'(single) <<< 1;
        default: row[j] = triple;
      endcase
    end
    case (digits[31:30])
      2'd0: row[15] = '0;
      2'd1: row[15] = 66'(single);
      2'd2: row[15] = negated <<< 1;
      default: row[15] = negated;
    endcase
  end

  // Add the rows in a tree of two-input adders, one level a cycle
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      pair[k] <= 68'(row[2*k]) + (68'(row[2*k+1]) <<< 2);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      quad[k] <= 72'(pair[2*k]) + (72'(pair[2*k+1]) <<< 4);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      octet[k] <= 80'(quad[2*k]) + (80'(quad[2*k+1]) <<< 8);
    end
  end

  always_ff @(posedge clk) begin
    total <= 97'(octet[0]) + (97'(octet[1]) <<< 16);
  end

  // Drop the 40 fraction bits, rounding toward minus infinity
  assign scaled = TIME_W'(total >>> DEVIATION_FRACTION);

  always_ff @(posedge clk) begin
    result <= base + scaled;
  end

  // Write back at the end of the operation
  assign stage_write = step[2] & kind_stage;
  assign commit_write = step[2] & kind_commit;
  assign fold_write = step[9] & kind_fold;
  assign capture_write = step[9] & kind_capture;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    logic              chosen;
    logic              stage_clock;
    logic              time_clock;
    logic              deviation_clock;
    logic [31:0]       stage_word;
    logic [TIME_W-1:0] offset_word;
    logic [TIME_W-1:0] reference_word;
    logic [31:0]       deviation_word;

    assign chosen = domain == 2'(d);

    dstt_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (!rst_n | (stage_write & chosen)),
      .test_enable (test_mode),
      .clk_gated   (stage_clock)
    );

    dstt_clock_gate u_time_gate (
      .clk         (clk),
      .enable      (!rst_n | ((commit_write | fold_write) & chosen)),
      .test_enable (test_mode),
      .clk_gated   (time_clock)
    );

    dstt_clock_gate u_deviation_gate (
      .clk         (clk),
      .enable      (!rst_n | (fold_write & chosen)),
      .test_enable (test_mode),
      .clk_gated   (deviation_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_word <= rst_n ? data : '0;
    end

    always_ff @(posedge time_clock) begin
      if (!rst_n) begin
        offset_word <= '0;
        reference_word <= '0;
      end else begin
        offset_word <= commit_write ? {data, selected_stage} : result;
        reference_word <= time_taken;
      end
    end

    always_ff @(posedge deviation_clock) begin
      deviation_word <= rst_n ? data : '0;
    end

    assign offset_stage[d] = stage_word;
    assign offset[d] = offset_word;
    assign reference[d] = reference_word;
    assign deviation[d] = deviation_word;
  end

  // Capture the 5G time and the domain's time together
  dstt_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (!rst_n | capture_write),
    .test_enable (test_mode),
    .clk_gated   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (!rst_n) begin
      capture_time <= '0;
      capture_tsn <= '0;
    end else begin
      capture_time <= time_taken;
      capture_tsn <= result;
    end
  end

  // Read the domain registers
  always_ff @(posedge clk) begin
    case (read_index[3:0])
      4'd0: read_data <= offset[read_index[5:4]][31:0];
      4'd1: read_data <= offset[read_index[5:4]][63:32];
      4'd2: read_data <= deviation[read_index[5:4]];
      4'd4: read_data <= reference[read_index[5:4]][31:0];
      4'd5: read_data <= reference[read_index[5:4]][63:32];
      default: read_data <= '0;
    endcase
  end

endmodule
