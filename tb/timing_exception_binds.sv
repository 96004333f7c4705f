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

// soft reset masks
// A soft reset clears the pipeline or the fifos' core sides through a clear pin, a path that
// the timer does not follow. Registers outside that reset sample those flops only through the
// masks, so the mask must be set at the first edge after either reset falls.
module soft_reset_mask_check (
  input logic clk,
  input logic core_rst_n,
  input logic test_mode,
  input logic pipe_rst_n,
  input logic fifo_core_rst_n,
  input logic core_mask,
  input logic link_mask
);

  logic pipe_before = 1'b1;
  logic fifo_before = 1'b1;

  always @(posedge clk) begin
    if (core_rst_n === 1'b1 && test_mode === 1'b0) begin
      if (pipe_before === 1'b1 && pipe_rst_n === 1'b0)
        pipe_reset_masked: assert (core_mask === 1'b1)
          else $error("pipeline reset with core mask %b", core_mask);
      if (fifo_before === 1'b1 && fifo_core_rst_n === 1'b0)
        fifo_reset_masked: assert (core_mask === 1'b1 || link_mask === 1'b1)
          else $error("fifo core side reset with masks %b %b", core_mask, link_mask);
    end
    pipe_before = pipe_rst_n;
    fifo_before = fifo_core_rst_n;
  end

endmodule

// triangulator head
// match_ready is registered and a left peak's match comes out of the matcher several cycles
// after its start, so matches arrive after a stall begins. The first stage must be free for
// each of them.
module match_slot_check (
  input logic clk,
  input logic rst_n,
  input logic match_valid,
  input logic head_load
);

  match_taken: assert property (@(posedge clk) rst_n !== 1'b1 || !(match_valid === 1'b1 && head_load !== 1'b1))
    else $error("a match arrived with the first stage held");

endmodule

bind stereo_core soft_reset_mask_check u_soft_reset_mask_check (
  .clk             (core_clk),
  .core_rst_n      (core_rst_n),
  .test_mode       (test_mode),
  .pipe_rst_n      (pipe_rst_n),
  .fifo_core_rst_n (fifo_core_rst_n),
  .core_mask       (core_mask),
  .link_mask       (link_mask)
);

bind triangulator match_slot_check u_match_slot_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .match_valid (match_valid),
  .head_load   (slot_load[0])
);
