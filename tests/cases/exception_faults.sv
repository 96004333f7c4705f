// Faults against the checks in tb/timing_exception_checks.svh and tb/timing_exception_binds.sv,
// one chosen by +exception_fault.
// Each breaks the fact that one timing exception rests on.
module exception_fault;

  string fault;

  initial begin
    if (!$value$plusargs("exception_fault=%s", fault)) fault = "";
    $display("exception fault: %s", fault == "" ? "none" : fault);
    case (fault)
      // the pipeline reset synchronizer's stages not cleared when its clear is released
      "reset_stage": begin
        wait (stereo_chip_tb.dut.u_core.u_reset_bridge.pipe_reset_sync.rst_n_in === 1'b0);
        force stereo_chip_tb.dut.u_core.u_reset_bridge.pipe_reset_sync.stages = 2'b01;
        wait (stereo_chip_tb.dut.u_core.u_reset_bridge.pipe_reset_sync.rst_n_in === 1'b1);
        @(posedge stereo_chip_tb.core_clk);
        #1ns;
        release stereo_chip_tb.dut.u_core.u_reset_bridge.pipe_reset_sync.stages;
      end

      // the scan_en pad raised for three link_clk cycles in a functional run
      "scan_en_pulse": begin
        #20us;
        @(negedge stereo_chip_tb.link_clk);
        stereo_chip_tb.scan_en = 1'b1;
        repeat (3) @(negedge stereo_chip_tb.link_clk);
        stereo_chip_tb.scan_en = 1'b0;
      end

      // each retiming register set for three cycles of its clock with the pad low
      "retime_core_set": begin
        #20us;
        @(negedge stereo_chip_tb.core_clk);
        force stereo_chip_tb.dut.u_core.u_scan_enable_core.retime_reg = 1'b1;
        repeat (3) @(negedge stereo_chip_tb.core_clk);
        release stereo_chip_tb.dut.u_core.u_scan_enable_core.retime_reg;
      end

      "retime_link_set": begin
        #20us;
        @(negedge stereo_chip_tb.link_clk);
        force stereo_chip_tb.dut.u_core.u_scan_enable_link.retime_reg = 1'b1;
        repeat (3) @(negedge stereo_chip_tb.link_clk);
        release stereo_chip_tb.dut.u_core.u_scan_enable_link.retime_reg;
      end

      // test_mode raised for three core_clk cycles in a functional run
      "test_mode_pulse": begin
        #20us;
        @(negedge stereo_chip_tb.core_clk);
        stereo_chip_tb.test_mode = 1'b1;
        repeat (3) @(negedge stereo_chip_tb.core_clk);
        stereo_chip_tb.test_mode = 1'b0;
      end

      // at-speed cycles with scan_en low, and link_data moved after the launch edge
      "loc_link_moved": begin
        #20us;
        @(negedge stereo_chip_tb.link_clk);
        stereo_chip_tb.test_mode = 1'b1;
        repeat (2) @(negedge stereo_chip_tb.link_clk);
        stereo_chip_tb.link_data = ~stereo_chip_tb.link_data;
        repeat (2) @(negedge stereo_chip_tb.link_clk);
        stereo_chip_tb.test_mode = 1'b0;
      end

      // at-speed cycles with scan_en low, and host_ready low
      "loc_host_ready_low": begin
        #20us;
        @(negedge stereo_chip_tb.link_clk);
        stereo_chip_tb.host_ready_mode = stereo_chip_tb.READY_NEVER;
        stereo_chip_tb.test_mode = 1'b1;
        repeat (4) @(negedge stereo_chip_tb.link_clk);
        stereo_chip_tb.test_mode = 1'b0;
        stereo_chip_tb.host_ready_mode = stereo_chip_tb.READY_ALWAYS;
      end

      // the masks held low, so a soft reset reaches registers outside it unmasked
      "link_mask_off": force stereo_chip_tb.dut.u_core.link_mask = 1'b0;

      "core_mask_off": force stereo_chip_tb.dut.u_core.core_mask = 1'b0;

      // the triangulator's first stage held for the rest of the run once traffic starts
      "head_held": begin
        wait (stereo_chip_tb.dut.u_core.u_triangulator.match_valid === 1'b1);
        force stereo_chip_tb.dut.u_core.u_triangulator.slot_load[0] = 1'b0;
      end

      "": ;
      default: $error("exception fault: unknown fault %s", fault);
    endcase
  end

endmodule

bind stereo_chip_tb exception_fault u_exception_fault ();
