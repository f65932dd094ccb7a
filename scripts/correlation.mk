# Parasitic and slack correlation between flow stages and extraction

BUILD ?= build/h2dp
PLATFORM_COPY ?= build/platform/ihp-sg13g2
RESULTS ?= $(BUILD)/results/ihp-sg13g2/h2dp/base
OPENROAD ?= openroad
PYTHON ?= python3

CORRELATION_DIR ?= $(BUILD)/correlation
CORRELATION_WORK ?= $(CORRELATION_DIR)/work
CORRELATION_RESULTS ?= $(RESULTS)
CORRELATION_PLACE_ODB ?= $(CORRELATION_RESULTS)/3_place.odb
CORRELATION_CTS_ODB ?= $(CORRELATION_RESULTS)/4_cts.odb
CORRELATION_GRT_ODB ?= $(CORRELATION_RESULTS)/5_1_grt.odb
# Detailed route's own result, ahead of fill and the ECO stage, which write
# 5_route.odb
CORRELATION_ROUTE_ODB ?= $(CORRELATION_RESULTS)/5_2_route.odb
CORRELATION_FINAL_ODB ?= $(CORRELATION_RESULTS)/6_final.odb
CORRELATION_SDC ?= constraints/h2dp_func.sdc
CORRELATION_CLOCK ?= clk_link
# The routed layers: the platform routes signals from Metal2 to Metal5
CORRELATION_LAYERS ?= Metal2 Metal3 Metal4 Metal5
# The estimate is read at the slow corner, whose set_layer_rc carries 1.12
# times the fitted capacitance, as sign-off's slow SPEF carries 1.12 times
# the nominal extraction (C_UNIT 1.12 PF). The extraction is scaled alike.
CORRELATION_CAP_SCALE ?= 1.12
CORRELATION_RCX_RULES ?= $(PLATFORM_COPY)/rcx_patterns.rules
CORRELATION_CPUS ?= 0-7
CORRELATION_THREADS ?= 8
# Sign-off's SPEFs, when given, replace OpenRCX on the final database: the
# slow one for setup and the fast one for hold, each read into its corner
# ahead of the SDC, as sign-off reads them. SIGNOFF_SPEF_DIR is the
# parasitics folder of a signoff run.
SIGNOFF_SPEF_DIR ?=
SIGNOFF_SPEF_SLOW ?= $(if $(SIGNOFF_SPEF_DIR),$(SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef)
SIGNOFF_SPEF_FAST ?= $(if $(SIGNOFF_SPEF_DIR),$(SIGNOFF_SPEF_DIR)/fast_1p32V_m40C.spef)
SIGNOFF_SPEF = $(SIGNOFF_SPEF_SLOW)
# Another set of set_layer_rc values, sourced after the platform's setRC.tcl
# by every session
LAYER_RC ?=

CORRELATION_STA = PLATFORM_COPY=$(PLATFORM_COPY) SDC=$(CORRELATION_SDC) CLOCK=$(CORRELATION_CLOCK) \
  LAYERS="$(CORRELATION_LAYERS)" RCX_RULES=$(CORRELATION_RCX_RULES) LAYER_RC=$(LAYER_RC) \
  taskset -c $(CORRELATION_CPUS) $(OPENROAD) -no_init -threads $(CORRELATION_THREADS) -exit

CORRELATION_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: layer-rc slack-correlation margin-table test-correlation correlation-force

# Run an OpenROAD session into a log and show its summary lines
# (1: log, 2: environment and script)
define correlation_session
@mkdir -p $(dir $(1))
@echo "$(lastword $(2)) on $(filter ODB=%,$(2)), log $(1)"
@$(2) > $(1) 2>&1; status=$$?; \
  grep -E "^(parasitics:|layer_rc:|$(CORRELATION_CLOCK) |Error)" $(1); \
  if [ $$status -ne 0 ]; then echo "session failed (exit $$status), log $(1)"; fi; exit $$status
endef

# Layer RC
layer-rc:
	$(call correlation_session,$(CORRELATION_WORK)/layer_rc.log,ODB=$(CORRELATION_FINAL_ODB) \
	  OUT=$(CORRELATION_WORK)/layer_rc_measured.csv $(CORRELATION_STA) scripts/layer_rc.tcl)
	$(PYTHON) scripts/layer_rc.py $(CORRELATION_WORK)/layer_rc_measured.csv \
	  --vias $(CORRELATION_WORK)/layer_rc_measured.vias.csv --layers "$(CORRELATION_LAYERS)" \
	  --out $(CORRELATION_DIR)/layer_rc --cap-scale $(CORRELATION_CAP_SCALE) \
	  --label "$(notdir $(CORRELATION_FINAL_ODB)), set_layer_rc of the slow corner from $(or $(LAYER_RC),$(PLATFORM_COPY)/setRC.tcl), OpenRCX $(notdir $(CORRELATION_RCX_RULES)) times $(CORRELATION_CAP_SCALE)"

# Endpoint slacks per stage. Each table is made once per make run, so
# slack-correlation and margin-table can share them.
$(CORRELATION_WORK)/place.csv: correlation-force
	$(call correlation_session,$(basename $@).log,ODB=$(CORRELATION_PLACE_ODB) PARASITICS=placement PROPAGATED=0 \
	  OUT=$@ $(CORRELATION_STA) scripts/slack_correlation.tcl)

$(CORRELATION_WORK)/cts.csv: correlation-force
	$(call correlation_session,$(basename $@).log,ODB=$(CORRELATION_CTS_ODB) PARASITICS=placement PROPAGATED=1 CLOCK_TREE_BUILT=1 \
	  OUT=$@ $(CORRELATION_STA) scripts/slack_correlation.tcl)

# The global-route stage's estimate. CORRELATION_GRT_PARASITICS=placement
# reads the same database with Steiner estimates instead of the global routes.
CORRELATION_GRT_PARASITICS ?= global_routing

$(CORRELATION_WORK)/grt.csv: correlation-force
	$(call correlation_session,$(basename $@).log,ODB=$(CORRELATION_GRT_ODB) PARASITICS=$(CORRELATION_GRT_PARASITICS) PROPAGATED=1 CLOCK_TREE_BUILT=1 \
	  OUT=$@ $(CORRELATION_STA) scripts/slack_correlation.tcl)

$(CORRELATION_WORK)/route.csv: correlation-force
	$(call correlation_session,$(basename $@).log,ODB=$(CORRELATION_ROUTE_ODB) PARASITICS=extract PROPAGATED=1 CLOCK_TREE_BUILT=1 \
	  SPEF_OUT=$(basename $@).spef OUT=$@ $(CORRELATION_STA) scripts/slack_correlation.tcl)

$(CORRELATION_WORK)/signoff.csv: correlation-force
	$(if $(SIGNOFF_SPEF),mkdir -p $(CORRELATION_WORK) && ln -sf $(abspath $(SIGNOFF_SPEF_SLOW)) $(CORRELATION_WORK)/signoff_slow.spef \
	  && ln -sf $(abspath $(SIGNOFF_SPEF_FAST)) $(CORRELATION_WORK)/signoff_fast.spef)
	$(call correlation_session,$(basename $@).log,ODB=$(CORRELATION_FINAL_ODB) \
	  PARASITICS=$(if $(SIGNOFF_SPEF),spef SPEF=$(CORRELATION_WORK)/signoff_%s.spef,extract) PROPAGATED=1 CLOCK_TREE_BUILT=1 \
	  SPEF_OUT=$(basename $@).spef OUT=$@ $(CORRELATION_STA) scripts/slack_correlation.tcl)

SIGNOFF_PARASITICS = $(if $(SIGNOFF_SPEF),SPEF $(notdir $(SIGNOFF_SPEF)),OpenRCX)

slack-correlation: $(CORRELATION_WORK)/grt.csv $(CORRELATION_WORK)/signoff.csv
	$(PYTHON) scripts/slack_correlation.py $^ --count 100 --fraction 0.05 \
	  --out $(CORRELATION_DIR)/slack_correlation \
	  --label "$(notdir $(CORRELATION_GRT_ODB)) $(if $(filter placement,$(CORRELATION_GRT_PARASITICS)),Steiner,global-route) estimate against $(notdir $(CORRELATION_FINAL_ODB)) with $(SIGNOFF_PARASITICS)"

# Clock insertion of each stage from the clock check: the tree stage and the
# final block keep theirs, global and detailed route get one here
CORRELATION_CTS_CLOCK ?= $(BUILD)/cts
CORRELATION_FINAL_CLOCK ?= $(BUILD)/final
CORRELATION_CLOCK_STAGES = cts=$(CORRELATION_CTS_CLOCK) grt=$(CORRELATION_WORK)/clock_grt \
  route=$(CORRELATION_WORK)/clock_route final=$(CORRELATION_FINAL_CLOCK)

$(CORRELATION_WORK)/clock_grt/clock_slow.txt: correlation-force
	mkdir -p $(dir $@)
	-$(MAKE) --no-print-directory check-clock CLOCK_ODB=$(CORRELATION_GRT_ODB) CLOCK_DIR=$(dir $@)

$(CORRELATION_WORK)/clock_route/clock_slow.txt: correlation-force
	mkdir -p $(dir $@)
	-$(MAKE) --no-print-directory check-clock CLOCK_ODB=$(CORRELATION_ROUTE_ODB) CLOCK_DIR=$(dir $@)

margin-table: $(addprefix $(CORRELATION_WORK)/,place.csv cts.csv grt.csv route.csv signoff.csv) \
  $(CORRELATION_WORK)/clock_grt/clock_slow.txt $(CORRELATION_WORK)/clock_route/clock_slow.txt
	$(PYTHON) scripts/margin_table.py \
	  $(foreach stage,$(CORRELATION_CLOCK_STAGES),--insertion $(word 1,$(subst =, ,$(stage)))=$(word 2,$(subst =, ,$(stage)))/clock_slow.txt:$(word 2,$(subst =, ,$(stage)))/clock_fast.txt) \
	  "place=placement estimate, ideal clocks=$(CORRELATION_WORK)/place.csv" \
	  "cts=placement estimate=$(CORRELATION_WORK)/cts.csv" \
	  "grt=global-route estimate=$(CORRELATION_WORK)/grt.csv" \
	  "route=OpenRCX=$(CORRELATION_WORK)/route.csv" \
	  --signoff "sign-off=$(SIGNOFF_PARASITICS) on $(notdir $(CORRELATION_FINAL_ODB))=$(CORRELATION_WORK)/signoff.csv" \
	  --out $(CORRELATION_DIR)/margin_table \
	  --label "$(CORRELATION_CLOCK) from $(CORRELATION_RESULTS)"

# Every correlation script must fail on its bad input from tests/cases
CORRELATION_TESTS ?= $(BUILD)/tests/correlation
test-correlation:
	mkdir -p $(CORRELATION_TESTS)
	! $(PYTHON) scripts/layer_rc.py tests/cases/corr_layer_rc_measured.csv --layers "$(CORRELATION_LAYERS)" \
	  --out $(CORRELATION_TESTS)/layer_rc > $(CORRELATION_TESTS)/layer_rc.txt
	grep -E "^FAIL Metal4 capacitance: estimate 103.8 fF, extracted 82.4 fF" $(CORRELATION_TESTS)/layer_rc.txt
	! $(CORRELATION_MAKE) layer-rc CORRELATION_FINAL_ODB=$(CORRELATION_PLACE_ODB) \
	  CORRELATION_DIR=$(CORRELATION_TESTS) > $(CORRELATION_TESTS)/layer_rc_placed.txt 2>&1
	grep -E "no routed signal wires" $(CORRELATION_TESTS)/layer_rc_placed.txt
	! $(PYTHON) scripts/slack_correlation.py tests/cases/corr_slack_estimated.csv \
	  tests/cases/corr_slack_extracted.csv --out $(CORRELATION_TESTS)/slack_correlation \
	  > $(CORRELATION_TESTS)/slack_correlation.txt
	grep -E "^FAIL u_link/frame_q_reg_3_/D: estimated -0.120 ns, extracted -0.610 ns" $(CORRELATION_TESTS)/slack_correlation.txt
	grep -E "^FAIL u_link/lane_q_reg_7_/D: no clk_link setup path" $(CORRELATION_TESTS)/slack_correlation.txt
	! $(CORRELATION_MAKE) $(CORRELATION_TESTS)/work/grt.csv CORRELATION_GRT_ODB=$(CORRELATION_TESTS)/missing.odb \
	  CORRELATION_WORK=$(CORRELATION_TESTS)/work > $(CORRELATION_TESTS)/slack_missing.txt 2>&1
	grep -E "no database .*missing.odb" $(CORRELATION_TESTS)/slack_missing.txt
	! $(CORRELATION_MAKE) $(CORRELATION_TESTS)/work/place.csv CORRELATION_CLOCK=clk_absent \
	  CORRELATION_WORK=$(CORRELATION_TESTS)/work > $(CORRELATION_TESTS)/slack_clock.txt 2>&1
	grep -E "no clock clk_absent" $(CORRELATION_TESTS)/slack_clock.txt
	! $(CORRELATION_MAKE) $(CORRELATION_TESTS)/work/signoff.csv CORRELATION_FINAL_ODB=$(CORRELATION_PLACE_ODB) \
	  SIGNOFF_SPEF_SLOW=tests/cases/corr_empty.spef SIGNOFF_SPEF_FAST=tests/cases/corr_empty.spef \
	  CORRELATION_WORK=$(CORRELATION_TESTS)/work \
	  > $(CORRELATION_TESTS)/slack_unannotated.txt 2>&1
	grep -E "drivers with loads have no parasitics" $(CORRELATION_TESTS)/slack_unannotated.txt
	! $(PYTHON) scripts/margin_table.py "place=placement=tests/cases/corr_margin_hold_only.csv" \
	  --signoff "sign-off=OpenRCX=tests/cases/corr_slack_extracted.csv" --out $(CORRELATION_TESTS)/margin_table \
	  > $(CORRELATION_TESTS)/margin_table.txt 2>&1
	grep -E "corr_margin_hold_only.csv: no setup endpoints" $(CORRELATION_TESTS)/margin_table.txt
	! $(PYTHON) scripts/margin_table.py "route=OpenRCX=tests/cases/corr_slack_extracted.csv" \
	  --signoff "sign-off=OpenRCX=tests/cases/corr_slack_extracted.csv" --out $(CORRELATION_TESTS)/margin_clock \
	  --insertion cts=tests/cases/corr_clock_no_all.txt:tests/cases/corr_clock_no_all.txt \
	  > $(CORRELATION_TESTS)/margin_clock.txt 2>&1
	grep -E "corr_clock_no_all.txt has no 'all' line for clk_link" $(CORRELATION_TESTS)/margin_clock.txt
	@echo "test-correlation: every correlation script failed on its bad input"

# Fitted wire RC for the platform copy, from the layer RC data of a routed run
LAYER_RC_DATA ?= runs/run04/layer_rc_measured.csv
LAYER_RC_LABEL ?= run 4 (6_final.odb, RTL of 3b188fd), OpenRCX with the platform's rcx_patterns.rules
layer-rc-fit:
	$(PYTHON) scripts/layer_rc_fit.py $(LAYER_RC_DATA) --label "$(LAYER_RC_LABEL)" \
	  --tech-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef --out flow/layer_rc.tcl
