===========
release-1.1
===========

The release run of 1.1: a clean clone of commit 3e6d758 with an empty ``build/``, in a folder of
its own, built by ``make layout``. That builds the start layout from commit d8ddfca in
``build/start`` (a second clean build of release 1.0.1, compared in run `release-1.0.1`_), then
synthesizes this commit's RTL for the equivalence check, runs the metal-only ECO, the seal ring
and fill, and the hand-off views. It ran beside the release run of 1.0.1 at a lower scheduling
priority, and took 4 h 22 min: the synthesis and the start layout 3 h 35 min, the ECO with the flow's final report
and GDS 2 min, the seal ring and fill 40 min and the hand-off views 5 min.

Layout
======

The ECO's own lines:

.. code-block:: text

   ECO: u_core/u_calibration_registers/_4188_ drives the SCE of 77 clock gates, A_N on net31437
   ECO: scan enable from core_clk_scan_enable_net_762, driver 41.5 um from the gate
   [INFO DRT-0267] cpu time = 00:01:16, elapsed time = 00:00:28, memory = 3123.57 (MB), peak = 3938.65 (MB)
   ECO: net31437 spliced, 43 wire and via statements
   ECO: core_clk_scan_enable_net_762 spliced, 43 wire and via statements

.. code-block:: text

   5573a9031acfc343f88a74fa2937ab7acd3f9b89  1_2_yosys.v (1.1 RTL, for equiv)
   84dbe7be0f0c018b580c66bb0231056193fdd7a9  6_start.odb (the start's 6_final.odb)
   63533e99d510c5ffe8bc3e3241152f01d5fd8750  6_final.odb
   6b5e320841989a496329f18e116ec31ee4fbdafb  6_final.v
   91929cc92cfd61c52c7a1b5a9172ba181ee84a5a  6_final_sealed.gds

The final database and netlist equal those of run `metal-eco-2`_, which ran the same ECO by
``make layout`` on the hand-built start of run setup-round-1, and the sealed GDS equals, byte for
byte, the one that run sealed with the start's fill keep-out list (the method of commit f240cee).
Its sha256 is ``9aeff657ba9de83681d8fea99a1ef8663d09c362f42cf4e776afe77ea627e0f4``. The start's
sealed GDS is release 1.0.1's (``fb7f239a...``).

Sign-off
========

The checkout's ``runs/signoff.csv`` held release 1.0's figures, so the checks that give the
recorded figures were run first with ``--record`` on this build, as in run release-1.0.1:

.. code-block:: text

   signoff run signoff/stereo_chip.toml --only bench,size,placement,routing,power,corners,parasitics,slack,constrained,exceptions --record -j 4 --out build/signoff/record

A whole sign-off run with ``--release`` was started on this build and stopped after 14 min,
before its DRC ended, once the release run of 1.0.1 had failed on metal density. The ECO's fill
reuses the start's keep-out list, and a KLayout count of the 800 um windows on a 400 um step
gives the same figures as on release 1.0.1's GDS: Metal2 at 33.6% globally, and 10, 7 and 1
windows under 25% on Metal2, Metal3 and Metal4. ``make final-checks`` (with the gate pattern on
both netlists, the XOR and the fill coupling) has not been run on this build. Release 1.1 is not
signed off, and its start commit must move to a new release commit of 1.0.1 whose fill meets the
density rules.

.. _release-1.0.1: release-1.0.1.rst
.. _metal-eco-2: metal-eco-2.rst
