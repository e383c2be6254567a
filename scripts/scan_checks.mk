# Scan shift simulation of the routed netlists

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_WORK = $(SCAN_ROOT)/build/scan
SCAN_THREADS ?= 4
SCAN_SHIFT = python3 $(SCAN_ROOT)/scripts/scan_shift.py --threads $(SCAN_THREADS) --cells $(SCAN_WORK)/cells

# Each level's final netlist by default, after its flow. A netlist or
# database named here is taken as it is, without running the flow.
SCAN_BANK_NETLIST ?=
SCAN_TOP_NETLIST ?=
SCAN_BANK_INPUT = $(or $(SCAN_BANK_NETLIST),$(BANK_RESULTS)/6_final.v)
SCAN_TOP_INPUT = $(or $(SCAN_TOP_NETLIST),$(TOP_ECO_RESULTS)/6_final.v)

.PHONY: check-scan-bank check-scan-top check-scan-bank-faults
check-scan-bank: $(if $(SCAN_BANK_NETLIST),,bank-final)
	$(SCAN_SHIFT) vue_bank $(SCAN_BANK_INPUT) --work $(SCAN_WORK)/vue_bank

check-scan-top: $(if $(SCAN_BANK_NETLIST),,bank-final) $(if $(SCAN_TOP_NETLIST),,top-eco)
	$(SCAN_SHIFT) vue $(SCAN_TOP_INPUT) --bank $(SCAN_BANK_INPUT) --work $(SCAN_WORK)/vue

# Copies of the bank netlist, each with the edit of one case, must fail with
# exactly the failures that the case names.
check-scan-bank-faults: $(if $(SCAN_BANK_NETLIST),,bank-final)
	$(SCAN_SHIFT) faults $(SCAN_BANK_INPUT) --cases $(SCAN_ROOT)/tests/cases/scan_shift_faults.txt \
	  --work $(SCAN_WORK)/faults
