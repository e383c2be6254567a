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
# whatever the other gives. Each session gives three verdicts: flat_design
# (every path of the flat design: setup at SS, hold at FF), flat_ports (the
# bank port paths of every instance, setup and hold) and flat_skew (core
# skew). The last line names the groups that failed.

# $(1) folder with one folder for each corner
define flat_verdicts
for corner in SS FF; do \
  log=$(1)/$$corner/flat_timing.log; \
  if grep -qE '^(PASS|FAIL) flat_' $$log; then \
    grep -E '^(PASS|FAIL) flat_' $$log | sed "s/^/$$corner: /"; \
  else \
    echo "$$corner: FAIL flat_timing: the session stopped before its verdicts: $$(tail -n 1 $$log)"; \
  fi; \
done; \
failed=""; \
for corner in SS FF; do \
  for group in design ports skew; do \
    case $$group in design) name="whole design";; ports) name="bank port paths";; skew) name=skew;; esac; \
    grep -q "^PASS flat_$$group" $(1)/$$corner/flat_timing.log || failed="$$failed, $$name at $$corner"; \
  done; \
done
endef

.PHONY: flat-timing flat-timing-faults
flat-timing:
	@rm -rf $(FLAT_WORK)/SS $(FLAT_WORK)/FF && mkdir -p $(FLAT_WORK)/SS $(FLAT_WORK)/FF
	@status=0; \
	$(call flat_sta,SS,$(FLAT_SDC),$(FLAT_WORK)/SS) > $(FLAT_WORK)/SS/flat_timing.log 2>&1 & slow=$$!; \
	$(call flat_sta,FF,$(FLAT_SDC),$(FLAT_WORK)/FF) > $(FLAT_WORK)/FF/flat_timing.log 2>&1 & fast=$$!; \
	wait $$slow || status=1; \
	wait $$fast || status=1; \
	$(call flat_verdicts,$(FLAT_WORK)); \
	if [ -n "$$failed" ]; then \
	  echo "flat-timing: FAIL: $${failed#, }; reports in $(FLAT_WORK)/SS and $(FLAT_WORK)/FF"; status=1; \
	else \
	  echo "flat-timing: PASS: whole design, bank port paths and skew at SS and FF; reports in $(FLAT_WORK)/SS and $(FLAT_WORK)/FF"; \
	fi; \
	exit $$status

# Two sets of faults, each read after the top's functional constraints, must
# fail as they should:
# - tests/cases/flat_timing_faults.sdc, at SS (a setup and hold uncertainty
#   far beyond the period, and one bank's clock tree four times slower): the
#   bank port paths fail setup and hold, and skew fails, each with its figure;
# - tests/cases/flat_design_faults.sdc, at SS and FF side by side (a path
#   inside one bank copy held to 100 ps, and one inside the top to at least
#   600 ps): the whole design fails setup at SS and hold at FF, each on its
#   own endpoint, while the bank port paths and skew pass, since no bank port
#   path reaches either endpoint.
FLAT_FAULTS = $(FLAT_WORK)/faults
FLAT_DESIGN_FAULTS = $(FLAT_FAULTS)/design
flat-timing-faults:
	@rm -rf $(FLAT_FAULTS) && mkdir -p $(FLAT_FAULTS) $(FLAT_DESIGN_FAULTS)/SS $(FLAT_DESIGN_FAULTS)/FF
	@if $(call flat_sta,SS,$(FLAT_SDC) $(FLAT_ROOT)/tests/cases/flat_timing_faults.sdc,$(FLAT_FAULTS)) \
	    > $(FLAT_FAULTS)/flat_timing.log 2>&1; then \
	  echo "flat_timing passed the faulty constraints"; exit 1; \
	fi
	@grep '^FAIL flat_' $(FLAT_FAULTS)/flat_timing.log | sed 's/^/SS: /'
	@for miss in "^miss: setup -" "^miss: hold -"; do \
	  grep -q "$$miss" $(FLAT_FAULTS)/flat_timing.rpt || \
	    { echo "flat_timing found no '$$miss' line in $(FLAT_FAULTS)/flat_timing.rpt"; exit 1; }; \
	done
	@grep -q '^FAIL flat_ports: bank port paths, ' $(FLAT_FAULTS)/flat_timing.log || \
	  { echo "flat_ports did not fail on the uncertainty, see $(FLAT_FAULTS)/flat_timing.log"; exit 1; }
	@grep -q '^FAIL flat_skew: core skew [0-9]' $(FLAT_FAULTS)/flat_timing.log || \
	  { echo "flat_skew did not fail on the slowed bank, see $(FLAT_FAULTS)/flat_timing.log"; exit 1; }
	@status=0; \
	$(call flat_sta,SS,$(FLAT_SDC) $(FLAT_ROOT)/tests/cases/flat_design_faults.sdc,$(FLAT_DESIGN_FAULTS)/SS) \
	  > $(FLAT_DESIGN_FAULTS)/SS/flat_timing.log 2>&1 & slow=$$!; \
	$(call flat_sta,FF,$(FLAT_SDC) $(FLAT_ROOT)/tests/cases/flat_design_faults.sdc,$(FLAT_DESIGN_FAULTS)/FF) \
	  > $(FLAT_DESIGN_FAULTS)/FF/flat_timing.log 2>&1 & fast=$$!; \
	wait $$slow && { echo "flat_timing passed the design faults at SS"; status=1; }; \
	wait $$fast && { echo "flat_timing passed the design faults at FF"; status=1; }; \
	$(call flat_verdicts,$(FLAT_DESIGN_FAULTS)); \
	[ "$$failed" = ", whole design at SS, whole design at FF" ] || \
	  { echo "flat-timing-faults: the design faults should fail the whole design alone at SS and FF, not$${failed:- nothing}"; status=1; }; \
	grep -q '^FAIL flat_design: whole design, setup -[0-9.]* ps at SS, u_bank3/u_rmw.forward_s3$$_DFF_P_/D <- u_bank3/' \
	  $(FLAT_DESIGN_FAULTS)/SS/flat_timing.log || \
	  { echo "flat_design did not name the slow path in u_bank3 at SS"; status=1; }; \
	grep -q '^FAIL flat_design: whole design, hold -[0-9.]* ps at FF, u_control.drain_start$$_SDFF_PP0_/D <- ' \
	  $(FLAT_DESIGN_FAULTS)/FF/flat_timing.log || \
	  { echo "flat_design did not name the fast path in the top at FF"; status=1; }; \
	[ $$status = 0 ] && echo "flat_timing failed the faulty constraints as it should"; \
	exit $$status
