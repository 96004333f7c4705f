=====
eco-1
=====

A scripted ECO on the routed database of route-1 (``make eco``, ``flow/scripts/eco_hold.tcl``),
then the final database, the seal ring and fill (``make final gds-finish``), and the second whole
sign-off run (``signoff run signoff/stereo_chip.toml -j 8 --record``). The picture shows the
finished layout with its routing and power grid.

.. image:: eco-1.png

The ECO reads the routed database, extracts its wires and then:

- adds five series buffers to the clock pin of each of the 19 host output registers (95 in all),
  since the one-corner analysis of route-1's tree left the ``host_ready`` round trip 0.4 ns short;
- repairs slew, capacitance and fanout with the library's fanout limit of 8 (27 buffers on 19
  nets);
- splits the clock roots that the tree builder left above 8 sinks into groups of 8 (8 buffers);
- repairs hold to a 0.05 ns margin (525 endpoints, 268 delay buffers), with the host port's paths
  left out, since one session with both corners mixes the forwarded clock's latency;
- routes every signal net again from new global routes, with antenna repair.

Routing only the nets whose pins had changed failed first with DRT-1010 on 24 untouched nets: the
router reaches off-grid macro and pad pins with short diagonal patches that it cannot read back.
Routing those nets as well left 618,541 markers in the first iteration against the kept wires, so
that run was stopped, and the ECO now routes everything again. That took 27 minutes on eight
threads to no marker, about the time of the first detailed route. Two ECO runs were lost: OpenROAD
reads a script as it runs, and the script was edited under them, so ``make eco`` now runs a copy.
A variant with setup repair to a 0.3 ns margin found only 6 endpoints in the ECO's own session,
whose extraction is at nominal capacitance, and was not kept.

.. code-block:: text

   ECO: 95 trim buffers ahead of 19 host output registers
   [INFO RSZ-0038] Inserted 27 buffers in 19 nets.
   ECO: 8 clock buffers split roots over the fanout limit
   [INFO RSZ-0032] Inserted 268 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   After the ECO (both corners in one session, nominal extraction):
   worst slack max -0.85   link_data[7] to the receiver at 7.518 ns, held by the tester in loc
   worst slack min -0.27   a calibration register's scan input behind a split commit clock

The seal ring and fill took 11 minutes. Metal2 first reached only 30.6% with 4 um squares on a
5 um pitch, against the kit's global minimum of 35%; on a 2 um pitch with 1.58 um squares it
reaches 35.7%.

.. code-block:: text

   gds_finish: metal1: 559120 squares of 1.50 um, 28.6% to 44.4%
   gds_finish: metal2: 692537 squares of 1.58 um, 14.0% to 35.7%
   gds_finish: metal3: 55831 squares of 4.00 um, 31.0% to 42.2%
   gds_finish: metal4: 77075 squares of 4.00 um, 28.8% to 44.3%
   gds_finish: metal5: 94359 squares of 3.84 um, 27.5% to 45.0%

The own checks on the final database (``make final-checks``):

.. code-block:: text

   check_floorplan  FAIL utilisation 52.9% (window 44% to 52%); chains, lockups, tails, pads,
                    grid and routing layers pass
   insertion_delay  FAIL link_clk 3.957 ns at the slow corner (limit 3.5), the host output
                    registers; core_clk 3.379 ns

The five extra buffers on the host output registers took them over the insertion limit, which the
ECO did not check. The host port therefore cannot be closed by clock offset alone within the
insertion limit: the next step is a shorter ``host_ready`` path in the transmitter or a faster
forwarded clock, with the trim removed.

The whole sign-off run on this layout took 81 minutes on eight jobs, most of it the kit's DRC
deck on the filled GDS. Its constraint and configuration misses (the scan-enable OR's pins in the
equivalence settings, two link inputs without a crossing entry in ``loc``, their bound, and one
host register not listed as clocked apart) were mended, and those checks were run again on the
same layout with ``--record`` (equiv, rtl, crossings, constrained, sdc, exceptions, slack, clocks,
electrical).

.. list-table:: Sign-off on eco-1, slow / typical / fast corner (ns)
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - func
     - -1.173 / +1.087 / +2.228
     - -0.211 / -0.083 / -0.008
   * - shift
     - +1.151 / +3.602 / +3.773
     - -0.293 / -0.171 / -0.067
   * - loc
     - -0.620 / +2.734 / +3.773
     - -0.211 / -0.083 / -0.008
   * - bist
     - -1.173 / +1.087 / +2.228
     - -0.211 / -0.083 / -0.008

Passed: lock, design, size, bench, coverage, mutants, gatesim (every run on the synthesized and
the final netlist, the BIST runs among them), equiv, structure, crossings, placement, macros,
grid, antenna, power (138.5 mW), ir (VDD 0.74%, VSS 0.79%), lvs, corners, parasitics, sdc,
constrained, exceptions and goals (5.062 cycles per left peak).

Failed, each in ``signoff/pending`` with its figure: slack (above), clocks (one clock pin at
151.9 ps), electrical (slew at the macros' BIST inputs, 1.28 ns; two ECO buffers at 408 fF), rtl
(451 registers and 484 macro inputs differ between the RTL and its synthesis, not diagnosed),
routing (the bond pads on TopMetal2) and drc (NW.b1, TopVia2 and local density windows).

.. list-table:: route-1 against eco-1
   :header-rows: 1

   * - Figure
     - route-1
     - eco-1
   * - placed cells
     - 107,763
     - 108,259
   * - utilization
     - 52.8%
     - 52.9%
   * - worst setup, func slow
     - -1.240 (scan path)
     - -1.173 (host_ready)
   * - worst hold, slow
     - -0.304 (func), -0.373 (shift)
     - -0.211 (func), -0.293 (shift)
   * - worst hold, fast
     - -0.094 (func), -0.306 (shift)
     - -0.008 (func), -0.067 (shift)
   * - hold endpoints missing, func slow
     - 462
     - 325
   * - kit deck markers
     - 738, density only (no fill)
     - 665
   * - insertion delay, link_clk slow
     - 3.407
     - 3.957

Not run on this layout: the hand-off views were written (``make handoff``) but not compared with
anything; the own checks ran as listed above, and the scan shift and launch-off-capture
simulations of the final netlist passed (201 bits a chain; 35,020 flop comparisons).
