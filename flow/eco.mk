# metal-only ECO of release 1.1 on the layout of release 1.0.1
# The start layout is built in a folder of its own from the release commit in
# this repository's history, with that commit's RTL and flow. The ECO then
# writes this checkout's final database, netlist and GDS, next to the
# synthesis of this checkout's RTL, which the equivalence check reads.
START_COMMIT = d8ddfca
START_DIR = $(PROJECT_DIR)/build/start
START_RESULTS = $(START_DIR)/build/flow/results/ihp-sg13g2/stereo_chip/base
START_ODB = $(START_RESULTS)/6_final.odb
START_GDS = $(START_RESULTS)/6_final_sealed.gds
ECO_SCRIPTS = eco_rewire.tcl eco_route_scratch.tcl eco_splice.tcl

.PHONY: start-layout metal-eco eco-xor eco-xor-bad

start-layout: $(START_GDS)

$(START_GDS):
	rm -rf $(START_DIR)
	mkdir -p $(START_DIR)
	git -C $(PROJECT_DIR) archive $(START_COMMIT) | tar -x -C $(START_DIR)
	$(MAKE) -C $(START_DIR) layout
	$(MAKE) -C $(START_DIR) stage-sha1

# rewire, route the touched nets in a scratch session, splice their wires
# into the start database, then the flow's final report and GDS
# The fill keeps out from the start's critical wires, so that it changes
# only where the ECO's wires did.
# OpenROAD reads a script as it runs, so each runs from a copy.
metal-eco: start-layout
	mkdir -p $(FLOW_RESULTS)
	cp $(START_ODB) $(FLOW_RESULTS)/6_start.odb
	cp $(START_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(START_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.sdc
	cp $(START_RESULTS)/scan_chains.txt $(FLOW_RESULTS)/
	for script in $(ECO_SCRIPTS); do cp $(FLOW_DIR)/scripts/$$script $(FLOW_WORK)/; done
	for script in $(ECO_SCRIPTS); do \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) RUN_LOG_NAME_STEM=$${script%.tcl} \
	    RUN_SCRIPT=$(FLOW_WORK)/$$script run || exit 1; \
	done
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-6_report do-gds
	cp $(START_RESULTS)/fill_keepout.txt $(FILL_KEEPOUT)

# base layers unchanged, and the changed area of each metal and via layer
eco-xor:
	klayout -b -r scripts/gds_xor.py -rd before=$(START_GDS) -rd after=$(SEALED_GDS) \
	  -rd report=$(FLOW_WORK)/eco_xor.rst

eco-xor-bad:
	bash tests/cases/gds_xor_base_change.sh $(START_GDS) $(SEALED_GDS)
