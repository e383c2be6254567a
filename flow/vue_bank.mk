# vue_bank implementation with OpenROAD-flow-scripts

BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BANK_VARIANT ?= base

BANK_WORK = $(BANK_ROOT)/build/vue_bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/vue_bank/$(BANK_VARIANT)
BANK_REPORTS = $(BANK_WORK)/reports/asap7/vue_bank/$(BANK_VARIANT)
BANK_LOGS = $(BANK_WORK)/logs/asap7/vue_bank/$(BANK_VARIANT)
BANK_CONFIG = $(BANK_ROOT)/flow/vue_bank/config.mk

# The platform sets its own list, so ours goes on the command line. DFFHQx4 has
# no scan twin, and ICG and SDF cells enter only by the RTL and the scan swap.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

BANK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_WORK) FLOW_VARIANT=$(BANK_VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(BANK_DONT_USE)' \
  $(if $(BANK_RTL_DIR),BANK_RTL_DIR=$(abspath $(BANK_RTL_DIR)))

# Stage inputs
BANK_RTL_FILES = $(patsubst $(BANK_ROOT)/%,%,$(shell $(BANK_ORFS) print-VERILOG_FILES 2>/dev/null | sed -n 's/^VERILOG_FILES: //p'))
BANK_SYNTH_INPUTS = $(BANK_RTL_FILES) constraints/vue_bank/func.sdc flow/vue_bank/config.mk
BANK_FLOORPLAN_INPUTS = flow/vue_bank/outline.tcl flow/lib/scan_flops.tcl flow/lib/wire_rc.tcl flow/vue_bank/floorplan.tcl flow/vue_bank/pdn.tcl
BANK_PLACE_INPUTS = flow/lib/scan_chains.tcl flow/vue_bank/place.tcl
BANK_CTS_INPUTS = flow/vue_bank/pre_cts.tcl flow/vue_bank/cts.tcl flow/lib/hold_cells.tcl flow/lib/scan_leaves.tcl
BANK_ROUTE_INPUTS = flow/vue_bank/global_route.tcl
BANK_FINAL_INPUTS = flow/vue_bank/final.tcl flow/lib/vt_hold.tcl

BANK_TOOLS = $$(yosys -V | head -1); $$(openroad -version 2>/dev/null | head -1); dont_use $(BANK_DONT_USE)

# Stages
# Each stage keeps the content hashes of its inputs, with those of the stage
# before it, beside its results. A checkout is laid anew with new dates, so
# when the hashes match the results only get fresh dates, and ORFS takes them
# as up to date. When they differ, the stage is cleaned and run again, and so
# is every later one.
# $(1) stage, $(2) stage before it, $(3) its inputs, $(4) ORFS target,
# $(5) ORFS clean target, $(6) results to refresh, $(7) result that must exist
define bank_stage
.PHONY: bank-$(1)
bank-$(1): $(if $(2),bank-$(2))
	@mkdir -p $(BANK_RESULTS)
	@{ echo "tools: $$(BANK_TOOLS)"; \
	   $(if $(2),cat $(BANK_RESULTS)/bank-$(2).sha256;) \
	   cd $(BANK_ROOT) && $$(if $$(strip $(3)),sha256sum $(3);) true; \
	 } > $(BANK_RESULTS)/bank-$(1).sha256.new
	@cd $(BANK_RESULTS) && \
	if [ -f $(7) ] && cmp -s bank-$(1).sha256.new bank-$(1).sha256; then \
	  touch $$$$(ls -d $(6) 2>/dev/null) && rm bank-$(1).sha256.new && \
	  echo "bank-$(1): inputs unchanged, results kept"; \
	else \
	  rm -f bank-$(1).sha256 && \
	  $(BANK_ORFS) $(5) && $(BANK_ORFS) $(4) && \
	  mv bank-$(1).sha256.new bank-$(1).sha256; \
	fi
endef

$(eval $(call bank_stage,synth,,$$(BANK_SYNTH_INPUTS),synth,clean_synth,1_* clock_period.txt mem*.json,1_synth.odb))
$(eval $(call bank_stage,floorplan,synth,$$(BANK_FLOORPLAN_INPUTS),floorplan,clean_floorplan,2_*,2_floorplan.odb))
$(eval $(call bank_stage,place,floorplan,$$(BANK_PLACE_INPUTS),place,clean_place,3_*,3_place.odb))
$(eval $(call bank_stage,cts,place,$$(BANK_CTS_INPUTS),cts,clean_cts,4_*,4_cts.odb))
$(eval $(call bank_stage,route,cts,$$(BANK_ROUTE_INPUTS),route,clean_route,5_*,5_route.odb))
$(eval $(call bank_stage,final,route,$$(BANK_FINAL_INPUTS),finish,clean_finish,6_*,6_final.odb))

# Reports
.PHONY: bank-synth-report bank-place-report
bank-synth-report: bank-synth
	$(BANK_ORFS) run RUN_SCRIPT=$(BANK_ROOT)/flow/lib/stage_report.tcl \
	  REPORT_STAGE=1_synth RUN_LOG_NAME_STEM=1_synth_summary
	@echo "Summary $(BANK_REPORTS)/1_synth_summary.rpt"

bank-place-report: bank-place
	QT_QPA_PLATFORM=offscreen $(BANK_ORFS) run RUN_SCRIPT=$(BANK_ROOT)/flow/lib/stage_report.tcl \
	  REPORT_STAGE=3_place RUN_LOG_NAME_STEM=3_place_summary
	@echo "Summary $(BANK_REPORTS)/3_place_summary.rpt, picture $(BANK_REPORTS)/3_place.png"

# Floorplan and scan targets
BANK_CHECK = BANK_FLOORPLAN_DB=$(BANK_RESULTS)/2_floorplan.odb \
  openroad -no_splash -exit -threads 1 $(BANK_ROOT)/scripts/check_bank_floorplan.tcl

.PHONY: bank-check-floorplan bank-check-floorplan-faults
bank-check-floorplan: bank-place
	BANK_PLACED_DB=$(BANK_RESULTS)/3_place.odb $(BANK_CHECK)

# A copy with a turned SRAM, a pin off the east edge, a plain flop, a die off
# the grid and too few scan chains must fail on each of these items.
bank-check-floorplan-faults: bank-place
	mkdir -p $(BANK_WORK)/check $(BANK_REPORTS)
	BANK_PLACED_DB=$(BANK_RESULTS)/3_place.odb BANK_FAULTY_DB=$(BANK_WORK)/check/faulty_place.odb \
	  openroad -no_splash -exit -threads 1 $(BANK_ROOT)/tests/cases/bank_floorplan_faults.tcl
	! BANK_PLACED_DB=$(BANK_WORK)/check/faulty_place.odb \
	  BANK_PACKAGE=$(BANK_ROOT)/tests/cases/bank_pkg_two_chains.sv \
	  $(BANK_CHECK) > $(BANK_REPORTS)/check_bank_floorplan_faults.log
	cd $(BANK_REPORTS) && for miss in "sram orientation" "pins on the east edge" "scan flops" \
	  "outline" "scan chain length" "scan ports"; do grep -q "^FAIL $$miss:" check_bank_floorplan_faults.log || \
	  { echo "check_bank_floorplan passed $$miss on the faulty copy"; exit 1; }; done
	@echo "check_bank_floorplan failed the faulty copy as it should"

# Abstract views for the top
# generate_abstract writes the LEF that the views start from. Its own Liberty
# comes from the flow's SDC, with the clock driver, and from both corners in
# one session, which gives the fast view slow delays, so it is removed. Each
# corner's view is written in a session of its own.
BANK_VIEWS = $(BANK_WORK)/views
# The views come from the routed bank. BANK_VIEW_SOURCE=3_place gives views
# from the placed bank, which serve the top's synthesis in CI.
BANK_VIEW_SOURCE ?= 6_final
BANK_VIEW_RUN = $(BANK_ORFS) run ABSTRACT_SOURCE=$(BANK_VIEW_SOURCE) BANK_VIEWS=$(BANK_VIEWS)

.PHONY: bank-views
bank-views: $(if $(filter 6_final,$(BANK_VIEW_SOURCE)),bank-final,bank-place)
	@mkdir -p $(BANK_VIEWS)
	@cd $(BANK_ROOT) && sha256sum $(patsubst $(BANK_ROOT)/%,%,$(BANK_RESULTS))/$(BANK_VIEW_SOURCE).odb \
	  flow/vue_bank/abstract.tcl flow/vue_bank/views.tcl constraints/vue_bank/func.sdc > $(BANK_VIEWS)/views.sha256.new
	@if [ -s $(BANK_VIEWS)/vue_bank_fast.lib ] && cmp -s $(BANK_VIEWS)/views.sha256.new $(BANK_VIEWS)/views.sha256; then \
	  rm $(BANK_VIEWS)/views.sha256.new; echo "bank-views: source unchanged, views kept"; \
	else \
	  rm -f $(BANK_VIEWS)/views.sha256 && \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bank-views-run && \
	  mv $(BANK_VIEWS)/views.sha256.new $(BANK_VIEWS)/views.sha256; \
	fi
	@echo "Views in $(BANK_VIEWS): vue_bank.lef vue_bank_slow.lib vue_bank_typical.lib vue_bank_fast.lib"

# Views after the clock tree, from which the top is built while the bank is
# routed. Sign-off and flat timing read the routed bank's views.
.PHONY: bank-views-cts
bank-views-cts: bank-cts
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bank-views-run \
	  BANK_VIEW_SOURCE=4_cts BANK_VIEWS=$(BANK_WORK)/views_cts

.PHONY: bank-views-run
bank-views-run:
	$(BANK_ORFS) do-generate_abstract ABSTRACT_SOURCE=$(BANK_VIEW_SOURCE)
	rm -f $(BANK_RESULTS)/vue_bank_*.lib
	$(BANK_VIEW_RUN) RUN_SCRIPT=$(BANK_ROOT)/flow/vue_bank/abstract.tcl RUN_LOG_NAME_STEM=views_lef
	for corner in slow typical fast; do \
	  $(BANK_VIEW_RUN) RUN_SCRIPT=$(BANK_ROOT)/flow/vue_bank/views.tcl CORNERS=$$corner \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# Placed database for CI
# Constraints as read, macro placement and supply pins. Only the functional
# mode is read here. In shift mode OpenSTA passes no edge through a clock gate
# whose SE is held at 1, so every register behind a gate would read as
# unclocked, and the early sign-off, which times them, judges that mode.
BANK_CHECK_PLACED = $(BANK_ORFS) run RUN_SCRIPT=$(BANK_ROOT)/flow/vue_bank/check_placed.tcl CORNERS=slow

.PHONY: bank-check-placed bank-check-placed-faults
bank-check-placed: bank-place
	$(BANK_CHECK_PLACED) RUN_LOG_NAME_STEM=check_placed

# A copy with an unclocked flop, overlapping SRAMs, a cell off its site, an
# open supply pin and a stray supply shape, read with an SDC that names a
# missing port, must fail on each of these items.
bank-check-placed-faults: bank-place
	mkdir -p $(BANK_WORK)/check
	BANK_PLACED_DB=$(BANK_RESULTS)/3_place.odb BANK_FAULTY_DB=$(BANK_WORK)/check/faulty_placed.odb \
	  openroad -no_splash -exit -threads 1 $(BANK_ROOT)/tests/cases/bank_placed_faults.tcl
	! $(BANK_CHECK_PLACED) BANK_PLACED_DB=$(BANK_WORK)/check/faulty_placed.odb \
	  BANK_SDC=$(BANK_ROOT)/tests/cases/bank_unmatched.sdc RUN_LOG_NAME_STEM=check_placed_faults
	cd $(BANK_LOGS) && for miss in "sdc objects" "constrained" "macros" "cell placement" \
	  "supply pins" "grid VDD"; do grep -q "^FAIL $$miss:" check_placed_faults.log || \
	  { echo "check_placed passed $$miss on the faulty copy"; exit 1; }; done
	@echo "check_placed failed the faulty copy as it should"

# The scan walk's source check (FLW-946) on a placed copy whose chain tail
# shares a buffer with logic: the flow's walk must pass it, and a walk that
# moves the shared buffer to the new last flop must stop.
SCAN_WALK_CASE = openroad -no_splash -exit -threads 1 $(BANK_ROOT)/tests/cases/scan_walk_shared_tail.tcl

.PHONY: bank-scan-walk-faults
bank-scan-walk-faults: bank-place
	mkdir -p $(BANK_WORK)/check
	SCAN_WALK_DB=$(BANK_RESULTS)/3_place.odb SCAN_WALK_RULE=flow $(SCAN_WALK_CASE) > $(BANK_WORK)/check/scan_walk_flow.log 2>&1
	grep -q "^walk: passed" $(BANK_WORK)/check/scan_walk_flow.log || \
	  { tail -5 $(BANK_WORK)/check/scan_walk_flow.log; echo "the flow's scan walk did not pass the shared tail"; exit 1; }
	SCAN_WALK_DB=$(BANK_RESULTS)/3_place.odb SCAN_WALK_RULE=faulty $(SCAN_WALK_CASE) > $(BANK_WORK)/check/scan_walk_faulty.log 2>&1
	grep -q "^walk: stopped: FLW-0946" $(BANK_WORK)/check/scan_walk_faulty.log || \
	  { tail -5 $(BANK_WORK)/check/scan_walk_faulty.log; echo "FLW-946 passed a walk that moved the shared buffer"; exit 1; }
	@grep -h "FLW-0946\|^Chain" $(BANK_WORK)/check/scan_walk_faulty.log
	@echo "the scan walk's source check stopped the faulty walk as it should"

# Early sign-off
SIGNOFF ?= signoff

.PHONY: bank-signoff-early
bank-signoff-early: bank-place
	cd $(BANK_ROOT) && $(SIGNOFF) run signoff/vue_bank.toml --early $(BANK_RESULTS)/3_place.odb --out build/signoff-early/vue_bank

# CI
.PHONY: ci-bank
ci-bank: bank-check-floorplan bank-check-floorplan-faults bank-check-placed bank-check-placed-faults \
  bank-scan-walk-faults bank-signoff-early

# Hold-repair census and tree-stage trials
# bank-hold-census times every pin that a chain of hold cells drives in the
# tree stage's database (CENSUS_STAGE=4_1_cts) or the routed one (6_final,
# with its extraction): in the flow's own view (both corners, scan_en free),
# in the same view with the hold cells removed (the database before hold
# repair), and at FF alone with the committed functional SDC, as it stands
# and with scan_en free. (In the shift mode's SDC OpenSTA clocks no register
# behind a clock gate, whose enable scan_en then holds, so the scan hops are
# timed with scan_en free: hold uncertainty, derates and the scan inputs'
# earliest arrival are the same in both modes.) The census
# folder gets one table for each view and a summary by class.
# bank-hold-trial runs the flow's tree stage again in a variant of its own
# (TRIAL=name) on a copy of the placed bank, with TRIAL_SETTINGS on the ORFS
# command line.
CENSUS_STAGE ?= 4_1_cts
CENSUS_VARIANT ?= $(BANK_VARIANT)
CENSUS_DIR = $(BANK_WORK)/census/$(CENSUS_VARIANT)/$(CENSUS_STAGE)
CENSUS_RESULTS = $(BANK_WORK)/results/asap7/vue_bank/$(CENSUS_VARIANT)
CENSUS_SPEF_ARG = $(if $(filter 6_final,$(CENSUS_STAGE)),CENSUS_SPEF=$(CENSUS_RESULTS)/6_final.spef)
BANK_CENSUS_RUN = $(BANK_ORFS) FLOW_VARIANT=$(CENSUS_VARIANT) run RUN_SCRIPT=$(BANK_ROOT)/flow/lib/hold_census.tcl \
  CENSUS_DB=$(CENSUS_RESULTS)/$(CENSUS_STAGE).odb $(CENSUS_SPEF_ARG)

BANK_CENSUS_BEFORE = $(BANK_CENSUS_RUN) CORNERS='slow fast' CENSUS_TEST_FREE=1 CENSUS_REMOVE_HOLD=1 \
    CENSUS_CONSTRAINTS=$(BANK_ROOT)/constraints/vue_bank/func.sdc CENSUS_PINS=$(CENSUS_DIR)/pins.txt \
    CENSUS_OUT=$(CENSUS_DIR)/before.tsv RUN_LOG_NAME_STEM=census_$(CENSUS_STAGE)_before

.PHONY: bank-hold-census bank-hold-trial
bank-hold-census:
	@mkdir -p $(CENSUS_DIR)
	$(BANK_CENSUS_RUN) CORNERS='slow fast' CENSUS_TEST_FREE=1 \
	  CENSUS_CONSTRAINTS=$(BANK_ROOT)/constraints/vue_bank/func.sdc \
	  CENSUS_OUT=$(CENSUS_DIR)/flow.tsv RUN_LOG_NAME_STEM=census_$(CENSUS_STAGE)_flow
	cut -f5 $(CENSUS_DIR)/flow.tsv.chains | tail -n +2 | tr , '\n' | sort -u > $(CENSUS_DIR)/pins.txt
	$(if $(filter 6_final,$(CENSUS_STAGE)),@echo "bank-hold-census: no view before repair of a routed bank",$(BANK_CENSUS_BEFORE))
	for free in 0 1; do \
	  $(BANK_CENSUS_RUN) CORNERS=fast CENSUS_TEST_FREE=$$free \
	    CENSUS_CONSTRAINTS=$(BANK_ROOT)/constraints/vue_bank/func.sdc CENSUS_PINS=$(CENSUS_DIR)/pins.txt \
	    CENSUS_REPORT_PINS="$(CENSUS_REPORT_PINS)" \
	    CENSUS_OUT=$(CENSUS_DIR)/ff-$$free.tsv RUN_LOG_NAME_STEM=census_$(CENSUS_STAGE)_ff$$free || exit 1; \
	done
	python3 $(BANK_ROOT)/scripts/hold_census.py --level bank --chains $(CENSUS_DIR)/flow.tsv.chains \
	  --after $(CENSUS_DIR)/flow.tsv $(if $(filter 6_final,$(CENSUS_STAGE)),,--view before=$(CENSUS_DIR)/before.tsv) --view after=$(CENSUS_DIR)/flow.tsv \
	  --view func-FF=$(CENSUS_DIR)/ff-0.tsv --view test-free-FF=$(CENSUS_DIR)/ff-1.tsv \
	  --out $(CENSUS_DIR)/chains.tsv | tee $(CENSUS_DIR)/summary.txt

TRIAL ?= t0
TRIAL_SETTINGS ?=
TRIAL_RESULTS = $(BANK_WORK)/results/asap7/vue_bank/trial-$(TRIAL)
# It reads the placed bank as it stands and checks no stage itself, so that
# trials can run side by side.
bank-hold-trial:
	@[ -s $(BANK_RESULTS)/3_place.odb ] || { echo "bank-hold-trial: no placed bank (make bank-place)"; exit 1; }
	rm -rf $(TRIAL_RESULTS) $(BANK_WORK)/logs/asap7/vue_bank/trial-$(TRIAL) $(BANK_WORK)/reports/asap7/vue_bank/trial-$(TRIAL)
	mkdir -p $(TRIAL_RESULTS)
	cd $(BANK_RESULTS) && cp -p 1_* 2_* 3_* clock_period.txt mem*.json $(TRIAL_RESULTS)/
	$(BANK_ORFS) FLOW_VARIANT=trial-$(TRIAL) $(TRIAL_SETTINGS) cts
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bank-hold-census CENSUS_VARIANT=trial-$(TRIAL)
