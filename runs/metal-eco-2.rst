===========
metal-eco-2
===========

The metal-only ECO of release 1.1 built by ``make layout`` from a clean clone of commit 7e15e93,
with ``build/start`` holding the finished layout of run setup-round-1 in place of a build of
commit d8ddfca (it has the same hold ECO database as the clean builds of run `repeat-2`_ and the
fill keep-out of d8ddfca, but it was built stage by stage by hand, not by one ``make``). The run
took 50 min: synthesis of this checkout's RTL, the ECO, the flow's final report and GDS, the seal
ring and fill, and the hand-off views.

.. code-block:: text

   ECO: u_core/u_calibration_registers/_4188_ drives the SCE of 77 clock gates, A_N on net31437
   ECO: scan enable from core_clk_scan_enable_net_762, driver 41.5 um from the gate
   ECO scratch: 108486 nets held as 1416241 special shapes, routing net31437, core_clk_scan_enable_net_762
   ECO scratch: net31437 routed, 1733.68 um of segments, 21 vias
   ECO scratch: core_clk_scan_enable_net_762 routed, 110.52 um of segments, 17 vias
   ECO: net31437 spliced, 43 wire and via statements
   ECO: core_clk_scan_enable_net_762 spliced, 43 wire and via statements

Sign-off
========

``signoff run`` with ``--only`` every check but DRC, eight jobs:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 457 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  rtl          7 of 7 items passed, 1296 s
   PASS  slack        78 of 78 items passed, 681 s
   PASS  gatesim      24 of 24 items passed, 977 s
   PASS  mutants      2 of 2 items passed, 1114 s
   PASS  lvs          23 of 23 items passed, 2436 s
   SIGNOFF PARTIAL stereo_chip (not signed off): 28 passed; not run: drc, rebuilt, levels, goals, faults, record

Worst slack in ns from the sign-off sessions (setup / hold):

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
   * - func, bist
     - +0.275 / +0.145
     - +1.934 / +0.131
     - +2.739 / +0.103
   * - shift
     - +1.982 / +0.145
     - +3.784 / +0.131
     - +3.911 / +0.103
   * - loc
     - +0.308 / +0.145
     - +3.179 / +0.131
     - +3.911 / +0.103

In ``loc`` the clock gates' test pins, now timed from the core retiming register, keep +1.429 ns
of setup at the slow corner and +1.300 ns of hold at the fast corner.

Checks of make final-checks
===========================

.. code-block:: text

   loc_gate_pattern: PASS, 3 patterns, 1903 gated registers held with the enable low and 17 loaded with it high, 657 s
   loc_gate_pattern: FAIL, 1356 gated registers unloaded other than their enables allow, 0 held and 45 loaded as they should, 671 s
   loc_gate_pattern_start_layout: PASS, the check rejected the start layout's gates
   gds_xor: PASS, every base layer equal

The first run of the gate pattern stopped on both databases at a clock tree dummy load
(``clkload612``, an inverter on a gated clock that drives nothing), since the check had been tried
on placed databases only. It now passes over cells that drive nothing.

The XOR with the start's sealed GDS changed only metal and via layers, but the fill (datatype 22)
changed over 1,919 um2 of Metal1 to 21,315 um2 of TopMetal1, since the keep-out list was computed
again from the ECO's own timing. The ECO now reuses the start's keep-out list. The seal ring and
fill redone by hand on the same final GDS with the start's list gave this XOR against the start
(every other layer and datatype 0.000):

.. code-block:: text

   Layer kind  GDS layer  Area changed (um2)  Shapes in the XOR
   Metal2      10/0                   34.981                 29
   Via1        19/0                    0.038                  2
   Via2        29/0                    0.361                 10
   Metal3      30/0                   97.531                 40
   Metal3      30/22                 294.902                231
   Via3        49/0                    0.361                 10
   Metal4      50/0                  218.213                 30
   Metal4      50/22                 227.075                255
   Via4        66/0                    0.217                  6
   Metal5      67/0                   16.282                  9
   Metal5      67/22                 146.839                 30
   20 base layers and datatypes compared
   gds_xor: PASS, every base layer equal

Datatype 0 is the two nets' wires and datatype 22 the fill in the tiles that they cross.

Not run: DRC, the rest of ``make final-checks`` and ``--release``. This is not a sign-off of
release 1.1, whose start layout must come from a clean build of d8ddfca.

.. _repeat-2: repeat-2.rst
