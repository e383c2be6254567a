# Flat timing of vue with its eight banks: make flat-timing, flat-timing-faults

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLAT_WORK = $(FLAT_ROOT)/build/flat
FLAT_THREADS ?= 4
FLAT_TOP_VARIANT ?= eco
FLAT_SDC ?= $(FLAT_ROOT)/constraints/vue/func.sdc

# Netlists and parasitics of each level
# A sign-off run that fails leaves its own netlist and SPEF under
# build/signoff, and those are taken when present. One that passes keeps no
# SPEF, and the flow's own netlist and final extraction then serve, which are
# what the sign-off read. CORNER in a SPEF path stands for SS or FF.
FLAT_BANK_SIGNOFF = $(FLAT_ROOT)/build/signoff/vue_bank
FLAT_TOP_SIGNOFF = $(FLAT_ROOT)/build/signoff/vue
FLAT_BANK_RESULTS = $(FLAT_ROOT)/build/vue_bank/results/asap7/vue_bank/base
FLAT_TOP_RESULTS = $(FLAT_ROOT)/build/vue/results/asap7/vue/$(FLAT_TOP_VARIANT)
FLAT_BANK_FROM_SIGNOFF = $(wildcard $(FLAT_BANK_SIGNOFF)/parasitics/SS.spef)
FLAT_TOP_FROM_SIGNOFF = $(wildcard $(FLAT_TOP_SIGNOFF)/parasitics/SS.spef)
FLAT_BANK_NETLIST ?= $(if $(FLAT_BANK_FROM_SIGNOFF),$(FLAT_BANK_SIGNOFF)/layout/final.v,$(FLAT_BANK_RESULTS)/6_final.v)
FLAT_BANK_SPEF ?= $(if $(FLAT_BANK_FROM_SIGNOFF),$(FLAT_BANK_SIGNOFF)/parasitics/CORNER.spef,$(FLAT_BANK_RESULTS)/6_final.spef)
FLAT_TOP_NETLIST ?= $(if $(FLAT_TOP_FROM_SIGNOFF),$(FLAT_TOP_SIGNOFF)/layout/final.v,$(FLAT_TOP_RESULTS)/6_final.v)
FLAT_TOP_SPEF ?= $(if $(FLAT_TOP_FROM_SIGNOFF),$(FLAT_TOP_SIGNOFF)/parasitics/CORNER.spef,$(FLAT_TOP_RESULTS)/6_final.spef)

# Liberty of each corner, as the bank's flow configuration lists it: every
# cell flavour of the platform and the SRAM
FLAT_PLATFORM_LIBS = $(shell $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLAT_ROOT)/flow/vue_bank/config.mk print-$(1) print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p')
FLAT_LIBS_SS = $(call FLAT_PLATFORM_LIBS,WC_NLDM_LIB_FILES)
FLAT_LIBS_FF = $(call FLAT_PLATFORM_LIBS,BC_NLDM_LIB_FILES)

# $(1) corner, $(2) constraint files, $(3) report folder
define flat_sta
FLAT_CORNER=$(1) FLAT_LIBS="$(FLAT_LIBS_$(1))" \
  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(subst CORNER,$(1),$(FLAT_BANK_SPEF)) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst CORNER,$(1),$(FLAT_TOP_SPEF)) \
  FLAT_SDC="$(2)" FLAT_REPORTS=$(3) FLAT_THREADS=$(FLAT_THREADS) \
  sta -no_splash -exit $(FLAT_ROOT)/scripts/flat_timing.tcl
endef

# Each corner has a session of its own, since one session with both would
# mix their clock latencies. The two run side by side, and each is judged
# whatever the other gives.
.PHONY: flat-timing flat-timing-faults
flat-timing:
	@rm -rf $(FLAT_WORK)/SS $(FLAT_WORK)/FF && mkdir -p $(FLAT_WORK)/SS $(FLAT_WORK)/FF
	@status=0; \
	$(call flat_sta,SS,$(FLAT_SDC),$(FLAT_WORK)/SS) > $(FLAT_WORK)/SS/flat_timing.log 2>&1 & slow=$$!; \
	$(call flat_sta,FF,$(FLAT_SDC),$(FLAT_WORK)/FF) > $(FLAT_WORK)/FF/flat_timing.log 2>&1 & fast=$$!; \
	wait $$slow || status=1; \
	wait $$fast || status=1; \
	for corner in SS FF; do \
	  grep -E '^(PASS|FAIL|miss)' $(FLAT_WORK)/$$corner/flat_timing.log | sed "s/^/$$corner: /"; \
	done; \
	for corner in SS FF; do \
	  grep -q '^PASS flat_timing' $(FLAT_WORK)/$$corner/flat_timing.log && \
	  grep -q '^PASS flat_skew' $(FLAT_WORK)/$$corner/flat_timing.log || status=1; \
	done; \
	echo "flat-timing: reports in $(FLAT_WORK)/SS and $(FLAT_WORK)/FF"; \
	exit $$status

# The top's constraints followed by faults (a setup and hold uncertainty far
# beyond the period, and one bank's clock tree four times slower) must fail
# setup, hold and skew, each with its figure.
FLAT_FAULTS = $(FLAT_WORK)/faults
flat-timing-faults:
	@rm -rf $(FLAT_FAULTS) && mkdir -p $(FLAT_FAULTS)
	@if $(call flat_sta,SS,$(FLAT_SDC) $(FLAT_ROOT)/tests/cases/flat_timing_faults.sdc,$(FLAT_FAULTS)) \
	    > $(FLAT_FAULTS)/flat_timing.log 2>&1; then \
	  echo "flat_timing passed the faulty constraints"; exit 1; \
	fi
	@grep '^FAIL flat_' $(FLAT_FAULTS)/flat_timing.log
	@for miss in "^miss: setup -" "^miss: hold -"; do \
	  grep -q "$$miss" $(FLAT_FAULTS)/flat_timing.rpt || \
	    { echo "flat_timing found no '$$miss' line in $(FLAT_FAULTS)/flat_timing.rpt"; exit 1; }; \
	done
	@grep -q '^FAIL flat_skew: [0-9]' $(FLAT_FAULTS)/flat_timing.log || \
	  { echo "flat_skew did not fail on the slowed bank, see $(FLAT_FAULTS)/flat_timing.log"; exit 1; }
	@echo "flat_timing failed the faulty constraints as it should"
