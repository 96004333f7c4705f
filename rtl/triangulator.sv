module triangulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        match_valid,
  input  logic [15:0] match_u_left,
  input  logic [15:0] match_v_left,
  input  logic [15:0] match_v_right,
  input  logic [10:0] match_bin,
  output logic        match_ready,

  input  logic [15:0] cx,
  input  logic [15:0] cy,
  input  logic [23:0] kz,
  input  logic [3:0]  shift,

  output logic        point_valid,
  output logic [63:0] point_data,
  input  logic        point_ready,
  input  logic [4:0]  fifo_level,

  output logic        idle,
  output logic        point
);

  localparam int DIVIDE_STAGES = 8;
  localparam int FIFO_DEPTH = 16;
  localparam int MATCH_CREDIT = 4;
  localparam int SLOTS = DIVIDE_STAGES + 4;

  // calibration inputs are read at whichever stage needs them, because a commit
  // is applied only while the triangulator is idle

  // disparity, saturation test, 3d and centred coordinates
  logic signed [16:0] disparity;
  logic               disparity_saturates;

  assign disparity = $signed({1'b0, match_v_left}) - $signed({1'b0, match_v_right});
  assign disparity_saturates = (disparity <= 17'sd0) || ({8'd0, kz[23:16]} >= disparity[15:0]);

  // 3d ends in the same bit as d, so its stages keep only the upper bits
  logic [17:0] divisor_triple;

  assign divisor_triple = {1'b0, match_v_left, 1'b0} + {2'b00, match_v_left}
                          - {1'b0, match_v_right, 1'b0} - {2'b00, match_v_right};

  // packed, since each stage is written on a clock of its own
  logic [DIVIDE_STAGES:0]        stage_valid;
  logic [DIVIDE_STAGES:0]        stage_saturate;
  logic [DIVIDE_STAGES:0][15:0]  stage_divisor;
  logic [DIVIDE_STAGES:0][17:1]  stage_divisor_triple;
  logic [DIVIDE_STAGES:1][15:0]  stage_remainder;
  logic [DIVIDE_STAGES:1][15:0]  stage_quotient;
  logic [DIVIDE_STAGES:0][16:0]  stage_x_offset;
  logic [DIVIDE_STAGES:0][16:0]  stage_y_offset;
  logic [DIVIDE_STAGES:0][10:0]  stage_bin;

  logic               product_valid;
  logic               sum_valid;

  // elastic pipeline
  // a point waits at the output while the host fifo takes none, which happens only
  // while a link reset holds the fifo's write side. a stage then loads only while
  // it is empty or its content moves on, so the matches still in flight close up
  // behind the waiting point and none is lost
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_load;
  logic [SLOTS-1:0] slot_clk;

  for (genvar stage = 0; stage <= DIVIDE_STAGES; stage++) begin : divide_slot
    assign slot_valid[stage] = stage_valid[stage];
  end

  assign slot_valid[SLOTS-3] = product_valid;
  assign slot_valid[SLOTS-2] = sum_valid;
  assign slot_valid[SLOTS-1] = point_valid;
  assign slot_load[SLOTS-1] = !point_valid || point_ready;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_gate
    if (slot < SLOTS - 1) begin : inner
      assign slot_load[slot] = !slot_valid[slot] || slot_load[slot + 1];
    end

    clock_gate gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_enable),
      .gated_clk   (slot_clk[slot])
    );
  end

  always_ff @(posedge slot_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= match_valid;
    end
  end

  always_ff @(posedge slot_clk[0]) begin
    stage_saturate[0] <= disparity_saturates;
    stage_divisor[0] <= disparity[15:0];
    stage_divisor_triple[0] <= divisor_triple[17:1];
    stage_x_offset[0] <= $signed({1'b0, match_u_left}) - $signed({1'b0, cx});
    stage_y_offset[0] <= $signed({1'b0, match_v_left}) - $signed({1'b0, cy});
    stage_bin[0] <= match_bin;
  end

  // restoring divider, radix 4
  // the remainder starts at kz[23:16], which is below the divisor whenever the
  // quotient fits 16 bits, so it never needs more than 16 bits. a saturated
  // point forces every quotient bit to 1, which gives the 65535 of the clamp.
  for (genvar stage = 0; stage < DIVIDE_STAGES; stage++) begin : divide
    localparam int HIGH_BIT = 15 - 2 * stage;

    logic [15:0] previous_remainder;
    logic [15:0] previous_quotient;
    logic [18:0] trial;
    logic [18:0] less_one;
    logic [18:0] less_two;
    logic [18:0] less_three;
    logic [1:0]  digit;
    logic [15:0] remainder;

    if (stage == 0) begin : first
      assign previous_remainder = {8'd0, kz[23:16]};
      assign previous_quotient = 16'd0;
    end else begin : later
      assign previous_remainder = stage_remainder[stage];
      assign previous_quotient = stage_quotient[stage];
    end

    // the three multiples are tried in parallel, since t - 3d >= 0 implies the others
    always_comb begin
      trial = {1'b0, previous_remainder, kz[HIGH_BIT], kz[HIGH_BIT - 1]};
      less_one = trial - {3'b000, stage_divisor[stage]};
      less_two = trial - {2'b00, stage_divisor[stage], 1'b0};
      less_three = trial - {1'b0, stage_divisor_triple[stage], stage_divisor[stage][0]};

      if (!less_three[18]) begin
        digit = 2'd3;
        remainder = less_three[15:0];
      end else if (!less_two[18]) begin
        digit = 2'd2;
        remainder = less_two[15:0];
      end else if (!less_one[18]) begin
        digit = 2'd1;
        remainder = less_one[15:0];
      end else begin
        digit = 2'd0;
        remainder = trial[15:0];
      end
    end

    always_ff @(posedge slot_clk[stage + 1] or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[stage + 1] <= 1'b0;
      end else begin
        stage_valid[stage + 1] <= stage_valid[stage];
      end
    end

    always_ff @(posedge slot_clk[stage + 1]) begin
      stage_saturate[stage + 1] <= stage_saturate[stage];
      stage_divisor[stage + 1] <= stage_divisor[stage];
      stage_divisor_triple[stage + 1] <= stage_divisor_triple[stage];
      stage_remainder[stage + 1] <= remainder;
      stage_quotient[stage + 1] <= previous_quotient;
      stage_quotient[stage + 1][HIGH_BIT -: 2] <= stage_saturate[stage] ? 2'b11 : digit;
      stage_x_offset[stage + 1] <= stage_x_offset[stage];
      stage_y_offset[stage + 1] <= stage_y_offset[stage];
      stage_bin[stage + 1] <= stage_bin[stage];
    end
  end

  // partial products, split at depth[7:0] and depth[15:8]
  logic [15:0] depth;

  assign depth = stage_quotient[DIVIDE_STAGES];

  logic [15:0]        product_depth;
  logic [10:0]        product_bin;
  // a 17-bit offset times a byte fits 25 bits signed
  logic signed [24:0] product_x_low;
  logic signed [24:0] product_x_high;
  logic signed [24:0] product_y_low;
  logic signed [24:0] product_y_high;

  always_ff @(posedge slot_clk[SLOTS-3] or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= stage_valid[DIVIDE_STAGES];
    end
  end

  always_ff @(posedge slot_clk[SLOTS-3]) begin
    product_depth <= depth;
    product_bin <= stage_bin[DIVIDE_STAGES];
    product_x_low <= $signed(stage_x_offset[DIVIDE_STAGES]) * $signed({1'b0, depth[7:0]});
    product_x_high <= $signed(stage_x_offset[DIVIDE_STAGES]) * $signed({1'b0, depth[15:8]});
    product_y_low <= $signed(stage_y_offset[DIVIDE_STAGES]) * $signed({1'b0, depth[7:0]});
    product_y_high <= $signed(stage_y_offset[DIVIDE_STAGES]) * $signed({1'b0, depth[15:8]});
  end

  // full products, 34 bits signed
  logic [15:0]        sum_depth;
  logic [10:0]        sum_bin;
  logic signed [33:0] sum_x;
  logic signed [33:0] sum_y;

  always_ff @(posedge slot_clk[SLOTS-2] or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge slot_clk[SLOTS-2]) begin
    sum_depth <= product_depth;
    sum_bin <= product_bin;
    sum_x <= 34'(product_x_low) + (34'(product_x_high) <<< 8);
    sum_y <= 34'(product_y_low) + (34'(product_y_high) <<< 8);
  end

  // shift and clamp to signed 16 bits
  logic signed [33:0] shifted_x;
  logic signed [33:0] shifted_y;
  logic [15:0]        clamped_x;
  logic [15:0]        clamped_y;

  assign shifted_x = sum_x >>> shift;
  assign shifted_y = sum_y >>> shift;

  always_comb begin
    if (shifted_x > 34'sd32767) begin
      clamped_x = 16'h7FFF;
    end else if (shifted_x < -34'sd32768) begin
      clamped_x = 16'h8000;
    end else begin
      clamped_x = shifted_x[15:0];
    end

    if (shifted_y > 34'sd32767) begin
      clamped_y = 16'h7FFF;
    end else if (shifted_y < -34'sd32768) begin
      clamped_y = 16'h8000;
    end else begin
      clamped_y = shifted_y[15:0];
    end
  end

  always_ff @(posedge slot_clk[SLOTS-1] or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= sum_valid;
    end
  end

  always_ff @(posedge slot_clk[SLOTS-1]) begin
    point_data <= {5'd0, sum_bin, sum_depth, clamped_y, clamped_x};
  end

  assign point = point_valid && point_ready;

  // match credit
  // a match is taken only against room already free in the host fifo: points in
  // flight plus the fifo level, plus this cycle's write because the level shows it
  // one cycle later, must leave room for four more
  logic [4:0] outstanding;
  logic [4:0] outstanding_next;
  logic [5:0] committed;

  always_comb begin
    outstanding_next = outstanding;
    if (match_valid && !point) begin
      outstanding_next = outstanding + 5'd1;
    end else if (!match_valid && point) begin
      outstanding_next = outstanding - 5'd1;
    end
  end

  assign committed = {1'b0, outstanding_next} + {1'b0, fifo_level} + {5'd0, point};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 5'd0;
      match_ready <= 1'b0;
      idle <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      match_ready <= point_ready && (committed <= 6'(FIFO_DEPTH - MATCH_CREDIT));
      idle <= (outstanding_next == 5'd0);
    end
  end

endmodule
