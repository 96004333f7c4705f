# every result is rebuilt from committed files; build/ may be a link to a cache folder
SHELL := /bin/bash
CONFIG := signoff/stereo_chip.toml

.PHONY: all test bench bench-beyond-signoff mutants early check-floorplan ci signoff clean
.PHONY: place-ci early-ci check-floorplan-ci check-floorplan-bad insertion-delay
.PHONY: insertion-delay-bad insertion-delay-fill insertion-delay-fill-bad exception-checks-bad window-turnover-bad cal-done-bad counter-clear-bad reset-xcheck reset-xcheck-bad scan-shift scan-shift-bad layout final-checks power-checks-bad gds-finish-bad loc-pattern loc-pattern-bad loc-gate-pattern loc-gate-pattern-bad fill-coupling fill-coupling-bad mutant-proofs
.PHONY: pad-table pad-table-bad reset-crossings reset-crossings-bad

all: place-image

include flow/flow.mk
include flow/bist.mk

# the test command: lock, design, bench, coverage and mutants
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/test

bench:
	bash tb/run.sh

# the bench runs beyond the twelve that the sign-off command takes
BENCH_BEYOND_SIGNOFF = grid_access bist_reset link_reset_points

bench-beyond-signoff:
	BENCH_BUILD=$(PWD)/build/bench_beyond_signoff bash tb/run.sh $(BENCH_BEYOND_SIGNOFF)
	bash tests/cases/collar_clear_skew.sh
	bash tests/cases/powerup_ones.sh

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j 8 --out build/signoff/early

check-floorplan: place
	PLACED_ODB=$(PLACED_ODB) FLOW_CONFIG=flow/config.mk \
	  SCAN_CHAINS_FILE=$(FLOW_RESULTS)/scan_chains.txt \
	  CHECK_REPORT=$(FLOW_WORK)/check_floorplan.rpt \
	  $(OPENROAD_BATCH) scripts/check_floorplan.tcl

# the check must fail on spoiled copies of the placed design
check-floorplan-bad: place
	PLACED_ODB=$(PLACED_ODB) FLOW_CONFIG=flow/config.mk \
	  SCAN_CHAINS_FILE=$(FLOW_RESULTS)/scan_chains.txt \
	  $(OPENROAD_BATCH) tests/cases/check_floorplan_bad.tcl
	PLACED_ODB=$(PLACED_ODB) SCAN_CHAINS_FILE=$(FLOW_RESULTS)/scan_chains.txt \
	  bash tests/cases/check_floorplan_final_window.sh

# the bench's timing-exception checks must fire on injected faults
exception-checks-bad:
	bash tests/cases/exception_faults.sh

# the bench must fail when the matcher takes a new window one cycle early
window-turnover-bad:
	bash tests/cases/window_turnover_no_wait.sh

# the bench must fail when a CAL_DONE write during BIST clears CAL_INVALID
cal-done-bad:
	bash tests/cases/cal_done_during_bist.sh

# the bench must fail when DROP_FULL is cleared by a write to another address
counter-clear-bad:
	bash tests/cases/counter_clear_other_address.sh

# the bench's surviving mutants proved equivalent at the ports, each proof beside a case that must fail
mutant-proofs:
	bash tests/formal/run.sh

# no control output is unknown after reset, four-state, on the synthesized netlist
reset-xcheck: synth
	RESET_XCHECK_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v bash scripts/reset_xcheck.sh

reset-xcheck-bad: synth
	RESET_XCHECK_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v bash tests/cases/reset_xcheck_no_reset.sh

# registers that sample a register cleared by a reset they do not share, on the RTL
reset-crossings:
	python3 scripts/reset_crossings.py

reset-crossings-bad:
	bash tests/cases/reset_crossings_bad_input.sh
	bash tests/cases/reset_crossings_mask_removed.sh

# a pattern through every scan chain of the placed netlist
scan-shift: place
	SCAN_SHIFT_ODB=$(PLACED_ODB) SCAN_CHAINS_FILE=$(FLOW_RESULTS)/scan_chains.txt bash scripts/scan_shift.sh

scan-shift-bad: place
	SCAN_SHIFT_ODB=$(PLACED_ODB) SCAN_CHAINS_FILE=$(FLOW_RESULTS)/scan_chains.txt bash tests/cases/scan_shift_moved_scd.sh

# launch-off-capture patterns through every chain of the placed netlist
loc-pattern: place
	LOC_PATTERN_ODB=$(PLACED_ODB) SCAN_CHAINS_FILE=$(FLOW_RESULTS)/scan_chains.txt bash scripts/loc_pattern.sh

loc-pattern-bad: place
	LOC_PATTERN_ODB=$(PLACED_ODB) SCAN_CHAINS_FILE=$(FLOW_RESULTS)/scan_chains.txt bash tests/cases/loc_pattern_no_or.sh

# a gated calibration register holds at capture with its enable low and loads with it high
LOC_GATE_ODB ?= $(FINAL_ODB)

loc-gate-pattern:
	LOC_GATE_PATTERN_ODB=$(LOC_GATE_ODB) SCAN_CHAINS_FILE=$(FLOW_RESULTS)/scan_chains.txt bash scripts/loc_gate_pattern.sh

loc-gate-pattern-bad:
	LOC_GATE_PATTERN_ODB=$(LOC_GATE_ODB) SCAN_CHAINS_FILE=$(FLOW_RESULTS)/scan_chains.txt bash tests/cases/loc_gate_pattern_test_mode.sh
	LOC_GATE_PATTERN_ODB=$(LOC_GATE_ODB) SCAN_CHAINS_FILE=$(FLOW_RESULTS)/scan_chains.txt bash tests/cases/loc_gate_pattern_bad_input.sh

# insertion delay from the clock pads, one corner a session, after the tree
insertion-delay: cts
	INSERTION_ODB=$(FLOW_RESULTS)/4_cts.odb $(OPENROAD_BATCH) scripts/insertion_delay.tcl
	INSERTION_ODB=$(FLOW_RESULTS)/4_cts.odb bash tests/cases/insertion_delay_tight_limit.sh

# continuous integration runs these after the test command
place-ci: place
early-ci: early
check-floorplan-ci: check-floorplan check-floorplan-bad

ci: test bench-beyond-signoff reset-crossings place-ci early-ci check-floorplan-ci

# the layout from the placement: trees, routes, hold ECO, final database and GDS
layout: place
	$(MAKE) cts grt route eco pad-straps final gds-finish handoff

FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
SIGNOFF_OUT = build/signoff/stereo_chip

# the own checks on the final layout and on the sign-off run's files
final-checks:
	PLACED_ODB=$(FINAL_ODB) FLOW_CONFIG=flow/config.mk CHECK_STAGE=final \
	  SCAN_CHAINS_FILE=$(FLOW_RESULTS)/scan_chains.txt \
	  CHECK_REPORT=$(FLOW_WORK)/check_floorplan_final.rpt \
	  $(OPENROAD_BATCH) scripts/check_floorplan.tcl
	INSERTION_ODB=$(FINAL_ODB) INSERTION_SPEF_DIR=$(SIGNOFF_OUT)/parasitics $(OPENROAD_BATCH) scripts/insertion_delay.tcl
	RESET_XCHECK_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v bash scripts/reset_xcheck.sh
	SCAN_SHIFT_ODB=$(FINAL_ODB) SCAN_CHAINS_FILE=$(FLOW_RESULTS)/scan_chains.txt bash scripts/scan_shift.sh
	LOC_PATTERN_ODB=$(FINAL_ODB) SCAN_CHAINS_FILE=$(FLOW_RESULTS)/scan_chains.txt bash scripts/loc_pattern.sh
	python3 scripts/ir_per_rail.py $(SIGNOFF_OUT)
	python3 scripts/current_density.py $(SIGNOFF_OUT)
	$(MAKE) loc-gate-pattern
	$(MAKE) fill-coupling
	$(MAKE) insertion-delay-fill

# the drawn metal fill extracted as grounded metal, and each mode timed with it
fill-coupling:
	python3 scripts/fill_coupling.py $(SIGNOFF_OUT) --odb $(FINAL_ODB) --gds $(SEALED_GDS)

fill-coupling-bad:
	bash tests/cases/fill_coupling_bad_input.sh $(SIGNOFF_OUT) $(FINAL_ODB) $(SEALED_GDS)

# insertion delay at the slow corner on the extraction with the drawn fill
FILL_PARASITICS = build/fill_coupling/with_fill

insertion-delay-fill:
	mkdir -p $(FILL_PARASITICS)
	cp build/fill_coupling/fill_slow_1p08V_125C.spef $(FILL_PARASITICS)/slow_1p08V_125C.spef
	INSERTION_ODB=$(FINAL_ODB) INSERTION_SPEF_DIR=$(FILL_PARASITICS) INSERTION_CORNERS=slow \
	  $(OPENROAD_BATCH) scripts/insertion_delay.tcl

insertion-delay-fill-bad:
	INSERTION_ODB=$(FINAL_ODB) INSERTION_SPEF_DIR=$(FILL_PARASITICS) \
	  bash tests/cases/insertion_delay_tight_limit.sh

# the final insertion check must fail without the sign-off extraction
insertion-delay-bad:
	INSERTION_ODB=$(FINAL_ODB) bash tests/cases/insertion_delay_missing_spef.sh

# pad tables of the integration notes from the final layout
pad-table:
	mkdir -p build
	PAD_TABLE_ODB=$(FINAL_ODB) PAD_TABLE_OUT=build/pad_table.rst $(OPENROAD_BATCH) scripts/pad_table.tcl

# the pad tables must fail on the final layout with a pad removed
pad-table-bad:
	PAD_TABLE_ODB=$(FINAL_ODB) bash tests/cases/pad_table_bad_input.sh

# the density rules must fail on the layout finished without fill
gds-finish-bad:
	GDS_FINISH_INPUT=$(FLOW_RESULTS)/6_final.gds bash tests/cases/gds_finish_no_fill.sh

# the supply checks must fail on spoiled copies of the sign-off run's files
power-checks-bad:
	bash tests/cases/ir_per_rail_raised_drop.sh $(SIGNOFF_OUT)
	bash tests/cases/ir_per_rail_bad_input.sh $(SIGNOFF_OUT)
	bash tests/cases/current_density_raised_current.sh $(SIGNOFF_OUT)
	bash tests/cases/current_density_lowered_fraction.sh $(SIGNOFF_OUT)
	bash tests/cases/current_density_bad_input.sh $(SIGNOFF_OUT)

# rebuilds everything from the checkout, runs sign-off whole, then the own checks
signoff: layout
	signoff run $(CONFIG) -j 8 --record; echo $$? > build/signoff.status
	$(MAKE) -k final-checks
	exit $$(cat build/signoff.status)

clean:
	rm -rf build/flow build/signoff build/bench
