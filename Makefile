# muntin-h2dp build

SHELL := /bin/bash

PROJECT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
BUILD := build/h2dp
PLATFORM_COPY := build/platform/ihp-sg13g2
RESULTS := $(BUILD)/results/ihp-sg13g2/h2dp/base
REPORTS := $(BUILD)/reports/ihp-sg13g2/h2dp/base
LOGS := $(BUILD)/logs/ihp-sg13g2/h2dp/base
OPENROAD ?= openroad
PYTHON ?= python3

# ORFS on twelve pinned cores, so that a run repeats exactly (runs 1 to 8
# had eight); the gate checks take core 14, and a second run beside it
# takes other cores and its own BUILD
FLOW_CORES ?= 0-11
FLOW_THREADS ?= 12
ORFS = taskset -c $(FLOW_CORES) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT)/flow/config.mk PROJECT_DIR=$(PROJECT) \
  WORK_HOME=$(PROJECT)/$(BUILD) NUM_CORES=$(FLOW_THREADS) FLOORPLAN_MK=$(PROJECT)/$(BUILD)/floorplan.mk
STA = PLATFORM_COPY=$(PLATFORM_COPY) SDC=$${SDC:-constraints/h2dp_func.sdc} \
  taskset -c $(FLOW_CORES) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit

all: final

include scripts/gate_checks.mk
include scripts/correlation.mk
include scripts/formal.mk

.PHONY: all ci platform platform-doc synth floorplan place cts grt grt-trial route eco final build-views views power-sources signoff \
  integration-tables check-floorplan check-clock check-pins antenna-gds test-antenna-check test-checks test-eco-checks test-bench-checks test-event-reset test-fifo-reset ci-flow \
  early clean-flow

# Platform copy
platform: $(PLATFORM_COPY)/config.mk

$(PLATFORM_COPY)/config.mk: flow/setup_platform.py flow/cells.toml flow/layer_rc.tcl
	$(PYTHON) flow/setup_platform.py --source $(FLOW_HOME)/platforms/ihp-sg13g2 \
	  --cells flow/cells.toml --layer-rc flow/layer_rc.tcl --out $(PLATFORM_COPY)

# The cell lists of the plan's Flow section
platform-doc:
	$(PYTHON) flow/setup_platform.py --source $(FLOW_HOME)/platforms/ihp-sg13g2 \
	  --cells flow/cells.toml --layer-rc flow/layer_rc.tcl --out $(PLATFORM_COPY) --doc doc/platform_cells.inc

# Synthesis
synth: platform
	$(ORFS) synth
	mkdir -p $(BUILD)/synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth/h2dp_synth.v
	SYNTH_ODB=$(RESULTS)/1_synth.odb CORE_REPORT=$(BUILD)/synth/area.txt \
	  FLOORPLAN_MK=$(BUILD)/floorplan.mk $(OPENROAD) -no_init -exit flow/size_core.tcl
	cat $(BUILD)/synth/area.txt

# Floorplan, macros, grid
floorplan: synth
	$(ORFS) floorplan
	mkdir -p $(BUILD)/floorplan
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(BUILD)/floorplan/

# Global and detailed placement
place: floorplan
	$(ORFS) place
	mkdir -p $(BUILD)/place
	cp $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(BUILD)/place/
	ODB=$(BUILD)/place/3_place.odb $(STA) scripts/report_timing.tcl > $(BUILD)/place/timing.txt
	grep -E "^(cells|utilization|corner)" $(BUILD)/place/timing.txt

# Clock tree, with the constraints read again and repair after it
CTS_DIR := $(BUILD)/cts
cts: place
	$(ORFS) cts
	mkdir -p $(CTS_DIR)
	cp $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(CTS_DIR)/
	ODB=$(CTS_DIR)/4_cts.odb CLOCK_TREE_BUILT=1 $(STA) scripts/report_timing.tcl \
	  > $(CTS_DIR)/timing.txt
	grep -E "^(cells|utilization|corner)" $(CTS_DIR)/timing.txt
	$(MAKE) check-clock CLOCK_ODB=$(CTS_DIR)/4_cts.odb CLOCK_DIR=$(CTS_DIR) > $(CTS_DIR)/check_clock.txt; \
	  echo $$? > $(CTS_DIR)/check_clock.status; cat $(CTS_DIR)/check_clock.txt

# A corner whose session stops early gives a failing item of its own, since
# known_miss.sh would otherwise see only the other corner's items
CLOCK_ODB ?= $(BUILD)/final/6_final.odb
CLOCK_DIR ?= $(BUILD)/final
check-clock:
	status=0; for corner in slow fast; do \
	  ODB=$(CLOCK_ODB) CLOCK_TREE_BUILT=1 CORNER=$$corner $(STA) scripts/check_clock.tcl \
	    > $(CLOCK_DIR)/clock_$$corner.txt || status=1; \
	  grep -E "^(clk_|FAIL|check_clock|item)" $(CLOCK_DIR)/clock_$$corner.txt; \
	  grep -qE "^check_clock $$corner: " $(CLOCK_DIR)/clock_$$corner.txt \
	    || { echo "item result/$$corner FAIL no result in clock_$$corner.txt"; echo "items 1"; status=1; }; \
	done; exit $$status

# Global route with repair, and the congestion map of the channels
GRT_DIR := $(BUILD)/grt
grt: cts
	$(ORFS) grt
	mkdir -p $(GRT_DIR)
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(RESULTS)/route.guide $(GRT_DIR)/
	ODB=$(GRT_DIR)/5_1_grt.odb CLOCK_TREE_BUILT=1 PARASITICS=global_routing \
	  $(STA) scripts/report_timing.tcl > $(GRT_DIR)/timing.txt
	grep -E "^(cells|utilization|corner)" $(GRT_DIR)/timing.txt

# The heat map needs a GUI session, which runs offscreen
grt-trial: cts
	mkdir -p $(BUILD)/grt_trial
	TRIAL_DIR=$(PROJECT)/$(BUILD)/grt_trial QT_QPA_PLATFORM=offscreen $(ORFS) run OR_ARGS=-gui \
	  RUN_SCRIPT=$(PROJECT)/flow/grt_trial.tcl RUN_LOG_NAME_STEM=5_1_grt_trial
	$(PYTHON) scripts/channel_congestion.py $(BUILD)/grt_trial $(LOGS)/5_1_grt_trial.log \
	  | tee $(BUILD)/grt_trial/channels_report.txt; exit $${PIPESTATUS[0]}

# Detailed route, antenna repair, fill and GDS
FINAL_DIR := $(BUILD)/final
route: grt
	$(ORFS) route

# Scripted ECO on the routed database, once for each new route, in up to
# ECO_PASSES passes: each pass starts from the last kept result, since the
# wires of the cells that a pass adds are known only after its own route
# (run 10's first pass left hold -0.095 ns at scan inputs behind its new
# clock buffers). A further pass runs only while the kept result leaves a
# negative slack or a slew or capacitance violation (pass_N.left): each pass
# routes the whole block again, globally and in detail (flow/eco.tcl), and
# on run 16's routed block the first pass left +0.043 ns setup and hold at
# the ECO's extraction and passed sign-off's slack and electrical checks. A rejected
# pass writes no 5_route.odb and is run once more with bounded legalization
# (flow/eco.tcl); if that is rejected too, the next stage takes the last kept
# database. The stage's status (0 if its first pass, plain or bounded, was
# kept) is recorded and judged by the signoff target.
#
# The stage reruns whenever the content of the detailed route's result or of
# an ECO script changes, and always starts from the detailed route's result,
# kept as 5_route_drt.odb: a 5_route.odb that differs from the one the last
# ECO stage left was written by the router.
ECO_DIR := $(BUILD)/eco
ECO_PASSES ?= 2
ECO_INPUTS := flow/eco.tcl flow/eco_procs.tcl flow/leaf_buffers.tcl flow/clock_trim.tcl flow/macro_diodes.tcl flow/eco_diodes.tcl \
  flow/grt_layers.tcl
eco: route
	mkdir -p $(ECO_DIR)
	if [ ! -f $(ECO_DIR)/output.sha1 ] || [ "$$(sha1sum < $(RESULTS)/5_route.odb)" != "$$(cat $(ECO_DIR)/output.sha1)" ]; then \
	  cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_drt.odb || exit 1; \
	  cp $(REPORTS)/5_route_drc.rpt $(REPORTS)/5_route_drt_drc.rpt || exit 1; \
	fi; \
	key="$$(cat $(RESULTS)/5_route_drt.odb $(ECO_INPUTS) | sha1sum) passes $(ECO_PASSES)"; \
	if [ -f $(ECO_DIR)/input.key ] && [ "$$(cat $(ECO_DIR)/input.key)" = "$$key" ] && [ -f $(ECO_DIR)/eco.status ]; then \
	  echo "eco: inputs unchanged, stage kept (status $$(cat $(ECO_DIR)/eco.status))"; exit 0; \
	fi; \
	rm -f $(ECO_DIR)/input.key $(ECO_DIR)/eco.status $(ECO_DIR)/pass_*; \
	cp $(RESULTS)/5_route_drt.odb $(RESULTS)/5_route.odb || exit 1; \
	for pass in $$(seq 1 $(ECO_PASSES)); do \
	  cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb || exit 1; \
	  if [ $$pass -eq 1 ]; then start=$(REPORTS)/5_route_drt_drc.rpt; else start=$(REPORTS)/5_eco_drc.rpt; fi; \
	  cp $$start $(REPORTS)/5_eco_start_drc.rpt || exit 1; \
	  rm -f $(REPORTS)/5_4_eco_left.txt; \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_pass$$pass; \
	  status=$$?; \
	  grep -E "^(worst slack|eco:|Error)" $(LOGS)/5_4_eco_pass$$pass.log | grep -vE "(legalized|pushed) "; \
	  if [ $$status != 0 ]; then \
	    echo "eco: pass $$pass rejected, run again with bounded legalization"; \
	    ECO_BOUNDED=1 $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_pass$${pass}_bounded; \
	    status=$$?; \
	    grep -E "^(worst slack|eco:|Error)" $(LOGS)/5_4_eco_pass$${pass}_bounded.log | grep -vE "(legalized|pushed) "; \
	  fi; \
	  echo $$status > $(ECO_DIR)/pass_$$pass.status; \
	  if [ $$status = 0 ]; then cp $(REPORTS)/5_4_eco_left.txt $(ECO_DIR)/pass_$$pass.left || exit 1; fi; \
	  if [ $$pass -eq 1 ]; then echo $$status > $(ECO_DIR)/eco.status; fi; \
	  if [ "$$status" != 0 ]; then break; fi; \
	  scripts/eco_left.sh $(ECO_DIR)/pass_$$pass.left; left=$$?; \
	  if [ $$left = 0 ]; then break; fi; \
	  if [ $$left != 1 ]; then exit 1; fi; \
	done; \
	sha1sum < $(RESULTS)/5_route.odb > $(ECO_DIR)/output.sha1; \
	echo "$$key" > $(ECO_DIR)/input.key

final: eco
	$(ORFS) finish
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(FINAL_DIR)/
	ODB=$(FINAL_DIR)/6_final.odb CLOCK_TREE_BUILT=1 PARASITICS=extracted \
	  $(STA) scripts/report_timing.tcl > $(FINAL_DIR)/timing.txt
	grep -E "^(cells|utilization|corner)" $(FINAL_DIR)/timing.txt

# Hand-off views of the final database in VIEWS_FROM, all of them under
# build/. The views target also checks the LEF's pins and copies the LEF,
# Liberty and SDC to views/ for the repository, while the signoff target
# only builds them, so that sign-off's rebuilt check compares the two.
VIEWS_FROM ?= $(FINAL_DIR)
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_SPEF := $(VIEWS_DIR)/h2dp_top_%s.spef
VIEW_STEP = ODB=$(VIEWS_FROM)/6_final.odb VIEWS_DIR=$(VIEWS_DIR) PROJECT_DIR=$(PROJECT) \
  PLATFORM_COPY=$(PLATFORM_COPY) taskset -c $(FLOW_CORES) $(OPENROAD) -no_init -threads $(FLOW_THREADS) \
  -exit flow/views.tcl
COMMITTED_VIEWS := h2dp_top.lef $(foreach corner,$(VIEW_CORNERS),h2dp_top_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),h2dp_top_$(mode).sdc)

build-views: platform
	test -f $(VIEWS_FROM)/6_final.odb || { echo "views: no 6_final.odb in $(VIEWS_FROM)"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	STEP=layout $(VIEW_STEP)
	for mode in $(VIEW_MODES); do \
	  STEP=sdc MODE=$$mode CORNER="$(VIEW_CORNERS)" SPEF=$(VIEW_SPEF) CLOCK_TREE_BUILT=1 \
	    SDC=constraints/h2dp_$$mode.sdc $(VIEW_STEP) || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  STEP=model CORNER=$$corner SPEF=$(VIEW_SPEF) CLOCK_TREE_BUILT=1 \
	    SDC=$(VIEWS_DIR)/h2dp_top_func_model.sdc $(VIEW_STEP) || exit 1; \
	done
	cp $(VIEWS_FROM)/6_final.v $(VIEWS_DIR)/h2dp_top.v
	cp $(VIEWS_FROM)/6_final.gds $(VIEWS_DIR)/h2dp_top.gds

views: build-views
	$(MAKE) check-pins PINS_LEF=$(VIEWS_DIR)/h2dp_top.lef
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/
	ls -l views/ $(VIEWS_DIR)/

# Supply feed points where the chip's TopMetal2 straps cross the block's
power-sources:
	ODB=$(FINAL_DIR)/6_final.odb OUT=signoff/power_sources.toml $(OPENROAD) -no_init -exit scripts/power_sources.tcl

# Layout tables of the integration notes, from a run's abstract LEF, clock
# check reports and sign-off drop analysis. INTEGRATION_RUN and INTEGRATION_DB
# name the run and its database in the captions, and INTEGRATION_RELEASE=1
# marks the release run's figures.
INTEGRATION_LEF ?= $(VIEWS_DIR)/h2dp_top.lef
INTEGRATION_CLOCKS ?= $(FINAL_DIR)
INTEGRATION_IR ?= build/signoff/h2dp/ir
INTEGRATION_RUN ?=
INTEGRATION_DB ?= 6_final.odb
INTEGRATION_RELEASE ?=
integration-tables:
	$(PYTHON) scripts/integration_tables.py --lef $(INTEGRATION_LEF) --clocks $(INTEGRATION_CLOCKS) \
	  --ir $(INTEGRATION_IR) --run "$(INTEGRATION_RUN)" --database "$(INTEGRATION_DB)" \
	  $(if $(INTEGRATION_RELEASE),--release) --out doc/integration_tables.inc

# Antenna rules on the final GDS, with the metal and gates inside the SRAMs,
# by a copy of the kit's deck that counts a diffusion only from the layer that
# joins it (scripts/antenna_gds.py); about half an hour on the block
ANTENNA_GDS ?= $(FINAL_DIR)/6_final.gds
ANTENNA_DIR ?= $(FINAL_DIR)/antenna
ANTENNA_THREADS ?= 4
PYTHON_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),/opt/eda/bin/python)
antenna-gds:
	taskset -c $(FLOW_CORES) $(PYTHON) scripts/antenna_gds.py --gds $(ANTENNA_GDS) --top h2dp_top \
	  --out $(ANTENNA_DIR) --threads $(ANTENNA_THREADS)

# The antenna check must fail on a gate with a Metal1 plate of 300 times its
# area and pass at 50 times, in layouts that scripts/antenna_case.py writes.
# It must also count the gates inside the kit's SRAM: an undriven 400 um
# Metal4 wire to B_ADDR[5] fails, and the same wire passes with an antenna
# diode beside the pin
test-antenna-check:
	mkdir -p $(TESTS)/antenna
	for ratio in 300 210 50; do \
	  $(PYTHON_KLAYOUT) scripts/antenna_case.py --ratio $$ratio --out $(TESTS)/antenna/case_$$ratio.gds || exit 1; \
	done
	$(PYTHON_KLAYOUT) scripts/antenna_case.py --sram --out $(TESTS)/antenna/case_sram.gds
	$(PYTHON_KLAYOUT) scripts/antenna_case.py --sram --diode --out $(TESTS)/antenna/case_sram_diode.gds
	! $(PYTHON) scripts/antenna_gds.py --gds $(TESTS)/antenna/case_300.gds --top antenna_case \
	  --out $(TESTS)/antenna/ratio_300 --threads 1 > $(TESTS)/antenna/ratio_300.txt
	grep -E "^item Ant.b_Metal1 FAIL 1 markers, worst first: \(0.9, 0\) ratio 300.0$$" $(TESTS)/antenna/ratio_300.txt
	grep -E "^items 31$$" $(TESTS)/antenna/ratio_300.txt
	$(PYTHON) scripts/antenna_gds.py --gds $(TESTS)/antenna/case_210.gds --top antenna_case \
	  --out $(TESTS)/antenna/ratio_210 --threads 1 > $(TESTS)/antenna/ratio_210.txt
	grep -E "^item Ant.b_Metal1 PASS 1 markers stand, each at a ratio of 220 or less: \(0.9, 0\) ratio 210.0$$" \
	  $(TESTS)/antenna/ratio_210.txt
	$(PYTHON) scripts/antenna_gds.py --gds $(TESTS)/antenna/case_50.gds --top antenna_case \
	  --out $(TESTS)/antenna/ratio_50 --threads 1 > $(TESTS)/antenna/ratio_50.txt
	test "$$(grep -c ' PASS 0 markers$$' $(TESTS)/antenna/ratio_50.txt)" -eq 31
	! $(PYTHON) scripts/antenna_gds.py --gds $(TESTS)/antenna/no_such.gds --top antenna_case \
	  --out $(TESTS)/antenna/missing --threads 1
	! $(PYTHON) scripts/antenna_gds.py --gds $(TESTS)/antenna/case_sram.gds --top antenna_case \
	  --out $(TESTS)/antenna/sram --threads 1 > $(TESTS)/antenna/sram.txt
	grep -E "^item Ant.b_Metal4 FAIL 2 markers, worst first: \(349.82, 47.29\) ratio 475.6, \(349.82, 48.89\) ratio 475.6$$" \
	  $(TESTS)/antenna/sram.txt
	grep -E "^items 31$$" $(TESTS)/antenna/sram.txt
	$(PYTHON) scripts/antenna_gds.py --gds $(TESTS)/antenna/case_sram_diode.gds --top antenna_case \
	  --out $(TESTS)/antenna/sram_diode --threads 1 > $(TESTS)/antenna/sram_diode.txt
	test "$$(grep -c ' PASS 0 markers$$' $(TESTS)/antenna/sram_diode.txt)" -eq 31
	@echo "test-antenna-check: the antenna check failed on its bad input and passed on the good one"

# Project checks
PINS_LEF ?= $(VIEWS_DIR)/h2dp_top.lef
check-pins:
	$(PYTHON) scripts/check_pins.py $(PINS_LEF) design.json

PLACED_ODB ?= $(BUILD)/place/3_place.odb
check-floorplan:
	ODB=$(PLACED_ODB) START_ODB=$(BUILD)/place/3_3_place_gp.odb OUTLINE=$(BUILD)/synth/area.txt $(STA) scripts/check_floorplan.tcl

early:
	signoff run signoff/h2dp.toml --early $(BUILD)/place/3_3_place_gp.odb --out $(BUILD)/early

# Synthesis through global placement, as in CI
ci-flow: synth
	$(ORFS) floorplan
	$(ORFS) 3_3_place_gp
	mkdir -p $(BUILD)/place
	cp $(RESULTS)/3_3_place_gp.odb $(BUILD)/place/
	ODB=$(BUILD)/place/3_3_place_gp.odb $(STA) scripts/check_ci.tcl > $(BUILD)/place/ci.txt 2>&1; \
	  status=$$?; cat $(BUILD)/place/ci.txt; \
	  if grep -E "not found|no valid objects|There are [0-9]+ unconstrained" $(BUILD)/place/ci.txt; then exit 1; fi; \
	  exit $$status
	scripts/known_miss.sh floorplan_global_place $(MAKE) check-floorplan PLACED_ODB=$(BUILD)/place/3_3_place_gp.odb
	$(MAKE) early

# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=

# The level from a clean checkout to GDS, the project's own checks on it, and
# the sign-off run in both modes beside them. The views are built first, for
# sign-off's rebuilt check. Every check runs; listed misses pass through
# known_miss.sh, and any other failure fails the target at the end.
SIGNOFF_LOG := build/signoff/h2dp.log
signoff: final power-sources
	mkdir -p build/signoff
	status=0; \
	$(MAKE) build-views || status=1; \
	signoff run signoff/h2dp.toml --out build/signoff/h2dp -j 8 $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1 & \
	  signoff_pid=$$!; \
	scripts/known_miss.sh clock_tree_cts scripts/recorded_status.sh $(CTS_DIR)/check_clock.status \
	  $(CTS_DIR)/check_clock.txt || status=1; \
	scripts/known_miss.sh eco_stage scripts/recorded_status.sh $(ECO_DIR)/eco.status || status=1; \
	scripts/known_miss.sh scan_shift $(MAKE) scan-shift NETLIST=$(FINAL_DIR)/6_final.v || status=1; \
	scripts/known_miss.sh xcheck $(MAKE) xcheck NETLIST=$(FINAL_DIR)/6_final.v || status=1; \
	scripts/known_miss.sh clock_tree $(MAKE) check-clock CLOCK_ODB=$(FINAL_DIR)/6_final.odb CLOCK_DIR=$(FINAL_DIR) \
	  || status=1; \
	scripts/known_miss.sh floorplan $(MAKE) check-floorplan PLACED_ODB=$(FINAL_DIR)/6_final.odb || status=1; \
	scripts/known_miss.sh antenna_gds $(MAKE) antenna-gds || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(SIGNOFF_LOG); \
	exit $$status

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports $(BUILD)/floorplan.mk

# Each project check must fail on its bad input from tests/cases. A
# known_miss.sh case replays tests/cases/known_miss_$(1).txt as a check that
# exits $(2), against the rows of tests/cases/known_miss_pending.
TESTS := $(BUILD)/tests
MUTATE = $(OPENROAD) -no_init -exit scripts/mutate_db.tcl
KNOWN_MISS_CASE = PENDING=tests/cases/known_miss_pending scripts/known_miss.sh floorplan \
  sh -c 'cat tests/cases/known_miss_$(1).txt; exit $(2)' > $(TESTS)/known_miss_$(1).txt
test-checks:
	mkdir -p $(TESTS)
	$(PYTHON) scripts/check_pins.py $(PINS_LEF) design.json > $(TESTS)/pins.txt
	sed -f tests/cases/pins_wrong_edge.sed $(PINS_LEF) > $(TESTS)/pins_wrong_edge.lef
	! cmp -s $(PINS_LEF) $(TESTS)/pins_wrong_edge.lef
	! $(PYTHON) scripts/check_pins.py $(TESTS)/pins_wrong_edge.lef design.json > $(TESTS)/pins_wrong_edge.txt
	grep -E "^FAIL clk_rx: pin is on the south edge, planned on the west edge" $(TESTS)/pins_wrong_edge.txt
	sed -f tests/cases/pins_missing.sed $(PINS_LEF) > $(TESTS)/pins_missing.lef
	! cmp -s $(PINS_LEF) $(TESTS)/pins_missing.lef
	! $(PYTHON) scripts/check_pins.py $(TESTS)/pins_missing.lef design.json > $(TESTS)/pins_missing.txt
	grep -E "^FAIL tx_lane2\[17\]: RTL port without a pin" $(TESTS)/pins_missing.txt
	ODB=$(BUILD)/place/3_place.odb CASE=tests/cases/floorplan_flipped_sram.tcl OUT=$(TESTS)/flipped.odb $(MUTATE)
	! PENDING=tests/cases/known_miss_pending scripts/known_miss.sh floorplan \
	  $(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(TESTS)/flipped.odb > $(TESTS)/floorplan.txt
	grep -E "video0 SRAM .* is MX, planned R0" $(TESTS)/floorplan.txt
	grep -E "capture flop .* um away" $(TESTS)/floorplan.txt
	grep -E "B_DOUT\[1\] drives .*/A, not a capture flop" $(TESTS)/floorplan.txt
	grep -E "^check floorplan: item floorplan:orientation failed and is not listed" $(TESTS)/floorplan.txt
	ODB=$(BUILD)/place/3_place.odb START_ODB=$(BUILD)/place/3_3_place_gp.odb OUTLINE=$(BUILD)/synth/area.txt $(STA) scripts/check_floorplan.tcl \
	  > $(TESTS)/floorplan_good.txt || true
	ODB=$(BUILD)/place/3_place.odb CASE=tests/cases/floorplan_logic_in_channel.tcl OUT=$(TESTS)/channel.odb \
	  PROJECT_DIR=$(PROJECT) $(MUTATE)
	! ODB=$(TESTS)/channel.odb START_ODB=$(BUILD)/place/3_3_place_gp.odb OUTLINE=$(BUILD)/synth/area.txt $(STA) scripts/check_floorplan.tcl \
	  > $(TESTS)/floorplan_channel.txt
	good=$$(sed -n 's/^channel cells [0-9]*, other cells //p' $(TESTS)/floorplan_good.txt); \
	  bad=$$(sed -n 's/^channel cells [0-9]*, other cells //p' $(TESTS)/floorplan_channel.txt); \
	  test -n "$$good" && test -n "$$bad" && test "$$bad" -eq $$((good + 1))
	ODB=$(BUILD)/place/3_3_place_gp.odb CASE=tests/cases/ci_floating_supply.tcl OUT=$(TESTS)/supply.odb $(MUTATE)
	! ODB=$(TESTS)/supply.odb $(STA) scripts/check_ci.tcl > $(TESTS)/ci_supply.txt
	grep -E "VDDARRAY! is unconnected" $(TESTS)/ci_supply.txt
	ODB=$(BUILD)/place/3_3_place_gp.odb SDC=tests/cases/ci_unmatched.sdc $(STA) scripts/check_ci.tcl \
	  > $(TESTS)/ci_sdc.txt 2>&1 || true
	grep -E "not found" $(TESTS)/ci_sdc.txt
	ODB=$(BUILD)/place/3_3_place_gp.odb CASE=tests/cases/ci_crossed_scan_chain.tcl OUT=$(TESTS)/scan.odb $(MUTATE)
	! ODB=$(TESTS)/scan.odb $(STA) scripts/check_ci.tcl > $(TESTS)/ci_scan.txt
	grep -E "^FAIL chain 2 starts at scan_in\[5\]" $(TESTS)/ci_scan.txt
	grep -E "^FAIL chain 2 runs on clk_link, planned clk_rx" $(TESTS)/ci_scan.txt
	grep -E "^FAIL flop .* is on chains 2 and 5" $(TESTS)/ci_scan.txt
	grep -E "^FAIL clk_rx chains hold [0-9]+ flops of [0-9]+" $(TESTS)/ci_scan.txt
	ODB=$(CTS_DIR)/4_cts.odb CASE=tests/cases/clock_slow_sram.tcl OUT=$(TESTS)/clock.odb $(MUTATE)
	! ODB=$(TESTS)/clock.odb CLOCK_TREE_BUILT=1 CORNER=fast $(STA) scripts/check_clock.tcl > $(TESTS)/clock.txt
	grep -E "FAIL clk_link (insertion|skew)" $(TESTS)/clock.txt
	! $(MAKE) --no-print-directory check-clock CLOCK_ODB=$(TESTS)/no_such.odb CLOCK_DIR=$(TESTS) \
	  > $(TESTS)/clock_missing.txt
	grep -E "^item result/fast FAIL" $(TESTS)/clock_missing.txt
	! $(PYTHON) scripts/channel_congestion.py tests/cases/congestion_overflow \
	  tests/cases/congestion_overflow/grt_trial.log > $(TESTS)/congestion.txt
	grep -E "FAIL channel A: 9 gcells over capacity" $(TESTS)/congestion.txt
	scripts/eco_left.sh tests/cases/eco_left_clear.txt
	for case in hold capacitance; do \
	  scripts/eco_left.sh tests/cases/eco_left_$$case.txt; test $$? -eq 1 || exit 1; \
	done
	for case in short two_lines; do \
	  scripts/eco_left.sh tests/cases/eco_left_$$case.txt; test $$? -eq 2 || exit 1; \
	done
	scripts/eco_left.sh $(TESTS)/no_such.left; test $$? -eq 2
	$(call KNOWN_MISS_CASE,listed,1)
	grep -E "^check floorplan failed \(exit 1\): listed miss, floorplan:channels " $(TESTS)/known_miss_listed.txt
	! $(call KNOWN_MISS_CASE,unlisted,1)
	grep -E "^check floorplan: item floorplan:orientation failed and is not listed" $(TESTS)/known_miss_unlisted.txt
	! $(call KNOWN_MISS_CASE,passing,1)
	grep -E "^check floorplan: row floorplan:capture_\* .* remove its row" $(TESTS)/known_miss_passing.txt
	! $(call KNOWN_MISS_CASE,unparsed,1)
	grep -E "^check floorplan: unparsed item line 'item channels failed'" $(TESTS)/known_miss_unparsed.txt
	! $(call KNOWN_MISS_CASE,cut,1)
	grep -E "^check floorplan: 5 item lines without the count" $(TESTS)/known_miss_cut.txt
	! PENDING=tests/cases/known_miss_whole_pending scripts/known_miss.sh floorplan \
	  cat tests/cases/known_miss_listed.txt > $(TESTS)/known_miss_whole.txt
	grep -E "^check floorplan: row 'floorplan' stands for the whole check" $(TESTS)/known_miss_whole.txt
	! scripts/known_miss.sh unlisted_check false
	! scripts/recorded_status.sh $(TESTS)/no_such.status
	echo "exit 0" > $(TESTS)/unparsed.status
	! scripts/recorded_status.sh $(TESTS)/unparsed.status
	echo 1 > $(TESTS)/failed.status
	! scripts/recorded_status.sh $(TESTS)/failed.status
	echo 0 > $(TESTS)/passed.status
	! scripts/recorded_status.sh $(TESTS)/passed.status $(TESTS)/no_such.txt
	$(MAKE) test-antenna-check
	@echo "test-checks: every check failed on its bad input"

# The ECO's result checks must reroute the nets that extraction reaches only in
# part and reject a result that reads worse than its routed block. The bad
# input is run 8's routed ECO (84 trunk-rule clock nets open, setup -6.84 ns):
# ECO_BAD_ODB and ECO_BAD_SDC name its 5_4_eco_routed.odb and 5_route.sdc
ECO_TEST := $(PROJECT)/$(TESTS)/eco
ECO_TEST_BASE := $(ECO_TEST)/results/ihp-sg13g2/h2dp/base
test-eco-checks: platform
	test -f "$(ECO_BAD_ODB)" && test -f "$(ECO_BAD_SDC)" || { echo "ECO_BAD_ODB and ECO_BAD_SDC must name files"; exit 1; }
	mkdir -p $(ECO_TEST_BASE)
	cp $(ECO_BAD_ODB) $(ECO_TEST_BASE)/5_4_eco_routed_in.odb
	cp $(ECO_BAD_SDC) $(ECO_TEST_BASE)/5_route.sdc
	! $(ORFS) WORK_HOME=$(ECO_TEST) run RUN_SCRIPT=$(PROJECT)/tests/cases/eco_result_checks.tcl \
	  RUN_LOG_NAME_STEM=eco_checks > $(ECO_TEST)/eco_checks.txt 2>&1
	grep -E "eco: 5_4_eco_after: [1-9][0-9]* nets partly extracted" $(ECO_TEST)/eco_checks.txt
	grep -E "eco: round 1: .* only partly reached [1-9]" $(ECO_TEST)/eco_checks.txt
	grep -E "eco: result rejected: worst setup slack" $(ECO_TEST)/eco_checks.txt

# Bench checks against broken copies. Each case copies rtl/ and the bench, edits
# one file with tests/cases/bench_<case>.sed, builds the bench with Verilator and
# runs one run, which must end with the expected BENCH FAIL line. The kit's SRAM
# models come from the PDK and the clock gate cell from tests/cases/bench_cells.sv.
BENCH_TESTS := $(BUILD)/bench_tests
BENCH_CORES ?= 12-13
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(BENCH_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tests/cases/bench_cells.sv
BENCH_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_CONFIG_RUN := +test=config +rx_ns=13.333 +random_start +verilator+rand+reset+2 +verilator+seed+11

# $(1) case, $(2) file it edits (rtl/... or tb/h2dp_tb.sv). The bench compiles at -O0
# because its test tasks end up in one function of about 7 MB of C++, which takes
# 7 minutes at -O1 against 1 minute, while a run gets only about 6 times slower.
BENCH_BUILD = rm -rf $(BENCH_TESTS)/$(1) && mkdir -p $(BENCH_TESTS)/$(1)/tb \
  && cp -r rtl $(BENCH_TESTS)/$(1)/ && cp tb/h2dp_tb.sv $(BENCH_TESTS)/$(1)/tb/ \
  && sed -f tests/cases/bench_$(1).sed $(2) > $(BENCH_TESTS)/$(1)/$(2) \
  && ! cmp -s $(2) $(BENCH_TESTS)/$(1)/$(2) \
  && taskset -c $(BENCH_CORES) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    -j 2 --output-groups 2 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    --Mdir $(BENCH_TESTS)/$(1)/obj --top-module h2dp_tb -o bench \
    $(BENCH_MODELS) $(addprefix $(BENCH_TESTS)/$(1)/,$(BENCH_RTL)) $(BENCH_TESTS)/$(1)/tb/h2dp_tb.sv \
    > $(BENCH_TESTS)/$(1)/build.log 2>&1

# $(1) case, $(2) plusargs of the run; a failing run may still exit 0, so the log is judged
BENCH_RUN = taskset -c $(BENCH_CORES) $(BENCH_TESTS)/$(1)/obj/bench +verilator+seed+1 $(2) +period_ns=7.407 \
  > $(BENCH_TESTS)/$(1)/run.log 2>&1; ! grep -q "^BENCH PASS" $(BENCH_TESTS)/$(1)/run.log

test-bench-checks:
	mkdir -p $(BENCH_TESTS)
	$(call BENCH_BUILD,no_line_check,rtl/rx_timing.sv)
	$(call BENCH_RUN,no_line_check,+test=formats)
	grep -E "^BENCH FAIL no NoVideoStream within [0-9.]+ us of the switch from format 1 to 6 " $(BENCH_TESTS)/no_line_check/run.log
	$(call BENCH_BUILD,no_part_check,rtl/link_rate.sv)
	$(call BENCH_RUN,no_part_check,+test=formats)
	grep -E "^BENCH FAIL no NoVideoStream within [0-9.]+ us of the switch from format 1 to 2 " $(BENCH_TESTS)/no_part_check/run.log
	$(call BENCH_BUILD,drops_uncounted,rtl/rx_packet.sv)
	$(call BENCH_RUN,drops_uncounted,+test=islands)
	grep -E "^BENCH FAIL PACKETS_DROPPED after 2 drops in the staging rows: register 0x15 is 0x00000000" \
	  $(BENCH_TESTS)/drops_uncounted/run.log
	$(call BENCH_BUILD,dropped_writable,rtl/cfg_regs.sv)
	$(call BENCH_RUN,dropped_writable,$(BENCH_CONFIG_RUN))
	grep -E "^BENCH FAIL response header 0x10[0-9a-f]{2}0015, expected opcode 1 status 4 " $(BENCH_TESTS)/dropped_writable/run.log
	$(call BENCH_BUILD,rates_nominal,tb/h2dp_tb.sv)
	$(call BENCH_RUN,rates_nominal,+test=workload +rx_ns=13.333)
	grep -E "^BENCH FAIL timestamp Maud 1506 out of range for N 6144 CTS 594000 and Mvid 36040\.\.36048 " \
	  $(BENCH_TESTS)/rates_nominal/run.log
	$(call BENCH_BUILD,acr_latest_lost,rtl/sync_handshake.sv)
	$(call BENCH_RUN,acr_latest_lost,+test=islands)
	grep -E "^BENCH FAIL ACR_N after two ACR packets in one island: register 0x0d is 0x000024c0, expected 0x00000c00" \
	  $(BENCH_TESTS)/acr_latest_lost/run.log
	$(call BENCH_BUILD,drain_ignores_open,rtl/rx_packet.sv)
	$(call BENCH_RUN,drain_ignores_open,+test=islands)
	grep -E "^BENCH FAIL PACKETS_DROPPED [0-9]+ link clocks after flush [0-9]+ of 30 in islands of 18 packets: register 0x15 is 0x0*[1-9]" \
	  $(BENCH_TESTS)/drain_ignores_open/run.log
	$(call BENCH_BUILD,remainder_dropped,rtl/link_rate.sv)
	$(call BENCH_RUN,remainder_dropped,+test=rate_start)
	grep -E "^BENCH FAIL mean MAUD [0-9.]+ over 96 windows with CTS dithering, expected [0-9.]+ within 0\.02 " \
	  $(BENCH_TESTS)/remainder_dropped/run.log
	$(call BENCH_BUILD,guard_not_inverted,rtl/rx_descramble.sv)
	$(call BENCH_RUN,guard_not_inverted,+test=scramble)
	grep -E "^BENCH FAIL video did not reach 1 frames \(0 done\) at [0-9.]+ ns \(test scramble\)" $(BENCH_TESTS)/guard_not_inverted/run.log
	$(call BENCH_BUILD,seed_late,rtl/rx_descramble_sync.sv)
	$(call BENCH_RUN,seed_late,+test=scramble)
	grep -E "^BENCH FAIL video did not reach 1 frames \(0 done\) at [0-9.]+ ns \(test scramble\)" $(BENCH_TESTS)/seed_late/run.log
	$(call BENCH_BUILD,ucp_any_channel0,rtl/rx_descramble_sync.sv)
	$(call BENCH_RUN,ucp_any_channel0,+test=scramble)
	grep -E "^BENCH FAIL pixel [0-9]+ of line [0-9]+ frame [0-9]+: got [0-9a-f]+ expected [0-9a-f]+ at [0-9.]+ ns \(test scramble\)" \
	  $(BENCH_TESTS)/ucp_any_channel0/run.log
	$(call BENCH_BUILD,island_end_no_bit3,rtl/rx_period.sv)
	$(call BENCH_RUN,island_end_no_bit3,+test=scramble)
	grep -E "^BENCH FAIL audio SDP words [0-9a-f]{8} [0-9a-f]{8} \.\.\. not the next expected samples \([0-9]+ queued, found at -1\) at [0-9.]+ ns \(test scramble\)" \
	  $(BENCH_TESTS)/island_end_no_bit3/run.log
	@echo "test-bench-checks: every bench check failed on its broken copy"

# A receive reset against the event crossing in Icarus, with one reset leaf of
# the destination flops 200 ps late (a zero-delay simulation cannot show the
# race). The broken copy takes the pulse from the XOR of the two flops again and
# must set an event.
EVENT_RESET := $(BUILD)/event_reset
EVENT_RESET_RTL := rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/cfg_regs.sv
EVENT_RESET_SIM = iverilog -g2012 -s event_reset_tb -o $(EVENT_RESET)/$(1) tb/units/event_reset_tb.sv \
    tests/cases/bench_cells.sv $(EVENT_RESET_RTL) $(2) > $(EVENT_RESET)/$(1).build.log 2>&1 \
  || { cat $(EVENT_RESET)/$(1).build.log; exit 1; }; \
  taskset -c $(BENCH_CORES) vvp -n $(EVENT_RESET)/$(1) > $(EVENT_RESET)/$(1).log 2>&1

test-event-reset:
	rm -rf $(EVENT_RESET)
	mkdir -p $(EVENT_RESET)
	$(call EVENT_RESET_SIM,sync_pulse,rtl/sync_pulse.sv)
	tail -n 1 $(EVENT_RESET)/sync_pulse.log | grep -E "^PASS event_reset: "
	sed -f tests/cases/event_reset_xor.sed rtl/sync_pulse.sv > $(EVENT_RESET)/sync_pulse_xor.sv
	! cmp -s rtl/sync_pulse.sv $(EVENT_RESET)/sync_pulse_xor.sv
	grep -F "assign dst_pulse = dst_toggle ^ dst_toggle_seen;" $(EVENT_RESET)/sync_pulse_xor.sv
	$(call EVENT_RESET_SIM,xor,$(EVENT_RESET)/sync_pulse_xor.sv)
	tail -n 1 $(EVENT_RESET)/xor.log | grep -E "^FAIL event_reset: [1-9][0-9]* of "

# A link reset against the audio and SDP free counts in Icarus, with one write
# pointer of a FIFO cleared 200 ps late. The broken copy puts the drain of
# rx_packet back on the receive reset alone and must count drops. Each run takes
# about 30 s.
FIFO_RESET := $(BUILD)/fifo_reset
FIFO_RESET_RTL := $(BENCH_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_2p.sv rtl/word_fifo.sv
FIFO_RESET_SIM = iverilog -g2012 -s fifo_reset_tb -o $(FIFO_RESET)/$(1) tb/units/fifo_reset_tb.sv \
    tests/cases/bench_cells.sv $(FIFO_RESET_RTL) $(2) > $(FIFO_RESET)/$(1).build.log 2>&1 \
  || { cat $(FIFO_RESET)/$(1).build.log; exit 1; }; \
  taskset -c $(BENCH_CORES) vvp -n $(FIFO_RESET)/$(1) > $(FIFO_RESET)/$(1).log 2>&1

test-fifo-reset:
	rm -rf $(FIFO_RESET)
	mkdir -p $(FIFO_RESET)
	$(call FIFO_RESET_SIM,rx_packet,rtl/rx_packet.sv)
	tail -n 1 $(FIFO_RESET)/rx_packet.log | grep -E "^PASS fifo_reset: "
	sed -f tests/cases/fifo_reset_drain.sed rtl/rx_packet.sv > $(FIFO_RESET)/rx_packet_drain.sv
	! cmp -s rtl/rx_packet.sv $(FIFO_RESET)/rx_packet_drain.sv
	! grep -q "negedge fifo_rst_n" $(FIFO_RESET)/rx_packet_drain.sv
	$(call FIFO_RESET_SIM,drain,$(FIFO_RESET)/rx_packet_drain.sv)
	tail -n 1 $(FIFO_RESET)/drain.log | grep -E "^FAIL fifo_reset: [1-9][0-9]* of "

# Continuous integration: function checks, then the flow through global placement
# The function checks run beside the flow (about 18 minutes each)
CI_FUNCTION_JOBS ?= 6
ci:
	mkdir -p build/ci
	signoff run signoff/h2dp.toml --only lock,design,bench,mutants,coverage --out build/ci/function \
	  -j $(CI_FUNCTION_JOBS) > build/ci/function.log 2>&1 & function_pid=$$!; \
	status=0; \
	tclsh scripts/test_scan_tail.tcl || status=1; \
	$(MAKE) test-event-reset || status=1; \
	$(MAKE) test-fifo-reset || status=1; \
	$(MAKE) ci-flow || status=1; \
	wait $$function_pid || status=1; \
	cat build/ci/function.log; \
	exit $$status

# Layout picture of a stage's database (ODB, OUT, optional HIGHLIGHT units)
picture:
	QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CORES) $(OPENROAD) -no_init -gui -exit scripts/layout_picture.tcl
