// Stream table

module dstt_stream_table
  import dstt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Register access, word e * 4 + w
  input  logic        write,
  input  logic [4:0]  access_entry,
  input  logic [1:0]  access_word,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // Lookup request
  input  logic        lookup_valid,
  input  logic [47:0] lookup_mac,
  input  logic        lookup_tagged,
  input  logic [11:0] lookup_vid,

  // Lookup result, three cycles after the request
  output logic        result_valid,
  output logic        result_hit,
  output logic [4:0]  result_stream,
  output logic [2:0]  result_port,
  output logic [1:0]  result_class,
  output logic [23:0] result_hold
);

  logic [31:0]  mac_low [STREAMS];
  logic [29:0]  mac_high [STREAMS];
  logic [4:0]   destination [STREAMS];
  logic [23:0]  hold [STREAMS];

  logic [3:0]   word_enable [STREAMS];
  logic [3:0]   word_clock [STREAMS];
  logic [31:0]  load_data;

  logic [STREAMS-1:0] match;
  logic               match_valid;
  logic [STREAMS-1:0] first;
  logic               first_valid;
  logic               first_hit;
  logic [4:0]         select_stream;
  logic [4:0]         select_destination;
  logic [23:0]        select_hold;

  // Load every word during reset, so the table comes up cleared
  assign load_data = rst_n ? write_data : '0;

  for (genvar e = 0; e < STREAMS; e++) begin : g_entry
    for (genvar w = 0; w < 4; w++) begin : g_word
      assign word_enable[e][w] = !rst_n | (write & (access_entry == 5'(e)) & (access_word == 2'(w)));

      dstt_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_enable[e][w]),
        .test_enable (test_mode),
        .clk_gated   (word_clock[e][w])
      );
    end

    logic [31:0] mac_low_word;
    logic [29:0] mac_high_word;
    logic [4:0]  destination_word;
    logic [23:0] hold_word;

    always_ff @(posedge word_clock[e][0]) begin
      mac_low_word <= load_data;
    end

    always_ff @(posedge word_clock[e][1]) begin
      mac_high_word <= {load_data[31], load_data[28:0]};
    end

    always_ff @(posedge word_clock[e][2]) begin
      destination_word <= {load_data[5:4], load_data[2:0]};
    end

    always_ff @(posedge word_clock[e][3]) begin
      hold_word <= load_data[23:0];
    end

    assign mac_low[e] = mac_low_word;
    assign mac_high[e] = mac_high_word;
    assign destination[e] = destination_word;
    assign hold[e] = hold_word;
  end

  // Read back a register word
  always_ff @(posedge clk) begin
    case (access_word)
      2'd0: read_data <= mac_low[access_entry];
      2'd1: read_data <= {mac_high[access_entry][29], 2'b00, mac_high[access_entry][28:0]};
      2'd2: read_data <= {26'd0, destination[access_entry][4:3], 1'b0, destination[access_entry][2:0]};
      default: read_data <= {8'd0, hold[access_entry]};
    endcase
  end

  // Compare every entry
  always_ff @(posedge clk) begin
    for (int e = 0; e < STREAMS; e++) begin
      match[e] <= mac_high[e][29]
                & (lookup_mac == {mac_high[e][15:0], mac_low[e]})
                & (mac_high[e][28] ? (lookup_tagged & (lookup_vid == mac_high[e][27:16])) : !lookup_tagged);
    end
  end

  // Keep the lowest matching index
  always_ff @(posedge clk) begin
    first <= match & ~(match - 1'b1);
    first_hit <= |match;
  end

  // Select the winning entry as an AND-OR over the one-hot first match
  always_comb begin
    select_stream = '0;
    select_destination = '0;
    select_hold = '0;
    for (int e = 0; e < STREAMS; e++) begin
      select_stream = select_stream | ({5{first[e]}} & 5'(e));
      select_destination = select_destination | ({5{first[e]}} & destination[e]);
      select_hold = select_hold | ({24{first[e]}} & hold[e]);
    end
  end

  always_ff @(posedge clk) begin
    result_hit <= first_hit;
    result_stream <= select_stream;
    result_port <= select_destination[2:0];
    result_class <= select_destination[4:3];
    result_hold <= select_hold;
  end

  // Track the request through the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      first_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      match_valid <= lookup_valid;
      first_valid <= match_valid;
      result_valid <= first_valid;
    end
  end

endmodule
