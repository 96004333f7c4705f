// Power-up with every register at 1 (+verilator+rand+reset+1 on a build with --x-initial unique).
// The simulator applies an asynchronous clear only on an edge of rst_n, so the resets are taken
// high at time 0 and low again 1 ns later, ahead of the first clock edge. A flop without a reset
// keeps its 1 until its first clock edge, as it would on the chip.
module powerup_ones;

  initial begin
    force stereo_chip_tb.rst_n = 1'b1;
    force stereo_chip_tb.jtag_trst_n = 1'b1;
    #1ns;
    force stereo_chip_tb.rst_n = 1'b0;
    force stereo_chip_tb.jtag_trst_n = 1'b0;
    release stereo_chip_tb.rst_n;
    release stereo_chip_tb.jtag_trst_n;
  end

endmodule

bind stereo_chip_tb powerup_ones u_powerup_ones ();
