export PLATFORM = asap7
export DESIGN_NAME = fcp_bank
export DESIGN_NICKNAME = fcp_bank

export BANK_HOME := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export BANK_FLOW := $(BANK_HOME)/flow/fcp_bank
export BANK_COMMON := $(BANK_HOME)/flow/common

# SYNTHESIS
export VERILOG_FILES = $(addprefix $(BANK_HOME)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BANK_HOME)/designs/fcp_bank.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BANK_HOME)/constraints/fcp_bank.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis maps at the slow corner. The stock adder cells and the second ABC
# pass inside Yosys's synth cost about 150 ps at this size, so both are off.
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0

# The lookup queue is 8 x 335 flops.
export SYNTH_MEMORY_MAX_BITS = 4096

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(BANK_COMMON)/parasitics.tcl
export WIRE_RC_FILE = $(BANK_FLOW)/wire_rc.tcl

# FLOORPLAN
# The core holds the routed cells and memories of run 3d (12,664 um2) at
# 46.3%, in 444 rows and 4,229 sites. The top's 2:1 die then takes a
# 50.9 um spine and an 11.88 um channel.
export DIE_AREA = 0 0 230.5 122.04
export CORE_AREA = 1.08 1.08 229.446 120.96
export FOOTPRINT_TCL = $(BANK_FLOW)/io.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BANK_FLOW)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BANK_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY ?= 0.60
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW)/place_repair.tcl
# Repairs aim 15 ps and 10% of slew past the limits. The detailed route
# took 8 ps of setup from the global route and pushed four pins of the
# lookup queue's select tree 2% over the slew limit.
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# The clock tree, routing and finishing settings follow in their own file, so
# that the stamps of the stages before the tree do not depend on them.
include $(BANK_FLOW)/backend.mk
