===========
Release 1.2
===========

Release 1.2 of ``stereo_chip`` is a new layout of the full-size chip at ``LANES`` = 4, built from
synthesis. Its RTL differs from release 1.0's in five ways:

- Grid words are read over SPI while RUN is 1, and grid access works during CORE_RESET.
- ``A_BIST_EN`` has no reset and changes only an idle edge after the collar's last access, on an
  ``rst_n`` too. The SRAM wrapper's ``A_MEN`` register is cleared by ``rst_n``, so an
  ``A_BIST_EN`` that powers up high falls between idle edges.
- The triangulator's stages are elastic, so the points still in the core leave after a
  LINK_RESET.
- Every register outside a soft reset reads the flops that the reset clears through a mask.
- The clock gates' test input comes from the core scan enable, so scan patterns test the gate
  enables.

The metal fill keeps 1 um from clock and setup-critical wires on their own layer, and from the
``link_clk`` tree and the nets of paths under 0.5 ns on the layers above and below as well.

Build and sign-off
==================

The release was built in a clean clone of commit f3424a8 with an empty ``build/`` (run
release-1.2). ``make layout`` ran from synthesis to the sealed and filled GDS, and ``make
stage-sha1`` recorded each stage. The whole sign-off run, ``signoff run signoff/stereo_chip.toml
-j 8 --record``, ran in a second clone of f3424a8 whose sign-off inputs from ``build/`` (the
synthesized netlist, the final database, the scan chain file and the sealed GDS) are byte for
byte those of the release clone. It gives SIGNOFF PASS (29 checks passed, the kit's extra DRC
rules included). ``signoff run signoff/stereo_chip.toml --release`` in the release clone gives
SIGNOFF PASS (30 passed). The first ``make -k final-checks`` there passed every step but the fill
coupling, whose own timing session found a path 25 fs worse than sign-off's at one endpoint. That
step and the insertion delay with the fill then passed on the whole run's files. A second ``make -k final-checks`` as one command
had not finished when this was written.

.. list-table:: Release figures (release-1.2)
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Worst setup slack, slow corner
     - +0.222 ns (func, loc and bist); shift +2.792 ns
   * - Worst hold slack, every mode and corner
     - +0.059 ns (func, shift and bist, fast corner)
   * - Insertion delay, slow corner
     - core_clk 3.159 ns, link_clk 3.339 ns
   * - Insertion delay with the drawn fill extracted, slow corner
     - core_clk 3.238 ns, link_clk 3.421 ns
   * - Placed cells, utilization
     - 110,367 and 12 macros, 51.99% of a 2420.64 x 1844.64 um core
   * - Die
     - 3144 x 2568 um, 72 pads
   * - Power at the workload's activity
     - 120.4 mW
   * - Static IR drop, VDD and VSS
     - 0.63% and 0.75% at the workload's power
   * - Throughput
     - 5.125 core cycles per left peak
   * - Sealed GDS, SHA-256
     - ``156c6e811df39516d84a05ceda6d3ed750dca439acbce99fddda891c9d1d1b0b``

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
     - ``make timing-reports``, summarized in ``runs/release-1.2-timing.rst``
   * - TAP instruction table, IDCODE and the memory BIST procedure
     - ``doc/interface.rst``, run on the final netlist by ``make bist-netlist``

Known limits
============

The open items and known weaknesses are listed in the README. Integration must set the IDCODE's
manufacturer field, which is 0 in this release, and the board and tester timing of
``doc/integration.rst`` applies.
