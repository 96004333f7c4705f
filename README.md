# stereo_chip

A stereo laser-cross correspondence and triangulation chip in IHP SG13G2. It takes laser peak
records from a camera FPGA on a 16-bit source-synchronous link, rectifies each peak through its
camera's correction grid, pairs every left-camera peak with a right-camera peak on the same epipolar
column by testing up to 16 calibrated laser planes, keeps the pairs in order along the column, and
returns X, Y and Z of each pair to the host on a 16-bit valid/ready port. The core runs at 133 MHz
with twelve 256 x 32 SRAM macros, inside a 72-pad ring, with eight scan chains and a March C- memory
BIST run over JTAG. The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

![routed layout of run release-1.2](runs/release-1.2.png)

The picture is the routed layout of run release-1.2 (the clean build of commit f3424a8): the pad
ring, the twelve SRAM macros, the power grid on the top metals and the signal routing on Metal2 to
Metal5.

## Status

Release 1.2 (`doc/release-1.2.rst`) passes the sign-off command. A clean clone of commit f3424a8
with an empty `build/` ran `make layout` from synthesis to the sealed and filled GDS (run
release-1.2, `runs/release-1.2.rst`). The whole sign-off run gave SIGNOFF PASS (29 checks passed,
the kit's extra DRC rules included), and `signoff run --release` on the same build gave SIGNOFF
PASS (30 passed). The whole run ran in a second clone of f3424a8 whose sign-off inputs from
`build/` (the synthesized netlist, the final database, the scan chain file and the sealed GDS) are
byte for byte those of the release clone, so that the extra rules' 2.5 hours fitted beside the
layout. Every step of `make final-checks` has passed on this build, but not yet in one command:
the first run failed at the fill coupling step, whose own timing session found a path 25 fs worse
than sign-off's at one endpoint, and that step and the insertion delay with the fill then passed
on the whole run's files. A second `make -k final-checks` as one command had not finished when
this was committed. The table below gives the figures of that build.

Release 1.2 is a new layout from synthesis. Its RTL differs from release 1.0's in five ways: grid
words are read over SPI with RUN at 1 and are written and read during CORE_RESET; `A_BIST_EN` has
no reset and changes only an idle edge after the collar's last access, on an `rst_n` too, while
the SRAM wrapper's `A_MEN` is cleared by `rst_n`, so that an `A_BIST_EN` that powers up high falls
between idle edges; the triangulator's stages are elastic, so the points still in the core leave
after a LINK_RESET; every register outside a soft reset reads the flops that the reset clears
through a mask; and the clock gates' test input comes from the core scan enable (the change that
release 1.1 was to make as a metal-only ECO). The fill keeps 1 um from clock and setup-critical
wires on their own layer, and from the `link_clk` tree and the nets of paths under 0.5 ns on the
layers above and below as well.

Release 1.0 (`doc/release-1.0.rst`, layout of commit 383bc12) was signed off the same way.
Releases 1.0.1 and 1.1 were never released. Commit d8ddfca's fill breaks the kit's density rules
(`runs/release-1.0.1.rst`), and release 1.2 carries 1.1's change in its base layers.

| Target (the specification's) | Measured | Run, commit |
| --- | --- | --- |
| Core clock 133 MHz (7.518 ns), slow corner, 5% OCV, every mode | met: +0.222 ns worst at the slow corner (func, loc and bist, a crossbar path), shift +2.792 ns; typical +1.954 ns and fast +2.730 ns worst | release-1.2, f3424a8, sign-off |
| Hold at every corner, 50 ps uncertainty | met in every mode: +0.129 ns slow, +0.076 ns typical, +0.059 ns fast (func, shift and bist, `link_data[6]` to its pad register) | release-1.2, f3424a8, sign-off |
| Host port at 100 MHz, 4.5 ns budgets against the forwarded `host_clk` | met: `host_ready` +0.321 ns and output setup +1.646 ns at the slow corner, output hold +0.464 ns at the fast corner | release-1.2, f3424a8, sign-off and `make timing-reports` |
| Throughput at most 5.32 core cycles per left peak | 5.125 | bench `test=throughput`, release-1.2's sign-off |
| Full-rate workload with `link_hold` never asserted, nothing dropped | passes | bench `test=workload`, release-1.2's sign-off |
| About 32,000 placed cells (planned size corrected to 100,000 in the specification) | 110,367 placed and 12 macros at `LANES` = 4 | release-1.2, f3424a8, `make final-checks` |
| Rectangular core at 52% utilization | 51.99%, core 2420.64 x 1844.64 um, die 3144 x 2568 um (8,073,792 um2 against the 8,080,000 goal) | release-1.2, f3424a8, `make final-checks` |
| 72 pads on their sides, supply pads as specified | 24 west, 24 east, 14 north, 10 south | release-1.2, f3424a8, `make final-checks` |
| Eight scan chains within 1%, lockup latches at clock changes | 1,542 to 1,543 flops (0.06%), 8 lockup latches, no chain ending on a synchronizer's first stage; a pattern through every chain of the final netlist | release-1.2, f3424a8, `make final-checks` |
| Launch-off-capture pattern (design review, finding 6) | 36,434 flop comparisons in 3 patterns on the final netlist (595 masked), no mismatch; the registers behind clock gates hold with the enable low and load with it high | release-1.2, f3424a8, `make final-checks` |
| March C- on all twelve macros over the TAP, first failing address | the interface specification's procedure on the final netlist: all twelve pass, and a fault in each macro in turn is reported with its macro and first failing address; every bench run passes on the synthesized and final netlists | release-1.2, f3424a8, `make bist-netlist` and sign-off gatesim |
| 90% of RTL lines and branches covered | passes | sign-off coverage, release-1.2's run, also in CI |
| Insertion delay at most 3.5 ns (core_clk, link_clk) | core_clk 3.159 ns, link_clk 3.339 ns at the slow corner on the sign-off run's extraction; with the drawn fill extracted, core_clk 3.238 ns and link_clk 3.421 ns | release-1.2, f3424a8, `make final-checks` |
| Routing on Metal1 to Metal5 | met: signal ports on the pad pins' Metal5 strips, no router marker, no short | release-1.2, f3424a8, sign-off routing |
| Static IR drop within 2% at 1.25 times full-rate power (1.6% at the workload's) | VDD 7.58 mV (0.63%), VSS 9.04 mV (0.75%) at the workload's 120.4 mW; 0.79% and 0.94% at 1.25 times that power | release-1.2, f3424a8, sign-off ir |
| Supply current density under 70% of the DC limit | worst 35.3% of the DC limit (VSS, a Metal1 wire), VDD 22.2% | release-1.2, f3424a8, `make final-checks` |
| DRC and LVS clean, GDS with seal ring and fill | LVS passes on the sealed and filled GDS, and the kit's main, extra and density rules find no marker. Sign-off leaves out the recommended Pad.fR markers inside the kit's pad cells | release-1.2, f3424a8, sign-off drc and lvs |

The sign-off extraction leaves the metal fill out. `make fill-coupling` extracts the drawn fill
with the sign-off rules and times each mode with it. On release 1.2 the fill adds 105.1 pF (11.6%) to the
wire capacitance, and worst setup with it is +0.175 ns and worst hold +0.056 ns (func, slow and
fast corners). Release 1.0's layout was never measured with its fill, which on the layout of
repeat-1 took 0.47 ns from the worst setup path (`runs/fill-coupling.rst`).

The chip is one flat level, so no flat timing across a hierarchy applies. The runs are recorded
in `runs/`, one table and a short record for each run that decided something. `runs/release-1.2.rst`
holds the release run's sign-off lines and `runs/release-1.2-timing.rst` its timing and supply
summary (`runs/release-1.0.rst` and `runs/release-1.0-timing.rst` for release 1.0). The timing
figures rest on the macro's own slow, typical and fast Liberty views.

## Building

`make signoff` from a clean checkout with an empty `build/` builds the chip from synthesis:
`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, the scripted hold ECO (`make eco`),
`pad-straps`, `final`, `gds-finish` (seal ring and fill) and `handoff`, then runs
`signoff run signoff/stereo_chip.toml -j 8 --record` and `make -k final-checks`. A release run is
one clean checkout of one commit from synthesis to `signoff run --release`.

The metal-only ECO that release 1.1 was to be (`flow/eco.mk`, `flow/scripts/eco_rewire.tcl`,
`eco_route_scratch.tcl` and `eco_splice.tcl`, `scripts/gds_xor.py`, and the cases
`tests/cases/gds_xor_base_change.sh` and `loc_gate_pattern_start_layout.sh`) is no longer built:
release 1.2 carries its change in a full layout. The files stay in the tree outside the build and
CI, and they run at commit 3e6d758, where `make signoff` builds release 1.0.1's layout from commit
d8ddfca in `build/start` and the ECO on it (`runs/release-1.1.rst`).

The layout has no spare cells. A later logic change that needs a gate changes the base layers;
a metal-only fix of logic needs spare gates and flops, inputs tied and marked don't-touch, placed
after global placement of a new base release.

## Open items and known weaknesses

No item stands open in `signoff/pending` at release 1.2. `make final-checks` has not yet passed
as one command on release 1.2's build (see Status). Known weaknesses:

- The sign-off extraction leaves the metal fill out (see Status). The keep-out rests on the
  flow's extraction to choose the critical nets, and `make fill-coupling` measures the effect on
  each finished layout.
- `make fill-coupling` requires its own timing session on the sign-off extraction to repeat
  sign-off's slack at every endpoint within 1 fs. On one run of release 1.2 it found a path 25 fs
  worse at one endpoint with 36.4 ns of slack (`runs/release-1.2.rst`) and failed, while another
  run on the same files matched exactly, so that session does not repeat exactly from run to run.
- With the drawn fill, `link_clk` reaches 3.421 ns at the host output registers, 79 ps inside the
  3.5 ns limit. The host register delay branch is set on placement estimates, and its end moved by
  about 0.1 ns between earlier layouts.
- `equiv` holds the clock gates' test pins low, since in the RTL the core retiming register,
  whose state the comparison leaves free, reaches them. So `equiv` does not judge the gates' test
  input; the launch-off-capture gate simulation (`make loc-gate-pattern`) and the scan shift
  simulation test it on the final netlist.
- The mutation check leaves five survivors. Four are those of release 1.0 below; the fifth
  (`rtl/scan_enable_retime.sv`, the clock gates' scan-enable term stuck at 0) shows only with
  `scan_en` high, where a netlist's chains shift, so the bench, which runs on RTL and netlists,
  keeps `scan_en` low. On a netlist such a fault would stop the gated registers' shift, which the
  scan shift simulation of `make final-checks` would see.
- Every full route of the hold ECO moves clock and data wires alike and leaves a few new hold
  misses, which its last round repairs on the extracted wires and routes in the same session.
  Repair on a routed database written by an earlier session cannot route its changes: OpenROAD's
  router reads a turn at a wire extension back as a diagonal (DRT-1010), and with those nets
  routed again it found 646,543 false markers (route-4's record). The resizer also refuses the
  last round when its estimate comes from the global routes (EST-0104, route-5's record), so the
  round estimates from placement; when it is refused, the ECO prints the refusal and goes on.
  The metal-only ECO avoids the router's misreading by routing in a scratch session.
- The flow's extraction reads the critical paths about 0.45 ns slower than sign-off's (repeat-1),
  so its setup repair works against a pessimistic figure.
- The design is about three times the first size estimate. `LANES` is 4, the smallest value that
  keeps the throughput, and the specification's planned size is corrected to the measured one.
- Four mutants of release 1.0 survive (`make test` on commit 170b3a5) and change nothing at the
  chip's ports. `make mutant-proofs` (SymbiYosys, outside CI, about 3 minutes) proves three of
  them equivalent on the units involved: the constant in the left sorter's queue clear
  (`rtl/left_sorter.sv`, line 33) only marks slots above the queue count, which the matcher never
  reads; `can_load` stuck at 1 in the window loader (line 106) only moves an idle ring macro's
  address; `left_active` dropped from `loaded` (line 86) matters only for a bin count above 16,
  which the bin writers never reach. For the missing reset of the SPI read flag
  (`rtl/calibration_registers.sv`) only a lemma is proved, that the flag holds 0 after the first
  clock edge of a functional reset. Each proof has a case that must fail, and the script fails on
  a time-out or an undecided result.
- The bench's reset and scan-enable checks bound into the RTL run only in `tb/run.sh`, since the
  sign-off bench takes no check that reaches inside the design. The false path to the host
  outputs in `loc` rests on the tester's mask and has no check.
- In release 1.0 the clock gates' test input is `test_mode`, so scan patterns do not test the
  gate enables, and the registers behind them load on every capture in `loc`. Release 1.2
  changes this.
- No stuck-at or transition fault coverage has been measured, and no ATPG patterns exist. Random
  launch-off-capture patterns change only 44 of the 652 link-domain flops (route-4). The
  integration notes, section Scan test, say what the tester's patterns must reach (98% stuck-at
  and 90% transition coverage).
- The sign-off command takes at most twelve bench runs, so `grid_access`, `bist_reset` and
  `link_reset_points` run only in `make bench` and CI, on the RTL. They take no part in the
  mutation check or the sign-off's gate-level simulation.
- A grid write whose access meets the cycle in which a BIST request is accepted is answered as
  done and neither performed nor flagged in GRID_WRITE_REFUSED, against the interface
  specification (found by reading the RTL; it predates release 1.2 and is not mended). The BIST
  run then overwrites the grids and sets CAL_INVALID.
- The reset-domain crossing check reads the RTL in functional mode, one register at a time, and
  sees neither the pads, scan nor the netlist. Nine classes of crossing are waived with reasons,
  among them registers without reset qualified by a valid bit or pointer, clock gate latches,
  the SRAM wrappers at a core reset, `A_BIST_EN`, and the TAP capturing BIST results in the
  `jtag_tck` cycle where `rst_n` falls.
- `test=link_reset_points` bounds the points lost at a link reset by 18, the host FIFO's 16, one
  in the transmitter and one partly sent; the interface specification gives no such figure.
- The synthesis ties every flop without a reset to its own tie cell.
- The IDCODE's manufacturer field is 0, which integration must replace with an assigned code.
- The scan shift and launch-off-capture simulations have zero delay with both clocks in phase, so
  they cannot show whether a lockup latch is needed; that is left to the shift-mode timing.

## Hand-off views

`make handoff` writes them to `build/flow/handoff`: the sealed and filled GDS for manufacture,
the LEF abstract for placing the chip, Liberty models of the functional mode at the slow, typical
and fast corners for board and system timing, the final netlist with scan, antenna diodes and
bond pads, SPEF for each corner, the constraints of each mode with the mode fixed, and the scan
chain orders for the tester. `make handoff-readback` reads the netlist, the slow SPEF and each
mode's constraints back in OpenSTA and fails unless worst setup and hold come within 5 ps of the
sign-off reports, and checks the GDS in KLayout (one top cell, the LEF's outline, seal ring and
fill). Not checked: the typical and fast SPEF and the Liberty models are not read back, only the
LEF's outline is compared, and the scan simulation confirms each chain's length and pads but
takes the flop order from the stitch. `make timing-reports` writes each mode's setup and hold at
every corner and the IR drop and current density of each rail from the sign-off run.

## Tools

The project needs the installed tools of the IHP SG13G2 flow machine:

- `signoff`, the machine's sign-off command. It is the project's sign-off, configured in
  `signoff/stereo_chip.toml`, which includes the locked limits `signoff/stereo_chip.limits.toml`.
  Only its SIGNOFF PASS counts as signed off. Items that are not met yet stand in
  `signoff/pending` with their figures.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.
- Yosys (with its built-in slang front end), OpenROAD, Verilator, Icarus Verilog and KLayout.
- SymbiYosys with its ABC engine, for `make mutant-proofs` only.
- `xvfb-run` (Debian's xvfb) for the layout picture.

## Use

The test command, which continuous integration runs first:

    make test

It runs `signoff run signoff/stereo_chip.toml --only lock,design,bench,coverage,mutants`: the lock
check, the design description, the twelve testbench runs on the RTL (the most that the command
takes), coverage and the mutation check. CI also runs the bench runs beyond those twelve and the
reset-domain crossing check.

Other targets:

| Target | What it does |
| --- | --- |
| `make bench` | builds the testbench with Verilator and runs every run, one line each |
| `make bench-beyond-signoff` | the bench runs beyond the twelve that the sign-off command takes (`grid_access`, `bist_reset`, `link_reset_points`) and `bist_reset` with one BIST collar's reset clear 1 ns late |
| `make reset-crossings`, `make reset-crossings-bad` | the reset-domain crossing check of the RTL: every register that samples a register whose clear it does not share must be cut by a soft reset mask or covered by a written reason (`tests/cases/reset_crossings_waivers.txt`), and the same on bad inputs and with a mask removed, which must fail |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, work area `build/flow` |
| `make place-image` | the placement picture |
| `make cts`, `make grt`, `make route` | clock trees, global route, detailed route and filler cells |
| `make eco` | the scripted hold ECO on the routed database (hold and slew repair on the extraction at sign-off's corner scaling, every net routed again, repairs on the new global routes, and a last round of setup sizing and hold and slew repair on the extracted wires) |
| `make pad-straps` | moves the north and south pad straps clear of the other supply on a routed database |
| `make final`, `make gds-finish` | the final database and GDS, then the seal ring and fill (`6_final_sealed.gds`) |
| `make layout` | every stage from synthesis to the sealed and filled GDS, and the hand-off views |
| `make stage-sha1` | the sha1 of every stage's database and GDS (GDS with their header dates zeroed), for a run record |
| `make fill-coupling`, `make fill-coupling-bad` | the drawn fill extracted with the sign-off rules and each mode timed with it, which fails where a worst path loses half of its slack, and the same on bad inputs |
| `make insertion-delay-fill`, `make insertion-delay-fill-bad` | each clock's latest register and macro clock arrival from its pad at the slow corner on the extraction with the drawn fill (after `make fill-coupling`), which fails above 3.5 ns, and the same against a 0.5 ns limit, which must fail |
| `make handoff`, `make handoff-readback` | the hand-off views in `build/flow/handoff`, and their read-back against the sign-off run |
| `make chain-orders`, `make timing-reports` | the chain orders as a hand-off file, and the timing, IR and current density reports of the sign-off run |
| `make bist-netlist` | the memory BIST procedure of the interface specification on the final netlist |
| `make layout-image` | the routed layout picture |
| `make signoff` | rebuilds everything from the checkout, runs `signoff run --record` whole and then `make final-checks` |
| `make final-checks` | the own checks on the final layout and the sign-off run's files: floorplan and scan targets, insertion delay, reset X check, scan shift, launch-off-capture patterns, per-rail IR drop, supply current density, the clock gate pattern, the fill coupling and the insertion delay with the drawn fill |
| `make loc-pattern` | launch-off-capture patterns through every chain of the placed netlist |
| `make loc-gate-pattern` | launch-off-capture patterns on the final netlist (`LOC_GATE_ODB` names another), in which each register behind a clock gate must hold at capture with its gate's enable low and load with it high; it fails where the gates take their test input from `test_mode`, as in release 1.0 |
| `make power-checks-bad`, `make gds-finish-bad`, `make loc-pattern-bad`, `make loc-gate-pattern-bad`, `make bist-netlist-bad`, `make handoff-readback-bad`, `make chain-orders-bad`, `make timing-reports-bad` | the own checks on spoiled inputs, each of which must fail |
| `make exception-checks-bad`, `make window-turnover-bad`, `make cal-done-bad`, `make counter-clear-bad` | the bench on injected faults, each of which its checks must catch (the exception checks include the soft reset masks and the triangulator's first stage) |
| `make insertion-delay` | the project's own insertion delay check after the clock tree, on the placement estimate; `make final-checks` runs it on the final database with the sign-off run's extraction, and `make insertion-delay-bad` must fail without that extraction |
| `make mutant-proofs` | the equivalence proofs of the mutation check's survivors, each with a case that must fail (SymbiYosys, outside CI) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the project's own check of the placed design against the floorplan and scan targets |
| `make reset-xcheck` | four-state Icarus simulation of the synthesized netlist: no control output unknown after reset |
| `make scan-shift` | a pattern through every scan chain of the placed netlist |
| `make ci` | all of the above that continuous integration runs |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.
