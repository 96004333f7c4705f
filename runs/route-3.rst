=======
route-3
=======

The second full-size run after RTL freeze (flow run r5, layout from commit 170b3a5, whole
sign-off at commit 3af341a). It carried the changes committed after route-2: the three-cycle SPI
read with a one-hot decode and ``read_source`` kept in its own encoding, hold from host_ready left
out of repair, setup repaired before the host data nets are kept, the host output registers
1.5 ns after the link tree, clock tree buffers of drive 8 and 4, a macro halo of 4 um, pad straps
that overlap their own supply or keep 1.7 um from it, and the refitted wire RC. New in this run:
chains that take their ``core_clk`` flops first and end on ``link_clk`` flops, a leaf buffer for
registers hung on the tree builder's trunk nets, ``rst_n`` bounded by the shift period in
``shift`` and ``loc``, and slew and capacitance repaired with a fifth in hand in the ECO.

Global placement took 5 min, the tree 5 min, global route with its repairs 20 min, detailed
route 36 min, the ECO about 40 min and the seal ring and fill 26 min, at the pinned thread
counts.

Stages
======

The stitch gave eight chains of 1,542 and 1,543 flops, each ending on a host transmitter flop of
``link_clk``, with 8 lockup latches. The one band without ``link_clk`` flops (chain 0) traded one
flop with chain 1. The tree stage gave 6 trunk registers a leaf buffer, the link scan-enable
retiming register among them.

On the global routes the stage judge (sign-off constraints, fitted RC, one mode and corner a
session) gave, in ns:

.. code-block:: text

   JUDGE func slow    worst slack max 0.277   min  0.208
   JUDGE loc slow     worst slack max 0.277   min  0.208
   JUDGE shift slow   worst slack max 1.980   min -0.170   1 hold endpoint (chain 4's head, SCD from its pad)
   JUDGE func fast    worst slack max 2.876   min  0.128
   JUDGE shift fast   worst slack max 3.580   min -0.155

host_ready's round trip read +0.65 ns there. After detailed routing, on the database's own
extraction, setup was met in every mode (func +0.456 ns, loc +1.283 ns) and hold missed by
0.361 ns at the slow corner at 185 endpoints, mostly the host output registers' data inputs and
the right grid macros' BIST data inputs. The ECO then ran:

.. code-block:: text

   Before the ECO:  worst slack max 0.08  worst slack min -0.36
   [INFO RSZ-0046] Found 734 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 389 hold buffers.
   On the new global routes: [INFO RSZ-0046] Found 16 endpoints ... Inserted 16 hold buffers.
   After the ECO:   worst slack max -0.41  worst slack min 0.09

The -0.41 ns is the transmitter's point registers at the flow's 7.518 ns link period: the hold
repair put three delay cells (0.77, 0.65 and 0.76 ns) on gates that the point registers share
with the host output registers, which are clocked 1.5 ns late, and the full reroute left six
single-drive placement buffers on the same path.

Sign-off
========

``signoff run signoff/stereo_chip.toml -j 7 --record`` at commit 3af341a, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - func
     - -0.088 / +1.797 / +2.658
     - +0.118 / +0.089 / +0.075
   * - shift
     - +1.981 / +3.368 / +3.681
     - +0.118 / +0.089 / +0.075
   * - loc
     - -0.378 / +2.636 / +3.681
     - +0.118 / +0.089 / +0.075
   * - bist
     - -0.088 / +1.797 / +2.658
     - +0.118 / +0.089 / +0.075

.. code-block:: text

   OPEN  slack        75 of 78 items passed
   fail setup/func/slow_1p08V_125C: -0.088002 ns, u_core/u_calibration_registers/plane_select[11]$_DFF_PN0_/Q to u_core/u_calibration_registers/plane_word[5]$_DFF_PN0_/D; 2 of 26015 endpoints miss
   fail setup/loc/slow_1p08V_125C: -0.3784 ns, u_core/u_host_transmitter.next_valid_registered$_DFF_PN0_/Q to u_core/u_host_transmitter.point[27]$_DFFE_PP_/D; 18 of 38322 endpoints miss
   PASS  crossings    32 of 32 items passed
   PASS  electrical   37 of 37 items passed
   PASS  clocks       32 of 32 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF OPEN stereo_chip (not signed off): 28 passed; open: slack

Against route-2: host_ready's round trip is met (+0.036 ns at ``host_data[2]``, against
-1.462 ns), recovery from ``rst_n`` in the test modes is met under the shift period's bound, the
crossings check passes with every chain ending on a ``link_clk`` flop and no chain part ending on
a synchronizer first stage, the slews, capacitances and the clock pin's slew pass (the ECO's
margin of a fifth, and the trunk leaf buffers), and the rtl check passes with ``read_source`` kept
in its own encoding. The SPI read's plane word is down from -0.754 ns to -0.088 ns, but its
single-drive gates carry 0.9 to 1.4 ns slews on the ECO's wires. The new miss in loc is described
above. Hold keeps at least 75 ps at every corner.

The kit's DRC deck finds no marker on the sealed and filled GDS (route-2: 530 NW.b1 and one
TM1.b), and LVS passes. Power at the workload's activity is 120.5 mW.

Own checks
==========

``make final-checks`` parts, run one by one on this layout: the floorplan check passes every
item (utilization 51.85%, window 51.5% to 52.5%; route-2 53.11%), the scan shift and the
launch-off-capture patterns (36,276 flop comparisons) pass on the final netlist, the reset X check
passes, IR drop is 0.62% (VDD) and 0.74% (VSS) at the workload's power and current density at
most 36.6% of the DC limit. The insertion check fails on link_clk:

.. code-block:: text

   core_clk  slow  register   11696   2.427   2.690   3.276
   link_clk  slow  register     653   0.850   2.025   3.660 above 3.5

``make bist-netlist`` passes on the final netlist (13 runs of 12 macros, every injected fault's
macro and first failing address read back over the TAP), ``make handoff-readback`` gives the
sign-off worst slack in every mode at the slow corner 0.0 ps apart, and ``make chain-orders``
passes. The timing and supply summary is in `route-3-timing.rst <route-3-timing.rst>`_.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
   * - Worst setup, slow (ns)
     - -1.462 (host_ready)
     - -0.378 (loc, point registers)
   * - Worst hold (ns)
     - +0.096
     - +0.075
   * - Failing sign-off checks
     - rtl, crossings, drc, slack, clocks, electrical
     - slack
   * - DRC markers
     - 531
     - 0
   * - Utilization
     - 53.11%
     - 51.85%
   * - link_clk insertion, slow (ns)
     - 3.468 (placement estimate)
     - 3.660 (sign-off extraction)

What follows
============

Committed after this run (commit 5a0a372) and running as flow run r6 from this run's placement:
the host output registers 1.2 ns after the link tree instead of 1.5 ns, every net from the
host_ready pad to the output registers kept from hold delay (route-3's repair put a 0.68 ns delay
cell on a gate in front of ``host_data[2]``), and a setup repair with 0.2 ns of margin on the
ECO's new global routes. The insertion check of the final layout now reads the sign-off run's
extraction: the placement estimate on this database gave link_clk 4.198 ns, the extraction
3.660 ns.
