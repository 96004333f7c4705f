===========
Release 1.0
===========

Release 1.0 of ``stereo_chip`` is the full-size chip at ``LANES`` = 4: the RTL and its testbench,
the constraints of the four modes, the flow from synthesis to the sealed and filled GDS with its
hold ECO, the sign-off configuration and the hand-off views that ``make handoff`` writes.

Build and sign-off
==================

The release was built by ``make signoff`` from a clean checkout with an empty ``build/``
(run release-1.0). Its layout stages ran on commit 383bc12; before the sign-off step the
checkout moved to commit 5719c84, which changes only the pending list and the recorded figures of
``runs/signoff.csv``. The sign-off step was killed once for want of memory while a second
sign-off run shared the machine, and was run again alone on the same build.

The whole sign-off run of ``make signoff`` gives SIGNOFF PASS (29 checks passed, the rest not
applicable), ``make final-checks`` passes, and ``signoff run signoff/stereo_chip.toml --release``
on the same build gives SIGNOFF PASS (30 passed). Release 1.0 is signed off.

.. list-table:: Release figures (release-1.0)
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Worst setup slack, slow corner
     - +0.241 ns (func, loc and bist)
   * - Worst hold slack, every mode and corner
     - +0.101 ns (shift, fast corner)
   * - Insertion delay, slow corner
     - core_clk 3.347 ns, link_clk 3.340 ns
   * - Placed cells, utilization
     - 109,764 and 12 macros, 51.76% of a 2420.64 x 1844.64 um core
   * - Die
     - 3144 x 2568 um, 72 pads
   * - Power at the workload's activity
     - 120.3 mW
   * - Static IR drop, VDD and VSS
     - 0.62% and 0.74% at the workload's power
   * - Throughput
     - 5.125 core cycles per left peak

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Made by
   * - GDS with seal ring and fill
     - ``make layout`` (``6_final_sealed.gds``), copied by ``make handoff``
   * - LEF, Liberty at the slow, typical and fast corners, netlist with scan, SPEF at each corner,
       constraints of each mode
     - ``make handoff``, into ``build/flow/handoff``
   * - Scan chain orders
     - ``make handoff`` and ``make chain-orders``
   * - Timing of each mode and corner, IR drop and current density of each rail
     - ``make timing-reports``, summarized in ``runs/release-1.0-timing.rst``
   * - TAP instruction table, IDCODE and the memory BIST procedure
     - ``doc/interface.rst``, run on the final netlist by ``make bist-netlist``

Known limits
============

The open items and known weaknesses are listed in the README. Integration must set the IDCODE's
manufacturer field, which is 0 in this release, and the board and tester timing of
``doc/integration.rst`` applies.
