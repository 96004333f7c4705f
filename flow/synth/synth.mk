SYNTH_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# front end
export SYNTH_HDL_FRONTEND = slang
# The front end records each source's path, relative to the flow's folder,
# in the netlist's attributes, so every database differed between checkouts
# in two folders though the cells and places were the same. Synthesis drops
# the attributes, so a build repeats in any folder.
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_CANONICALIZE_TCL = $(SYNTH_DIR)/canonicalize.tcl

# mapping
# Synthesis maps against the slow corner, which sets the clock.
export LIB_FILES = $(SLOW_LIB_FILES)

# The default ABC script gives slow logic on this kit. The area script maps
# for delay as well, and it reads the core period from here, since the
# platform would take it from the first -period in the SDC.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518

# Input pads make cheap buffers for ABC and the resizer.
export DONT_USE_CELLS += sg13g2_IOPad*

# hierarchy
# Units above about 400 NAND2 keep their module, so that floorplan scripts
# find their cells by name and lanes are not merged across the die. Wrappers,
# synchronizers and collars are flattened into their parents.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# The floorplan step strips the buffers that ABC inserts, and repair adds
# back what timing needs. Synthesized cell counts are taken without them.
export REMOVE_ABC_BUFFERS = 1
