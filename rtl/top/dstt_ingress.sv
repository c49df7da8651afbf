// Modem stream ingress

module dstt_ingress
  import dstt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ready,
  input  logic [TIME_W-1:0] time_now,

  // Modem stream
  input  logic [63:0]       s_axis_tdata,
  input  logic [7:0]        s_axis_tkeep,
  input  logic              s_axis_tlast,
  input  logic              s_axis_tvalid,

  // Stream table
  output logic              lookup_valid,
  output logic [47:0]       lookup_mac,
  output logic              lookup_tagged,
  output logic [11:0]       lookup_vid,
  input  logic              result_valid,
  input  logic              result_hit,
  input  logic [4:0]        result_stream,
  input  logic [2:0]        result_port,
  input  logic [1:0]        result_class,
  input  logic [23:0]       result_hold,

  // Ingress bus launch registers
  output logic [PORTS-1:0]  ing_valid,
  output logic              ing_last,
  output logic [63:0]       ing_data,
  output logic [7:0]        ing_keep,
  output logic              ing_drop,
  output logic [TIME_W-1:0] ing_time,
  output logic [KEY_W-1:0]  ing_key,
  output logic [4:0]        ing_stream,
  output logic [1:0]        ing_class,
  output logic              ing_ptp,
  output logic [1:0]        ing_domain,
  output logic              ing_tagged,

  // Counter events
  output logic              count_frame,
  output logic [1:0]        count_unmatched,
  output logic              count_length,
  output logic              count_trailer
);

  localparam int WORD_W = 1 + 1 + 8 + 64;
  localparam int RESULT_W = 1 + 5 + 3 + 2 + 24;
  localparam int END_W = 1 + 1 + TIME_W + 1 + 2 + 1;
  localparam logic [1:0] TOP_CLASS = 2'(HEAPS - 1);

  // Input register
  logic                in_valid;
  logic [63:0]         in_data;
  logic [7:0]          in_keep;
  logic [3:0]          in_bytes;
  logic [7:0]          in_end;
  logic                in_last;
  logic [63:0]         input_mask;
  logic [63:0]         last_mask;

  // Hold-back register and trailer
  logic                held_valid;
  logic                held_first;
  logic [63:0]         held_data;
  logic [127:0]        trailer_window;
  logic [TIME_W-1:0]   trailer_time;

  // Stripped stream
  logic                strip_valid;
  logic                strip_first;
  logic                strip_last;
  logic [63:0]         strip_data;
  logic [7:0]          strip_keep;
  logic [3:0]          strip_bytes;
  logic [7:0]          strip_index;
  logic [TIME_W-1:0]   strip_trailer;
  logic [TIME_W-1:0]   strip_time;

  // Header fields
  logic [47:0]         word_mac;
  logic                word_tagged;
  logic                word_short;
  logic [11:0]         word_vid;
  logic [47:0]         header_mac;
  logic                header_tagged;
  logic                header_ptp_type;
  logic                header_event;
  logic                header_tagged_ptp_type;
  logic                header_tagged_event;
  logic [1:0]          header_domain;
  logic [1:0]          header_tagged_domain;
  logic                next_tagged;
  logic                next_ptp_type;
  logic                next_event;
  logic                next_tagged_ptp_type;
  logic                next_tagged_event;
  logic [1:0]          next_domain;
  logic [1:0]          next_tagged_domain;

  // Frame end checks
  logic                end_valid;
  logic [TIME_W-1:0]   end_trailer;
  logic [TIME_W-1:0]   end_time;
  logic [7:0]          end_index;
  logic [3:0]          end_bytes;
  logic                end_ptp;
  logic [1:0]          end_domain;
  logic                end_tagged;
  logic [11:0]         end_length;
  logic [TIME_W-1:0]   end_margin;
  logic                end_bad_length;
  logic                end_bad_trailer;

  // FIFO heads
  logic                word_head_valid;
  logic [WORD_W-1:0]   word_head;
  logic                result_head_valid;
  logic [RESULT_W-1:0] result_head;
  logic                end_head_valid;
  logic [END_W-1:0]    end_head;

  logic                head_first;
  logic                head_last;
  logic [7:0]          head_keep;
  logic [63:0]         head_data;
  logic                head_hit;
  logic [4:0]          head_stream;
  logic [2:0]          head_port;
  logic [1:0]          head_class;
  logic [23:0]         head_hold;
  logic                head_drop_length;
  logic                head_drop_trailer;
  logic [TIME_W-1:0]   head_trailer;
  logic                head_ptp;
  logic [1:0]          head_domain;
  logic                head_tagged;
  logic                head_pop;

  // Current frame, from its lookup
  logic                frame_send;
  logic [2:0]          frame_port;
  logic [4:0]          frame_stream;
  logic [1:0]          frame_class;
  logic [23:0]         frame_hold;
  logic                word_send;
  logic [2:0]          word_port;
  logic [4:0]          word_stream;
  logic [1:0]          word_class;
  logic [23:0]         word_hold;

  // Output pipeline, first stage
  logic                out_valid;
  logic                out_send;
  logic [2:0]          out_port;
  logic                out_last;
  logic [63:0]         out_data;
  logic [7:0]          out_keep;
  logic                out_drop;
  logic [TIME_W-1:0]   out_time;
  logic [23:0]         out_hold;
  logic [4:0]          out_stream;
  logic [1:0]          out_class;
  logic                out_ptp;
  logic [1:0]          out_domain;
  logic                out_tagged;

  // Output pipeline, key stage
  logic                key_valid;
  logic                key_send;
  logic [2:0]          key_port;
  logic                key_last;
  logic [63:0]         key_data;
  logic [7:0]          key_keep;
  logic                key_drop;
  logic [TIME_W-1:0]   key_time;
  logic [4:0]          key_stream;
  logic [1:0]          key_class;
  logic                key_ptp;
  logic [1:0]          key_domain;
  logic                key_tagged;

  // Register the modem stream, with absent bytes read as zero
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      input_mask[8*i +: 8] = {8{s_axis_tkeep[i]}};
      last_mask[8*i +: 8] = {8{in_keep[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid & ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata & input_mask;
    in_keep <= s_axis_tkeep;
    in_last <= s_axis_tlast;
    in_bytes <= 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (s_axis_tkeep[i]) begin
        in_bytes <= 4'(i + 1);
      end
    end
    in_end <= s_axis_tkeep & ~{1'b0, s_axis_tkeep[7:1]};
  end

  // Take the trailer as the eight bytes that end the modem frame, selected by the one-hot
  // position of the last byte rather than by a shifter
  assign trailer_window = {in_data, held_data};

  always_comb begin
    trailer_time = '0;
    for (int j = 0; j < 8; j++) begin
      for (int n = 1; n <= 8; n++) begin
        trailer_time[63-8*j -: 8] = trailer_time[63-8*j -: 8] | ({8{in_end[n-1]}} & trailer_window[8*(n+j) +: 8]);
      end
    end
  end

  // Hold back one word, so the word that ends the frame can be dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      strip_valid <= 1'b0;
      count_frame <= 1'b0;
      count_unmatched[0] <= 1'b0;
    end else begin
      strip_valid <= in_valid & held_valid;
      count_frame <= in_valid & in_last;
      count_unmatched[0] <= in_valid & in_last & !held_valid;
      if (in_valid) begin
        held_valid <= !in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_data <= in_data;
      held_first <= !held_valid;
    end
  end

  // Send the held word, which takes the modem's last keep at the frame's end
  always_ff @(posedge clk) begin
    if (in_valid & held_valid) begin
      strip_first <= held_first;
      strip_last <= in_last;
      strip_data <= in_last ? (held_data & last_mask) : held_data;
      strip_keep <= in_last ? in_keep : 8'hFF;
      strip_bytes <= in_last ? in_bytes : 4'd8;
      strip_index <= held_first ? 8'd0 : strip_index + 8'(strip_index != 8'hFF);
      strip_trailer <= trailer_time;
      strip_time <= time_now;
    end
  end

  // Queue the stripped words until their frame's lookup is done
  dstt_flop_fifo #(
    .WIDTH  (WORD_W),
    .ADDR_W (3)
  ) u_word_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (strip_valid),
    .push_data  ({strip_first, strip_last, strip_keep, strip_data}),
    .pop        (head_pop),
    .head_valid (word_head_valid),
    .head_data  (word_head)
  );

  // Parse the header words
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      word_mac[47-8*i -: 8] = strip_data[8*i +: 8];
    end
  end

  // Read a tag only from a frame that holds the whole tag, as a MAC only from six bytes
  assign word_tagged = strip_data[39:32] == 8'h81 && strip_data[47:40] == 8'h00
                     && (!strip_last || strip_bytes == 4'd8);
  assign word_short = strip_last && strip_bytes < 4'd6;
  assign word_vid = {strip_data[51:48], strip_data[63:56]};

  always_comb begin
    next_tagged = header_tagged;
    next_ptp_type = header_ptp_type;
    next_event = header_event;
    next_tagged_ptp_type = header_tagged_ptp_type;
    next_tagged_event = header_tagged_event;
    next_domain = header_domain;
    next_tagged_domain = header_tagged_domain;
    if (strip_index == 8'd0) begin
      next_tagged = 1'b0;
      next_ptp_type = 1'b0;
      next_event = 1'b0;
    end
    if (strip_index <= 8'd1) begin
      next_tagged_ptp_type = 1'b0;
      next_tagged_event = 1'b0;
      next_domain = 2'd0;
      next_tagged_domain = 2'd0;
    end
    if (strip_index == 8'd1) begin
      next_tagged = word_tagged;
      next_ptp_type = strip_data[39:32] == 8'h88 && strip_data[47:40] == 8'hF7;
      next_event = strip_data[51:50] == 2'd0;
    end
    if (strip_index == 8'd2) begin
      next_tagged_ptp_type = strip_data[7:0] == 8'h88 && strip_data[15:8] == 8'hF7;
      next_tagged_event = strip_data[19:18] == 2'd0;
      next_domain = strip_data[17:16];
      next_tagged_domain = strip_data[49:48];
    end
  end

  always_ff @(posedge clk) begin
    if (strip_valid) begin
      header_tagged <= next_tagged;
      header_ptp_type <= next_ptp_type;
      header_event <= next_event;
      header_tagged_ptp_type <= next_tagged_ptp_type;
      header_tagged_event <= next_tagged_event;
      header_domain <= next_domain;
      header_tagged_domain <= next_tagged_domain;
      if (strip_index == 8'd0) begin
        header_mac <= word_mac;
      end
    end
  end

  // Request the lookup once the tag is known, or at a one-word frame's end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= strip_valid & (strip_index == 8'd1 || (strip_index == 8'd0 && strip_last));
    end
  end

  always_ff @(posedge clk) begin
    if (strip_index != 8'd0) begin
      lookup_mac <= header_mac;
    end else if (word_short) begin
      lookup_mac <= '0;
    end else begin
      lookup_mac <= word_mac;
    end
    lookup_tagged <= (strip_index == 8'd1) & word_tagged;
    lookup_vid <= (strip_index == 8'd1) ? word_vid : 12'd0;
  end

  dstt_flop_fifo #(
    .WIDTH  (RESULT_W),
    .ADDR_W (3)
  ) u_result_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (result_valid),
    .push_data  ({result_hit, result_stream, result_port, result_class, result_hold}),
    .pop        (head_pop & head_first),
    .head_valid (result_head_valid),
    .head_data  (result_head)
  );

  // Capture the frame's end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= strip_valid & strip_last;
    end
  end

  always_ff @(posedge clk) begin
    if (strip_valid & strip_last) begin
      end_trailer <= strip_trailer;
      end_time <= strip_time;
      end_index <= strip_index;
      end_bytes <= strip_bytes;
      end_ptp <= next_tagged ? (next_tagged_ptp_type & next_tagged_event) : (next_ptp_type & next_event);
      end_domain <= next_tagged ? (next_tagged_domain & {2{next_tagged_ptp_type}}) : (next_domain & {2{next_ptp_type}});
      end_tagged <= next_tagged;
    end
  end

  // Check the stripped length and the trailer time
  assign end_length = {1'b0, end_index, 3'b000} + {8'd0, end_bytes};
  assign end_bad_length = end_length < 12'(MIN_LENGTH) || end_length > 12'(MAX_LENGTH);

  // I is after T when I - T mod 2^64 lies in 1 to 2^63 - 1, so a frame across the wrap passes
  assign end_margin = end_trailer - end_time;
  assign end_bad_trailer = !end_margin[TIME_W-1] && end_trailer != end_time;

  dstt_flop_fifo #(
    .WIDTH  (END_W),
    .ADDR_W (3)
  ) u_end_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (end_valid),
    .push_data  ({end_bad_length, end_bad_trailer, end_trailer, end_ptp, end_domain, end_tagged}),
    .pop        (head_pop & head_last),
    .head_valid (end_head_valid),
    .head_data  (end_head)
  );

  // Release the head word once its frame's lookup and end checks are in
  assign {head_first, head_last, head_keep, head_data} = word_head;
  assign {head_hit, head_stream, head_port, head_class, head_hold} = result_head;
  assign {head_drop_length, head_drop_trailer, head_trailer, head_ptp, head_domain, head_tagged} = end_head;

  assign head_pop = word_head_valid
                  & (!head_first | result_head_valid)
                  & (!head_last | end_head_valid);

  always_comb begin
    if (head_first) begin
      word_send = head_hit & (head_port < 3'(PORTS));
      word_port = head_port;
      word_stream = head_stream;
      word_class = (head_class > TOP_CLASS) ? TOP_CLASS : head_class;
      word_hold = head_hold;
    end else begin
      word_send = frame_send;
      word_port = frame_port;
      word_stream = frame_stream;
      word_class = frame_class;
      word_hold = frame_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop & head_first) begin
      frame_send <= word_send;
      frame_port <= word_port;
      frame_stream <= word_stream;
      frame_class <= word_class;
      frame_hold <= word_hold;
    end
  end

  // Count the frame's fate once: unmatched, then length, then trailer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      count_unmatched[1] <= 1'b0;
      count_length <= 1'b0;
      count_trailer <= 1'b0;
    end else begin
      out_valid <= head_pop;
      count_unmatched[1] <= head_pop & head_last & !word_send;
      count_length <= head_pop & head_last & word_send & head_drop_length;
      count_trailer <= head_pop & head_last & word_send & !head_drop_length & head_drop_trailer;
    end
  end

  always_ff @(posedge clk) begin
    out_send <= word_send;
    out_port <= word_port;
    out_last <= head_last;
    out_data <= head_data;
    out_keep <= head_keep;
    out_drop <= head_drop_length | head_drop_trailer;
    out_time <= head_trailer;
    out_hold <= word_hold;
    out_stream <= word_stream;
    out_class <= word_class;
    out_ptp <= head_ptp;
    out_domain <= head_domain;
    out_tagged <= head_tagged;
  end

  // Form the release key over two stages
  dstt_release_adder u_release_adder (
    .clk          (clk),
    .ingress_time (out_time),
    .hold_ns      (out_hold),
    .time_now     (time_now),
    .release_key  (ing_key)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    key_send <= out_send;
    key_port <= out_port;
    key_last <= out_last;
    key_data <= out_data;
    key_keep <= out_keep;
    key_drop <= out_drop;
    key_time <= out_time;
    key_stream <= out_stream;
    key_class <= out_class;
    key_ptp <= out_ptp;
    key_domain <= out_domain;
    key_tagged <= out_tagged;
  end

  // Launch the word to its partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        ing_valid[p] <= key_valid & key_send & (key_port == 3'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    ing_last <= key_last;
    ing_data <= key_data;
    ing_keep <= key_keep;
    ing_drop <= key_drop;
    ing_time <= key_time;
    ing_stream <= key_stream;
    ing_class <= key_class;
    ing_ptp <= key_ptp;
    ing_domain <= key_domain;
    ing_tagged <= key_tagged;
  end

endmodule
