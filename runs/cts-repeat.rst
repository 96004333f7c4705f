==========
cts-repeat
==========

The clock tree stage run several times from one placement, to find why release-1.0's clock tree
put the host output registers' 198 trim buffers in other places than route-4's had, with the same
placement and flow files. Every run below started from one ``3_place.odb`` (a clean ``make place``
of commit 9c9c529, sha1 ``6b66fd94...``), each in a work folder of its own, with ``make cts`` at
eight threads.

Cause
=====

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Run
     - Clock tree hook, work folder
     - ``4_cts.odb`` sha1
   * - A
     - as committed, ``/var/cache/exp/A``
     - ``a918bc805eda696e359455d3bde692d6d8b4d46f``
   * - B
     - as committed, ``/var/cache/exp/B``
     - ``a918bc805eda696e359455d3bde692d6d8b4d46f``
   * - F
     - as committed, a longer folder name
     - ``33b8cf61377d3b7fe4b32edaf03b71eeec47ffa1``
   * - C
     - host registers ordered by name, ``/var/cache/exp/C``
     - ``9e7c5291b8a49cc998f8d8ae3f0e51974bde042a``
   * - D
     - host registers ordered by name, ``/var/cache/exp/D``
     - ``9e7c5291b8a49cc998f8d8ae3f0e51974bde042a``
   * - G
     - host registers ordered by name, a longer folder name
     - ``9e7c5291b8a49cc998f8d8ae3f0e51974bde042a``

Two runs in folders of equal name length gave the same database, and a run in a longer folder
gave another. The hook ordered the host output registers with ``lsort -unique`` on their
OpenROAD object handles, which print as memory addresses (``_5618a3c0e2f0_p_dbInst``). The heap
layout follows what the process has read, folder names included, so the order of the registers,
the order in which their trim buffers were created and named, and the legalization of those
stacked buffers changed with the folder. Release-1.0 was built in another folder than route-4.
With the registers ordered by name, the longer folder gave the same database as the other two,
so no other step of the stage depended on the folder in these runs.

The hook now orders them by name, and the host output registers' trim buffers are replaced by a
branch of their own (below), whose cells are also created in name order.

Host output register branch
===========================

The trim loop stacked about ten ``sg13g2_buf_2`` on each of the 18 host output registers and let
legalization spread them. In its place, the registers are grouped by height (they stand along the
east pads over 1.3 mm), each group of at most eight on an ``sg13g2_buf_4`` leaf at the group's
centre, the three leaves on an ``sg13g2_buf_8`` root at their centre, and the root fed from the
link tree's leaf net at the east end through a column of ``sg13g2_buf_2`` beside the root. The
count of those is set from two placement estimates so that the registers' mean late arrival is
the tree's plus ``HOST_REGISTER_DELAY`` (1.2 ns).

A first version spread the delay buffers along the wire from the tap to the root, so each count
changed the wire each buffer drove. Its step read 0.16, then 0.22 ns a buffer, and it stopped
0.09 ns past the target. With the tap's own ``sg13g2_buf_8`` driving the long wire and the
buffers beside the root, the step read 0.106 and 0.107 ns:

.. code-block:: text

   Host output registers round 0: 0 delay buffers, mean arrival 3.313 ns, target 3.664 ns, step 0.090 ns
   Host output registers round 1: 4 delay buffers, mean arrival 3.737 ns, target 3.664 ns, step 0.106 ns
   Host output registers round 2: 3 delay buffers, mean arrival 3.635 ns, target 3.664 ns, step 0.107 ns
   Host port: 18 output registers on 3 leaves, 3 delay buffers, arrival 3.601 to 3.660 ns

Both on the same placement, after the clock tree stage, at the slow corner on placement
estimates with the fitted wire parasitics. Power is OpenROAD's ``report_power`` with its default
activity, summed over the cells that clock the host output registers:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - trim buffers (run C)
     - branch (run I)
   * - cells
     - 198
     - 7
   * - cell area
     - 1,796 um2
     - 94 um2
   * - power
     - 539 uW
     - 98 uW
   * - arrival at the 18 registers
     - 3.384 to 3.789 ns
     - 3.601 to 3.660 ns
   * - spread among them
     - 0.406 ns
     - 0.060 ns
   * - worst host_ready setup after repair
     - +0.15 ns
     - +0.16 ns

The trim loop aimed each register at its own arrival plus 1.2 ns, so the registers kept the
tree's spread and added the loop's rounding. The branch aims the group at the mean.

On the routed layout of the release-1.0.1 build (commit d8ddfca, the figures renewed by its
sign-off checks in run release-1.0.1), the sign-off clock arrivals at the 18 host output
registers span 3.076 to 3.158 ns at the slow corner (0.082 ns) and 1.270 to 1.308 ns at the fast
corner (0.038 ns), and they are the latest of the 653 ``link_clk`` sinks. ``host_ready`` meets
setup by +0.275 ns at the slow corner, which is the chip's worst setup path in func, and the
host outputs hold by +0.421 ns at the fast corner.

Synthesis
=========

Two clean builds of commit 4c4c851, in ``/var/cache/rel101`` and
``/var/cache/release-1.0.1-second-build``, gave other sha1 from synthesis on
(``1_2_yosys.v`` ``e166bd98...`` against ``84f16105...``, ``3_place.odb`` ``5988b914...`` against
``c42420ff...``), though every instance had the same master, place and orientation after
placement and after the clock tree (101,673 and 108,277 instances compared). The netlists differ
only in the front end's ``src`` attributes, which hold each source's path relative to the flow's
folder. Both builds were stopped in detailed routing.

ORFS drops the attributes with ``SYNTH_REPEATABLE_BUILD = 1``. Synthesis and floorplan of that
setting in ``/var/cache/t1`` and ``/var/cache/tt2222`` gave equal files (``1_2_yosys.v``
``179bb6ad...``, ``2_floorplan.odb`` ``8d9296f7...``). Without the attributes the netlist is not
the same as before: 92,207 lines naming a cell against 92,190, so the layout of the next release
run is a new one.
