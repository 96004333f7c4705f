=========================
Stereo chip specification
=========================

The stereo chip sits on the board of a handheld laser-cross scanner, between the camera FPGA and
the host processor. The FPGA finds the laser peak in every sensor column of two vertically offset
cameras and sends one 32-bit record per peak. The chip rectifies each peak into epipolar
coordinates, files it into a ring of bins for its camera, pairs each left-camera peak with a
right-camera peak on the same epipolar column by testing up to 16 calibrated laser planes, keeps
the pairs in order along the column, and returns X, Y and Z of every pair to the host as four
16-bit words.

The chip is one flat level, ``stereo_chip``, with its 72-pad ring in IHP SG13G2. The core logic
is ``stereo_core``. The core runs at 133 MHz (``core_clk``, 7.518 ns) and holds twelve 256 x 32
SRAM macros. Calibration loads over SPI, and memory BIST runs over a JTAG TAP. Everything seen at
the pins and in the registers is specified in the interface specification. The outcome of the
plan review is kept in the design review.


Data flow
=========

Records arrive on the link port on ``link_clk``, two 16-bit beats each, and cross into the core
through a 16-deep asynchronous FIFO. The rectifier takes one record a cycle, reads the four grid
nodes around the peak in one cycle and interpolates. The column tracker closes columns and
releases bins, and a bin writer per camera files each peak into its ring. The window loader reads
each released bin into a sorted window of right peaks and a sorted queue of left peaks. For every
left peak the sheet predictors predict its right position on each laser plane, the match crossbar
tests every prediction against every window entry, and the order resolver picks the match. The
triangulator turns the match into a point and writes it into a second 16-deep asynchronous FIFO,
from which the host transmitter sends it on ``link_clk``.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Clock
     - Function
   * - ``link_receiver``
     - link
     - Registers the link pads, assembles records from beats, writes the link FIFO and drives
       ``link_hold``.
   * - ``rectifier``
     - core
     - One record a cycle for both cameras. Reads the four nodes of a grid cell from four banks
       in one cycle and interpolates u and v with two lerps in each axis, pipelined for 7.5 ns.
   * - ``column_tracker``
     - core
     - Computes the bin, checks the column range, closes columns, ends frames and exports the
       release limit.
   * - ``bin_writer`` (two)
     - core
     - Files peaks into its camera's ring of 32 bins by 16 slots (two macros, even and odd bins),
       counts full-bin drops and stalls while its target slot is still live.
   * - ``window_loader`` and ``left_sorter``
     - core
     - Load right bins e and e + 1 (32 peaks) into a window sorted by v, and left bin e (16 peaks)
       into a sorted queue, one insertion a cycle each. Both are double-buffered.
   * - ``sheet_predictor`` (``LANES``)
     - core
     - Each lane predicts the right position of one laser plane a cycle from that plane's three
       coefficients.
   * - ``match_crossbar``
     - core
     - Broadcasts the 32 window entries to every lane, tests range and tolerance, and registers a
       32-bit candidate vector per lane.
   * - ``order_resolver``
     - core
     - Keeps matches monotone along the column with a floor and a best candidate.
   * - ``triangulator``
     - core
     - One point per match, with a pipelined restoring divider for Z, into the host FIFO.
   * - ``host_transmitter``
     - link
     - Sends each point as four words and forwards ``host_clk`` from ``link_clk`` at the east
       pads.
   * - ``spi_target`` and ``calibration_registers``
     - core
     - SPI mode 0 sampled on ``core_clk``, the register map, shadow and working calibration sets,
       counters, soft resets and ``irq``.
   * - ``jtag_tap``
     - tck
     - IEEE 1149.1 controller with BYPASS, IDCODE and the BIST instructions.
   * - ``mbist_controller`` and ``mbist_collar`` (twelve)
     - core
     - March C- on every macro through its BIST port, with a collar at each macro.

SRAMs, clock gates and synchronizers are instantiated only through the wrappers ``sram_256x32``,
``clock_gate``, ``synchronizer`` and ``reset_synchronizer``.


Arithmetic
==========

Every rule below is integer arithmetic, and the reference model matches the RTL bit for bit.
``>>`` is a logical shift of an unsigned value and ``>>>`` an arithmetic shift, which rounds
towards minus infinity. Intermediates are as wide as needed never to overflow.

Rectification
-------------

A record carries the sensor column c (0 to 1983) and the subpixel row r in 1/16 row. Each camera's
grid has 32 x 32 nodes. Node (i, j) lies at sensor column 64 i and row 128 j (r = 2048 j). It holds
the rectified epipolar column u (unsigned 11.5 fixed point) and the position v along the epipolar
column (unsigned 12.4). Only peak records are rectified. Frame-start and end-of-frame records pass
through the rectifier in order, as markers, with no grid read.

::

    i0 = min(c >> 6, 30)          fx = c - 64 * i0
    j0 = min(r >> 11, 30)         fy = r - 2048 * j0
    lerp(a, b, f, k) = a + (((b - a) * f) >>> k)

    for F in u, v:
        top    = lerp(F(i0, j0),     F(i0 + 1, j0),     fx, 6)
        bottom = lerp(F(i0, j0 + 1), F(i0 + 1, j0 + 1), fx, 6)
        F_out  = clamp(lerp(top, bottom, fy, 11), 0, 65535)

``top`` and ``bottom`` need 20 signed bits and the final lerp 24. A column above 1983 or a row
above 3967.9375 extrapolates the last cell (fx up to 127, fy up to 4095).

The four nodes of a cell differ in the parity of i and j, so each lies in its own bank. Node (i, j)
is in bank 2 j[0] + i[0] at address {j[4:1], i[4:1]}. Grid banks 0 to 3 of the left camera are
macros 0 to 3, those of the right camera are macros 4 to 7.

Binning and release
-------------------

::

    left bin   e = u >> 5
    right bin  e = (u + 16) >> 5          (12 bits, up to 2048)

Right bins are offset by half a column from left bins, so right bins e and e + 1 hold every right
peak within half a column of a peak in left bin e. The column tracker applies these rules:

* D (0 to 14) is a calibration register that bounds how far rectification moves a peak from its
  sensor column. A left peak of column c is filed only if c - D <= e <= c + D, and a right peak
  only if c - D <= e <= c + D + 1, and in both cases e <= 2047. Any other peak is dropped and
  counted in DROP_RANGE. The right bin of a peak is the left bin of u + 1/2, which is why the right
  range reaches one bin further.
* The grid must keep the left bin of every interpolated u within D of its column. A grid with
  32 (64 i - D) + 2 <= u(i, j) <= 32 (64 i + D) + 31 at every node does so, since bilinear
  interpolation keeps a bound that is linear in the column, and the floors of the lerps lower u by
  at most two 1/32 steps.
* Columns never decrease within a frame. A peak whose column is lower than the current column is
  dropped and counted in DROP_RANGE.
* A record of column c first closes every column below c for both cameras (closed = c - 1), even
  if the record then stalls.
* Bin e is released once closed >= e + 1 + D, or once its frame has ended. At the end of a frame
  the release limit becomes the highest bin filed in the frame by either camera plus 1, or 0 if
  nothing was filed. Every bin below the release limit is released.
* The first record after reset, or after a frame has ended, opens a frame (closed = -1, release
  state cleared). A frame ends on an end-of-frame record, on a frame-start record while a frame is
  open (the new frame then opens after the drain), or on ``link_flush`` (section Resets). After the
  end of a frame, records of the next frame wait at the column tracker until every released
  window has been loaded, and the window count then restarts at 0.

Window e needs left bin e and right bins e and e + 1. Right bin e + 1 takes right peaks of columns
up to e + 1 + D, and left bin e takes left peaks of columns up to e + 1 + D, so window e is
complete once column e + 1 + D is closed.

Ring slots
----------

Each camera's ring holds 32 bins of 16 slots in two macros (left ring 8 and 9, right ring 10 and
11). Bin e goes to ring index e mod 32, in macro e[0] at address {e[4:1], slot[3:0]}. The slot is
the bin's current count, and a seventeenth peak in a bin is dropped and counted in DROP_FULL. A ring
word is {u, v}.

A writer stalls while its bin e >= next_window + 32, where next_window is the next window that the
loader will load. Right bin b is read by two windows, b - 1 and b, so its slot is freed only after
window b has loaded and never after its first read. Left bin b is freed after window b, which
gives the same rule. The loader clears the counts of left bin e and right bin e when window e has
loaded.

A stall always clears while the host takes points. A stalled record of column c has closed column
c - 1, which releases every window up to c - 2 - D. Once the loader has loaded them, next_window is
c - 1 - D and the writer may file any bin below c + 31 - D. The highest bin that the record can
target is c + D + 1 (a right peak), so the stall clears for any D up to 14. The live bins, from
next_window to c + D + 1, number 2 D + 3, which is 31 at the limit of 14.

Matching
--------

Windows are matched in order, e = 0, 1, ... while e is below the release limit. The left queue
holds left bin e sorted by v, and the window holds right bins e and e + 1 sorted by v. Ties keep
insertion order, which is slot order of bin e and then of bin e + 1. Window e + 1 loads while
window e is matched.

Each left peak (uL, vL) is taken in queue order, and the 16 planes in groups of ``LANES``
(plane p = group x ``LANES`` + lane). A, B and C are signed 16-bit plane coefficients, TOL is
unsigned 16-bit, DISP_MIN and DISP_MAX are signed 16-bit, and vR(j) is window entry j.

::

    dpred(p) = ((A(p) * uL + B(p) * vL) >>> 16) + C(p)
    vpred(p) = vL - dpred(p)
    candidate(p, j) = PLANE_ENABLE[p]
                      and j < window count
                      and vpred(p) - TOL <= vR(j) <= vpred(p) + TOL
                      and DISP_MIN <= vL - vR(j) <= DISP_MAX

Order resolver
--------------

The resolver holds a floor, the window index of the last match, and the best candidate of the
current left peak.

* The floor is -1 at the start of every window.
* For each left peak, best starts empty. In each group cycle the candidate vectors of the group's
  lanes are ORed, bits at or below the floor are cleared, and best becomes the lower of best and the
  lowest set bit.
* After the last group, if best is set, the resolver emits a match (uL, vL, vR(best), bin e) and
  sets the floor to best. A left peak with no candidate gives no point.

Matches go to the triangulator in order. The matcher starts a new left peak only while the
triangulator's ``match_ready`` is high, which guarantees room for four more matches.

Triangulation
-------------

KZ is unsigned 24-bit, CX and CY unsigned 16-bit, and SHIFT is 0 to 15.

::

    d = vL - vR
    Z = 65535                         if d <= 0
      = min(65535, floor(KZ / d))     otherwise
    X = clamp_s16(((uL - CX) * Z) >>> SHIFT)
    Y = clamp_s16(((vL - CY) * Z) >>> SHIFT)

The divider is an exact restoring divider, pipelined for one point a cycle. Points enter the host
FIFO in match order, as words X, Y, Z and {5'b0, e[10:0]}. Each stage has a clock gate of its own
and loads only while it is empty or its content moves on. A point that the host FIFO does not take
therefore waits at the output, and the matches still in flight close up behind it. This happens
only while a link reset holds the FIFO's write side, since the match credit otherwise keeps room
for every point.

Calibration commit
------------------

Calibration values other than the grids are written into shadow registers and copied into the
working set by a commit. While a commit is pending at a window boundary, the matcher holds the next
window until its own pipeline and the triangulator are empty, pulses ``commit_apply`` for one cycle
to copy the whole shadow set, and then goes on. Every window, and every point of it, is therefore
computed with exactly one calibration set. Because D also sets the release rule, a change of D
within a frame can lose matches near the change, so D is changed between frames.


Throughput
==========

The link carries two beats a record at 100 MHz, 50 M records a second, of which half are left
peaks at full rate. At 133 MHz this leaves 133 / 25 = 5.32 core cycles per left peak, the
specification's limit for ``bench_cycles_per_left_peak``.

.. list-table:: Throughput at ``LANES`` = 4
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Figure
   * - Cycles per left peak, 16 / ``LANES`` groups and one commit
     - 5
   * - Full-rate column, 32 records, 64 link cycles, 640 ns
     - 85.1 core cycles
   * - Matcher work per full-rate column, 16 left peaks and at most 2 cycles of window change
     - 82 core cycles
   * - Column overhead allowed by the limit, 16 x (5.32 - 5)
     - 5.1 core cycles

At full rate the matcher keeps up with 3 cycles a column to spare. A point is four words, 40 ns on
the host port, so the host port is exactly saturated when every left peak matches, and a low
``host_ready`` backs the pipeline up to ``link_hold``.

A saturated link only shows that the chip keeps up, since it measures the link's own rate. The
workload run therefore feeds full-rate frames and must see ``link_hold`` never asserted and nothing
dropped. Each workload frame starts after the previous frame's last point has left the host port.
The throughput run feeds columns of 16 left and 4 right peaks, which the link delivers in 53.2 core
cycles against the matcher's 80, honours ``link_hold``, and reports core cycles per left peak over
whole columns in the steady state, with the first columns and the drain left out.


Memories
========

.. list-table:: Macros (``RM_IHPSG13_1P_256x32_c2_bm_bist`` behind ``sram_256x32``)
   :header-rows: 1
   :widths: 15 85

   * - Macros
     - Use
   * - 0 to 3
     - left grid banks 0 to 3
   * - 4 to 7
     - right grid banks 0 to 3
   * - 8, 9
     - left ring, even and odd bins
   * - 10, 11
     - right ring, even and odd bins

Writes are full words, so ``A_BM`` and ``A_BIST_BM`` are tied high. ``A_DLY`` is tied to 1 as the
datasheet requires. The wrapper registers the request, address and write data beside the macro and
registers ``A_DOUT`` beside the macro, so a read requested in cycle t has its data in cycle t + 3.
The macro's Liberty times read data only from ``A_CLK``, so ``A_BIST_CLK`` is on the same clock
net and BIST reads are timed in ``bist``. Every SRAM port that two requesters share has a fixed
priority, given in the interface specification, section Shared resources.

Read budget
-----------

The macros are clocked about 0.5 ns ahead of the registers around them. The read register stands
beside the macro because the read data leave only about 2 ns of the period.

.. list-table:: Read path, slow corner (1.08 V, 125 C)
   :header-rows: 1
   :widths: 70 15 15

   * - Item
     - ns
     - Basis
   * - Period
     - 7.518
     -
   * - Macro clock ahead of the read register
     - +0.5
     - plan
   * - ``A_DOUT`` after ``A_CLK`` (5.1 to 5.3 over the table)
     - -5.3
     - Liberty
   * - 5% late derate on the macro
     - -0.27
     - sign-off
   * - Wire to the read register beside the macro
     - -0.05
     - estimate
   * - Register setup
     - -0.2
     - Liberty
   * - Setup uncertainty
     - -0.25
     - requirements
   * - Slack
     - 1.9
     - estimate

Hold budget
-----------

The macro asks for 0.85 to 0.9 ns of hold on its inputs at the slow corner and about 0.36 ns at the
fast corner, with negative setup. The early macro clock takes 0.5 ns off the slow figure, and about
0.2 ns off the fast one, since the tree scales with the corner (estimate).

.. list-table:: Hold at the macro inputs
   :header-rows: 1
   :widths: 55 22 23

   * - Item
     - Slow, ns
     - Fast, ns
   * - Required hold plus 0.05 ns uncertainty, less the early clock
     - 0.45
     - 0.21
   * - Input register clock-to-output, early derate
     - 0.30
     - 0.14
   * - Shortfall, repaired with one delay cell per macro input
     - 0.15
     - 0.07

Each macro has about 87 input pins on its functional and BIST ports, so about 1,000 delay cells
are placed for hold.


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 16 66

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 7.518 ns
     - South pad. Root near the core centre.
   * - ``link_clk``
     - 10 ns
     - West pad, forwarded by the FPGA with the link data.
   * - ``host_clk``
     - 10 ns
     - Generated clock on the ``host_clk`` output, forwarded from ``link_clk`` at the east pads.
   * - ``jtag_tck``
     - 50 ns
     - North pad.

The three pad clocks are mutually asynchronous. Setup uncertainty is 0.25 ns on ``core_clk`` and
``jtag_tck`` and 0.3 ns on ``link_clk`` and ``host_clk``, and hold uncertainty is 50 ps on all.

.. list-table:: Modes
   :header-rows: 1
   :widths: 10 18 18 12 42

   * - Mode
     - ``core_clk``
     - ``link_clk``, ``host_clk``
     - ``test_mode``
     - Use
   * - ``func``
     - 7.518 ns
     - 10 ns
     - 0
     - normal operation
   * - ``shift``
     - 40 ns
     - 40 ns, in phase with ``core_clk``
     - 1
     - scan shift, both clocks timed together
   * - ``loc``
     - 7.518 ns
     - 7.518 ns
     - 1
     - launch and capture of one domain at speed
   * - ``bist``
     - 7.518 ns
     - 10 ns
     - 0
     - March C- through the collars

``jtag_tck`` is 50 ns in every mode.

Crossings
---------

Data crosses between domains only through the two asynchronous FIFOs, the BIST handshake, the
synchronized SPI inputs and the soft resets. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` of the destination period. The FIFO pointers are Gray coded
and pass through two-stage synchronizers. Every Gray pointer bit, in both FIFOs and both
directions, is bounded by the shorter of the two periods, 7.518 ns. The bits of one pointer then
never arrive more than one source period apart, so the destination samples either the old or the
new pointer and never a code that is neither. The SPI pins, ``rst_n``, ``jtag_trst_n``,
``link_hold`` and ``irq`` are asynchronous at the pads and carry ``set_max_delay`` bounds with no
port budget. The FPGA and the host synchronize ``link_hold`` and ``irq``.


Resets
======

``rst_n`` resets every domain except the TAP. It is asserted asynchronously and released through a
``reset_synchronizer`` in each domain. Two soft-reset bits in CONTROL reset the link domain alone or
the core pipeline alone. ``jtag_trst_n``, or TMS held high for five TCK cycles, resets the TAP.

.. list-table:: Internal resets
   :header-rows: 1
   :widths: 22 10 68

   * - Reset
     - Domain
     - Source and scope
   * - ``core_rst_n``
     - core
     - ``rst_n`` through a synchronizer. Registers, SPI target, BIST controller and collars, the
       SRAM wrappers' ``A_MEN`` register, and the rectifier's grid access for SPI.
   * - ``pipe_rst_n``
     - core
     - ``core_rst_n`` and not CONTROL.CORE_RESET. Rectifier, column tracker, bin writers, loader,
       matcher and triangulator.
   * - ``link_rst_n``
     - link
     - ``rst_n`` and not CONTROL.LINK_RESET, released in the link domain.
   * - ``fifo_core_rst_n``
     - core
     - ``pipe_rst_n`` and ``link_rst_n`` synchronized into the core. Core side of both FIFOs.
   * - ``fifo_link_rst_n``
     - link
     - ``link_rst_n`` and ``pipe_rst_n`` synchronized into the link domain. Link side of both
       FIFOs, the receiver's beat assembly and the transmitter.
   * - ``tap_rst_n``
     - tck
     - ``jtag_trst_n``, asynchronous.

A soft reset clears its flops through their clear pins, a path that the timer does not follow.
Every register that stays out of that reset reads those flops through a mask, set from the edge
that writes the CONTROL bit until two edges after the bit falls, by when the flops are held. Under
LINK_RESET the rectifier takes no record and the triangulator writes no point. Under CORE_RESET
the registers' counters, status bits and commit input, the BIST start and the rectifier's grid
access ignore the pipeline. ``make reset-crossings`` lists every register that samples a register
whose clear it does not share, and fails unless a mask or a written reason covers it.

A reset of either domain resets both sides of both FIFOs, each side through its own synchronizer,
so the Gray pointers never disagree. The FIFOs are flushed, a partly sent point is dropped, and
``link_hold`` stays high and ``host_valid`` low until both sides are released. No port accepts a
transfer while the logic behind it is in reset.

A link-only reset can flush the end-of-frame record from the link FIFO. Without that record the
frame would never end and its last bins would never be released. The link reset therefore gives the
core a one-cycle ``link_flush`` pulse, the rising edge of the link side's reset synchronized into the
core, and the column tracker takes it as an end of frame. What each reset does at the pins is
given in the interface specification, section Resets.


Test
====

Scan
----

Scan uses eight chains. Chain k runs from ``link_data[k]`` to ``host_data[k]`` while
``test_mode`` is high. The chains are ordered by placement, their lengths are within 1% of each
other, and a lockup latch sits at every change between ``core_clk`` and ``link_clk``. Each chain
takes its ``core_clk`` flops first and its ``link_clk`` flops last, because the ``host_data`` pads
are timed on the clock forwarded from ``link_clk``, and no part of a chain ends on a synchronizer's
first stage. The TAP and
the two scan-enable retiming registers are not scanned. ``test_mode`` selects the scan pads and
bypasses the reset synchronizers so that ``rst_n`` drives the asynchronous resets directly.

The test input of every clock gate is high while the core domain's scan enable is high, and in the
calibration registers also while the core domain is in reset. The gates are therefore open while the
chains shift and during reset, the triangulator's through their own enables, since the reset clears
its valid bits, and follow their own enables at the launch and capture pulses, so scan tests the
gate enables. The RTL forms the core scan enable for the gates from the ``scan_en`` pad and the core
retiming register, and the flow builds a separate OR of the same two nets for the scan-enable tree.
This holds from release 1.2. Release 1.0 takes the test input from ``test_mode``, so every gated
register loads at every capture pulse.

Scan enable
-----------

Scan enable is built like a clock and timed like data (Scan-Enable Timing & Setup/Hold,
section 12.3). The ``scan_en`` pad feeds one retiming register in each of the two pad-clock domains.
The pad ORed with the register's output drives a balanced buffer tree to every scan-enable pin of
that domain. Scan enable therefore rises as soon as the pad rises and falls only on a clock edge.
The tester lowers ``scan_en`` one shift cycle before the last shift pulse, so the last shift still
sees it high and the register output falls after that pulse.

In ``loc`` the fall, from the retiming register through the OR and the tree to every scan-enable
pin, is timed at 133 MHz to the launch edge. The fall at the clock gates' test inputs is timed the
same way, against each gate's clock pin. The pad's own paths, the rise and the register's
input, are timed in ``shift`` against the 16 ns scan-pad budget. A false path from the ``scan_en``
port, with its reason written beside it, keeps them out of ``loc``.

.. list-table:: Scan-enable fall in ``loc``, slow corner
   :header-rows: 1
   :widths: 70 15 15

   * - Item
     - ns
     - Basis
   * - Period
     - 7.518
     -
   * - Setup uncertainty
     - -0.25
     - requirements
   * - Retiming register clock-to-output
     - -0.45
     - Liberty
   * - OR gate
     - -0.2
     - estimate
   * - Buffer tree, five levels at fanout 8
     - -2.0
     - estimate
   * - Scan-enable setup of the scan flop at a slow tree edge
     - -0.5
     - Liberty
   * - 5% late derate
     - -0.15
     - sign-off
   * - Slack
     - 4.0
     - estimate

The retiming register and the scan flops hang on the same tree, so the insertion cancels and only
the skew between them counts.

Launch-off-capture
------------------

Each ``loc`` pattern pulses only ``core_clk`` or only ``link_clk`` for launch and capture, and the
tester holds the other clock still. Paths between the domains are asynchronous crossings and are
never launched and captured at speed. A pattern shifts in at 25 MHz on both clocks, gives the
launch pulse at least one 133 MHz period after the last shift pulse, and the capture pulse one
7.518 ns period after the launch. The tester then raises ``scan_en`` and shifts out. In ``loc`` the
tester holds the functional inputs and masks the functional outputs (At-Speed Testing, section
Detailed LOC Timing). A register behind a clock gate loads at the launch and capture pulses only
where its gate's enable is high.

Memory BIST
-----------

The controller runs March C- on all twelve macros in parallel at 133 MHz through their BIST ports.
It issues one operation a cycle, ten operations on each of the 256 addresses. Each collar sits at
its macro, registers the shared command, compares the read data three cycles later against the
expected background, and keeps a fail flag and the first failing address. The collar holds the macro
idle for one cycle before and after every change of ``A_BIST_EN``, as the datasheet requires.
``A_BIST_EN`` has no reset and follows the controller one edge late, so at an ``rst_n`` during a
run the macro idles for an edge before it changes. At power-up ``A_BIST_EN`` can start high, and
the reset then holds the wrapper's ``A_MEN`` and the collar's ``A_BIST_MEN`` low on the edges
around its fall. The two data backgrounds come from two collar registers. Start, busy, done and the results cross to
``jtag_tck`` by a synchronized request and acknowledge, and the results are stable from done until
the next start. A start is taken only while the pipeline is stopped with ``link_hold`` high. After a
run the grids and rings are invalid and the pipeline state is cleared. The instructions, registers
and backgrounds are in the interface specification, section JTAG and memory BIST.


Floorplan
=========

Die and core
------------

.. list-table:: Size arithmetic (run place-2, ``LANES`` = 4)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Pad ring depth per side
     - 180 um pad cell + 140 um bond pad and seal ring = 320 um
   * - Die height from the west and east pads
     - 24 x 80 um + 2 x 320 um + 8 um of I/O filler beside the supply pads = 2,568 um
   * - Standard cells, synthesized
     - 1.28 mm2 without the synthesis buffers, plus 0.18 mm2 for scan flops
   * - Standard cells, final (estimate)
     - (1.28 + 0.18) x 1.185 = 1.73 mm2, with 18.5% for clock trees, hold delay and repair
   * - Macros
     - 12 x 416.64 um x 118.78 um = 0.594 mm2
   * - Core at 52% utilization, cells and macros
     - (1.73 + 0.594) / 0.52 = 4.47 mm2
   * - Core height
     - 1,844.64 um, the tallest that the west and east pad rows allow
   * - Core width
     - 4.47 mm2 / 1.845 mm = 2,420.64 um on the placement grid
   * - Die width
     - 2,420.64 um + 2 x 361.7 um of pad ring, core ring and margin = 3,144 um

The synthesized design is about three times the first estimate of 0.72 mm2, so the die is no longer
pad-limited in height but set by the core width. At placement (run place-2) the cells take
1.54 mm2 and the utilization is 48.6%, which leaves the 3.4 points that the clock trees, hold delay
and repair add on the way to 52%. The north edge holds 14 pads and the south edge 10 within the
2,504 um between the corners. The final layout of run route-3 has 1.72 mm2 of cells and a
utilization of 51.85%, and the die of 3,144 x 2,568 um (8.07 mm2) lies inside the outline goal of
8.08 mm2.

Macro stacks
------------

Macros stay unrotated. The six macros of each camera form a stack against its side of the core,
left camera west and right camera east, standing on the south edge of the core. Each stack is three
facing pairs, MX below R0, so that the pins of a pair face a shared channel of about 80 um that
holds both collars and the input and read registers. From south to north a stack holds grid banks 0
and 1, grid banks 2 and 3, and the two ring macros. A pair is 2 x 118.78 + 80 = 318 um tall, so a
stack with its gaps is about 1.0 mm. The data flow from south to north.

Regions
-------

.. list-table:: Regions (estimates, at 20.6 um2 a cell)
   :header-rows: 1
   :widths: 20 18 38 12 12

   * - Region
     - Size
     - Contents
     - Cells
     - Density
   * - Band between the stacks
     - 0.54 x 1.0 mm
     - link receiver, fed through the gaps between the west pairs, link FIFO, rectifier, bin
       writers, scan-enable retiming
     - 5,500
     - 21%
   * - Pair channels
     - 6 x 0.42 x 0.08 mm
     - collars, macro input and read registers, hold delay cells
     - 4,000
     - 41%
   * - Matcher, north of the stacks
     - 0.6 x 0.9 mm
     - sorters, window, predictors, crossbar, resolver
     - 16,000
     - 61%
   * - Rest of the north, full width
     - 0.55 mm2
     - triangulator, host FIFO and transmitter to the east, TAP, SPI target and registers under
       the north pads
     - 6,500
     - 24%

The remaining 3,000 placed cells, clock and scan-enable buffers and repair, spread over all
regions and add a few percent to each. The crossbar and every lane are one contiguous region, so
the broadcast bus never passes between macros, whose blockages cover Metal1 to Metal4.

The table above is the plan's estimate. The placed design (run place-2) is three times larger and
its core wider, and measures 43% in the band between the stacks (1,546 x 1,037 um), 38% to 54% in
the six pair channels, 40% north of the stacks and 49% in the 0.6 x 0.9 mm matcher window.

Pads, layers and grid
---------------------

The link port is on the west edge, the host port on the east, SPI and JTAG on the north, and the
clock, reset and test pins on the south. Signals are routed on Metal1 to Metal5. The power grid
uses Metal5, TopMetal1 and TopMetal2, with Metal5 straps across each macro to its Metal4 supply
pins and a core ring on the top metals joined to the pad ring. Supply current density must stay
under 70% of the technology LEF's DC limit.


Clock trees
===========

The ``core_clk`` root is near the core centre, fed up the band from the south pad, and the
macro clocks are taken about 0.5 ns ahead of the registers around them. The ``link_clk`` tree runs
from the west pad to the receiver first and then across the north of the core to the transmitter
at the east edge, where ``host_clk`` is forwarded. The ``jtag_tck`` tree stays under the north
pads.

Insertion delay, measured from the clock pad's pin, must be at most 3.5 ns for ``core_clk`` and for
``link_clk``. No PLL cancels the tree, and the FPGA and the tester time against the board clocks, so
every nanosecond of insertion lands in a port budget. On an input it moves the capture edge later,
which costs the same amount of hold delay on every input of that clock. On an output whose clock is
not forwarded it adds directly to the clock-to-pad time. The cap keeps the hold delay on the link
and scan inputs within the setup room shown below, while the core tree still has to reach twelve
macros with an early branch.


Port budgets
============

Budgets are taken against the clock at its pin. The pad delays are read from the kit's I/O
Liberty at a 0.5 ns edge at the pad with one core load (24 fF) for inputs, and at the
specification's 5 pF board load for outputs. The 5 pF load lies above the output pad's Liberty
limit of 2.1 pF but within its tables, which reach 15 pF, so those pad pins are listed as pins
whose limit no cell meets.

.. list-table:: Pad delays
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cell and arc
     - Slow rise
     - Slow fall
     - Fast rise
     - Fast fall
   * - ``sg13g2_IOPadIn``, pad to core
     - 0.13
     - 0.82
     - 0.05
     - 0.49
   * - ``sg13g2_IOPadOut16mA``, core to pad
     - 3.43
     - 3.25
     - 1.47
     - 1.14

Link inputs
-----------

The FPGA launches ``link_data``, ``link_valid`` and ``link_first`` on the rising edge of
``link_clk``. They are valid at the pins from 4.5 ns after that edge until the next edge, a window
of 5.5 ns. Both the data and the clock pass an input pad, and the clock also passes the tree to
the receiver's registers (insertion L).

.. list-table:: Link input, setup at the slow corner
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Next capture edge, with the clock pad (rise)
     - 10 + 0.13 + L
   * - Input delay
     - -4.5
   * - Data pad (fall)
     - -0.82
   * - Register setup and setup uncertainty
     - -0.5
   * - Slack before hold repair
     - 4.3 + L

At the fast corner the data change 0.05 ns after the edge, through the pad, and the clock arrives
0.05 ns + L after it, so each input needs L + 0.05 ns of hold delay. Delay cells scale with the
corner as the tree does, so after repair about 4 ns of setup slack remain whatever L is. The
receiver is the first branch of the link tree to keep L, and with it the delay cells, small. In
``loc`` the period is 7.518 ns and about 1.5 ns remain.

Host port
---------

``host_clk`` and the host outputs leave through the same pad cell from the same tree. The offset
t is the time from the forwarded clock's edge to the data's edge inside the chip, that is the tree
to the transmitter's output registers plus their clock-to-output, less the tree to the forwarding
point. The host needs the data at the pins no later than 5.5 ns and no earlier than 0 ns after the
rising edge of ``host_clk`` at its pin.

.. list-table:: Host outputs, window for the offset t
   :header-rows: 1
   :widths: 60 20 20

   * - Bound
     - Slow
     - Fast
   * - Upper: 5.5 ns less uncertainty, less 5% derate on two pads
     - 4.8
     - 5.0
   * - Lower: hold uncertainty, data fall early against clock rise late
     - 0.56
     - 0.51

The clock-to-output of a register alone (about 0.4 ns) is below the lower bound, so the forwarding
point is taken about 1 ns ahead of the transmitter's registers in the link tree, for an offset of
about 1.5 ns (estimate).

``host_ready`` is launched by the host on ``host_clk`` and must be valid at its pin within 4.5 ns.
A word is taken on the edge at which ``host_valid`` and ``host_ready`` are both high, so
``host_ready`` goes from its pad straight to the enables of the transmitter's output registers, and
the path is a round trip through both pad types.

.. list-table:: ``host_ready`` round trip, setup at the slow corner
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Period
     - 10
   * - ``host_clk`` output pad (rise), 5% late
     - -3.60
   * - Input delay
     - -4.5
   * - ``host_ready`` input pad (fall), 5% late
     - -0.86
   * - Enable multiplexer (estimate), register setup and setup uncertainty
     - -0.8
   * - Slack, plus the offset t less clock-to-output
     - 0.24 + (t - 0.4)

With t at 1.5 ns the round trip has about 1.3 ns of slack. It does not fit the 7.518 ns period of
``loc``, where the tester holds ``host_ready`` still, so the ``loc`` constraints hold it constant
with a written reason.

JTAG and scan pads
------------------

The TDO budget is read against the tester's strobe one TCK period after the falling edge that
launches TDO (interface specification, section Port timing). Its path, TCK pad, tree,
clock-to-output and output pad, takes about 5.2 ns (estimate) of the 28 ns that this reading
leaves. A strobe on the next rising edge would leave 3 ns, while the TCK pad (0.13 ns),
clock-to-output (0.3 ns) and the fastest output pad (3.25 ns) alone take 3.7 ns at the slow
corner. The tester launches TDI and TMS on the falling edge of TCK, and their 20 ns
budget leaves 5 ns before the rising edge that samples them, of which the pad and setup take about
1 ns.

In ``shift`` the scan pads have 16 ns in and 18 ns out of the 40 ns period. A scan output needs the
clock pad, at most 3.5 ns of tree, clock-to-output, the test multiplexer and the output pad, about
7.8 ns against 22 ns. Scan inputs need the same hold delay as the link inputs.


Order resolver timing
=====================

The resolver's state cannot be pipelined. The first group of a left peak masks its candidates with
the floor that the previous peak committed one cycle earlier, and each group updates the best that
the next group compares against. A register inside either loop would add a cycle to every left
peak, giving 6 cycles at ``LANES`` = 4, above the limit of 5.32. Both loops therefore close in one
7.518 ns cycle. The candidate vectors are registered at the resolver's input, so the crossbar's
compares stay out of the loop, and the resolver is placed against the crossbar's output. The floor
is kept as a 32-bit mask of the entries above it, so no decode sits in the group path.

.. list-table:: Resolver group cycle, slow corner (estimates)
   :header-rows: 1
   :widths: 75 25

   * - Step
     - ns
   * - Candidate register clock-to-output
     - 0.45
   * - OR of ``LANES`` vectors (up to 8)
     - 0.4
   * - Mask above the floor
     - 0.15
   * - 32-way lowest-set-bit select and 5-bit encode
     - 1.6
   * - Compare with best and select
     - 1.1
   * - Setup, uncertainty and 5% derate
     - 0.65
   * - Total, of the 7.518 ns period
     - 4.35

The commit path, from best to the floor mask, adds a 5-to-32 decode of about 0.8 ns to a shorter
path and fits as well.


Power
=====

Static IR drop must be within 2% of the supply on each rail at 1.25 times full-rate power. Static
drop is linear in current, so the limit at the workload's power, which is the activity that the
sign-off uses, is 2% / 1.25 = 1.6% per rail. The chip is one level, so the whole drop belongs to
it.


Size and lanes
==============

.. list-table:: Synthesized cells at ``LANES`` = 4 (run place-2, synthesis buffers included)
   :header-rows: 1
   :widths: 70 30

   * - Block
     - Cells
   * - Sheet predictors (four)
     - 18,524
   * - Rectifier
     - 13,648
   * - Match crossbar
     - 12,521
   * - Triangulator
     - 9,173
   * - Asynchronous FIFOs (link and host)
     - 8,776
   * - Window loader
     - 8,639
   * - Left sorter
     - 4,692
   * - Calibration registers
     - 3,947
   * - Bin writers
     - 2,335
   * - Core glue, matcher control, resolver
     - 6,088
   * - SRAM wrappers, BIST controller and collars
     - 2,220 in the wrappers, the rest in the core glue
   * - TAP, column tracker, SPI target
     - 2,561
   * - Total after synthesis
     - 93,222 (86,071 without the synthesis buffers)
   * - Placed, with scan and repair, before the clock trees
     - 102,102

.. list-table:: ``LANES`` against size
   :header-rows: 1

   * - ``LANES``
     - Synthesized cells
     - Without synthesis buffers
     - Cell area
   * - 4
     - 93,145
     - 86,071
     - 1.34 mm2
   * - 8
     - 123,226
     - 113,796
     - 1.69 mm2

A lane, its predictor and its 32 crossbar tests, is about 2,750 cells. A left peak takes
ceil(16 / ``LANES``) + 1 cycles, which is 9 at ``LANES`` = 2, 7 at 3 and 5 at 4, so the throughput
limit is lost below 4 lanes. ``LANES`` is chosen from 4 to 8 after the first synthesis, as the value
whose placed count comes nearest to the planned 32,000 cells. Both values give far more than
32,000 cells, so ``LANES`` is 4, the smallest value that keeps the throughput, and the planned size
is corrected to about 102,000 placed cells before the clock trees. The design is neither padded nor
cut. The sizes per lane exceed the first estimate because each predictor holds two 16 x 16
products a cycle and the window and queue are double-buffered in flip-flops. The specification's
limit file keeps its ceiling of 64,000 planned cells, of which synthesis may hold 1.5 times.
