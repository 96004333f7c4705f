# stereo_chip

A stereo laser-cross correspondence and triangulation chip in IHP SG13G2. It takes laser peak
records from a camera FPGA on a 16-bit source-synchronous link, rectifies each peak through its
camera's correction grid, pairs every left-camera peak with a right-camera peak on the same epipolar
column by testing up to 16 calibrated laser planes, keeps the pairs in order along the column, and
returns X, Y and Z of each pair to the host on a 16-bit valid/ready port. The core runs at 133 MHz
with twelve 256 x 32 SRAM macros, inside a 72-pad ring, with eight scan chains and a March C- memory
BIST run over JTAG. The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

![routed layout of run eco-1](runs/eco-1.png)

The picture is the routed layout of run eco-1: the pad ring, the two macro stacks on the west and
east edges of the core, the power grid on the top metals and the signal routing on Metal2 to
Metal5.

## Status

The design is not signed off. The full-size design is routed and finished to a GDS with seal ring
and fill (run eco-1), and the whole sign-off run has been made on it. That run gives SIGNOFF
FAIL, and every miss stands in `signoff/pending` with its figure. The largest are setup at the
slow corner (the `host_ready` round trip and the crossbar), hold at the macro data inputs and on
scan paths, slew at the macros' BIST inputs, and the insertion delay of the host output registers.

| Target (the specification's) | Measured | Run |
| --- | --- | --- |
| Core clock 133 MHz (7.518 ns), slow corner, 5% OCV, every mode | slow corner, maximum RC: func and bist -1.17 ns (the `host_ready` round trip; the crossbar -0.57 ns), loc -0.62 ns (the crossbar), shift +1.15 ns; typical and fast corners met | eco-1, sign-off |
| Hold at every corner, 50 ps uncertainty | -0.21 ns at the ring macros' data inputs (slow corner), -0.29 ns on scan paths in shift (slow), -0.008 ns at the fast corner | eco-1, sign-off |
| Host port at 100 MHz, 4.5 ns budgets against the forwarded `host_clk` | outputs met; `host_ready` misses by 1.17 ns at the slow corner (see the open items) | eco-1, sign-off |
| Throughput at most 5.32 core cycles per left peak | 5.062 | bench `test=throughput` |
| Full-rate workload with `link_hold` never asserted, nothing dropped | passes | bench `test=workload` |
| About 32,000 placed cells | 108,259 placed at `LANES` = 4 (91,652 after synthesis); the planned size is corrected in the specification | eco-1, sign-off |
| Rectangular core at 52% utilization | 52.9% (miss) | eco-1, `make final-checks` |
| 72 pads on their sides, supply pads as specified | 24 west, 24 east, 14 north, 10 south | eco-1, `make final-checks` |
| Eight scan chains within 1%, lockup latches at clock changes | 7 x 1,477 and 1 x 1,478 flops (0.07%), 7 lockup latches; a pattern through every chain of the final netlist | eco-1, `make final-checks` |
| Launch-off-capture pattern (design review, finding 6) | 35,020 flop comparisons on the final netlist, no mismatch | eco-1, `make final-checks` |
| March C- on all twelve macros over the TAP, first failing address | every bench run passes on the synthesized and the final netlist, the BIST runs among them | eco-1, sign-off gatesim |
| 90% of RTL lines and branches covered | passes (95.2% of branches) | sign-off coverage, also in CI |
| Insertion delay at most 3.5 ns (core_clk, link_clk) | core_clk 3.379 ns; link_clk 3.957 ns at the host output registers (miss) | eco-1, `make final-checks` |
| Routing on Metal1 to Metal5 | no router marker; the signal ports are the kit's bond pads on TopMetal2 (listed) | eco-1, sign-off routing |
| Static IR drop within 1.6% at the workload's power | VDD 8.9 mV (0.74%), VSS 9.5 mV (0.79%) | eco-1, sign-off ir |
| Supply current density under 70% of the DC limit | worst 59.3% of the DC limit, in a flop's own Metal1 supply pin; grid wires at most 34% | eco-1, `make final-checks` |
| DRC and LVS clean, GDS with seal ring and fill | LVS passes on the sealed and filled GDS. The kit's deck finds 665 markers: 530 NW.b1 and 96 TopVia2 width and space markers, first seen on the filled GDS (the unfilled GDS of route-1 showed only density markers), and 39 windows of 800 um on Metal2 to Metal5 under the 25% local density. Global densities pass (Metal2 35.7%) | eco-1, sign-off drc and lvs |

The chip is one flat level, so no flat timing across a hierarchy applies. The runs are recorded
in `runs/`, one table and a short record for each run that decided something. The timing figures rest on the macro's own slow, typical and fast Liberty views.

## Open items and known weaknesses

- The design is about three times the first size estimate. `LANES` is 4, the smallest value that
  keeps the throughput, and the specification's planned size is corrected to the measured one.
- The `host_ready` round trip through the forwarded `host_clk` cannot be closed by clock offset
  within the 3.5 ns insertion limit. The ECO's extra delay on the host output registers took them
  to 3.957 ns, and the hold repair that followed put delay cells on the same paths, so the
  round trip misses by 1.17 ns at the slow corner. The next step is a shorter `host_ready` path in
  the transmitter (the port's ready into one multiplexer level ahead of each output register) or a
  faster forwarded clock, without the extra delay.
- The crossbar's group-select and candidate registers miss setup by up to 0.57 ns at the slow
  corner with maximum RC; the placement estimate had shown +0.19 ns.
- The ECO repaired hold on wire-load estimates for its own new nets, so hold still misses at the
  macros' data inputs at the slow corner (0.21 ns) and on scan paths in shift (0.29 ns). Its
  repair of slew left the macros' BIST inputs and a few new buffers over their limits. The next
  ECO round estimates the new nets before it repairs.
- Utilization is 52.9% after the ECO against the 52% of the specification.
- The locked limits count the signal ports as routing above Metal5. The ports are the kit's bond
  pads, drawn on TopMetal2, so this item cannot be met by any layout with the kit's pads; it is
  listed.
- Exceptions of one clock that the sign-off run lists as needing the project's proof or assertion
  (the hold checks into the reset synchronizers' clears and into scan data outside shift) have
  written reasons but no proof or testbench assertion yet.
- The mutation check catches 29 of 30 drawn mutants and 18 of 20 in control logic. Three survivors
  remain: a constant in the left sorter's queue clear (`rtl/left_sorter.sv`, line 33), which marks a
  queue slot valid that is shifted out before any read and changes no port over 4 million random
  cycles, and two conditions in the window loader (`rtl/window_loader.sv`, lines 86 and 106), of
  which one changes only the ring address while the ring is idle and the other cannot occur. A
  formal proof for the first was stopped after 14 minutes without a result.
- The clock gates' test input is tied to `test_mode`, so scan patterns do not test the gate
  enables, and the registers behind them load on every capture in `loc`.
- The scan-enable OR of the RTL's retiming module has no load, so synthesis removes it; the OR
  that drives the trees is the one that the scan stitching builds.
- Random launch-off-capture patterns change only 33 of the 652 link-domain flops.
- In `loc` the tester holds `host_ready` and the link inputs and masks the host outputs, as the
  specification says. The constraints hold `host_ready` by case analysis and bound the others.
- The synthesis ties every flop without a reset to its own tie cell, about 4,900 in all.
- The IDCODE's manufacturer field is 0, which integration must replace with an assigned code.
- The scan shift and launch-off-capture simulations have zero delay with both clocks in phase, so
  they cannot show whether a lockup latch is needed; that is left to the shift-mode timing.
- The fill keeps 0.45 to 0.6 um from signal wires, and its coupling is not in the extracted
  parasitics. Metal2 reaches 35.7% against the kit's 35% minimum, but 8 to 13 windows of 800 um
  on each of Metal2 to Metal5 stay under the 25% local minimum in the middle of the core.
- The kit's deck reports 530 NW.b1 markers and 96 TopVia2 width and space markers on the sealed
  and filled GDS, which the unfilled GDS of route-1 did not show; their cause in the fill step or
  the pad straps is not diagnosed yet.

## Tools

The project needs the installed tools of the IHP SG13G2 flow machine:

- `signoff`, the machine's sign-off command. It is the project's sign-off, configured in
  `signoff/stereo_chip.toml`, which includes the locked limits `signoff/stereo_chip.limits.toml`.
  Only its SIGNOFF PASS counts as signed off. Items that are not met yet stand in
  `signoff/pending` with their figures.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.
- Yosys (with its built-in slang front end), OpenROAD, Verilator and KLayout.
- `xvfb-run` (Debian's xvfb) for the layout picture.

## Use

The test command, which continuous integration runs first:

    make test

It runs `signoff run signoff/stereo_chip.toml --only lock,design,bench,coverage,mutants`: the lock
check, the design description, the twelve testbench runs on the RTL, coverage and the mutation
check.

Other targets:

| Target | What it does |
| --- | --- |
| `make bench` | builds the testbench with Verilator and runs every run, one line each |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, work area `build/flow` |
| `make place-image` | the placement picture |
| `make cts`, `make grt`, `make route` | clock trees, global route, detailed route and filler cells |
| `make eco` | the scripted ECO on the routed database (host port clock delay, electrical and hold repair, routing again) |
| `make final`, `make gds-finish` | the final database and GDS, then the seal ring and fill (`6_final_sealed.gds`) |
| `make layout` | every stage after placement, in order, and the hand-off views |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, constraints and chain orders in `build/flow/handoff` |
| `make layout-image` | the routed layout picture |
| `make signoff` | rebuilds everything from the checkout, runs `signoff run` whole and then `make final-checks` |
| `make final-checks` | the own checks on the final layout and the sign-off run's files: floorplan and scan targets, insertion delay, reset X check, scan shift, launch-off-capture patterns, per-rail IR drop and supply current density |
| `make loc-pattern` | launch-off-capture patterns through every chain of the placed netlist |
| `make power-checks-bad`, `make gds-finish-bad`, `make loc-pattern-bad` | the own checks on spoiled inputs, each of which must fail |
| `make insertion-delay` | the project's own insertion delay check after the clock tree |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the project's own check of the placed design against the floorplan and scan targets |
| `make reset-xcheck` | four-state Icarus simulation of the synthesized netlist: no control output unknown after reset |
| `make scan-shift` | a pattern through every scan chain of the placed netlist |
| `make ci` | all of the above that continuous integration runs |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.
