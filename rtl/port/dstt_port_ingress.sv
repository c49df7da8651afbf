// Ingress writer of the port partition

module dstt_port_ingress
  import dstt_pkg::*;
  import dstt_port_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  logic                         in_valid,
  input  logic                         in_last,
  input  logic                         in_drop,
  input  logic                         in_ptp,
  input  logic                         in_tagged,
  input  logic [WORD_W-1:0]            in_data,
  input  logic [7:0]                   in_keep,
  input  logic [TIME_W-1:0]            in_time,
  input  logic [KEY_W-1:0]             in_key,
  input  logic [4:0]                   in_stream,
  input  logic [1:0]                   in_class,
  input  logic [1:0]                   in_domain,

  input  logic [CELL_W:0]              free_count,
  input  logic [CELL_W-1:0]            free_head,
  output logic                         alloc,

  output logic                         return_valid,
  output logic [CELL_W-1:0]            return_first,
  output logic [CELL_W-1:0]            return_last,
  output logic [CELL_W:0]              return_count,

  output logic [BANKS-1:0]             line_valid,
  output logic [BANKS-1:0][CELL_W-1:0] line_row,
  output logic [BANKS-1:0][LINE_W-1:0] line_data,
  input  logic [BANKS-1:0]             line_done,

  output logic                         desc_valid,
  output logic [CELL_W-1:0]            desc_row,
  output logic [TIME_W-1:0]            desc_time,
  output descriptor_t                  desc_info,
  input  logic                         desc_done,

  output logic [HEAPS-1:0]             insert_valid,
  output logic [7:0]                   insert_index,
  output logic [KEY_W-1:0]             insert_key,
  input  logic [HEAPS-1:0]             heap_ready,
  input  logic [HEAPS-1:0]             heap_full,

  output logic                         drop_no_cell,
  output logic                         drop_heap_full,
  output logic                         drop_ingress
);

  // Frame state
  logic [7:0]        word;
  logic              started;
  logic              discard;
  logic [CELL_W-1:0] first_cell;
  logic [CELL_W-1:0] latest_cell;
  logic [CELL_W:0]   cells;
  logic [WORD_W-1:0] low_word;

  // This word
  logic              need_cell;
  logic              no_cell;
  logic [CELL_W-1:0] word_cell;
  logic              keep_word;
  logic              line_end;
  logic [1:0]        bank;
  logic [CELL_W-1:0] frame_first;
  logic [CELL_W:0]   frame_cells;
  logic [3:0]        tail_bytes;
  logic [LENGTH_W-1:0] frame_length;
  logic              frame_end;
  logic              end_drop_ingress;
  logic              end_drop_cell;
  logic              end_drop_full;
  logic              end_accept;

  // Insert waiting for the descriptor write and the heap
  logic              insert_wait_q;
  logic              insert_pending_q;
  logic [1:0]        insert_class_q;
  logic [7:0]        insert_index_q;
  logic [KEY_W-1:0]  insert_key_q;
  logic [HEAPS-1:0]  insert_select;
  logic [3:0]        class_full;

  // Take a cell at the start of every eight words
  assign need_cell = in_valid & (word[2:0] == 3'd0) & ~discard;
  assign no_cell = need_cell & (free_count == '0);
  assign alloc = need_cell & ~no_cell;
  assign word_cell = (word[2:0] == 3'd0) ? free_head : latest_cell;
  assign keep_word = in_valid & ~discard & ~no_cell;

  // Close a line on every odd word and on the last word
  assign line_end = keep_word & (word[0] | in_last);
  assign bank = word[2:1];

  // Sum up the frame at its last word
  assign frame_end = in_valid & in_last;
  assign frame_first = started ? first_cell : free_head;
  assign frame_cells = cells + (CELL_W + 1)'(alloc);
  always_comb begin
    tail_bytes = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (in_keep[i]) begin
        tail_bytes = 4'(i + 1);
      end
    end
  end
  assign frame_length = LENGTH_W'({word, 3'b000}) + LENGTH_W'(tail_bytes);

  // Decide the frame's fate, the top's drop first
  assign class_full = 4'(heap_full);
  assign end_drop_ingress = frame_end & in_drop;
  assign end_drop_cell = frame_end & ~in_drop & (discard | no_cell);
  assign end_drop_full = frame_end & ~in_drop & ~discard & ~no_cell & class_full[in_class];
  assign end_accept = frame_end & ~in_drop & ~discard & ~no_cell & ~class_full[in_class];

  // Track the frame word by word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      started <= 1'b0;
      discard <= 1'b0;
      cells <= '0;
    end else if (in_valid) begin
      if (in_last) begin
        word <= '0;
        started <= 1'b0;
        discard <= 1'b0;
        cells <= '0;
      end else begin
        word <= word + 1'b1;
        started <= 1'b1;
        discard <= discard | no_cell;
        cells <= frame_cells;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      latest_cell <= free_head;
      if (!started) begin
        first_cell <= free_head;
      end
    end
  end

  // Keep the even word until its line closes
  logic low_clk;

  dstt_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (keep_word & ~word[0]),
    .test_enable (test_mode),
    .clk_gated   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= in_data;
  end

  // Line that closes in this cycle
  logic [CELL_W-1:0] close_row;
  logic [LINE_W-1:0] close_data;

  assign close_row = word_cell;
  assign close_data = word[0] ? {in_data, low_word} : {WORD_W'(0), in_data};

  // Queue each bank's lines in order until the bank is free of release reads. Bank 0 alone
  // can close lines in two cycles running, when a frame ends on it and a frame of one word
  // follows at once. The top never sends a word in the cycle after a frame of one word, and
  // a bank is never read in two cycles running, so bank 0 holds two lines and the others one.
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    localparam int DEPTH = (k == 0) ? 2 : 1;

    logic                       load;
    logic [DEPTH-1:0]           valid_q;
    logic [DEPTH-1:0]           behind;
    logic [DEPTH-1:0]           kept;
    logic [DEPTH-1:0]           filled;
    logic [DEPTH:0][CELL_W-1:0] slot_row;
    logic [DEPTH:0][LINE_W-1:0] slot_data;

    assign load = line_end & (bank == 2'(k));

    // Move the queue up as its head is written
    assign behind = valid_q >> 1;
    assign kept = line_done[k] ? behind : valid_q;
    assign filled = DEPTH'({kept, 1'b1});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        valid_q <= load ? filled : kept;
      end
    end

    // Fill the first free slot, or take the line from the slot behind
    for (genvar i = 0; i < DEPTH; i++) begin : g_slot
      logic              take_line;
      logic              take_next;
      logic              slot_clk;
      logic [CELL_W-1:0] row_q;
      logic [LINE_W-1:0] data_q;

      assign take_line = load & filled[i] & ~kept[i];
      assign take_next = line_done[k] & behind[i];

      dstt_clock_gate u_gate (
        .clk         (clk),
        .enable      (take_line | take_next),
        .test_enable (test_mode),
        .clk_gated   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        row_q <= take_next ? slot_row[i + 1] : close_row;
        data_q <= take_next ? slot_data[i + 1] : close_data;
      end

      assign slot_row[i] = row_q;
      assign slot_data[i] = data_q;
    end

    assign slot_row[DEPTH] = close_row;
    assign slot_data[DEPTH] = close_data;

    assign line_valid[k] = valid_q[0];
    assign line_row[k] = slot_row[0];
    assign line_data[k] = slot_data[0];

    // Never close a line on a full queue
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load |-> ~kept[DEPTH-1]);
  end

  // Return the cells of a dropped frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      drop_no_cell <= 1'b0;
      drop_heap_full <= 1'b0;
      drop_ingress <= 1'b0;
    end else begin
      return_valid <= frame_end & ~end_accept & (frame_cells != '0);
      drop_no_cell <= end_drop_cell;
      drop_heap_full <= end_drop_full;
      drop_ingress <= end_drop_ingress;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      return_first <= frame_first;
      return_last <= alloc ? free_head : latest_cell;
      return_count <= frame_cells;
    end
  end

  // Write the descriptor of an accepted frame
  logic desc_valid_q;
  logic desc_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= 1'b0;
    end else if (end_accept) begin
      desc_valid_q <= 1'b1;
    end else if (desc_done) begin
      desc_valid_q <= 1'b0;
    end
  end

  dstt_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (end_accept),
    .test_enable (test_mode),
    .clk_gated   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_row <= frame_first;
    desc_time <= in_time;
    desc_info <= '{
      spare:         '0,
      cells:         5'(frame_cells),
      vlan_tagged:   in_tagged,
      domain:        in_domain,
      ptp:           in_ptp,
      last_cell:     word_cell,
      traffic_class: in_class,
      stream:        in_stream,
      length:        frame_length
    };
  end

  assign desc_valid = desc_valid_q;

  // Insert into the class heap once the descriptor is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_wait_q <= 1'b0;
      insert_pending_q <= 1'b0;
    end else begin
      if (end_accept) begin
        insert_wait_q <= 1'b1;
      end else if (desc_done) begin
        insert_wait_q <= 1'b0;
      end
      if (insert_wait_q & desc_done) begin
        insert_pending_q <= 1'b1;
      end else if (|(insert_valid & heap_ready)) begin
        insert_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_accept) begin
      insert_class_q <= in_class;
      insert_index_q <= frame_first;
      insert_key_q <= in_key;
    end
  end

  for (genvar h = 0; h < HEAPS; h++) begin : g_insert
    assign insert_select[h] = insert_class_q == 2'(h);
  end

  assign insert_valid = insert_pending_q ? insert_select : '0;
  assign insert_index = insert_index_q;
  assign insert_key = insert_key_q;

  // Internal invariants
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) end_accept |-> ~insert_wait_q & ~insert_pending_q & ~desc_valid_q);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) end_accept |-> in_class < 2'(HEAPS));

endmodule
