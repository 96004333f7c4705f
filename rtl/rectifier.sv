module rectifier (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cal_rst_n,
  input  logic             core_reset,
  input  logic             link_reset,

  input  logic             record_valid,
  input  logic [31:0]      record_data,
  output logic             record_ready,
  input  logic             run,
  input  logic             flush,

  output logic [7:0]       grid_req,
  output logic [7:0]       grid_write,
  output logic [7:0][7:0]  grid_addr,
  output logic [7:0][31:0] grid_wdata,
  input  logic [7:0][31:0] grid_rdata,

  input  logic             cal_grid_req,
  input  logic             cal_grid_write,
  input  logic [10:0]      cal_grid_addr,
  input  logic [31:0]      cal_grid_wdata,
  output logic             cal_grid_done,
  output logic             cal_grid_refused,
  output logic [31:0]      cal_grid_rdata,

  output logic             peak_valid,
  output logic [1:0]       peak_kind,
  output logic             peak_camera,
  output logic [10:0]      peak_column,
  output logic [15:0]      peak_u,
  output logic [15:0]      peak_v,
  input  logic             peak_ready,
  output logic             idle
);

  localparam logic [1:0] KIND_PEAK = 2'd0;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam int OUTPUT_DEPTH = 11;
  localparam int OUTPUT_WIDTH = 46;

  // input register
  logic        input_valid;
  logic [1:0]  input_kind;
  logic        input_camera;
  logic [10:0] input_column;
  logic [15:0] input_row;
  logic        flush_pending;
  logic        issue;
  logic        peak_read;
  logic        input_load;
  logic [3:0]  outstanding;

  logic        record_taken;

  // a link reset clears the fifo's read side with no clock edge, so the record is
  // not looked at from the cycle the reset bit is written
  assign issue = input_valid && outstanding < 4'(OUTPUT_DEPTH);
  assign peak_read = issue && input_kind == KIND_PEAK;
  assign input_load = !input_valid || issue;
  assign record_ready = input_load && run && !flush_pending && !link_reset;
  assign record_taken = record_valid && record_ready;

  // a flush enters as an end-of-frame marker behind the records already taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_kind <= '0;
      input_camera <= 1'b0;
      input_column <= '0;
      input_row <= '0;
      flush_pending <= 1'b0;
    end else begin
      if (input_load) begin
        input_valid <= flush_pending || record_taken;
      end
      if (input_load && flush_pending) begin
        input_kind <= KIND_END;
        input_camera <= 1'b0;
        input_column <= '0;
        input_row <= '0;
      end else if (record_taken) begin
        input_kind <= record_data[31:30];
        input_camera <= record_data[29];
        input_column <= record_data[26:16];
        input_row <= record_data[15:0];
      end
      if (flush) begin
        flush_pending <= 1'b1;
      end else if (input_load) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // cell and fractions; the last cell extrapolates up to fraction 127 and 4095
  logic [4:0]  column_cell;
  logic [4:0]  row_cell;
  logic [6:0]  column_fraction;
  logic [11:0] row_fraction;

  assign column_cell = input_column[10:6] == 5'd31 ? 5'd30 : input_column[10:6];
  assign row_cell = input_row[15:11] == 5'd31 ? 5'd30 : input_row[15:11];
  assign column_fraction = {input_column[10:6] == 5'd31, input_column[5:0]};
  assign row_fraction = {input_row[15:11] == 5'd31, input_row[10:0]};

  // bank addresses: the even node of a pair is the cell's own node or the next one
  logic [3:0] column_half_even;
  logic [3:0] column_half_odd;
  logic [3:0] row_half_even;
  logic [3:0] row_half_odd;
  logic [3:0][7:0] peak_bank_addr;

  assign column_half_odd = column_cell[4:1];
  assign column_half_even = column_cell[4:1] + 4'(column_cell[0]);
  assign row_half_odd = row_cell[4:1];
  assign row_half_even = row_cell[4:1] + 4'(row_cell[0]);
  assign peak_bank_addr[0] = {row_half_even, column_half_even};
  assign peak_bank_addr[1] = {row_half_even, column_half_odd};
  assign peak_bank_addr[2] = {row_half_odd, column_half_even};
  assign peak_bank_addr[3] = {row_half_odd, column_half_odd};

  // calibration access
  logic       cal_busy;
  logic       cal_take;
  logic       cal_refuse;
  logic       cal_access;
  logic [2:0] cal_macro;
  logic [7:0] cal_bank_addr;
  logic [2:0] cal_read_delay;
  logic [2:0] cal_read_macro;

  assign cal_macro = {cal_grid_addr[10], cal_grid_addr[5], cal_grid_addr[0]};
  assign cal_bank_addr = {cal_grid_addr[9:6], cal_grid_addr[4:1]};
  // the calibration access stays out of a core reset, so the grids can be
  // written and read while the pipeline is held. the peak read is cleared by that
  // reset with no clock edge, so it is ignored from the cycle the reset bit is written
  assign cal_take = cal_grid_req && !cal_busy && !cal_grid_done;
  assign cal_refuse = cal_take && cal_grid_write && run;
  assign cal_access = cal_take && !cal_refuse && !(peak_read && !core_reset);

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      grid_req[macro] = peak_read && input_camera == macro[2];
      grid_write[macro] = 1'b0;
      grid_addr[macro] = peak_bank_addr[macro[1:0]];
      grid_wdata[macro] = cal_grid_wdata;
      if (cal_access && cal_macro == macro[2:0]) begin
        grid_req[macro] = 1'b1;
        grid_write[macro] = cal_grid_write;
        grid_addr[macro] = cal_bank_addr;
      end
    end
  end

  always_ff @(posedge clk or negedge cal_rst_n) begin
    if (!cal_rst_n) begin
      cal_busy <= 1'b0;
      cal_read_delay <= '0;
      cal_read_macro <= '0;
      cal_grid_done <= 1'b0;
      cal_grid_refused <= 1'b0;
      cal_grid_rdata <= '0;
    end else begin
      cal_grid_done <= 1'b0;
      cal_grid_refused <= 1'b0;
      cal_read_delay <= {cal_read_delay[1:0], cal_access && !cal_grid_write};
      if (cal_refuse) begin
        cal_grid_done <= 1'b1;
        cal_grid_refused <= 1'b1;
      end
      if (cal_access) begin
        cal_busy <= 1'b1;
        cal_read_macro <= cal_macro;
        if (cal_grid_write) begin
          cal_grid_done <= 1'b1;
        end
      end
      if (cal_read_delay[2]) begin
        cal_grid_rdata <= grid_rdata[cal_read_macro];
        cal_grid_done <= 1'b1;
      end
      if (cal_grid_done) begin
        cal_busy <= 1'b0;
      end
    end
  end

  // metadata beside the grid read
  logic [2:0]       read_valid;
  logic [2:0][1:0]  read_kind;
  logic [2:0]       read_camera;
  logic [2:0][10:0] read_column;
  logic [2:0][6:0]  read_column_fraction;
  logic [2:0][11:0] read_row_fraction;
  logic [2:0]       read_column_odd;
  logic [2:0]       read_row_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_kind <= '0;
      read_camera <= '0;
      read_column <= '0;
      read_column_fraction <= '0;
      read_row_fraction <= '0;
      read_column_odd <= '0;
      read_row_odd <= '0;
    end else begin
      read_valid <= {read_valid[1:0], issue};
      read_kind <= {read_kind[1:0], input_kind};
      read_camera <= {read_camera[1:0], input_camera};
      read_column <= {read_column[1:0], input_column};
      read_column_fraction <= {read_column_fraction[1:0], column_fraction};
      read_row_fraction <= {read_row_fraction[1:0], row_fraction};
      read_column_odd <= {read_column_odd[1:0], column_cell[0]};
      read_row_odd <= {read_row_odd[1:0], row_cell[0]};
    end
  end

  // node words by position: index {row step, column step}
  logic [3:0][31:0] camera_words;
  logic [3:0][31:0] node_words;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      camera_words[bank] = read_camera[2] ? grid_rdata[4 + bank] : grid_rdata[bank];
    end
    for (int node = 0; node < 4; node++) begin
      node_words[node] = camera_words[{node[1] ^ read_row_odd[2], node[0] ^ read_column_odd[2]}];
    end
  end

  // stage 1: node words in place
  logic             nodes_valid;
  logic [1:0]       nodes_kind;
  logic             nodes_camera;
  logic [10:0]      nodes_column;
  logic [6:0]       nodes_column_fraction;
  logic [11:0]      nodes_row_fraction;
  logic [3:0][31:0] nodes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nodes_valid <= 1'b0;
      nodes_kind <= '0;
      nodes_camera <= 1'b0;
      nodes_column <= '0;
      nodes_column_fraction <= '0;
      nodes_row_fraction <= '0;
      nodes <= '0;
    end else begin
      nodes_valid <= read_valid[2];
      nodes_kind <= read_kind[2];
      nodes_camera <= read_camera[2];
      nodes_column <= read_column[2];
      nodes_column_fraction <= read_column_fraction[2];
      nodes_row_fraction <= read_row_fraction[2];
      nodes <= node_words;
    end
  end

  // stage 2: steps along the column axis, biased by 65536 so that the
  // multiply is unsigned; the bias comes out again in stage 4
  logic        step_valid;
  logic [1:0]  step_kind;
  logic        step_camera;
  logic [10:0] step_column;
  logic [6:0]  step_column_fraction;
  logic [11:0] step_row_fraction;
  logic [1:0][15:0] step_top_left;
  logic [1:0][15:0] step_bottom_left;
  logic [1:0][16:0] step_top;
  logic [1:0][16:0] step_bottom;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_kind <= '0;
      step_camera <= 1'b0;
      step_column <= '0;
      step_column_fraction <= '0;
      step_row_fraction <= '0;
      step_top_left <= '0;
      step_bottom_left <= '0;
      step_top <= '0;
      step_bottom <= '0;
    end else begin
      step_valid <= nodes_valid;
      step_kind <= nodes_kind;
      step_camera <= nodes_camera;
      step_column <= nodes_column;
      step_column_fraction <= nodes_column_fraction;
      step_row_fraction <= nodes_row_fraction;
      for (int field = 0; field < 2; field++) begin
        step_top_left[field] <= nodes[0][16*field +: 16];
        step_bottom_left[field] <= nodes[2][16*field +: 16];
        step_top[field] <= {1'b1, nodes[1][16*field +: 16]} - {1'b0, nodes[0][16*field +: 16]};
        step_bottom[field] <= {1'b1, nodes[3][16*field +: 16]} - {1'b0, nodes[2][16*field +: 16]};
      end
    end
  end

  // stage 3: steps times the column fraction
  logic        column_valid;
  logic [1:0]  column_kind;
  logic        column_camera;
  logic [10:0] column_column;
  logic [6:0]  column_fraction_bias;
  logic [11:0] column_row_fraction;
  logic [1:0][15:0] column_top_left;
  logic [1:0][15:0] column_bottom_left;
  logic [1:0][23:0] column_top_product;
  logic [1:0][23:0] column_bottom_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_kind <= '0;
      column_camera <= 1'b0;
      column_column <= '0;
      column_fraction_bias <= '0;
      column_row_fraction <= '0;
      column_top_left <= '0;
      column_bottom_left <= '0;
      column_top_product <= '0;
      column_bottom_product <= '0;
    end else begin
      column_valid <= step_valid;
      column_kind <= step_kind;
      column_camera <= step_camera;
      column_column <= step_column;
      column_fraction_bias <= step_column_fraction;
      column_row_fraction <= step_row_fraction;
      column_top_left <= step_top_left;
      column_bottom_left <= step_bottom_left;
      for (int field = 0; field < 2; field++) begin
        column_top_product[field] <= 24'(step_top[field]) * 24'(step_column_fraction);
        column_bottom_product[field] <= 24'(step_bottom[field]) * 24'(step_column_fraction);
      end
    end
  end

  // stage 4: top row value and the step down to the bottom row; the bias
  // of 1024 times the fraction cancels in the step
  logic [17:0] top_shifted [2];
  logic [17:0] bottom_shifted [2];
  logic        row_valid;
  logic [1:0]  row_kind;
  logic        row_camera;
  logic [10:0] row_column;
  logic [11:0] row_fraction_left;
  logic signed [18:0] row_top [2];
  logic signed [19:0] row_step [2];

  always_comb begin
    for (int field = 0; field < 2; field++) begin
      top_shifted[field] = 18'(column_top_product[field] >> 6);
      bottom_shifted[field] = 18'(column_bottom_product[field] >> 6);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_kind <= '0;
      row_camera <= 1'b0;
      row_column <= '0;
      row_fraction_left <= '0;
      for (int field = 0; field < 2; field++) begin
        row_top[field] <= '0;
        row_step[field] <= '0;
      end
    end else begin
      row_valid <= column_valid;
      row_kind <= column_kind;
      row_camera <= column_camera;
      row_column <= column_column;
      row_fraction_left <= column_row_fraction;
      for (int field = 0; field < 2; field++) begin
        row_top[field] <= 19'(column_top_left[field]) + 19'(top_shifted[field]) - {2'd0, column_fraction_bias, 10'd0};
        row_step[field] <= 20'(column_bottom_left[field]) + 20'(bottom_shifted[field])
                         - 20'(column_top_left[field]) - 20'(top_shifted[field]);
      end
    end
  end

  // stage 5: row step times the two halves of the row fraction
  logic        product_valid;
  logic [1:0]  product_kind;
  logic        product_camera;
  logic [10:0] product_column;
  logic signed [18:0] product_top [2];
  logic signed [25:0] product_low [2];
  logic signed [25:0] product_high [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_kind <= '0;
      product_camera <= 1'b0;
      product_column <= '0;
      for (int field = 0; field < 2; field++) begin
        product_top[field] <= '0;
        product_low[field] <= '0;
        product_high[field] <= '0;
      end
    end else begin
      product_valid <= row_valid;
      product_kind <= row_kind;
      product_camera <= row_camera;
      product_column <= row_column;
      for (int field = 0; field < 2; field++) begin
        product_top[field] <= row_top[field];
        product_low[field] <= 26'(row_step[field]) * signed'({20'd0, row_fraction_left[5:0]});
        product_high[field] <= 26'(row_step[field]) * signed'({20'd0, row_fraction_left[11:6]});
      end
    end
  end

  // stage 6: top + floor(step * fraction / 2048) as one sum
  logic signed [31:0] weighted_sum [2];
  logic        sum_valid;
  logic [1:0]  sum_kind;
  logic        sum_camera;
  logic [10:0] sum_column;
  logic signed [20:0] sum_value [2];

  always_comb begin
    for (int field = 0; field < 2; field++) begin
      weighted_sum[field] = (32'(product_top[field]) <<< 11) + (32'(product_high[field]) <<< 6)
                          + 32'(product_low[field]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_kind <= '0;
      sum_camera <= 1'b0;
      sum_column <= '0;
      for (int field = 0; field < 2; field++) begin
        sum_value[field] <= '0;
      end
    end else begin
      sum_valid <= product_valid;
      sum_kind <= product_kind;
      sum_camera <= product_camera;
      sum_column <= product_column;
      for (int field = 0; field < 2; field++) begin
        sum_value[field] <= 21'(weighted_sum[field] >>> 11);
      end
    end
  end

  // stage 7: clamp into the queue
  logic [1:0][15:0] clamped;

  always_comb begin
    for (int field = 0; field < 2; field++) begin
      if (sum_value[field] < 0) begin
        clamped[field] = 16'd0;
      end else if (sum_value[field] > 21'sd65535) begin
        clamped[field] = 16'hffff;
      end else begin
        clamped[field] = sum_value[field][15:0];
      end
    end
  end

  // output queue; a record is issued only when the queue can take it,
  // because the grid read and the arithmetic stages never stall
  logic [OUTPUT_WIDTH-1:0] queue [OUTPUT_DEPTH];
  logic [3:0] queue_write;
  logic [3:0] queue_read;
  logic [3:0] queue_count;
  logic       queue_pop;
  logic [OUTPUT_WIDTH-1:0] queue_head;

  assign queue_pop = peak_valid && peak_ready;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      queue[queue_write] <= {sum_kind, sum_camera, sum_column, clamped[1], clamped[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      outstanding <= '0;
    end else begin
      if (sum_valid) begin
        queue_write <= queue_write == 4'(OUTPUT_DEPTH - 1) ? 4'd0 : queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read == 4'(OUTPUT_DEPTH - 1) ? 4'd0 : queue_read + 4'd1;
      end
      queue_count <= queue_count + 4'(sum_valid) - 4'(queue_pop);
      outstanding <= outstanding + 4'(issue) - 4'(queue_pop);
    end
  end

  assign queue_head = queue[queue_read];
  assign peak_valid = queue_count != 4'd0;
  assign peak_kind = queue_head[45:44];
  assign peak_camera = queue_head[43];
  assign peak_column = queue_head[42:32];
  assign peak_u = queue_head[31:16];
  assign peak_v = queue_head[15:0];

  assign idle = !input_valid && !flush_pending && outstanding == 4'd0;

endmodule
