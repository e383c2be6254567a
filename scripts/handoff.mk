# Hand-off views of vue and vue_bank for chip integration: make handoff

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_DIR = $(HANDOFF_ROOT)/build/handoff
HANDOFF_NEW = $(HANDOFF_DIR).new
HANDOFF_WORK = $(HANDOFF_ROOT)/build/handoff-work
HANDOFF_THREADS ?= 4

# Sources
# The hand-off reads what the flow, the sign-off and flat timing have left,
# and builds none of it. Each folder can be set to another for a trial.
# Release 1.3 hands over the top of the counters ECO (eco/counters) beside
# the bank; release 1.2's top is build/vue/results/asap7/vue/eco, with the
# sign-off build/signoff/vue and flat timing build/flat.
HANDOFF_BANK_RESULTS ?= $(HANDOFF_ROOT)/build/vue_bank/results/asap7/vue_bank/base
HANDOFF_TOP_RESULTS ?= $(HANDOFF_ROOT)/build/vue/results/asap7/vue/counters
HANDOFF_BANK_VIEWS ?= $(HANDOFF_ROOT)/build/vue_bank/views
HANDOFF_BANK_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/vue_bank
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/vue_counters
HANDOFF_FLAT ?= $(HANDOFF_ROOT)/build/flat-counters
HANDOFF_RECORD = $(HANDOFF_ROOT)/runs/bank-constraints-rev2.rst

# Parasitics of each corner. The kit has one set of RC rules, so the sign-off
# extracts once for every corner, the same file as the flow's own final
# extraction. A run that passes leaves no copy in its folder, and then the
# flow's file serves.
handoff_spef = $(firstword $(wildcard $(1)/parasitics/$(3).spef) $(2)/6_final.spef)

HANDOFF_COMMIT = $(shell cd $(HANDOFF_ROOT) && git rev-parse HEAD)$(if $(shell cd $(HANDOFF_ROOT) && git status --porcelain),-dirty)

# $(1) file, $(2) where it comes from
handoff_need = [ -s $(1) ] || { echo "handoff: no $(1), $(strip $(2))"; status=1; };

# $(1) file, $(2) sign-off folder whose report must list its hash, $(3) what
# is wrong otherwise
handoff_judged = grep -q "\"$$(sha256sum < $(1) | cut -d' ' -f1)\"" $(2)/report.json || \
  { echo "handoff: $(strip $(3))"; status=1; };

# $(1) source, $(2) path in the hand-off, $(3) level, $(4) corner or mode,
# $(5) commit, when it is not that of the working tree
handoff_copy = mkdir -p $(dir $(HANDOFF_NEW)/$(2)) && cp $(1) $(HANDOFF_NEW)/$(2) && \
  printf '%s\t%s\t%s\t%s\n' $(2) $(3) $(4) $(or $(5),$(HANDOFF_COMMIT)) >> $(HANDOFF_NEW)/files.tsv;

# $(1) script in flow/vue, $(2) log name, $(3) further settings
handoff_top_run = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(HANDOFF_WORK) FLOW_VARIANT=handoff NUM_CORES=$(HANDOFF_THREADS) \
  TOP_BANK_VIEWS=$(HANDOFF_NEW)/vue_bank TOP_VIEWS=$(HANDOFF_NEW)/vue TOP_VIEW_ODB=$(HANDOFF_NEW)/vue/vue.odb \
  $(3) run RUN_SCRIPT=$(HANDOFF_ROOT)/flow/vue/$(1) RUN_LOG_NAME_STEM=$(2)

# A failed run leaves no hand-off behind, since the folder is renamed into
# place only at the end.
.PHONY: handoff
handoff:
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_NEW) && mkdir -p $(HANDOFF_NEW) $(HANDOFF_WORK)

# Inputs
	@status=0; \
	$(foreach file,6_final.odb 6_final.gds 6_final.v, \
	  $(call handoff_need,$(HANDOFF_BANK_RESULTS)/$(file),made by make bank-final) \
	  $(call handoff_need,$(HANDOFF_TOP_RESULTS)/$(file),made by make eco-counters)) \
	$(foreach file,views.sha256 vue_bank.lef vue_bank_slow.lib vue_bank_fast.lib, \
	  $(call handoff_need,$(HANDOFF_BANK_VIEWS)/$(file),made by make bank-views)) \
	$(foreach signoff,$(HANDOFF_BANK_SIGNOFF) $(HANDOFF_TOP_SIGNOFF), \
	  $(call handoff_need,$(signoff)/report.json,the sign-off run must come first)) \
	$(foreach corner,SS FF, \
	  $(call handoff_need,$(call handoff_spef,$(HANDOFF_BANK_SIGNOFF),$(HANDOFF_BANK_RESULTS),$(corner)),made by make bank-final) \
	  $(call handoff_need,$(call handoff_spef,$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_RESULTS),$(corner)),made by make eco-counters)) \
	$(foreach corner,SS FF,$(foreach file,flat_timing.rpt port_paths.rpt worst.rpt, \
	  $(call handoff_need,$(HANDOFF_FLAT)/$(corner)/$(file),made by make flat-timing or eco-counters-checks))) \
	exit $$status

# Each view belongs to the database handed over. The bank's views record the
# hash of the database they were written from, and each sign-off report lists
# the hashes of what it judged. Bank views written with another version of
# their scripts or of the bank's SDC are only noted, since the top was closed
# and signed off against the views as they are.
	@status=0; \
	bank_hash=$$(sha256sum < $(HANDOFF_BANK_RESULTS)/6_final.odb | cut -d' ' -f1); \
	head -1 $(HANDOFF_BANK_VIEWS)/views.sha256 | grep -Eq "^$$bank_hash  "'.*/6_final\.odb$$' || \
	  { echo "handoff: the views in $(HANDOFF_BANK_VIEWS) are not those of $(HANDOFF_BANK_RESULTS)/6_final.odb, make bank-views must come first"; status=1; }; \
	changed=$$(cd $(HANDOFF_ROOT) && tail -n +2 $(HANDOFF_BANK_VIEWS)/views.sha256 | sha256sum --check 2>/dev/null | sed -n 's/: FAILED.*//p'); \
	[ -z "$$changed" ] || echo "handoff: note: the bank views were written with other versions of" $$changed; \
	$(foreach file,6_final.odb 6_final.gds, \
	  $(call handoff_judged,$(HANDOFF_BANK_RESULTS)/$(file),$(HANDOFF_BANK_SIGNOFF), \
	    the sign-off in $(HANDOFF_BANK_SIGNOFF) did not judge this vue_bank $(file) (the sign-off run must come first)) \
	  $(call handoff_judged,$(HANDOFF_TOP_RESULTS)/$(file),$(HANDOFF_TOP_SIGNOFF), \
	    the sign-off in $(HANDOFF_TOP_SIGNOFF) did not judge this vue $(file) (the sign-off run must come first))) \
	$(foreach view,vue_bank.lef vue_bank_slow.lib vue_bank_fast.lib, \
	  $(call handoff_judged,$(HANDOFF_BANK_VIEWS)/$(view),$(HANDOFF_TOP_SIGNOFF), \
	    the top in $(HANDOFF_TOP_SIGNOFF) was signed off with another $(view))) \
	exit $$status

# Layouts, netlists and parasitics
	@$(call handoff_copy,$(HANDOFF_BANK_RESULTS)/6_final.gds,vue_bank/vue_bank.gds,vue_bank,-) \
	$(call handoff_copy,$(HANDOFF_BANK_RESULTS)/6_final.odb,vue_bank/vue_bank.odb,vue_bank,-) \
	$(call handoff_copy,$(HANDOFF_BANK_RESULTS)/6_final.v,vue_bank/vue_bank.v,vue_bank,-) \
	$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.gds,vue/vue.gds,vue,-) \
	$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.odb,vue/vue.odb,vue,-) \
	$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.v,vue/vue.v,vue,-) \
	$(foreach corner,SS FF, \
	  $(call handoff_copy,$(call handoff_spef,$(HANDOFF_BANK_SIGNOFF),$(HANDOFF_BANK_RESULTS),$(corner)),vue_bank/vue_bank_$(corner).spef,vue_bank,$(corner)) \
	  $(call handoff_copy,$(call handoff_spef,$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_RESULTS),$(corner)),vue/vue_$(corner).spef,vue,$(corner)))

# Bank views
	@$(call handoff_copy,$(HANDOFF_BANK_VIEWS)/vue_bank.lef,vue_bank/vue_bank.lef,vue_bank,-) \
	$(call handoff_copy,$(HANDOFF_BANK_VIEWS)/vue_bank_slow.lib,vue_bank/vue_bank_slow.lib,vue_bank,SS) \
	$(call handoff_copy,$(HANDOFF_BANK_VIEWS)/vue_bank_fast.lib,vue_bank/vue_bank_fast.lib,vue_bank,FF)

# Constraints
# The bank's set is handed over at both revisions. Revision 2 is the one in
# the working tree, and revision 1 is taken from the last commit whose
# functional constraints still name it.
	@cd $(HANDOFF_ROOT) && \
	for level in vue vue_bank; do \
	  for mode in func shift; do \
	    $(call handoff_copy,constraints/$$level/$$mode.sdc,$$level/$$mode.sdc,$$level,$$mode) \
	  done; \
	done; \
	for mode in func shift; do \
	  head -1 constraints/vue_bank/$$mode.sdc | grep -q 'constraint revision 2' || \
	    { echo "handoff: constraints/vue_bank/$$mode.sdc is not at constraint revision 2"; exit 1; }; \
	done; \
	revision1=$$(for commit in $$(git log --format=%H -- constraints/vue_bank/func.sdc); do \
	  if git show $$commit:constraints/vue_bank/func.sdc | head -1 | grep -q 'constraint revision 1'; then \
	    echo $$commit; break; \
	  fi; \
	done); \
	[ -n "$$revision1" ] || { echo "handoff: no commit holds constraint revision 1 of constraints/vue_bank/func.sdc"; exit 1; }; \
	for mode in func shift; do \
	  git show $$revision1:constraints/vue_bank/$$mode.sdc > $(HANDOFF_WORK)/revision1_$$mode.sdc && \
	  head -1 $(HANDOFF_WORK)/revision1_$$mode.sdc | grep -q 'constraint revision 1' || \
	    { echo "handoff: constraints/vue_bank/$$mode.sdc of $$revision1 is not at constraint revision 1"; exit 1; }; \
	  $(call handoff_copy,$(HANDOFF_WORK)/revision1_$$mode.sdc,vue_bank/revision1/$$mode.sdc,vue_bank,$$mode,$$revision1) \
	done; \
	echo "handoff: vue_bank constraint revision 1 from $$revision1"

# Revision record and flat timing
	@$(if $(wildcard $(HANDOFF_RECORD)), \
	  $(call handoff_copy,$(HANDOFF_RECORD),vue_bank/$(notdir $(HANDOFF_RECORD)),vue_bank,-), \
	  echo "handoff: note: no $(HANDOFF_RECORD), so the hand-off has no record of constraint revision 2";) \
	$(foreach corner,SS FF,$(foreach report,flat_timing.rpt port_paths.rpt worst.rpt, \
	  $(call handoff_copy,$(HANDOFF_FLAT)/$(corner)/$(report),flat/$(corner)/$(report),vue+vue_bank,$(corner))))

# Top views
	$(call handoff_top_run,abstract.tcl,abstract)
	@printf '%s\t%s\t%s\t%s\n' vue/vue.lef vue - $(HANDOFF_COMMIT) >> $(HANDOFF_NEW)/files.tsv
	$(call handoff_top_run,views.tcl,views_slow,CORNERS=slow TOP_VIEW_SPEF=$(HANDOFF_NEW)/vue/vue_SS.spef)
	$(call handoff_top_run,views.tcl,views_fast,CORNERS=fast TOP_VIEW_SPEF=$(HANDOFF_NEW)/vue/vue_FF.spef)
	@printf '%s\t%s\t%s\t%s\n' vue/vue_slow.lib vue SS $(HANDOFF_COMMIT) vue/vue_fast.lib vue FF $(HANDOFF_COMMIT) \
	  >> $(HANDOFF_NEW)/files.tsv

# The fast view of each level must be clearly faster than its slow view.
	@status=0; \
	for level in vue_bank vue; do \
	  echo -n "$$level: "; \
	  tclsh $(HANDOFF_ROOT)/flow/vue/clock_to_output.tcl $(HANDOFF_NEW)/$$level/$${level}_slow.lib \
	    $(HANDOFF_NEW)/$$level/$${level}_fast.lib || status=1; \
	done; \
	exit $$status

# Manifest
	@cd $(HANDOFF_NEW) && \
	{ printf 'path\tlevel\tcorner or mode\tcommit\tbytes\tsha256\n'; \
	  while IFS=$$'\t' read -r path level corner commit; do \
	    [ -s "$$path" ] || { echo "handoff: $$path is empty" >&2; exit 1; }; \
	    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$$path" "$$level" "$$corner" "$$commit" \
	      "$$(stat -c %s "$$path")" "$$(sha256sum < "$$path" | cut -d' ' -f1)"; \
	  done < files.tsv; \
	} > MANIFEST.tsv && rm files.tsv
	@mv $(HANDOFF_NEW) $(HANDOFF_DIR)
	@echo "handoff: $$(($$(wc -l < $(HANDOFF_DIR)/MANIFEST.tsv) - 1)) files in $(HANDOFF_DIR), listed in MANIFEST.tsv"

# Each level's slow view given as its fast view must fail the check.
.PHONY: handoff-faults
handoff-faults:
	@for level in vue_bank vue; do \
	  slow=$(HANDOFF_DIR)/$$level/$${level}_slow.lib; \
	  [ -s $$slow ] || { echo "handoff-faults: no $$slow, make handoff must come first"; exit 1; }; \
	  result=$$(tclsh $(HANDOFF_ROOT)/flow/vue/clock_to_output.tcl $$slow $$slow); \
	  echo "$$level: $$result"; \
	  echo "$$result" | grep -Eq '^FAIL clock_to_output: [0-9]+ outputs, [1-9][0-9]* over the limit' || \
	    { echo "clock_to_output passed the slow view of $$level as its fast view"; exit 1; }; \
	done
	@echo "clock_to_output failed the slow views given as fast views as it should"
