// Cell link table and free list

module dstt_buffer_manager
  import dstt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         alloc,
  output logic [CELL_W-1:0]            free_head,
  output logic [CELL_W:0]              free_count,

  input  logic [2:0]                   return_valid,
  input  logic [2:0][CELL_W-1:0]       return_first,
  input  logic [2:0][CELL_W-1:0]       return_last,
  input  logic [2:0][CELL_W:0]         return_count,

  input  logic [CELL_W-1:0]            link_cell,
  output logic [CELL_W-1:0]            link_next
);

  logic [CELL_W-1:0] link [CELLS];
  logic [CELL_W-1:0] head_q;
  logic [CELL_W-1:0] tail_q;
  logic [CELL_W:0]   count_q;

  logic [CELL_W-1:0] head_after_alloc;
  logic [CELL_W:0]   count_after_alloc;
  logic              any_return;
  logic [CELL_W-1:0] chain_first;
  logic [CELL_W-1:0] chain_last;
  logic [2:0]        join_valid;
  logic [2:0][CELL_W-1:0] join_cell;
  logic [2:0][CELL_W-1:0] join_next;
  logic [CELL_W:0]   count_returned;

  // Take the head cell
  assign head_after_alloc = alloc ? link[head_q] : head_q;
  assign count_after_alloc = count_q - (CELL_W + 1)'(alloc);

  // Chain the returned frames in port order and hang the chain on the tail
  assign any_return = |return_valid;

  always_comb begin
    chain_first = '0;
    chain_last = tail_q;
    for (int i = 2; i >= 0; i--) begin
      if (return_valid[i]) begin
        chain_first = return_first[i];
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (return_valid[i]) begin
        chain_last = return_last[i];
      end
    end
  end

  // Link the tail to the first frame, and each frame's last cell to the next frame
  always_comb begin
    join_valid[0] = any_return;
    join_cell[0] = tail_q;
    join_next[0] = chain_first;
    join_valid[1] = return_valid[0] & (return_valid[1] | return_valid[2]);
    join_cell[1] = return_last[0];
    join_next[1] = return_valid[1] ? return_first[1] : return_first[2];
    join_valid[2] = return_valid[1] & return_valid[2];
    join_cell[2] = return_last[1];
    join_next[2] = return_first[2];
  end

  always_comb begin
    count_returned = '0;
    for (int i = 0; i < 3; i++) begin
      if (return_valid[i]) begin
        count_returned = count_returned + return_count[i];
      end
    end
  end

  // Start with every cell free, each linked to the next
  for (genvar c = 0; c < CELLS; c++) begin : g_link
    logic [CELL_W-1:0] next_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_q <= CELL_W'(c + 1);
      end else begin
        for (int j = 0; j < 3; j++) begin
          if (join_valid[j] && join_cell[j] == CELL_W'(c)) begin
            next_q <= join_next[j];
          end
        end
      end
    end

    assign link[c] = next_q;
  end

  // An empty list takes its head from the returned chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= CELL_W'(CELLS - 1);
      count_q <= (CELL_W + 1)'(CELLS);
    end else begin
      head_q <= (any_return && count_after_alloc == '0) ? chain_first : head_after_alloc;
      tail_q <= chain_last;
      count_q <= count_after_alloc + count_returned;
    end
  end

  assign free_head = head_q;
  assign free_count = count_q;
  assign link_next = link[link_cell];

  // Internal invariants
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) alloc |-> count_q != '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count_q <= (CELL_W + 1)'(CELLS));

endmodule
