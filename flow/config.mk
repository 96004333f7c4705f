export DESIGN_NAME = stereo_chip
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_SCRIPTS = $(FLOW_DIR)/scripts

# sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(FLOW_DIR)/sdc/stereo_chip_flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
include $(FLOW_DIR)/synth/synth.mk

# sram macro, all twelve of one kind
SRAM_NAME = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTER = $(SRAM_NAME)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# The platform appends the pad and bond pad views to the lists above
# once FOOTPRINT_TCL is set, so SLOW_LIB_FILES and FAST_LIB_FILES carry
# cells, pads and macro for both corners.
export CORNERS = slow fast

# Input pads make cheap buffers for ABC and the resizer (RSZ-2001).
export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan
# Core sizing, all in um2: the synthesized standard cells (synthesis area
# report, without pads, macros and the ABC buffers that the floorplan strips)
# 1,281,573, plus scan replacement (12,175 flops at 14.5 more each) 176,468,
# plus the growth of clock trees, repair and hold delay cells, which run
# eco-1 measured at 20.8%. At 18.5% with the macros (593,862) and 52% the
# core is 2420.64 um wide and the die 3144 x 2568 um, just inside the outline
# of 8,080,000 um2. A growth of up to 20.2% keeps the finished core within
# 52.5%. The height is the tallest that the west and east pads leave
# with 40 um between core and pads for the core ring.
export FLOORPLAN_CELL_AREA = 1281573
export FLOORPLAN_SCAN_AREA = 176468
export FLOORPLAN_CELL_GROWTH = 0.185
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_CORE_HEIGHT = 1844
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_setup.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan_pads.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_scan.tcl
export DONT_BUFFER_PORTS = 1

# I/O fillers in even widths only, so that the filler placer, which takes the
# widest first, fills every gap of the 2 um pad grid. The 1 um filler would
# also break LU.d.
export IO_FILLER_CELLS = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler400
export IO_SUPPLY_GAP = 2

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_placement.tcl
export MACRO_PAIR_CHANNEL = 80
export MACRO_PAIR_GAP = 40
# The halo keeps the rows' NWell 4 um or more from the macro edges. At 2 um
# four macros of eco-1 had a row NWell 1.79 um from their top edge, which the
# sign-off DRC, with the macros as black boxes that keep their NWell strips
# but not their taps, reported as about 1,050 NW.b1 markers; the macros with
# rows 3.7 to 3.9 um away had none.
export MACRO_HALO = 4
export MACRO_CHANNEL_MOUTH = 20

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_pad_straps.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_regions.tcl
export SCAN_CHAINS = 8

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# clock tree
# IHP's fanout limit of 8 binds the clock buffers too, so leaves take 8
# sinks at most. The macro clock pins, the link receiver's pad registers, the
# host clock pad and the scan-enable trees are built by the hooks.
export CTS_CLUSTER_SIZE = 8
# Left to choose, the tree builder took sg13g2_buf_16 for all of run r4's
# 2,655 tree buffers, 119,865 um2 or 7% of the standard cells, and put the
# finished core at 53% against 52%. Leaves of 8 sinks and the trunks of this
# core need no more than drive 8.
export CTS_BUF_LIST = sg13g2_buf_8 sg13g2_buf_4
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export MACRO_CLOCK_LEAD = 0.5
# The host output registers are clocked later than the rest of the link
# tree by this delay, on a delay branch of their own whose length is set on
# placement estimates. Run route-3 had 1.5 ns,
# which put them at 3.48 to 3.66 ns on the sign-off extraction against the
# insertion limit of 3.5 ns, with host_ready at +0.04 ns and the outputs'
# hold at +0.68 ns at the fast corner.
export HOST_REGISTER_DELAY = 1.2

# estimates
# Wire and via parasitics fitted to the sign-off extraction of run eco-1,
# since the platform's read Metal5 and the vias far too light.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# The stock repair after the tree runs before the constraints see the built
# trees, so repair runs in the hook instead, on the flow's constraints.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export REPAIR_SDC_FILE = $(FLOW_DIR)/sdc/stereo_chip_flow.sdc
export HOLD_SLACK_MARGIN = 0.15
# Setup is repaired to a margin, since the estimates read faster than the
# extracted wires even with the fitted RC: by 0.25 ns on average and 0.55 ns
# at worst on the 20 worst endpoints of eco-1 at global route.
export SETUP_SLACK_MARGIN = 0.3

# global route
# The layer adjustments stay in FASTROUTE_TCL. Repair runs again in the hook
# on the global routes, on the flow's own constraints, as after the tree.
# Antenna repair follows in the hook, since the stage's own repair comes
# before it and may not add diodes to the nets that repair keeps whole.
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl

# detailed route and fill
# The kit's decap cells break M1.b, so the rows are filled with plain
# filler cells only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# final
# Sign-off times the final layout one corner a session, so the flow's own
# metric reports, slow at this size, are left out.
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_names.tcl
