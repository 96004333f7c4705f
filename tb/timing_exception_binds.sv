// Checks bound inside the design, built by tb/run.sh alone. The sign-off bench must not reach
// inside the design, and a gate-level run has none of these modules.

// reset synchronizer clear
// The removal check on the clear is dropped. At the first edge after a release the second stage
// must still hold its reset value, so that it takes 0 whichever way the first stage resolves, and
// the first stage samples the constant 1 of the RTL.
module reset_release_check (
  input logic       clk,
  input logic       rst_n_in,
  input logic       test_mode,
  input logic [1:0] stages
);

  bit cleared = 1'b0;

  always @(rst_n_in) if (rst_n_in !== 1'b1) cleared = 1'b1;

  always @(posedge clk) begin
    if (test_mode === 1'b0 && rst_n_in === 1'b1 && cleared)
      reset_release_on_reset_values: assert (stages === 2'b00)
        else $error("clear released with stages %b", stages);
    if (rst_n_in === 1'b1) cleared = 1'b0;
  end

endmodule

// scan enable in function
// The timer takes the retiming registers' outputs as 0 in func and bist, and scan data as unused
// outside shift. Scan enable, the pad ORed with its retiming register, must be low at every edge
// of its domain once the domain is out of reset, unless test_mode is high.
module scan_enable_check (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic scan_enable
);

  scan_enable_low: assert property (@(posedge clk) rst_n !== 1'b1 || test_mode === 1'b1 || scan_enable === 1'b0)
    else $error("scan enable is %b in a functional run", scan_enable);

endmodule

bind reset_synchronizer reset_release_check u_reset_release_check (
  .clk       (clk),
  .rst_n_in  (rst_n_in),
  .test_mode (test_mode),
  .stages    (stages)
);

bind scan_enable_retime scan_enable_check u_scan_enable_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_mode   (stereo_chip_tb.test_mode),
  .scan_enable (scan_enable)
);
