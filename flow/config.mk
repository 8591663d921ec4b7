# Sistrum-CNP flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export CNP_FLOW_DIR := $(PROJECT_DIR)/flow
KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

export DESIGN_NAME = cnp
export DESIGN_NICKNAME = cnp
export PLATFORM = ihp-sg13g2

# The later stages' sections stand ahead of the design's, because the Makefile hashes each
# section up to the next heading and the last one runs to the end of the file.

# clock tree
# The kit's fanout limit of 8 binds the tree too, and CTS_ARGS replaces the separate CTS
# settings, so every flag is given here.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -apply_ndr none
export PRE_CTS_TCL = $(CNP_FLOW_DIR)/cts_hooks.tcl
# Repair in the post-tree hook, after the SDC is read again with the tree built, so that the
# port budgets count from the registers' mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CNP_FLOW_DIR)/post_cts_hooks.tcl
export CNP_SDC_FILE = $(PROJECT_DIR)/constraints/cnp.sdc

# routing
export PRE_GLOBAL_ROUTE_TCL = $(CNP_FLOW_DIR)/global_route_hooks.tcl
# Keep a global route that ends with overflow, after 20 rounds, so that the detailed router
# and the sign-off show where it lies. The placement without unit areas routes without any.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 10 -allow_congestion -verbose
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# design
# core clock period of the speed grade; the Makefile gives a g150 variant 6.667 ns
export CNP_PERIOD_NS ?= 7.5
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(abspath $(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file))))
export SDC_FILE = $(PROJECT_DIR)/constraints/cnp.sdc
# The flow times its own mode: func clocks and budgets with test_mode and scan_en free.
export MODE = flow

# macros and corners
# The kit's macro Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, its 64 fF in farads,
# which stops the resizer (RSZ-0169). The flow reads run-time copies with 0.064 pF that the
# Makefile writes into the build folder.
MACRO = RM_IHPSG13_1P_64x64_c2_bm_bist
export MACRO_LIB_DIR ?= $(PROJECT_DIR)/build/flow/kit
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/$(MACRO).lef
export ADDITIONAL_GDS = $(KIT_DIR)/gds/$(MACRO).gds
export ADDITIONAL_LIBS = $(MACRO_LIB_DIR)/$(MACRO)_slow_1p08V_125C.lib
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(MACRO_LIB_DIR)/$(MACRO)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(MACRO_LIB_DIR)/$(MACRO)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast
# Every stage estimates wires with layer RC fitted to the sign-off extraction at the slow
# corner; the platform's values gave long Metal5 nets a third of their extracted load.
export LAYER_PARASITICS_FILE = $(CNP_FLOW_DIR)/set_rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk 'BEGIN { printf "%d", $(CNP_PERIOD_NS) * 1000 + 0.5 }')
export SYNTH_HIERARCHICAL = 0
# The quarter-wave tables are ROMs that Yosys maps into logic; at 512 entries they pass the
# stock 4096-bit guard.
export SYNTH_MEMORY_MAX_BITS = 16384

# floorplan
# RTL freeze: the core is (synthesized area + macro area) / 0.53 at 2:1, from the frozen RTL's
# synthesis with TABLE_BITS 7: 822,401 um2 / 0.53 = 1,551,700 um2, so 1,761.60 x 880.74 um on
# the site and row grid (3,670 sites, 233 rows). The outline never grows.
export CORE_WIDTH ?= 1761.60
export CORE_HEIGHT ?= 880.74
export CORE_MARGIN_X = 4.80
export CORE_MARGIN_Y = 7.56
export DIE_AREA = $(shell awk 'BEGIN { printf "0 0 %.2f %.2f", $(CORE_WIDTH) + 2 * $(CORE_MARGIN_X), $(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y) }')
export CORE_AREA = $(shell awk 'BEGIN { printf "%.2f %.2f %.2f %.2f", $(CORE_MARGIN_X), $(CORE_MARGIN_Y), $(CORE_WIDTH) + $(CORE_MARGIN_X), $(CORE_HEIGHT) + $(CORE_MARGIN_Y) }')
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(CNP_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(CNP_FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(CNP_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(CNP_FLOW_DIR)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(CNP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CNP_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(CNP_FLOW_DIR)/rows.tcl
export PDN_TCL = $(CNP_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(CNP_FLOW_DIR)/global_place_hooks.tcl
# Hold each lane's registers and gates in its own channel, the east units in the east strip
# and the frame unit with the ADC registers in the west strip (CNP_UNIT_AREAS = 2). Mode 1 also
# pulls the lanes' outputs to the channels' east ends and overflowed the global route by 801;
# 0 leaves every unit free.
export CNP_UNIT_AREAS ?= 2
export LANE_REGISTERS ?= $(CNP_FLOW_DIR)/lane_registers.txt
export POST_DETAIL_PLACE_TCL = $(CNP_FLOW_DIR)/detail_place_hooks.tcl
export PRE_RESIZE_TCL = $(CNP_FLOW_DIR)/repair_design.tcl

# repair
export HOLD_SLACK_MARGIN = 0.05
# The estimates still read up to 0.46 ns optimistic against sign-off on long coupled nets
# (doc/spec.rst, sizes and margins).
export SETUP_SLACK_MARGIN = 0.46
export TNS_END_PERCENT = 100
# A sg13g2_buf_2 reaches 0.5 ns of slew at the slow corner with 156 fF, which 670 um of Metal5
# (0.224 fF/um) and a macro pin leave it, against the macro inputs' limit of 0.595 ns. The ECO
# leaves sg13g2_buf_1 out of its repair. A bound of 300 um put 1,100 buffers on 690 nets at
# placement.
export CNP_MAX_WIRE_LENGTH = 600
