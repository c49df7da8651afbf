// Unknown ready output after reset

module dstt_reset_x_unknown;

  // Force the modem ready unknown for a while after the core reset ends
  initial begin
    wait (dstt_reset_x_tb.core_released);
    #50000;
    force dstt_reset_x_tb.s_axis_tready = 1'bx;
    #10000;
    release dstt_reset_x_tb.s_axis_tready;
  end

endmodule
