===========
release-1.2
===========

The release run of 1.2: a clean clone of one commit with an empty ``build/``, in a folder of its
own, ``make layout`` at the pinned thread counts (placement on 4 threads, the later stages on 7),
then ``make stage-sha1``, the sign-off runs, ``make -k final-checks`` and the hand-off checks.
The last clone, of f3424a8, is release 1.2 (see Layout and sign-off of f3424a8).

Clones
======

Eight clones were started before the last one. Each stopped or failed for a fault that the next
commit mends:

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - Commit
     - Started
     - Ended
     - Cause and mend
   * - 13768af
     - 08:50
     - stopped at global routing
     - The review of the RTL changes found that ``A_BIST_EN`` could still fall right after an
       access when ``rst_n`` reaches a collar later than the controller. 6316743 makes it wait
       for the collar's own command.
   * - 6316743
     - 09:10
     - stopped in placement
     - The fill's clock keep-out (2 um, and 1 um on the adjacent layers) would have taken Metal3
       below the density rules, which the trial on release-1.0.1's layout met by under a point
       with 1 um alone. 7c29e91 gives the clock wires 1 um on their own layer.
   * - 7c29e91
     - 09:15
     - failed in global placement
     - ``[ERROR FLW-0923] Chain 2 has no link_clk flop to end a part on.`` The scan stitch's band
       trade counted synchronizer first stages as link_clk flops that could end a chain, and
       chain 2's band held no other. b7c3c31 trades for a flop that can end a chain.
   * - b7c3c31
     - 09:47
     - stopped in the hold ECO
     - The fill of run rebuild-1 stopped with a ``TypeError`` in ``gds_finish.py``, which would
       have stopped this build too, and rebuild-1's ECO refused its last setup repair
       (ODB-0372). c988565 mends both (``runs/rebuild-1.rst``).
   * - c988565
     - 11:31
     - stopped in its hold ECO
     - It carried the fill that left one Metal3 window at 24.24% on rebuild-1, and its
       ``fill_coupling.py`` took a relative sign-off folder. 9f8d838 passes every polygon that a
       fill pass cannot fill on to the next pass and adds the critical class of the keep-out
       (``runs/rebuild-1.rst``).
   * - 9f8d838
     - 14:23
     - release run SIGNOFF FAIL (gatesim, rtl, clocks)
     - The gate-level runs stopped on ``A_BIST_EN`` at power-up, synthesis merged triangulator
       registers, and one TAP register hung on a far clock leaf (below). 56ed64b, 27dae61 and
       983f866 mend the three.
   * - 4d0f0d9
     - 20:44
     - release run SIGNOFF PASS, ``make final-checks`` FAIL (insertion delay with the fill)
     - With the drawn fill, ``link_clk`` reached 3.592 ns at the host output registers (see
       Layout of 4d0f0d9). 396dc44 keeps the fill 1 um off the ``link_clk`` tree on the layers
       above and below as well.
   * - f3424a8
     - 02:29, next day
     - signed off
     - see Layout and sign-off of f3424a8

Layout of 9f8d838
=================

The clone was started at 14:23, and ``6_final.odb`` was written at 18:09. Synthesis, placement
and global routing repeat c988565's figures exactly:

.. code-block:: text

   Scan chain 0: 1542 flops ... Scan chain 7: 1543 flops
   Total          3831934        779883           20.35%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7592270 um
   worst slack max -0.09   worst slack min 0.14
   ECO: 62 cells new or resized on the routed wires, 121 nets routed again
   After the ECO:
   worst slack max -0.16
   worst slack min 0.08

The ECO's last round ran without a refusal. Its figures are on the flow constraints, which time
the shift paths at the at-speed period. The sealed GDS:

.. code-block:: text

   2df70136d623beeeef17996fba1302653ac0528fae71e25e8ec596df171c1ba1  6_final_sealed.gds

Recorded figures
================

``signoff run signoff/stereo_chip.toml --only
bench,size,placement,routing,power,corners,parasitics,slack,constrained,exceptions --record -j 8``
in the clone passed every check that it ran (``SIGNOFF PARTIAL``, 10 passed) and wrote
``runs/signoff.csv``, which this commit carries. Worst slack in ns from its slack check:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - slow, setup / hold
     - typical, setup / hold
     - fast, setup / hold
   * - func, bist
     - +0.301 / +0.096
     - +1.892 / +0.116
     - +2.664 / +0.100
   * - shift
     - +2.940 / +0.096
     - +3.352 / +0.116
     - +3.617 / +0.084
   * - loc
     - +0.325 / +0.096
     - +3.194 / +0.116
     - +3.617 / +0.105

The worst setup path is ``host_ready`` to ``host_last`` (+0.301 ns, +0.179 ns on rebuild-1),
and ``loc``'s is the crossbar's ``group_select`` to ``fine_hits`` (+0.325 ns). The worst hold
path is shift's, from a predictor register to a plane shadow register at the fast corner
(+0.084 ns), and the slow corner's is a grid write register into its macro's ``A_DIN``.
Power at the workload's activity is 120.8 mW.

Release checks
==============

``make -k final-checks`` and ``signoff run signoff/stereo_chip.toml --release -j 6`` were
started in the clone at 18:27.

``make -k final-checks`` stopped at its IR step, because the recorded run above leaves out the
ir check whose figures it reads:

.. code-block:: text

   FAIL: /var/cache/rel7/main/build/signoff/record/report.json: the run has no ir check

Its steps up to that one passed (floorplan and scan checks, insertion delay, the reset
X-check, scan shift and the launch-off-capture pattern). The steps after it were then run one by
one in the clone:

.. code-block:: text

   core_clk  slow  register   11700   2.476   2.710   3.010
   link_clk  slow  register     653   0.842   2.073   3.250
   PASS: insertion delay of core_clk and link_clk within 3.5 ns at slow and fast
   scan_shift: PASS, 1744 shift cycles, 125 s
   loc_pattern: PASS, 3 patterns, 36175 flops compared, 854 masked, 883 s
   loc_gate_pattern: PASS, 3 patterns, 2734 gated registers held with the enable low and 30 loaded with it high, 822 s
   PASS: every supply wire and via of VDD and VSS within 70% of the DC limit
   PASS: no mode loses half of its worst setup or hold slack to the drawn fill
   PASS: insertion delay of core_clk and link_clk within 3.5 ns at slow

With the fill, the latest clock arrivals at the slow corner are 3.087 ns (``core_clk``) and 3.464 ns (``link_clk``), the second 36 ps inside the limit. The fill adds 105.2 pF to 905.5 pF of wire (11.6%). With it, worst setup is +0.222 ns in func,
loc and bist (+0.301 and +0.325 ns without), shift +2.208 ns, and worst hold +0.080 ns. The
current density ran on ``signoff run --only ir``'s folder. ``scripts/ir_per_rail.py`` was not
run: that folder has no power figure, and the release run's, which has both, had not finished.
So ``make final-checks`` has not passed as one command on this build.

The release run, at 19:21, had finished every check but LVS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1808 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 1697 s
   FAIL  gatesim      0 of 24 items passed, 1284 s
           fail synth/test=workload: fails from seed1, seed2, ones: %Error: RM_IHPSG13_1P_256x32_c2_bm_bist.sv:120: Assertion failed in stereo_chip_tb.dut.u_u_core.u_ring_left_odd.u_macro.unnamedblk4: stereo_chip_tb.dut.u_u_core.u_ring_left_odd.u_macro: access within one cycle of an A_BIST_EN change (1 to 0; ...
   FAIL  clocks       28 of 32 items passed, 1443 s
           fail slew/func/typ_1p20V_25C: 163.8 ps (at most 150), u_core/u_jtag_tap/dr_shift[72]$_DFFE_PN0P_/CLK; 1 of 12496 pins over
   FAIL  rtl          5 of 6 items passed, 2199 s
           fail registers: 1130 of 12628 registers' next states differ from the RTL: u_core.u_triangulator.depth[0], ... and 1125 more
           note: 12 registers of the RTL have no partner: u_core.u_triangulator.stage_divisor[0], u_core.u_triangulator.stage_divisor[112], ...

Every other check passed (slack, corners, electrical, crossings, equiv, structure, mutants,
coverage, power, routing and the rest). Three checks fail, none of them a layout fault, and none
was seen before, since no earlier run of release 1.2's RTL ran gatesim, the typical corner's
clock checks or rtl:

- gatesim: every run of the synthesized netlist stops on the macro model's check of
  ``A_BIST_EN``, in a ring macro, with every initial state (seed1, seed2, ones). ``A_BIST_EN``
  has had no reset since f92e61b, so in the netlist it starts in any state and falls at the
  first edge after ``rst_n``, and the model sees an access in the cycle next to that change. The
  RTL runs of the bench start it at 0. Not diagnosed further in this run.
- clocks: one TAP register's clock pin has 163.8 ps of slew at the typical corner, against
  150 ps, in every mode.
- rtl: the register mapping finds no partner for 12 of the triangulator's ``stage_divisor``
  registers, which synthesis has merged, and then 1,130 registers whose next states it cannot
  match. ``equiv`` passes.

The release run then finished with LVS passing:

.. code-block:: text

   SIGNOFF FAIL stereo_chip (not signed off): 27 passed; failed: gatesim, rtl, clocks; not applicable: frozen, rebuilt, levels, faults

Causes of the three failures
============================

- gatesim: the collar's ``A_BIST_EN`` register and the wrapper's ``A_MEN`` register both had no
  reset. Powered up at 1, the macro samples an access on the first edge, and ``A_BIST_EN`` falls
  after it. A bench case with every register at 1 (``tests/cases/powerup_ones.sh``) shows the
  same error on 9f8d838's RTL at the second edge (10 ns). 56ed64b clears ``A_MEN`` on
  ``rst_n``, and the case passes.
- rtl: the points file names the 12 registers without a partner: bit 0 of the eight stage
  copies of the divisor, which equals bit 0 of its triple, and bit 25 of the four partial
  products, which equals bit 24. The 1,130 differing registers are the triangulator's data
  stages. Their clock gates' test input was scan enable or the reset term, and the comparison
  holds the gates' test pins low, so with the reset low the RTL loaded stages that the netlist
  held. 27dae61 keeps only the upper bits of the triple, makes the products 25 bits wide, and
  drops the reset term, which changed nothing in function since every valid bit is clear during
  a reset.
- clocks: the tree builder hung ``dr_shift[72]`` (at x = 924 um) on the ``jtag_tck`` leaf
  ``clknet_5_28__leaf_jtag_tck_core`` whose buffer stands at x = 1952 um, with its three other
  registers near x = 2230 um. 983f866 moves every register more than 200 um from its leaf to
  the nearest leaf of the same tree with room. On 9f8d838's tree database it moves 40
  registers, ``dr_shift[72]`` to a leaf 247 um away.

Layout of 4d0f0d9
=================

The clone of 4d0f0d9 carries the three mends. It was started at 20:44, and ``make layout``
ended at 23:53. Before the layout reached the tree, ``signoff run --only rtl,gatesim`` on a
copy of the configuration that names the placed database passed both checks (gatesim 24 of 24
in 696 s, rtl 7 of 7 in 847 s, 130 of 39,545 compare points resting on random cycles). The tree
step moved 27 registers to a nearer leaf and left three between 202 and 250 um from theirs.

.. code-block:: text

   Scan chain 0: 1542 flops ... Scan chain 7: 1543 flops
   Total          3831934        781938           20.41%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7616656 um
   worst slack max -0.06   worst slack min 0.12
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 33 cells new or resized on the routed wires, 62 nets routed again
   After the ECO:
   worst slack max -0.42
   worst slack min 0.07

The flow's figures after the ECO are on its own constraints and estimates, which read the
crossbar paths about 0.45 ns slower than sign-off (run repeat-1). ``runs/release-1.2.png`` is
this layout (``make layout-image`` in the clone). The sealed GDS:

.. code-block:: text

   cff7ec2ebb4538833ab162f20e6b9bba14922f237679eb4a07791b04e9a8d3f0  6_final_sealed.gds

The recorded run (``--only
bench,size,placement,routing,power,ir,corners,parasitics,slack,constrained,exceptions --record``)
passed its 11 checks and wrote ``runs/signoff.csv``. Worst slack in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - slow, setup / hold
     - typical, setup / hold
     - fast, setup / hold
   * - func, bist
     - +0.222 / +0.129
     - +1.954 / +0.076
     - +2.730 / +0.059
   * - shift
     - +2.792 / +0.129
     - +3.289 / +0.076
     - +3.583 / +0.059
   * - loc
     - +0.222 / +0.154
     - +3.232 / +0.130
     - +3.583 / +0.102

The worst setup path is the crossbar's ``group_select_1`` to ``fine_hits_2`` in lane 3
(+0.222 ns, func, loc and bist), and the worst hold path is ``link_data[6]`` to its pad register
(+0.059 ns at the fast corner). Power at the workload's activity is 120.4 mW, and the static drop
is 0.63% on VDD and 0.75% on VSS at that power (limit 1.6%).

Release checks of 4d0f0d9
=========================

``signoff run signoff/stereo_chip.toml --release -j 6`` and ``make -k final-checks
SIGNOFF_OUT=build/signoff/record`` were started in the clone at 23:49, once the sealed GDS was
written. The release run ended:

.. code-block:: text

   FAIL  clocks       32 of 33 items passed, 1769 s
           fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row stereo_chip:clocks:slew/*/typ_1p20V_25C: remove the row
   FAIL  gatesim      24 of 25 items passed, 1772 s
           fail pending/*: nothing fails under the pending row stereo_chip:gatesim: remove the row
   FAIL  rtl          7 of 8 items passed, 1986 s
           fail pending/registers: nothing fails under the pending row stereo_chip:rtl:registers: remove the row
   SIGNOFF FAIL stereo_chip (not signed off): 27 passed; failed: gatesim, rtl, clocks; not applicable: frozen, rebuilt, levels, faults

So every check of the three mends passes on this layout (gatesim 24 of 24 runs, rtl with 136 of
39,545 compare points resting on random cycles, clock slew at every corner), and the run fails
only on the three pending rows that 4d0f0d9 still carried. 35178e1 removes them and changes
nothing else that the layout reads. A second checkout of 35178e1, with its ``build/`` linked to
the same layout, then ran ``--release`` again into ``build/signoff/release2`` (below).

The second release run, in the checkout of 35178e1 on the same layout, passed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1971 s
   PASS  drc          3 of 3 items passed, 2396 s
   PASS  lvs          23 of 23 items passed, 2761 s
   SIGNOFF PASS stereo_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole sign-off run, whose drc also runs the kit's extra rules (about 2.4 h), was not run on
this layout.

``make -k final-checks`` passed every step but the last:

.. code-block:: text

   check_floorplan: all checks PASS
   core_clk  slow  register   11700   2.368   2.652   3.159
   link_clk  slow  register     653   0.856   2.052   3.339
   PASS: insertion delay of core_clk and link_clk within 3.5 ns at slow and fast
   reset_xcheck: PASS, 11 s
   scan_shift: PASS, 1744 shift cycles, 91 s
   loc_pattern: PASS, 3 patterns, 36434 flops compared, 595 masked, 809 s
   VDD    316938     7.58    0.632      0.790  FILLER_270_4152/VDD on Metal1 at (2355.12, 1387.26)
   VSS    316926     9.04    0.753      0.942  FILLER_337_4328/VSS on Metal1 at (2439.60, 1640.52)
   PASS: every rail within 1.6% at the workload's power and 2% at 1.25 times it
   PASS: every supply wire and via of VDD and VSS within 70% of the DC limit
   loc_gate_pattern: PASS, 3 patterns, 2327 gated registers held with the enable low and 15 loaded with it high, 747 s
   PASS: no mode loses half of its worst setup or hold slack to the drawn fill
   core_clk  slow  register   11700   2.504   2.781   3.238
   link_clk  slow  register     653   0.935   2.226   3.592 above 3.5
   FAIL: insertion delay above 3.5 ns, or a corner could not be timed

The fill adds 106.0 pF to 905.3 pF of wire (11.7%). With it, worst setup is +0.174 ns (func,
loc and bist) and worst hold +0.042 ns. The fill's lowest density windows (estimate of
``gds_finish.py``) are Metal2 27.6%, Metal3 29.4%, Metal4 41.2% and Metal5 43.9%.

The insertion delay with the fill fails on ``link_clk``. A listing of the latest arrivals on the
filled extraction puts all 18 host transmitter output registers between 3.512 and 3.592 ns, and
every other ``link_clk`` register at 2.53 ns or earlier. The host register delay branch clocks
these registers about 1 ns after the rest of the tree, for the ``host_ready`` round trip, and
the fill adds 0.25 ns to them (3.339 ns without it). On 9f8d838's layout the same registers
came to 3.250 ns without the fill and 3.464 ns with it. The branch's delay is set on placement
estimates, so its end moves by about 0.1 ns from layout to layout, which leaves too little room
for the fill. A probe of the host port on this layout's sign-off extraction (OpenSTA, the func
constraints without the sign-off derates) gives ``host_ready`` +0.32 ns to the output registers
at the slow corner, output setup +1.65 ns and output hold +0.46 ns at the fast corner, so an
earlier branch end would take most of ``host_ready``'s slack. The miss stands in
``signoff/pending`` under ``insertion-delay-fill`` and needs a new layout.

Trial of the link_clk keep-out
==============================

On the same database, the fill was drawn again with the ``link_clk`` tree's wires in the critical
class of the keep-out (1 um on their own layer and on the layers above and below), extracted
with ``scripts/fill_coupling.py --modes func``, and timed with ``scripts/insertion_delay.tcl``.
The first trial chose the tree by net names (142 nets, 6,401 shapes), the second used the keep-out
file of 396dc44's ``fill_keepout.tcl``, which finds the tree by the clocks at each clock net's
driver (155 nets, 8,834 critical shapes in all).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Fill
     - ``link_clk`` latest, slow
     - lowest Metal2 / Metal3 window
     - fill added to the wires
   * - as drawn in the clone
     - 3.592 ns
     - 27.6% / 29.4%
     - 106.0 pF (11.7%)
   * - tree by net names
     - 3.440 ns
     - 27.5% / 29.4%
     - 105.2 pF (11.6%)
   * - tree by clocks (396dc44)
     - 3.421 ns
     - 27.5% / 29.3%
     - 105.1 pF (11.6%)

``core_clk`` stays at 3.238 ns in every trial. With 396dc44's fill, func's worst setup is
+0.175 ns and worst hold +0.056 ns with the fill extracted (+0.174 and +0.042 ns with the fill as
drawn in the clone). The trials drew the fill only and did not run the
kit's deck on it.

Layout and sign-off of f3424a8
==============================

The clone of f3424a8 carries 396dc44's keep-out, which puts the ``link_clk`` tree in the critical
class of the fill keep-out. Nothing else that the layout reads has changed since 4d0f0d9.
``make layout`` ran from 02:29 to 06:07, and ``make stage-sha1`` gives the same SHA-1 as the
clone of 4d0f0d9 for the netlist, the scan chain file and every database but one. The global
route database ``5_1_grt.odb`` differs in 1,295 bytes, with the same wirelength (7,616,656 um),
and the detailed route and every database after it are equal again. So the final database is
4d0f0d9's, and its timing, power and drop are the figures of Layout of 4d0f0d9 above. Only the
fill differs. The sealed GDS:

.. code-block:: text

   156c6e811df39516d84a05ceda6d3ed750dca439acbce99fddda891c9d1d1b0b  6_final_sealed.gds

This is also the SHA-256 of the GDS of the trial above drawn with 396dc44's keep-out file.

The whole sign-off run
----------------------

The kit's extra DRC rules take about 2.5 h, and the clone would only reach its sealed GDS after
3.5 h. The whole run, ``signoff run signoff/stereo_chip.toml -j 8 --record``, was therefore started
at 03:56 in a second clone of f3424a8, whose ``build/`` held copies of the four files that
sign-off reads from it: ``1_2_yosys.v``, ``6_final.odb`` and ``scan_chains.txt`` of the clone of
4d0f0d9, and the trial's sealed GDS. Once the release clone had written its own, ``cmp`` found
all four equal to that clone's files, byte for byte. The run ended at 06:29:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1612 s
   PASS  mutants      2 of 2 items passed, 1848 s
   PASS  rtl          7 of 7 items passed, 2039 s
   PASS  lvs          23 of 23 items passed, 3408 s
   PASS  drc          3 of 3 items passed, 9177 s
           note: not counted: 870 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stereo_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The drc check ran the kit's main and extra rules and its density rules on the filled GDS. The
figures that it recorded equal those of ``runs/signoff.csv`` from the clone of 4d0f0d9, which
this commit keeps.

Release checks of f3424a8
-------------------------

In the release clone, ``signoff run --only power,ir,corners,parasitics,slack`` wrote the files
that the own checks read into ``build/signoff/record`` (SIGNOFF PARTIAL, 5 passed, the same
figures as 4d0f0d9's). ``make -k final-checks SIGNOFF_OUT=build/signoff/record`` then started at
06:02, and the hand-off checks ran beside it: ``make timing-reports`` (``runs/release-1.2-timing.rst``),
``make chain-orders``, ``make handoff-readback`` and ``make bist-netlist`` all passed:

.. code-block:: text

   handoff_gds: PASS, outline as the LEF's, seal ring and fill on 9 layers, 384 cells used, 4 of them empty as in the kit's SRAM GDS
   handoff_readback: bist slow setup worst slack 0.2223 ns read back, 0.2223 ns at sign-off, 0.0 ps apart, PASS
   bist_netlist: PASS, 13 runs of 12 macros, build 227 s, simulation 6 s, 233 s in all

The first ``make -k final-checks`` passed every step up to the fill coupling, with the figures of
4d0f0d9's run (the same database), and stopped there:

.. code-block:: text

   loc_pattern: PASS, 3 patterns, 36434 flops compared, 595 masked, 1252 s
   loc_gate_pattern: PASS, 3 patterns, 2327 gated registers held with the enable low and 15 loaded with it high, 1256 s
   extraction without fill equals the sign-off run's; the fill adds 105.1 pF to 905.3 pF (11.6%) before the corner's scaling
   shift  slow_1p08V_125C  max: sign-off 2.374138, here 2.374138, 46799 endpoints, largest difference 0.000025  DIFFERENT
   FAIL: shift slow_1p08V_125C max: the base session does not reproduce the sign-off slack

``scripts/fill_coupling.py`` first times each mode on sign-off's own extraction and requires every
endpoint's slack to equal sign-off's within 1 fs. One endpoint differs: at
``u_core/u_rectifier/nodes[37]$_DFF_PN0_/D`` in shift at the slow corner, sign-off reports
36.447418 ns (from ``u_grid_left_0/rdata[5]``) and the script's session 36.447393 ns (from
``u_rectifier/read_camera[2]``), a path 25 fs worse. Sign-off gives 36.447418 ns on every run of
this database (the record runs of 4d0f0d9 and f3424a8, the release run of 35178e1 and the whole
run), and on 4d0f0d9's run the script's session matched it, so the script's own timing session
(two threads) does not repeat exactly from run to run. Not diagnosed further. The step after it,
the insertion delay with the fill, did not run. With the fill, worst setup is +0.175 ns in func,
loc and bist and +2.263 ns in shift, and worst hold +0.056 ns.

The two steps were then run on the whole run's files, ``make fill-coupling insertion-delay-fill
SIGNOFF_OUT=build/signoff/stereo_chip`` in the second clone, whose database and GDS are the
release clone's. There the script's sessions reproduced every endpoint of sign-off exactly, and
both steps passed:

.. code-block:: text

   shift  slow_1p08V_125C  max: sign-off 2.374138, here 2.374138, 46799 endpoints, largest difference 0.000000
   extraction without fill equals the sign-off run's; the fill adds 105.1 pF to 905.3 pF (11.6%) before the corner's scaling
   core_clk  slow  register   11700   2.504   2.781   3.238
   core_clk  slow  macro         12   2.267   2.437   2.539
   link_clk  slow  register     653   0.879   2.109   3.421
   PASS: insertion delay of core_clk and link_clk within 3.5 ns at slow

With the fill, ``link_clk`` reaches 3.421 ns (3.592 ns on 4d0f0d9's fill), 79 ps inside the limit,
and ``core_clk`` 3.238 ns, as in the trial above. The row ``insertion-delay-fill`` leaves
``signoff/pending``.

The release run, ``signoff run signoff/stereo_chip.toml --release -j 4 --out build/signoff/release``
in the release clone, waited for the whole run to end, since two sign-off runs side by side need
more memory than the machine has. It ran from 06:29 to 07:44:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2476 s
   PASS  gatesim      24 of 24 items passed, 3608 s
   PASS  mutants      2 of 2 items passed, 3896 s
   PASS  rtl          7 of 7 items passed, 3902 s
   PASS  lvs          23 of 23 items passed, 4514 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS stereo_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its drc left out the kit's extra rules, as at any release of over 10,000 cells. The whole run
above ran them on the same GDS.

A second ``make -k final-checks SIGNOFF_OUT=build/signoff/record`` in the release clone, as one
command, started at 07:21. It had passed every step up to the supply current density and was in the
launch-off-capture gate simulation when this record was written.

A stricter antenna probe
------------------------

The kit's antenna deck takes a gate as protected when a driver joins its net only on a higher
metal. A copy of the deck, edited at run time to take only a diode of over 0.16 um2 as protection,
was run by hand on the sealed GDS of 4d0f0d9 and on this one (KLayout, about 45 minutes each).
It reported none of its 31 rules broken on either GDS. The edited copy is not part of the
project.
