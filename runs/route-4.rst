=======
route-4
=======

Flow run r6, from route-3's placement, with the changes of commits 5a0a372 and 7c28451: the host
output registers clocked 1.2 ns after the link tree instead of 1.5 ns, every net from the
``host_ready`` pad to the output registers kept out of hold repair (and freed before each setup
repair), and a setup repair with 0.2 ns of margin on the ECO's new global routes. Whole sign-off
with ``signoff run signoff/stereo_chip.toml -j 8 --record`` on the finished layout, with the
flow files of commit 7c28451 (the commits after it up to f051c75 change documents and own
scripts only).

Sign-off
========

.. code-block:: text

   FAIL  electrical   29 of 37 items passed
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core/u_ring_left_odd/u_macro/A_BIST_ADDR[5] 0.6244 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_grid_right_2/rdata[4]$_DFFE_PP_/Q 301.4 fF (at most 300)
   FAIL  slack        75 of 81 items passed
   fail hold/shift/fast_1p32V_m40C: -0.098056 ns (at least 0), link_data[2] to u_core/g_collar[3].u_collar.bist_addr[1]$_DFF_PN0_/SCD; 1 of 38238 endpoints miss
   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   SIGNOFF FAIL stereo_chip (not signed off): 27 passed; failed: slack, electrical

Setup is met in every mode and corner (worst +0.132 ns, func, bist and loc at the slow corner),
so the three setup rows of the pending list no longer hold anything. The SPI read's plane word
and the transmitter's point registers, the misses of route-3, are met. The slew and capacitance
items repeat in each mode at the slow corner.

.. list-table:: Worst slack by mode and corner (ns, setup / hold)
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
   * - func, bist
     - +0.132 / +0.141
     - +1.921 / +0.112
     - +2.749 / +0.094
   * - shift
     - +2.047 / -0.037
     - +3.285 / -0.081
     - +3.629 / -0.098
   * - loc
     - +0.132 / +0.141
     - +3.180 / +0.112
     - +3.629 / +0.094

Own checks on this layout: the floorplan check passes (utilization 51.83%, 109,864 placed
cells), insertion delay passes on the sign-off extraction (core_clk 3.274 ns, link_clk 3.348 ns
at the slow corner), and the reset X check, the scan shift through every chain and the
launch-off-capture patterns (36,276 flop comparisons) pass. IR drop is 0.62% on VDD and 0.74% on
VSS, current density at most 36.6% of the DC limit, power 120.3 mW. ``make bist-netlist`` passes
on the final netlist (13 runs of 12 macros, each injected fault's macro and first failing address
read back over the TAP), ``make handoff-readback`` reads the sign-off worst slack of every mode
at the slow corner back from the hand-off views 0.0 ps apart, and ``make chain-orders`` passes.
The timing and supply summary is in `route-4-timing.rst <route-4-timing.rst>`_.

Diagnosis
=========

The three misses were not seen by the flow. The ECO and the stage judge extracted the routed
wires without a process corner, and OpenROAD's extraction then gives pin capacitance only: the
net from ``link_data[2]``'s pad to the first delay cell read 1.6 fF there and 36.8 fF in
sign-off's extraction. With the wires left out, the judge put the failing chain head at
+0.099 ns and its clock at 0.734 ns, against sign-off's -0.098 ns and 1.123 ns. The same gap
made the ECO's first hold repair of route-3 and route-4 work on hold misses that were mostly not
there (718 endpoints here, 104 with the wires).

The chain head's scan input is fed from its pad, with 0 ns of minimum input delay, so its hold
meets the whole core tree's insertion with no clock path in common. The slew and capacitance
items are nets whose final routes came out 25 to 30% above the global-route estimate on which
the ECO's last repair kept a fifth in hand.

An ECO on the written routed database, repairing on sign-off's parasitics and routing only the
changed nets, was tried and failed twice in the router:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2822.4, 911.82) end=(2824.32, 926.52), layer Metal3 on net host_data_pad\[0\]
   Error: eco_closing.tcl, 123 DRT-1010

The router reads a turn followed by a wire extension back as one diagonal segment; the wire in
the database is two orthogonal segments. With the 1,897 nets that have such a turn routed again
as well, the router started but found 646,543 markers at 80% of its first pass against the wires
that it had read back, and was stopped.

Fix for the next run
====================

Committed for route-5: the ECO and the judge extract with a process corner and take the slow and
fast corners at 1.12 and 0.88 times the nominal capacitance, as sign-off does; chain heads fed
from their pads keep 0.25 ns of hold on the new global routes; slew and capacitance keep 30% in
hand there; and a last round of slew, capacitance and hold repair runs on the extracted wires
after the full route, in the same session, whose router takes the changed nets incrementally.
