# Polypody-VUE build and sign-off

SHELL := /bin/bash
NUM_CORES ?= 4
SIGNOFF ?= signoff

.PHONY: all ci bench model signoff clean

all: bank-place

-include flow/vue_bank.mk
-include flow/vue.mk
-include model/Makefile.model
-include scripts/rtl_checks.mk
-include scripts/scan_checks.mk
-include scripts/target_checks.mk
-include scripts/flat_timing.mk
-include scripts/handoff.mk

# Function at both levels
bench:
	$(SIGNOFF) run signoff/vue_bank.toml --only lock,design,bench --out build/signoff-bench/vue_bank
	$(SIGNOFF) run signoff/vue.toml --only lock,design,bench --out build/signoff-bench/vue

ci:
	bash scripts/ci.sh

# Every level rebuilt to GDS and signed off, then the project's own checks.
# It takes hours and runs outside CI. Every step runs, and the target fails
# at the end if any of them did. signoff itself exits 0 on OPEN, when each
# miss stands in signoff/pending.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory bank-final bank-views || status=1; \
	$(SIGNOFF) run signoff/vue_bank.toml || status=1; \
	$(MAKE) --no-print-directory top-final || status=1; \
	$(SIGNOFF) run signoff/vue.toml || status=1; \
	for check in flat-timing check-scan-bank check-scan-top check-targets rtl-checks; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/*
