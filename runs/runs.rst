====
Runs
====

Every run is a clean ``make place`` of the committed flow (OpenROAD-flow-scripts, IHP SG13G2, four
threads), unless its record says otherwise. Slacks are at the slow corner (1.08 V, 125 C) with 5%
derates and the specification's uncertainty, ideal clocks and placement parasitics, read with the
flow constraints. Hold is at the fast corner before any hold repair. Overflow is the placer's
routability estimate until a run reaches global routing, and the router's own figure after it.
DRC is not run before detailed routing. From the clock tree on, slacks are with propagated clocks
and timed one corner a session.

``runs/signoff.csv`` is written by ``signoff run signoff/stereo_chip.toml --record`` and holds the
main figures of the last recorded sign-off run, against which the next run's record check
compares. It holds the figures of release 1.2 (run release-1.2). The whole sign-off run on the
build of f3424a8 wrote the same figures as the recorded run on the clone of 4d0f0d9.

The flow's placement and global-route estimates are compared with sign-off on the eco-1 layout in
`correlation-eco-1`_, which set the wire RC and margins of the runs after it.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 10 10 10 16 8 12

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Placed cells, area
     - DRC
     - Record
   * - place-1
     - detailed placement
     - -4.33
     - -208.2
     - -0.58
     - 8.0% of tiles
     - 102,236, 1.54 mm2
     - not run
     - `place-1`_
   * - place-2
     - detailed placement
     - -2.72 (core_clk -0.77)
     - -142.5
     - not read
     - weighted congestion 1.07
     - 102,102, 1.54 mm2
     - not run
     - `place-2`_

   * - place-3
     - detailed placement
     - -1.76 (core_clk data +0.19)
     - -605.1
     - not read
     - weighted congestion 1.09
     - 100,702, 1.54 mm2
     - not run
     - `place-3`_

   * - grt-1
     - global route
     - -1.68 (shift-only path)
     - -14.19
     - -0.42
     - 0 on every layer
     - 106,788, 52% with macros
     - not run
     - `grt-1`_

   * - route-1
     - detailed route, GDS, whole sign-off
     - -1.24 (scan path in func)
     - see record
     - -0.37 (shift, slow)
     - 0 on every layer
     - 107,763 (201,626 fillers), 52.8% with macros
     - 0 router markers; 738 kit-deck markers, all density (no fill yet)
     - `route-1`_

   * - eco-1
     - ECO, routed again, sealed and filled GDS, whole sign-off
     - -1.17 (host_ready, func)
     - see record
     - -0.29 (shift, slow)
     - 0 on every layer
     - 108,259, 52.9% with macros
     - 0 router markers; 665 kit-deck markers
     - `eco-1`_

   * - grt-2
     - global route (runs r2 and r3)
     - -0.38 (SPI read stage, func; stage judge)
     - -2.94
     - -0.11 (macro inputs, slow)
     - 0 on every layer
     - 52% with macros (r3)
     - not run
     - `grt-2`_

   * - route-2
     - ECO, routed again, sealed and filled GDS, whole sign-off (flow run r4, commit 868423c)
     - -1.46 (host_ready, func, slow)
     - -23.6 (func, slow)
     - +0.096 (shift, fast)
     - 0 on every layer
     - 109,499, 53.1% with macros
     - 0 router markers; 531 kit-deck markers
     - `route-2`_
   * - route-3
     - ECO, routed again, sealed and filled GDS, whole sign-off (flow run r5, layout commit 170b3a5, sign-off at 3af341a)
     - -0.378 (loc, slow)
     - -3.32 (loc, slow)
     - +0.075 (fast)
     - 0 on every layer
     - 109,939, 51.85% with macros
     - 0 kit-deck markers
     - `route-3`_

   * - route-4
     - ECO, routed again, sealed and filled GDS, whole sign-off (flow run r6, flow files of commit 7c28451)
     - +0.132 (func, loc and bist, slow)
     - 0
     - -0.098 (shift, fast, 1 endpoint)
     - 0 on every layer
     - 109,864, 51.83% with macros
     - 0 kit-deck markers
     - `route-4`_

   * - route-5
     - ECO on route-4's routed database, finished, sign-off without the bench checks (flow run r7, fourth ECO)
     - +0.162 (func, loc and bist, slow)
     - 0
     - +0.106 (every mode, fast)
     - 0 on every layer
     - finished, 109,810, 51.79% with macros (partial sign-off)
     - 0 kit-deck markers
     - `route-5`_

   * - release-1.0
     - clean ``make signoff`` of commit 383bc12, sealed and filled GDS, whole sign-off
     - +0.241 (func, loc and bist, slow)
     - 0
     - +0.101 (shift, fast)
     - 0 on every layer
     - 109,764, 51.76% with macros
     - 0 kit-deck markers
     - `release-1.0`_

   * - cts-repeat
     - clock tree stage repeated from one placement in six work folders (commit 9c9c529 and the fix)
     - not timed
     - not timed
     - not timed
     - not run
     - not counted
     - not run
     - `cts-repeat`_

   * - repeat-1
     - two clean ``make layout`` builds of commit e517c2d, sealed and filled GDS, whole sign-off of one
     - -0.049 (func, loc and bist, slow, 9 endpoints)
     - -0.25
     - +0.098 (fast)
     - 0 on every layer
     - finished (sign-off run)
     - 0 kit-deck markers, LVS passes
     - `repeat-1`_

   * - metal-eco-1
     - metal-only ECO of release 1.1 on repeat-1's layout, partial sign-off (no DRC or LVS)
     - -0.049 (as its start)
     - -0.25
     - +0.098 (fast)
     - 0 (two nets routed, no router marker)
     - no cell changed
     - not run
     - `metal-eco-1`_

   * - fill-coupling
     - the drawn fill extracted and timed on repeat-1's layout, with and without the keep-out
     - -0.520 with the old fill, -0.099 with the keep-out
     - not recorded
     - +0.105 or better
     - not applicable
     - not applicable
     - not run
     - `fill-coupling`_

   * - repeat-2
     - two clean ``make layout`` builds of commit 5a16e39 to the final database
     - not timed by sign-off (see setup-round-1)
     - not timed
     - not timed
     - 0 on every layer
     - finished
     - not run
     - `repeat-2`_

   * - setup-round-1
     - repeat-1's routes through the hold ECO of 5a16e39 and the fill of d8ddfca, by hand; partial sign-off
     - +0.275 (func and bist, slow)
     - 0
     - +0.103 (fast)
     - 0 on every layer
     - finished
     - not run
     - `repeat-1`_

   * - metal-eco-2
     - ``make layout`` of the 1.1 ECO on setup-round-1, sign-off without DRC
     - +0.275 (func and bist, slow)
     - 0
     - +0.103 (fast)
     - 0 (two nets routed, no router marker)
     - no cell changed
     - not run
     - `metal-eco-2`_

   * - release-1.0.1
     - clean ``make layout`` of commit d8ddfca (from ``make signoff``), recorded figures renewed, ``--release`` SIGNOFF FAIL (DRC)
     - +0.275 (func, ``host_ready``)
     - 0
     - +0.103
     - 0 on every layer
     - 109,065 (sign-off's count), 1.710 mm2
     - metal density: M2.j, 10 M2Fil.h, 7 M3Fil.h, 1 M4Fil.h
     - `release-1.0.1`_

   * - release-1.1
     - clean ``make layout`` of commit 3e6d758 (start and ECO), recorded figures renewed, ``--release`` stopped before its DRC ended
     - +0.275 (func, ``host_ready``)
     - 0
     - +0.103
     - 0 on every layer
     - no cell changed
     - not run (same fill density as release-1.0.1 by an own count)
     - `release-1.1`_

   * - rebuild-1
     - full layout of release 1.2's RTL without the collar's last change, in the working checkout; sign-off timing, fill and insertion delay
     - +0.179 (func, ``host_ready``), sign-off
     - 0
     - +0.112
     - 0 on every layer
     - 109,759 cells at global routing
     - fill of c988565: one Metal3 window at 24.24% (M3Fil.h); fill of 9f8d838: ``--only drc`` passes, the kit's extra rules included; LVS passes
     - `rebuild-1`_

   * - release-1.2
     - clean ``make layout`` of 9f8d838 (six earlier clones stopped or failed); recorded figures renewed; ``--release`` fails gatesim, clocks and rtl (27 passed, LVS among them)
     - +0.301 (func, ``host_ready``), sign-off; +0.222 with the fill
     - 0
     - +0.084
     - 0 on every layer
     - 110,276 cells, 51.98%
     - drc passes (release, extra rules left out)
     - `release-1.2`_

   * - release-1.2, 4d0f0d9
     - clean ``make layout`` of 4d0f0d9; recorded figures renewed; ``--release`` passes gatesim, rtl and clocks but fails on their stale pending rows (27 passed, LVS among them); ``make final-checks`` fails the insertion delay with the fill (``link_clk`` 3.592 ns)
     - +0.222 (func, loc and bist, crossbar), sign-off; +0.174 with the fill
     - 0
     - +0.059
     - 0 on every layer
     - 110,367 cells, 51.99%
     - drc passes (release, extra rules left out)
     - `release-1.2`_

   * - release-1.2, f3424a8
     - clean ``make layout`` of f3424a8, the final database equal to 4d0f0d9's and the fill kept off the ``link_clk`` tree; whole sign-off run SIGNOFF PASS (29 passed, extra DRC rules included); ``--release`` SIGNOFF PASS (30 passed); ``make final-checks`` every step passed, not in one command (the fill coupling's session once differed by 25 fs)
     - +0.222 (func, loc and bist, crossbar), sign-off; +0.175 with the fill
     - 0
     - +0.059
     - 0 on every layer
     - 110,367 cells, 51.99%
     - drc passes (main, extra and density rules)
     - `release-1.2`_

.. _place-1: place-1.rst
.. _place-2: place-2.rst
.. _place-3: place-3.rst
.. _grt-1: grt-1.rst
.. _route-1: route-1.rst
.. _eco-1: eco-1.rst
.. _grt-2: grt-2.rst
.. _route-2: route-2.rst
.. _route-3: route-3.rst
.. _route-4: route-4.rst
.. _route-5: route-5.rst
.. _release-1.0: release-1.0.rst
.. _correlation-eco-1: correlation-eco-1.rst
.. _cts-repeat: cts-repeat.rst
.. _repeat-1: repeat-1.rst
.. _metal-eco-1: metal-eco-1.rst
.. _fill-coupling: fill-coupling.rst
.. _repeat-2: repeat-2.rst
.. _metal-eco-2: metal-eco-2.rst
.. _release-1.0.1: release-1.0.1.rst
.. _release-1.1: release-1.1.rst
.. _rebuild-1: rebuild-1.rst
.. _release-1.2: release-1.2.rst
