`timescale 1ns / 1ps

module loc_gate_pattern_tb;

  localparam int CHAINS = 8;
  localparam int MAX_FLOPS = 16384;
  localparam int MAX_PATTERNS = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real AT_SPEED_PERIOD = 7.518;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] link_data = 16'h0000;

  wire        link_hold;
  wire        host_clk;
  wire [15:0] host_data;
  wire        host_valid;
  wire        host_last;
  wire        spi_miso;
  wire        jtag_tdo;
  wire        irq;

  // tester side: scan pads in test mode, functional inputs held, TAP held in reset, SPI idle
  stereo_chip dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .link_clk    (link_clk),
    .link_data   (link_data),
    .link_valid  (1'b0),
    .link_first  (1'b0),
    .link_hold   (link_hold),
    .host_clk    (host_clk),
    .host_data   (host_data),
    .host_valid  (host_valid),
    .host_last   (host_last),
    .host_ready  (1'b1),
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

  // GATES clock gates with gate_enable and gate_test, GATED registers behind
  // them with gated_q and gated_d, and describe_gated, which gives each
  // register its place in the chains, its gate and its name
  `include "loc_gate_pattern_gated.svh"

  int lengths [CHAINS];
  int offsets [CHAINS];
  int longest;
  int flop_count;
  int seed;
  logic load_state [MAX_PATTERNS * MAX_FLOPS];
  logic unload_state [MAX_FLOPS];
  logic enable_at_capture [GATES];
  logic test_at_capture [GATES];
  logic q_at_capture [GATED];
  logic d_at_capture [GATED];
  int total_held;
  int total_loaded;
  int total_errors;
  string held_example;
  string loaded_example;

  // bit n of a load goes in before rising edge n, and scan_en falls with the
  // last load bit, one shift cycle before the last shift pulse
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

  // launch and capture on core_clk alone, the gates' enables and the
  // registers' Q and D read just before the capture edge
  task automatic at_speed();
    #(SHIFT_PERIOD / 2);
    core_clk = 1'b1;
    #(AT_SPEED_PERIOD / 2);
    core_clk = 1'b0;
    #(AT_SPEED_PERIOD / 2 - 0.5);

    for (int g = 0; g < GATES; g++) begin
      enable_at_capture[g] = gate_enable[g];
      test_at_capture[g] = gate_test[g];
    end
    for (int r = 0; r < GATED; r++) begin
      q_at_capture[r] = gated_q[r];
      d_at_capture[r] = gated_d[r];
    end

    #0.5;
    core_clk = 1'b1;
    #(AT_SPEED_PERIOD / 2);
    core_clk = 1'b0;
    #(AT_SPEED_PERIOD / 2);
    scan_en = 1'b1;
    #(SHIFT_PERIOD - 2.0 * AT_SPEED_PERIOD);
  endtask

  // Icarus takes a concatenation of automatic variables as unknown in $isunknown
  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // a register with its enable low must unload its Q, and one with its
  // enable high its D, and only a register whose D differs from its Q tells
  // the two apart
  task automatic compare(input int pattern);
    int enabled;
    int tested;
    int held;
    int loaded;
    int unchanged;
    int masked;
    int errors;
    enabled = 0;
    tested = 0;
    held = 0;
    loaded = 0;
    unchanged = 0;
    masked = 0;
    errors = 0;

    for (int g = 0; g < GATES; g++) begin
      if (enable_at_capture[g] === 1'b1) enabled++;
      if (test_at_capture[g] !== 1'b0) tested++;
    end

    for (int r = 0; r < GATED; r++) begin
      logic enable;
      logic q;
      logic d;
      logic expected;
      logic unloaded;
      enable = enable_at_capture[gated_gate[r]];
      q = q_at_capture[r];
      d = d_at_capture[r];
      unloaded = unload_state[gated_flop[r]];
      if (!known(enable) || !known(q) || !known(d)) begin
        masked++;
        continue;
      end

      expected = enable ? d : q;
      if (unloaded !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("LOC_GATE mismatch pattern %0d %s: enable %b, Q %b, D %b, unloaded %b, expected %b", pattern,
                   gated_name[r], enable, q, d, unloaded, expected);
        end
      end else if (d === q) begin
        unchanged++;
      end else if (enable) begin
        loaded++;
        if (loaded_example == "") begin
          loaded_example = $sformatf("%s took D %b over Q %b with its enable high (pattern %0d)", gated_name[r], d, q,
                                     pattern);
        end
      end else begin
        held++;
        if (held_example == "") begin
          held_example = $sformatf("%s kept Q %b against D %b with its enable low (pattern %0d)", gated_name[r], q, d,
                                   pattern);
        end
      end
    end

    $display("LOC_GATE pattern %0d: %0d of %0d gates enabled and %0d with the test input not low at capture, %0d registers held, %0d loaded, %0d with D equal to Q, %0d masked, %0d mismatches",
             pattern, enabled, GATES, tested, held, loaded, unchanged, masked, errors);
    total_held += held;
    total_loaded += loaded;
    total_errors += errors;
  endtask

  initial begin
    int pattern_count;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("patterns=%d", pattern_count) || pattern_count < 1 || pattern_count > MAX_PATTERNS) begin
      $display("LOC_GATE FAIL, +patterns must be 1 to %0d", MAX_PATTERNS);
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
        $display("LOC_GATE FAIL, no length given for chain %0d", k);
        $finish;
      end
      lengths[k] = length;
      offsets[k] = flop_count;
      flop_count += lengths[k];
      if (lengths[k] > longest) longest = lengths[k];
    end
    if (flop_count > MAX_FLOPS) begin
      $display("LOC_GATE FAIL, %0d flops exceed the bench's %0d", flop_count, MAX_FLOPS);
      $finish;
    end

    describe_gated();
    for (int pattern = 0; pattern < pattern_count; pattern++) begin
      for (int i = 0; i < flop_count; i++) begin
        load_state[pattern * MAX_FLOPS + i] = 1'($random(seed));
      end
    end

    total_held = 0;
    total_loaded = 0;
    total_errors = 0;
    held_example = "";
    loaded_example = "";

    // reset, then load the first pattern
    #10.0;
    rst_n = 1'b1;
    #10.0;
    shift(0, -1);

    for (int pattern = 0; pattern < pattern_count; pattern++) begin
      at_speed();
      shift(pattern + 1 < pattern_count ? pattern + 1 : -1, pattern);
      compare(pattern);
    end

    if (held_example != "") $display("LOC_GATE held %s", held_example);
    if (loaded_example != "") $display("LOC_GATE loaded %s", loaded_example);
    if (total_errors != 0) begin
      $display("LOC_GATE FAIL, %0d gated registers unloaded other than their enables allow, %0d held and %0d loaded as they should",
               total_errors, total_held, total_loaded);
    end else if (total_held == 0 || total_loaded == 0) begin
      $display("LOC_GATE FAIL, the patterns gave %0d held and %0d loaded registers whose D differs from Q, and both kinds are needed",
               total_held, total_loaded);
    end else begin
      $display("LOC_GATE PASS, %0d patterns, %0d gated registers held with the enable low and %0d loaded with it high",
               pattern_count, total_held, total_loaded);
    end
    $finish;
  end

endmodule
