module stereo_core #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        link_clk,
  input  logic [15:0] link_data,
  input  logic        link_valid,
  input  logic        link_first,
  output logic        link_hold,

  output logic [15:0] host_data,
  output logic        host_valid,
  output logic        host_last,
  input  logic        host_ready,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,
  output logic        jtag_tdo_enable,

  output logic        irq,

  // scan chains are stitched to these after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic pipe_rst_n;
  logic link_rst_n;
  logic fifo_core_rst_n;
  logic fifo_link_rst_n;
  logic link_flush;
  logic link_run;

  // calibration working set and control
  logic         run;
  logic         link_reset;
  logic         core_reset;
  logic         commit_pending;
  logic         commit_apply;
  logic [255:0] plane_a;
  logic [255:0] plane_b;
  logic [255:0] plane_c;
  logic [15:0]  plane_enable;
  logic [15:0]  tolerance;
  logic [15:0]  disp_min;
  logic [15:0]  disp_max;
  logic [3:0]   d_value;
  logic [15:0]  cx;
  logic [15:0]  cy;
  logic [23:0]  kz;
  logic [3:0]   shift;

  // register bus and grid access
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        cal_grid_req;
  logic        cal_grid_write;
  logic [10:0] cal_grid_addr;
  logic [31:0] cal_grid_wdata;
  logic        cal_grid_done;
  logic        cal_grid_refused;
  logic [31:0] cal_grid_rdata;

  // link side
  logic        link_write_valid;
  logic [31:0] link_write_data;
  logic        link_write_ready;
  logic [4:0]  link_write_level;
  logic        link_overflow;
  logic        link_framing_error;
  logic        record_valid;
  logic [31:0] record_data;
  logic        record_ready;

  // rectified peaks
  logic        peak_valid;
  logic [1:0]  peak_kind;
  logic        peak_camera;
  logic [10:0] peak_column;
  logic [15:0] peak_u;
  logic [15:0] peak_v;
  logic        peak_ready;

  // filing
  logic [1:0]  file_valid;
  logic [15:0] file_u;
  logic [15:0] file_v;
  logic [11:0] file_bin;
  logic [1:0]  file_ready;
  logic [11:0] release_limit;
  logic        frame_end;
  logic        frame_open;
  logic        frame_reset;
  logic        drop_range;
  logic [1:0]  drop_full;
  logic        left_peak;
  logic [159:0] left_bin_counts;
  logic [159:0] right_bin_counts;
  logic [1:0]  left_write_req;
  logic [7:0]  left_write_addr;
  logic [31:0] left_write_data;
  logic [1:0]  right_write_req;
  logic [7:0]  right_write_addr;
  logic [31:0] right_write_data;

  // window loading, ring index 0 left even, 1 left odd, 2 right even, 3 right odd
  logic [11:0]      next_window;
  logic             frame_drained;
  logic             clear_valid;
  logic [4:0]       clear_bin;
  logic [3:0]       ring_read_req;
  logic [3:0][7:0]  ring_read_addr;
  logic [3:0]       ring_read_grant;
  logic [3:0]       ring_read_valid;
  logic [3:0][31:0] ring_read_data;
  logic [3:0]       ring_write_req;
  logic [3:0][7:0]  ring_write_addr;
  logic [3:0][31:0] ring_write_data;

  // matches and points
  logic        match_ready;
  logic        match_valid;
  logic [15:0] match_u_left;
  logic [15:0] match_v_left;
  logic [15:0] match_v_right;
  logic [10:0] match_bin;
  logic        point_valid;
  logic [63:0] point_data;
  logic        point_ready;
  logic [4:0]  host_write_level;
  logic        host_write_ready;
  logic        host_write_valid;
  logic        point;
  logic        host_read_valid;
  logic [63:0] host_read_data;
  logic        host_read_ready;

  // idle flags
  logic rectifier_idle;
  logic tracker_idle;
  logic matcher_idle;
  logic triangulator_idle;
  logic pipeline_idle;

  // status of the pipeline and the fifos as the registers see it
  logic core_mask;
  logic link_mask;
  logic pipeline_idle_seen;
  logic frame_open_seen;
  logic [1:0] drop_full_seen;
  logic drop_range_seen;
  logic left_peak_seen;
  logic point_seen;
  logic commit_apply_seen;
  logic overflow_seen;
  logic framing_seen;

  // memories, macro m as numbered in the grid and ring tables
  logic [7:0]        grid_req;
  logic [7:0]        grid_write;
  logic [7:0][7:0]   grid_addr;
  logic [7:0][31:0]  grid_wdata;
  logic [3:0]        ring_req;
  logic [3:0]        ring_write;
  logic [3:0][7:0]   ring_addr;
  logic [3:0][31:0]  ring_wdata;
  logic [11:0]       memory_req;
  logic [11:0]       memory_write;
  logic [11:0][7:0]  memory_addr;
  logic [11:0][31:0] memory_wdata;
  logic [11:0][31:0] memory_rdata;

  // memory test
  logic              mbist_start_request;
  logic              mbist_start_ack;
  logic              mbist_busy;
  logic              mbist_done;
  logic              mbist_refused;
  logic              mbist_pipeline_clear;
  logic              mbist_cal_invalid;
  logic              bist_active;
  logic              op_valid;
  logic              op_write;
  logic              op_data_select;
  logic [7:0]        op_addr;
  logic              op_compare;
  logic [11:0]       bist_enable;
  logic [11:0]       bist_men;
  logic [11:0]       bist_wen;
  logic [11:0]       bist_ren;
  logic [11:0][7:0]  bist_addr;
  logic [11:0][31:0] bist_din;
  logic [11:0]       mbist_fail;
  logic [11:0][7:0]  first_fail_addr;
  logic [107:0]      mbist_result;

  reset_bridge u_reset_bridge (
    .core_clk        (core_clk),
    .link_clk        (link_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .link_reset      (link_reset),
    .core_reset      (core_reset),
    .run             (run),
    .core_rst_n      (core_rst_n),
    .pipe_rst_n      (pipe_rst_n),
    .link_rst_n      (link_rst_n),
    .fifo_core_rst_n (fifo_core_rst_n),
    .fifo_link_rst_n (fifo_link_rst_n),
    .link_flush      (link_flush),
    .link_run        (link_run)
  );

  // soft reset masks
  // CONTROL.CORE_RESET and LINK_RESET clear their flops through the reset
  // synchronizers with no clock edge. registers outside that reset ignore those
  // flops from the edge the bit is set until two edges after it falls, and by
  // then the flops are held, so no path through a clear pin is ever sampled
  logic [1:0] core_reset_after;
  logic [1:0] link_reset_after;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_after <= 2'b00;
      link_reset_after <= 2'b00;
    end else begin
      core_reset_after <= {core_reset_after[0], core_reset};
      link_reset_after <= {link_reset_after[0], link_reset};
    end
  end

  assign core_mask = core_reset || (core_reset_after != 2'b00);
  assign link_mask = link_reset || (link_reset_after != 2'b00);

  // scan enable, one tree per pad clock, built and connected to the scan flops by the flow
  logic core_scan_enable;

  (* keep *)
  scan_enable_retime u_scan_enable_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en_pad (scan_en),
    .scan_enable (core_scan_enable)
  );

  (* keep *)
  scan_enable_retime u_scan_enable_link (
    .clk         (link_clk),
    .rst_n       (link_rst_n),
    .scan_en_pad (scan_en),
    .scan_enable ()
  );

  // link input
  link_receiver u_link_receiver (
    .clk              (link_clk),
    .rst_n            (fifo_link_rst_n),
    .link_data        (link_data),
    .link_valid       (link_valid),
    .link_first       (link_first),
    .link_hold        (link_hold),
    .fifo_write_valid (link_write_valid),
    .fifo_write_data  (link_write_data),
    .fifo_write_ready (link_write_ready),
    .fifo_write_level (link_write_level),
    .run              (link_run),
    .overflow         (link_overflow),
    .framing_error    (link_framing_error)
  );

  async_fifo #(
    .WIDTH (32),
    .DEPTH (16)
  ) u_link_fifo (
    .write_clk   (link_clk),
    .write_rst_n (fifo_link_rst_n),
    .write_valid (link_write_valid),
    .write_data  (link_write_data),
    .write_ready (link_write_ready),
    .write_level (link_write_level),
    .read_clk    (core_clk),
    .read_rst_n  (fifo_core_rst_n),
    .read_valid  (record_valid),
    .read_data   (record_data),
    .read_ready  (record_ready)
  );

  // link error events into the core
  // each event flips a link-domain toggle, and both ends reset together with
  // the FIFOs, so a reset of either domain never shows up as an event
  logic [1:0] link_event_toggle;
  logic [1:0] link_event_synced;
  logic [1:0] link_event_seen;
  logic       overflow_event;
  logic       framing_event;

  always_ff @(posedge link_clk or negedge fifo_link_rst_n) begin
    if (!fifo_link_rst_n) begin
      link_event_toggle <= 2'b00;
    end else begin
      link_event_toggle <= link_event_toggle ^ {link_framing_error, link_overflow};
    end
  end

  synchronizer #(.WIDTH(2)) u_link_event_sync (
    .clk   (core_clk),
    .rst_n (fifo_core_rst_n),
    .d     (link_event_toggle),
    .q     (link_event_synced)
  );

  always_ff @(posedge core_clk or negedge fifo_core_rst_n) begin
    if (!fifo_core_rst_n) begin
      link_event_seen <= 2'b00;
    end else begin
      link_event_seen <= link_event_synced;
    end
  end

  assign overflow_event = link_event_synced[0] ^ link_event_seen[0];
  assign framing_event = link_event_synced[1] ^ link_event_seen[1];
  assign overflow_seen = overflow_event && !link_mask && !core_mask;
  assign framing_seen = framing_event && !link_mask && !core_mask;

  // rectification and filing
  rectifier u_rectifier (
    .clk              (core_clk),
    .rst_n            (pipe_rst_n),
    .cal_rst_n        (core_rst_n),
    .core_reset       (core_mask),
    .link_reset       (link_mask),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_ready     (record_ready),
    .run              (run),
    .flush            (link_flush),
    .grid_req         (grid_req),
    .grid_write       (grid_write),
    .grid_addr        (grid_addr),
    .grid_wdata       (grid_wdata),
    .grid_rdata       (memory_rdata[7:0]),
    .cal_grid_req     (cal_grid_req),
    .cal_grid_write   (cal_grid_write),
    .cal_grid_addr    (cal_grid_addr),
    .cal_grid_wdata   (cal_grid_wdata),
    .cal_grid_done    (cal_grid_done),
    .cal_grid_refused (cal_grid_refused),
    .cal_grid_rdata   (cal_grid_rdata),
    .peak_valid       (peak_valid),
    .peak_kind        (peak_kind),
    .peak_camera      (peak_camera),
    .peak_column      (peak_column),
    .peak_u           (peak_u),
    .peak_v           (peak_v),
    .peak_ready       (peak_ready),
    .idle             (rectifier_idle)
  );

  column_tracker u_column_tracker (
    .clk           (core_clk),
    .rst_n         (pipe_rst_n),
    .peak_valid    (peak_valid),
    .peak_kind     (peak_kind),
    .peak_camera   (peak_camera),
    .peak_column   (peak_column),
    .peak_u        (peak_u),
    .peak_v        (peak_v),
    .peak_ready    (peak_ready),
    .d_value       (d_value),
    .frame_drained (frame_drained),
    .file_valid    (file_valid),
    .file_u        (file_u),
    .file_v        (file_v),
    .file_bin      (file_bin),
    .file_ready    (file_ready),
    .release_limit (release_limit),
    .frame_end     (frame_end),
    .frame_open    (frame_open),
    .frame_reset   (frame_reset),
    .drop_range    (drop_range),
    .idle          (tracker_idle)
  );

  bin_writer #(
    .CAMERA (1'b0)
  ) u_bin_writer_left (
    .clk         (core_clk),
    .rst_n       (pipe_rst_n),
    .file_valid  (file_valid[0]),
    .file_bin    (file_bin),
    .file_u      (file_u),
    .file_v      (file_v),
    .file_ready  (file_ready[0]),
    .next_window (next_window),
    .clear_valid (clear_valid),
    .clear_bin   (clear_bin),
    .frame_reset (frame_reset),
    .bin_counts  (left_bin_counts),
    .write_req   (left_write_req),
    .write_addr  (left_write_addr),
    .write_data  (left_write_data),
    .drop_full   (drop_full[0]),
    .left_peak   (left_peak)
  );

  bin_writer #(
    .CAMERA (1'b1)
  ) u_bin_writer_right (
    .clk         (core_clk),
    .rst_n       (pipe_rst_n),
    .file_valid  (file_valid[1]),
    .file_bin    (file_bin),
    .file_u      (file_u),
    .file_v      (file_v),
    .file_ready  (file_ready[1]),
    .next_window (next_window),
    .clear_valid (clear_valid),
    .clear_bin   (clear_bin),
    .frame_reset (frame_reset),
    .bin_counts  (right_bin_counts),
    .write_req   (right_write_req),
    .write_addr  (right_write_addr),
    .write_data  (right_write_data),
    .drop_full   (drop_full[1]),
    .left_peak   ()
  );

  // ring ports
  assign ring_write_req = {right_write_req, left_write_req};
  assign ring_write_addr = {right_write_addr, right_write_addr, left_write_addr, left_write_addr};
  assign ring_write_data = {right_write_data, right_write_data, left_write_data, left_write_data};

  for (genvar ring = 0; ring < 4; ring++) begin : g_ring_port
    ring_port u_ring_port (
      .clk        (core_clk),
      .rst_n      (pipe_rst_n),
      .write_req  (ring_write_req[ring]),
      .write_addr (ring_write_addr[ring]),
      .write_data (ring_write_data[ring]),
      .read_req   (ring_read_req[ring]),
      .read_addr  (ring_read_addr[ring]),
      .read_grant (ring_read_grant[ring]),
      .read_valid (ring_read_valid[ring]),
      .read_data  (ring_read_data[ring]),
      .req        (ring_req[ring]),
      .write      (ring_write[ring]),
      .addr       (ring_addr[ring]),
      .wdata      (ring_wdata[ring]),
      .rdata      (memory_rdata[8 + ring])
    );
  end

  // matching
  matcher #(
    .LANES (LANES)
  ) u_matcher (
    .clk               (core_clk),
    .rst_n             (pipe_rst_n),
    .release_limit     (release_limit),
    .frame_end         (frame_end),
    .left_bin_counts   (left_bin_counts),
    .right_bin_counts  (right_bin_counts),
    .next_window       (next_window),
    .frame_drained     (frame_drained),
    .clear_valid       (clear_valid),
    .clear_bin         (clear_bin),
    .read_req          (ring_read_req),
    .read_addr         (ring_read_addr),
    .read_grant        (ring_read_grant),
    .read_valid        (ring_read_valid),
    .read_data         (ring_read_data),
    .plane_a           (plane_a),
    .plane_b           (plane_b),
    .plane_c           (plane_c),
    .plane_enable      (plane_enable),
    .tolerance         (tolerance),
    .disp_min          (disp_min),
    .disp_max          (disp_max),
    .commit_pending    (commit_pending),
    .triangulator_idle (triangulator_idle),
    .commit_apply      (commit_apply),
    .match_ready       (match_ready),
    .match_valid       (match_valid),
    .match_u_left      (match_u_left),
    .match_v_left      (match_v_left),
    .match_v_right     (match_v_right),
    .match_bin         (match_bin),
    .idle              (matcher_idle)
  );

  triangulator u_triangulator (
    .clk           (core_clk),
    .rst_n         (pipe_rst_n),
    .scan_enable   (core_scan_enable),
    .match_valid   (match_valid),
    .match_u_left  (match_u_left),
    .match_v_left  (match_v_left),
    .match_v_right (match_v_right),
    .match_bin     (match_bin),
    .match_ready   (match_ready),
    .cx            (cx),
    .cy            (cy),
    .kz            (kz),
    .shift         (shift),
    .point_valid   (point_valid),
    .point_data    (point_data),
    .point_ready   (point_ready),
    .fifo_level    (host_write_level),
    .idle          (triangulator_idle),
    .point         (point)
  );

  assign pipeline_idle = rectifier_idle & tracker_idle & matcher_idle & triangulator_idle;

  // a point leaves only while the host fifo's write side is out of a link reset
  assign point_ready = host_write_ready && !link_mask;
  assign host_write_valid = point_valid && !link_mask;

  // pipeline events and status, held still while a core reset clears them
  assign pipeline_idle_seen = pipeline_idle || core_mask;
  assign frame_open_seen = frame_open && !core_mask;
  assign drop_full_seen = drop_full & {2{!core_mask}};
  assign drop_range_seen = drop_range && !core_mask;
  assign left_peak_seen = left_peak && !core_mask;
  assign point_seen = point && !core_mask;
  assign commit_apply_seen = commit_apply && !core_mask;

  // host output
  async_fifo #(
    .WIDTH (64),
    .DEPTH (16)
  ) u_host_fifo (
    .write_clk   (core_clk),
    .write_rst_n (fifo_core_rst_n),
    .write_valid (host_write_valid),
    .write_data  (point_data),
    .write_ready (host_write_ready),
    .write_level (host_write_level),
    .read_clk    (link_clk),
    .read_rst_n  (fifo_link_rst_n),
    .read_valid  (host_read_valid),
    .read_data   (host_read_data),
    .read_ready  (host_read_ready)
  );

  host_transmitter u_host_transmitter (
    .clk        (link_clk),
    .rst_n      (fifo_link_rst_n),
    .read_valid (host_read_valid),
    .read_data  (host_read_data),
    .read_ready (host_read_ready),
    .host_ready (host_ready),
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_last  (host_last)
  );

  // configuration
  spi_target u_spi_target (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  calibration_registers u_calibration_registers (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_enable      (core_scan_enable),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .commit_pending   (commit_pending),
    .commit_apply     (commit_apply_seen),
    .plane_a          (plane_a),
    .plane_b          (plane_b),
    .plane_c          (plane_c),
    .plane_enable     (plane_enable),
    .tolerance        (tolerance),
    .disp_min         (disp_min),
    .disp_max         (disp_max),
    .d_value          (d_value),
    .cx               (cx),
    .cy               (cy),
    .kz               (kz),
    .shift            (shift),
    .run              (run),
    .link_reset       (link_reset),
    .core_reset       (core_reset),
    .cal_grid_req     (cal_grid_req),
    .cal_grid_write   (cal_grid_write),
    .cal_grid_addr    (cal_grid_addr),
    .cal_grid_wdata   (cal_grid_wdata),
    .cal_grid_done    (cal_grid_done),
    .cal_grid_refused (cal_grid_refused),
    .cal_grid_rdata   (cal_grid_rdata),
    .pipeline_idle    (pipeline_idle_seen),
    .frame_open       (frame_open_seen),
    .bist_busy        (mbist_busy),
    .link_overflow    (overflow_seen),
    .framing_error    (framing_seen),
    .drop_full        (drop_full_seen),
    .drop_range       (drop_range_seen),
    .left_peak        (left_peak_seen),
    .point            (point_seen),
    .pipeline_clear   (mbist_pipeline_clear),
    .cal_invalid      (mbist_cal_invalid),
    .irq              (irq)
  );

  // test access port and memory test
  jtag_tap u_jtag_tap (
    .tck                 (jtag_tck),
    .trst_n              (jtag_trst_n),
    .tms                 (jtag_tms),
    .tdi                 (jtag_tdi),
    .tdo                 (jtag_tdo),
    .tdo_enable          (jtag_tdo_enable),
    .mbist_start_request (mbist_start_request),
    .mbist_start_ack     (mbist_start_ack),
    .mbist_busy          (mbist_busy),
    .mbist_done          (mbist_done),
    .mbist_refused       (mbist_refused),
    .mbist_fail          (mbist_fail),
    .mbist_result        (mbist_result)
  );

  mbist_controller u_mbist_controller (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .start_request  (mbist_start_request),
    .start_ack      (mbist_start_ack),
    .run            (run),
    .pipeline_idle  (pipeline_idle_seen),
    .bist_active    (bist_active),
    .op_valid       (op_valid),
    .op_write       (op_write),
    .op_data_select (op_data_select),
    .op_addr        (op_addr),
    .op_compare     (op_compare),
    .busy           (mbist_busy),
    .done           (mbist_done),
    .refused        (mbist_refused),
    .pipeline_clear (mbist_pipeline_clear),
    .cal_invalid    (mbist_cal_invalid)
  );

  for (genvar macro = 0; macro < 12; macro++) begin : g_collar
    mbist_collar u_collar (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .bist_active     (bist_active),
      .op_valid        (op_valid),
      .op_write        (op_write),
      .op_data_select  (op_data_select),
      .op_addr         (op_addr),
      .op_compare      (op_compare),
      .bist_enable     (bist_enable[macro]),
      .bist_men        (bist_men[macro]),
      .bist_wen        (bist_wen[macro]),
      .bist_ren        (bist_ren[macro]),
      .bist_addr       (bist_addr[macro]),
      .bist_din        (bist_din[macro]),
      .rdata           (memory_rdata[macro]),
      .fail            (mbist_fail[macro]),
      .first_fail_addr (first_fail_addr[macro])
    );

    assign mbist_result[9 * macro +: 9] = {mbist_fail[macro], first_fail_addr[macro]};
  end

  // functional requests are held off for the whole memory test, which
  // also keeps the functional port idle beside each change of A_BIST_EN
  assign memory_req = {ring_req, grid_req} & ~{12{mbist_busy}};
  assign memory_write = {ring_write, grid_write};
  assign memory_addr = {ring_addr, grid_addr};
  assign memory_wdata = {ring_wdata, grid_wdata};

  // macros
  sram_256x32 u_grid_left_0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .req         (memory_req[0]),
    .write       (memory_write[0]),
    .addr        (memory_addr[0]),
    .wdata       (memory_wdata[0]),
    .rdata       (memory_rdata[0]),
    .bist_enable (bist_enable[0]),
    .bist_men    (bist_men[0]),
    .bist_wen    (bist_wen[0]),
    .bist_ren    (bist_ren[0]),
    .bist_addr   (bist_addr[0]),
    .bist_din    (bist_din[0])
  );

  sram_256x32 u_grid_left_1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .req         (memory_req[1]),
    .write       (memory_write[1]),
    .addr        (memory_addr[1]),
    .wdata       (memory_wdata[1]),
    .rdata       (memory_rdata[1]),
    .bist_enable (bist_enable[1]),
    .bist_men    (bist_men[1]),
    .bist_wen    (bist_wen[1]),
    .bist_ren    (bist_ren[1]),
    .bist_addr   (bist_addr[1]),
    .bist_din    (bist_din[1])
  );

  sram_256x32 u_grid_left_2 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .req         (memory_req[2]),
    .write       (memory_write[2]),
    .addr        (memory_addr[2]),
    .wdata       (memory_wdata[2]),
    .rdata       (memory_rdata[2]),
    .bist_enable (bist_enable[2]),
    .bist_men    (bist_men[2]),
    .bist_wen    (bist_wen[2]),
    .bist_ren    (bist_ren[2]),
    .bist_addr   (bist_addr[2]),
    .bist_din    (bist_din[2])
  );

  sram_256x32 u_grid_left_3 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .req         (memory_req[3]),
    .write       (memory_write[3]),
    .addr        (memory_addr[3]),
    .wdata       (memory_wdata[3]),
    .rdata       (memory_rdata[3]),
    .bist_enable (bist_enable[3]),
    .bist_men    (bist_men[3]),
    .bist_wen    (bist_wen[3]),
    .bist_ren    (bist_ren[3]),
    .bist_addr   (bist_addr[3]),
    .bist_din    (bist_din[3])
  );

  sram_256x32 u_grid_right_0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .req         (memory_req[4]),
    .write       (memory_write[4]),
    .addr        (memory_addr[4]),
    .wdata       (memory_wdata[4]),
    .rdata       (memory_rdata[4]),
    .bist_enable (bist_enable[4]),
    .bist_men    (bist_men[4]),
    .bist_wen    (bist_wen[4]),
    .bist_ren    (bist_ren[4]),
    .bist_addr   (bist_addr[4]),
    .bist_din    (bist_din[4])
  );

  sram_256x32 u_grid_right_1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .req         (memory_req[5]),
    .write       (memory_write[5]),
    .addr        (memory_addr[5]),
    .wdata       (memory_wdata[5]),
    .rdata       (memory_rdata[5]),
    .bist_enable (bist_enable[5]),
    .bist_men    (bist_men[5]),
    .bist_wen    (bist_wen[5]),
    .bist_ren    (bist_ren[5]),
    .bist_addr   (bist_addr[5]),
    .bist_din    (bist_din[5])
  );

  sram_256x32 u_grid_right_2 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .req         (memory_req[6]),
    .write       (memory_write[6]),
    .addr        (memory_addr[6]),
    .wdata       (memory_wdata[6]),
    .rdata       (memory_rdata[6]),
    .bist_enable (bist_enable[6]),
    .bist_men    (bist_men[6]),
    .bist_wen    (bist_wen[6]),
    .bist_ren    (bist_ren[6]),
    .bist_addr   (bist_addr[6]),
    .bist_din    (bist_din[6])
  );

  sram_256x32 u_grid_right_3 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .req         (memory_req[7]),
    .write       (memory_write[7]),
    .addr        (memory_addr[7]),
    .wdata       (memory_wdata[7]),
    .rdata       (memory_rdata[7]),
    .bist_enable (bist_enable[7]),
    .bist_men    (bist_men[7]),
    .bist_wen    (bist_wen[7]),
    .bist_ren    (bist_ren[7]),
    .bist_addr   (bist_addr[7]),
    .bist_din    (bist_din[7])
  );

  sram_256x32 u_ring_left_even (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .req         (memory_req[8]),
    .write       (memory_write[8]),
    .addr        (memory_addr[8]),
    .wdata       (memory_wdata[8]),
    .rdata       (memory_rdata[8]),
    .bist_enable (bist_enable[8]),
    .bist_men    (bist_men[8]),
    .bist_wen    (bist_wen[8]),
    .bist_ren    (bist_ren[8]),
    .bist_addr   (bist_addr[8]),
    .bist_din    (bist_din[8])
  );

  sram_256x32 u_ring_left_odd (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .req         (memory_req[9]),
    .write       (memory_write[9]),
    .addr        (memory_addr[9]),
    .wdata       (memory_wdata[9]),
    .rdata       (memory_rdata[9]),
    .bist_enable (bist_enable[9]),
    .bist_men    (bist_men[9]),
    .bist_wen    (bist_wen[9]),
    .bist_ren    (bist_ren[9]),
    .bist_addr   (bist_addr[9]),
    .bist_din    (bist_din[9])
  );

  sram_256x32 u_ring_right_even (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .req         (memory_req[10]),
    .write       (memory_write[10]),
    .addr        (memory_addr[10]),
    .wdata       (memory_wdata[10]),
    .rdata       (memory_rdata[10]),
    .bist_enable (bist_enable[10]),
    .bist_men    (bist_men[10]),
    .bist_wen    (bist_wen[10]),
    .bist_ren    (bist_ren[10]),
    .bist_addr   (bist_addr[10]),
    .bist_din    (bist_din[10])
  );

  sram_256x32 u_ring_right_odd (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .req         (memory_req[11]),
    .write       (memory_write[11]),
    .addr        (memory_addr[11]),
    .wdata       (memory_wdata[11]),
    .rdata       (memory_rdata[11]),
    .bist_enable (bist_enable[11]),
    .bist_men    (bist_men[11]),
    .bist_wen    (bist_wen[11]),
    .bist_ren    (bist_ren[11]),
    .bist_addr   (bist_addr[11]),
    .bist_din    (bist_din[11])
  );

  // scan outputs held low by tie cells until the chains are stitched
  sg13g2_tielo u_scan_out_tie_0 (.L_LO(scan_out[0]));
  sg13g2_tielo u_scan_out_tie_1 (.L_LO(scan_out[1]));
  sg13g2_tielo u_scan_out_tie_2 (.L_LO(scan_out[2]));
  sg13g2_tielo u_scan_out_tie_3 (.L_LO(scan_out[3]));
  sg13g2_tielo u_scan_out_tie_4 (.L_LO(scan_out[4]));
  sg13g2_tielo u_scan_out_tie_5 (.L_LO(scan_out[5]));
  sg13g2_tielo u_scan_out_tie_6 (.L_LO(scan_out[6]));
  sg13g2_tielo u_scan_out_tie_7 (.L_LO(scan_out[7]));

endmodule
