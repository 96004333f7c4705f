========
repeat-1
========

Two clean builds of commit e517c2d (the RTL and constraints of release 1.0, with the clock tree
fix of `cts-repeat`_ and the repeatable synthesis), each a fresh clone with an empty ``build/``
in a folder of its own, run side by side with ``make layout`` at seven threads after placement.
The second build took 3 h 18 min. The first build's sign-off followed, alone, with
``signoff run signoff/stereo_chip.toml -j 8 --record``.

Repeatability
=============

``make stage-sha1`` lists every stage's database and GDS. The two builds gave the same sha1 at
every stage:

.. code-block:: text

   179bb6ad71c57929ffcd314cf65449efe1d38fc0  1_2_yosys.v
   47b26dedcec35df63f67c4d9fc4208da8d1bef5e  1_synth.odb
   3a778a1684abe3bd0fc3dc17276f7b983b5310d9  2_1_floorplan.odb
   8b5c60c0e5013df9238689b84d2ed4e4b4e91e37  2_2_floorplan_macro.odb
   18fea06bc8c581119a33b7c3557c2cc0d034d1aa  2_3_floorplan_tapcell.odb
   8d9296f7743c26e34d6129b214fc1e37902ab4f3  2_4_floorplan_pdn.odb, 2_floorplan.odb, 3_1, 3_2
   084de08b6985893ee1da89dccc11b9663cac7384  3_3_place_gp.odb
   27fbeb380eb32bb2100c640f489558f89d4a6f32  3_4_place_resized.odb
   e1597a3ecd827216e8634d84cc222d3945313f1f  3_5_place_dp.odb, 3_place.odb
   838420f58d3318dfd8890d7a017280acceec49ff  4_1_cts.odb, 4_cts.odb
   ca39efae034c091e55594c05ec185cb600c4bcc2  5_1_grt.odb
   27c64db8a5e0a885664a18e22e36b1d4808ab2e9  5_2_route.odb
   a636d9f0aec78ca0dd4cd76da328ef9428da1459  5_3_fillcell.odb
   79ddedabedfca8b1e1d5e7cb4c8bd64c79c4cfef  5_4_eco.odb, 5_route.odb, 6_1_fill.odb, 6_final.odb
   a0bc8a082943151d257c199a6d4386d3fe2a93fc  scan_chains.txt

The GDS files differed, the flow's ``6_final.gds`` in 1,000 bytes and the sealed GDS in 1,536.
Every differing byte lies in the write date of a library or cell header (BGNLIB and BGNSTR
records). With those dates zeroed (``scripts/gds_sha1.py``) the two builds' files are equal:

.. code-block:: text

   611eb3b7bb3df93a6295817ab41c1c95b8f4318e  6_final.gds (dates zeroed)
   64f8c5842a03d248d7a7836c71e1db100ed2b170  6_final_sealed.gds (dates zeroed)

Since commit 5a16e39 the seal ring and fill step writes no dates, and ``make stage-sha1`` hashes
the flow's own GDS with the dates zeroed.

Sign-off
========

.. code-block:: text

   FAIL  slack        75 of 78 items passed, 711 s
   fail setup/func/slow_1p08V_125C: -0.049169 ns (at least 0), u_core/u_column_tracker/file_bin[4]$_DFFE_PN0P_/Q
     to u_core/u_bin_writer_left/bin_counts[69]$_DFFE_PN0P_/D; 9 of 26018 endpoints miss, by 0.2495 ns in all
   fail setup/loc/slow_1p08V_125C: -0.049169 ns (at least 0), (the same path); 9 of 38314 endpoints miss
   fail setup/bist/slow_1p08V_125C: -0.049169 ns (at least 0), (the same path); 9 of 26018 endpoints miss

.. code-block:: text

   PASS  lvs          23 of 23 items passed, 2672 s
   PASS  drc          3 of 3 items passed, 9070 s
   SIGNOFF FAIL stereo_chip (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, DRC and LVS on the sealed and filled GDS included. The run took 2 h
31 min, most of it DRC. Its other figures: power
119.71 mW, worst hold +0.098 ns, 92,189 synthesized cells.

Cause
=====

The nine endpoints are bin counts of the left bin writer, reached from the column tracker's bin
select through a tree of fanout buffers. One of them, ``fanout37780``, is an ``sg13g2_buf_1``
that drives 200 fF with a 1.26 ns slew and takes 0.976 ns. Read with the flow's constraints and
the sign-off extraction in OpenROAD, the path gives the same -0.049 ns. The hold ECO repairs setup
once on the global routes, with a 0.2 ns margin, and its last round on the extracted wires repairs
only slew and hold. The full reroute between them lengthened these nets, and nothing repaired
setup after it. Release 1.0's build had +0.241 ns here.

The flow's own extraction reads this path at -0.502 ns, 0.45 ns below sign-off, because its slow
corner scales every capacitance by 1.12 and its clock arrives 0.12 ns later. Any setup repair in
the flow therefore works against a more pessimistic reading than sign-off's.

Fix
===

Commit 5a16e39 adds a setup repair to the hold ECO's last round on the extracted wires, ahead of
its hold repair, by sizing and pin swaps only, so that the reroute of that round stays small.
Run on repeat-1's routed database (``5_3_fillcell.odb``, the same at every stage before the hold
ECO as a clean build of 5a16e39 gives), the new round found 139 endpoints under 0 ns on the
flow's extraction and sized two cells, ``fanout37780`` among them, which moved the flow's worst
setup from -0.526 to -0.065 ns. The round changed 52 cells and routed 96 nets again, and the
flow read -0.03 ns setup and +0.10 ns hold after it. On that layout (run setup-round-1), finished with
``make pad-straps final``, sign-off with ``--only parasitics,slack,electrical,corners`` gave:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 459 s
   PASS  electrical   37 of 37 items passed, 459 s
   PASS  corners      18 of 18 items passed, 463 s
   PASS  slack        78 of 78 items passed, 463 s
   figures: period_ns=7.518 setup_slack_ns=0.27472 hold_slack_ns=0.10291

Commit d8ddfca then keeps the metal fill away from clock and setup-critical wires
(`fill-coupling`_). The release run of release 1.0.1 is a clean build of that commit, which has
not been made yet.

.. _fill-coupling: fill-coupling.rst

.. _cts-repeat: cts-repeat.rst
