// MAC tlast held low, in place of a reset of the skid buffer's tlast

module dstt_reset_x_tlast_low;

  // Hold every MAC tlast low from the start
  initial begin
    force dstt_reset_x_tb.mac_tlast = '0;
  end

endmodule
