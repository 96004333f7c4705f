module calibration_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         commit_pending,
  input  logic         commit_apply,

  output logic [255:0] plane_a,
  output logic [255:0] plane_b,
  output logic [255:0] plane_c,
  output logic [15:0]  plane_enable,
  output logic [15:0]  tolerance,
  output logic [15:0]  disp_min,
  output logic [15:0]  disp_max,
  output logic [3:0]   d_value,
  output logic [15:0]  cx,
  output logic [15:0]  cy,
  output logic [23:0]  kz,
  output logic [3:0]   shift,

  output logic         run,
  output logic         link_reset,
  output logic         core_reset,

  output logic         cal_grid_req,
  output logic         cal_grid_write,
  output logic [10:0]  cal_grid_addr,
  output logic [31:0]  cal_grid_wdata,
  input  logic         cal_grid_done,
  input  logic         cal_grid_refused,
  input  logic [31:0]  cal_grid_rdata,

  input  logic         pipeline_idle,
  input  logic         frame_open,
  input  logic         bist_busy,
  input  logic         link_overflow,
  input  logic         framing_error,
  input  logic [1:0]   drop_full,
  input  logic         drop_range,
  input  logic         left_peak,
  input  logic         point,
  input  logic         pipeline_clear,
  input  logic         cal_invalid,

  output logic         irq
);

  localparam logic [15:0] ADDRESS_PLANE = 16'h1000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h1100;
  localparam logic [15:0] ADDRESS_STATUS = 16'h1101;
  localparam logic [15:0] ADDRESS_D = 16'h1102;
  localparam logic [15:0] ADDRESS_DISP_MIN = 16'h1103;
  localparam logic [15:0] ADDRESS_DISP_MAX = 16'h1104;
  localparam logic [15:0] ADDRESS_TOLERANCE = 16'h1105;
  localparam logic [15:0] ADDRESS_PLANE_ENABLE = 16'h1106;
  localparam logic [15:0] ADDRESS_CX = 16'h1107;
  localparam logic [15:0] ADDRESS_CY = 16'h1108;
  localparam logic [15:0] ADDRESS_KZ = 16'h1109;
  localparam logic [15:0] ADDRESS_SHIFT = 16'h110A;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h110B;
  localparam logic [15:0] ADDRESS_DROP_FULL = 16'h1110;
  localparam logic [15:0] ADDRESS_DROP_RANGE = 16'h1111;
  localparam logic [15:0] ADDRESS_LEFT_PEAKS = 16'h1112;
  localparam logic [15:0] ADDRESS_POINTS = 16'h1113;
  localparam logic [15:0] ADDRESS_CHIP_ID = 16'h11FF;
  localparam logic [31:0] CHIP_ID = 32'h5C31_0001;

  // bus access
  // a request is taken once, in the cycle it is first seen, and held by the
  // requester until the acknowledge
  logic access;
  logic access_write;
  logic grid_address;
  logic plane_address;
  logic read_decoded;
  logic read_selected;

  assign access = reg_req && !reg_ack && !cal_grid_req && !read_decoded && !read_selected;
  assign access_write = access && reg_write;
  assign grid_address = (reg_addr[15:11] == 5'd0);
  assign plane_address = (reg_addr[15:6] == 10'b0001_0000_00);

  // write_to reads module signals, so it is called only inside processes,
  // because a continuous assignment does not follow them in every simulator
  function automatic logic write_to(input logic [15:0] address);
    return access_write && (reg_addr == address);
  endfunction

  // gates held open in shift and in reset
  // scan enable opens them instead of test_mode, so that scan tests the gate
  // enables and a gated register follows its enable at capture, as the review
  // of release 1.0 found
  // a simulation that starts in reset sees no falling edge of rst_n, so a gated
  // register would otherwise take its reset value only on a later clock
  logic gates_open;

  assign gates_open = scan_enable || !rst_n;

  // shadow set
  // registers of 16 bits or more load on a gated clock instead of an enable mux
  logic [15:0] shadow_coefficient [16][3];
  logic [15:0] shadow_plane_enable;
  logic [15:0] shadow_tolerance;
  logic [15:0] shadow_disp_min;
  logic [15:0] shadow_disp_max;
  logic [3:0]  shadow_d;
  logic [15:0] shadow_cx;
  logic [15:0] shadow_cy;
  logic [23:0] shadow_kz;
  logic [3:0]  shadow_shift;

  // plane coefficients, word 0 A, 1 B, 2 C
  for (genvar plane = 0; plane < 16; plane++) begin : plane_shadow
    for (genvar word = 0; word < 3; word++) begin : coefficient
      logic        write_clk;
      logic [15:0] value;

      clock_gate gate (
        .clk         (clk),
        .enable      (access_write && (reg_addr == ADDRESS_PLANE + 16'(4 * plane + word))),
        .test_enable (gates_open),
        .gated_clk   (write_clk)
      );

      always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 16'd0;
        end else begin
          value <= reg_wdata[15:0];
        end
      end

      assign shadow_coefficient[plane][word] = value;
    end
  end

  // scalar settings
  logic plane_enable_clk;
  logic tolerance_clk;
  logic disp_min_clk;
  logic disp_max_clk;
  logic cx_clk;
  logic cy_clk;
  logic kz_clk;

  clock_gate plane_enable_gate (
    .clk         (clk),
    .enable      (access_write && (reg_addr == ADDRESS_PLANE_ENABLE)),
    .test_enable (gates_open),
    .gated_clk   (plane_enable_clk)
  );

  clock_gate tolerance_gate (
    .clk         (clk),
    .enable      (access_write && (reg_addr == ADDRESS_TOLERANCE)),
    .test_enable (gates_open),
    .gated_clk   (tolerance_clk)
  );

  clock_gate disp_min_gate (
    .clk         (clk),
    .enable      (access_write && (reg_addr == ADDRESS_DISP_MIN)),
    .test_enable (gates_open),
    .gated_clk   (disp_min_clk)
  );

  clock_gate disp_max_gate (
    .clk         (clk),
    .enable      (access_write && (reg_addr == ADDRESS_DISP_MAX)),
    .test_enable (gates_open),
    .gated_clk   (disp_max_clk)
  );

  clock_gate cx_gate (
    .clk         (clk),
    .enable      (access_write && (reg_addr == ADDRESS_CX)),
    .test_enable (gates_open),
    .gated_clk   (cx_clk)
  );

  clock_gate cy_gate (
    .clk         (clk),
    .enable      (access_write && (reg_addr == ADDRESS_CY)),
    .test_enable (gates_open),
    .gated_clk   (cy_clk)
  );

  clock_gate kz_gate (
    .clk         (clk),
    .enable      (access_write && (reg_addr == ADDRESS_KZ)),
    .test_enable (gates_open),
    .gated_clk   (kz_clk)
  );

  always_ff @(posedge plane_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_plane_enable <= 16'd0;
    end else begin
      shadow_plane_enable <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge tolerance_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_tolerance <= 16'd8;
    end else begin
      shadow_tolerance <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge disp_min_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_disp_min <= 16'd1;
    end else begin
      shadow_disp_min <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge disp_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_disp_max <= 16'h7FFF;
    end else begin
      shadow_disp_max <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge cx_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_cx <= 16'd0;
    end else begin
      shadow_cx <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge cy_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_cy <= 16'd0;
    end else begin
      shadow_cy <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge kz_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_kz <= 24'd0;
    end else begin
      shadow_kz <= reg_wdata[23:0];
    end
  end

  // four-bit settings keep an enable, since a gate costs more than their muxes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_d <= 4'd14;
      shadow_shift <= 4'd0;
    end else begin
      // a window needs 2D + 3 live bins of the 32 in a ring, so 15 is stored as 14
      if (write_to(ADDRESS_D)) begin
        shadow_d <= (reg_wdata[3:0] == 4'd15) ? 4'd14 : reg_wdata[3:0];
      end
      if (write_to(ADDRESS_SHIFT)) begin
        shadow_shift <= reg_wdata[3:0];
      end
    end
  end

  // working set, copied from the shadow set at commit_apply
  // a shadow write in the apply cycle is not copied and waits for the next commit
  // one gate per plane and one per consumer group keeps each gated clock near 50 flops
  for (genvar plane = 0; plane < 16; plane++) begin : plane_working
    logic        commit_clk;
    logic [15:0] working_a;
    logic [15:0] working_b;
    logic [15:0] working_c;

    clock_gate gate (
      .clk         (clk),
      .enable      (commit_apply),
      .test_enable (gates_open),
      .gated_clk   (commit_clk)
    );

    always_ff @(posedge commit_clk or negedge rst_n) begin
      if (!rst_n) begin
        working_a <= 16'd0;
        working_b <= 16'd0;
        working_c <= 16'd0;
      end else begin
        working_a <= shadow_coefficient[plane][0];
        working_b <= shadow_coefficient[plane][1];
        working_c <= shadow_coefficient[plane][2];
      end
    end

    assign plane_a[16 * plane +: 16] = working_a;
    assign plane_b[16 * plane +: 16] = working_b;
    assign plane_c[16 * plane +: 16] = working_c;
  end

  logic matching_commit_clk;
  logic triangulation_commit_clk;

  clock_gate matching_commit_gate (
    .clk         (clk),
    .enable      (commit_apply),
    .test_enable (gates_open),
    .gated_clk   (matching_commit_clk)
  );

  clock_gate triangulation_commit_gate (
    .clk         (clk),
    .enable      (commit_apply),
    .test_enable (gates_open),
    .gated_clk   (triangulation_commit_clk)
  );

  // matching and binning
  always_ff @(posedge matching_commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_enable <= 16'd0;
      tolerance <= 16'd8;
      disp_min <= 16'd1;
      disp_max <= 16'h7FFF;
      d_value <= 4'd14;
    end else begin
      plane_enable <= shadow_plane_enable;
      tolerance <= shadow_tolerance;
      disp_min <= shadow_disp_min;
      disp_max <= shadow_disp_max;
      d_value <= shadow_d;
    end
  end

  // triangulation
  always_ff @(posedge triangulation_commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cx <= 16'd0;
      cy <= 16'd0;
      kz <= 24'd0;
      shift <= 4'd0;
    end else begin
      cx <= shadow_cx;
      cy <= shadow_cy;
      kz <= shadow_kz;
      shift <= shadow_shift;
    end
  end

  // control and calibration state
  logic control_write;
  logic calibration_invalid;
  logic calibration_invalid_next;
  logic control_core_reset;

  assign control_write = access_write && (reg_addr == ADDRESS_CONTROL);

  // RUN is taken against CAL_INVALID before the write, so CAL_DONE and RUN need separate writes
  always_comb begin
    calibration_invalid_next = calibration_invalid;
    if (cal_invalid) begin
      calibration_invalid_next = 1'b1;
    end else if (control_write && reg_wdata[4] && !bist_busy) begin
      calibration_invalid_next = 1'b0;
    end
  end

  // grids and rings hold no calibration after reset, so CAL_INVALID resets to 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calibration_invalid <= 1'b1;
      run <= 1'b0;
      commit_pending <= 1'b0;
      link_reset <= 1'b0;
      control_core_reset <= 1'b0;
      core_reset <= 1'b0;
    end else begin
      calibration_invalid <= calibration_invalid_next;

      if (cal_invalid) begin
        run <= 1'b0;
      end else if (control_write) begin
        run <= reg_wdata[0] && !calibration_invalid && !bist_busy;
      end

      if (control_write && reg_wdata[1]) begin
        commit_pending <= 1'b1;
      end else if (commit_apply) begin
        commit_pending <= 1'b0;
      end

      if (control_write) begin
        link_reset <= reg_wdata[2];
        control_core_reset <= reg_wdata[3];
      end

      // a memory test leaves the pipeline holding march data, so its clear pulse resets the pipeline too
      core_reset <= (control_write ? reg_wdata[3] : control_core_reset) || pipeline_clear;
    end
  end

  // sticky status, write 1 to clear, a new event wins over the clear
  logic link_overflow_seen;
  logic grid_write_refused_seen;
  logic framing_error_seen;
  logic status_write;
  logic grid_write_refused;

  assign status_write = access_write && (reg_addr == ADDRESS_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_overflow_seen <= 1'b0;
      grid_write_refused_seen <= 1'b0;
      framing_error_seen <= 1'b0;
    end else begin
      if (link_overflow) begin
        link_overflow_seen <= 1'b1;
      end else if (status_write && reg_wdata[3]) begin
        link_overflow_seen <= 1'b0;
      end

      if (grid_write_refused) begin
        grid_write_refused_seen <= 1'b1;
      end else if (status_write && reg_wdata[4]) begin
        grid_write_refused_seen <= 1'b0;
      end

      if (framing_error) begin
        framing_error_seen <= 1'b1;
      end else if (status_write && reg_wdata[5]) begin
        framing_error_seen <= 1'b0;
      end
    end
  end

  // event counters, write clears, an event in the clearing cycle is counted
  logic [15:0] drop_full_count;
  logic [15:0] drop_range_count;
  logic [31:0] left_peak_count;
  logic [31:0] point_count;
  logic [16:0] drop_full_sum;
  logic [16:0] drop_range_sum;

  assign drop_full_sum = {1'b0, (access_write && (reg_addr == ADDRESS_DROP_FULL)) ? 16'd0 : drop_full_count}
                         + {16'd0, drop_full[0]} + {16'd0, drop_full[1]};
  assign drop_range_sum = {1'b0, (access_write && (reg_addr == ADDRESS_DROP_RANGE)) ? 16'd0 : drop_range_count}
                          + {16'd0, drop_range};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_full_count <= 16'd0;
      drop_range_count <= 16'd0;
      left_peak_count <= 32'd0;
      point_count <= 32'd0;
    end else begin
      drop_full_count <= drop_full_sum[16] ? 16'hFFFF : drop_full_sum[15:0];
      drop_range_count <= drop_range_sum[16] ? 16'hFFFF : drop_range_sum[15:0];
      left_peak_count <= (write_to(ADDRESS_LEFT_PEAKS) ? 32'd0 : left_peak_count) + {31'd0, left_peak};
      point_count <= (write_to(ADDRESS_POINTS) ? 32'd0 : point_count) + {31'd0, point};
    end
  end

  // interrupt
  logic       interrupt_enable_overflow;
  logic       interrupt_enable_refused;
  logic       interrupt_enable_framing;
  logic       interrupt_enable_drop;
  logic       dropped;

  assign dropped = (drop_full_count != 16'd0) || (drop_range_count != 16'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interrupt_enable_overflow <= 1'b0;
      interrupt_enable_refused <= 1'b0;
      interrupt_enable_framing <= 1'b0;
      interrupt_enable_drop <= 1'b0;
      irq <= 1'b0;
    end else begin
      if (write_to(ADDRESS_IRQ_ENABLE)) begin
        interrupt_enable_overflow <= reg_wdata[3];
        interrupt_enable_refused <= reg_wdata[4];
        interrupt_enable_framing <= reg_wdata[5];
        interrupt_enable_drop <= reg_wdata[8];
      end
      irq <= (interrupt_enable_overflow && link_overflow_seen)
             || (interrupt_enable_refused && grid_write_refused_seen)
             || (interrupt_enable_framing && framing_error_seen)
             || (interrupt_enable_drop && dropped);
    end
  end

  // grid access through the rectifier, held on cal_grid_req until cal_grid_done
  // a memory test owns the macros, so the access is answered here while it runs
  logic grid_access;
  logic grid_blocked;
  logic grid_start;
  logic grid_refused_here;
  logic grid_finished;
  logic grid_request_clk;

  assign grid_access = access && grid_address;
  assign grid_blocked = bist_busy;
  assign grid_start = grid_access && !grid_blocked;
  assign grid_refused_here = grid_access && grid_blocked;
  assign grid_finished = cal_grid_req && cal_grid_done;
  assign grid_write_refused = (grid_refused_here && reg_write)
                              || (grid_finished && cal_grid_refused && cal_grid_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_grid_req <= 1'b0;
    end else if (grid_start) begin
      cal_grid_req <= 1'b1;
    end else if (grid_finished) begin
      cal_grid_req <= 1'b0;
    end
  end

  clock_gate grid_request_gate (
    .clk         (clk),
    .enable      (grid_start),
    .test_enable (gates_open),
    .gated_clk   (grid_request_clk)
  );

  always_ff @(posedge grid_request_clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_grid_write <= 1'b0;
      cal_grid_addr <= 11'd0;
      cal_grid_wdata <= 32'd0;
    end else begin
      cal_grid_write <= reg_write;
      cal_grid_addr <= reg_addr[10:0];
      cal_grid_wdata <= reg_wdata;
    end
  end

  // read data
  // a register read is answered in three cycles: the address is decoded in the
  // cycle the read is taken, the plane word is selected in the next, and the
  // register in the third, because the plane multiplexer and the fanout of its
  // select lines do not fit in one period behind reg_addr
  typedef enum logic [4:0] {
    READ_NONE,
    READ_PLANE,
    READ_CONTROL,
    READ_STATUS,
    READ_D,
    READ_DISP_MIN,
    READ_DISP_MAX,
    READ_TOLERANCE,
    READ_PLANE_ENABLE,
    READ_CX,
    READ_CY,
    READ_KZ,
    READ_SHIFT,
    READ_IRQ_ENABLE,
    READ_DROP_FULL,
    READ_DROP_RANGE,
    READ_LEFT_PEAKS,
    READ_POINTS,
    READ_CHIP_ID
  } read_source_t;

  logic         register_read;
  logic         read_clk;
  logic         plane_clk;
  read_source_t read_decode;
  // kept in its own encoding, since synthesis would recode it as a state machine
  (* fsm_encoding = "none" *) read_source_t read_source;
  logic [15:0]  plane_decode;
  logic [2:0]   word_decode;
  logic [15:0]  plane_select;
  logic [2:0]   word_select;
  logic [15:0]  selected_coefficient [3];
  logic [15:0]  plane_data;
  logic [15:0]  plane_word;
  logic [31:0]  register_data;

  assign register_read = access && !reg_write && !grid_address;

  // address decode
  always_comb begin
    for (int plane = 0; plane < 16; plane++) begin
      plane_decode[plane] = (reg_addr[5:2] == 4'(plane));
    end

    for (int word = 0; word < 3; word++) begin
      word_decode[word] = (reg_addr[1:0] == 2'(word));
    end

    if (plane_address) begin
      read_decode = READ_PLANE;
    end else begin
      case (reg_addr)
        ADDRESS_CONTROL:      read_decode = READ_CONTROL;
        ADDRESS_STATUS:       read_decode = READ_STATUS;
        ADDRESS_D:            read_decode = READ_D;
        ADDRESS_DISP_MIN:     read_decode = READ_DISP_MIN;
        ADDRESS_DISP_MAX:     read_decode = READ_DISP_MAX;
        ADDRESS_TOLERANCE:    read_decode = READ_TOLERANCE;
        ADDRESS_PLANE_ENABLE: read_decode = READ_PLANE_ENABLE;
        ADDRESS_CX:           read_decode = READ_CX;
        ADDRESS_CY:           read_decode = READ_CY;
        ADDRESS_KZ:           read_decode = READ_KZ;
        ADDRESS_SHIFT:        read_decode = READ_SHIFT;
        ADDRESS_IRQ_ENABLE:   read_decode = READ_IRQ_ENABLE;
        ADDRESS_DROP_FULL:    read_decode = READ_DROP_FULL;
        ADDRESS_DROP_RANGE:   read_decode = READ_DROP_RANGE;
        ADDRESS_LEFT_PEAKS:   read_decode = READ_LEFT_PEAKS;
        ADDRESS_POINTS:       read_decode = READ_POINTS;
        ADDRESS_CHIP_ID:      read_decode = READ_CHIP_ID;
        default:              read_decode = READ_NONE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_decoded <= 1'b0;
      read_selected <= 1'b0;
    end else begin
      read_decoded <= register_read;
      read_selected <= read_decoded;
    end
  end

  clock_gate read_gate (
    .clk         (clk),
    .enable      (register_read),
    .test_enable (gates_open),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_source <= READ_NONE;
      plane_select <= 16'd0;
      word_select <= 3'd0;
    end else begin
      read_source <= read_decode;
      plane_select <= plane_decode;
      word_select <= word_decode;
    end
  end

  // plane select
  // the selects are registered one-hot, so that a plane line drives the 48 bits
  // of its own plane and a word line 16 bits, where a binary address bit would
  // drive a buffer tree across all 768 shadow bits
  always_comb begin
    plane_data = 16'd0;
    for (int word = 0; word < 3; word++) begin
      selected_coefficient[word] = 16'd0;
      for (int plane = 0; plane < 16; plane++) begin
        if (plane_select[plane]) begin
          selected_coefficient[word] = selected_coefficient[word] | shadow_coefficient[plane][word];
        end
      end

      if (word_select[word]) begin
        plane_data = plane_data | selected_coefficient[word];
      end
    end
  end

  clock_gate plane_gate (
    .clk         (clk),
    .enable      (read_decoded),
    .test_enable (gates_open),
    .gated_clk   (plane_clk)
  );

  always_ff @(posedge plane_clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_word <= 16'd0;
    end else begin
      plane_word <= plane_data;
    end
  end

  // register select
  always_comb begin
    case (read_source)
      READ_PLANE:        register_data = {16'd0, plane_word};
      READ_CONTROL:      register_data = {28'd0, control_core_reset, link_reset, commit_pending, run};
      READ_STATUS:       register_data = {25'd0, bist_busy, framing_error_seen, grid_write_refused_seen,
                                          link_overflow_seen, frame_open, pipeline_idle, calibration_invalid};
      READ_D:            register_data = {28'd0, shadow_d};
      READ_DISP_MIN:     register_data = {16'd0, shadow_disp_min};
      READ_DISP_MAX:     register_data = {16'd0, shadow_disp_max};
      READ_TOLERANCE:    register_data = {16'd0, shadow_tolerance};
      READ_PLANE_ENABLE: register_data = {16'd0, shadow_plane_enable};
      READ_CX:           register_data = {16'd0, shadow_cx};
      READ_CY:           register_data = {16'd0, shadow_cy};
      READ_KZ:           register_data = {8'd0, shadow_kz};
      READ_SHIFT:        register_data = {28'd0, shadow_shift};
      READ_IRQ_ENABLE:   register_data = {23'd0, interrupt_enable_drop, 2'd0, interrupt_enable_framing,
                                          interrupt_enable_refused, interrupt_enable_overflow, 3'd0};
      READ_DROP_FULL:    register_data = {16'd0, drop_full_count};
      READ_DROP_RANGE:   register_data = {16'd0, drop_range_count};
      READ_LEFT_PEAKS:   register_data = left_peak_count;
      READ_POINTS:       register_data = point_count;
      READ_CHIP_ID:      register_data = CHIP_ID;
      default:           register_data = 32'd0;
    endcase
  end

  // acknowledge
  // writes and refused grid accesses are answered in the next cycle, with zero data
  logic answer_here;
  logic answer;
  logic answer_clk;

  assign answer_here = access && !register_read && (!grid_address || grid_blocked);
  assign answer = answer_here || read_selected || grid_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= answer;
    end
  end

  clock_gate answer_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (gates_open),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (read_selected) begin
      reg_rdata <= register_data;
    end else if (answer_here) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= cal_grid_refused ? 32'd0 : cal_grid_rdata;
    end
  end

endmodule
