=========
rebuild-1
=========

The first full layout of release 1.2's RTL, built in the working checkout to judge the new RTL and
the new fill before the release run. Its RTL is that of commits f92e61b and 0869c08: the grid
access, the elastic triangulator, the soft reset masks and ``A_BIST_EN`` without reset, but not
the collar's wait for its own command (6316743). Synthesis and placement ran on the flow of
8624e8c. The make chain was stopped by mistake during global routing, whose OpenROAD session ran
to its end; the later stages ran on the flow of 7c29e91 (``make route eco pad-straps final
gds-finish handoff``), and the fill again on that of c988565 after the first attempt failed.
It is not a release run. ``runs/rebuild-1.png`` is its routed layout (``make layout-image``).

Layout
======

.. code-block:: text

   3_5_place_dp   Total cells: 101757
   4_1_cts        Clock net "core_clk_core_regs" for registers has 8650 sinks.
                  Clock net "u_core/u_triangulator/slot_clk\[9\]" has 128 sinks.
   5_1_grt        Total           3831934        778881           20.33%       0 /  0 /  0
                  [INFO GRT-0018] Total wirelength: 7591600 um
                  worst slack max -0.18   worst slack min 0.13
   5_2_route      [INFO ANT-0002] Found 0 net violations.
   5_4_eco        ECO: last round refused, repair_timing -setup: ODB-0372
                  After the ECO: worst slack max -0.30   worst slack min 0.11

The placement, tree and routes were judged before the detailed route: no overflow on any layer,
hold repaired to +0.13 ns at global routing. The ECO's figures are on the flow constraints, which
time the shift paths at the at-speed period and read the critical paths slower than sign-off.

The ECO's last round stopped its setup repair at its thirtieth step:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm u_core/_4137_/B of dont_touch net u_core/net29093
   ECO: last round refused, repair_timing -setup: ODB-0372

The round keeps the nets from ``host_ready`` to the host output registers against hold delay,
and it kept them through its setup repair too, which the rounds before it do not. The repair
reached a kept net while sizing ``host_ready``'s path, the chip's worst. Commit c988565 frees
the nets for the setup repair and keeps them again for the hold repair. The same ECO with that
change, run on a copy of this build's routed database, is given below.

The ECO with the host port's nets freed for the last round's setup repair ran on a copy of this
build's routed database (``make eco pad-straps final`` with c988565's ``eco_hold.tcl``): no refusal,
37 cells new or resized in the last round against 28, and the same flow figures after the ECO
(-0.30 ns setup on the crossbar's ``group_select``, +0.11 ns hold). Sign-off's slack check
(``--only corners,parasitics,slack``) passes on it with worst setup +0.194 ns at ``host_last``
in func against +0.179 ns here; ``loc`` keeps +0.253 ns and hold +0.112 ns.

Sign-off timing
===============

``signoff run signoff/stereo_chip.toml --only corners,parasitics,slack,clocks`` on the final
database: 4 passed (slack 78 of 78 items, clocks 32 of 32). Worst slack in ns, from the check's
own reports:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - slow, setup / hold
     - typical, setup / hold
     - fast, setup / hold
   * - func, bist
     - +0.179 / +0.112
     - +1.853 / +0.122
     - +2.670 / +0.114
   * - shift
     - +2.349 / +0.112
     - +3.706 / +0.122
     - +3.869 / +0.114
   * - loc
     - +0.253 / +0.112
     - +3.195 / +0.122
     - +3.869 / +0.114

The worst setup path is ``host_ready`` to ``host_last`` (+0.179 ns), then the crossbar's
``group_select`` from the window loader (+0.253 ns). Release-1.0.1 had +0.275 ns on
``host_ready``.

``scripts/insertion_delay.tcl`` on the final database with the sign-off extraction:

.. code-block:: text

   clock     corner sinks      count  min_ns mean_ns  max_ns
   core_clk  slow  register   11700   2.459   2.677   3.242
   core_clk  slow  macro         12   2.207   2.370   2.459
   link_clk  slow  register     653   0.861   1.967   3.135
   core_clk  fast  register   11700   1.054   1.137   1.321
   link_clk  fast  register     653   0.311   0.812   1.293

Fill
====

The first ``make gds-finish`` stopped after Metal1 with ``TypeError: 'int' object is not
callable`` at ``gds_finish.py`` line 237: the keep-out report's new variable took the name of the
function that counts fill shapes. Commit c988565 renames it, and the fill ran again:

.. code-block:: text

   gds_finish: keep-out: 140824 clock wire shapes (85 s)
   gds_finish: keep-out: 56514 data wire shapes (85 s)
   gds_finish: metal1: 552411 shapes in 6 sizes, 28.4% to 41.7% (296 s)
   gds_finish: metal2: 262875 shapes in 21 sizes, 13.9% to 37.0% (880 s)
   gds_finish: metal3: 155790 shapes in 23 sizes, 31.0% to 43.4% (1316 s)
   gds_finish: metal4: 185283 shapes in 26 sizes, 28.6% to 49.3% (1649 s)
   gds_finish: metal5: 172488 shapes in 27 sizes, 27.3% to 51.4% (1950 s)
   gds_finish: topmetal1: 12490 shapes in 11 sizes, 31.1% to 44.0% (2073 s)
   gds_finish: topmetal2: 13440 shapes in 18 sizes, 25.5% to 39.1% (2230 s)

Clock wires are 71% of the keep-out's shapes, which is why the clock wires keep 1 um on their own
layer like the data wires (commit 7c29e91).

Fill coupling and insertion delay with the fill
===============================================

``make fill-coupling`` first failed on a relative ``SIGNOFF_OUT``, which its timing sessions,
run in folders of their own, could not open; the script now makes every path absolute. Run
again on this build's sign-off extraction, the drawn fill adds 91.2 pF to 904.5 pF of wire
(10.1%), and the check fails:

.. code-block:: text

   mode   check   signoff    bound     fill     20_worst_bound      20_worst_fill
   func   setup     0.179   -2.202    0.120    -2.091.. +0.241    -0.137.. +0.067
   func   hold      0.114    0.110    0.123    +0.008.. +0.108    -0.001.. +0.035
   shift  setup     2.349    1.599    2.295    -0.750.. +0.302    -0.135.. +0.039
   loc    setup     0.253   -2.202    0.120    -2.682.. -0.372    -0.190.. +0.011
   bist   setup     0.179   -2.202    0.120    -2.091.. +0.241    -0.137.. +0.067
   FAIL: loc setup: worst slack 0.253 ns falls to 0.120 ns with the fill, more than half of it

Every mode keeps positive slack with the fill (+0.120 ns setup, +0.123 ns hold), but ``loc``
loses 0.133 ns of its 0.253 ns, and some of the 20 worst endpoints lose 0.19 ns. The 1 um
keep-out on the wire's own layer leaves the fill on the layers above and below the critical
wires, which the keep-out of release-1.0.1 kept clear and which took only 0.05 ns there. Not yet
tried: the adjacent-layer keep-out again for the nets of the few paths under about 0.5 ns, a
small share of the 56,514 data shapes, at little cost in density.

``make insertion-delay-fill`` (``scripts/insertion_delay.tcl`` on the extraction with the drawn
fill, slow corner) passes, and the same against a 0.5 ns limit (``make
insertion-delay-fill-bad``) fails as it must:

.. code-block:: text

   clock     corner sinks      count  min_ns mean_ns  max_ns
   core_clk  slow  register   11700   2.599   2.810   3.322
   core_clk  slow  macro         12   2.292   2.448   2.545
   link_clk  slow  register     653   0.922   2.099   3.355
   PASS: insertion delay of core_clk and link_clk within 3.5 ns at slow

The fill adds 0.080 ns to ``core_clk`` and 0.220 ns to ``link_clk`` (3.242 and 3.135 ns
without it).

Density
=======

``signoff run signoff/stereo_chip.toml --only drc,lvs`` on this build's sealed GDS. LVS passes
(``PASS  lvs  23 of 23 items passed, 4192 s``). The density deck finished, and the kit's extra
rules were still running when this record was written, so DRC has no verdict here. The density
report:

.. code-block:: text

   Metal1     Density % = 41.70%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 36.98%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 43.42%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 49.30%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 51.39%  [Min = 35.00%,  Max = 60.00%]
   M3Fil.h  window_bbox_um    : (1200.000,1200.000) - (2000.000,2000.000)
            ratio_percent     : 24.237
            limit_percent     : 25.000 (min)

Every global density passes, and one 800 um window fails, on Metal3 over the matcher in the
middle of the core, 0.76 points (4,881 um2) short. Release-1.0.1's fill failed Metal2's global
density and 18 windows on Metal2 to Metal4. The fill's target per 200 um tile is 45%, so the
window is short because the keep-out leaves too little free Metal3 there. Not yet tried: filling
the tiles of a window that would fall short a second time with the data wires' keep-out left
out, which keeps the keep-out everywhere else.

Fill for release 1.2
====================

Two changes to the fill were judged on this build's final database before release 1.2's clone
was started.

Commit f7cffd5 adds a third class to the keep-out, ``critical``: the nets of paths under 0.5 ns
of setup slack keep the fill 1 um away on their own layer and on the layers above and below.
``fill_keepout.tcl`` on this build:

.. code-block:: text

   Fill keep-out: 3644 clock nets, 2933 nets on 607 paths under 1.00 ns of setup slack, 171 of them on 41 paths under 0.50 ns

With that class and the fill otherwise as above, ``make fill-coupling`` passes. The fill adds
89.8 pF (9.9%), and the crossbar's ``group_select`` loses 0.040 ns where it lost 0.133 ns:

.. code-block:: text

   mode   check   signoff    bound     fill     20_worst_bound      20_worst_fill
   func   setup     0.179   -2.202    0.213    -2.091.. +0.241    -0.041.. +0.077
   shift  setup     2.349    1.599    2.296    -0.750.. +0.302    -0.134.. +0.040
   loc    setup     0.253   -2.202    0.213    -2.682.. -0.372    -0.191.. +0.046
   bist   setup     0.179   -2.202    0.213    -2.091.. +0.241    -0.041.. +0.077
   PASS: no mode loses half of its worst setup or hold slack to the drawn fill

The same commit estimates every 800 um window of the kit's deck from the fill's 200 um tiles and
fills the tiles of a window under 26% again without the data wires' keep-out. On this build that
lifted the short Metal3 window only from 24.1% to 24.7% (estimates), although the keep-out was
not what limited it. In a 200 um tile of that window, after the fill, 14.4% of the area was still
free room that could hold a 1.46 um fill cell (the finest pass), measured with a klayout script
on the filled GDS:

.. code-block:: text

   drawn 14.38% fill 12.13%
   free after fill 34.99%
    parts holding 1.46 square: 14.41%

``Cell.fill_region`` returns the polygons that it cannot fill at all apart from the remaining
parts of those that it fills, and ``gds_finish.py`` passed only the remaining parts to the next,
finer pass. So every free polygon too small for the 5 um pass, most of the room between routed
wires, was never filled. Commit 9f8d838 passes both on. Its fill on this build, no window needing
the refill:

.. code-block:: text

   gds_finish: metal2: 291172 shapes in 21 sizes, 13.9% to 37.7%, lowest window 28.0%, 0 windows under 26% refilled in 0 tiles to 28.0% (573 s)
   gds_finish: metal3: 197215 shapes in 23 sizes, 31.0% to 44.8%, lowest window 29.8%, 0 windows under 26% refilled in 0 tiles to 29.8% (730 s)
   gds_finish: metal4: 199428 shapes in 26 sizes, 28.6% to 49.9%, lowest window 41.7%, 0 windows under 26% refilled in 0 tiles to 41.7% (850 s)
   gds_finish: metal5: 191723 shapes in 27 sizes, 27.3% to 52.7%, lowest window 44.4%, 0 windows under 26% refilled in 0 tiles to 44.4% (946 s)

.. list-table:: Estimated lowest 800 um window, before and after 9f8d838
   :header-rows: 1

   * - Layer
     - f7cffd5
     - 9f8d838
   * - Metal2
     - 26.3%
     - 28.0%
   * - Metal3
     - 24.1% (24.7% after the refill)
     - 29.8%
   * - Metal4
     - 38.9%
     - 41.7%
   * - Metal5
     - 38.3%
     - 44.4%

With 9f8d838's fill on this build:

- ``make fill-coupling`` passes. The fill adds 104.9 pF to 904.5 pF of wire (11.6%), and every
  mode keeps more than half of its worst slack: ``loc`` setup +0.253 ns without the fill and
  +0.173 ns with it, func and bist +0.179 and +0.173 ns, hold +0.114 and +0.107 ns at worst
  (shift). Paths of the data class lose up to 0.32 ns (lanes[2] ``group_select``, +0.596 ns to
  +0.279 ns), which the check's rule allows while the worst path keeps its margin.
- ``make insertion-delay-fill`` passes: ``core_clk`` 3.336 ns and ``link_clk`` 3.338 ns at the
  slow corner with the drawn fill.
- The density deck of ``signoff run --only drc`` finds no marker. Its global densities:

.. code-block:: text

   Activ      Density % = 39.10%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 41.67%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 37.72%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 44.83%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 49.89%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 52.70%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 43.94%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 39.12%  [Min = 25.00%,  Max = 70.00%]

The whole drc check then passed on this GDS, the kit's extra rules included:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8556 s
           note: not counted: 870 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

At 4 threads the extra rules' front-end deck alone ran for about 2 h 15 min.
