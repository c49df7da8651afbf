// Compare step of one heap level

module dstt_heap_stage
  import dstt_pkg::*;
#(
  parameter int ENTRY_W = 8 + KEY_W
) (
  input  logic               insert,
  input  logic               replace,
  input  logic [ENTRY_W-1:0] entry,
  input  logic               node_empty,
  input  logic [ENTRY_W-1:0] node_entry,
  input  logic               left_valid,
  input  logic               right_valid,
  input  logic               left_free,
  input  logic [ENTRY_W-1:0] left_entry,
  input  logic [ENTRY_W-1:0] right_entry,
  output logic [ENTRY_W-1:0] write_entry,
  output logic [ENTRY_W-1:0] carry_entry,
  output logic               descend,
  output logic               child
);

  // Key a is before key b when a - b is negative as a signed KEY_W-bit number
  function automatic logic key_before(input logic [KEY_W-1:0] a, input logic [KEY_W-1:0] b);
    logic [KEY_W-1:0] difference;
    difference = a - b;
    return difference[KEY_W-1];
  endfunction

  logic right_first;
  logic left_before_entry;
  logic right_before_entry;
  logic take_right;
  logic child_first;
  logic promote;
  logic [ENTRY_W-1:0] sift_write;
  logic entry_first;
  logic keep_entry;
  logic [ENTRY_W-1:0] insert_write;
  logic [ENTRY_W-1:0] insert_carry;

  // Compare the pair and the entry in parallel
  assign right_first = key_before(right_entry[KEY_W-1:0], left_entry[KEY_W-1:0]);
  assign left_before_entry = key_before(left_entry[KEY_W-1:0], entry[KEY_W-1:0]);
  assign right_before_entry = key_before(right_entry[KEY_W-1:0], entry[KEY_W-1:0]);

  // Pick the smaller valid child
  assign take_right = right_valid & (~left_valid | right_first);
  assign child_first = take_right ? right_before_entry : left_before_entry;

  // Move the child up unless the carried entry goes first
  assign promote = (left_valid | right_valid) & (~replace | child_first);
  assign sift_write = ~promote ? entry : take_right ? right_entry : left_entry;

  // Keep the smaller of entry and node here, carry the other one down
  assign entry_first = key_before(entry[KEY_W-1:0], node_entry[KEY_W-1:0]);
  assign keep_entry = node_empty | entry_first;
  assign insert_write = keep_entry ? entry : node_entry;
  assign insert_carry = entry_first ? node_entry : entry;

  // Select by operation
  assign write_entry = insert ? insert_write : sift_write;
  assign carry_entry = insert ? insert_carry : entry;
  assign descend = insert ? ~node_empty : promote;
  assign child = insert ? ~left_free : take_right;

endmodule
