=============
Design review
=============

The plan was reviewed before any design work. Concrete cases were worked through it and its
budgets recomputed, and each fault below was shown by a failing case. Every fault was fixed in the specification, unless the fix column gives the reason for none,
and no target was relaxed. The last column names the testbench run (``test=NAME``) or the layout
result that covers it.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Ring wrap. With ``host_ready`` low for 15 us the matcher stops, but bins are still released
       and filed. After 21 columns a writer reuses the slot of a bin that was never loaded. At
       D = 15 a peak filed 15 columns ahead reaches the slot of a bin released 9 cycles earlier,
       before the loader can read it.
     - high
     - A writer stalls while its target slot holds an unread bin, which backs up to
       ``link_hold``. D is limited to 14.
     - ``test=backpressure``: no peak lost and ``link_hold`` rises. ``test=displacement``: D = 14
       with peaks moved 14 columns both ways.
   * - 2
     - Column close per camera. A column closed only on that camera's next record. With one
       camera dark for 40 columns the other filled the ring and its writer stalled, while the
       record that would release the dark camera's bins waited behind it in the shared link FIFO.
       The last columns of a frame were never released.
     - high
     - The FPGA interleaves columns across both cameras, any record of a later column closes the
       earlier columns for both, and an end-of-frame record closes the rest.
     - ``test=occlusion``: one camera dark for 40 columns in mid-frame. ``test=workload``: every
       frame's last columns are matched after its end-of-frame record.
   * - 3
     - Early release. Left bin e was released once column e + D closed, but its window also needs
       right bin e + 1, which can still take a peak of column e + 1 + D. That peak was never
       tested.
     - medium
     - Bin e is released once column e + 1 + D is closed.
     - ``test=displacement``: a right peak of column e + 1 + D in bin e + 1 matches a left peak
       of bin e.
   * - 4
     - Throughput figure. With the link saturated, left peaks arrive every 5.32 core cycles, so
       the figure measured the link's own rate and any drain latency failed it.
     - medium
     - The full-rate workload must run with ``link_hold`` never asserted and nothing dropped. A
       separate run of 16 left and 4 right peaks a column, with ``link_hold`` honoured, measures
       core cycles per left peak in the steady state against 5.32.
     - ``test=workload`` (no hold, no drop) and ``test=throughput`` (the figure).
   * - 5
     - SPI read timing. With MISO shifted on the falling edge through the synchronizers, at
       ``core_clk`` / 8 it reached the pin about 27 ns after the fall, which left 2 to 3 ns of the
       30 ns half period for the board and the host.
     - medium
     - MISO changes just after the detected rising edge, so it has a whole SCLK period.
     - ``test=spi_jtag``: read-back at ``core_clk`` / 8 with the host sampling on the rising
       edge. The ``spi_miso`` bound in ``func`` timing.
   * - 6
     - Scan enable back to shift. With the pad only retimed, the first unload pulse still saw the
       value sampled at capture, 0, so it captured again and overwrote every at-speed response.
       Raising the pad between launch and capture leaves 7.5 ns against a 16 ns pad budget.
     - high
     - The pad ORed with the retiming register drives the tree, so scan enable rises at once and
       only its fall is retimed. The fall is timed at 133 MHz to the launch edge in ``loc``.
     - ``loc`` mode timing report of the retimed fall. A launch-off-capture pattern in the
       netlist scan simulation.
   * - 7
     - One-domain reset. A core-only reset cleared the host FIFO's write pointer while its read
       pointer stayed at 19, so the link side saw 13 entries and sent 52 stale words. A link-only
       reset did the same to the link FIFO.
     - high
     - A reset of either domain resets both sides of both FIFOs through their own synchronizers,
       flushes them, drops a partly sent point, and holds ``link_hold`` high and ``host_valid`` low
       until both sides are released.
     - ``test=resets``: each reset alone in mid-traffic, and an access in the first cycle after
       each reset ends.
   * - 8
     - BIST during traffic. A start over the TAP raised ``A_BIST_EN`` on any cycle, against the
       datasheet's idle cycle either side. Ring writes became no-ops, March read data reached the
       rectifier as peaks, and every grid word was left at the background.
     - medium
     - A start is taken only while the pipeline is stopped with ``link_hold`` high. The collar
       idles the macro for a cycle on either side of each ``A_BIST_EN`` change. The grids and
       rings are marked invalid after a run.
     - ``test=bist``: a start during traffic is refused, and traffic after BIST and
       recalibration matches the model.
   * - 9
     - Calibration tearing. The three coefficients of a plane take about 100 left peaks to arrive
       over SPI, and the peaks in between were predicted from a mix of old and new values. The
       disparity range tore the same way.
     - medium
     - Shadow registers, copied to the working set by a commit at a boundary (refined by case 3
       of the second review).
     - ``test=calibration``: coefficients changed in mid-traffic, output matching the model
       that switches at the boundary.
   * - 10
     - Matcher area. Beside the ring pairs the centre band held 0.17 to 0.20 mm2, while the
       window, sorters, predictors, crossbar and resolver need 0.33 mm2 of cells, a density of
       166%.
     - high
     - The stacks stand on the south edge with the ring pairs on top, and the matcher is one
       region of about 0.6 x 0.9 mm north of them. Every region has a density figure.
     - First placed run: region densities, congestion map and layout picture.
   * - 11
     - Size estimate. Growth from 30,000 synthesized to 32,000 placed cells was too little. Tree
       and repair add 15 to 20% on this kit, about 1,000 macro inputs need a hold delay cell, and
       the scan-enable tree adds buffers, about 35,000 in all at ``LANES`` = 4. Tuning ``LANES``
       to 32,000 would pick 3 and lose the throughput target.
     - medium
     - ``LANES`` is chosen from 4 to 8, as the value nearest 32,000 placed cells. The floorplan
       uses about 35,000.
     - First synthesis cell count and first placed run, with ``LANES`` recorded.
   * - 12
     - TDO reading. Taking TDO's 22 ns against the falling edge one period later moves the strobe
       from the rising edge where a 1149.1 host samples, 3 ns after the launch, to 28 ns after
       it.
     - medium
     - None. Every port budget of the requirements is a delay within one period of its launching
       edge, and the rising-edge reading leaves 3 ns against the 3.7 ns that the TCK pad,
       clock-to-output and fastest output pad take at the slow corner, so no design can meet it.
       The interface specification states the reading and its reason.
     - ``jtag_tdo`` slack in every mode at the slow corner, with the rising-edge figure beside
       it. ``test=spi_jtag`` on the falling-edge TDO.
   * - 13
     - BIST read timing. The macro's Liberty has read arcs only from ``A_CLK``, so BIST reads on a
       separate ``A_BIST_CLK`` net went untimed in ``bist``.
     - medium
     - ``A_BIST_CLK`` is on the same clock net as ``A_CLK``.
     - ``bist`` mode timing report with the macro read paths to the collars timed.
       ``test=bist_fault``: an injected fault is reported with its macro and first failing
       address.

Second review
=============

The plan with the fixes above was reviewed again, and these five cases were found and closed.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Outcome
     - Covered by
   * - Ring reuse. Right bin b is read by windows b - 1 and b. Freeing its slot after its first
       read, by window b - 1, let the right writer file bin b + 32 into it before window b had
       read it.
     - high
     - A slot is free only after the last window that reads it has loaded. Both writers stall
       while their bin e >= next_window + 32, one rule for both cameras.
     - ``test=ring_reuse``
   * - Link flush. A link-only reset flushed the end-of-frame record from the link FIFO. The
       column tracker then waited for a close that never came, and the frame's last bins were
       never released.
     - high
     - The link reset gives the core a one-cycle ``link_flush``, which the column tracker takes
       as an end of frame, so every filed bin is released and matched.
     - ``test=link_flush``
   * - Calibration commit. A commit applied at a column boundary switched CX, CY, KZ and SHIFT
       while points of the previous window were still in the triangulator, so those points mixed
       two calibration sets.
     - medium
     - A pending commit holds the next window until the matcher and the triangulator are empty,
       then copies the whole set in one cycle. Every window uses one set.
     - ``test=calibration``
   * - Launch-off-capture clocks. The plan did not say which clocks pulse. Pulsing both would
       launch and capture across the asynchronous boundary between ``core_clk`` and ``link_clk``,
       whose paths are never timed at speed, so good parts would fail patterns.
     - medium
     - Each ``loc`` pattern pulses only ``core_clk`` or only ``link_clk`` for launch and capture,
       and the other clock is held still.
     - ``loc`` mode constraints and timing report, each domain timed alone.
   * - Gray pointer skew. The pointer crossings had no bound on their path delay. Bits of one
       pointer skewed by more than one source period could show the destination a code that is
       neither the old nor the new pointer, so it would read or overwrite a wrong entry.
     - medium
     - Every Gray pointer bit, in both FIFOs and both directions, is bounded by
       ``set_max_delay -ignore_clock_latency`` of the shorter period, 7.518 ns.
     - The bound in the ``func`` constraints, checked by the timing and clock-domain crossing
       reports.

Changes after RTL freeze
========================

The RTL changes made for timing closure after the freeze were read by a reviewer who had no part
in them, with the requirements, this specification and the changes alone: the crossbar's extra
register stage with the matcher realigned to it, the SPI register read in two cycles, the
scan-enable OR removed from the retiming module, and CAL_DONE ignored while BIST_BUSY is 1. The
cases worked were a window turnover right after the last group of a window's last peak,
back-to-back windows and windows of one peak, a match in the last lane group at ``LANES`` = 2, 4
and 8, a calibration commit while the pipeline drains, reset of each domain in mid-pipeline, an
SPI read of every register kind at ``spi_sclk`` = ``core_clk`` / 8, a read after a write to the same
register and during a soft reset, and a CAL_DONE write in the cycle that BIST starts or ends. The
hardware held in each of them. Two faults were found, both in the checks around it.

.. list-table::
   :header-rows: 1
   :widths: 46 10 26 18

   * - Failing case
     - Severity
     - Outcome
     - Covered by
   * - Scan-enable bench check. The bound check ``scan_enable_low`` still named the removed OR's
       output, which the simulator made an undriven wire, so the check could not fire: the bad
       cases ``retime_core_set`` and ``retime_link_set`` passed.
     - medium
     - The check forms the OR from the pad and the retiming register, and an implicit net now
       fails the bench build.
     - ``make exception-checks-bad``, seven faults, each seen to fire
   * - Throughput figure. The crossbar stage makes a window change two cycles, 82 cycles for a
       column of 16 left peaks, 5.125 per peak against the 5.32 limit, but the documents still
       gave 5.062.
     - medium
     - The documents give 5.125, with the run that measured it.
     - ``test=throughput``

The window turnover case, in which a new window taken one cycle early lets the resolver read the
next window's right peak, is also covered by a directed phase of ``test=displacement``, whose bad
case (``make window-turnover-bad``) removes the wait and fails on the last point of every window.

Clock gates' test input (release 1.1)
=====================================

The change that drives the clock gates' test input from the core domain's scan enable, with the
reset term, in place of ``test_mode`` was read by a reviewer who had no part in it, with the
requirements, this specification and the change alone. The cases worked were shift to capture and
back in ``loc``, a reset in test mode in shift and in capture, function with ``scan_en`` held low,
held high and toggling, the ``link_clk`` domain, memory BIST and SPI loading with ``scan_en`` at
either level, the gate input's constraints in ``loc`` and ``shift``, and equivalence with release
1.0 in function. Cases 1, 2, 3 and 7 were simulated at RTL and on a gate-level model of the kit's
clock gate and scan flop, and the others were read. The hardware held in each of them, and three
faults were found around it.

.. list-table::
   :header-rows: 1
   :widths: 46 10 26 18

   * - Failing case
     - Severity
     - Outcome
     - Covered by
   * - Scan enable high in function. Every gated register is a scan flop, so with ``scan_en`` high
       it takes its scan input, but the interface specification said that it loads the last SPI
       write word, and the bench expected that word after nine edges with ``scan_en`` high. That
       holds only at RTL, which has no scan path, and would fail on any netlist whose scan enable
       is not held low.
     - medium
     - The interface specification and the integration notes say that every scan flop takes its
       scan input. The bench case keeps ``scan_en`` low, since with it high a netlist's chains
       shift (a first fix that kept the high phase failed sign-off gatesim on the ECO's netlist
       in run metal-eco-1), and the gates in shift are left to the launch-off-capture simulation.
     - ``test=spi_jtag`` on RTL and in sign-off gatesim, ``make loc-gate-pattern``
   * - The link domain's retiming instance left its new scan-enable output unconnected, which
       lint reports as a missing pin.
     - low
     - The output is connected to nothing on purpose, since the link domain has no clock gate.
     - Verilator lint
   * - The clock tree hook took every load of a retiming register as a scan-enable root, so the
       RTL's own OR would have stopped the tree stage of a full rebuild of the new RTL.
     - low
     - The hook takes only the flow's gates named ``*_scan_enable_or``.
     - the tree stage of every full build of release 1.2

The reviewer also noted that the gate input's path from the core retiming register is an ordinary
``core_clk`` path in ``loc`` and ``shift``, timed at each gate's clock pin with no exception, and
that on the ECO's layout it runs through cells built while that input came from ``test_mode``.
Sign-off's ``loc`` timing of the ECO's layout covers it.

Grid access, BIST collar, triangulator and soft resets (release 1.2)
====================================================================

The changes of release 1.2 were read by a reviewer who had no part in them, with the requirements,
this specification and the changes alone: grid access with RUN at 1 and during CORE_RESET,
``A_BIST_EN`` without reset, the elastic triangulator with a clock gate for each stage, and the
soft reset masks. The cases worked were LINK_RESET with a point waiting at the output, with a match
arriving in the cycle the stall begins, with the pipeline full after a stall, with the host FIFO
full and released in mid-window; CORE_RESET around a grid access and a grid access racing peak
reads with RUN at 1; ``rst_n`` at each phase of a BIST run with ``core_clk`` running and stopped,
at power-up and in test mode; the one-cycle core reset at the end of a BIST run, the masks in
test mode, a commit and the counters' events in the cycle a soft reset is written; and the new
paths to the clock gates' enables. Most were simulated on the bench with probes, the rest read.
The hardware held in all but the first case below. The power-up case was missed there and failed
later in the gate-level simulation of the release layout (third row).

.. list-table::
   :header-rows: 1
   :widths: 46 10 26 18

   * - Failing case
     - Severity
     - Outcome
     - Covered by
   * - ``rst_n`` reaches a collar 1 ns after the BIST controller. At the first edge after the
       reset the collar's command is still an access while ``bist_active`` is already clear, so
       ``A_BIST_EN`` fell right after an access.
     - medium
     - ``A_BIST_EN`` also waits for the collar's own command to clear.
     - ``tests/cases/collar_clear_skew.sh`` (``test=bist_reset`` with the collar's clear late)
   * - A grid write whose access meets the cycle in which a BIST request is accepted is answered
       as done, not performed and not flagged in GRID_WRITE_REFUSED. It predates these changes.
     - low
     - Not mended in release 1.2, and listed in the README. The run overwrites the grids and
       sets CAL_INVALID.
     - none
   * - An event in the cycle of a write that sets a soft reset is masked and never counted, and
       the interface specification gave no outcome for that meeting.
     - low
     - The interface specification, section Shared resources, gives the outcome.
     - read only
   * - Power-up with the collar's ``A_BIST_EN`` and the wrapper's ``A_MEN`` both high, neither of
       which had a reset. The macro sees an access on the first edge, and ``A_BIST_EN`` falls
       after it.
     - medium
     - The wrapper's ``A_MEN`` register is cleared by ``rst_n``.
     - ``tests/cases/powerup_ones.sh`` (``test=bist_reset`` from every register at 1); the
       sign-off's gate-level simulation

Results on the layout
=====================

The findings whose cover needs a layout were measured on the routed and finished layout of run
eco-1, with the sign-off run's extracted parasitics, one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - No.
     - Run
     - Result
   * - 6
     - ``make loc-pattern`` on the final netlist, and ``loc`` timing of the retimed fall
     - Three patterns (two on ``core_clk``, one on ``link_clk``), 35,020 flop comparisons, no
       mismatch; with the pad's OR removed the simulation fails with 16,037. The retimed fall
       meets the launch edge with 1.41 ns of setup at the slow corner and 0.53 ns of hold at the
       fast corner. The pad's own rise misses its 7.518 ns bound in ``loc`` by 0.76 ns (listed
       in the open items).
   * - 10
     - Region densities of the placed run place-3 and the layout picture of eco-1
     - Band between the stacks 44.5%, pair channels 36.5 to 51.8%, north of the stacks 38.6%,
       matcher window 42.3%. Global and detailed routing left no overflow and no router marker.
   * - 12
     - ``jtag_tdo`` slack at the slow corner
     - +21.15 ns in each of ``func``, ``shift``, ``loc`` and ``bist`` against the strobe one
       TCK period after the falling edge. The rising-edge reading, with the strobe on the next
       rising edge, would give -3.85 ns.
   * - 13
     - ``bist`` timing of the macro read paths
     - 384 read paths from ``A_DOUT`` are timed in ``bist``, the worst with +0.53 ns of setup at
       the slow corner.
