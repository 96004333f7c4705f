=======
route-1
=======

The first run to a routed, finished layout: the placement of place-3 with the clock trees, global
and detailed routing, filler cells, the final database and its GDS, followed by the first whole
sign-off run (``signoff run signoff/stereo_chip.toml``, eight jobs). The stages after placement ran
on eight threads.

Two changes to the clock tree stage went into it, both from the clock tree run grt-1. The host
output registers take 1.0 ns of clock delay after the tree instead of 0.4 ns, and hold repair after
the tree works to a margin of 0.15 ns instead of 0.05 ns. A one-corner analysis of the tree at the
functional 10 ns period then gave:

.. code-block:: text

   host_ready setup, slow      -0.402 ns   (was -0.719 at a delay of 0.4 ns)
   host output setup, slow     +1.919 ns
   host output hold, fast      +0.188 ns   (was -0.078)
   host_ready hold, fast       +0.712 ns
   insertion delay, slow       core_clk 3.379 ns, link_clk 3.407 ns (limit 3.5)

Detailed routing took 19 minutes on eight threads and ended with no violation after five
iterations, and the antenna repair rounds after it another 14 minutes. The global route had no
overflow (Metal2 37.4%, Metal3 35.3%, Metal4 13.2%, Metal5 12.0%).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Took 1129 seconds: detailed_route ... -droute_end_iter 64 -verbose 1
   [INFO DPL-0001] Placed 201626 filler instances.
   Design area 2316216 um^2 53% utilization.

The first sign-off run on this layout showed every class of miss:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup -1.24 ns (func, loc, bist, slow), hold -0.30 ns (slow), -0.09 ns (fast), shift hold -0.37 ns
     - scan paths timed in func because the scan-enable retiming register was not held; register
       paths up to -0.33 ns at the slow corner's maximum RC; macro address inputs and chain heads
       short of hold
   * - electrical
     - slew at the macros' BIST inputs, capacitance at five macro outputs, fanout on three clock roots
       and a few data nets
     - placement repair left long nets on small buffers; the tree builder left roots above 8
   * - clocks
     - port skew on link_clk, one clock pin at 168 ps
     - the offset host output and link receiver registers were not listed as clocked apart
   * - crossings
     - about 2,000 unlisted crossings in func and bist, 10,000 and 21,000 in shift and loc
     - no entries yet, and the retiming register again
   * - equiv, rtl
     - most registers' next states differ
     - scan enable was not held low in the comparison
   * - routing
     - 54 nets above Metal5
     - the signal ports are the kit's bond pads, drawn on TopMetal2
   * - exceptions
     - 7 exceptions without a reason of their own
     - pairs of set_max_delay and set_false_path -hold under one comment

Lock, design, size, bench, coverage, mutants, gatesim (every run on the synthesized and on the
final netlist, the BIST runs among them), placement, macros, grid, antenna, power, ir, lvs,
corners, parasitics, sdc and constrained passed. The fixes went into the next run (eco-1): a
scripted ECO on this routed database, the sign-off constraints and the configuration.
