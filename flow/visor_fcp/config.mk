export PLATFORM = asap7
export DESIGN_NAME = visor_fcp
export DESIGN_NICKNAME = visor_fcp

# The stock metrics reports take minutes a stage at this size, and the
# project's own reports cover each stage.
export SKIP_REPORT_METRICS = 1

export TOP_HOME := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW := $(TOP_HOME)/flow/visor_fcp
export TOP_COMMON := $(TOP_HOME)/flow/common

# HARDENED PARTITION
# The bank's abstract and timing views come from its own flow. BANK_VIEWS may
# point at an earlier stage's views for a trial of the top.
export BANK_VIEWS ?= $(TOP_HOME)/build/fcp_bank/views
export BANK_LEF = $(BANK_VIEWS)/fcp_bank.lef
export BANK_SLOW_LIB = $(BANK_VIEWS)/fcp_bank_slow.lib
export BANK_FAST_LIB = $(BANK_VIEWS)/fcp_bank_fast.lib

export WINDOW_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export WINDOW_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
# The partition is a hardened block: synthesis takes its cell from the slow
# timing view and reads none of its own RTL, which would bring its parameters
# onto the instances. Modules that the top shares with it stay.
export VERILOG_FILES = $(addprefix $(TOP_HOME)/,$(shell python3 $(TOP_FLOW)/top_sources.py $(TOP_HOME)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_HOME)/constraints/visor_fcp_func.sdc
export TOP_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 941

export ADDITIONAL_LEFS = $(BANK_LEF) $(WINDOW_LEF)
export ADDITIONAL_LIBS = $(BANK_SLOW_LIB) $(WINDOW_LIB)

# Synthesis maps at the slow corner with the partition's settings: no stock
# adder cells and no ABC pass inside Yosys's synth.
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export ADDER_MAP_FILE =

# State machines keep their RTL encoding and names. Yosys recoded the
# control's two-bit sequence into four one-hot flops under the same name, and
# run 48's rtl check then failed on the registers that read the state.
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA ?= 0
export SYNTH_MEMORY_MAX_BITS = 4096

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_SLOW_LIB) $(WINDOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_FAST_LIB) $(WINDOW_LIB)
export LAYER_PARASITICS_FILE = $(TOP_COMMON)/parasitics.tcl
export WIRE_RC_FILE = $(TOP_FLOW)/wire_rc.tcl

# FLOORPLAN
# The die is derived from the partition's outline in the floorplan hook, and
# the channel makes it 2:1. The north pins need a 32 um spine at two-track
# pitch, but the top's cells need more: run 11 reached 49.08% routed at a
# 43.64 um spine. With the partition at 46%, a 50.5 um spine rounds to
# 50.92 um with an 11.88 um channel, a die of 131,031 um2, and leaves the
# top about 18,500 um2 of its own.
export TOP_SPINE_WIDTH ?= 50.5
export TOP_CHANNEL_LIMIT = 12.0
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/io.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export TRACKER_REGION ?= 0
export TRACKER_REGION_DENSITY ?= 0.75
export TRACKER_REGION_WEST_SHIFT ?= 6.0
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl

# PLACEMENT
# The spine holds most of the top's cells at this target. At 0.65 the placer
# spread the top's logic along the whole channel, and the wires back to the
# spine overflowed the channel's east end (4,685 gcells in a trial route,
# against 81 at 0.72).
export PLACE_DENSITY ?= 0.72
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/release_region.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# The placement estimate read the scan outputs' wires to the west edge at 245
# to 316 ps of slew, under the 320 ps limit, and their extraction after routing
# at up to 522 ps. Slew and load are repaired to 80% of their limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The clock tree settings follow in their own file, so that the stamps of
# the stages before the tree do not depend on them.
include $(TOP_FLOW)/backend.mk
