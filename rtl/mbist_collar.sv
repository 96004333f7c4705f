module mbist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_active,
  input  logic        op_valid,
  input  logic        op_write,
  input  logic        op_data_select,
  input  logic [7:0]  op_addr,
  input  logic        op_compare,
  output logic        bist_enable,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_din,
  input  logic [31:0] rdata,
  output logic        fail,
  output logic [7:0]  first_fail_addr
);

  logic       background_even;
  logic       background_odd;
  logic [1:0] compare_pipe;
  logic       select_access;
  logic [7:0] addr_access;
  logic       compare_now;
  logic       select_now;
  logic [7:0] addr_now;
  logic       run_start;
  logic       mismatch;

  // command register at the macro
  // A_BIST_EN follows bist_active one cycle late, and the controller keeps
  // op_valid low in the first and last cycle of bist_active, so the macro
  // is idle on the edges either side of each A_BIST_EN change. A_BIST_EN has
  // no reset of its own: a reset clears the command and bist_active, and
  // A_BIST_EN falls on a later edge. It also waits for this collar's own
  // command to clear, since the reset may reach the collar after the controller.
  // At power-up it may start high, and the reset then holds this command and
  // the wrapper's MEN low on the edges around its fall
  always_ff @(posedge clk) begin
    bist_enable <= bist_active || bist_men;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 8'd0;
      background_even <= 1'b0;
      background_odd <= 1'b0;
    end else begin
      bist_men <= op_valid;
      bist_wen <= op_write;
      bist_ren <= ~op_write;
      bist_addr <= op_addr;
      background_even <= ~op_data_select;
      background_odd <= op_data_select;
    end
  end

  // 0x55555555 for background 0, 0xaaaaaaaa for background 1
  assign bist_din = {16{background_odd, background_even}};

  // expected data, three cycles behind the command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pipe <= 2'b00;
      select_access <= 1'b0;
      addr_access <= 8'd0;
      compare_now <= 1'b0;
      select_now <= 1'b0;
      addr_now <= 8'd0;
    end else begin
      compare_pipe <= {compare_pipe[0], op_valid & op_compare};
      select_access <= background_odd;
      addr_access <= bist_addr;
      compare_now <= compare_pipe[1];
      select_now <= select_access;
      addr_now <= addr_access;
    end
  end

  // compare and first failure
  assign mismatch = |(rdata ^ (select_now ? 32'haaaa_aaaa : 32'h5555_5555));
  assign run_start = bist_active & ~bist_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      first_fail_addr <= 8'd0;
    end else if (run_start) begin
      fail <= 1'b0;
      first_fail_addr <= 8'd0;
    end else if (compare_now && mismatch && !fail) begin
      fail <= 1'b1;
      first_fail_addr <= addr_now;
    end
  end

endmodule
