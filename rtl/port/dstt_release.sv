// Release scheduler

module dstt_release
  import dstt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [KEY_W-1:0]            now_key,
  input  logic [HEAPS-1:0]            root_valid,
  input  logic [HEAPS-1:0][7:0]       root_index,
  input  logic [HEAPS-1:0][KEY_W-1:0] root_key,
  input  logic [HEAPS-1:0]            heap_ready,
  output logic [HEAPS-1:0]            pop_valid,

  input  logic                        room,
  output logic                        push_valid,
  output logic [CELL_W-1:0]           push_index,

  output logic                        desc_read_valid,
  output logic [CELL_W-1:0]           desc_read_row,
  input  logic [CELL_W-1:0]           desc_last_cell,
  input  logic [4:0]                  desc_cells,
  output logic                        desc_valid,

  output logic                        return_valid,
  output logic [CELL_W-1:0]           return_first,
  output logic [CELL_W-1:0]           return_last,
  output logic [CELL_W:0]             return_count,
  output logic                        stale_drop
);

  logic [HEAPS-1:0]   due;
  logic [HEAPS-1:0]   stale;
  logic [HEAPS-1:0]   eligible;
  logic [HEAPS-1:0]   winner;
  logic               select;
  logic               select_stale;
  logic [CELL_W-1:0]  select_index;
  logic [HEAPS-1:0]   pop_late_q;
  logic               select_q;
  logic               select_stale_q;
  logic [CELL_W-1:0]  select_index_q;
  logic               read_q;
  logic               read_stale_q;
  logic [CELL_W-1:0]  read_index_q;

  // Compare every root with the partition time
  for (genvar h = 0; h < HEAPS; h++) begin : g_root
    logic [KEY_W-1:0] behind;

    assign behind = now_key - root_key[h];
    assign due[h] = root_valid[h] & ~behind[KEY_W-1];
    assign stale[h] = due[h] & (behind > KEY_STALE);
  end

  // Stale roots go whatever the port does, the others only when the egress has room
  assign eligible = ~select_q ? (stale | (due & {HEAPS{room}})) : '0;

  // Take the lowest class among the eligible roots
  always_comb begin
    winner = '0;
    select_stale = 1'b0;
    select_index = '0;
    for (int h = HEAPS - 1; h >= 0; h--) begin
      if (eligible[h]) begin
        winner = '0;
        winner[h] = 1'b1;
        select_stale = stale[h];
        select_index = root_index[h];
      end
    end
  end

  assign select = |winner;

  // Pop in the same cycle, or in the next one when the heap is busy, before any other operation can move the root
  assign pop_valid = (winner & heap_ready) | pop_late_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_late_q <= '0;
      select_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      pop_late_q <= winner & ~heap_ready;
      select_q <= select;
      read_q <= select_q;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      select_stale_q <= select_stale;
      select_index_q <= select_index;
    end
    read_stale_q <= select_stale_q;
    read_index_q <= select_index_q;
  end

  // Send a frame to the egress and read its descriptor
  assign push_valid = select_q & ~select_stale_q;
  assign push_index = select_index_q;
  assign desc_read_valid = select_q;
  assign desc_read_row = select_index_q;

  // Hand the descriptor to the egress, or return a stale frame's cells
  assign desc_valid = read_q & ~read_stale_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_q & read_stale_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      return_first <= read_index_q;
      return_last <= desc_last_cell;
      return_count <= (CELL_W + 1)'(desc_cells);
    end
  end

  assign stale_drop = return_valid;

  // Internal invariants
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) |(pop_late_q & ~heap_ready) == 1'b0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(winner));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (pop_valid & ~root_valid) == '0);

endmodule
