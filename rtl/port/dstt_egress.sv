// Egress reader and MAC stream

module dstt_egress
  import dstt_pkg::*;
  import dstt_port_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  input  logic [TIME_W-1:0]                    time_now,
  input  logic [31:0]                          egress_latency,
  input  logic [DOMAINS-1:0][DEVIATION_W-1:0]  deviation,

  output logic                                 room,
  input  logic                                 push_valid,
  input  logic [CELL_W-1:0]                    push_index,
  input  logic                                 desc_valid,
  input  logic [TIME_W-1:0]                    desc_time,
  input  descriptor_t                          desc_info,

  output logic                                 read_valid,
  output logic [1:0]                           read_bank,
  output logic [CELL_W-1:0]                    read_row,
  input  logic [BANKS-1:0][LINE_W-1:0]         read_data,

  output logic [CELL_W-1:0]                    link_cell,
  input  logic [CELL_W-1:0]                    link_next,

  output logic                                 return_valid,
  output logic [CELL_W-1:0]                    return_first,
  output logic [CELL_W-1:0]                    return_last,
  output logic [CELL_W:0]                      return_count,

  output logic                                 frame_sent,
  output logic                                 ptp_corrected,

  output logic [WORD_W-1:0]                    m_axis_tdata,
  output logic [7:0]                           m_axis_tkeep,
  output logic                                 m_axis_tlast,
  output logic                                 m_axis_tvalid,
  input  logic                                 m_axis_tready
);

  localparam int RING = 4;
  localparam int OUT_W = WORD_W + 8 + 2;

  // Turn a field between wire byte order and its big-endian value
  function automatic logic [WORD_W-1:0] swap_bytes(input logic [WORD_W-1:0] value);
    for (int i = 0; i < 8; i++) begin
      swap_bytes[8*i+:8] = value[WORD_W-8-8*i+:8];
    end
  endfunction

  // Frame queue of two entries: the frame being sent and the next one
  logic [1:0]          entry_valid;
  logic [1:0]          entry_read;
  logic [1:0]          entry_desc;
  logic [1:0]          entry_done;
  logic [CELL_W-1:0]   entry_index     [2];
  logic [TIME_W-1:0]   entry_time      [2];
  descriptor_t         entry_info      [2];
  logic [7:0]          entry_last_word [2];
  logic [LINE_INDEX_W-1:0] entry_last_line [2];
  logic                head_ptr;
  logic                tail_ptr;
  logic                desc_ptr;

  // Line reader
  logic                    reading;
  logic                    read_ptr;
  logic [LINE_INDEX_W-1:0] read_line;
  logic [CELL_W-1:0]       read_cell;
  logic [CELL_W-1:0]       next_cell_q;
  logic                    start_pending;
  logic                    start_from_entry;
  logic                    reader_active;
  logic [CELL_W-1:0]       current_cell;
  logic [LINE_INDEX_W-1:0] current_line;
  logic                    current_desc;
  logic                    current_last;
  logic                    field_gate;
  logic                    bank_free;
  logic                    ring_space;
  logic                    fetch;
  logic [2:0]              reserved;
  logic [1:0]              write_slot;

  // Read pipeline toward the ring
  logic                    read_valid_q;
  logic [1:0]              read_bank_q;
  logic [CELL_W-1:0]       read_row_q;
  logic [1:0]              read_slot_q;
  logic [1:0]              read_capture_q;
  logic                    read_frame_q;
  logic                    arrive_valid_q;
  logic [1:0]              arrive_bank_q;
  logic [1:0]              arrive_slot_q;
  logic [1:0]              arrive_capture_q;
  logic                    arrive_frame_q;
  logic                    arrive_tagged;
  logic [LINE_W-1:0]       arrive_line;

  // Ring of lines read ahead of the port
  logic [LINE_W-1:0]       ring [RING];
  logic [RING-1:0]         ring_filled;

  // Word presenter
  logic [7:0]              word;
  logic [1:0]              present_slot;
  logic                    present_half;
  logic                    head_ptp;
  logic                    head_tagged;
  logic [2:0]              head_tail_bytes;
  logic                    head_first;
  logic                    head_last;
  logic                    present_valid;
  logic [WORD_W-1:0]       raw_word;
  logic [WORD_W-1:0]       word_data;
  logic [7:0]              word_keep;
  logic                    accept;
  logic                    consume;
  logic                    retire;
  logic                    field_word;

  // Correction tracker
  logic                    tracker_ptr;
  logic                    tracker_usable;
  logic                    tracker_last;
  logic [1:0]              tracker_run;
  logic                    armed;
  logic [TIME_W-1:0]       residence;
  logic [TIME_W-1:0]       scaled;
  logic [WORD_W-1:0]       field_wire;
  logic [WORD_W-1:0]       field_in;
  logic [WORD_W-1:0]       field_value_wire;
  logic [WORD_W-1:0]       field_sum;
  logic [WORD_W-1:0]       field_out_q;
  logic [WORD_W-1:0]       field_value;
  logic                    field_commit;

  // Output stage
  logic                    skid_ready;
  logic [OUT_W-1:0]        out_data;
  logic                    out_first;
  logic                    first_sent_q;
  logic                    frame_sent_q;
  logic                    ptp_corrected_q;

  // Admit a frame while a queue entry is free
  assign room = ~(entry_valid[0] & entry_valid[1]);

  // Track the queue entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_read <= '0;
      entry_desc <= '0;
      entry_done <= '0;
      head_ptr <= 1'b0;
      tail_ptr <= 1'b0;
      desc_ptr <= 1'b0;
    end else begin
      if (push_valid) begin
        entry_valid[tail_ptr] <= 1'b1;
        entry_read[tail_ptr] <= 1'b0;
        entry_desc[tail_ptr] <= 1'b0;
        entry_done[tail_ptr] <= 1'b0;
        tail_ptr <= ~tail_ptr;
        desc_ptr <= tail_ptr;
      end
      if (desc_valid) begin
        entry_desc[desc_ptr] <= 1'b1;
      end
      if (start_pending) begin
        entry_read[read_ptr] <= 1'b1;
      end
      if (field_commit) begin
        entry_done[head_ptr] <= 1'b1;
      end
      if (retire) begin
        entry_valid[head_ptr] <= 1'b0;
        entry_desc[head_ptr] <= 1'b0;
        head_ptr <= ~head_ptr;
      end
    end
  end

  // Hold each entry's index and descriptor
  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic load_index;
    logic load_desc;
    logic entry_clk;

    assign load_index = push_valid & (tail_ptr == 1'(slot));
    assign load_desc = desc_valid & (desc_ptr == 1'(slot));

    dstt_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_index | load_desc),
      .test_enable (test_mode),
      .clk_gated   (entry_clk)
    );

    logic [CELL_W-1:0]       index_q;
    logic [TIME_W-1:0]       time_q;
    descriptor_t             info_q;
    logic [7:0]              last_word_q;
    logic [LINE_INDEX_W-1:0] last_line_q;

    always_ff @(posedge entry_clk) begin
      if (load_index) begin
        index_q <= push_index;
      end
      if (load_desc) begin
        time_q <= desc_time;
        info_q <= desc_info;
        last_word_q <= 8'((desc_info.length - 1'b1) >> 3);
        last_line_q <= LINE_INDEX_W'((desc_info.length - 1'b1) >> 4);
      end
    end

    assign entry_index[slot] = index_q;
    assign entry_time[slot] = time_q;
    assign entry_info[slot] = info_q;
    assign entry_last_word[slot] = last_word_q;
    assign entry_last_line[slot] = last_line_q;
  end

  // Start the next unread frame, taking its index as it is pushed
  assign start_from_entry = entry_valid[read_ptr] & ~entry_read[read_ptr];
  assign start_pending = ~reading & (start_from_entry | (push_valid & (tail_ptr == read_ptr)));
  assign reader_active = reading | start_pending;
  assign current_cell = reading ? read_cell : start_from_entry ? entry_index[read_ptr] : push_index;
  assign current_line = reading ? read_line : '0;
  assign current_desc = entry_valid[read_ptr] & entry_desc[read_ptr];
  assign current_last = current_desc & (current_line == entry_last_line[read_ptr]);

  // Hold lines 1 and 2 of a later frame until the field of the frame ahead is summed
  assign field_gate = ~(current_line == 1 || current_line == 2) | (read_ptr == head_ptr) | entry_done[head_ptr];

  // Never read one bank in two cycles running, so an ingress write waits at most one cycle
  assign bank_free = ~(read_valid_q & (read_bank_q == current_line[1:0]));
  assign ring_space = reserved != 3'(RING);

  // Fetch a line once the descriptor tells where the frame ends
  assign fetch = reader_active & (current_line < 3 | current_desc) & field_gate & bank_free & ring_space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_ptr <= 1'b0;
      read_valid_q <= 1'b0;
      write_slot <= '0;
    end else begin
      reading <= reader_active & ~(fetch & current_last);
      if (fetch & current_last) begin
        read_ptr <= ~read_ptr;
      end
      read_valid_q <= fetch;
      if (fetch) begin
        write_slot <= write_slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_line <= fetch ? current_line + 1'b1 : current_line;
    read_cell <= (fetch & (current_line[1:0] == 2'd3)) ? next_cell_q : current_cell;
    next_cell_q <= link_next;
    if (fetch) begin
      read_bank_q <= current_line[1:0];
      read_row_q <= current_cell;
      read_slot_q <= write_slot;
      read_capture_q <= {current_line == 2, current_line == 1};
      read_frame_q <= read_ptr;
    end
  end

  // Fetch the next cell a cycle ahead, because a cell lasts at least three line reads
  assign link_cell = read_cell;
  assign read_valid = read_valid_q;
  assign read_bank = read_bank_q;
  assign read_row = read_row_q;

  // Follow each read to the cycle its data leaves the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid_q <= 1'b0;
    end else begin
      arrive_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    arrive_bank_q <= read_bank_q;
    arrive_slot_q <= read_slot_q;
    arrive_capture_q <= read_valid_q ? read_capture_q : 2'b00;
    arrive_frame_q <= read_frame_q;
  end

  assign arrive_line = read_data[arrive_bank_q];
  assign arrive_tagged = entry_info[arrive_frame_q].vlan_tagged;

  // Store arriving lines in the ring
  for (genvar slot = 0; slot < RING; slot++) begin : g_ring
    logic load;
    logic ring_clk;

    assign load = arrive_valid_q & (arrive_slot_q == 2'(slot));

    dstt_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode),
      .clk_gated   (ring_clk)
    );

    logic [LINE_W-1:0] line_q;

    always_ff @(posedge ring_clk) begin
      line_q <= arrive_line;
    end

    assign ring[slot] = line_q;
  end

  // Capture the correction field as its lines pass, in wire byte order
  logic field_in_clk;

  dstt_clock_gate u_field_in_gate (
    .clk         (clk),
    .enable      (|arrive_capture_q),
    .test_enable (test_mode),
    .clk_gated   (field_in_clk)
  );

  always_ff @(posedge field_in_clk) begin
    if (arrive_capture_q[0] & ~arrive_tagged) begin
      field_wire <= arrive_line[111:48];
    end
    if (arrive_capture_q[0] & arrive_tagged) begin
      field_wire[47:0] <= arrive_line[127:80];
    end
    if (arrive_capture_q[1] & arrive_tagged) begin
      field_wire[63:48] <= arrive_line[15:0];
    end
  end

  // Count reserved ring slots from fetch to consume
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      ring_filled <= '0;
    end else begin
      reserved <= reserved + 3'(fetch) - 3'(consume);
      for (int slot = 0; slot < RING; slot++) begin
        if (arrive_valid_q && arrive_slot_q == 2'(slot)) begin
          ring_filled[slot] <= 1'b1;
        end else if (consume && present_slot == 2'(slot)) begin
          ring_filled[slot] <= 1'b0;
        end
      end
    end
  end

  // Pick the frame whose product is being formed
  assign tracker_ptr = (entry_valid[head_ptr] & ~entry_done[head_ptr]) ? head_ptr : ~head_ptr;
  assign tracker_usable = entry_valid[tracker_ptr] & entry_desc[tracker_ptr] & ~entry_done[tracker_ptr];

  // Count the cycles the tracker has run on this frame's ingress time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_run <= '0;
      tracker_last <= 1'b0;
    end else begin
      tracker_last <= tracker_ptr;
      if (!tracker_usable) begin
        tracker_run <= '0;
      end else if (tracker_ptr != tracker_last) begin
        tracker_run <= 2'd1;
      end else if (tracker_run != 2'd3) begin
        tracker_run <= tracker_run + 1'b1;
      end
    end
  end

  // A first word taken in cycle c needs the product of cycle c - 2, so hold it until one full cycle has run
  assign armed = tracker_usable & (tracker_ptr == head_ptr) & (tracker_ptr == tracker_last) & (tracker_run != 2'd0);

  dstt_correction u_correction (
    .clk            (clk),
    .time_now       (time_now),
    .egress_latency (egress_latency),
    .ingress_time   (entry_time[tracker_ptr]),
    .deviation      (deviation[entry_info[tracker_ptr].domain]),
    .residence      (residence),
    .scaled         (scaled)
  );

  // Sum the field in the cycle after the first word is taken, then hold it
  assign field_commit = first_sent_q;
  assign field_in = swap_bytes(field_wire);
  assign field_sum = field_in + residence + scaled;
  assign field_value = field_commit ? field_sum : field_out_q;
  assign field_value_wire = swap_bytes(field_value);

  logic field_out_clk;

  dstt_clock_gate u_field_out_gate (
    .clk         (clk),
    .enable      (field_commit),
    .test_enable (test_mode),
    .clk_gated   (field_out_clk)
  );

  always_ff @(posedge field_out_clk) begin
    field_out_q <= field_sum;
  end

  // Present the head frame one word a cycle
  assign head_ptp = entry_info[head_ptr].ptp;
  assign head_tagged = entry_info[head_ptr].vlan_tagged;
  assign head_tail_bytes = entry_info[head_ptr].length[2:0];
  assign head_first = word == '0;
  assign head_last = word == entry_last_word[head_ptr];
  assign present_valid = entry_valid[head_ptr] & entry_desc[head_ptr] & ring_filled[present_slot] & (~head_first | armed);
  assign raw_word = present_half ? ring[present_slot][LINE_W-1:WORD_W] : ring[present_slot][WORD_W-1:0];

  // Rewrite the correction field bytes of an event message
  always_comb begin
    word_data = raw_word;
    field_word = 1'b0;
    if (head_ptp && !head_tagged) begin
      if (word == 8'd2) begin
        word_data[63:48] = field_value_wire[15:0];
        field_word = 1'b1;
      end
      if (word == 8'd3) begin
        word_data[47:0] = field_value_wire[63:16];
        field_word = 1'b1;
      end
    end
    if (head_ptp && head_tagged) begin
      if (word == 8'd3) begin
        word_data[63:16] = field_value_wire[47:0];
        field_word = 1'b1;
      end
      if (word == 8'd4) begin
        word_data[15:0] = field_value_wire[63:48];
        field_word = 1'b1;
      end
    end
  end

  // Mark the bytes that are valid in the last word
  always_comb begin
    word_keep = 8'hFF;
    if (head_last && head_tail_bytes != 3'd0) begin
      word_keep = 8'hFF >> (4'd8 - {1'b0, head_tail_bytes});
    end
  end

  assign accept = present_valid & skid_ready;
  assign consume = accept & (head_last | present_half);
  assign retire = accept & head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      present_slot <= '0;
      present_half <= 1'b0;
    end else if (accept) begin
      word <= head_last ? '0 : word + 1'b1;
      present_half <= ~consume;
      if (consume) begin
        present_slot <= present_slot + 1'b1;
      end
    end
  end

  // Return the frame's cells at its last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      return_first <= entry_index[head_ptr];
      return_last <= entry_info[head_ptr].last_cell;
      return_count <= (CELL_W + 1)'(entry_info[head_ptr].cells);
    end
  end

  // Register the stream toward the MAC
  dstt_skid_buffer #(
    .WIDTH (OUT_W)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (present_valid),
    .in_ready  (skid_ready),
    .in_data   ({head_first, head_last, word_keep, word_data}),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  (out_data)
  );

  assign m_axis_tdata = out_data[WORD_W-1:0];
  assign m_axis_tkeep = out_data[WORD_W+:8];
  assign m_axis_tlast = out_data[WORD_W+8];
  assign out_first = out_data[WORD_W+9];

  // Note each first and last word the MAC takes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_sent_q <= 1'b0;
      frame_sent_q <= 1'b0;
      ptp_corrected_q <= 1'b0;
    end else begin
      first_sent_q <= m_axis_tvalid & m_axis_tready & out_first;
      frame_sent_q <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
      ptp_corrected_q <= field_commit & head_ptp;
    end
  end

  assign frame_sent = frame_sent_q;
  assign ptp_corrected = ptp_corrected_q;

  // Internal invariants
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push_valid |-> room);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) accept & field_word |-> field_commit | entry_done[head_ptr]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) |arrive_capture_q |-> entry_valid[arrive_frame_q] & entry_desc[arrive_frame_q]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) desc_valid |-> desc_info.length >= LENGTH_W'(MIN_LENGTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) field_commit |-> entry_valid[head_ptr] & ~entry_done[head_ptr]);

endmodule
