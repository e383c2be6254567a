# vue on OpenROAD-flow-scripts: make top-synth, top-floorplan, top-place ...
#
# The bank is a macro here, read from its routed abstract (TOP_BANK_VIEWS).
# Each stage keeps the content hashes of its inputs beside its results. When
# they match, the results only get fresh dates, so that a new checkout does not
# rebuild them; when they differ, the stage and every later one are redone.

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
TOP_VARIANT ?= base
TOP_BANK_VIEWS ?= $(TOP_ROOT)/build/vue_bank/views

TOP_WORK = $(TOP_ROOT)/build/vue
TOP_RESULTS = $(TOP_WORK)/results/asap7/vue/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/vue/$(TOP_VARIANT)
TOP_CONFIG = $(TOP_ROOT)/flow/vue/config.mk

# The platform sets its own list, so ours goes on the command line. DFFHQx4 has
# no scan twin, and ICG and SDF cells enter only by the RTL and the scan swap.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TOP_BANK_VIEWS=$(abspath $(TOP_BANK_VIEWS)) \
  $(if $(TOP_RTL_DIR),TOP_RTL_DIR=$(abspath $(TOP_RTL_DIR)))

# Stage inputs
TOP_BANK_FILES = $(addprefix $(abspath $(TOP_BANK_VIEWS))/,vue_bank.lef vue_bank_slow.lib vue_bank_fast.lib vue_bank_slow.arrival vue_bank_fast.arrival)
TOP_RTL_FILES = $(shell $(TOP_ORFS) print-VERILOG_FILES 2>/dev/null | sed -n 's/^VERILOG_FILES: //p')
TOP_SYNTH_INPUTS = $(TOP_RTL_FILES) $(TOP_BANK_FILES) constraints/vue/func.sdc flow/vue/config.mk
TOP_FLOORPLAN_INPUTS = $(sort $(wildcard $(TOP_ROOT)/flow/lib/*.tcl)) flow/vue/floorplan.tcl flow/vue/scan.tcl flow/vue/pdn.tcl flow/vue/wire_rc.tcl flow/vue/fastroute.tcl
TOP_PLACE_INPUTS = flow/vue/regions.tcl
TOP_CTS_INPUTS = flow/vue/port_registers.tcl flow/vue/gate_wires.tcl flow/vue/clock_sinks.tcl flow/vue/shift_paths.tcl flow/vue/port_nets.tcl flow/vue/pre_cts.tcl flow/vue/gate_balance.tcl flow/vue/skew_trim.tcl flow/vue/bank_clocks.tcl flow/vue/cts.tcl
TOP_ROUTE_INPUTS = flow/vue/route.mk flow/vue/global_route.tcl flow/vue/row_balance.tcl flow/vue/port_nets.tcl
TOP_FINAL_INPUTS = constraints/vue/shift.sdc

TOP_TOOLS = $$$$(yosys -V | head -1); $$$$(openroad -version 2>/dev/null | head -1); dont_use $(TOP_DONT_USE)

# The bank's views come from its own flow. A missing view stops the flow
# here, before ORFS reads an empty path.
.PHONY: top-views
top-views: $(if $(filter $(TOP_ROOT)/build/vue_bank/views,$(abspath $(TOP_BANK_VIEWS))),bank-views)
	@for view in $(TOP_BANK_FILES); do \
	  [ -s $$view ] || { echo "top-views: no bank view $$view (set TOP_BANK_VIEWS)"; exit 1; }; \
	done

# $(1) stage, $(2) stage before it, $(3) its inputs, $(4) ORFS target,
# $(5) ORFS clean target, $(6) results to refresh, $(7) result that must exist.
# Inputs are hashed by their paths inside the checkout, so that a checkout
# elsewhere finds the same hashes.
define top_stage
.PHONY: top-$(1)
top-$(1): $(if $(2),top-$(2),top-views)
	@mkdir -p $(TOP_RESULTS)
	@{ echo "tools: $(TOP_TOOLS)"; \
	   $(if $(2),cat $(TOP_RESULTS)/top-$(2).sha256;) \
	   cd $(TOP_ROOT) && $$(if $$(strip $(3)),sha256sum $$(patsubst $(TOP_ROOT)/%,%,$(3));) true; \
	 } > $(TOP_RESULTS)/top-$(1).sha256.new
	@cd $(TOP_RESULTS) && \
	if [ -f $(7) ] && cmp -s top-$(1).sha256.new top-$(1).sha256; then \
	  touch $$$$(ls -d $(6) 2>/dev/null) && rm top-$(1).sha256.new && \
	  echo "top-$(1): inputs unchanged, results kept"; \
	else \
	  rm -f top-$(1).sha256 && \
	  $(TOP_ORFS) $(5) && $(TOP_ORFS) $(4) && \
	  mv top-$(1).sha256.new top-$(1).sha256; \
	fi
endef

$(eval $(call top_stage,synth,,$$(TOP_SYNTH_INPUTS),synth,clean_synth,1_* clock_period.txt mem*.json,1_synth.odb))
$(eval $(call top_stage,floorplan,synth,$$(TOP_FLOORPLAN_INPUTS),floorplan,clean_floorplan,2_*,2_floorplan.odb))
$(eval $(call top_stage,place,floorplan,$$(TOP_PLACE_INPUTS),place,clean_place,3_*,3_place.odb))
$(eval $(call top_stage,cts,place,$$(TOP_CTS_INPUTS),cts,clean_cts,4_*,4_cts.odb))
$(eval $(call top_stage,route,cts,$$(TOP_ROUTE_INPUTS),route,clean_route,5_*,5_route.odb))
$(eval $(call top_stage,final,route,$$(TOP_FINAL_INPUTS),finish,clean_finish,6_*,6_final.odb))

# Summary and picture of the routed top
.PHONY: top-final-report
top-final-report: top-final
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/lib/stage_report.tcl \
	  REPORT_STAGE=6_final RUN_LOG_NAME_STEM=6_final_summary
	@echo "Summary $(TOP_REPORTS)/6_final_summary.rpt, picture $(TOP_REPORTS)/6_final.png"

# Floorplan targets of the placed top
.PHONY: top-place-report
top-place-report: top-place
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/lib/stage_report.tcl \
	  REPORT_STAGE=3_place RUN_LOG_NAME_STEM=3_place_summary
	@echo "Summary $(TOP_REPORTS)/3_place_summary.rpt, picture $(TOP_REPORTS)/3_place.png"

.PHONY: top-check-floorplan
top-check-floorplan: top-place
	TOP_ODB=$(TOP_RESULTS)/3_place.odb \
	TOP_MAX_ROUTING_LAYER=$$($(TOP_ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p') \
	openroad -no_init -exit -threads $(NUM_CORES) $(TOP_ROOT)/scripts/check_top_floorplan.tcl

# Bump feed points for the sign-off configuration
# The file is committed, since the early sign-off in CI reads it before any
# floorplan exists. It follows only from the die and the bump plan.
.PHONY: top-power-sources
top-power-sources: top-floorplan
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb \
	TOP_BUMP_PITCH=$$($(TOP_ORFS) print-TOP_BUMP_PITCH | sed -n 's/^TOP_BUMP_PITCH: //p') \
	TOP_BUMP_PAD=$$($(TOP_ORFS) print-TOP_BUMP_PAD | sed -n 's/^TOP_BUMP_PAD: //p') \
	TOP_SOURCES=$(TOP_ROOT)/signoff/vue.power.toml \
	openroad -no_init -exit $(TOP_ROOT)/scripts/top_power_sources.tcl

# Hold-repair census of the top (flow/lib/hold_census.tcl), as for the bank:
# TOP_CENSUS_STAGE=4_1_cts for the tree stage, 6_final with its extraction
# for a routed top (TOP_CENSUS_VARIANT=eco for the top after its ECO). The
# flow's view adds its shift-path file to the SDC; the FF views read the
# committed functional SDC as it stands and with scan_en free.
TOP_CENSUS_STAGE ?= 4_1_cts
TOP_CENSUS_VARIANT ?= $(TOP_VARIANT)
TOP_CENSUS_DIR = $(TOP_WORK)/census/$(TOP_CENSUS_VARIANT)/$(TOP_CENSUS_STAGE)
TOP_CENSUS_RESULTS = $(TOP_WORK)/results/asap7/vue/$(TOP_CENSUS_VARIANT)
TOP_CENSUS_RUN = $(TOP_ORFS) FLOW_VARIANT=$(TOP_CENSUS_VARIANT) run RUN_SCRIPT=$(TOP_ROOT)/flow/lib/hold_census.tcl \
  CENSUS_DB=$(TOP_CENSUS_RESULTS)/$(TOP_CENSUS_STAGE).odb \
  $(if $(filter 6_final,$(TOP_CENSUS_STAGE)),CENSUS_SPEF=$(TOP_CENSUS_RESULTS)/6_final.spef)
TOP_CENSUS_FLOW_SDC = $(TOP_ROOT)/constraints/vue/func.sdc $(TOP_ROOT)/flow/vue/shift_paths.tcl

TOP_CENSUS_BEFORE = $(TOP_CENSUS_RUN) CORNERS='slow fast' CENSUS_TEST_FREE=1 CENSUS_REMOVE_HOLD=1 CENSUS_CONSTRAINTS='$(TOP_CENSUS_FLOW_SDC)' \
    CENSUS_PINS=$(TOP_CENSUS_DIR)/pins.txt CENSUS_OUT=$(TOP_CENSUS_DIR)/before.tsv \
    RUN_LOG_NAME_STEM=census_$(TOP_CENSUS_STAGE)_before

.PHONY: top-hold-census
top-hold-census:
	@mkdir -p $(TOP_CENSUS_DIR)
	$(TOP_CENSUS_RUN) CORNERS='slow fast' CENSUS_TEST_FREE=1 CENSUS_CONSTRAINTS='$(TOP_CENSUS_FLOW_SDC)' \
	  CENSUS_OUT=$(TOP_CENSUS_DIR)/flow.tsv RUN_LOG_NAME_STEM=census_$(TOP_CENSUS_STAGE)_flow
	cut -f5 $(TOP_CENSUS_DIR)/flow.tsv.chains | tail -n +2 | tr , '\n' | sort -u > $(TOP_CENSUS_DIR)/pins.txt
	$(if $(filter 6_final,$(TOP_CENSUS_STAGE)),@echo "top-hold-census: no view before repair of a routed top",$(TOP_CENSUS_BEFORE))
	for free in 0 1; do \
	  $(TOP_CENSUS_RUN) CORNERS=fast CENSUS_TEST_FREE=$$free \
	    CENSUS_CONSTRAINTS=$(TOP_ROOT)/constraints/vue/func.sdc CENSUS_PINS=$(TOP_CENSUS_DIR)/pins.txt \
	    CENSUS_REPORT_PINS="$(CENSUS_REPORT_PINS)" \
	    CENSUS_OUT=$(TOP_CENSUS_DIR)/ff-$$free.tsv RUN_LOG_NAME_STEM=census_$(TOP_CENSUS_STAGE)_ff$$free || exit 1; \
	done
	python3 $(TOP_ROOT)/scripts/hold_census.py --level top --chains $(TOP_CENSUS_DIR)/flow.tsv.chains \
	  --after $(TOP_CENSUS_DIR)/flow.tsv $(if $(filter 6_final,$(TOP_CENSUS_STAGE)),,--view before=$(TOP_CENSUS_DIR)/before.tsv) --view after=$(TOP_CENSUS_DIR)/flow.tsv \
	  --view func-FF=$(TOP_CENSUS_DIR)/ff-0.tsv --view test-free-FF=$(TOP_CENSUS_DIR)/ff-1.tsv \
	  --out $(TOP_CENSUS_DIR)/chains.tsv | tee $(TOP_CENSUS_DIR)/summary.txt

# Tree-stage trials of the top: the flow's tree stage again in a variant of
# its own (TRIAL=name) on a copy of the placed top, with TRIAL_SETTINGS on
# the ORFS command line, then the census. It checks no stage itself, so that
# trials can run side by side.
TOP_TRIAL_RESULTS = $(TOP_WORK)/results/asap7/vue/trial-$(TRIAL)
.PHONY: top-hold-trial
top-hold-trial:
	@[ -s $(TOP_RESULTS)/3_place.odb ] || { echo "top-hold-trial: no placed top (make top-place)"; exit 1; }
	rm -rf $(TOP_TRIAL_RESULTS) $(TOP_WORK)/logs/asap7/vue/trial-$(TRIAL) $(TOP_WORK)/reports/asap7/vue/trial-$(TRIAL)
	mkdir -p $(TOP_TRIAL_RESULTS)
	cd $(TOP_RESULTS) && cp -p 1_* 2_* 3_* clock_period.txt mem*.json $(TOP_TRIAL_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=trial-$(TRIAL) $(TRIAL_SETTINGS) cts
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-hold-census TOP_CENSUS_VARIANT=trial-$(TRIAL)

# Clock arrival at the update and drain ports' capture registers
# (scripts/port_clock_branch.tcl): TOP_BRANCH_STAGE=4_1_cts for the tree
# stage on the placement's estimate, 6_final with its extraction for a routed
# top (TOP_BRANCH_VARIANT=eco after the ECO). One session a corner.
TOP_BRANCH_STAGE ?= 4_1_cts
TOP_BRANCH_VARIANT ?= $(TOP_VARIANT)
TOP_BRANCH_RESULTS = $(TOP_WORK)/results/asap7/vue/$(TOP_BRANCH_VARIANT)
TOP_BRANCH_DIR = $(TOP_WORK)/port-clock/$(TOP_BRANCH_VARIANT)/$(TOP_BRANCH_STAGE)
.PHONY: top-port-clock
top-port-clock:
	@mkdir -p $(TOP_BRANCH_DIR)
	for corner in slow fast; do \
	  $(TOP_ORFS) FLOW_VARIANT=$(TOP_BRANCH_VARIANT) run RUN_SCRIPT=$(TOP_ROOT)/scripts/port_clock_branch.tcl CORNERS=$$corner \
	    BRANCH_DB=$(TOP_BRANCH_RESULTS)/$(TOP_BRANCH_STAGE).odb BRANCH_SDC=$(TOP_ROOT)/constraints/vue/func.sdc \
	    $(if $(filter 6_final,$(TOP_BRANCH_STAGE)),BRANCH_SPEF=$(TOP_BRANCH_RESULTS)/6_final.spef) \
	    BRANCH_OUT=$(TOP_BRANCH_DIR)/$$corner.tsv RUN_LOG_NAME_STEM=port_clock_$(TOP_BRANCH_STAGE)_$$corner \
	    > $(TOP_BRANCH_DIR)/$$corner.log 2>&1 || { tail -20 $(TOP_BRANCH_DIR)/$$corner.log; exit 1; }; \
	  grep -E '^(class|clock path|input hold|  )|FLW-0990' $(TOP_BRANCH_DIR)/$$corner.log; \
	done
