# Polypody-VUE build and sign-off

SHELL := /bin/bash
NUM_CORES ?= 4
SIGNOFF ?= signoff

.PHONY: all ci bench model signoff clean

all: bank-place

-include flow/vue_bank.mk
-include flow/vue.mk
-include flow/vue_eco.mk
-include eco/counters/counters.mk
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

# Every level rebuilt to GDS and signed off, then the project's own checks. It
# takes hours and runs outside CI. The bank's sign-off runs beside the top's
# flow, which needs only the bank's views, and the top's sign-off, which reads
# the bank's verdict, follows both. The top of release 1.2 is then edited by
# the counters ECO (eco/counters), which has a sign-off and checks of its own.
# The top's global route is not repeatable to the byte on a loaded machine,
# so the ECO's start is compared with release 1.2's by MD5 first.
# The checks of each design run side by side.
# Every step runs, and the target fails at the end if any of them did. signoff
# itself exits 0 on OPEN, when each miss stands in signoff/pending. The run of
# record takes SIGNOFF_FLAGS=--record, which writes runs/signoff.csv.
SIGNOFF_LOGS = build/signoff-logs
SIGNOFF_FLAGS ?=
signoff:
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory bank-final bank-views NUM_CORES=14 || status=1; \
	$(SIGNOFF) run signoff/vue_bank.toml -j 3 $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/vue_bank.log 2>&1 & bank=$$!; \
	$(MAKE) --no-print-directory top-final top-eco NUM_CORES=14 || status=1; \
	$(MAKE) --no-print-directory eco-counters-start || status=1; \
	$(MAKE) --no-print-directory eco-counters NUM_CORES=14 || status=1; \
	wait $$bank || status=1; \
	tail -1 $(SIGNOFF_LOGS)/vue_bank.log; \
	$(SIGNOFF) run signoff/vue.toml -j 14 $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/vue.log 2>&1 || status=1; \
	tail -1 $(SIGNOFF_LOGS)/vue.log; \
	$(MAKE) --no-print-directory eco-counters-signoff ECO_COUNTERS_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	$(MAKE) --no-print-directory -k -j 5 flat-timing check-scan-bank check-scan-top check-targets rtl-checks \
	  FLAT_THREADS=4 || status=1; \
	$(MAKE) --no-print-directory eco-counters-checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
