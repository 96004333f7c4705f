FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(abspath $(FLOW_DIR)/../build/flow)
FLOW_CORES ?= 4
# The stages after placement run on more threads, pinned, since a result
# repeats exactly only at the same count. Seven leave room for two builds
# side by side on this machine's 15 cores.
ROUTE_CORES ?= 7

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/stereo_chip/base
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
OPENROAD_BATCH = openroad -no_init -exit -threads $(FLOW_CORES)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES)

.PHONY: synth floorplan place place-image cts grt route eco pad-straps final handoff layout-image flow-clean stage-sha1

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# The tree and global route continue from the placed database as it stands,
# so they run without ORFS's dependency checks.
cts:
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-cts

grt:
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-grt

route:
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# hold repair on the routed wires, written back as the routed database
# OpenROAD reads a script as it runs, so it runs from a copy.
eco:
	cp $(FLOW_DIR)/scripts/eco_hold.tcl $(FLOW_DIR)/scripts/host_port_nets.tcl $(FLOW_DIR)/scripts/corner_parasitics.tcl \
	  $(FLOW_DIR)/scripts/host_port_repair.tcl $(FLOW_WORK)/
	$(ORFS) NUM_CORES=$(ROUTE_CORES) ECO_HOLD_MARGIN=0.1 ECO_SETUP_MARGIN=0.2 RUN_LOG_NAME_STEM=5_4_eco \
	  RUN_SCRIPT=$(FLOW_WORK)/eco_hold.tcl run
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb

# Layouts floorplanned before the pad straps kept clear of the other supply
# get the same move on the routed database; on later ones it moves nothing.
pad-straps:
	PAD_STRAP_ODB=$(FLOW_RESULTS)/5_route.odb $(OPENROAD_BATCH) $(FLOW_DIR)/scripts/pad_straps_stage.tcl

final:
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-finish do-gds

# openroad draws only with a display, so a virtual one stands in
place-image: place
	PLACED_ODB=$(PLACED_ODB) PLACEMENT_IMAGE=$(FLOW_WORK)/placement.png \
	  xvfb-run -a openroad -no_init $(FLOW_DIR)/scripts/place_image.tcl

include $(FLOW_DIR)/handoff.mk

include $(FLOW_DIR)/final.mk

# routed layout picture
layout-image:
	LAYOUT_ODB=$(FLOW_RESULTS)/6_final.odb LAYOUT_IMAGE=$(FLOW_WORK)/layout.png \
	  xvfb-run -a openroad -no_init $(FLOW_DIR)/scripts/layout_image.tcl

flow-clean:
	$(ORFS) clean_all

# sha1 of every stage's database, netlist and GDS, in stage order, for the
# run record: two builds of one commit must list the same
# The flow's own GDS writer stamps the write time into the headers, so the
# GDS files are hashed with those dates zeroed.
stage-sha1:
	cd $(FLOW_RESULTS) && ls 1_2_yosys.v *.odb scan_chains.txt 2>/dev/null | sort | xargs sha1sum \
	  > $(FLOW_WORK)/stage_sha1.txt
	cd $(FLOW_RESULTS) && python3 $(FLOW_DIR)/../scripts/gds_sha1.py $$(ls *.gds | sort) >> $(FLOW_WORK)/stage_sha1.txt
	cat $(FLOW_WORK)/stage_sha1.txt
