// Heap of one traffic class

module dstt_heap
  import dstt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  output logic             ready,
  input  logic             insert_valid,
  input  logic [7:0]       insert_index,
  input  logic [KEY_W-1:0] insert_key,
  input  logic             pop_valid,
  input  logic [KEY_W-1:0] now_key,
  output logic             root_valid,
  output logic [7:0]       root_index,
  output logic [KEY_W-1:0] root_key,
  output logic [7:0]       count,
  output logic             full
);

  localparam int ENTRY_W = 8 + KEY_W;
  localparam int LAST = HEAP_LEVELS - 1;
  localparam int FLOP_NODES = 2 ** HEAP_FLOP_LEVELS - 1;
  localparam int RAM_LEVEL = HEAP_FLOP_LEVELS;
  localparam int HALF_W = 32;

  // Nodes are numbered from 1 in breadth-first order, and index 0 is a constant
  logic [ENTRY_W-1:0]     tree_entry    [FLOP_NODES+1];
  logic [HEAP_LEVELS-1:0] subtree_count [HEAP_ENTRIES+1];

  // Child pairs read from the register files, forwarding applied
  logic [ENTRY_W-1:0] pair_left  [RAM_LEVEL:LAST];
  logic [ENTRY_W-1:0] pair_right [RAM_LEVEL:LAST];

  // Operation state at each level
  logic               stage_active  [HEAP_LEVELS];
  logic               stage_insert  [HEAP_LEVELS];
  logic               stage_replace [HEAP_LEVELS];
  logic [ENTRY_W-1:0] stage_entry   [HEAP_LEVELS];
  logic [LAST-1:0]    stage_offset  [HEAP_LEVELS];

  // Results of each level
  logic [ENTRY_W-1:0]     write_entry [HEAP_LEVELS];
  logic [ENTRY_W-1:0]     carry_entry [HEAP_LEVELS];
  logic                   descend     [HEAP_LEVELS];
  logic                   child       [HEAP_LEVELS];
  logic [HEAP_LEVELS-1:0] node_count  [HEAP_LEVELS];
  logic                   count_write [HEAP_LEVELS];
  logic [HEAP_LEVELS-1:0] count_next  [HEAP_LEVELS];

  logic issue;
  logic issued;
  logic root_clk;
  logic [ENTRY_W-1:0] root_entry;
  logic root_valid_q;
  logic full_q;

  // Accept one operation every two cycles
  assign issue = (insert_valid | pop_valid) & ready;
  assign ready = rst_n & ~issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= issue;
    end
  end

  // Start the operation at the root
  assign stage_active[0] = issue;
  assign stage_insert[0] = insert_valid & ~pop_valid;
  assign stage_replace[0] = insert_valid & pop_valid;
  assign stage_entry[0] = {insert_index, insert_key};
  assign stage_offset[0] = '0;

  // Carry each operation one level down a cycle
  for (genvar level = 1; level < HEAP_LEVELS; level++) begin : g_stage
    localparam int OFFSET_W = level;
    logic                active;
    logic                stage_clk;
    logic                insert;
    logic                replace;
    logic [ENTRY_W-1:0]  entry;
    logic [OFFSET_W-1:0] offset;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active <= 1'b0;
      end else begin
        active <= stage_active[level-1] & descend[level-1];
      end
    end

    dstt_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_active[level-1]),
      .test_enable (test_mode),
      .clk_gated   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      insert <= stage_insert[level-1];
      replace <= stage_replace[level-1];
      entry <= carry_entry[level-1];
      offset <= OFFSET_W'({stage_offset[level-1], child[level-1]});
    end

    assign stage_active[level] = active;
    assign stage_insert[level] = insert;
    assign stage_replace[level] = replace;
    assign stage_entry[level] = entry;
    assign stage_offset[level] = LAST'(offset);
  end

  // Compare node and child pair at each level above the leaves
  for (genvar level = 0; level < LAST; level++) begin : g_compare
    localparam logic [HEAP_LEVELS-1:0] CHILD_FULL = HEAP_LEVELS'(2 ** (LAST - level) - 1);
    localparam int NODE_W = level + 1;
    localparam int CHILD_W = level + 2;
    logic [NODE_W-1:0]      node;
    logic [CHILD_W-1:0]     left;
    logic [CHILD_W-1:0]     right;
    logic [HEAP_LEVELS-1:0] left_count;
    logic [HEAP_LEVELS-1:0] right_count;
    logic [ENTRY_W-1:0]     node_entry;
    logic [ENTRY_W-1:0]     left_entry;
    logic [ENTRY_W-1:0]     right_entry;

    // Number the node and its children
    assign node = NODE_W'(2 ** level) | NODE_W'(stage_offset[level]);
    assign left = {node, 1'b0};
    assign right = {node, 1'b1};

    assign node_count[level] = subtree_count[HEAP_LEVELS'(node)];
    assign left_count = subtree_count[HEAP_LEVELS'(left)];
    assign right_count = subtree_count[HEAP_LEVELS'(right)];

    // Fetch the node from flops or from the pair read one cycle earlier
    if (level < RAM_LEVEL) begin : g_node_flop
      assign node_entry = tree_entry[HEAP_FLOP_LEVELS'(node)];
    end else begin : g_node_ram
      assign node_entry = stage_offset[level][0] ? pair_right[level] : pair_left[level];

      // Check that an occupied node read back was written, since the register file starts unknown
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stage_active[level] & stage_insert[level] & node_count[level] != '0 |-> !$isunknown(node_entry));
    end

    // Fetch the children the same way
    if (level + 1 < RAM_LEVEL) begin : g_child_flop
      assign left_entry = tree_entry[HEAP_FLOP_LEVELS'(left)];
      assign right_entry = tree_entry[HEAP_FLOP_LEVELS'(right)];
    end else begin : g_child_ram
      assign left_entry = pair_left[level+1];
      assign right_entry = pair_right[level+1];

      // Check that occupied children read back were written
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stage_active[level] & ~stage_insert[level] & left_count != '0 |-> !$isunknown(left_entry));
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stage_active[level] & ~stage_insert[level] & right_count != '0 |-> !$isunknown(right_entry));
    end

    dstt_heap_stage #(
      .ENTRY_W (ENTRY_W)
    ) u_stage (
      .insert      (stage_insert[level]),
      .replace     (stage_replace[level]),
      .entry       (stage_entry[level]),
      .node_empty  (node_count[level] == '0),
      .node_entry  (node_entry),
      .left_valid  (left_count != '0),
      .right_valid (right_count != '0),
      .left_free   (left_count != CHILD_FULL),
      .left_entry  (left_entry),
      .right_entry (right_entry),
      .write_entry (write_entry[level]),
      .carry_entry (carry_entry[level]),
      .descend     (descend[level]),
      .child       (child[level])
    );
  end

  // Place the carried entry in the leaf, which has no children
  assign node_count[LAST] = subtree_count[{1'b1, stage_offset[LAST]}];
  assign write_entry[LAST] = stage_entry[LAST];
  assign carry_entry[LAST] = stage_entry[LAST];
  assign descend[LAST] = 1'b0;
  assign child[LAST] = 1'b0;

  // Count up for an insert and down for a pop on the path
  assign subtree_count[0] = '0;

  for (genvar level = 0; level < HEAP_LEVELS; level++) begin : g_count
    localparam int COUNT_W = HEAP_LEVELS - level;
    logic count_clk;

    assign count_write[level] = stage_active[level] & ~stage_replace[level];
    assign count_next[level] = stage_insert[level] ? node_count[level] + 1'b1 : node_count[level] - 1'b1;

    dstt_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_write[level] | ~rst_n),
      .test_enable (test_mode),
      .clk_gated   (count_clk)
    );

    for (genvar offset = 0; offset < 2 ** level; offset++) begin : g_node
      logic [COUNT_W-1:0] value;

      always_ff @(posedge count_clk) begin
        if (!rst_n) begin
          value <= '0;
        end else if (count_write[level] && stage_offset[level] == offset) begin
          value <= count_next[level][COUNT_W-1:0];
        end
      end

      assign subtree_count[2 ** level + offset] = HEAP_LEVELS'(value);
    end
  end

  // Hold the root in flops cleared by reset
  dstt_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (issue | ~rst_n),
    .test_enable (test_mode),
    .clk_gated   (root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      root_entry <= '0;
      root_valid_q <= 1'b0;
      full_q <= 1'b0;
    end else begin
      root_entry <= write_entry[0];
      if (count_write[0]) begin
        root_valid_q <= count_next[0] != '0;
        full_q <= count_next[0] == HEAP_LEVELS'(HEAP_ENTRIES);
      end
    end
  end

  assign tree_entry[0] = '0;
  assign tree_entry[1] = root_entry;

  // Write the flop levels below the root
  for (genvar level = 1; level < RAM_LEVEL; level++) begin : g_tree
    for (genvar offset = 0; offset < 2 ** level; offset++) begin : g_node
      logic node_clk;
      logic [ENTRY_W-1:0] value;

      dstt_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_active[level] && stage_offset[level] == offset),
        .test_enable (test_mode),
        .clk_gated   (node_clk)
      );

      always_ff @(posedge node_clk) begin
        value <= write_entry[level];
      end

      assign tree_entry[2 ** level + offset] = value;
    end
  end

  // Stop where an entry outgrows half a register file word
  if (ENTRY_W > HALF_W) begin : g_entry_check
    $error("heap entry of %0d bits does not fit half a register file word", ENTRY_W);
  end

  // Keep levels 5 to 7 in register files, one child pair a word
  for (genvar level = RAM_LEVEL; level < HEAP_LEVELS; level++) begin : g_ram
    logic               sift_read;
    logic [5:0]         sift_address;
    logic               read_enable;
    logic [5:0]         read_address;
    logic [63:0]        read_data;
    logic [5:0]         node_address;
    logic               pending_clk;
    logic               pending;
    logic [5:0]         pending_address;
    logic               pending_right;
    logic [ENTRY_W-1:0] pending_entry;
    logic               forward_hit;

    // Read the next pair of a sift two levels up
    assign sift_read = stage_active[level-2] & ~stage_insert[level-2];
    assign sift_address = 6'({stage_offset[level-2], child[level-2]});

    // An insert one level up reads the pair holding its next node, except above the leaves, which it finds empty
    if (level < LAST) begin : g_insert_read
      logic insert_read;

      assign insert_read = stage_active[level-1] & stage_insert[level-1];
      assign read_enable = insert_read | sift_read;
      assign read_address = insert_read ? 6'(stage_offset[level-1]) : sift_address;
    end else begin : g_sift_read
      assign read_enable = sift_read;
      assign read_address = sift_address;
    end

    // Register the node write, so every write pin of the register file is driven by a flop
    assign node_address = 6'(stage_offset[level] >> 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= 1'b0;
      end else begin
        pending <= stage_active[level];
      end
    end

    dstt_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (stage_active[level]),
      .test_enable (test_mode),
      .clk_gated   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_address <= node_address;
      pending_right <= stage_offset[level][0];
      pending_entry <= write_entry[level];
    end

    // Write one half of the word
    dstt_rf_64x64 u_ram (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (pending),
      .write_address (pending_address),
      .write_data    ({2{HALF_W'(pending_entry)}}),
      .write_mask    (pending_right ? {{HALF_W{1'b1}}, {HALF_W{1'b0}}} : {{HALF_W{1'b0}}, {HALF_W{1'b1}}})
    );

    // Forward a write that lands in this cycle or the next one, because the read returns the old word.
    // The pending flops still hold that write in the cycle after the read.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        forward_hit <= 1'b0;
      end else begin
        forward_hit <= read_enable & (pending & pending_address == read_address | stage_active[level] & node_address == read_address);
      end
    end

    // Merge the forwarded half into the pair
    assign pair_left[level] = forward_hit & ~pending_right ? pending_entry : read_data[ENTRY_W-1:0];
    assign pair_right[level] = forward_hit & pending_right ? pending_entry : read_data[HALF_W +: ENTRY_W];
  end

  // Drive the outputs from flops
  assign root_valid = root_valid_q;
  assign root_index = root_entry[ENTRY_W-1:KEY_W];
  assign root_key = root_entry[KEY_W-1:0];
  assign count = subtree_count[1];
  assign full = full_q;

  // Usage rules
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) issue & pop_valid |-> root_valid_q);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) issue & insert_valid & ~pop_valid |-> ~full_q);

  // Bound a new key by the largest 5G time steps that keep the key order. A key clamped before a
  // forward step trails now_key by up to half the key range less the stale age and the
  // look-ahead, and one clamped before a backward step leads it by less than half the range.
  localparam logic [KEY_W-1:0] KEY_HALF = KEY_W'(2 ** (KEY_W - 1));
  localparam logic [KEY_W-1:0] WINDOW_BEHIND = KEY_HALF - KEY_STALE - KEY_AHEAD_MAX - 1'b1;
  localparam logic [KEY_W-1:0] WINDOW_SPAN = WINDOW_BEHIND + KEY_HALF - 1'b1;

  logic [KEY_W-1:0] window_position;

  assign window_position = insert_key - now_key + WINDOW_BEHIND;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) issue & insert_valid |-> window_position <= WINDOW_SPAN);

  // Internal counts
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) root_valid_q == (count != '0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) full_q == (count == 8'(HEAP_ENTRIES)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stage_active[LAST] & stage_insert[LAST] |-> node_count[LAST] == '0);

  for (genvar level = 0; level < HEAP_LEVELS; level++) begin : g_check
    localparam logic [HEAP_LEVELS-1:0] NODE_FULL = HEAP_LEVELS'(2 ** (HEAP_LEVELS - level) - 1);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stage_active[level] & stage_insert[level] |-> node_count[level] != NODE_FULL);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stage_active[level] & ~stage_insert[level] |-> node_count[level] != '0);
  end

endmodule
