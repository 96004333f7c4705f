=======
route-5
=======

Flow run r7: the ECO of route-4 run again on route-4's routed database (``5_3_fillcell.odb``),
with the changes of commit 16ae5b4 and those after it: extraction with a process corner at
sign-off's scaling of 1.12 and 0.88, 0.25 ns of hold kept at chain heads fed from their pads,
slew and capacitance kept 30% clear on the new global routes, and a last repair round on the
extracted wires after the full route. It did not reach a finished layout, and no sign-off ran on
it.

First ECO, without the last round
=================================

With the wire capacitance in the extraction, the ECO's first look at the routed database was
far milder than in route-4, and its first hold repair far smaller:

.. code-block:: text

   Before the ECO:  worst slack max -0.08  worst slack min -0.07     (route-4: -0.33)
   [INFO RSZ-0046] Found 104 endpoints with hold violations.          (route-4: 718)
   [INFO RSZ-0032] Inserted 39 hold buffers.                          (route-4: 385)
   ECO: 5 delay cells at chain heads fed from their pads

The stage judge on the routed result, with the sign-off constraints and sign-off's scaling of
the extraction, one mode and corner a session:

.. code-block:: text

   JUDGE func slow    worst slack max 0.156   min -0.076   2 hold endpoints
   JUDGE shift fast   worst slack max 3.694   min -0.039   5 hold endpoints

Setup held. The chain heads were met. The hold misses moved to grid_right_2's BIST data inputs
(``A_BIST_DIN[6]`` and ``[8]``, -0.076 ns at the slow corner) and grid_right_3's BIST address,
which had at least 0.1 ns on the global routes: the full route moves the macro's clock wires and
the data wires alike, so every full route leaves a few such misses somewhere. That is what the
last round was for.

Last round on the routed wires
==============================

The last round stopped three times before its first repair:

.. code-block:: text

   On the routed wires:
   worst slack max -0.56
   worst slack min -0.08
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco_hold.tcl, 230 EST-0104

The second time it had estimated every net from the global routes first, and the third time it
had written the extraction before that estimate and read it after; it then reported the refusal
and went on, so the ECO's result equals the first one's:

.. code-block:: text

   ECO: last round refused, repair_design: EST-0104
   ECO: last round refused, repair_timing: EST-0104
   ECO: 0 cells new or resized on the routed wires, 0 nets routed again

The resizer refuses an incremental repair while it holds nets changed since its last estimate.
Separate sessions on the database written before the last round (``5_4_eco_routed.odb``) ran
the same repair with the nets kept, with the incremental global route started before or after
the estimate, and with placement estimates, without the error, so the change that it holds
comes from this session's routing; a separate session cannot route its changes (DRT-1010,
route-4's record).

What follows
============

A fourth ECO run took the last round's estimate from placement instead of the global routes,
and the round ran in the session that routed:

.. code-block:: text

   ECO: 109 cells new or resized on the routed wires, 216 nets routed again
   [INFO RSZ-0046] Found 120 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 100 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   After the ECO:  worst slack min 0.10

The router took the changed nets incrementally, from 585 markers to none. The stage judge on its
result, with the sign-off constraints and sign-off's scaling of the extraction:

.. code-block:: text

   JUDGE bist slow    worst slack max 0.162   min 0.111   0 violating endpoints
   JUDGE loc slow     worst slack max 0.162   min 0.111   0 violating endpoints
   JUDGE shift slow   worst slack max 2.033   min 0.111   0 violating endpoints
   JUDGE loc fast     worst slack max 3.665   min 0.106   0 violating endpoints
   JUDGE shift fast   worst slack max 3.665   min 0.106   0 violating endpoints

The func judge sessions stopped on a parasitics file that two judges wrote at once; the sign-off
run below times func in their place.

Finished layout
===============

The fourth ECO's database was then taken through the pad straps, the final stage, the seal ring
and fill and the hand-off views (``make pad-straps final gds-finish handoff``), and sign-off ran on
it with every check but the four that do not read the layout (design, bench, coverage and
mutants) and drc, which ran on its own:

.. code-block:: text

   signoff run signoff/stereo_chip.toml --only lock,size,gatesim,equiv,rtl,structure,crossings,
     placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,
     electrical,sdc,constrained,exceptions,goals -j 6
   fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   fail pending/hold/shift/*: nothing fails under the pending row ...: remove the row
   PASS  lvs          23 of 23 items passed
   error bench_cycles_per_left_peak: this run measured no figure bench_cycles_per_left_peak
   figures: ... setup_slack_ns=0.1622 hold_slack_ns=0.10588 ...

The drc check, run alone on the same layout, passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5059 s
   note: not counted: 870 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Every item of route-4's pending list is met, so the three rows were removed. The goals error
comes from leaving the bench out of this run. Worst slack (ns, setup / hold) from the sign-off
reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
   * - func, bist
     - +0.162 / +0.111
     - +2.012 / +0.111
     - +2.804 / +0.106
   * - shift
     - +2.033 / +0.111
     - +3.389 / +0.111
     - +3.665 / +0.106
   * - loc
     - +0.162 / +0.111
     - +3.126 / +0.111
     - +3.665 / +0.106

The worst hold endpoint is a grid macro's data input (``u_grid_left_3``), held at the ECO's
0.1 ns margin. ``make final-checks`` on this layout passes (utilization 51.79%, 109,810 cells,
insertion core_clk 3.273 ns and link_clk 3.347 ns, IR 0.62% and 0.74%, 36,276
launch-off-capture comparisons), ``make bist-netlist`` passes, and ``make handoff-readback``
reads every mode's worst slack back 0.0 ps apart. The slack figures of ``runs/signoff.csv`` were
renewed from this layout (``signoff run --only slack --record``).

This layout is not exactly the one that ``make`` rebuilds. The clean build of the release run
places every cell where route-4 did (all 101,673 instances of ``3_place.odb`` at the same place
and on the same master), but after the clock tree 222 of 108,468 instances differ: 198 trim
buffers of the host output registers' branch stand in other places under the same names, with
the same counts in every round, and a few hold cells follow them. Routing and the ECO then start from slightly different wires. The release run records the
clean build.
