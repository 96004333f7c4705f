FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
SEALED_GDS = $(FLOW_RESULTS)/6_final_sealed.gds
FILL_KEEPOUT = $(FLOW_RESULTS)/fill_keepout.txt

# critical wires that the metal fill keeps further from
# OpenROAD reads a script as it runs, so it runs from a copy.
FILL_KEEPOUT_SLACK ?= 1.0
FILL_CRITICAL_SLACK ?= 0.5

$(FILL_KEEPOUT): $(FLOW_RESULTS)/6_final.odb $(FLOW_DIR)/scripts/fill_keepout.tcl
	cp $(FLOW_DIR)/scripts/fill_keepout.tcl $(FLOW_DIR)/scripts/corner_parasitics.tcl \
	  $(FLOW_DIR)/scripts/host_port_repair.tcl $(FLOW_WORK)/
	$(ORFS) NUM_CORES=$(ROUTE_CORES) FILL_KEEPOUT_SLACK=$(FILL_KEEPOUT_SLACK) \
	  FILL_CRITICAL_SLACK=$(FILL_CRITICAL_SLACK) RUN_LOG_NAME_STEM=6_fill_keepout \
	  RUN_SCRIPT=$(FLOW_WORK)/fill_keepout.tcl run

# seal ring and fill
# The kit's PCell library loads only with its technology (klayout -n sg13g2)
# and with PDK and KLAYOUT_PATH set.
.PHONY: gds-finish
gds-finish: $(SEALED_GDS)

$(SEALED_GDS): $(FINAL_GDS) $(FILL_KEEPOUT) $(FLOW_DIR)/scripts/gds_finish.py
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -rd input_gds=$< -rd output_gds=$(@:.gds=.partial.gds) \
	  -rd keepout=$(FILL_KEEPOUT) -r $(FLOW_DIR)/scripts/gds_finish.py
	mv $(@:.gds=.partial.gds) $@
