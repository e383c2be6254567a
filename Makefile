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

# Function at both levels
bench:
	$(SIGNOFF) run signoff/vue_bank.toml --only lock,design,bench --out build/signoff-bench/vue_bank
	$(SIGNOFF) run signoff/vue.toml --only lock,design,bench --out build/signoff-bench/vue

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*
