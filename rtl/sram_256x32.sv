module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic        men_q;
  logic        wen_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        read_done;
  logic [31:0] macro_dout;

  // input registers at the macro
  // MEN is cleared by the reset, so the macro is idle on the edges around the
  // fall of an A_BIST_EN that powered up high. The other inputs need no reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
    end else begin
      men_q <= req;
    end
  end

  always_ff @(posedge clk) begin
    wen_q <= write;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // read register at the macro
  always_ff @(posedge clk) begin
    read_done <= bist_enable ? (bist_men & bist_ren) : (men_q & ~wen_q);
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= macro_dout;
    end
  end

  // A_BIST_CLK shares the A_CLK net because the macro's Liberty times read
  // data from A_CLK only, and A_DLY must be tied high
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (~wen_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
