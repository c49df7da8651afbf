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
  logic [7:1]        step;

  logic [31:0]       selected_stage;
  logic [TIME_W-1:0] selected_offset;
  logic [TIME_W-1:0] selected_reference;
  logic [31:0]       selected_deviation;

  // Multiplier pipeline
  logic signed [TIME_W-1:0] difference;
  logic signed [8:0]        digit [4];
  logic signed [72:0]       partial [4];
  logic signed [80:0]       sum_low;
  logic signed [80:0]       sum_high;
  logic signed [96:0]       total;
  logic [TIME_W-1:0]        scaled;
  logic [TIME_W-1:0]        base [5:3];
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

  // Split the deviation into bytes, the top one signed
  always_ff @(posedge clk) begin
    difference <= time_taken - selected_reference;
    digit[0] <= {1'b0, selected_deviation[7:0]};
    digit[1] <= {1'b0, selected_deviation[15:8]};
    digit[2] <= {1'b0, selected_deviation[23:16]};
    digit[3] <= {selected_deviation[31], selected_deviation[31:24]};
    base[3] <= (kind_capture ? time_taken : '0) + selected_offset;
  end

  // Multiply by each byte, then add the partial products in two stages
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      partial[i] <= difference * digit[i];
    end
    base[4] <= base[3];
  end

  always_ff @(posedge clk) begin
    sum_low <= 81'(partial[0]) + (81'(partial[1]) <<< 8);
    sum_high <= 81'(partial[2]) + (81'(partial[3]) <<< 8);
    base[5] <= base[4];
  end

  always_ff @(posedge clk) begin
    total <= 97'(sum_low) + (97'(sum_high) <<< 16);
  end

  // Drop the 40 fraction bits, rounding toward minus infinity
  assign scaled = TIME_W'(total >>> DEVIATION_FRACTION);

  always_ff @(posedge clk) begin
    result <= base[5] + scaled;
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
