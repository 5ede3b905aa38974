# DESIGN
KFIT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
KFIT_ROOT := $(abspath $(KFIT_FLOW)/..)
KFIT_DESIGN_JSON ?= $(KFIT_ROOT)/design.json

export DESIGN_NAME = kfit
export PLATFORM = asap7

export VERILOG_FILES := $(shell python3 $(KFIT_FLOW)/design_files.py $(KFIT_DESIGN_JSON) files)
export VERILOG_INCLUDE_DIRS := $(shell python3 $(KFIT_FLOW)/design_files.py $(KFIT_DESIGN_JSON) inc)

# The flow reads the functional constraints with scan_mode and scan_en left
# open, so that repair also sees the scan paths; sign-off reads both modes.
export SDC_FILE = $(KFIT_FLOW)/kfit_func.sdc
export KFIT_SDC_FUNC = $(KFIT_FLOW)/kfit_func.sdc
export KFIT_SDC_SHIFT = $(KFIT_FLOW)/kfit_shift.sdc
export KFIT_SCAN_FREE = 1

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# LVT first gives LVT flops and clock buffers; the RTL's kit cells are RVT.
export ASAP7_USE_VT = LVT RVT SLVT

# Setup is repaired at SS (0.63 V, 100 C) and hold at SS and FF.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(KFIT_FLOW)/set_rc.tcl
export KFIT_SCAN_TCL = $(KFIT_FLOW)/scan_insert.tcl

# SYNTHESIS
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1136

# FLOORPLAN
# Core of 1.4:1 sized for 56% utilization after scan insertion and global
# placement; width a multiple of the site (0.054 um), height of the row
# (0.27 um). The bands run west to east along the data flow.
KFIT_CORE_WIDTH ?= 235.494
KFIT_CORE_HEIGHT ?= 168.21
# Margins of 56 sites and 8 rows keep the die at 1.4:1 as well.
KFIT_MARGIN_X ?= 3.024
KFIT_MARGIN_Y ?= 2.16
export KFIT_WEST_BAND ?= 58.7
export KFIT_MIDDLE_BAND ?= 51.4
export DIE_AREA = 0 0 $(shell echo "$(KFIT_CORE_WIDTH) $(KFIT_CORE_HEIGHT) $(KFIT_MARGIN_X) $(KFIT_MARGIN_Y)" | awk '{printf "%.3f %.3f", $$1 + 2 * $$3, $$2 + 2 * $$4}')
export CORE_AREA = $(KFIT_MARGIN_X) $(KFIT_MARGIN_Y) $(shell echo "$(KFIT_CORE_WIDTH) $(KFIT_CORE_HEIGHT) $(KFIT_MARGIN_X) $(KFIT_MARGIN_Y)" | awk '{printf "%.3f %.3f", $$1 + $$3, $$2 + $$4}')

export POST_FLOORPLAN_TCL = $(KFIT_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(KFIT_FLOW)/pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(KFIT_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(KFIT_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(KFIT_FLOW)/post_place.tcl

# TIMING
# Setup repair aims above the specification's 30 ps at SS, because sign-off's
# extracted timing has come out up to 12 ps below the flow's own estimate.
# Hold keeps the specification's 15 ps at FF: at 25 ps the tree stage added
# 21,800 hold buffers against 12,600 (trial on the r06 placement), and the
# few paths that sign-off reads lower are repaired on the routed database.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 15

# CLOCK TREE
export PRE_CTS_TCL = $(KFIT_FLOW)/pre_cts.tcl
export KFIT_GATES_TCL = $(KFIT_FLOW)/clock_gates.tcl
export KFIT_GATE_SINKS ?= 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(KFIT_FLOW)/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ECO
# The routed database is judged on extracted parasitics, which have matched
# sign-off's to 0.1 ps, so its repair aims at the specification's margins.
export KFIT_ECO_SETUP_MARGIN = 30
export KFIT_ECO_HOLD_MARGIN = 15
export KFIT_ECO_SLEW_MARGIN = 10
# Before any new routing, the stage gives the drivers of slew misses a
# faster threshold and the launching flops of hold misses a slower one,
# which share the cell's layout (flow/eco_swaps.tcl). A flop is swapped only
# where its paths keep SETUP_SLACK_MARGIN at SS. A miss whose launching flop
# is RVT already moves a clock edge instead, by a leaf buffer's threshold.
# Repair with new routing (buffers and a whole-die incremental route) only on
# request: on r07 that route hit DRT-1231 on untouched nets three times and
# stopped after 3 h 29 min at 47.4 GB (runs/r08_eco.rst).
export KFIT_ECO_REROUTE ?= 0

# FINISHING
export PRE_FINAL_REPORT_TCL = $(KFIT_FLOW)/set_rc.tcl

# The tables' GDS cells stay empty: the kit ships no layout for fakeram, and
# sign-off takes a macro without a GDS as a black box.
export GDS_ALLOW_EMPTY = fakeram7_.*
