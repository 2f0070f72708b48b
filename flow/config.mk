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
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# Corners
# Synthesis maps against the slow corner, where the 8.51 ns period is met.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Stages
include $(FLOW_DIR)/stage_synth.mk
include $(FLOW_DIR)/stage_floorplan.mk
include $(FLOW_DIR)/stage_place.mk
include $(FLOW_DIR)/stage_cts.mk
include $(FLOW_DIR)/stage_route.mk
