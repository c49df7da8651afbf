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

  localparam logic [96:0] SIGN_CONSTANT = -(97'h55555555 << 66);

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
  logic [7:1]        step;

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
  logic [96:0]              tree0 [17];
  logic [96:0]              tree1 [12];
  logic [96:0]              tree2 [8];
  logic [96:0]              tree3 [6];
  logic [96:0]              partial [6];
  logic [96:0]              tree4 [4];
  logic [96:0]              tree5 [3];
  logic [96:0]              tree6 [2];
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

  // Full adders across a word, modulo 2^97
  function automatic logic [96:0] sum3(input logic [96:0] a, input logic [96:0] b, input logic [96:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [96:0] carry3(input logic [96:0] a, input logic [96:0] b, input logic [96:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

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
      step <= {step[6:1], op_offset_low | op_offset_high | op_deviation | op_capture};
      op_done <= (step[2] & (kind_stage | kind_commit)) | (step[7] & (kind_fold | kind_capture));
    end
  end

  // Select the domain
  always_ff @(posedge clk) begin
    selected_stage <= offset_stage[domain];
    selected_offset <= offset[domain];
    selected_reference <= reference[domain];
    selected_deviation <= deviation[domain];
  end

  // Take the difference and the term the product is added to. The operands stay put until
  // the operation ends, so only the multiplier's own stages are pipelined.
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

  // Reduce the rows to six in carry-save form. Each row's sign goes in as its inverse one
  // place above the row, and one constant row takes back what that adds, so no row needs
  // sign extension.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      tree0[j] = 97'({~row[j][65], row[j]}) << (2 * j);
    end
    tree0[16] = SIGN_CONSTANT;
    for (int g = 0; g < 5; g++) begin
      tree1[2*g] = sum3(tree0[3*g], tree0[3*g+1], tree0[3*g+2]);
      tree1[2*g+1] = carry3(tree0[3*g], tree0[3*g+1], tree0[3*g+2]);
    end
    tree1[10] = tree0[15];
    tree1[11] = tree0[16];
    for (int g = 0; g < 4; g++) begin
      tree2[2*g] = sum3(tree1[3*g], tree1[3*g+1], tree1[3*g+2]);
      tree2[2*g+1] = carry3(tree1[3*g], tree1[3*g+1], tree1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      tree3[2*g] = sum3(tree2[3*g], tree2[3*g+1], tree2[3*g+2]);
      tree3[2*g+1] = carry3(tree2[3*g], tree2[3*g+1], tree2[3*g+2]);
    end
    tree3[4] = tree2[6];
    tree3[5] = tree2[7];
  end

  always_ff @(posedge clk) begin
    partial <= tree3;
  end

  // Reduce the six to two and add them
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      tree4[2*g] = sum3(partial[3*g], partial[3*g+1], partial[3*g+2]);
      tree4[2*g+1] = carry3(partial[3*g], partial[3*g+1], partial[3*g+2]);
    end
    tree5[0] = sum3(tree4[0], tree4[1], tree4[2]);
    tree5[1] = carry3(tree4[0], tree4[1], tree4[2]);
    tree5[2] = tree4[3];
    tree6[0] = sum3(tree5[0], tree5[1], tree5[2]);
    tree6[1] = carry3(tree5[0], tree5[1], tree5[2]);
  end

  always_ff @(posedge clk) begin
    total <= tree6[0] + tree6[1];
  end

  // Drop the 40 fraction bits, rounding toward minus infinity
  assign scaled = TIME_W'(total >>> DEVIATION_FRACTION);

  always_ff @(posedge clk) begin
    result <= base + scaled;
  end

  // Write back at the end of the operation
  assign stage_write = step[2] & kind_stage;
  assign commit_write = step[2] & kind_commit;
  assign fold_write = step[7] & kind_fold;
  assign capture_write = step[7] & kind_capture;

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
