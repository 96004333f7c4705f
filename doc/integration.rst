=============================
Stereo chip integration notes
=============================

The stereo chip is delivered as one flat level, ``stereo_chip``, with its pad ring, seal ring and
fill, on a die of 3,104 x 2,568 um in IHP SG13G2. It sits on the scanner board between the camera
FPGA, whose link port enters on the west edge, and the host processor, served by the host port on
the east edge. SPI and JTAG are on the north edge and the clock, reset and test pins on the south
edge. Function, registers and the timing at the pins are specified in the Stereo chip interface
specification, and the design and the derivation of its budgets in the Stereo chip
specification. Figures from the layout are those of run eco-1.


Supplies and pads
=================

The ring has 72 pads: 54 signal pads, five pairs of core supply pads and four pairs of I/O supply
pads. Every pad takes all four rails, which run through the ring by abutment, so each signal pad
is driven or received at IOVDD levels and joined to the core at VDD levels. The supply pads are
spread one pair of each kind to an edge, with the second core pair on the south edge.

.. list-table:: Supplies
   :header-rows: 1
   :widths: 14 30 18 38

   * - Rail
     - Use
     - Nominal
     - Timed at
   * - VDD, VSS
     - core logic, SRAM macros and the core side of the pads
     - 1.2 V
     - 1.08 V (slow), 1.2 V (typical), 1.32 V (fast)
   * - IOVDD, IOVSS
     - pad drivers and receivers
     - 3.3 V
     - 3.0 V (slow), 3.3 V (typical), 3.6 V (fast)

.. list-table:: Pad cells
   :header-rows: 1
   :widths: 30 44 12 14

   * - Cell
     - Use
     - Drive
     - Pads
   * - ``sg13g2_IOPadIn``
     - every input
     -
     - 31
   * - ``sg13g2_IOPadOut16mA``
     - every output except ``jtag_tdo``, ``host_clk`` included
     - 16 mA
     - 22
   * - ``sg13g2_IOPadTriOut16mA``
     - ``jtag_tdo``
     - 16 mA
     - 1
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - core supply and ground
     -
     - 5 and 5
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - I/O supply and ground
     -
     - 4 and 4

The outputs were timed into the specification's board load of 5 pF, which lies above the output
pad's own Liberty limit of 2.1 pF but within its delay tables. The 4 mA pad is too slow for the
host port at that load, and the 30 mA pad is no faster. Inputs were timed with 1 ns edges at the
pins.

The tables below give the pads in their order along each edge and the centre of each 70 x 70 um
bond pad, from the die's lower left corner, as placed in the final layout of run eco-1.

.. table:: West edge, south to north

   ===  =================  =======================  ===========  =====  ==================
   No.  Pin                Cell                     Kind         Drive  Bond pad x, y (um)
   ===  =================  =======================  ===========  =====  ==================
   1    IOVSS              ``sg13g2_IOPadIOVss``    I/O ground          105, 360
   2    IOVDD              ``sg13g2_IOPadIOVdd``    I/O supply          105, 442
   3    ``link_hold``      ``sg13g2_IOPadOut16mA``  output       16 mA  105, 524
   4    ``link_valid``     ``sg13g2_IOPadIn``       input               105, 604
   5    ``link_first``     ``sg13g2_IOPadIn``       input               105, 684
   6    ``link_data[0]``   ``sg13g2_IOPadIn``       input               105, 764
   7    ``link_data[1]``   ``sg13g2_IOPadIn``       input               105, 844
   8    ``link_data[2]``   ``sg13g2_IOPadIn``       input               105, 924
   9    ``link_data[3]``   ``sg13g2_IOPadIn``       input               105, 1004
   10   ``link_data[4]``   ``sg13g2_IOPadIn``       input               105, 1084
   11   ``link_data[5]``   ``sg13g2_IOPadIn``       input               105, 1164
   12   ``link_data[6]``   ``sg13g2_IOPadIn``       input               105, 1244
   13   ``link_data[7]``   ``sg13g2_IOPadIn``       input               105, 1324
   14   ``link_clk``       ``sg13g2_IOPadIn``       input               105, 1404
   15   ``link_data[8]``   ``sg13g2_IOPadIn``       input               105, 1484
   16   ``link_data[9]``   ``sg13g2_IOPadIn``       input               105, 1564
   17   ``link_data[10]``  ``sg13g2_IOPadIn``       input               105, 1644
   18   ``link_data[11]``  ``sg13g2_IOPadIn``       input               105, 1724
   19   ``link_data[12]``  ``sg13g2_IOPadIn``       input               105, 1804
   20   ``link_data[13]``  ``sg13g2_IOPadIn``       input               105, 1884
   21   ``link_data[14]``  ``sg13g2_IOPadIn``       input               105, 1964
   22   ``link_data[15]``  ``sg13g2_IOPadIn``       input               105, 2044
   23   VDD                ``sg13g2_IOPadVdd``      core supply         105, 2126
   24   VSS                ``sg13g2_IOPadVss``      core ground         105, 2208
   ===  =================  =======================  ===========  =====  ==================

.. table:: East edge, south to north

   ===  =================  =======================  ===========  =====  ==================
   No.  Pin                Cell                     Kind         Drive  Bond pad x, y (um)
   ===  =================  =======================  ===========  =====  ==================
   1    IOVSS              ``sg13g2_IOPadIOVss``    I/O ground          2999, 360
   2    IOVDD              ``sg13g2_IOPadIOVdd``    I/O supply          2999, 442
   3    VDD                ``sg13g2_IOPadVdd``      core supply         2999, 524
   4    VSS                ``sg13g2_IOPadVss``      core ground         2999, 606
   5    ``host_ready``     ``sg13g2_IOPadIn``       input               2999, 688
   6    ``host_last``      ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 768
   7    ``host_valid``     ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 848
   8    ``host_data[0]``   ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 928
   9    ``host_data[1]``   ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 1008
   10   ``host_data[2]``   ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 1088
   11   ``host_data[3]``   ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 1168
   12   ``host_data[4]``   ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 1248
   13   ``host_data[5]``   ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 1328
   14   ``host_data[6]``   ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 1408
   15   ``host_data[7]``   ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 1488
   16   ``host_clk``       ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 1568
   17   ``host_data[8]``   ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 1648
   18   ``host_data[9]``   ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 1728
   19   ``host_data[10]``  ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 1808
   20   ``host_data[11]``  ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 1888
   21   ``host_data[12]``  ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 1968
   22   ``host_data[13]``  ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 2048
   23   ``host_data[14]``  ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 2128
   24   ``host_data[15]``  ``sg13g2_IOPadOut16mA``  output       16 mA  2999, 2208
   ===  =================  =======================  ===========  =====  ==================

.. table:: North edge, west to east

   ===  ===============  ==========================  ================  =====  ==================
   No.  Pin              Cell                        Kind              Drive  Bond pad x, y (um)
   ===  ===============  ==========================  ================  =====  ==================
   1    ``jtag_trst_n``  ``sg13g2_IOPadIn``          input                    454, 2463
   2    ``jtag_tck``     ``sg13g2_IOPadIn``          input                    622, 2463
   3    ``jtag_tms``     ``sg13g2_IOPadIn``          input                    790, 2463
   4    ``jtag_tdi``     ``sg13g2_IOPadIn``          input                    958, 2463
   5    ``jtag_tdo``     ``sg13g2_IOPadTriOut16mA``  tri-state output  16 mA  1126, 2463
   6    IOVSS            ``sg13g2_IOPadIOVss``       I/O ground               1296, 2463
   7    VDD              ``sg13g2_IOPadVdd``         core supply              1466, 2463
   8    VSS              ``sg13g2_IOPadVss``         core ground              1636, 2463
   9    IOVDD            ``sg13g2_IOPadIOVdd``       I/O supply               1806, 2463
   10   ``irq``          ``sg13g2_IOPadOut16mA``     output            16 mA  1976, 2463
   11   ``spi_miso``     ``sg13g2_IOPadOut16mA``     output            16 mA  2144, 2463
   12   ``spi_mosi``     ``sg13g2_IOPadIn``          input                    2312, 2463
   13   ``spi_cs_n``     ``sg13g2_IOPadIn``          input                    2480, 2463
   14   ``spi_sclk``     ``sg13g2_IOPadIn``          input                    2648, 2463
   ===  ===============  ==========================  ================  =====  ==================

.. table:: South edge, west to east

   ===  =============  =====================  ===========  =====  ==================
   No.  Pin            Cell                   Kind         Drive  Bond pad x, y (um)
   ===  =============  =====================  ===========  =====  ==================
   1    IOVDD          ``sg13g2_IOPadIOVdd``  I/O supply          510, 105
   2    VDD            ``sg13g2_IOPadVdd``    core supply         742, 105
   3    VSS            ``sg13g2_IOPadVss``    core ground         974, 105
   4    ``rst_n``      ``sg13g2_IOPadIn``     input               1206, 105
   5    ``scan_en``    ``sg13g2_IOPadIn``     input               1436, 105
   6    ``core_clk``   ``sg13g2_IOPadIn``     input               1666, 105
   7    ``test_mode``  ``sg13g2_IOPadIn``     input               1896, 105
   8    VDD            ``sg13g2_IOPadVdd``    core supply         2128, 105
   9    VSS            ``sg13g2_IOPadVss``    core ground         2360, 105
   10   IOVSS          ``sg13g2_IOPadIOVss``  I/O ground          2592, 105
   ===  =============  =====================  ===========  =====  ==================

Clocks
======

.. list-table:: Board clocks
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 133 MHz
     - From the board at the south pad. Period 7.518 ns.
   * - ``link_clk``
     - 100 MHz
     - Forwarded by the FPGA beside ``link_data``, ``link_valid`` and ``link_first`` at the west
       pads.
   * - ``host_clk``
     - 100 MHz
     - Output. ``link_clk`` forwarded at the east pads beside ``host_data``, ``host_valid`` and
       ``host_last``.
   * - ``jtag_tck``
     - up to 20 MHz
     - JTAG host or tester at the north pads.

``core_clk``, ``link_clk`` and ``jtag_tck`` are mutually asynchronous, and the board needs no
phase or frequency relation between them. No PLL is on the chip, so the clock tree's insertion
delay, up to 3.5 ns from the pad, is part of every port's timing, and the FPGA, the host and the
tester time against the clocks at the chip's pins. The timing allows 0.25 ns of setup uncertainty
on ``core_clk`` and ``jtag_tck``, 0.3 ns on ``link_clk`` and ``host_clk``, and 50 ps of hold
uncertainty on every clock. Jitter of the board's clocks must stay within these figures.

In test, ``core_clk`` and ``link_clk`` both come from the tester. Scan shift runs both at 25 MHz
in phase, launch-off-capture pulses one of them at 133 MHz, and memory BIST uses the functional
clocks.


Power-up and reset
==================

The sequence from power-up to traffic is:

1. Hold ``rst_n`` and ``jtag_trst_n`` low, with ``test_mode`` and ``scan_en`` low and
   ``spi_cs_n`` high, while VDD and IOVDD come up.
2. Start ``core_clk``. The FPGA starts ``link_clk``.
3. Raise ``rst_n``. Each clock domain leaves reset within three cycles of its own clock, so the
   link domain waits for ``link_clk``. ``link_hold`` stays high, CONTROL.RUN is 0, and
   STATUS.CAL_INVALID is 1, since the SRAMs come up with random contents.
4. Start the first SPI transaction no sooner than 6 ``core_clk`` periods after ``rst_n`` rises.
   Load the calibration as in section Calibration load.
5. Write CONTROL.RUN = 1. ``link_hold`` falls and the FPGA may send.

``jtag_trst_n`` rises while TMS is high or TCK is still. It may stay low while the TAP is not used,
and TDO is then high impedance. Five TCK cycles with TMS high also reset the TAP.

``rst_n`` resets every domain except the TAP. It is asserted asynchronously and released through a
synchronizer in each domain. Two bits of CONTROL reset one domain alone, and ``jtag_trst_n`` resets
the TAP alone. A reset of either the link domain or the core pipeline resets both sides of both
asynchronous FIFOs, so ``link_hold`` stays high and ``host_valid`` low until both sides are
released, and no port accepts a transfer while the logic behind it is in reset.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 22 40 38

   * - Reset
     - Scope
     - At the board
   * - ``rst_n``
     - Core and link domains: registers, counters, SPI target, pipeline, both FIFOs, BIST
       controller and collars. The TAP and the SRAM contents are kept.
     - ``link_hold`` high, ``host_valid``, ``irq`` and ``spi_miso`` low. Calibration must be
       loaded again.
   * - CONTROL.LINK_RESET
     - Link domain and both FIFOs. Records and points in flight are lost, and the core ends the
       open frame as on an end-of-frame record.
     - ``link_hold`` high and ``host_valid`` low until the bit is written 0 and both sides are
       released, with RUN at 1. Registers and calibration are kept.
   * - CONTROL.CORE_RESET
     - Core pipeline with its bins and open frame, both FIFOs, the receiver's beat assembly and
       the transmitter.
     - As for LINK_RESET. The next record opens a new frame.
   * - ``jtag_trst_n``
     - TAP state and instruction register.
     - ``jtag_tdo`` high impedance. A BIST run continues.

With ``test_mode`` high the reset synchronizers are bypassed and ``rst_n`` drives the asynchronous
resets directly. The interface specification, section Resets, gives the full list of what each
reset clears and keeps.


Port timing at the board
========================

Every budget is taken at the chip's pins against the clock at its pin. The board matches the
traces of a forwarded clock and its data, so that the budgets hold at the chip's pins as well as at
the FPGA's and the host's.

.. list-table:: Board budgets
   :header-rows: 1
   :widths: 28 24 48

   * - Pins
     - Clock and edge
     - Budget at the chip's pins
   * - ``link_data``, ``link_valid``, ``link_first``
     - ``link_clk`` rising
     - valid no later than 4.5 ns after the edge, held until the next edge
   * - ``host_data``, ``host_valid``, ``host_last``
     - ``host_clk`` rising
     - valid no later than 4.5 ns before the next edge (5.5 ns after this one), never changing
       before the edge
   * - ``host_ready``
     - ``host_clk`` rising
     - valid no later than 4.5 ns after the edge at the chip's ``host_clk`` pin, held until the
       next edge
   * - ``jtag_tdi``, ``jtag_tms``
     - ``jtag_tck`` falling
     - valid no later than 20 ns after the edge, sampled on the next rising edge
   * - ``jtag_tdo``
     - ``jtag_tck`` falling
     - valid no later than 22 ns before the strobe one TCK period after the edge
   * - ``spi_*``, ``rst_n``, ``jtag_trst_n``
     - none
     - asynchronous, synchronized on the chip
   * - ``link_hold``, ``irq``
     - none
     - asynchronous, synchronized by the FPGA and the host

Every output drives 5 pF. The ``host_ready`` budget covers the host's whole round trip: the
board's delay from the chip's ``host_clk`` pin to the host, the host's clock-to-output and the
board's delay back to the chip's ``host_ready`` pin must together stay within 4.5 ns. Once
``link_hold`` is high at its pin the FPGA may send at most 12 more beats. SPI runs at up to
``core_clk`` / 8 in mode 0, with the pin timing of the interface specification, section SPI
target.


Calibration load
================

The grids and registers are written over SPI with the write command (0x02), a 16-bit word address
and any number of 32-bit words, the address incrementing after each. After ``rst_n`` the sequence
is:

1. Write both grids in full while RUN is 0: GRID_LEFT at 0x0000 and GRID_RIGHT at 0x0400, 1,024
   words each, which one transaction each can carry.
2. Write the shadow registers (plane coefficients, D, the disparity range, TOLERANCE,
   PLANE_ENABLE, CX, CY, KZ and SHIFT), then CONTROL.COMMIT, and read CONTROL until COMMIT reads 0.
3. Write CONTROL.CAL_DONE.
4. Write CONTROL.RUN = 1, in a write of its own, since a write that sets RUN and CAL_DONE together
   is refused.

At the fastest ``spi_sclk``, 8 ``core_clk`` periods, a grid of 1,024 words takes 32,792 clocks, or
2.0 ms. Plane coefficients and the other shadow registers can change during traffic by step 2
alone, and the new set applies at the next window boundary. D changes only between frames. A BIST
run leaves the registers alone, so after it steps 1, 3 and 4 are enough. The register map and the
rules for each field are in the interface specification, section Registers.


JTAG and memory BIST
====================

The TAP is IEEE 1149.1 without a boundary-scan register, so EXTEST and SAMPLE/PRELOAD select
BYPASS and no BSDL file is delivered. Its instructions are IDCODE, BYPASS and three BIST
instructions, and the interface specification, section JTAG and memory BIST, gives their codes,
the registers and the BIST procedure step by step. In short, the host stops the pipeline over SPI
with RUN at 0, waits for PIPELINE_IDLE, starts the run over the TAP, polls MBIST_STATUS until done,
reads each macro's fail flag and first failing address from MBIST_RESULT, and then loads the
calibration again. A start is taken only while the pipeline is stopped with ``link_hold`` high. A
run takes 19.3 us at 133 MHz.

IDCODE reads 0x1051C001: version 0x1, part number 0x051C, and a manufacturer identity of 0, which
is a placeholder. Integration must put its JEP106 code into bits 11:1 of ``IDCODE_VALUE`` in
``jtag_tap`` before tape-out, and change the IDCODE that the testbenches expect with it. This
changes the RTL and therefore the layout.

``make bist-netlist`` runs this procedure on the final netlist: March C- on all twelve macros, then
a stuck bit in each macro in turn, with every fail flag and first failing address read over the TAP
and compared.


Scan test
=========

Scan uses eight chains. With ``test_mode`` high, chain k runs from ``link_data[k]`` to
``host_data[k]``, for k from 0 to 7. Each chain holds its ``core_clk`` flops first and its
``link_clk`` flops last. In the final layout of run route-3 (commit 170b3a5) five chains hold 1,542
flops and three 1,543, with a lockup latch at each of the 8 changes from ``core_clk`` to
``link_clk``, so a full load takes 1,543 shift cycles (61.7 us at 25 MHz). The chain orders come with the
hand-off views. The TAP and the two scan-enable retiming registers are not scanned.

Throughout scan the tester holds ``test_mode`` high, ``rst_n`` high, ``jtag_trst_n`` low,
``spi_cs_n`` high and ``spi_sclk`` low. With ``test_mode`` high, ``rst_n`` clears every flop
directly, so a reset is applied only between shift cycles and released at least 40 ns before the
next clock edge.

1. Shift: ``scan_en`` high, ``core_clk`` and ``link_clk`` at 25 MHz in phase. Scan inputs are
   valid no later than 16 ns after the rising edge, and scan outputs no later than 18 ns before
   the next one.
2. End of shift: ``scan_en`` low after the second-to-last shift pulse, so that the last shift still
   sees it high.
3. Launch and capture: one pulse to launch, at least 7.518 ns after the last shift pulse, and one
   to capture 7.518 ns after the launch, on ``core_clk`` alone or on ``link_clk`` alone. The other
   clock stays still. Paths between the two clocks are never launched and captured at speed.
4. Unload: ``scan_en`` high after the capture pulse, within the 16 ns input budget before the first
   shift-out pulse, then shift at 25 MHz as in step 1, which also loads the next pattern.

Scan enable reaches the flops through one retiming register in each domain, ORed with the pad, so
it rises with the pad but falls only on a clock edge, and its fall is timed to the launch edge at
133 MHz. For launch and capture the constraints assume that the tester holds ``host_ready`` high
and ``link_data``, ``link_valid`` and ``link_first`` still, and masks ``host_data``,
``host_valid``, ``host_last``, ``host_clk``, ``link_hold``, ``spi_miso``, ``irq`` and ``jtag_tdo``.
The scan outputs on ``host_data[7:0]`` are strobed in shift alone.

The clock gates' test input is tied to ``test_mode``, so the registers behind them load on every
capture pulse and the gate enables themselves are not tested by scan.


Hand-off
========

``make handoff`` writes the views into ``build/flow/handoff``: the GDS with seal ring and fill, the
LEF, Liberty for the slow, typical and fast corners, the netlist, SPEF, the constraints and the
chain orders. The constraints cover the four modes in one file and read the mode from the
environment variable ``SIGNOFF_MODE`` (``func``, ``shift``, ``loc`` or ``bist``).


What was run and what was not
=============================

The chip is not signed off. The whole sign-off run on the routed, sealed and filled layout of run
eco-1 ends in SIGNOFF FAIL, and every miss stands in the project's pending list with its figure.
The figures below are those recorded for eco-1.

.. list-table:: Run on the final layout (eco-1)
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Setup, slow corner, 5% OCV
     - func and bist -1.173 ns (the ``host_ready`` round trip), loc -0.620 ns (the crossbar),
       shift +1.151 ns. Typical and fast corners met.
   * - Hold
     - slow corner -0.211 ns at the ring macros' data inputs and -0.293 ns on scan paths in
       shift, fast corner -0.008 ns (func) and -0.067 ns (shift)
   * - Host port
     - outputs met, ``host_ready`` missed by 1.17 ns at the slow corner
   * - Insertion delay from the clock pad
     - ``core_clk`` 3.379 ns, and ``link_clk`` 3.957 ns at the host output registers, over the
       3.5 ns limit
   * - Static IR drop at the workload's power
     - VDD 0.74%, VSS 0.79%, within 1.6%
   * - Supply current density
     - worst 59.3% of the DC limit
   * - Power at the workload's activity
     - 138.5 mW, as the sign-off reports it
   * - LVS
     - passes on the sealed and filled GDS
   * - DRC, the kit's deck
     - 665 markers: 530 NW.b1, 96 TopVia2 width and space, 39 local density windows
   * - Testbench on the synthesized and the final netlist
     - every run passes, the BIST runs with a stuck bit in two macros among them
   * - Scan shift through every chain, final netlist
     - passes, 201 bits a chain
   * - Launch-off-capture patterns, final netlist
     - 35,020 flop comparisons, no mismatch

For integration this means that, until the misses are closed, the chip takes ``host_ready`` at the
slow corner only if it arrives about 1.2 ns earlier than its budget allows, hold is not met at the
ring macros' data inputs and on scan paths at the slow corner, and the GDS is not clean against
the kit's DRC deck.

Not run or not checked:

- The pads at the 5 pF load have not been simulated at board level. Their delays come from the
  kit's Liberty tables alone.
- The hand-off views were written but not compared with anything.
- The scan shift and launch-off-capture simulations have zero delay with both clocks in phase, so
  they cannot show whether a lockup latch is needed, which is left to the shift-mode timing.
  Random patterns change only 33 of the 652 link-domain flops.
- The single-clock timing exceptions, into the reset synchronizers' clears and into scan data
  outside shift, have written reasons but no proof or testbench assertion.
- The TAP has not been checked against IEEE 1149.1 by any tool.
- The SRAM timing rests on the macro's own slow, typical and fast Liberty views, and the memory
  model of the simulations is the project's own.
