# Iddingsite-SSB build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad
# Threads for every stage, fixed so that a run repeats exactly
NUM_CORES ?= 14
CLOCK_TREE ?= trunk
CAPTURE_REACH_UM ?= 150

DESIGN = iddingsite_ssb
BUILD = build/$(DESIGN)
WORK = $(CURDIR)/$(BUILD)
RESULTS = $(WORK)/results/ihp-sg13g2/$(DESIGN)/base
PLAN = $(WORK)/floorplan
DESIGN_JSON ?= $(CURDIR)/design.json
export STAMP_DIR = $(WORK)/stamps

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(DESIGN_JSON) \
	WORK_HOME=$(WORK) \
	FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) \
	CLOCK_TREE=$(CLOCK_TREE) \
	OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	YOSYS_EXE=$(shell command -v yosys)
STAGE = scripts/stage.sh
RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = $(wildcard constraints/$(DESIGN)_*.sdc)

.PHONY: cases synth floorplan global-place place check-constraints cts route eco timing-eco finish views read-views pin-table trunk-current count picture netlist-checks clock-report floorplan-check signoff ci clean
PICTURE_ODB ?= $(WORK)/placed.odb
PICTURE_PNG ?= $(WORK)/placed.png

cases:
	python3 model/cases.py

# Stages
# Each stage runs the flow's own steps without its date checks, and only when
# the content of its inputs has changed.
synth:
	$(STAGE) synth - $(RTL) $(SDC) flow/config.mk flow/stage_synth.mk flow/synth.tcl flow/abc.script -- \
		$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	ln -sfn $(RESULTS)/1_2_yosys.v $(WORK)/synth.v

floorplan: synth
	$(STAGE) floorplan synth flow/stage_floorplan.mk flow/setRC.tcl flow/floorplan.py flow/keepout.tcl flow/scan.tcl flow/tracks.tcl flow/pdn.tcl flow/supply.tcl -- \
		bash -c 'mkdir -p $(PLAN) && $(OPENROAD) -python -exit -no_splash flow/floorplan.py --odb $(RESULTS)/1_synth.odb --out $(PLAN) && $(ORFS) do-floorplan'

# Global placement ends with the scan chains stitched (flow/stitch.tcl)
# CAPTURE_REACH_UM: how far a read capture flop may stand from its SRAM
# pin (flow/stage_place.mk); 0 holds it at the pin
global-place: floorplan
	echo "$(CAPTURE_REACH_UM)" | cmp -s - $(BUILD)/capture_reach.txt || echo "$(CAPTURE_REACH_UM)" > $(BUILD)/capture_reach.txt
	$(STAGE) global-place floorplan $(BUILD)/capture_reach.txt flow/stage_place.mk flow/capture_place.tcl flow/capture_reach.tcl flow/stitch.tcl -- \
		$(ORFS) CAPTURE_REACH_UM=$(CAPTURE_REACH_UM) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	ln -sfn $(RESULTS)/3_3_place_gp.odb $(WORK)/global_placed.odb

# Run the rest of the flow's do-place: resizing with the setup repair, and
# detailed placement. The floorplan check runs here as well, so that a
# capture flop that legalization moved out of reach stops the run before
# the tree.
place: global-place
	$(STAGE) place global-place flow/stage_place.mk flow/capture_release.tcl flow/place_repair.tcl flow/constraints_check.tcl scripts/check_floorplan.py -- \
		bash -c '$(ORFS) CAPTURE_REACH_UM=$(CAPTURE_REACH_UM) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && ln -sfn $(RESULTS)/3_place.odb $(WORK)/placed.odb && $(MAKE) --no-print-directory check-constraints && $(MAKE) --no-print-directory floorplan-check'

CHECK_PLACED ?= $(WORK)/placed.odb
CHECK_LOG ?= place
check-constraints:
	for mode in func shift; do \
		CHECK_ODB=$(CHECK_PLACED) CHECK_SDC=constraints/$(DESIGN)_$$mode.sdc \
			$(OPENROAD) -exit -no_splash flow/constraints_check.tcl | tee $(WORK)/$(CHECK_LOG)_$$mode.log; \
	done

cts: place
	echo "$(CLOCK_TREE)" | cmp -s - $(BUILD)/clock_tree.txt || echo "$(CLOCK_TREE)" > $(BUILD)/clock_tree.txt
	$(STAGE) cts place $(BUILD)/clock_tree.txt flow/stage_cts.mk flow/clock_trunk.tcl flow/post_cts.tcl -- $(ORFS) do-cts
	ln -sfn $(RESULTS)/4_cts.odb $(WORK)/cts.odb

# With TRUNK_ROUTE=own the trunk is routed alone at its rule after global
# routing and held aside while the other nets are routed
# (flow/trunk_route.py); by default detailed routing routes it at the
# default rule (flow/pre_detail_route.tcl). The post-route repair does not
# hold the trunk yet, so its detailed routing reads the trunk back as run
# r27 did (runs/trunk_wide_rule_trial.rst).
TRUNK_ROUTE ?= default
route: cts
	echo "$(TRUNK_ROUTE)" | cmp -s - $(BUILD)/trunk_route.txt || echo "$(TRUNK_ROUTE)" > $(BUILD)/trunk_route.txt
	$(STAGE) route cts $(BUILD)/trunk_route.txt flow/stage_route.mk flow/fastroute.tcl flow/strap_keepout.tcl flow/pre_detail_route.tcl flow/post_detail_route.tcl flow/trunk_route.py scripts/spef_opens.py flow/supply.tcl -- bash -c 'set -eo pipefail; \
		if [ "$(TRUNK_ROUTE)" = own ]; then \
			$(ORFS) do-5_1_grt; \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trunk_route.py RUN_LOG_NAME_STEM=5_1_trunk; \
			$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc; \
		else \
			$(ORFS) do-route; \
		fi'
	ln -sfn $(RESULTS)/5_route.odb $(WORK)/routed.odb

# Repair timing, limits and antennas on the routed database
# Each round extracts in a session of its own and repairs in the next.
# Three rounds: each but the last trims the clock tree again, the second on
# the first round's extracted wires, where the first measured its new pads
# by placement estimates (in run r36 the routed flops came out from 2.005 to
# 2.780 ns where the trim had read 2.304 to 2.876 ns); the last repairs,
# with the round before's extracted result, whatever that left (in run r29,
# once extracted, setup -0.225 ns on 9 endpoints, hold -0.209 ns on 17, and
# 9 pins over the capacitance limit).
# In run r27 the second round's detailed routing stopped on 26 trunk nets
# left open (DRT-0206), under the trunk's wide rule, which detailed routing
# no longer uses (flow/pre_detail_route.tcl).
ECO_ROUNDS = 3
# Then extract the result and check every net whole (scripts/spef_opens.py).
# Open nets lose their wires and are routed again (flow/reroute.tcl), up to
# ECO_REROUTES times; the stage fails if any is still open.
ECO_REROUTES = 2
eco: route
	$(STAGE) eco route flow/eco.tcl flow/strap_keepout.tcl flow/extract.tcl flow/clock_slew.tcl flow/clock_trim.tcl flow/port_buffers.tcl flow/reroute.tcl flow/eco_final.tcl scripts/spef_opens.py -- bash -c 'set -eo pipefail; \
		input=5_3_fillcell.odb; \
		for round in $$(seq $(ECO_ROUNDS)); do \
			export ECO_INPUT=$$input ECO_NAMED=5_4_named_$$round.odb ECO_SPEF=5_4_eco_$$round.spef ECO_OUTPUT=5_4_eco_$$round.odb ECO_ROUND=$$round ECO_ROUNDS=$(ECO_ROUNDS); \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract_$$round; \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round; \
			input=$$ECO_OUTPUT; \
		done; \
		for check in $$(seq 0 $(ECO_REROUTES)); do \
			export ECO_INPUT=$$input ECO_NAMED=5_4_checked_$$check.odb ECO_SPEF=5_4_check_$$check.spef; \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_check_$$check; \
			input=$$ECO_NAMED; \
			if python3 scripts/spef_opens.py $(RESULTS)/$$ECO_SPEF $(WORK)/opens_$$check.txt | tee $(WORK)/opens_$$check.log; then break; fi; \
			if [ $$check = $(ECO_REROUTES) ]; then echo "eco: nets still open after $(ECO_REROUTES) reroutes" >&2; exit 1; fi; \
			export REROUTE_INPUT=$$input REROUTE_NETS=$(WORK)/opens_$$check.txt REROUTE_OUTPUT=5_4_reroute_$$check.odb; \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reroute.tcl RUN_LOG_NAME_STEM=5_4_reroute_$$check; \
			input=$$REROUTE_OUTPUT; \
		done; \
		export ECO_INPUT=$$input; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_final.tcl RUN_LOG_NAME_STEM=5_4_eco_final'

# Setup on the design's own extraction at sign-off's corner scales
# (flow/timing_eco.tcl)
# The post-route rounds time the nets that they change by placement
# estimates, and in run r45 their last repair read setup +0.028 ns where
# sign-off found -0.244 ns. Each pass here extracts the database, checks
# every net whole (open nets are routed again, ECO_REROUTES times at most),
# and repairs the slow drivers of the paths under the margin on that
# extraction. After TIMING_ECO_PASSES repairs a last pass only times the
# result. The database for the finish stage then loses the SRAM
# obstructions (flow/eco_final.tcl).
TIMING_ECO_PASSES = 3
timing-eco: eco
	$(STAGE) timing-eco eco flow/timing_eco.tcl flow/strap_keepout.tcl flow/extract.tcl flow/reroute.tcl flow/eco_final.tcl scripts/spef_opens.py -- bash -c 'set -eo pipefail; \
		input=5_4_repaired.odb; pass=0; step=0; reroutes=0; \
		while true; do \
			step=$$((step + 1)); \
			export ECO_INPUT=$$input ECO_NAMED=5_5_named_$$step.odb ECO_SPEF=5_5_timing_$$step.spef; \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_5_extract_$$step; \
			input=$$ECO_NAMED; \
			if ! python3 scripts/spef_opens.py $(RESULTS)/$$ECO_SPEF $(WORK)/timing_opens_$$step.txt | tee $(WORK)/timing_opens_$$step.log; then \
				reroutes=$$((reroutes + 1)); \
				if [ $$reroutes -gt $(ECO_REROUTES) ]; then echo "timing-eco: nets still open after $(ECO_REROUTES) reroutes" >&2; exit 1; fi; \
				export REROUTE_INPUT=$$input REROUTE_NETS=$(WORK)/timing_opens_$$step.txt REROUTE_OUTPUT=5_5_reroute_$$step.odb; \
				$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reroute.tcl RUN_LOG_NAME_STEM=5_5_reroute_$$step; \
				input=$$REROUTE_OUTPUT; \
				continue; \
			fi; \
			pass=$$((pass + 1)); \
			export TIMING_INPUT=$$input TIMING_OUTPUT=5_5_timing_$$step.odb TIMING_PASS=$$pass \
				TIMING_REPORT_ONLY=$$((pass > $(TIMING_ECO_PASSES))) TIMING_DONE=$(WORK)/timing_eco_$$step.txt; \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=5_5_timing_$$step; \
			input=$$TIMING_OUTPUT; \
			grep -q "^repaired" $$TIMING_DONE || break; \
		done; \
		export ECO_INPUT=$$input ECO_FINAL_OUTPUT=5_route.odb; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_final.tcl RUN_LOG_NAME_STEM=5_5_timing_final'

finish: timing-eco
	$(STAGE) finish timing-eco -- $(ORFS) do-finish do-gds
	ln -sfn $(RESULTS)/6_final.odb $(WORK)/final.odb
	ln -sfn $(RESULTS)/6_final.gds $(WORK)/final.gds
	ln -sfn $(RESULTS)/6_final.v $(WORK)/final.v

# Hand-off views
# Each corner's SPEF is the extracted one with sign-off's capacitance scale
# (slow 1.12, fast 0.88), as in clock-report, and that corner's Liberty is
# written from it. Each timing view is written in a session of its own,
# because with both corners loaded the fast view takes the slow corner's
# clock-to-output.
VIEWS = $(WORK)/views
views: finish
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	abstract=1; \
	for entry in slow:1.12 fast:0.88; do \
		corner=$${entry%%:*}; scale=$${entry#*:}; spef=$(VIEWS)/$(DESIGN)_$$corner.spef; \
		sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT '$$scale' PF/' $(RESULTS)/6_final.spef > $$spef; \
		grep -q "^\*C_UNIT $$scale PF$$" $$spef || { echo "views: no C_UNIT line scaled in $$spef" >&2; exit 1; }; \
		VIEW_CORNER=$$corner VIEW_SPEF=$$spef VIEW_DIR=$(VIEWS) VIEW_ABSTRACT=$$abstract \
			$(ORFS) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner; \
		abstract=0; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	cp constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc $(VIEWS)/
	for view in $(DESIGN).gds $(DESIGN).v $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_slow.spef \
		$(DESIGN)_fast.spef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc; do \
		test -s $(VIEWS)/$$view || { echo "views: $$view is missing or empty" >&2; exit 1; }; \
	done
	ls -l $(VIEWS)

# Read the views back as the chip does, at both corners, and fail at the end if either missed
# The budgets are the specification's, and can be set on the command line.
READ_CLK_NS ?= 8.51
READ_PCLK_NS ?= 25
READ_STREAM_IN_NS ?= 3.8
READ_STREAM_OUT_NS ?= 4.3
READ_APB_NS ?= 12.5
read-views:
	status=0; \
	for corner in slow fast; do \
		env VIEW_DIR=$(VIEWS) READ_OUT=$(WORK)/read_views READ_CORNER=$$corner READ_CLK_NS=$(READ_CLK_NS) \
			READ_PCLK_NS=$(READ_PCLK_NS) READ_STREAM_IN_NS=$(READ_STREAM_IN_NS) READ_STREAM_OUT_NS=$(READ_STREAM_OUT_NS) \
			READ_APB_NS=$(READ_APB_NS) $(OPENROAD) -exit -no_splash scripts/read_views.tcl | tee $(WORK)/read_views_$$corner.log || status=1; \
	done; \
	exit $$status

# Pin table of the integration notes, from the abstract LEF of the run named in PIN_RUN
pin-table:
	test -n "$(PIN_RUN)" || { echo "pin-table: name the run that built the views in PIN_RUN" >&2; exit 1; }
	python3 scripts/pin_table.py $(VIEWS)/$(DESIGN).lef --run $(PIN_RUN) --out doc/integration_pins.rst

count:
	COUNT_OUT=$(WORK)/synth_units.txt yosys -q -c scripts/count_cells.tcl
	$(OPENROAD) -python -exit -no_splash scripts/count_placed.py --odb $(WORK)/placed.odb | tee $(WORK)/placed_units.txt

# Draw at 3 um a pixel, where every cell shows, and shrink to 640 pixels wide
picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=$(WORK)/picture_full.png PICTURE_UM_PER_PIXEL=3.0 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl
	convert $(WORK)/picture_full.png -resize 640x -colors 64 $(PICTURE_PNG)

# Own checks on a netlist and a clock tree
CHECK_NETLIST ?= $(WORK)/final.v
CHECK_TREE ?= $(WORK)/cts.odb
netlist-checks:
	python3 tests/netlist/gate_enable.py $(CHECK_NETLIST)
	python3 tests/netlist/xcheck.py $(CHECK_NETLIST)
	python3 tests/netlist/scan_flush.py $(CHECK_NETLIST)

# Report both corners, and fail at the end if either missed
# Extracted parasitics take each corner's capacitance scale, as at sign-off
# (slow 1.12, fast 0.88), in a copy of the SPEF.
clock-report:
	status=0; \
	for entry in slow:1.12 fast:0.88; do \
		corner=$${entry%%:*}; scale=$${entry#*:}; spef=; \
		if [ -n "$(CHECK_SPEF)" ]; then \
			spef=$(WORK)/clock_$$corner.spef; \
			sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT '$$scale' PF/' $(CHECK_SPEF) > $$spef; \
			grep -q "^\*C_UNIT $$scale PF$$" $$spef || { echo "clock: no C_UNIT line scaled in $$spef" >&2; exit 1; }; \
		fi; \
		env CLOCK_ODB=$(CHECK_TREE) CLOCK_CORNER=$$corner $${spef:+CLOCK_SPEF=$$spef} $(OPENROAD) -exit -no_splash scripts/clock_tree.tcl | tee $(WORK)/clock_$$corner.log || status=1; \
	done; \
	exit $$status

# Current on the clock trunk's wires against the LEF's density limits, with
# the self-test that must fail on capacitances scaled by 20
trunk-current:
	$(OPENROAD) -python -exit -no_splash scripts/trunk_current.py --tree $(WORK)/cts.odb --routed $(WORK)/final.odb --spef $(RESULTS)/6_final.spef
	$(OPENROAD) -python -exit -no_splash scripts/trunk_current.py --tree $(WORK)/cts.odb --routed $(WORK)/final.odb --spef $(RESULTS)/6_final.spef --self-test

# Floorplan targets on the placed design
floorplan-check:
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py --odb $(CHECK_PLACED) --plan $(PLAN)/plan.json

# Every level from a clean checkout to GDS, the sign-off run and the own checks
# Every check runs, and the target fails if any of them failed. The own
# checks run beside the sign-off run, whose output is printed when it ends,
# except the SRAM pin hold, which reads that run's reports.
# SIGNOFF_FLAGS passes options to the sign-off run, such as --record (write
# the run's figures to runs/signoff.csv) or --release (the release bars), but
# not both: a release run compares figures with the record and may not write it.
SIGNOFF_FLAGS ?=
SIGNOFF_LOG = $(WORK)/signoff_run.log
signoff: views
	status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG) 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory netlist-checks || status=1; \
	$(MAKE) --no-print-directory clock-report CHECK_TREE=$(WORK)/final.odb CHECK_SPEF=$(RESULTS)/6_final.spef || status=1; \
	python3 scripts/power_states.py --spef $(RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory floorplan-check || status=1; \
	$(MAKE) --no-print-directory read-views || status=1; \
	wait $$run || status=1; \
	cat $(SIGNOFF_LOG); \
	python3 scripts/sram_hold.py build/signoff/$(DESIGN) || status=1; \
	exit $$status

# CI stops at global placement, where the chains are stitched but the cells
# not yet legalized, so the floorplan check leaves the cells in macro halos
# to the check on the placed design (make floorplan-check)
CI_PLACED = $(WORK)/global_placed.odb
CHECK_GLOBAL = $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py \
	--odb $(CI_PLACED) --plan $(PLAN)/plan.json --global-placement
# The function checks run on CI_JOBS cores. The mutant check's induction
# proof that u_wb0.rdata needs no reset has a fixed allowance of 32 s of
# CPU time: it took 8.5 s with the check on 6 cores beside an 8-thread flow
# stage, 28 s on all 15 cores beside the same stage, and ran out on the CI
# machine on all its cores, where the mutant then counted as a survivor.
CI_JOBS ?= 6
ci:
	python3 model/test_model.py
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS)
	$(MAKE) --no-print-directory global-place
	$(MAKE) --no-print-directory check-constraints CHECK_PLACED=$(CI_PLACED) CHECK_LOG=global_place
	signoff run signoff/$(DESIGN).toml --early $(CI_PLACED)
	$(CHECK_GLOBAL)
	$(CHECK_GLOBAL) --self-test

clean:
	rm -rf $(WORK)
