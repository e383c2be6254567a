# vue ECO on the routed top: make top-eco
#
# The ECO reads the routed top of TOP_VARIANT and leaves its own routed top and
# GDS in the flow variant TOP_ECO_VARIANT, as the stage after top-final.

TOP_ECO_VARIANT ?= eco
# TOP_ECO_SWAPS_ONLY=1, the default, ends with the threshold-voltage swaps
# and the cells below, whatever misses remain. With 0 the stage goes on to
# repair and route the changed nets, which has not yet routed to the end on
# a routed top (vue-eco-trial).
TOP_ECO_SWAPS_ONLY ?= 1
export TOP_ECO_SWAPS_ONLY
# TOP_ECO_CELLS=1, the default, mends what the swaps leave of hold at FF and
# of register clock slew with a few cells, and routes only their nets again
# (flow/vue/eco_cells.tcl). A top that the swaps close keeps every wire.
TOP_ECO_CELLS ?= 1
export TOP_ECO_CELLS
# More than one round of cells has not yet routed to the end.
TOP_ECO_CELL_ROUNDS ?= 1
export TOP_ECO_CELL_ROUNDS
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/vue/$(TOP_ECO_VARIANT)
TOP_ECO_REPORTS = $(TOP_WORK)/reports/asap7/vue/$(TOP_ECO_VARIANT)
TOP_ECO_BANK_GDS ?= $(TOP_ROOT)/build/vue_bank/results/asap7/vue_bank/base/6_final.gds
TOP_ECO_INPUTS = flow/vue/eco.tcl flow/vue/eco_cells.tcl flow/vue/fastroute.tcl flow/lib/vt_hold.tcl flow/vue/shift_paths.tcl flow/vue/global_route.tcl flow/vue/row_balance.tcl flow/vue/port_nets.tcl flow/vue_eco.mk $(abspath $(TOP_ECO_BANK_GDS))

TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) \
  ADDITIONAL_GDS=$(abspath $(TOP_ECO_BANK_GDS)) TOP_ECO_SOURCE=$(TOP_RESULTS)

# The ORFS finish steps take the repaired and routed top as their 6_1_fill
# and make the final database, netlist and GDS from it.
define top_eco_stage
.PHONY: top-eco
top-eco: top-final
	@for file in $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/top-final.sha256 $(abspath $(TOP_ECO_BANK_GDS)); do \
	  [ -s $$$$file ] || { echo "top-eco: no $$$$file"; exit 1; }; \
	done
	@mkdir -p $(TOP_ECO_RESULTS)
	@{ echo "tools: $(TOP_TOOLS)"; echo "swaps only: $(TOP_ECO_SWAPS_ONLY)"; echo "cells: $(TOP_ECO_CELLS) $(TOP_ECO_CELL_ROUNDS)"; \
	   cat $(TOP_RESULTS)/top-final.sha256; \
	   cd $(TOP_ROOT) && sha256sum $(patsubst $(TOP_ROOT)/%,%,$(TOP_ECO_INPUTS)); \
	 } > $(TOP_ECO_RESULTS)/top-eco.sha256.new
	@cd $(TOP_ECO_RESULTS) && \
	if [ -f 6_final.gds ] && cmp -s top-eco.sha256.new top-eco.sha256; then \
	  touch 6_* && rm top-eco.sha256.new && \
	  echo "top-eco: inputs unchanged, results kept"; \
	else \
	  rm -f top-eco.sha256 && \
	  $(TOP_ECO_ORFS) clean_finish && \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/vue/eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	  $(TOP_ECO_ORFS) do-6_report do-gds && \
	  cp 6_1_fill.sdc 6_final.sdc && \
	  mv top-eco.sha256.new top-eco.sha256; \
	fi
	@echo "Summary $(TOP_ECO_REPORTS)/6_eco_summary.rpt"
endef
$(eval $(top_eco_stage))
