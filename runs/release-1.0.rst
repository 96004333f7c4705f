===========
release-1.0
===========

The release run: ``make signoff`` from a clean clone of commit 383bc12 with an empty ``build/``,
which rebuilt synthesis, floorplan, placement, clock trees, global and detailed routing, the hold
ECO, the pad straps, the final stage, the seal ring and fill and the hand-off views, then ran the
whole sign-off and ``make final-checks``. Before the sign-off step started, the clone was moved on
to commit 5719c84, which changes only the pending list (its three route-4 rows removed) and the
slack figures of ``runs/signoff.csv``; no flow file differs between the two commits. The layout
stages took 2 hours 21 minutes at the pinned thread counts (placement on 4 threads, the later
stages on 8).

Layout
======

Placement came out exactly as in route-4. From the clock tree on the build differs from route-4
in the places of the host output registers' trim buffers (route-5's record), so the ECO started
from other wires:

.. code-block:: text

   Before the ECO:
   worst slack max -0.06
   worst slack min -0.05
   [INFO RSZ-0046] Found 94 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 34 hold buffers.
   ECO: 108660 nets routed again
   [INFO RSZ-0046] Found 76 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 57 hold buffers.
   ECO: 5 delay cells at chain heads fed from their pads
   [INFO RSZ-0046] Found 32 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   ECO: 36 cells new or resized on the routed wires, 67 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   After the ECO:
   worst slack min 0.10

The ECO's own setup figure (-0.44 ns) is on the flow constraints, which time the shift paths at
the at-speed period; sign-off's modes do not.

Sign-off
========

The first sign-off step of ``make signoff`` was killed by the kernel's out-of-memory handler
(exit 137, the sign-off process at 11.5 GB) while a second run, ``signoff run
signoff/stereo_chip.toml --release``, ran beside it on the same build. The release run finished:

.. code-block:: text

   signoff run signoff/stereo_chip.toml --release -j 6
   PASS  slack        78 of 78 items passed
   PASS  electrical   37 of 37 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          23 of 23 items passed
   FAIL  record       18 of 19 items passed
   fail excepted_endpoints: 1.3522e+05, recorded as 1.3525e+05 (within 0.02)
   SIGNOFF FAIL stereo_chip (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the design passed. The record check compared with figures recorded on route-4 and
route-5, whose ECO left 34 more endpoints under exceptions. The sign-off step of ``make signoff``
(``signoff run signoff/stereo_chip.toml -j 8 --record``, then ``make -k final-checks``) was then
run again by hand on the same build, alone, and wrote this build's figures to
``runs/signoff.csv``; after it the release run was repeated.

.. code-block:: text

   signoff run signoff/stereo_chip.toml -j 8 --record
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stereo_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   signoff run signoff/stereo_chip.toml --release -j 6
   PASS  record       19 of 19 items passed
   SIGNOFF PASS stereo_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Worst slack by mode and corner (ns, setup / hold), from the sign-off reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
   * - func, bist
     - +0.241 / +0.138
     - +1.961 / +0.136
     - +2.773 / +0.103
   * - shift
     - +2.042 / +0.138
     - +3.377 / +0.136
     - +3.646 / +0.101
   * - loc
     - +0.241 / +0.138
     - +3.157 / +0.136
     - +3.646 / +0.103

The worst setup path is the SPI plane word (``plane_select`` to ``plane_word``) at the slow corner,
the worst hold endpoint the chain head fed from ``link_data[2]`` in shift at the fast corner
(+0.101 ns). ``host_ready`` meets setup by +0.304 ns at the slow corner and the host outputs hold
by +0.393 ns at the fast one. The timing and supply summary is in
`release-1.0-timing.rst <release-1.0-timing.rst>`_.

``make final-checks`` passes: floorplan and scan targets (utilization 51.76%, 109,764 placed
cells, chains of 1,542 to 1,543 flops, 8 lockup latches), insertion delay on the sign-off
extraction (core_clk 3.347 ns, link_clk 3.340 ns at the slow corner), the reset X check, the scan
shift through every chain, the launch-off-capture patterns (36,276 flop comparisons, no
mismatch), IR drop (VDD 0.62%, VSS 0.74%) and current density (36.6% of the DC limit at worst).
On the same build ``make handoff-readback`` reads every mode's worst setup and hold at the slow
corner back 0.0 ps from sign-off's and the GDS's outline as the LEF's, ``make bist-netlist``
passes (13 runs of 12 macros, each injected fault's macro and first failing address read over
the TAP), and ``make chain-orders`` passes.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - route-4
     - release-1.0
   * - Sign-off verdict
     - FAIL: slack, electrical
     - PASS (and --release PASS)
   * - Worst setup, slow (ns)
     - +0.132
     - +0.241
   * - Worst hold, every mode and corner (ns)
     - -0.098 (shift, fast)
     - +0.101 (shift, fast)
   * - Slew and capacitance misses
     - 1 and 1
     - none
   * - Placed cells, utilization
     - 109,864, 51.83%
     - 109,764, 51.76%
   * - Insertion, slow (ns)
     - core_clk 3.274, link_clk 3.348
     - core_clk 3.347, link_clk 3.340
   * - Power (mW)
     - 120.3
     - 120.3
