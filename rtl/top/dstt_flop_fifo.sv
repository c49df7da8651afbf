// Small flop FIFO

module dstt_flop_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_W = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [WIDTH-1:0] slot [DEPTH];
  logic [ADDR_W:0]  write_ptr;
  logic [ADDR_W:0]  read_ptr;
  logic             full;

  assign head_valid = write_ptr != read_ptr;
  assign full = write_ptr == {~read_ptr[ADDR_W], read_ptr[ADDR_W-1:0]};
  assign head_data = slot[read_ptr[ADDR_W-1:0]];

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // Store without reset
  always_ff @(posedge clk) begin
    if (push) begin
      slot[write_ptr[ADDR_W-1:0]] <= push_data;
    end
  end

  // The ingress sizes every FIFO for its worst occupancy
  overflow_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && full));
  underflow_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && !head_valid));

endmodule
