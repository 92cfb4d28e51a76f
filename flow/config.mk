# Layout settings for blesbok_tcs

export DESIGN_NAME = blesbok_tcs
export PLATFORM = ihp-sg13g2

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT
FLOW_DIR = $(PROJECT_ROOT)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/blesbok_tcs.v
export SDC_FILE ?= $(FLOW_DIR)/flow.sdc

# Macros and their views at both corners
export HIST_MACRO = RM_IHPSG13_2P_256x32_c2_bm_bist
export TABLE_MACRO = RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(HIST_MACRO).lef $(SRAM_DIR)/lef/$(TABLE_MACRO).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(HIST_MACRO)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(TABLE_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(HIST_MACRO)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(TABLE_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(HIST_MACRO)_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/$(TABLE_MACRO)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(HIST_MACRO).gds $(SRAM_DIR)/gds/$(TABLE_MACRO).gds
export CORNERS = slow fast

# Keep repairs from using input pads as buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# ---------------------------------------------------------------- floorplan

# Outline
# The core side is the one figure that moves at RTL freeze. It and the core's
# offset are whole steps of 30.24 um, so that rows (3.78 um) and sites
# (0.48 um) fill the core exactly. The offset leaves room for the core ring
# between the pad ring (seal ring, bond pad and pad) and the core. At
# 1512.00 um the netlist after scan (about 622,000 um2 of cells with the
# macros' tie cells) and the macros (536,500 um2) fill 52.1% of the core
# less the monitor corner; placement's repair buffers add about 1.5 points.
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE = 70
export IO_LENGTH = 180
export CORE_SIDE ?= 1512.00
CORE_RING_GAP = 40
CORE_STEP = 30.24
CORE_OFFSET := $(shell awk 'BEGIN { s = $(CORE_STEP); \
  o = $(IO_SEALRING_OFFSET) + $(IO_BONDPAD_SIZE) + $(IO_LENGTH) + $(CORE_RING_GAP); \
  printf "%.2f", int((o + s - 0.001) / s) * s }')
CORE_END := $(shell awk 'BEGIN { s = $(CORE_STEP); printf "%.2f", $(CORE_OFFSET) + int($(CORE_SIDE) / s + 0.5) * s }')
DIE_SIDE := $(shell awk 'BEGIN { printf "%.2f", $(CORE_END) + $(CORE_OFFSET) }')
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(CORE_OFFSET) $(CORE_OFFSET) $(CORE_END) $(CORE_END)
export UTILIZATION_TARGET_PCT = 52
export UTILIZATION_TOLERANCE_PCT = 2

# Keep-outs in core coordinates
export MONITOR_CORNER = 250
export WEST_STRIP = 150

# Pad ring
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl

# Tracks and routing layers
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_LAYER_ADJUSTMENT = 0.3

# Keep the netlist's buffers: they come from our own synthesis, which sizes
# them on purpose, not from ABC
export REMOVE_ABC_BUFFERS = 0

# Swap in scan flops before the macros and rows, so that every later step
# sees their size
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Macros, rows and grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_HALO = 5 5
export MACRO_PLACE_HALO = $(MACRO_HALO)
export CHANNEL_MOUTH = 30
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ---------------------------------------------------------------- place

# Timing-driven placement would strip every buffer first, the scan enable
# tree included
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60

# The ports end on the pads' bond side, outside the core: no buffers there
export DONT_BUFFER_PORTS = 1

# Wires before the clock tree are estimated as the routed extraction finds
# them, from the kit's reference rules, which sign-off takes too, and the
# capacitance scale of each corner. The rules are nominal. The slow corner
# takes 12% more capacitance and the fast one 12% less, the spread of the
# kit's other rule sets.
export ROUTED_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export SLOW_CAP_SCALE = 1.12
export FAST_CAP_SCALE = 0.88

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_guides.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/reset_tree.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Spare cells for metal-only changes (doc/floorplan.rst, Spare cells): a
# cluster of each kind within SPARE_REACH um of every place in the rows, and
# a spare flop within SPARE_FLOP_REACH um. The clusters stand on a
# checkerboard lattice of SPARE_LATTICE um, with every point of the lattice
# in the data path's zones (core um: the multiply array's spine beside the
# macro column, and the summer's band below it), and in rows along the
# channels between macros more than SPARE_CHANNEL_GAP um apart, and in the
# channel of SPARE_CHANNEL_DEPTH um below the lowest macro's pins.
export SPARE_REACH = 150
export SPARE_FLOP_REACH = 300
export SPARE_LATTICE = 130
export SPARE_LATTICE_OFFSET = 98
export SPARE_CHANNEL_GAP = 30
export SPARE_CHANNEL_DEPTH = 60
export SPARE_DENSE_ZONES = 858 270 1250 1330 560 0 1330 270

# Reset trees, built from the sinks' places before the first repair, at
# the kit's fan-out limit
export RESET_TREE_FANOUT = 8
export RESET_LEAF_BUFFER = sg13g2_buf_4
export RESET_TRUNK_BUFFER = sg13g2_buf_8

# ---------------------------------------------------------------- repair

# The SRAMs' data inputs hold about 1.05 ns at the slow corner; repair hold
# to a margin of 0.1 ns in front of them
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# ---------------------------------------------------------------- route

# Fill without decap cells, which break Metal1 rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ---------------------------------------------------------------- later stages

# Settings of the clock tree, routing and finishing stages stand apart, so
# that changing them leaves the floorplan and the placement as they are
include $(FLOW_DIR)/late_stages.mk
