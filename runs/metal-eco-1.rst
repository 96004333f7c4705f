===========
metal-eco-1
===========

A first run of the metal-only ECO of release 1.1, on the finished layout of run `repeat-1`_
(commit e517c2d), to try the scripts and the sign-off configuration before the start layout of
release 1.0.1 exists. The scripts ran by hand, one after the other, in a flow variant of their
own, with the RTL of this checkout synthesized for the equivalence check. Its figures describe
this trial and not a release.

Rewire and route
================

.. code-block:: text

   ECO: u_core/u_calibration_registers/_4188_ drives the SCE of 77 clock gates, A_N on net31437
   ECO: scan enable from core_clk_scan_enable_net_762, driver 41.5 um from the gate
   ECO scratch: 108486 nets held as 1416258 special shapes, routing net31437, core_clk_scan_enable_net_762
   ECO scratch: net31437 routed, 1733.68 um of segments, 21 vias
   ECO scratch: core_clk_scan_enable_net_762 routed, 110.52 um of segments, 17 vias
   ECO: net31437 spliced, 43 wire and via statements
   ECO: core_clk_scan_enable_net_762 spliced, 43 wire and via statements

The first version of the rewire traced every SCE pin and found three drivers, since the scan
flops have SCE pins too. It now looks only at the clock gates. The test-mode net keeps its other
four loads and its antenna diode. The scan-enable leaf net had seven loads and takes the eighth,
the fanout limit of the tree.

The scratch session reads the rewired DEF, turns every other signal net's wires into special
wires and routes the two touched nets. Global routing gave 1,958 um, and detailed routing ended
with no violation in 26 s. Before the ECO the two nets had 1,805.0 um with 25 vias and 79.8 um
with 15 vias.

The decoder's ``getRect`` cannot be called from Tcl, and OpenDB's incremental DEF reader did not
load the nets' wires, so the splice copies each wire path by path through the wire encoder and
takes the offsets of the router's patches from the scratch session's DEF. The spliced database
is written to DEF again, and the two nets' routing there must match the scratch route's word for
word. The flow's final report and GDS took 5 min, and the seal ring and fill 45 min.

XOR
===

``scripts/gds_xor.py`` on the sealed GDS of repeat-1 and of this run, KLayout, 10 min:

.. code-block:: text

   Layer kind  GDS layer  Area changed (um2)  Shapes in the XOR
   Metal1      8/0                     0.000                  0
   Metal2      10/0                   34.981                 29
   Metal2      10/22                 250.579                221
   Via1        19/0                    0.038                  2
   Via2        29/0                    0.361                 10
   Metal3      30/0                   97.531                 40
   Metal3      30/22                 731.815               1439
   Via3        49/0                    0.361                 10
   Metal4      50/0                  218.213                 30
   Metal4      50/22                 700.944                387
   Via4        66/0                    0.217                  6
   Metal5      67/0                   16.282                  9
   Metal5      67/22                 223.317                187
   20 base layers and datatypes compared
   gds_xor: PASS, every base layer equal

Datatype 22 is the fill, which is redone in the tiles where the wires changed. Every other metal
and via datatype and both top metals are unchanged.

Sign-off
========

``signoff run`` with this trial's files and ``--only`` every check that needs neither DRC nor
LVS, at four jobs, 31 min:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 438 s
   PASS  equiv        6 of 6 items passed, 455 s
   PASS  rtl          7 of 7 items passed, 1864 s
   FAIL  slack        75 of 78 items passed, 905 s
   fail setup/func/slow_1p08V_125C: -0.049169 ns (at least 0), ... bin_counts[69] ...; 9 of 26018 endpoints miss
   fail setup/loc/slow_1p08V_125C: -0.049169 ns (at least 0), ... bin_counts[69] ...; 9 of 38390 endpoints miss
   fail setup/bist/slow_1p08V_125C: -0.049169 ns (at least 0), ... bin_counts[69] ...; 9 of 26018 endpoints miss
   FAIL  gatesim      23 of 24 items passed, 1736 s
   fail final/test=spi_jtag: fails from seed1, seed2, seed3, ones: %Error: RM_IHPSG13_1P_256x32_c2_bm_bist.sv:112:
     Assertion failed in stereo_chip_tb.dut.u_u_core.u_grid_left_3.u_macro.unnamedblk4: ...
     access within one cycle of an A_BIST_EN change

Bench, structure, placement, antenna, crossings, parasitics, electrical, corners, exceptions,
constrained, clocks, sdc and routing passed. The setup misses are the start layout's own (run
repeat-1), unchanged by the ECO. ``loc`` times 76 more endpoints than on the start layout, the
clock gates' test pins, which the start layout's constraints held constant through ``test_mode``,
and none of them misses.

The first ``equiv`` run failed on 1,900 registers, those behind the clock gates. In the RTL the
core retiming register reaches the gates' test input, and the comparison takes it in any state,
while in the layout its only load is the flow's OR, whose inputs the configuration holds low. The
configuration now holds the clock gates' test pins low as well, so ``equiv`` does not judge the
test input, and the launch-off-capture gate simulation in ``make final-checks`` covers it.

The gatesim miss on the ECO's final netlist was not diagnosed in this run; it is listed in the
README.

.. _repeat-1: repeat-1.rst
