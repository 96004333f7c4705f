// test pins in function and in launch-off-capture
// SCD and the lockup latches are bounded and have no hold check outside shift. The scan muxes
// exist only after scan insertion, so the pins show the nearest fact: test_mode and scan_en stay
// low in every functional run, outside the bench's own scan cycles (scan_test), and scan_en is
// high only with test_mode.
// In launch-off-capture the tester holds the functional inputs. With scan_en low in test mode, the
// second link_clk edge is the launch and the third the capture. host_ready must be high from the
// launch, and the link inputs must not change between launch and capture. The functional runs
// never raise test_mode, so only a run that does can fail these two.
module test_pin_check (
  input logic        core_clk,
  input logic        link_clk,
  input logic        test_mode,
  input logic        scan_en,
  input logic        scan_test,
  input logic [15:0] link_data,
  input logic        link_valid,
  input logic        link_first,
  input logic        host_ready
);

  test_mode_low: assert property (@(posedge core_clk) scan_test || test_mode === 1'b0)
    else $error("test_mode is %b in a functional run", test_mode);

  scan_en_low_core: assert property (@(posedge core_clk) (scan_test && test_mode === 1'b1) || scan_en === 1'b0)
    else $error("scan_en is %b at a core_clk edge", scan_en);

  scan_en_low_link: assert property (@(posedge link_clk) (scan_test && test_mode === 1'b1) || scan_en === 1'b0)
    else $error("scan_en is %b at a link_clk edge", scan_en);

  int edges = 0;
  logic [17:0] previous;

  always @(posedge link_clk) begin
    if (test_mode === 1'b1 && scan_en === 1'b0) edges++;
    else edges = 0;

    if (edges >= 2)
      loc_host_ready_high: assert (host_ready === 1'b1)
        else $error("host_ready is %b at edge %0d of an at-speed pair", host_ready, edges);
    if (edges >= 3)
      loc_link_inputs_held: assert ({link_data, link_valid, link_first} === previous)
        else $error("link inputs %h, %h at the edge before", {link_data, link_valid, link_first},
                    previous);
    previous = {link_data, link_valid, link_first};
  end

endmodule
