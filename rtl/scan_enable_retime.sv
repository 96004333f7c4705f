module scan_enable_retime (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en_pad,
  output logic scan_enable
);

  // the link register has no load until the flow builds its OR at placement
  (* keep *) logic retime_reg;

  // the flow ORs the pad with this register and drives the scan-enable tree
  // from that gate, so scan enable rises at once and falls on a clock edge
  // this register stays off the scan chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retime_reg <= 1'b0;
    end else begin
      retime_reg <= scan_en_pad;
    end
  end

  // clock gates' test input
  // this OR feeds the clock gates alone, and the tree keeps the flow's own gate
  // from the same two nets, so a change to one must be made to the other
  assign scan_enable = scan_en_pad || retime_reg;

endmodule
