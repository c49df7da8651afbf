// Memory enable counts

module macro_enable_count #(
  parameter string KIND = "memory"
) (
  input logic clock,
  input logic enable
);

  longint cycles = 0;
  longint enabled = 0;

  always @(posedge clock) begin
    cycles <= cycles + 1;
    if (enable === 1'b1) begin
      enabled <= enabled + 1;
    end
  end

  final begin
    $display("enables: %s %m %0d of %0d cycles", KIND, enabled, cycles);
  end

endmodule

// Count reads and writes at every memory wrapper, from outside the bench
// The wrappers see the ungated clock, so the rates are per core clock cycle
// whether or not the macro clocks are gated.
bind dstt_rf_64x64 macro_enable_count #(.KIND("fakeregfile_64x64")) u_read_enables (.clock(clk), .enable(read_enable));
bind dstt_rf_64x64 macro_enable_count #(.KIND("fakeregfile_64x64")) u_write_enables (.clock(clk), .enable(write_enable));
bind dstt_sram_256x128 macro_enable_count #(.KIND("fakeram_256x128")) u_read_enables (.clock(clk), .enable(chip_enable && !write_enable));
bind dstt_sram_256x128 macro_enable_count #(.KIND("fakeram_256x128")) u_write_enables (.clock(clk), .enable(chip_enable && write_enable));
bind dstt_sram_256x64 macro_enable_count #(.KIND("fakeram_256x64")) u_read_enables (.clock(clk), .enable(chip_enable && !write_enable));
bind dstt_sram_256x64 macro_enable_count #(.KIND("fakeram_256x64")) u_write_enables (.clock(clk), .enable(chip_enable && write_enable));
