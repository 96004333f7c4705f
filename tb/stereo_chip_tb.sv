module stereo_chip_tb;
  import stereo_model_pkg::*;
  import stereo_stimulus_pkg::*;

  logic core_clk = 0;
  bit core_clock_stopped = 0;
  logic link_clk = 0;
  logic jtag_tck = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  bit scan_test = 0;
  logic [15:0] link_data = 0;
  logic link_valid = 0;
  logic link_first = 0;
  wire link_hold;
  wire host_clk;
  wire [15:0] host_data;
  wire host_valid;
  wire host_last;
  logic host_ready = 0;
  logic spi_sclk = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  wire spi_miso;
  logic jtag_tms = 1;
  logic jtag_tdi = 0;
  logic jtag_trst_n = 0;
  wire jtag_tdo;
  wire irq;

  stereo_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .link_clk(link_clk),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_first(link_first),
    .link_hold(link_hold),
    .host_clk(host_clk),
    .host_data(host_data),
    .host_valid(host_valid),
    .host_last(host_last),
    .host_ready(host_ready),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_trst_n(jtag_trst_n),
    .irq(irq)
  );

  test_pin_check u_test_pin_check (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_test(scan_test),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_first(link_first),
    .host_ready(host_ready)
  );

  // register map
  localparam int ADDR_GRID_LEFT = 'h0000;
  localparam int ADDR_GRID_RIGHT = 'h0400;
  localparam int ADDR_PLANE = 'h1000;
  localparam int ADDR_CONTROL = 'h1100;
  localparam int ADDR_STATUS = 'h1101;
  localparam int ADDR_D = 'h1102;
  localparam int ADDR_TOLERANCE = 'h1105;
  localparam int ADDR_CX = 'h1107;
  localparam int ADDR_CY = 'h1108;
  localparam int ADDR_IRQ_ENABLE = 'h110B;
  localparam int ADDR_DROP_FULL = 'h1110;
  localparam int ADDR_CHIP_ID = 'h11FF;

  localparam int CONTROL_RUN = 1;
  localparam int CONTROL_COMMIT = 2;
  localparam int CONTROL_LINK_RESET = 4;
  localparam int CONTROL_CORE_RESET = 8;
  localparam int CONTROL_CAL_DONE = 16;

  localparam int STATUS_CAL_INVALID = 1;
  localparam int STATUS_PIPELINE_IDLE = 2;
  localparam int STATUS_FRAME_OPEN = 4;
  localparam int STATUS_LINK_OVERFLOW = 8;
  localparam int STATUS_GRID_WRITE_REFUSED = 16;
  localparam int STATUS_FRAMING_ERROR = 32;
  localparam int STATUS_BIST_BUSY = 64;
  localparam int IRQ_DROP = 256;

  localparam int CHIP_ID = 'h5C310001;
  localparam int IDCODE = 'h1051C001;

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_START = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_MBIST_RESULT = 4'b1010;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_TOGGLE = 4;

  string test_name;
  real core_period_ns = 7.518;
  real watchdog_ns = 3000000.0;
  longint core_cycles = 0;
  int errors = 0;
  bit bench_ready = 0;

  stereo_model model;
  stereo_calibration cal;
  stereo_stimulus stim;
  point_scoreboard board;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #(2.1ns);
    forever begin
      core_clk = 1;
      #(core_period_ns * 0.5ns);
      core_clk = 0;
      #(core_period_ns * 0.5ns);

      // a test may hold the clock low
      if (core_clock_stopped) wait (!core_clock_stopped);
    end
  end

  initial begin
    #(3.3ns);
    forever begin
      link_clk = 1;
      #(5ns);
      link_clk = 0;
      #(5ns);
    end
  end

  initial begin
    #(7ns);
    forever begin
      jtag_tck = 1;
      #(25ns);
      jtag_tck = 0;
      #(25ns);
    end
  end

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR at %0.1f ns: %s", now_ns(), text);
    if (errors == 40) $display("further errors are counted but not printed");
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", now_ns(), text);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + board.errors;
    if (model.usage_errors != 0) begin
      $display("ERROR: the stimulus used grid nodes that were never loaded");
      total++;
    end
    $display("FIGURE cycles %0d", core_cycles);
    if (total == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", total);
    end
    $finish;

    // $finish takes effect at the end of the time step
    wait (0);
  endtask

  initial begin
    #(1ns);
    forever begin
      #(1000ns);
      if ($realtime >= watchdog_ns * 1ns) begin
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // fpga side of the link
  typedef struct {
    bit [15:0] data;
    bit first;
    bit unit_start;
    int gap_after;
  } beat_t;

  beat_t link_beats[$];
  int link_latency_beats = 12;
  int hold_beats = 0;
  int link_idle_left = 0;
  bit link_wait_hold_low = 0;
  bit hold_forbidden = 0;
  bit expect_quiet = 0;
  bit expect_irq_low = 0;
  int link_beats_while_hold = 0;
  int link_records_sent = 0;
  int quiet_failures = 0;
  int hold_failures = 0;

  // at most link_latency_beats beats after link_hold rises, never starting a record that would pass it
  initial begin
    beat_t beat;
    bit hold_now;
    forever begin
      @(negedge link_clk);
      hold_now = (link_hold !== 1'b0);
      if (!hold_now) begin
        hold_beats = 0;
        link_wait_hold_low = 0;
      end
      if (hold_forbidden && hold_now) begin
        hold_failures++;
        if (hold_failures == 1) fail("link_hold asserted during the full-rate frame");
      end
      if (expect_irq_low && (irq !== 1'b0 || spi_miso !== 1'b0)) fail("irq or spi_miso high while rst_n is held");
      if (expect_quiet && link_hold !== 1'b1) begin
        quiet_failures++;
        if (quiet_failures <= 3) fail("link_hold low while a domain is in reset");
      end
      link_valid = 0;
      link_first = 0;
      if (link_idle_left > 0) link_idle_left--;
      else if (link_beats.size() > 0) begin
        beat = link_beats[0];
        if (!(beat.unit_start && hold_now && (link_wait_hold_low || hold_beats + 2 > link_latency_beats))) begin
          void'(link_beats.pop_front());
          link_data = beat.data;
          link_first = beat.first;
          link_valid = 1;
          if (!beat.first) link_records_sent++;
          if (hold_now) begin
            hold_beats++;
            link_beats_while_hold++;
          end
          link_idle_left = beat.gap_after;
        end
      end
    end
  end

  function automatic void send_record(bit [31:0] word, int gap_after);
    beat_t beat;
    beat.data = word[31:16];
    beat.first = 1;
    beat.unit_start = 1;
    beat.gap_after = 0;
    link_beats.push_back(beat);
    beat.data = word[15:0];
    beat.first = 0;
    beat.unit_start = 0;
    beat.gap_after = gap_after;
    link_beats.push_back(beat);
  endfunction

  function automatic void send_beat(bit [15:0] data, bit first);
    beat_t beat;
    beat.data = data;
    beat.first = first;
    beat.unit_start = 1;
    beat.gap_after = 0;
    link_beats.push_back(beat);
  endfunction

  function automatic void send_records(bit [31:0] records[$], int gap_after);
    foreach (records[n]) send_record(records[n], gap_after);
  endfunction

  task automatic wait_link_sent(real timeout_ns);
    real limit;
    limit = now_ns() + timeout_ns;
    while (link_beats.size() > 0 && now_ns() < limit) @(negedge link_clk);
    if (link_beats.size() > 0) fail($sformatf("link: %0d beats still unsent after %0.0f ns", link_beats.size(), timeout_ns));
    repeat (2) @(negedge link_clk);
  endtask

  task automatic wait_hold(bit level, real timeout_ns);
    real limit;
    limit = now_ns() + timeout_ns;
    while (link_hold !== level && now_ns() < limit) @(negedge link_clk);
    if (link_hold !== level) fail($sformatf("link_hold did not go to %0d within %0.0f ns", level, timeout_ns));
  endtask

  // waits until link_hold has stayed high for held_ns with records still queued
  task automatic wait_backed_up(input string what, input real held_ns, input real timeout_ns);
    real held_since;
    real limit;
    held_since = -1.0;
    limit = now_ns() + timeout_ns;
    while (now_ns() < limit && !(held_since >= 0.0 && now_ns() - held_since > held_ns)) begin
      @(negedge link_clk);
      if (link_hold !== 1'b1) held_since = -1.0;
      else if (held_since < 0.0) held_since = now_ns();
    end
    if (held_since < 0.0 || link_beats.size() == 0) fail($sformatf("%s: link_hold did not stay high", what));
    else note($sformatf("%s: link_hold high for %0.0f ns, %0d points out, %0d beats queued", what, held_ns, board.size(),
                        link_beats.size()));
  endtask

  // host side, sampled in the middle of the host_clk period, ready driven for the next rising edge
  int host_ready_mode = READY_ALWAYS;
  int host_ready_percent = 50;
  int unsigned host_seed = 32'h9E3779B9;
  int burst_left = 0;
  bit burst_level = 0;
  bit toggle_level = 0;
  int host_ready_low_cycles = 0;
  bit host_ready_hold_first = 0;
  real host_release_ns = 0.0;
  bit host_stability_check = 1;
  int host_word_index = 0;
  bit [15:0] host_words[4];
  real host_point_start = 0.0;
  int host_words_discarded = 0;
  int host_valid_failures = 0;

  function automatic int host_random();
    host_seed = host_seed * 32'd1664525 + 32'd1013904223;
    return int'(host_seed >> 8);
  endfunction

  function automatic bit choose_host_ready();
    case (host_ready_mode)
      READY_ALWAYS: return 1;
      READY_NEVER: return 0;
      READY_RANDOM: return (host_random() % 100) < host_ready_percent;
      READY_TOGGLE: begin
        toggle_level = !toggle_level;
        return toggle_level;
      end
      default: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = 1 + host_random() % 24;
        end
        burst_left--;
        return burst_level;
      end
    endcase
  endfunction

  function automatic void host_drop_partial();
    host_words_discarded += host_word_index;
    host_word_index = 0;
  endfunction

  initial begin
    bit ready_now;
    bit pending;
    bit [15:0] pending_data;
    logic pending_last;
    pending = 0;
    wait (bench_ready);
    forever begin
      @(negedge host_clk);
      if (host_ready_low_cycles > 0) begin
        ready_now = 0;
        host_ready_low_cycles--;
      end else if (host_ready_hold_first && host_valid === 1'b1) begin
        ready_now = 0;
        host_ready_hold_first = 0;
        note($sformatf("host port: first word after the reset %0.0f ns after the release, held with host_ready low",
                     now_ns() - host_release_ns));
      end else ready_now = choose_host_ready();
      host_ready = ready_now;
      if (expect_quiet && host_valid !== 1'b0) begin
        host_valid_failures++;
        if (host_valid_failures <= 3) fail("host_valid high while a domain is in reset");
      end
      if (!host_stability_check) pending = 0;
      if (pending && (host_valid !== 1'b1 || host_data !== pending_data || host_last !== pending_last))
        fail($sformatf("host port dropped or changed a word before it was taken (valid %b data %h last %b, held %h %b)",
                       host_valid, host_data, host_last, pending_data, pending_last));
      if (host_valid === 1'b1 && ready_now) begin
        if ($isunknown(host_data) || $isunknown(host_last)) fail("host_data or host_last unknown during a transfer");
        if (host_word_index == 0) host_point_start = now_ns();
        host_words[host_word_index] = host_data;
        if (host_last === 1'b1 && host_word_index != 3) begin
          fail($sformatf("host_last on word %0d of a point", host_word_index));
          host_drop_partial();
        end else begin
          if (host_word_index == 3 && host_last !== 1'b1) fail("host_last missing on the fourth word of a point");
          host_word_index++;
          if (host_word_index == 4) begin
            board.add({host_words[3], host_words[2], host_words[1], host_words[0]}, host_point_start);
            host_word_index = 0;
          end
        end
      end
      pending = host_stability_check && host_valid === 1'b1 && !ready_now;
      pending_data = host_data;
      pending_last = host_last;
    end
  end

  task automatic wait_points(int count, real timeout_ns);
    real limit;
    limit = now_ns() + timeout_ns;
    while (board.size() < count && now_ns() < limit) @(negedge host_clk);
    if (board.size() < count)
      fail($sformatf("host port: %0d points after %0.0f ns, expected %0d", board.size(), timeout_ns, count));
  endtask

  // until no word has arrived for quiet_ns
  task automatic wait_quiet(real quiet_ns, real timeout_ns);
    real limit;
    real last_change;
    int count;
    limit = now_ns() + timeout_ns;
    count = board.size();
    last_change = now_ns();
    while (now_ns() - last_change < quiet_ns && now_ns() < limit) begin
      @(negedge host_clk);
      if (board.size() != count || host_word_index != 0) begin
        count = board.size();
        last_change = now_ns();
      end
    end
    if (now_ns() >= limit) fail("host port never went quiet");
  endtask

  // spi host, mode 0, spi_sclk exactly core_clk / 8, mosi changed on the falling edge, miso sampled on the rising edge
  bit spi_out_bits[$];
  bit spi_in_bits[$];
  bit spi_busy = 0;
  int spi_lead_cycles = 4;
  int spi_miso_nonzero = 0;
  event spi_last_rise;

  initial begin
    forever begin
      wait (spi_busy);
      @(negedge core_clk);
      if (spi_miso !== 1'b0) fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
      spi_cs_n = 0;
      repeat (spi_lead_cycles - 4) @(negedge core_clk);
      spi_in_bits.delete();
      foreach (spi_out_bits[k]) begin
        spi_mosi = spi_out_bits[k];
        repeat (4) @(negedge core_clk);
        spi_in_bits.push_back(spi_miso);
        spi_sclk = 1;
        if (k == spi_out_bits.size() - 1) ->spi_last_rise;
        repeat (4) @(negedge core_clk);
        spi_sclk = 0;
      end
      repeat (4) @(negedge core_clk);
      spi_cs_n = 1;
      spi_mosi = 0;
      repeat (8) @(negedge core_clk);
      spi_busy = 0;
    end
  end

  function automatic void spi_push(bit [31:0] value, int length);
    for (int k = length - 1; k >= 0; k--) spi_out_bits.push_back(value[k]);
  endfunction

  task automatic spi_transfer();
    spi_busy = 1;
    wait (!spi_busy);
  endtask

  task automatic spi_write(input int address, input bit [31:0] words[$]);
    spi_out_bits.delete();
    spi_push(32'h02, 8);
    spi_push(address, 16);
    foreach (words[n]) spi_push(words[n], 32);
    spi_transfer();
  endtask

  task automatic spi_write1(input int address, input bit [31:0] word);
    spi_out_bits.delete();
    spi_push(32'h02, 8);
    spi_push(address, 16);
    spi_push(word, 32);
    spi_transfer();
  endtask

  task automatic spi_read(input int address, input int count, ref bit [31:0] words[$]);
    bit [31:0] word;
    spi_out_bits.delete();
    spi_push(32'h03, 8);
    spi_push(address, 16);
    spi_push(0, 8);
    for (int n = 0; n < count; n++) spi_push(0, 32);
    spi_transfer();
    words.delete();
    for (int n = 0; n < count; n++) begin
      for (int k = 0; k < 32; k++) word[31 - k] = spi_in_bits[32 + 32 * n + k];
      words.push_back(word);
    end
  endtask

  task automatic spi_read1(input int address, output bit [31:0] word);
    bit [31:0] words[$];
    spi_read(address, 1, words);
    word = words[0];
  endtask

  task automatic expect_register(input int address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    spi_read1(address, value);
    if (value !== expected) fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  task automatic read_status(output bit [31:0] status);
    spi_read1(ADDR_STATUS, status);
  endtask

  task automatic check_status(input string what, input bit [31:0] expected, input bit [31:0] mask);
    bit [31:0] status;
    spi_read1(ADDR_STATUS, status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS 0x%02h, expected 0x%02h under mask 0x%02h", what, status, expected, mask));
  endtask

  task automatic wait_pipeline_idle(real timeout_ns);
    bit [31:0] status;
    real limit;
    limit = now_ns() + timeout_ns;
    spi_read1(ADDR_STATUS, status);
    while (!status[1] && now_ns() < limit) spi_read1(ADDR_STATUS, status);
    if (!status[1]) fail($sformatf("STATUS.PIPELINE_IDLE still 0 after %0.0f ns (STATUS 0x%02h)", timeout_ns, status));
  endtask

  // jtag host, tms and tdi changed on the falling edge of tck, tdo sampled on the rising edge
  bit jtag_tms_bits[$];
  bit jtag_tdi_bits[$];
  logic jtag_tdo_bits[$];
  bit jtag_busy = 0;

  initial begin
    forever begin
      wait (jtag_busy);
      jtag_tdo_bits.delete();
      foreach (jtag_tms_bits[k]) begin
        @(negedge jtag_tck);
        jtag_tms = jtag_tms_bits[k];
        jtag_tdi = jtag_tdi_bits[k];
        @(posedge jtag_tck);
        jtag_tdo_bits.push_back(jtag_tdo);
      end
      jtag_busy = 0;
    end
  end

  function automatic void jtag_push(bit tms, bit tdi);
    jtag_tms_bits.push_back(tms);
    jtag_tdi_bits.push_back(tdi);
  endfunction

  task automatic jtag_run();
    jtag_busy = 1;
    wait (!jtag_busy);
    jtag_tms_bits.delete();
    jtag_tdi_bits.delete();
  endtask

  task automatic jtag_idle_cycle();
    jtag_push(0, 0);
    jtag_run();
  endtask

  task automatic jtag_reset_by_tms();
    repeat (5) jtag_push(1, 0);
    jtag_push(0, 0);
    jtag_run();
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic jtag_shift_ir(input bit [3:0] code);
    logic [3:0] captured;
    jtag_push(1, 0);
    jtag_push(1, 0);
    jtag_push(0, 0);
    jtag_push(0, 0);
    for (int k = 0; k < 4; k++) jtag_push(k == 3, code[k]);
    jtag_push(1, 0);
    jtag_push(0, 0);
    jtag_run();
    for (int k = 0; k < 4; k++) captured[k] = jtag_tdo_bits[4 + k];
    if (captured !== 4'b0101) fail($sformatf("TAP: instruction register captured %b, expected 0101", captured));
  endtask

  task automatic jtag_shift_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    jtag_push(1, 0);
    jtag_push(0, 0);
    jtag_push(0, 0);
    for (int k = 0; k < length; k++) jtag_push(k == length - 1, data_in[k]);
    jtag_push(1, 0);
    jtag_push(0, 0);
    jtag_run();
    data_out = '0;
    for (int k = 0; k < length; k++) data_out[k] = jtag_tdo_bits[3 + k];
  endtask

  // test pins as a tester drives them, with the TAP in reset and SPI idle
  // core_clk edges with test_mode high and scan_en low, as at a capture pulse
  task automatic test_mode_cycles();
    scan_test = 1;
    jtag_trst_n = 0;
    @(negedge core_clk);
    test_mode = 1;
    repeat (8) @(negedge core_clk);
    test_mode = 0;
    repeat (4) @(negedge core_clk);
    jtag_trst_n = 1;
    scan_test = 0;
  endtask

  task automatic check_idcode(input string when);
    logic [127:0] value;
    jtag_shift_dr(32, 0, value);
    if (value[31:0] !== IDCODE) fail($sformatf("TAP %s: IDCODE reads 0x%08h, expected 0x%08h", when, value[31:0], IDCODE));
  endtask

  task automatic check_bypass(input string when);
    logic [127:0] pattern;
    logic [127:0] value;
    pattern = 128'h0;
    pattern[15:0] = 16'hB5A3;
    jtag_shift_dr(17, pattern, value);
    if (value[0] !== 1'b0 || value[16:1] !== pattern[15:0])
      fail($sformatf("TAP %s: bypass returned %h, expected the pattern %h one bit late", when, value[16:0], pattern[15:0]));
  endtask

  task automatic bist_start();
    logic [127:0] value;
    jtag_shift_ir(IR_MBIST_START);
    jtag_shift_dr(1, 1, value);
  endtask

  task automatic bist_status(output bit [15:0] status);
    logic [127:0] value;
    jtag_shift_ir(IR_MBIST_STATUS);
    jtag_shift_dr(16, 0, value);
    status = value[15:0];
  endtask

  task automatic bist_wait_done(input real timeout_ns, output bit [15:0] status);
    logic [127:0] value;
    real limit;
    limit = now_ns() + timeout_ns;
    jtag_shift_ir(IR_MBIST_STATUS);
    jtag_shift_dr(16, 0, value);
    while (!(value[1] && !value[0]) && now_ns() < limit) jtag_shift_dr(16, 0, value);
    status = value[15:0];
    if (!(status[1] && !status[0])) fail($sformatf("BIST not done after %0.0f ns, MBIST_STATUS %b", timeout_ns, status));
  endtask

  task automatic bist_result(output logic [107:0] result);
    logic [127:0] value;
    jtag_shift_ir(IR_MBIST_RESULT);
    jtag_shift_dr(108, 0, value);
    result = value[107:0];
  endtask

  // chip setup
  int control_value = 0;

  task automatic write_control(input int value);
    control_value = value & (CONTROL_RUN | CONTROL_LINK_RESET | CONTROL_CORE_RESET);
    spi_write1(ADDR_CONTROL, value);
  endtask

  task automatic load_grid(input int camera, input int i_first, input int i_last, input int j_first, input int j_last);
    bit [31:0] words[$];
    for (int j = j_first; j <= j_last; j++) begin
      words.delete();
      for (int i = i_first; i <= i_last; i++) begin
        words.push_back(model.node_word(camera, i, j));
        model.mark_loaded(camera, i, j);
      end
      spi_write((camera == LEFT ? ADDR_GRID_LEFT : ADDR_GRID_RIGHT) + 32 * j + i_first, words);
    end
  endtask

  task automatic write_settings(input stereo_calibration c);
    bit [31:0] words[$];
    words.push_back(c.d);
    words.push_back(c.disp_min & 'hffff);
    words.push_back(c.disp_max & 'hffff);
    words.push_back(c.tolerance);
    words.push_back(c.plane_enable);
    words.push_back(c.cx);
    words.push_back(c.cy);
    words.push_back(c.kz);
    words.push_back(c.shift);
    spi_write(ADDR_D, words);
  endtask

  task automatic write_plane(input stereo_calibration c, input int p);
    bit [31:0] words[$];
    words.push_back(c.plane_a[p] & 'hffff);
    words.push_back(c.plane_b[p] & 'hffff);
    words.push_back(c.plane_c[p] & 'hffff);
    spi_write(ADDR_PLANE + 4 * p, words);
  endtask

  // the planes that differ from their reset value
  task automatic write_calibration(input stereo_calibration c);
    write_settings(c);
    for (int p = 0; p < 16; p++) begin
      if (c.plane_a[p] != 0 || c.plane_b[p] != 0) write_plane(c, p);
      else if (c.plane_c[p] != 0) spi_write1(ADDR_PLANE + 4 * p + 2, c.plane_c[p] & 'hffff);
    end
  endtask

  task automatic commit_and_wait(input real timeout_ns);
    bit [31:0] value;
    real limit;
    limit = now_ns() + timeout_ns;
    spi_write1(ADDR_CONTROL, control_value | CONTROL_COMMIT);
    spi_read1(ADDR_CONTROL, value);
    while (value[1] && now_ns() < limit) spi_read1(ADDR_CONTROL, value);
    if (value[1]) fail($sformatf("CONTROL.COMMIT still pending after %0.0f ns", timeout_ns));
  endtask

  task automatic start_running();
    commit_and_wait(20000.0);
    write_control(CONTROL_CAL_DONE);
    write_control(CONTROL_RUN);
  endtask

  task automatic clear_counters();
    bit [31:0] zeros[$];
    repeat (4) zeros.push_back(0);
    spi_write(ADDR_DROP_FULL, zeros);
    model.clear_counters();
  endtask

  task automatic check_counters(input string what, input int points);
    bit [31:0] words[$];
    spi_read(ADDR_DROP_FULL, 4, words);
    if (words[0] !== model.drop_full) fail($sformatf("%s: DROP_FULL %0d, expected %0d", what, words[0], model.drop_full));
    if (words[1] !== model.drop_range) fail($sformatf("%s: DROP_RANGE %0d, expected %0d", what, words[1], model.drop_range));
    if (words[2] !== model.left_filed) fail($sformatf("%s: LEFT_PEAKS %0d, expected %0d", what, words[2], model.left_filed));
    if (words[3] !== points) fail($sformatf("%s: POINTS %0d, expected %0d", what, words[3], points));
    clear_counters();
  endtask

  // a write of any value clears the counter written and no other, and a write elsewhere clears none
  task automatic check_counter_clears(input string what, input int points);
    bit [31:0] expected[4];
    bit [31:0] words[$];
    expected = '{model.drop_full, model.drop_range, model.left_filed, points};
    foreach (expected[k]) if (expected[k] == 0) fail($sformatf("%s: counter 0x%04h is 0 before its clear", what, ADDR_DROP_FULL + k));
    spi_write1(ADDR_STATUS, 0);

    for (int k = 0; k <= 4; k++) begin
      spi_read(ADDR_DROP_FULL, 4, words);
      foreach (words[n]) begin
        if (words[n] !== expected[n]) fail($sformatf("%s: counter 0x%04h reads %0d, expected %0d after %s", what, ADDR_DROP_FULL + n,
                                                      words[n], expected[n], (k == 0) ? "a STATUS write of 0" : $sformatf("a write to 0x%04h", ADDR_DROP_FULL + k - 1)));
      end
      if (k < 4) begin
        spi_write1(ADDR_DROP_FULL + k, 32'h5A5A_A5A5);
        expected[k] = 0;
      end
    end
    model.clear_counters();
  endtask

  task automatic reset_chip();
    rst_n = 0;
    jtag_trst_n = 0;
    repeat (12) @(negedge core_clk);
    rst_n = 1;
    jtag_trst_n = 1;
    control_value = 0;
    repeat (12) @(negedge core_clk);
    jtag_idle_cycle();
  endtask

  // grid cells (i0, j0) of the high-range frame, from column 512 and row 192 to the last cell
  int high_cell_i[8] = '{8, 11, 14, 17, 20, 23, 26, 30};
  int high_cell_j[8] = '{3, 7, 11, 15, 19, 23, 27, 30};

  function automatic void base_calibration(int d);
    cal = new();
    cal.d = d;
    cal.tolerance = 8;
    cal.plane_enable = 'h1842;
    cal.plane_a[1] = 180;
    cal.plane_b[1] = -120;
    cal.plane_c[1] = 400;
    cal.plane_a[6] = -90;
    cal.plane_b[6] = 200;
    cal.plane_c[6] = 770;
    cal.plane_c[11] = 1130;
    cal.plane_a[12] = 250;
    cal.plane_b[12] = 60;
    cal.plane_c[12] = 1490;
    cal.cx = 2048;
    cal.cy = 2048;
    cal.kz = 'h300000;
    cal.shift = 11;
  endfunction

  // both cameras share the column mapping, so the partners of a column fall in its bins e and e + 1
  task automatic standard_grids(input int u_j_wiggle);
    stim.define_grid(LEFT, 0, 32'h1111, 4, u_j_wiggle, 32'h2222, 24);
    stim.define_grid(RIGHT, 0, 32'h1111, 4, u_j_wiggle, 32'h3333, 24);
    load_grid(LEFT, 0, 2, 0, 2);
    load_grid(RIGHT, 0, 2, 0, 2);
  endtask

  task automatic setup(input int d, input int u_j_wiggle);
    base_calibration(d);
    standard_grids(u_j_wiggle);
    write_calibration(cal);
    start_running();
    wait_hold(0, 5000.0);
  endtask

  // one or more frames in, their points out, nothing more
  task automatic run_frames(input string what, input bit [31:0] records[$], input int gap, input real timeout_ns,
                            input int range_drops = -1);
    bit [63:0] expected[$];
    int first;
    model.predict(records, cal, expected);
    if (range_drops >= 0 && model.drop_range != range_drops)
      fail($sformatf("%s: the stimulus gives %0d range drops in the model, %0d intended", what, model.drop_range,
                     range_drops));
    first = board.size();
    send_records(records, gap);
    wait_points(first + expected.size(), timeout_ns);
    wait_quiet(2000.0, timeout_ns);
    board.compare(what, expected, first, 1);
    check_counters(what, expected.size());
  endtask

  // test selection
  initial begin
    #(1ns);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    model = new();
    cal = new();
    stim = new(model);
    board = new();
    void'($value$plusargs("seed=%d", stim.seed));
    note($sformatf("test %s, core_clk period %0.3f ns", test_name, core_period_ns));
    reset_chip();
    bench_ready = 1;
  end

  initial begin
    wait (bench_ready);
    case (test_name)
      "workload", "throughput", "resets", "backpressure", "occlusion", "displacement", "calibration", "spi_jtag", "bist",
        "bist_fault", "ring_reuse", "link_flush", "grid_access", "bist_reset", "link_reset_points": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // full rate: 16 peaks per camera in every column, the link never paused
  initial begin
    bit [31:0] records[$];
    bit [63:0] expected[$];
    real start_ns;
    real end_ns;
    int columns;
    wait (bench_ready);
    if (test_name == "workload") begin
      columns = 90;
      watchdog_ns = 600000.0;
      setup(14, 0);
      stim.clear();
      stim.add_pair_columns(cal, 0, columns - 1, 15, 1, 1, 0);
      stim.frame_records(0, columns - 1, ORDER_MIXED, 1, 1, records);
      model.predict(records, cal, expected);
      note($sformatf("workload: %0d records, %0d points expected, %0d left peaks filed", records.size(), expected.size(),
                     model.left_filed));
      if (model.drop_full != 0 || model.drop_range != 0) fail("workload: the stimulus has drops in the model");
      if (expected.size() < columns * 14) fail("workload: the stimulus matches too few left peaks");
      host_ready_mode = READY_ALWAYS;
      @(negedge link_clk);
      hold_forbidden = 1;
      start_ns = now_ns();
      send_records(records, 0);
      wait_link_sent(200000.0);
      hold_forbidden = 0;
      wait_points(expected.size(), 100000.0);
      end_ns = now_ns();
      wait_quiet(2000.0, 20000.0);
      board.compare("workload", expected, 0, 1);
      $display("FIGURE workload_start_ns %0.0f", start_ns);
      $display("FIGURE workload_end_ns %0.0f", end_ns);
      note($sformatf("workload: %0d records in %0.0f ns, %0d beats sent under link_hold", records.size(), end_ns - start_ns,
                     link_beats_while_hold));
      check_counters("workload", expected.size());
      check_status("workload", STATUS_PIPELINE_IDLE, STATUS_PIPELINE_IDLE | STATUS_LINK_OVERFLOW | STATUS_FRAMING_ERROR |
                   STATUS_GRID_WRITE_REFUSED | STATUS_CAL_INVALID | STATUS_FRAME_OPEN);
      finish_run();
    end
  end

  // 16 left and 4 right peaks a column: the matcher sets the pace and link_hold paces the link
  initial begin
    bit [31:0] records[$];
    bit [63:0] expected[$];
    int columns;
    int left_in_bin[int];
    real first_time[int];
    int first_window;
    int last_window;
    int left_peaks;
    real cycles;
    wait (bench_ready);
    if (test_name == "throughput") begin
      columns = 120;
      watchdog_ns = 600000.0;
      base_calibration(4);
      cal.plane_enable = 'hffff;
      for (int p = 0; p < 16; p++) begin
        cal.plane_c[p] = 300 + 70 * p;
        cal.plane_a[p] = (p % 3 == 0) ? 120 - 20 * p : 0;
        cal.plane_b[p] = (p % 5 == 0) ? 90 : 0;
      end
      standard_grids(0);
      write_calibration(cal);
      start_running();
      wait_hold(0, 5000.0);
      stim.clear();
      for (int column = 0; column < columns; column++)
        for (int k = 0; k < 16; k++) begin
          if (k % 4 == 0) stim.add_pair(cal, (5 * column + k) % 16, column, column, V_BASE + V_STEP * k);
          else stim.add_single(LEFT, column, V_BASE + V_STEP * k);
        end
      stim.frame_records(0, columns - 1, ORDER_LEFT_FIRST, 1, 1, records);
      stim.left_peaks_per_bin(0, columns - 1, left_in_bin);
      model.predict(records, cal, expected);
      note($sformatf("throughput: %0d records, %0d points expected", records.size(), expected.size()));
      host_ready_mode = READY_ALWAYS;
      send_records(records, 0);
      wait_points(expected.size(), 200000.0);
      wait_quiet(2000.0, 20000.0);
      board.compare("throughput", expected, 0, 1);
      if (link_beats_while_hold == 0) fail("throughput: link_hold never paced the link");
      check_counters("throughput", expected.size());
      check_status("throughput", 0, STATUS_LINK_OVERFLOW | STATUS_FRAMING_ERROR);

      // whole windows in the steady state, the first and last ones left out
      board.window_start_times(first_time);
      first_window = 8;
      last_window = columns - 8;
      while (!first_time.exists(first_window) && first_window < last_window) first_window++;
      while (!first_time.exists(last_window) && last_window > first_window) last_window--;
      left_peaks = 0;
      for (int e = first_window; e < last_window; e++) if (left_in_bin.exists(e)) left_peaks += left_in_bin[e];
      if (left_peaks == 0 || !first_time.exists(first_window) || !first_time.exists(last_window))
        fail("throughput: no steady-state windows to measure");
      else begin
        cycles = (first_time[last_window] - first_time[first_window]) / core_period_ns / left_peaks;
        note($sformatf("throughput: windows %0d to %0d, %0d left peaks in %0.0f ns", first_window, last_window, left_peaks,
                       first_time[last_window] - first_time[first_window]));
        $display("FIGURE cycles_per_left_peak %0.3f", cycles);
        if (cycles > 5.32) fail($sformatf("throughput: %0.3f core cycles per left peak, the limit is 5.32", cycles));
      end
      finish_run();
    end
  end

  // the frame is interrupted once enough points of later windows have come out
  task automatic wait_progress(input int points, input int bin, input real timeout_ns);
    real limit;
    limit = now_ns() + timeout_ns;
    while (now_ns() < limit && !(board.size() >= points && board.last_bin() >= bin)) @(negedge host_clk);
    if (now_ns() >= limit) fail("the frame never reached the point of interruption");
  endtask

  task automatic begin_reset_window();
    host_stability_check = 0;
    #(300ns);
    expect_quiet = 1;
    host_drop_partial();
  endtask

  function automatic void prefix_check(string what, bit [63:0] expected[$], int first);
    bit [63:0] prefix[$];
    for (int k = 0; k < board.size() - first && k < expected.size(); k++) prefix.push_back(expected[k]);
    board.compare(what, prefix, first, 0);
  endfunction

  // Each reset is run twice. In the first pass host_ready toggles on every host_clk cycle throughout.
  // In the second it is high through the reset and low for the first cycles after the reset can end,
  // since the release reaches the host side on a cycle that the pins do not show, and the first word
  // after the release then waits a cycle.
  localparam int RELEASE_LOW_CYCLES = 24;

  function automatic string pass_text(int pass);
    return pass == 0 ? "host_ready toggling" : "host_ready low after the release";
  endfunction

  function automatic void host_ready_for_traffic(int pass);
    host_ready_low_cycles = 0;
    host_ready_hold_first = 0;
    host_ready_mode = pass == 0 ? READY_TOGGLE : READY_RANDOM;
    host_ready_percent = 50;
  endfunction

  function automatic void host_ready_in_reset(int pass);
    if (pass == 1) host_ready_mode = READY_ALWAYS;
  endfunction

  function automatic void host_ready_at_release(int pass);
    if (pass == 1) begin
      host_ready_low_cycles = RELEASE_LOW_CYCLES;
      host_ready_hold_first = 1;
      host_release_ns = now_ns();
      host_ready_mode = READY_RANDOM;
    end
  endfunction

  // A soft reset ends no earlier than the last rising spi_sclk of the write that clears it, so the
  // quiet pins are checked up to there. link_hold falls once both sides are out of reset, which shows
  // that the release came inside the cycles with host_ready low.
  task automatic release_soft_reset(input string what, input int pass);
    int cycles;
    fork
      write_control(CONTROL_RUN);
      begin
        @(spi_last_rise);
        expect_quiet = 0;
        host_stability_check = 1;
        host_ready_at_release(pass);
        cycles = 0;
        while (link_hold !== 1'b0 && cycles < 1000) begin
          @(negedge host_clk);
          cycles++;
        end
        note($sformatf("%s: link_hold low %0d host_clk cycles after the last spi_sclk", what, cycles));
        if (pass == 1 && cycles > RELEASE_LOW_CYCLES)
          fail($sformatf("%s: link_hold fell after the %0d cycles with host_ready low", what, RELEASE_LOW_CYCLES));
      end
    join
  endtask

  // each reset alone in mid-traffic, and an access in the first cycle after it ends
  initial begin
    bit [31:0] first_frame[$];
    bit [31:0] second_frame[$];
    bit [63:0] expected_first[$];
    bit [63:0] expected_second[$];
    bit [31:0] value;
    string what;
    int start_count;
    int position;
    int last_bin;
    wait (bench_ready);
    if (test_name == "resets") begin
      watchdog_ns = 4000000.0;
      setup(6, 3);
      stim.clear();
      stim.add_pair_columns(cal, 0, 89, 4, 0, 1, 0);
      stim.frame_records(0, 89, ORDER_MIXED, 1, 1, first_frame);
      model.predict(first_frame, cal, expected_first);
      stim.clear();
      stim.add_pair_columns(cal, 0, 15, 4, 1, 0, 0);
      stim.frame_records(0, 15, ORDER_MIXED, 1, 1, second_frame);
      model.predict(second_frame, cal, expected_second);
      note($sformatf("resets: interrupted frame %0d points, following frame %0d points", expected_first.size(),
                     expected_second.size()));

      // rst_n, with BYPASS left in the TAP
      for (int pass = 0; pass < 2; pass++) begin
        what = $sformatf("resets, rst_n with %s", pass_text(pass));
        host_ready_for_traffic(pass);
        jtag_shift_ir(IR_BYPASS);
        start_count = board.size();
        send_records(first_frame, 0);
        wait_progress(start_count + 20, 30, 200000.0);
        #(3.3ns);
        rst_n = 0;
        control_value = 0;
        note($sformatf("%s: rst_n asserted", what));
        host_ready_in_reset(pass);
        begin_reset_window();
        expect_irq_low = 1;
        prefix_check({what, ", before the reset"}, expected_first, start_count);
        #(2000ns);
        link_beats.delete();
        @(negedge core_clk);
        rst_n = 1;
        host_ready_at_release(pass);
        host_stability_check = 1;
        expect_irq_low = 0;
        spi_lead_cycles = 5;
        spi_read1(ADDR_CHIP_ID, value);
        spi_lead_cycles = 4;
        if (value !== CHIP_ID) fail($sformatf("%s: CHIP_ID read in the first cycle after rst_n gives 0x%08h", what, value));
        check_bypass("after rst_n");
        write_calibration(cal);
        commit_and_wait(20000.0);
        write_control(CONTROL_CAL_DONE);
        link_wait_hold_low = 1;
        start_count = board.size();
        send_records(second_frame, 0);

        // link_hold stays high and host_valid low until RUN is written
        fork
          write_control(CONTROL_RUN);
          begin
            @(spi_last_rise);
            expect_quiet = 0;
          end
        join
        wait_points(start_count + expected_second.size(), 200000.0);
        wait_quiet(3000.0, 200000.0);
        board.compare({what, ", frame after the reset"}, expected_second, start_count, 1);
      end

      // link reset alone: the core drains what it has, then the next frame
      for (int pass = 0; pass < 2; pass++) begin
        what = $sformatf("resets, LINK_RESET with %s", pass_text(pass));
        host_ready_for_traffic(pass);
        start_count = board.size();
        send_records(first_frame, 0);
        wait_progress(start_count + 20, 30, 200000.0);
        last_bin = board.last_bin();
        host_stability_check = 0;
        write_control(CONTROL_RUN | CONTROL_LINK_RESET);
        note($sformatf("%s: CONTROL.LINK_RESET set", what));
        host_ready_in_reset(pass);
        begin_reset_window();
        prefix_check({what, ", before the reset"}, expected_first, start_count);
        start_count = board.size();
        #(2000ns);
        link_beats.delete();
        link_wait_hold_low = 1;
        send_records(second_frame, 0);
        release_soft_reset(what, pass);
        wait_points(start_count + expected_second.size(), 300000.0);
        wait_quiet(3000.0, 300000.0);
        position = board.skip_outside(start_count, 0, last_bin - 1);
        note($sformatf("%s: %0d points of the cut frame drained", what, position - start_count));
        board.compare({what, ", frame after the reset"}, expected_second, position, 1);
      end

      // core reset alone: nothing of the old frame comes out
      for (int pass = 0; pass < 2; pass++) begin
        what = $sformatf("resets, CORE_RESET with %s", pass_text(pass));
        host_ready_for_traffic(pass);
        start_count = board.size();
        send_records(first_frame, 0);
        wait_progress(start_count + 20, 30, 200000.0);
        host_stability_check = 0;
        write_control(CONTROL_RUN | CONTROL_CORE_RESET);
        note($sformatf("%s: CONTROL.CORE_RESET set", what));
        host_ready_in_reset(pass);
        begin_reset_window();
        prefix_check({what, ", before the reset"}, expected_first, start_count);
        start_count = board.size();
        #(2000ns);
        link_beats.delete();
        link_wait_hold_low = 1;
        clear_counters();
        expected_second.delete();
        model.predict(second_frame, cal, expected_second);
        send_records(second_frame, 0);
        release_soft_reset(what, pass);
        wait_points(start_count + expected_second.size(), 300000.0);
        wait_quiet(3000.0, 300000.0);
        board.compare({what, ", frame after the reset"}, expected_second, start_count, 1);
        check_counters({what, ", frame after the reset"}, expected_second.size());
      end

      // tap reset alone, in the middle of an instruction scan, while a whole frame goes through
      start_count = board.size();
      expected_first.delete();
      model.predict(first_frame, cal, expected_first);
      send_records(first_frame, 0);
      wait_progress(start_count + 10, 10, 200000.0);
      jtag_push(1, 0);
      jtag_push(1, 0);
      jtag_push(0, 0);
      jtag_push(0, 0);
      jtag_run();
      @(negedge jtag_tck);
      jtag_trst_n = 0;
      note("resets: jtag_trst_n asserted in Shift-IR");
      jtag_push(0, 1);
      jtag_push(0, 0);
      jtag_push(1, 0);
      jtag_push(1, 1);
      jtag_run();
      @(negedge jtag_tck);
      jtag_tms = 1;
      jtag_trst_n = 1;
      #(5ns);
      jtag_tms = 0;
      check_idcode("in the first cycle after jtag_trst_n");
      jtag_shift_ir(IR_BYPASS);
      check_bypass("after jtag_trst_n");
      wait_points(start_count + expected_first.size(), 300000.0);
      wait_quiet(3000.0, 300000.0);
      board.compare("resets, frame through jtag_trst_n", expected_first, start_count, 1);
      check_counters("resets, frame through jtag_trst_n", expected_first.size());

      // a link reset ends the open frame while the reset is still held
      // left peaks alone leave no window to match, so the frame closes as soon as the flush arrives
      stim.clear();
      for (int column = 0; column < 12; column++) stim.add_single(LEFT, column, V_BASE + V_STEP * (column % 4));
      first_frame.delete();
      stim.frame_records(0, 11, ORDER_LEFT_FIRST, 1, 0, first_frame);
      send_records(first_frame, 0);
      wait_link_sent(20000.0);
      check_status("resets, left peaks sent without an end of frame", STATUS_FRAME_OPEN, STATUS_FRAME_OPEN);
      host_stability_check = 0;
      write_control(CONTROL_RUN | CONTROL_LINK_RESET);
      note("resets: CONTROL.LINK_RESET set with a frame open");
      begin_reset_window();
      check_status("resets, while LINK_RESET is held", 0, STATUS_FRAME_OPEN);
      expect_quiet = 0;
      write_control(CONTROL_RUN);
      host_stability_check = 1;
      wait_hold(0, 5000.0);
      check_status("resets, after LINK_RESET", 0, STATUS_FRAME_OPEN);
      if (board.size() != start_count + expected_first.size()) fail("resets: points from a frame of left peaks alone");
      check_status("resets", 0, STATUS_LINK_OVERFLOW | STATUS_FRAMING_ERROR | STATUS_GRID_WRITE_REFUSED);
      finish_run();
    end
  end

  // host_ready low until the rings fill and link_hold rises, then nothing may be missing
  initial begin
    bit [31:0] records[$];
    bit [31:0] status;
    wait (bench_ready);
    if (test_name == "backpressure") begin
      watchdog_ns = 1500000.0;
      setup(10, 3);
      stim.clear();
      stim.add_pair_columns(cal, 0, 99, 6, 1, 1, 0);
      stim.frame_records(0, 99, ORDER_MIXED, 1, 0, records);
      stim.clear();
      stim.add_pair_columns(cal, 0, 29, 5, 0, 0, 0);
      stim.frame_records(0, 29, ORDER_LEFT_FIRST, 1, 1, records);
      host_ready_mode = READY_NEVER;
      fork
        run_frames("backpressure, two frames without an end-of-frame record between them", records, 0, 400000.0);
        begin
          wait_backed_up("backpressure", 5000.0, 200000.0);
          if (host_valid !== 1'b1) fail("backpressure: no word waiting at the host port");
          host_ready_mode = READY_BURSTS;
        end
      join
      check_status("backpressure", 0, STATUS_LINK_OVERFLOW | STATUS_FRAMING_ERROR);

      // records sent against link_hold beyond the allowance are dropped and flagged
      spi_write1(ADDR_IRQ_ENABLE, STATUS_LINK_OVERFLOW);
      if (irq !== 1'b0) fail("backpressure: irq high before any overflow");
      host_ready_mode = READY_NEVER;
      link_latency_beats = 1 << 20;
      records.delete();
      stim.clear();
      stim.add_pair_columns(cal, 0, 79, 6, 0, 0, 0);
      stim.frame_records(0, 79, ORDER_MIXED, 1, 1, records);
      send_records(records, 0);
      wait_link_sent(200000.0);
      read_status(status);
      if (!status[3]) fail("backpressure: STATUS.LINK_OVERFLOW not set after records were sent against link_hold");
      repeat (4) @(negedge core_clk);
      if (irq !== 1'b1) fail("backpressure: irq not raised by LINK_OVERFLOW");
      finish_run();
    end
  end

  // one camera dark for 40 columns in mid-frame, the last columns released by the end-of-frame record
  initial begin
    bit [31:0] records[$];
    bit [31:0] tail[$];
    bit [63:0] expected[$];
    bit [63:0] released[$];
    int columns;
    int first_unreleased;
    int plane;
    int v0;
    int reserved_row;
    int reserved_u;
    int reserved_v;
    wait (bench_ready);
    if (test_name == "occlusion") begin
      watchdog_ns = 1500000.0;
      base_calibration(6);
      cal.disp_min = -64;
      cal.plane_enable = 'h1846 | 'h0200;
      cal.plane_c[9] = -20;
      cal.plane_c[2] = 30;
      cal.plane_c[3] = 500;
      cal.shift = 9;
      cal.kz = 'h7fffff;
      standard_grids(5);
      load_grid(LEFT, 30, 31, 0, 2);
      load_grid(RIGHT, 30, 31, 0, 2);
      write_calibration(cal);
      spi_write1(ADDR_IRQ_ENABLE, STATUS_FRAMING_ERROR | IRQ_DROP);
      start_running();
      wait_hold(0, 5000.0);
      if (irq !== 1'b0) fail("occlusion: irq high before any error");

      // right camera dark in columns 20 to 59, left in 80 to 99; saturated Z, negative disparity, a full bin
      columns = 120;
      stim.clear();
      for (int column = 0; column < columns; column++) begin
        plane = stim.enabled_plane(cal, column % stim.enabled_planes(cal));
        v0 = V_BASE + 16 * (column % 4);
        for (int k = 0; k < 4; k++) begin
          if (column >= 20 && column < 60) stim.add_single(LEFT, column, v0 + V_STEP * k);
          else if (column >= 80 && column < 100) stim.add_single(RIGHT, column, v0 + V_STEP * k - cal.plane_c[1]);
          else stim.add_pair(cal, (k == 3) ? 9 : plane, column, column, v0 + V_STEP * k);
        end
        if (column == 12) stim.add_pair(cal, 2, column, column, 3800);
        if (column == 16) begin
          stim.add_pair(cal, 1, column, column, 3500);
          stim.add_single(LEFT, column, 3504);
        end
        if (column == 14) stim.add_single(RIGHT, column, v0 - 500);
        if (column == 40) for (int k = 0; k < 14; k++) stim.add_single(LEFT, column, 2600 + 8 * k);
      end

      // a right peak that only the reserved record, taken as a left peak, would match
      reserved_row = stim.solve_row(LEFT, 29, 3000);
      model.rectify(LEFT, 29, reserved_row, reserved_u, reserved_v);
      stim.add_single(RIGHT, 29, int'(cal.predict(1, reserved_u, reserved_v)));

      // framing errors, a reserved record and a late column among the regular records
      records.push_back(record_word(KIND_START, LEFT, 0, 0));
      stim.column_records(0, 29, ORDER_MIXED, records);
      send_records(records, 1);
      send_beat(16'h1234, 0);
      send_beat(16'(record_word(KIND_PEAK, LEFT, 29, 1000) >> 16), 1);
      tail.push_back(record_word(KIND_RESERVED, LEFT, 29, reserved_row));
      tail.push_back(record_word(KIND_PEAK, RIGHT, 25, 2000));
      stim.column_records(30, columns - 1, ORDER_MIXED, tail);
      send_records(tail, 1);
      foreach (tail[n]) records.push_back(tail[n]);
      records.push_back(record_word(KIND_END, LEFT, 0, 0));
      model.predict(records, cal, expected);
      first_unreleased = columns - 2 - cal.d;
      foreach (expected[n]) if (int'(expected[n][58:48]) < first_unreleased) released.push_back(expected[n]);
      note($sformatf("occlusion: %0d points expected, %0d before the end of frame, drops full %0d range %0d",
                     expected.size(), released.size(), model.drop_full, model.drop_range));
      if (model.drop_full == 0 || model.drop_range == 0) fail("occlusion: the stimulus lost its drop cases");

      host_ready_mode = READY_RANDOM;
      host_ready_percent = 70;
      wait_link_sent(200000.0);
      wait_points(released.size(), 100000.0);
      wait_quiet(4000.0, 100000.0);
      board.compare("occlusion, before the end of frame", released, 0, 1);
      send_record(record_word(KIND_END, LEFT, 0, 0), 0);
      wait_points(expected.size(), 100000.0);
      wait_quiet(2000.0, 20000.0);
      board.compare("occlusion", expected, 0, 1);
      check_counter_clears("occlusion", expected.size());
      check_status("occlusion", STATUS_FRAMING_ERROR, STATUS_FRAMING_ERROR | STATUS_LINK_OVERFLOW | STATUS_FRAME_OPEN);
      if (irq !== 1'b1) fail("occlusion: irq not raised by FRAMING_ERROR and drops");
      spi_write1(ADDR_IRQ_ENABLE, IRQ_DROP);
      repeat (4) @(negedge core_clk);
      if (irq !== 1'b0) fail("occlusion: irq stays high with the drop counters cleared and FRAMING_ERROR masked");
      spi_write1(ADDR_IRQ_ENABLE, STATUS_FRAMING_ERROR);
      repeat (4) @(negedge core_clk);
      if (irq !== 1'b1) fail("occlusion: irq does not follow IRQ_ENABLE");
      spi_write1(ADDR_STATUS, STATUS_FRAMING_ERROR);
      check_status("occlusion, FRAMING_ERROR written with 1", 0, STATUS_FRAMING_ERROR);
      repeat (4) @(negedge core_clk);
      if (irq !== 1'b0) fail("occlusion: irq stays high after FRAMING_ERROR was cleared");

      // the far end of the sensor: bin 2047, and a right peak that lands in bin 2048
      records.delete();
      stim.clear();
      for (int column = 2040; column < 2048; column++) stim.add_pair(cal, 1, column, column, V_BASE + 100 * (column % 3));
      stim.add_single(RIGHT, 2047, 3900);
      stim.frame_records(2040, 2047, ORDER_MIXED, 1, 1, records);
      run_frames("occlusion, the far end of the sensor", records, 0, 300000.0, 3);
      finish_run();
    end
  end

  // D = 14 with peaks moved by 14 columns both ways
  initial begin
    bit [31:0] records[$];
    int v0;
    int exposed;
    wait (bench_ready);
    if (test_name == "displacement") begin
      watchdog_ns = 1500000.0;
      base_calibration(14);
      stim.define_grid(LEFT, 14, 32'h4444, 3, 0, 32'h5555, 16);
      stim.define_grid(RIGHT, -14, 32'h4444, 3, 0, 32'h6666, 16);
      load_grid(LEFT, 1, 3, 0, 2);
      load_grid(RIGHT, 1, 3, 0, 2);
      write_calibration(cal);
      start_running();
      wait_hold(0, 5000.0);

      // left +14, right -14: the partner in bin e + 1 comes from sensor column e + 1 + D, last before column e + 2 + D
      stim.clear();
      for (int column = 64; column < 100; column++)
        stim.add_pair(cal, stim.enabled_plane(cal, column % 4), column, column + 28, V_BASE + V_STEP * 2);
      for (int column = 64; column < 100; column++) begin
        stim.add_pair(cal, stim.enabled_plane(cal, column % 4), column, column + 29, V_BASE + V_STEP * 6);
        stim.add_single(LEFT, column, V_BASE + V_STEP * 9);
      end
      stim.frame_records(64, 128, ORDER_LEFT_FIRST, 1, 1, records);
      if (stim.window_point_count(records, 90, cal) != 2)
        fail("displacement: the stimulus lost the partner from sensor column e + 1 + D");
      host_ready_mode = READY_TOGGLE;
      run_frames("displacement +14/-14, host_ready toggling", records, 0, 200000.0);
      host_ready_mode = READY_RANDOM;
      host_ready_percent = 80;

      // left -14, right +14, then a frame that opens without an end-of-frame record before it
      write_control(0);
      wait_pipeline_idle(20000.0);
      stim.define_grid(LEFT, -14, 32'h7777, 3, 0, 32'h5555, 16);
      stim.define_grid(RIGHT, 14, 32'h7777, 3, 0, 32'h6666, 16);
      load_grid(LEFT, 1, 3, 0, 2);
      load_grid(RIGHT, 1, 3, 0, 2);
      write_control(CONTROL_RUN);
      wait_hold(0, 5000.0);
      records.delete();
      stim.clear();
      for (int column = 92; column < 128; column++) begin
        stim.add_pair(cal, stim.enabled_plane(cal, column % 4), column, column - 28, V_BASE + V_STEP * 3);
        stim.add_pair(cal, stim.enabled_plane(cal, column % 4), column, column - 27, V_BASE + V_STEP * 8);
      end
      stim.frame_records(64, 127, ORDER_RIGHT_FIRST, 1, 0, records);
      stim.clear();
      for (int column = 100; column < 106; column++) stim.add_pair(cal, 1, column, column - 28, V_BASE + V_STEP * 5);
      stim.frame_records(72, 105, ORDER_MIXED, 1, 1, records);
      run_frames("displacement -14/+14", records, 0, 200000.0);

      // two sensor columns a bin: left peaks with equal v and different u keep their slot order
      write_control(0);
      wait_pipeline_idle(20000.0);
      for (int camera = 0; camera < 2; camera++)
        for (int i = 0; i < 2; i++)
          for (int j = 0; j < 3; j++) model.set_node(camera, i, j, 1024 * i, 2048 * j);
      load_grid(LEFT, 0, 1, 0, 2);
      load_grid(RIGHT, 0, 1, 0, 2);
      write_control(CONTROL_RUN);
      wait_hold(0, 5000.0);
      records.delete();
      stim.clear();
      for (int k = 0; k < 14; k++) begin
        stim.add_pair(cal, 11, 2 * k, 2 * k, 2000 + 40 * k);
        stim.add_pair(cal, 11, 2 * k + 1, 2 * k, 2000 + 40 * k);
        stim.add_single(LEFT, 2 * k + 1, 2600 + 40 * k);
        stim.add_single(LEFT, 2 * k, 2600 + 40 * k);
      end
      stim.frame_records(0, 27, ORDER_LEFT_FIRST, 1, 1, records);
      run_frames("displacement, ties in the left queue", records, 0, 200000.0);

      // D = 2 and peaks on the edges of the range: left c - D .. c + D, right c - D .. c + D + 1
      write_control(0);
      wait_pipeline_idle(20000.0);
      cal.d = 2;
      write_settings(cal);
      commit_and_wait(20000.0);
      for (int j = 0; j < 3; j++) begin
        model.set_node(LEFT, 1, j, 32 * (64 - 3), 2048 * j);
        model.set_node(LEFT, 2, j, 32 * (128 - 2), 2048 * j);
        model.set_node(LEFT, 3, j, 32 * (192 + 2) + 31, 2048 * j);
        model.set_node(LEFT, 4, j, 32 * (256 + 3), 2048 * j);
        model.set_node(LEFT, 5, j, 32 * 320, 2048 * j);
        model.set_node(RIGHT, 1, j, 32 * (64 - 3) + 15, 2048 * j);
        model.set_node(RIGHT, 2, j, 32 * (128 - 2) - 16, 2048 * j);
        model.set_node(RIGHT, 3, j, 32 * (192 + 3) + 15, 2048 * j);
        model.set_node(RIGHT, 4, j, 32 * (256 + 4) - 16, 2048 * j);
        model.set_node(RIGHT, 5, j, 32 * 320, 2048 * j);
      end
      load_grid(LEFT, 1, 5, 0, 2);
      load_grid(RIGHT, 1, 5, 0, 2);
      write_control(CONTROL_RUN);
      wait_hold(0, 5000.0);
      records.delete();
      stim.clear();
      for (int i = 1; i < 5; i++) begin
        stim.add_pair(cal, 1, 64 * i, 64 * i, 2200);
        stim.add_pair(cal, 11, 64 * i, 64 * i, 3000);
      end
      stim.frame_records(64, 256, ORDER_MIXED, 1, 1, records);
      run_frames("displacement, the edges of the D range", records, 0, 200000.0, 8);

      // window turnover, back to back
      // The last left peak of each window matches on plane 15 alone, in the last lane group at every LANES,
      // so its right peak is read just as the next window, already loaded, may replace it. Right peaks move
      // along v from column to column, so a read of the wrong window changes Z.
      write_control(0);
      wait_pipeline_idle(20000.0);
      cal.plane_enable = 'h8002;
      cal.plane_a[15] = 70;
      cal.plane_b[15] = -40;
      cal.plane_c[15] = 210;
      write_calibration(cal);
      commit_and_wait(20000.0);
      stim.define_grid(LEFT, 0, 32'hBBBB, 4, 0, 32'hCCCC, 24);
      stim.define_grid(RIGHT, 0, 32'hBBBB, 4, 0, 32'hDDDD, 24);
      load_grid(LEFT, 0, 1, 0, 2);
      load_grid(RIGHT, 0, 1, 0, 2);
      write_control(CONTROL_RUN);
      wait_hold(0, 5000.0);
      records.delete();
      stim.clear();
      for (int column = 0; column < 40; column++) begin
        v0 = 1200 + 24 * (column % 5);
        for (int k = 0; k < 7; k++) begin
          if (k % 2 == 0) stim.add_pair(cal, 1, column, column, v0 + 260 * k);
          else stim.add_single(LEFT, column, v0 + 260 * k);
        end
        stim.add_pair(cal, 15, column, column, v0 + 260 * 7);
      end
      stim.frame_records(0, 39, ORDER_MIXED, 1, 1, records);
      exposed = stim.turnover_windows(records, 0, 37, 15, cal);
      note($sformatf("displacement, window turnover: %0d of 38 windows end on a plane 15 match", exposed));
      if (exposed != 38) fail("displacement: the turnover stimulus lost its last-group matches");
      host_ready_mode = READY_ALWAYS;
      run_frames("displacement, window turnover", records, 0, 200000.0, 0);
      check_status("displacement", 0, STATUS_LINK_OVERFLOW | STATUS_FRAMING_ERROR | STATUS_GRID_WRITE_REFUSED);
      finish_run();
    end
  end

  // plane coefficients written and committed in mid-traffic
  initial begin
    bit [31:0] records[$];
    bit [63:0] old_points[$];
    bit [63:0] new_points[$];
    stereo_calibration old_set;
    stereo_calibration new_set;
    bit [31:0] value;
    bit [31:0] words[$];
    int columns;
    int highest;
    int last_before;
    int switched_at;
    real limit;
    wait (bench_ready);
    if (test_name == "calibration") begin
      watchdog_ns = 1500000.0;
      base_calibration(3);
      cal.plane_enable = 'h0802;
      old_set = cal.copy();
      new_set = cal.copy();
      new_set.plane_a[1] = 40;
      new_set.plane_b[1] = -300;
      new_set.plane_c[1] = 360;
      new_set.plane_a[11] = -200;
      new_set.plane_b[11] = 150;
      new_set.plane_c[11] = 1090;
      new_set.cy = 2048 + 300;
      new_set.kz = 'h2f0000;
      new_set.shift = 10;
      standard_grids(0);
      write_calibration(cal);
      start_running();
      wait_hold(0, 5000.0);

      // each left peak has one partner under each set
      columns = 120;
      stim.clear();
      for (int column = 0; column < columns; column++)
        for (int k = 0; k < 4; k++)
          stim.add_pair_two_sets(old_set, new_set, (column % 2 == 0) ? 1 : 11, column,
                                 V_BASE + 16 * (column % 4) + 3 * V_STEP * k);
      stim.frame_records(0, columns - 1, ORDER_MIXED, 1, 1, records);
      highest = stim.frame_points_under(records, old_set, old_points);
      void'(stim.frame_points_under(records, new_set, new_points));
      note($sformatf("calibration: %0d points under the old set, %0d under the new", old_points.size(), new_points.size()));

      // the host sets the pace, so the next window is always waiting when a commit is due
      host_ready_mode = READY_RANDOM;
      host_ready_percent = 30;
      send_records(records, 0);
      wait_progress(24, 8, 200000.0);
      last_before = board.last_bin();
      note($sformatf("calibration: shadow writes start after window %0d", last_before));
      write_plane(new_set, 1);
      write_plane(new_set, 11);
      words.delete();
      words.push_back(new_set.cy);
      words.push_back(new_set.kz);
      words.push_back(new_set.shift);
      spi_write(ADDR_CY, words);
      spi_read(ADDR_PLANE + 4, 3, words);
      if (words[0] !== 40 || words[1] !== 'hfed4 || words[2] !== 360)
        fail($sformatf("calibration: plane 1 shadow reads %h %h %h", words[0], words[1], words[2]));
      if (board.last_bin() > last_before) last_before = board.last_bin();
      spi_write1(ADDR_CONTROL, CONTROL_RUN | CONTROL_COMMIT);
      note("calibration: COMMIT written");
      limit = now_ns() + 50000.0;
      spi_read1(ADDR_CONTROL, value);
      while (value[1] && now_ns() < limit) spi_read1(ADDR_CONTROL, value);
      if (value[1]) fail("calibration: CONTROL.COMMIT still pending in mid-traffic");
      if (value[0] !== 1'b1) fail("calibration: CONTROL.RUN lost by the commit");
      wait_link_sent(300000.0);
      wait_quiet(4000.0, 300000.0);
      switched_at = board.one_set_per_window(old_points, new_points, highest, last_before);
      if (switched_at >= 0) note($sformatf("calibration: every window on one set, the new set from window %0d", switched_at));

      // every plane with all three coefficients in use, over cells from column 512 and row 192 to the
      // last cell of the sensor, so that u, v, the grid addresses and each plane's A, B and C all matter
      write_control(0);
      wait_pipeline_idle(20000.0);
      cal = new();
      cal.d = 6;
      cal.plane_enable = 'hffff;
      for (int p = 0; p < 16; p++) begin
        cal.plane_a[p] = (p % 2 == 0) ? 60 + 6 * p : -60 - 6 * p;
        cal.plane_b[p] = (p % 3 == 0) ? -150 + 5 * p : 150 - 5 * p;
        cal.plane_c[p] = 350 + 9 * p;
      end
      cal.cx = 40000;
      cal.cy = 34000;
      cal.kz = 'h100000;
      cal.shift = 15;
      for (int k = 0; k < 8; k++) begin
        load_grid(LEFT, high_cell_i[k], high_cell_i[k] + 1, high_cell_j[k], high_cell_j[k] + 1);
        load_grid(RIGHT, high_cell_i[k], high_cell_i[k] + 1, high_cell_j[k], high_cell_j[k] + 1);
      end
      write_calibration(cal);
      commit_and_wait(20000.0);
      clear_counters();
      write_control(CONTROL_RUN);
      wait_hold(0, 5000.0);
      stim.row_limit = 63487;
      stim.clear();
      for (int k = 0; k < 8; k++)
        for (int m = 0; m < 8; m++)
          stim.add_pair(cal, (8 * k + m) % 16, 64 * high_cell_i[k] + 4 + 7 * m, 64 * high_cell_i[k] + 4 + 7 * m,
                        2048 * high_cell_j[k] + 900 + 100 * m);
      records.delete();
      stim.frame_records(64 * high_cell_i[0], 64 * high_cell_i[7] + 63, ORDER_MIXED, 1, 1, records);
      host_ready_mode = READY_ALWAYS;
      run_frames("calibration, sixteen planes over the whole sensor", records, 0, 200000.0, 0);
      check_status("calibration", 0, STATUS_LINK_OVERFLOW | STATUS_FRAMING_ERROR);
      finish_run();
    end
  end

  // every coefficient of every plane, distinct values and then their complements
  // the word after each plane's C is unmapped and reads 0
  function automatic bit [15:0] plane_pattern(int offset, bit inverted);
    bit [15:0] value;
    value = 16'(offset * 'h9E37 + 'h1234);
    return inverted ? ~value : value;
  endfunction

  task automatic plane_walk(input bit inverted);
    bit [31:0] words[$];
    bit [31:0] expected;
    for (int offset = 0; offset < 64; offset++) words.push_back({16'(offset * 'h3C5B + 'h8001), plane_pattern(offset, inverted)});
    spi_write(ADDR_PLANE, words);
    spi_read(ADDR_PLANE, 64, words);
    for (int offset = 0; offset < 64; offset++) begin
      expected = offset % 4 == 3 ? 0 : {16'h0000, plane_pattern(offset, inverted)};
      if (words[offset] !== expected)
        fail($sformatf("spi: plane %0d word %0d reads 0x%08h, expected 0x%08h", offset / 4, offset % 4, words[offset], expected));
    end
  endtask

  // each grid bank at address 0 and at every single-bit address
  // node (i, j) lies in bank {j[0], i[0]} at {j[4:1], i[4:1]}, and adjacent nodes of a row share a transfer
  function automatic bit [31:0] walk_word(int camera, int i, int j);
    return 32'(32'h9E37_79B9 * (1024 * camera + 32 * j + i + 1));
  endfunction

  task automatic grid_walk();
    int row_nodes[int][$];
    int run_start;
    int run_length;
    int base;
    bit [31:0] words[$];
    for (int bank = 0; bank < 4; bank++) begin
      row_nodes[bank / 2].push_back(bank % 2);
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        row_nodes[bank / 2].push_back((2 << bit_index) + bank % 2);
        row_nodes[(2 << bit_index) + bank / 2].push_back(bank % 2);
      end
    end
    for (int pass = 0; pass < 2; pass++)
      for (int camera = 0; camera < 2; camera++) begin
        base = camera == LEFT ? ADDR_GRID_LEFT : ADDR_GRID_RIGHT;
        foreach (row_nodes[j]) begin
          row_nodes[j].sort();
          run_start = 0;
          while (run_start < row_nodes[j].size()) begin
            run_length = 1;
            while (run_start + run_length < row_nodes[j].size() &&
                   row_nodes[j][run_start + run_length] == row_nodes[j][run_start] + run_length) run_length++;
            if (pass == 0) begin
              words.delete();
              for (int k = 0; k < run_length; k++) words.push_back(walk_word(camera, row_nodes[j][run_start] + k, j));
              spi_write(base + 32 * j + row_nodes[j][run_start], words);
            end else begin
              spi_read(base + 32 * j + row_nodes[j][run_start], run_length, words);
              for (int k = 0; k < run_length; k++)
                if (words[k] !== walk_word(camera, row_nodes[j][run_start] + k, j))
                  fail($sformatf("spi: camera %0d grid node (%0d, %0d) reads 0x%08h, wrote 0x%08h", camera,
                                 row_nodes[j][run_start] + k, j, words[k], walk_word(camera, row_nodes[j][run_start] + k, j)));
            end
            run_start += run_length;
          end
        end
      end
  endtask

  // register read-back at core_clk / 8, IDCODE and BYPASS
  initial begin
    bit [31:0] words[$];
    bit [31:0] value;
    bit [31:0] nodes[$];
    wait (bench_ready);
    if (test_name == "spi_jtag") begin
      watchdog_ns = 2500000.0;
      expect_register(ADDR_CHIP_ID, CHIP_ID, "CHIP_ID");
      spi_read(ADDR_D, 9, words);
      if (words[0] !== 14 || words[1] !== 1 || words[2] !== 'h7fff || words[3] !== 8 || words[4] !== 0 ||
          words[5] !== 0 || words[6] !== 0 || words[7] !== 0 || words[8] !== 0)
        fail($sformatf("spi: D to SHIFT after reset read %p", words));
      expect_register(ADDR_CONTROL, 0, "CONTROL after reset");
      words.delete();
      words.push_back('hffff_fff7);
      words.push_back('h1234_8001);
      words.push_back('h0000_7ffe);
      words.push_back('hdead_beef);
      words.push_back('h5555_a5a5);
      words.push_back('h0001_0fff);
      words.push_back('hffff_f000);
      words.push_back('hff12_3456);
      words.push_back('hffff_fff5);
      spi_write(ADDR_D, words);
      spi_read(ADDR_D, 9, words);
      if (words[0] !== 7 || words[1] !== 'h8001 || words[2] !== 'h7ffe || words[3] !== 'hbeef || words[4] !== 'ha5a5 ||
          words[5] !== 'h0fff || words[6] !== 'hf000 || words[7] !== 'h123456 || words[8] !== 5)
        fail($sformatf("spi: D to SHIFT read back %p", words));
      spi_write1(ADDR_D, 15);
      expect_register(ADDR_D, 14, "D written with 15");
      spi_write1(ADDR_D, 0);
      expect_register(ADDR_D, 0, "D written with 0");
      plane_walk(0);
      plane_walk(1);
      spi_write1(ADDR_IRQ_ENABLE, 'hffff_ffff);
      expect_register(ADDR_IRQ_ENABLE, 'h138, "IRQ_ENABLE");
      spi_write1(ADDR_IRQ_ENABLE, 0);
      spi_write1(ADDR_CHIP_ID, 0);
      expect_register(ADDR_CHIP_ID, CHIP_ID, "CHIP_ID after a write");
      expect_register('h1200, 0, "an unmapped address");

      // a command that is not known, and a write cut short by spi_cs_n
      spi_out_bits.delete();
      spi_push(32'h05, 8);
      spi_push(ADDR_CX, 16);
      spi_push('h0123_4567, 32);
      spi_transfer();
      foreach (spi_in_bits[k]) if (spi_in_bits[k] !== 1'b0) spi_miso_nonzero++;
      if (spi_miso_nonzero != 0) fail("spi: spi_miso not 0 during an unknown command");
      expect_register(ADDR_CX, 'h0fff, "CX after an unknown command");
      spi_out_bits.delete();
      spi_push(32'h02, 8);
      spi_push(ADDR_CX, 16);
      spi_push('h0000_0321, 20);
      spi_transfer();
      expect_register(ADDR_CX, 'h0fff, "CX after a write cut short");

      grid_walk();

      // grid read-back, a grid write refused while running, the sticky bit and its interrupt
      for (int i = 0; i < 6; i++) nodes.push_back('h0100_0000 * i + 'h0000_1000 * i + 'h0101_0101 * (i + 3));
      spi_write(ADDR_GRID_LEFT + 32 * 7 + 3, nodes);
      spi_write(ADDR_GRID_RIGHT + 32 * 31 + 26, nodes);
      spi_read(ADDR_GRID_LEFT + 32 * 7 + 3, 6, words);
      foreach (nodes[k]) if (words[k] !== nodes[k]) fail($sformatf("spi: left grid word %0d reads %h, wrote %h", k, words[k], nodes[k]));
      spi_read(ADDR_GRID_RIGHT + 32 * 31 + 26, 6, words);
      foreach (nodes[k]) if (words[k] !== nodes[k]) fail($sformatf("spi: right grid word %0d reads %h, wrote %h", k, words[k], nodes[k]));
      expect_register(ADDR_STATUS, STATUS_CAL_INVALID | STATUS_PIPELINE_IDLE, "STATUS after reset");
      write_control(CONTROL_RUN);
      expect_register(ADDR_CONTROL, 0, "CONTROL after RUN while CAL_INVALID");
      write_control(CONTROL_RUN | CONTROL_CAL_DONE);
      expect_register(ADDR_CONTROL, 0, "CONTROL after RUN and CAL_DONE in one write");
      check_status("spi, after CAL_DONE", 0, STATUS_CAL_INVALID);
      spi_write1(ADDR_IRQ_ENABLE, STATUS_GRID_WRITE_REFUSED);
      write_control(CONTROL_RUN);
      expect_register(ADDR_CONTROL, CONTROL_RUN, "CONTROL after RUN");
      if (link_hold !== 1'b0) fail("spi: link_hold high with RUN set and the link idle");
      if (irq !== 1'b0) fail("spi: irq high before any refused write");
      spi_write1(ADDR_GRID_LEFT + 32 * 7 + 4, 'h7777_7777);
      check_status("spi, grid write while running", STATUS_GRID_WRITE_REFUSED, STATUS_GRID_WRITE_REFUSED);
      repeat (4) @(negedge core_clk);
      if (irq !== 1'b1) fail("spi: irq not raised by GRID_WRITE_REFUSED");
      spi_write1(ADDR_STATUS, STATUS_GRID_WRITE_REFUSED);
      check_status("spi, sticky bit written with 1", 0, STATUS_GRID_WRITE_REFUSED);
      repeat (4) @(negedge core_clk);
      if (irq !== 1'b0) fail("spi: irq stays high after GRID_WRITE_REFUSED was cleared");
      write_control(0);
      wait_hold(1, 1000.0);
      expect_register(ADDR_GRID_LEFT + 32 * 7 + 4, nodes[1], "left grid node after a refused write");
      spi_read(ADDR_DROP_FULL, 4, words);
      foreach (words[k]) if (words[k] !== 0) fail($sformatf("spi: counter 0x%04h reads %0d after reset", ADDR_DROP_FULL + k, words[k]));

      // tap
      check_idcode("after jtag_trst_n");
      jtag_shift_ir(IR_BYPASS);
      check_bypass("with BYPASS");
      jtag_shift_ir(4'b0011);
      check_bypass("with an unused instruction");
      jtag_shift_ir(IR_IDCODE);
      check_idcode("with IDCODE loaded");
      jtag_shift_ir(IR_BYPASS);
      jtag_reset_by_tms();
      check_idcode("after five TMS ones");

      // a gated register in test mode, its D the last word written
      // With scan_en high a netlist's chains would shift, so the case keeps it
      // low. The gates in shift are left to the launch-off-capture simulation.
      spi_write1(ADDR_TOLERANCE, 'h0000_1357);
      spi_write1(ADDR_CX, 'h0000_2468);
      test_mode_cycles();
      expect_register(ADDR_TOLERANCE, 'h1357, "TOLERANCE after core_clk edges in test mode with scan_en low");
      finish_run();
    end
  end

  task automatic check_bist_pass(input string what, input bit [15:0] status);
    logic [107:0] result;
    if (!status[3] || status[15:4] != 0 || status[2])
      fail($sformatf("%s: MBIST_STATUS %b, expected done and all passed", what, status));
    bist_result(result);
    for (int m = 0; m < 12; m++)
      if (result[9 * m +: 9] !== 9'd0)
        fail($sformatf("%s: macro %0d result %b, expected a pass at address 0", what, m, result[9 * m +: 9]));
  endtask

  // march c- over the tap, refused during traffic, then recalibration
  initial begin
    bit [31:0] records[$];
    bit [63:0] expected[$];
    bit [15:0] status;
    bit [31:0] value;
    bit [31:0] words[$];
    real limit;
    wait (bench_ready);
    if (test_name == "bist") begin
      watchdog_ns = 2000000.0;
      setup(5, 2);
      stim.clear();
      stim.add_pair_columns(cal, 0, 59, 4, 1, 1, 0);
      stim.frame_records(0, 59, ORDER_MIXED, 1, 1, records);
      host_ready_mode = READY_RANDOM;
      host_ready_percent = 60;
      fork
        run_frames("bist, traffic around a refused start", records, 0, 200000.0);
        begin
          wait_progress(8, 4, 200000.0);
          bist_start();
          note("bist: MBIST_START during traffic");
          limit = now_ns() + 20000.0;
          bist_status(status);
          while (!status[2] && now_ns() < limit) bist_status(status);
          if (!status[2] || status[0] || status[1]) fail($sformatf("bist: a start during traffic gives MBIST_STATUS %b", status));
        end
      join

      write_control(0);
      wait_pipeline_idle(20000.0);
      expect_quiet = 1;
      bist_start();
      note("bist: MBIST_START with the pipeline stopped");
      read_status(value);
      if (!value[6] || !value[0]) fail($sformatf("bist: STATUS 0x%02h while the BIST runs", value));
      spi_write1(ADDR_GRID_LEFT + 5, 'h1234_5678);

      // CAL_DONE and then RUN while the run is busy
      // at 133 MHz STATUS is taken about 1 us before busy falls, so keep these three transfers together
      write_control(CONTROL_CAL_DONE);
      write_control(CONTROL_RUN);
      spi_read(ADDR_CONTROL, 2, words);
      note($sformatf("bist: CONTROL 0x%02h and STATUS 0x%02h after CAL_DONE and RUN during the run", words[0], words[1]));
      if (!words[1][6]) fail("bist: BIST_BUSY fell before the CAL_DONE and RUN writes could be judged");
      if (!words[1][0]) fail($sformatf("bist: CAL_DONE during the run cleared CAL_INVALID (STATUS 0x%02h)", words[1]));
      if (words[0][0]) fail("bist: RUN taken during the run");
      if (link_hold !== 1'b1) fail("bist: link_hold low after RUN during the run");
      control_value = 0;

      bist_wait_done(300000.0, status);
      check_bist_pass("bist", status);
      expect_quiet = 0;
      check_status("bist, after the run", STATUS_CAL_INVALID | STATUS_GRID_WRITE_REFUSED,
                   STATUS_CAL_INVALID | STATUS_BIST_BUSY | STATUS_GRID_WRITE_REFUSED);
      spi_write1(ADDR_STATUS, STATUS_GRID_WRITE_REFUSED);
      write_control(CONTROL_RUN);
      expect_register(ADDR_CONTROL, 0, "CONTROL after RUN while CAL_INVALID");
      if (link_hold !== 1'b1) fail("bist: link_hold low with RUN refused");

      model.invalidate_grid();
      load_grid(LEFT, 0, 2, 0, 2);
      load_grid(RIGHT, 0, 2, 0, 2);
      write_control(CONTROL_CAL_DONE);
      check_status("bist, CAL_DONE after the run", 0, STATUS_CAL_INVALID | STATUS_BIST_BUSY);
      write_control(CONTROL_RUN);
      wait_hold(0, 5000.0);
      records.delete();
      stim.clear();
      stim.add_pair_columns(cal, 0, 29, 5, 0, 1, 0);
      stim.frame_records(0, 29, ORDER_MIXED, 1, 1, records);
      run_frames("bist, traffic after BIST and recalibration", records, 0, 200000.0);
      finish_run();
    end
  end

  // a stuck bit in one macro or in each of a list, named by plusargs
  function automatic void split_list(string text, ref string items[$]);
    int start;
    start = 0;
    items.delete();
    for (int k = 0; k <= text.len(); k++)
      if (k == text.len() || text[k] == ",") begin
        if (k > start) items.push_back(text.substr(start, k - 1));
        start = k + 1;
      end
  endfunction

  initial begin
    bit [15:0] status;
    logic [107:0] result;
    string macro_list;
    string index_list;
    string macros[$];
    string indices[$];
    bit [11:0] expected_failing;
    int address;
    int failing;
    wait (bench_ready);
    if (test_name == "bist_fault") begin
      watchdog_ns = 1000000.0;
      address = 0;
      expected_failing = 0;
      if (!$value$plusargs("fault_macro=%s", macro_list)) fail("bist_fault: +fault_macro is not given");
      split_list(macro_list, macros);
      void'($value$plusargs("fault_addr=%d", address));
      if ($value$plusargs("fault_index=%s", index_list)) begin
        split_list(index_list, indices);
        foreach (indices[k]) expected_failing[indices[k].atoi()] = 1;
      end
      note($sformatf("bist_fault: fault in %s at address %0d, macros %s expected to fail", macro_list, address, index_list));
      expect_quiet = 1;
      bist_start();
      bist_wait_done(300000.0, status);
      expect_quiet = 0;
      bist_result(result);
      failing = 0;
      for (int m = 0; m < 12; m++) begin
        if (result[9 * m + 8]) begin
          failing++;
          note($sformatf("bist_fault: macro %0d failed, first at address %0d", m, result[9 * m +: 8]));
          if (result[9 * m +: 8] != address[7:0])
            fail($sformatf("bist_fault: macro %0d first failing address %0d, expected %0d", m, result[9 * m +: 8], address));
          if (indices.size() > 0 && !expected_failing[m]) fail($sformatf("bist_fault: macro %0d failed, expected to pass", m));
        end else begin
          if (expected_failing[m]) fail($sformatf("bist_fault: macro %0d passed, expected to fail", m));
          if (result[9 * m +: 8] !== 8'd0) fail($sformatf("bist_fault: passing macro %0d reports address %0d", m, result[9 * m +: 8]));
        end
        if (status[4 + m] !== result[9 * m + 8]) fail($sformatf("bist_fault: MBIST_STATUS and MBIST_RESULT disagree on macro %0d", m));
      end
      if (failing != macros.size()) fail($sformatf("bist_fault: %0d macros failed, expected %0d", failing, macros.size()));
      if (status[3]) fail("bist_fault: MBIST_STATUS reports all passed");
      finish_run();
    end
  end

  // D = 0, host_ready low, right records first: a right slot is not reused while a later window still needs it
  initial begin
    bit [31:0] records[$];
    int columns;
    int plane;
    wait (bench_ready);
    if (test_name == "ring_reuse") begin
      watchdog_ns = 1500000.0;
      base_calibration(0);
      stim.define_grid(LEFT, 0, 32'h8888, 3, 0, 32'h9999, 16);
      stim.define_grid(RIGHT, 0, 32'h8888, 3, 0, 32'haaaa, 16);
      load_grid(LEFT, 0, 2, 0, 2);
      load_grid(RIGHT, 0, 2, 0, 2);
      write_calibration(cal);
      start_running();
      wait_hold(0, 5000.0);

      // window e needs right bin e + 1, whose ring slot bin e + 33 will take
      columns = 110;
      stim.clear();
      for (int column = 0; column < columns; column++) begin
        plane = stim.enabled_plane(cal, column % 4);
        stim.add_pair(cal, plane, column, column + 1, V_BASE + 32 * (column % 3));
        stim.add_pair(cal, plane, column, column + 1, V_BASE + 32 * (column % 3) + V_STEP * 4);
        stim.add_pair(cal, plane, column, column, V_BASE + 32 * (column % 3) + V_STEP * 8);
      end
      stim.frame_records(0, columns, ORDER_RIGHT_FIRST, 1, 1, records);
      host_ready_mode = READY_NEVER;
      fork
        run_frames("ring_reuse", records, 0, 400000.0);
        begin
          wait_backed_up("ring_reuse", 8000.0, 200000.0);
          host_ready_mode = READY_RANDOM;
          host_ready_percent = 90;
        end
      join
      if (model.drop_range != 0 || model.drop_full != 0) fail("ring_reuse: the stimulus has drops in the model");
      check_status("ring_reuse", 0, STATUS_LINK_OVERFLOW | STATUS_FRAMING_ERROR);
      finish_run();
    end
  end

  // a link-only reset with the end-of-frame record still in the link FIFO, then a new frame
  initial begin
    bit [31:0] records[$];
    bit [31:0] following[$];
    bit [63:0] expected[$];
    bit fell;
    real limit;
    int start_count;
    int position;
    wait (bench_ready);
    if (test_name == "link_flush") begin
      watchdog_ns = 1500000.0;
      setup(14, 0);

      // dense first windows fill the host side, then bin 44 stalls its writer with the rest behind it
      stim.clear();
      stim.add_pair_columns(cal, 0, 3, 15, 1, 1, 0);
      for (int k = 0; k < 7; k++) stim.add_pair(cal, 1, 44, 44, V_BASE + V_STEP * k);
      stim.frame_records(0, 44, ORDER_LEFT_FIRST, 1, 1, records);
      host_ready_mode = READY_NEVER;
      send_records(records, 0);
      wait_link_sent(100000.0);
      #(3000ns);
      if (board.size() != 0) fail("link_flush: points came out with host_ready low");
      host_stability_check = 0;
      write_control(CONTROL_RUN | CONTROL_LINK_RESET);
      note("link_flush: CONTROL.LINK_RESET with the end-of-frame record in the link FIFO");
      begin_reset_window();
      #(1000ns);
      expect_quiet = 0;
      write_control(CONTROL_RUN);
      limit = now_ns() + 5000.0;
      fell = 0;
      while (!fell && now_ns() < limit) begin
        @(negedge link_clk);
        if (link_hold === 1'b0) fell = 1;
      end
      if (!fell) fail("link_flush: link_hold did not fall after the link reset");
      host_stability_check = 1;

      // no frame-start record: only the flush can have ended the old frame
      stim.clear();
      stim.add_pair_columns(cal, 10, 20, 4, 1, 1, 0);
      stim.frame_records(10, 20, ORDER_MIXED, 0, 1, following);
      model.predict(following, cal, expected);
      start_count = board.size();
      send_records(following, 0);
      host_ready_mode = READY_RANDOM;
      host_ready_percent = 70;
      limit = now_ns() + 300000.0;
      while (now_ns() < limit && board.count_inside(start_count, 10, 40) < expected.size()) @(negedge host_clk);
      wait_quiet(3000.0, 100000.0);
      position = board.skip_outside(start_count, 10, 40);
      note($sformatf("link_flush: %0d points of the flushed frame drained", position - start_count));
      board.compare("link_flush, frame after the link reset", expected, position, 1);
      check_status("link_flush", 0, STATUS_LINK_OVERFLOW);
      finish_run();
    end
  end

  // grid words as the chip should hold them, by register address
  bit [31:0] grid_expected[int];

  function automatic int grid_address(int camera, int i, int j);
    return (camera == LEFT ? ADDR_GRID_LEFT : ADDR_GRID_RIGHT) + 32 * j + i;
  endfunction

  function automatic void pattern_words(int address, int count, int salt, ref bit [31:0] words[$]);
    words.delete();
    for (int k = 0; k < count; k++) words.push_back(32'(32'h9E37_79B9 * (address + k + 1)) ^ 32'(32'h0101_0101 * (salt + 1)));
  endfunction

  task automatic grid_write(input int address, input bit [31:0] words[$]);
    spi_write(address, words);
    foreach (words[k]) grid_expected[address + k] = words[k];
  endtask

  function automatic void remember_loaded(int camera, int i_first, int i_last, int j_first, int j_last);
    for (int j = j_first; j <= j_last; j++)
      for (int i = i_first; i <= i_last; i++) grid_expected[grid_address(camera, i, j)] = model.node_word(camera, i, j);
  endfunction

  // one line for each transfer, on its first wrong word
  task automatic grid_check(input string what, input int address, input int count);
    bit [31:0] words[$];
    int first_wrong;
    int wrong;
    spi_read(address, count, words);
    first_wrong = -1;
    wrong = 0;
    for (int k = 0; k < count; k++) begin
      if (!grid_expected.exists(address + k)) fail($sformatf("%s: the bench reads grid word 0x%04h, never written", what, address + k));
      else if (words[k] !== grid_expected[address + k]) begin
        if (first_wrong < 0) first_wrong = k;
        wrong++;
      end
    end
    if (wrong > 0)
      fail($sformatf("%s: grid word 0x%04h reads 0x%08h, expected 0x%08h (%0d of %0d words wrong)", what, address + first_wrong,
                     words[first_wrong], grid_expected[address + first_wrong], wrong, count));
  endtask

  // grid reads with RUN at 1, idle and under full-rate traffic, and grid writes during the soft resets
  initial begin
    bit [31:0] records[$];
    bit [63:0] expected[$];
    bit [31:0] words[$];
    int soft_resets[3];
    int run_address[$];
    int run_length[$];
    int left_address;
    int right_address;
    int refused_address;
    int columns;
    int round;
    int reads_in_traffic;
    bit streaming;
    string what;
    wait (bench_ready);
    if (test_name == "grid_access") begin
      watchdog_ns = 2000000.0;

      // a grid write to each grid with RUN at 0 during each soft reset
      soft_resets = '{CONTROL_CORE_RESET, CONTROL_LINK_RESET, CONTROL_CORE_RESET | CONTROL_LINK_RESET};
      foreach (soft_resets[k]) begin
        what = $sformatf("grid_access, CONTROL 0x%02h", soft_resets[k]);
        left_address = grid_address(LEFT, 4 + 5 * k, 9 + k);
        right_address = grid_address(RIGHT, 11 + 3 * k, 17 + k);
        write_control(soft_resets[k]);
        pattern_words(left_address, 3, k, words);
        grid_write(left_address, words);
        pattern_words(right_address, 2, k, words);
        grid_write(right_address, words);
        check_status({what, ", grid writes during the reset"}, STATUS_CAL_INVALID | STATUS_PIPELINE_IDLE, 'h7f);
        grid_check({what, ", during the reset"}, left_address, 3);
        grid_check({what, ", during the reset"}, right_address, 2);
        write_control(0);
        grid_check({what, ", after CONTROL = 0"}, left_address, 3);
        grid_check({what, ", after CONTROL = 0"}, right_address, 2);
        spi_write1(ADDR_STATUS, STATUS_GRID_WRITE_REFUSED);
      end

      // the failing word, runs over all four banks of each grid, and both ends of both grids
      words.delete();
      words.push_back('h1234_5678);
      grid_write(ADDR_GRID_LEFT + 'h42, words);
      run_address = '{ADDR_GRID_LEFT + 'h42, grid_address(LEFT, 10, 20), grid_address(LEFT, 10, 21), 'h03FE,
                      grid_address(RIGHT, 7, 5), grid_address(RIGHT, 7, 6), 'h07FC, ADDR_GRID_LEFT};
      run_length = '{1, 4, 4, 2, 3, 3, 4, 2};
      for (int k = 1; k < run_address.size(); k++) begin
        pattern_words(run_address[k], run_length[k], 7, words);
        grid_write(run_address[k], words);
      end
      pattern_words(ADDR_GRID_RIGHT, 2, 8, words);
      grid_write(ADDR_GRID_RIGHT, words);
      base_calibration(14);
      write_calibration(cal);
      start_running();
      wait_hold(0, 5000.0);
      expect_register(ADDR_CONTROL, CONTROL_RUN, "CONTROL before the grid reads");
      foreach (run_address[k]) grid_check("grid_access, RUN 1 with the link idle", run_address[k], run_length[k]);
      grid_check("grid_access, RUN 1 with the link idle, across the end of GRID_LEFT", 'h03FE, 4);

      // full-rate frame with grid reads and refused grid writes on nodes that it uses
      write_control(0);
      wait_pipeline_idle(20000.0);
      stim.define_grid(LEFT, 0, 32'h1111, 4, 0, 32'h2222, 24);
      stim.define_grid(RIGHT, 0, 32'h1111, 4, 0, 32'h3333, 24);
      load_grid(LEFT, 0, 4, 0, 2);
      load_grid(RIGHT, 0, 4, 0, 2);
      remember_loaded(LEFT, 0, 4, 0, 2);
      remember_loaded(RIGHT, 0, 4, 0, 2);
      write_control(CONTROL_RUN);
      wait_hold(0, 5000.0);
      for (int j = 0; j < 3; j++) begin
        run_address.push_back(grid_address(LEFT, 0, j));
        run_length.push_back(5);
        run_address.push_back(grid_address(RIGHT, 0, j));
        run_length.push_back(5);
      end
      columns = 200;
      stim.clear();
      stim.add_pair_columns(cal, 0, columns - 1, 15, 1, 1, 0);
      stim.frame_records(0, columns - 1, ORDER_MIXED, 1, 1, records);
      model.predict(records, cal, expected);
      note($sformatf("grid_access: %0d records, %0d points expected", records.size(), expected.size()));
      host_ready_mode = READY_ALWAYS;
      streaming = 1;
      reads_in_traffic = 0;
      fork
        begin
          send_records(records, 0);
          wait_link_sent(400000.0);
          streaming = 0;
        end
        begin
          round = 0;
          while (streaming) begin
            if (round == 3 || round == 8) begin
              refused_address = round == 3 ? grid_address(LEFT, 1, 1) : grid_address(RIGHT, 2, 1);
              spi_write1(refused_address, ~grid_expected[refused_address]);
              check_status($sformatf("grid_access, grid write to 0x%04h with RUN 1 while records stream", refused_address),
                           STATUS_GRID_WRITE_REFUSED, STATUS_GRID_WRITE_REFUSED);
              spi_write1(ADDR_STATUS, STATUS_GRID_WRITE_REFUSED);
              grid_check("grid_access, after a refused write while records stream", refused_address, 1);
            end else grid_check("grid_access, RUN 1 while records stream", run_address[round % run_address.size()],
                                run_length[round % run_address.size()]);
            if (streaming) reads_in_traffic++;
            round++;
          end
        end
      join
      note($sformatf("grid_access: %0d grid transfers ended while records were still queued", reads_in_traffic));
      if (reads_in_traffic < 8) fail("grid_access: the frame is too short for the grid reads");
      wait_points(expected.size(), 200000.0);
      wait_quiet(2000.0, 20000.0);
      board.compare("grid_access, frame under grid reads and refused grid writes", expected, 0, 1);
      check_counters("grid_access", expected.size());

      // reads with RUN at 1 during a core reset, and with RUN back at 0
      write_control(CONTROL_RUN | CONTROL_CORE_RESET);
      grid_check("grid_access, RUN 1 during CORE_RESET", grid_address(LEFT, 0, 1), 5);
      grid_check("grid_access, RUN 1 during CORE_RESET", grid_address(RIGHT, 7, 5), 3);
      write_control(CONTROL_RUN);
      write_control(0);
      grid_check("grid_access, RUN 0 after the traffic", 'h03FE, 4);
      check_status("grid_access", 0, STATUS_LINK_OVERFLOW | STATUS_FRAMING_ERROR | STATUS_GRID_WRITE_REFUSED);
      finish_run();
    end
  end

  real bist_request_ns = 0.0;

  // MBIST_START with the pipeline stopped, then MBIST_STATUS scans until busy reads 1
  task automatic bist_start_until_busy(input string what);
    logic [127:0] value;
    real limit;
    wait_pipeline_idle(20000.0);
    bist_start();
    bist_request_ns = now_ns();
    limit = now_ns() + 20000.0;
    jtag_shift_ir(IR_MBIST_STATUS);
    jtag_shift_dr(16, 0, value);
    while (!value[0] && !value[2] && now_ns() < limit) jtag_shift_dr(16, 0, value);
    if (!value[0]) fail($sformatf("%s: MBIST_STATUS %b, busy never read 1", what, value[15:0]));
  endtask

  // busy rises after the request and done 2566 cycles after busy, so a reset before then stops the run
  function automatic void check_inside_run(string what);
    real elapsed;
    elapsed = now_ns() - bist_request_ns;
    note($sformatf("%s: rst_n low %0.0f ns after the request", what, elapsed));
    if (elapsed >= 2566 * core_period_ns) fail($sformatf("%s: rst_n falls %0.0f ns after the request, maybe after the run", what, elapsed));
  endfunction

  // a stopped run reads busy 0 and done 0, so every status and result bit reads 0
  task automatic check_stopped_run(input string what);
    bit [15:0] status;
    logic [107:0] result;
    bist_status(status);
    if (status !== 0) fail($sformatf("%s: MBIST_STATUS %b after rst_n, expected all 0", what, status));
    bist_result(result);
    if (result !== 0) fail($sformatf("%s: MBIST_RESULT %h after rst_n, expected 0", what, result));
    check_status(what, STATUS_CAL_INVALID | STATUS_PIPELINE_IDLE, 'h7f);
  endtask

  // rst_n during a BIST run at several moments and clock phases, core_clk running or still
  initial begin
    bit [31:0] records[$];
    bit [15:0] status;
    real delay_ns[7] = '{0.0, 700.0, 2900.0, 6100.0, 9800.0, 13300.0, 15700.0};
    real fall_phase[7] = '{0.5, 0.13, 0.37, 0.62, 0.81, 0.25, 0.94};
    real rise_phase[7] = '{0.5, 0.71, 0.06, 0.33, 0.88, 0.45, 0.2};
    int low_cycles[7] = '{4, 2, 16, 3, 40, 7, 266};
    string what;
    wait (bench_ready);
    if (test_name == "bist_reset") begin
      watchdog_ns = 2000000.0;
      expect_quiet = 1;
      foreach (delay_ns[k]) begin
        what = $sformatf("bist_reset, rst_n %0.0f ns after busy at %0.2f of the period", delay_ns[k], fall_phase[k]);
        bist_start_until_busy(what);
        #(delay_ns[k] * 1ns);
        @(posedge core_clk);
        #(fall_phase[k] * core_period_ns * 1ns);
        rst_n = 0;
        expect_irq_low = 1;
        check_inside_run(what);
        repeat (low_cycles[k]) @(posedge core_clk);
        #(rise_phase[k] * core_period_ns * 1ns);
        rst_n = 1;
        expect_irq_low = 0;
        repeat (12) @(negedge core_clk);
        check_stopped_run(what);
      end

      // core_clk still from before rst_n falls, restarted with rst_n low
      what = "bist_reset, core_clk stopped with rst_n low";
      bist_start_until_busy(what);
      #(4300ns);
      @(posedge core_clk);
      #(0.3 * core_period_ns * 1ns);
      rst_n = 0;
      core_clock_stopped = 1;
      expect_irq_low = 1;
      check_inside_run(what);
      #(2000ns);
      core_clock_stopped = 0;
      repeat (5) @(posedge core_clk);
      #(0.55 * core_period_ns * 1ns);
      rst_n = 1;
      expect_irq_low = 0;
      repeat (12) @(negedge core_clk);
      check_stopped_run(what);

      // rst_n falls and rises while core_clk is still
      what = "bist_reset, rst_n pulse with core_clk stopped";
      bist_start_until_busy(what);
      #(11200ns);
      @(posedge core_clk);
      #(0.7 * core_period_ns * 1ns);
      core_clock_stopped = 1;
      rst_n = 0;
      expect_irq_low = 1;
      check_inside_run(what);
      #(1500ns);
      rst_n = 1;
      expect_irq_low = 0;
      #(1500ns);
      core_clock_stopped = 0;
      repeat (12) @(negedge core_clk);
      check_stopped_run(what);

      // a whole run, then calibration and traffic
      wait_pipeline_idle(20000.0);
      bist_start();
      bist_wait_done(300000.0, status);
      check_bist_pass("bist_reset, a whole run after the stopped ones", status);
      expect_quiet = 0;
      setup(5, 2);
      stim.clear();
      stim.add_pair_columns(cal, 0, 29, 5, 1, 1, 0);
      stim.frame_records(0, 29, ORDER_MIXED, 1, 1, records);
      host_ready_mode = READY_RANDOM;
      host_ready_percent = 60;
      run_frames("bist_reset, traffic after the stopped runs", records, 0, 200000.0);
      finish_run();
    end
  end

  // the host FIFO's 16 points, the transmitter's point and a partly sent one
  localparam int LOST_AT_LINK_RESET = 18;

  // LINK_RESET in a frame that the host port backs up: every point still in the core leaves after the release
  initial begin
    bit [31:0] records[$];
    bit [31:0] taken[$];
    bit [63:0] expected[$];
    bit [31:0] counters[$];
    int start_count;
    int reset_count;
    int sent_before;
    int sent;
    int reset_after_ns;
    int hold_ns;
    int points_before;
    int points_after;
    int left_taken;
    int lowest;
    int candidates;
    bit prefix_ok;
    bit suffix_ok;
    bit found;
    int best_score;
    string what;
    string verdict;
    string prefix_text;
    string suffix_text;
    wait (bench_ready);
    if (test_name == "link_reset_points") begin
      watchdog_ns = 4000000.0;

      // exact grids, u = 32 c + 16 and v = r, with every left peak matched
      cal = new();
      cal.d = 1;
      cal.plane_enable = 1;
      cal.tolerance = 'hffff;
      cal.disp_min = -32768;
      cal.disp_max = 32767;
      cal.cx = 2048;
      cal.cy = 2048;
      cal.kz = 'h300000;
      cal.shift = 11;
      for (int camera = 0; camera < 2; camera++)
        for (int i = 0; i < 6; i++)
          for (int j = 0; j < 3; j++) model.set_node(camera, i, j, 2048 * i + 16, 2048 * j);
      load_grid(LEFT, 0, 5, 0, 2);
      load_grid(RIGHT, 0, 5, 0, 2);
      write_calibration(cal);
      start_running();
      wait_hold(0, 5000.0);
      host_ready_mode = READY_RANDOM;
      host_ready_percent = 50;

      for (int trial = 0; trial < 8; trial++) begin
        stim.clear();
        for (int column = 5; column < 300; column++)
          for (int k = 0; k < 8; k++) begin
            stim.add_peak(LEFT, column, stim.random_range(0, 4095));
            stim.add_peak(RIGHT, column, stim.random_range(0, 4095));
          end
        records.delete();
        stim.frame_records(5, 299, ORDER_MIXED, 1, 1, records);
        reset_after_ns = stim.random_range(20000, 60000);
        hold_ns = stim.random_range(1000, 80000);
        host_seed = stim.random_range(1, 1 << 30);
        what = $sformatf("link_reset_points, reset %0d (%0d us in, held %0d us)", trial, reset_after_ns / 1000, hold_ns / 1000);
        clear_counters();
        start_count = board.size();
        sent_before = link_records_sent;
        send_records(records, 0);
        #(reset_after_ns * 1ns);

        // the fpga stops once LINK_RESET is in, and sends nothing after the release
        host_stability_check = 0;
        write_control(CONTROL_RUN | CONTROL_LINK_RESET);
        link_beats.delete();
        begin_reset_window();
        reset_count = board.size();
        sent = link_records_sent - sent_before;
        #(hold_ns * 1ns);
        release_soft_reset(what, 0);
        wait_quiet(5000.0, 400000.0);
        spi_read(ADDR_DROP_FULL, 4, counters);
        model.clear_counters();
        if (counters[0] != 0 || counters[1] != 0) fail($sformatf("%s: DROP_FULL %0d, DROP_RANGE %0d", what, counters[0], counters[1]));

        // The core keeps a prefix of the records sent, and LEFT_PEAKS tells its left peaks. Every prefix
        // that fits is tried, ended as by an end-of-frame record.
        points_before = reset_count - start_count;
        points_after = board.size() - reset_count;
        lowest = sent > 64 ? sent - 64 : 1;
        left_taken = 0;
        for (int n = 0; n < lowest; n++) if (record_kind(records[n]) == KIND_PEAK && record_camera(records[n]) == LEFT) left_taken++;
        found = 0;
        candidates = 0;
        best_score = -1;
        verdict = "";
        for (int n = lowest; n <= sent && !found; n++) begin
          if (n > lowest && record_kind(records[n - 1]) == KIND_PEAK && record_camera(records[n - 1]) == LEFT) left_taken++;
          if (left_taken != counters[2]) continue;
          candidates++;
          taken = records[0:n - 1];
          taken.push_back(record_word(KIND_END, LEFT, 0, 0));
          model.clear_frame();
          model.frame_open = 0;
          expected.delete();
          model.predict(taken, cal, expected);
          prefix_ok = points_before <= expected.size();
          for (int k = 0; prefix_ok && k < points_before; k++) if (board.observed[start_count + k] !== expected[k]) prefix_ok = 0;
          suffix_ok = points_before + points_after <= expected.size();
          for (int k = 0; suffix_ok && k < points_after; k++)
            if (board.observed[reset_count + k] !== expected[expected.size() - points_after + k]) suffix_ok = 0;
          if (prefix_ok && suffix_ok && counters[3] == expected.size()) begin
            if (expected.size() - points_before - points_after > LOST_AT_LINK_RESET)
              fail($sformatf("%s: %0d points lost at the reset, more than the host port holds", what,
                             expected.size() - points_before - points_after));
            found = 1;
            note($sformatf("%s: %0d of %0d records sent taken, %0d points, %0d before the reset, %0d lost in the host port, %0d after the release",
                           what, n, sent, expected.size(), points_before, expected.size() - points_before - points_after, points_after));
          end else if (int'(prefix_ok) + int'(suffix_ok) + int'(counters[3] == expected.size()) > best_score) begin
            best_score = int'(prefix_ok) + int'(suffix_ok) + int'(counters[3] == expected.size());
            prefix_text = prefix_ok ? "lead it" : "differ from its first ones";
            suffix_text = suffix_ok ? "end it" : "differ from its last ones";
            verdict = $sformatf("with %0d records taken the frame has %0d points and POINTS reads %0d, the %0d points before the reset %s, the %0d after the release %s",
                                n, expected.size(), counters[3], points_before, prefix_text, points_after, suffix_text);
          end
        end
        if (candidates == 0) fail($sformatf("%s: no prefix of the %0d records sent has LEFT_PEAKS %0d left peaks", what, sent, counters[2]));
        else if (!found) fail({what, ": ", verdict});
      end
      model.clear_frame();
      model.frame_open = 0;
      check_status("link_reset_points", 0, STATUS_LINK_OVERFLOW | STATUS_FRAMING_ERROR | STATUS_GRID_WRITE_REFUSED);
      finish_run();
    end
  end

endmodule

`include "timing_exception_checks.svh"
