# Specification targets that sign-off does not measure, on both levels

TARGET_BANK = build/vue_bank/results/asap7/vue_bank/$(or $(BANK_VARIANT),base)
TARGET_TOP = build/vue/results/asap7/vue/$(or $(TOP_VARIANT),base)
TARGET_TOP_FINAL = build/vue/results/asap7/vue/$(or $(TOP_ECO_VARIANT),eco)
TARGET_BANK_SIGNOFF = build/signoff/vue_bank
TARGET_PACKAGE = rtl/vue_pkg.sv
TARGET_CHECKS = build/checks
TARGET_OPENROAD = openroad -no_init -exit -threads 4
TARGET_TOP_LAYER = $$($(TOP_ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p')

# Each check logs to build/checks and shows its result lines. A log without
# a PASS or FAIL line counts as a failure, and every check runs before the
# target gives its verdict.
# $(1) log name, $(2) command
target_run = { $(2) > $(TARGET_CHECKS)/$(1).log 2>&1 || status=1; \
  grep -E '^(PASS|FAIL|INFO) ' $(TARGET_CHECKS)/$(1).log; \
  grep -Eq '^(PASS|FAIL) ' $(TARGET_CHECKS)/$(1).log || { echo "FAIL $(1): no result in $(TARGET_CHECKS)/$(1).log"; status=1; }; }

# $(1) log name, $(2) stage of both levels
# The routed top is the ECO stage's, the placed one the flow's.
target_top_db = $(if $(filter 6_final,$(1)),$(TARGET_TOP_FINAL),$(TARGET_TOP))/$(1).odb
target_scan = $(call target_run,$(1)_bank,SCAN_DB=$(TARGET_BANK)/$(2).odb SCAN_PACKAGE=$(TARGET_PACKAGE) \
    $(TARGET_OPENROAD) scripts/check_scan_chains.tcl); \
  $(call target_run,$(1)_top,SCAN_DB=$(call target_top_db,$(2)) SCAN_PACKAGE=$(TARGET_PACKAGE) \
    $(TARGET_OPENROAD) scripts/check_scan_chains.tcl)
target_slvt = $(call target_run,$(1),TOP_DB=$(call target_top_db,$(2)) BANK_DB=$(TARGET_BANK)/$(2).odb \
    $(TARGET_OPENROAD) scripts/check_slvt_share.tcl)

.PHONY: check-targets check-targets-placed check-targets-faults

check-targets:
	@mkdir -p $(TARGET_CHECKS)
	@status=0; \
	$(call target_slvt,slvt_share,6_final); \
	$(call target_run,sram_power,python3 scripts/check_sram_power.py $(TARGET_BANK_SIGNOFF) $(TARGET_BANK)/6_final.v); \
	$(call target_scan,scan_chains,6_final); \
	$(call target_run,routing_layers_bank,ROUTED_DB=$(TARGET_BANK)/6_final.odb $(TARGET_OPENROAD) scripts/check_routing_layers.tcl); \
	$(call target_run,routing_layers_top,ROUTED_DB=$(TARGET_TOP_FINAL)/6_final.odb $(TARGET_OPENROAD) scripts/check_routing_layers.tcl); \
	$(call target_run,top_floorplan,TOP_ODB=$(TARGET_TOP_FINAL)/6_final.odb TOP_MAX_ROUTING_LAYER=$(TARGET_TOP_LAYER) \
	  $(TARGET_OPENROAD) scripts/check_top_floorplan.tcl); \
	exit $$status

check-targets-placed:
	@mkdir -p $(TARGET_CHECKS)
	@status=0; \
	$(call target_slvt,slvt_share_placed,3_place); \
	$(call target_scan,scan_chains_placed,3_place); \
	exit $$status

# Faulty inputs
# Copies of the placed databases with faults, and small power reports, must
# fail with the expected key. The stage can be raised to a routed one.
TARGET_FAULT_STAGE ?= 3_place
TARGET_FAULTS = $(TARGET_CHECKS)/faults
SRAM_POWER_CASES = tests/cases/sram_power

# $(1) log name, $(2) command that must fail, $(3) patterns that its log must hold
target_fault = $(2) > $(TARGET_FAULTS)/$(1).log 2>&1 && { echo "$(1): passed the faulty input"; exit 1; }; \
  for pattern in $(3); do grep -Eq "$$pattern" $(TARGET_FAULTS)/$(1).log || \
    { echo "$(1): no '$$pattern' on the faulty input, see $(TARGET_FAULTS)/$(1).log"; exit 1; }; done; \
  echo "$(1) failed the faulty input as it should"

check-targets-faults:
	@mkdir -p $(TARGET_FAULTS)
	@BANK_DB=$(TARGET_BANK)/$(TARGET_FAULT_STAGE).odb BANK_FAULTY_DB=$(TARGET_FAULTS)/slvt_bank.odb \
	  $(TARGET_OPENROAD) tests/cases/slvt_faults.tcl > $(TARGET_FAULTS)/slvt_make.log 2>&1
	@$(call target_fault,slvt_share,TOP_DB=$(TARGET_TOP)/$(TARGET_FAULT_STAGE).odb BANK_DB=$(TARGET_FAULTS)/slvt_bank.odb \
	  $(TARGET_OPENROAD) scripts/check_slvt_share.tcl,'^FAIL slvt_share: [0-9.]+%')
	@$(call target_fault,sram_power,python3 scripts/check_sram_power.py $(SRAM_POWER_CASES)/below $(SRAM_POWER_CASES)/vue_bank.v,\
	  '^FAIL sram_power: .*lowest 3.156 mW')
	@python3 scripts/check_sram_power.py $(SRAM_POWER_CASES)/met $(SRAM_POWER_CASES)/vue_bank.v > $(TARGET_FAULTS)/sram_power_met.log \
	  || { echo "sram_power failed the report that meets the figure"; exit 1; }
	@SCAN_DB=$(TARGET_BANK)/$(TARGET_FAULT_STAGE).odb SCAN_FAULTY_DB=$(TARGET_FAULTS)/scan_bank.odb \
	  $(TARGET_OPENROAD) tests/cases/scan_chain_faults.tcl > $(TARGET_FAULTS)/scan_make.log 2>&1
	@$(call target_fault,scan_chains,SCAN_DB=$(TARGET_FAULTS)/scan_bank.odb SCAN_PACKAGE=$(TARGET_PACKAGE) \
	  $(TARGET_OPENROAD) scripts/check_scan_chains.tcl,'^FAIL scan_chains:' 'chain 0 is [0-9]+ flops long' \
	  'scan flops on no chain' 'chain 3 crosses clock domains' 'ends on the synchronizer stage fault_sync' \
	  'fault_clear_flop with an asynchronous clear')
	@for level in bank top; do \
	  results=$$([ $$level = bank ] && echo $(TARGET_BANK) || echo $(TARGET_TOP)); \
	  ROUTED_DB=$$results/$(TARGET_FAULT_STAGE).odb ROUTED_FAULTY_DB=$(TARGET_FAULTS)/routing_$$level.odb \
	    $(TARGET_OPENROAD) tests/cases/routing_layer_faults.tcl > $(TARGET_FAULTS)/routing_make_$$level.log 2>&1 || exit 1; \
	done
	@$(call target_fault,routing_layers_bank,ROUTED_DB=$(TARGET_FAULTS)/routing_bank.odb \
	  $(TARGET_OPENROAD) scripts/check_routing_layers.tcl,'^FAIL routing_layers: .*on M7 .fault_high' \
	  '^FAIL m6_reservation: .*inside a band .fault_band')
	@$(call target_fault,routing_layers_top,ROUTED_DB=$(TARGET_FAULTS)/routing_top.odb \
	  $(TARGET_OPENROAD) scripts/check_routing_layers.tcl,'^FAIL routing_layers: .*on M8 .fault_high')
	@TOP_ODB=$(TARGET_TOP)/$(TARGET_FAULT_STAGE).odb TOP_FAULTY_DB=$(TARGET_FAULTS)/channel_top.odb \
	  $(TARGET_OPENROAD) tests/cases/channel_faults.tcl > $(TARGET_FAULTS)/channel_make.log 2>&1
	@$(call target_fault,channel_width,TOP_ODB=$(TARGET_FAULTS)/channel_top.odb TOP_MAX_ROUTING_LAYER=$(TARGET_TOP_LAYER) \
	  $(TARGET_OPENROAD) scripts/check_top_floorplan.tcl,'^FAIL channel_width: .*above u_bank4')
	@echo "check-targets-faults: every check failed its faulty input"
