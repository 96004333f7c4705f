// The clear of rst_n reaching collar 0 1 ns after the BIST controller, as an unbalanced reset
// tree can, with +collar_skew: collar 0's command stays an access for that 1 ns.
module collar_clear_skew;

  initial begin
    if ($test$plusargs("collar_skew")) begin
      forever begin
        @(negedge stereo_chip_tb.rst_n);
        if (stereo_chip_tb.dut.u_core.mbist_busy === 1'b1) begin
          force stereo_chip_tb.dut.u_core.g_collar[0].u_collar.bist_men = 1'b1;
          #1ns;
          release stereo_chip_tb.dut.u_core.g_collar[0].u_collar.bist_men;
          force stereo_chip_tb.dut.u_core.g_collar[0].u_collar.bist_men = 1'b0;
          #100ns;
          release stereo_chip_tb.dut.u_core.g_collar[0].u_collar.bist_men;
        end
      end
    end
  end

endmodule

bind stereo_chip_tb collar_clear_skew u_collar_clear_skew ();
