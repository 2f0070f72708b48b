# Iddingsite-SSB flow settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = iddingsite_ssb
export DESIGN_NICKNAME = iddingsite_ssb
export PLATFORM = ihp-sg13g2

# Reports
# Skip the stock metric reports of every stage, which take minutes at this
# size. Timing is reported by the checks and the clock tree step.
export SKIP_REPORT_METRICS = 1

# Sources
DESIGN_JSON ?= $(REPO_DIR)/design.json
export VERILOG_FILES = $(shell python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[2], name) for name in json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) $(REPO_DIR))
export CONSTRAINTS_DIR = $(REPO_DIR)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/iddingsite_ssb_flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Macros
# The views come from the PDK itself. The platform's copies of the SRAM
# Liberty give max_capacitance in farads on a picofarad scale, which stops
# the resizer (RSZ-0169).
SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# Corners
# Synthesis maps against the slow corner, where the 8.51 ns period is met.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4
# The area script of ABC maps for delay as well and gives faster logic here
# than the speed script. The buffers that ABC adds are removed again at the
# floorplan, where the resizer buffers by placement.
export ABC_AREA = 1
export ABC_SCRIPT = $(FLOW_DIR)/abc.script
export REMOVE_ABC_BUFFERS = 1
# The sine and twiddle tables are 512-entry ROMs that map to logic, and the
# stock limit would stop synthesis on them.
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan
FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/keepout.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply.tcl
export SCAN_CHAINS = 8

# Placement
# Timing-driven global placement stays off, as the platform requires once
# scan flops are inserted.
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply.tcl

# Clock tree
# Port budgets count from the built tree, so the constraints are read again
# after the tree and timing is repaired there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.03
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100
