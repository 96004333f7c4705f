`timescale 1ns / 1ps

module loc_pattern_tb;

  localparam int CHAINS = 8;
  localparam int MAX_FLOPS = 16384;
  localparam int MAX_PATTERNS = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real AT_SPEED_PERIOD = 7.518;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        reference_core_clk = 1'b0;
  logic        reference_link_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] link_data = 16'h0000;
  logic        link_valid = 1'b0;
  logic        link_first = 1'b0;
  logic        host_ready = 1'b0;

  wire        link_hold;
  wire        host_clk;
  wire [15:0] host_data;
  wire        host_valid;
  wire        host_last;
  wire        spi_miso;
  wire        jtag_tdo;
  wire        irq;

  // tester side: scan pads in test mode, TAP held in reset, SPI idle
  stereo_chip dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .link_clk    (link_clk),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .link_first  (link_first),
    .link_hold   (link_hold),
    .host_clk    (host_clk),
    .host_data   (host_data),
    .host_valid  (host_valid),
    .host_last   (host_last),
    .host_ready  (host_ready),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .jtag_tck    (1'b0),
    .jtag_tms    (1'b1),
    .jtag_tdi    (1'b0),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (1'b0),
    .irq         (irq)
  );

  // The reference copy never shifts. Its flops are written directly with
  // the load, and it sees the launch and capture pulses with scan_en low.
  stereo_chip reference (
    .core_clk    (reference_core_clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .link_clk    (reference_link_clk),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .link_first  (link_first),
    .link_hold   (),
    .host_clk    (),
    .host_data   (),
    .host_valid  (),
    .host_last   (),
    .host_ready  (host_ready),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (),
    .jtag_tck    (1'b0),
    .jtag_tms    (1'b1),
    .jtag_tdi    (1'b0),
    .jtag_tdo    (),
    .jtag_trst_n (1'b0),
    .irq         ()
  );

  int lengths [CHAINS];
  int offsets [CHAINS];
  int longest;
  int flop_count;
  int seed;
  string domains;
  string domain_file;
  logic flop_domain [MAX_FLOPS];
  logic load_state [MAX_PATTERNS * MAX_FLOPS];
  logic deposit_state [MAX_FLOPS];
  logic reference_state [MAX_FLOPS];
  logic unload_state [MAX_FLOPS];
  logic [31:0] held_inputs [MAX_PATTERNS];
  int total_compared;
  int total_masked;
  int total_errors;
  int enable_errors;

  // deposit_reference and read_reference, one line per scan flop, and the
  // scan-enable pin of one flop of each domain (core_scan_enable,
  // link_scan_enable)
  `include "loc_pattern_reference.svh"

  // Bit n of a load goes in before rising edge n, so after the last of
  // longest edges position p holds the bit applied before edge
  // longest - 1 - p. The last flop drives the scan output, read just before
  // each edge. scan_en falls with the last load bit, one shift cycle before
  // the last shift pulse.
  task automatic shift(input int next, input int unloaded);
    for (int n = 0; n < longest; n++) begin
      #5.0;
      for (int k = 0; k < CHAINS; k++) begin
        int position;
        position = longest - 1 - n;
        if (next >= 0 && position < lengths[k]) begin
          link_data[k] = load_state[next * MAX_FLOPS + offsets[k] + position];
        end else begin
          link_data[k] = 1'b0;
        end
      end
      if (next >= 0 && n == longest - 1) scan_en = 1'b0;
      #(SHIFT_PERIOD / 2 - 6.0);
      if (unloaded >= 0 && n == 0) begin
        check_enable(unloaded, 1'b0, 1'b1, "the first unload pulse");
        check_enable(unloaded, 1'b1, 1'b1, "the first unload pulse");
      end
      if (unloaded >= 0) begin
        for (int k = 0; k < CHAINS; k++) begin
          if (n < lengths[k]) unload_state[offsets[k] + lengths[k] - 1 - n] = host_data[k];
        end
      end
      #1.0;
      core_clk = 1'b1;
      link_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      core_clk = 1'b0;
      link_clk = 1'b0;
    end
  endtask

  task automatic check_enable(input int pattern, input logic domain, input logic value, input string when);
    logic seen;
    seen = domain ? link_scan_enable : core_scan_enable;
    if (seen !== value) begin
      enable_errors++;
      $display("LOC_PATTERN scan enable pattern %0d %s is %b at %s, expected %b", pattern,
               domain ? "link_clk" : "core_clk", seen, when, value);
    end
  endtask

  // Launch one shift period after the last shift edge, capture 7.518 ns
  // later, on one pad clock only. scan_en rises half a period after capture.
  task automatic at_speed(input int pattern, input logic pulsed);
    #5.0;
    link_data = held_inputs[pattern][15:0];
    link_valid = held_inputs[pattern][16];
    link_first = held_inputs[pattern][17];
    host_ready = held_inputs[pattern][18];
    for (int i = 0; i < flop_count; i++) begin
      deposit_state[i] = load_state[pattern * MAX_FLOPS + i];
    end
    deposit_reference();
    #(SHIFT_PERIOD / 2 - 5.0);

    for (int pulse = 0; pulse < 2; pulse++) begin
      check_enable(pattern, pulsed, 1'b0, pulse == 0 ? "the launch edge" : "the capture edge");
      if (pulsed) begin
        link_clk = 1'b1;
        reference_link_clk = 1'b1;
      end else begin
        core_clk = 1'b1;
        reference_core_clk = 1'b1;
      end
      #(AT_SPEED_PERIOD / 2);
      core_clk = 1'b0;
      link_clk = 1'b0;
      reference_core_clk = 1'b0;
      reference_link_clk = 1'b0;
      #(AT_SPEED_PERIOD / 2);
    end

    scan_en = 1'b1;
    read_reference();
    #(SHIFT_PERIOD - 2.0 * AT_SPEED_PERIOD);
  endtask

  // Flops of the pulsed domain must hold the reference's state, and those of
  // the held domain their load. An unknown reference value is masked.
  task automatic compare(input int pattern, input logic pulsed);
    int pulsed_compared;
    int held_compared;
    int masked;
    int changed;
    int errors;
    pulsed_compared = 0;
    held_compared = 0;
    masked = 0;
    changed = 0;
    errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      for (int p = 0; p < lengths[k]; p++) begin
        int i;
        logic loaded;
        logic expected;
        i = offsets[k] + p;
        loaded = load_state[pattern * MAX_FLOPS + i];
        if (flop_domain[i] == pulsed) begin
          expected = reference_state[i];
          if (expected !== 1'b0 && expected !== 1'b1) begin
            masked++;
            continue;
          end
          pulsed_compared++;
          if (expected !== loaded) changed++;
        end else begin
          expected = loaded;
          held_compared++;
        end
        if (unload_state[i] !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("LOC_PATTERN mismatch pattern %0d chain %0d position %0d loaded %b expected %b unloaded %b",
                     pattern, k, p, loaded, expected, unload_state[i]);
          end
        end
      end
    end
    $display("LOC_PATTERN pattern %0d %s: %0d flops compared (%0d pulsed, %0d held), %0d masked, %0d changed by capture, %0d mismatches",
             pattern, pulsed ? "link_clk" : "core_clk", pulsed_compared + held_compared, pulsed_compared,
             held_compared, masked, changed, errors);
    total_compared += pulsed_compared + held_compared;
    total_masked += masked;
    total_errors += errors;
  endtask

  initial begin
    int pattern_count;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("domains=%s", domains) || domains.len() < 1 || domains.len() > MAX_PATTERNS) begin
      $display("LOC_PATTERN FAIL, +domains must list 1 to %0d pulsed clocks (c or l)", MAX_PATTERNS);
      $finish;
    end
    pattern_count = domains.len();
    if (!$value$plusargs("domain_file=%s", domain_file)) begin
      $display("LOC_PATTERN FAIL, no +domain_file");
      $finish;
    end

    longest = 0;
    flop_count = 0;
    for (int k = 0; k < CHAINS; k++) begin
      string name;
      int length;
      name = $sformatf("length%0d=%%d", k);
      length = 0;
      if (!$value$plusargs(name, length) || length < 1) begin
        $display("LOC_PATTERN FAIL, no length given for chain %0d", k);
        $finish;
      end
      lengths[k] = length;
      offsets[k] = flop_count;
      flop_count += lengths[k];
      if (lengths[k] > longest) longest = lengths[k];
    end
    if (flop_count > MAX_FLOPS) begin
      $display("LOC_PATTERN FAIL, %0d flops exceed the bench's %0d", flop_count, MAX_FLOPS);
      $finish;
    end
    $readmemb(domain_file, flop_domain, 0, flop_count - 1);

    // random loads and held functional inputs
    for (int pattern = 0; pattern < pattern_count; pattern++) begin
      for (int i = 0; i < flop_count; i++) begin
        load_state[pattern * MAX_FLOPS + i] = 1'($random(seed));
      end
      held_inputs[pattern] = $random(seed);
    end

    total_compared = 0;
    total_masked = 0;
    total_errors = 0;
    enable_errors = 0;

    // reset both copies, then load the first pattern
    #10.0;
    rst_n = 1'b1;
    #10.0;
    shift(0, -1);

    for (int pattern = 0; pattern < pattern_count; pattern++) begin
      logic pulsed;
      pulsed = (domains[pattern] == "l");
      at_speed(pattern, pulsed);
      shift(pattern + 1 < pattern_count ? pattern + 1 : -1, pattern);
      compare(pattern, pulsed);
    end

    if (total_errors == 0 && enable_errors == 0) begin
      $display("LOC_PATTERN PASS, %0d patterns, %0d flops compared, %0d masked", pattern_count, total_compared,
               total_masked);
    end else begin
      $display("LOC_PATTERN FAIL, %0d mismatches in %0d flops compared, %0d masked, %0d scan-enable errors",
               total_errors, total_compared, total_masked, enable_errors);
    end
    $finish;
  end

endmodule
