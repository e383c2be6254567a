# Release 1.3 ECO: status counters that saturate and can be preset
#
# Release 1.2's RTL, bench and scripts stay as they are. The change is the
# patch counters.patch against rtl/, tb/ and design.json, which make applies
# to a copy under build/eco/counters/src. The copy is synthesized with the top's
# own synthesis script (variant counters_synth), and the ECO stage
# (eco/counters/eco.tcl) edits release 1.2's routed top, the timing ECO's
# 6_final.odb, into the flow variant counters. signoff/vue_counters.toml signs
# it off.
#
#   make eco-counters-copy     patched copy of the RTL, bench and design.json
#   make eco-counters-synth    its synthesis, by the frozen script
#   make eco-counters-size     cells and area that the change adds (runs/eco-counters-size.rst)
#   make eco-counters          the ECO stage on the routed top
#   make eco-counters-signoff  its sign-off, flat timing and project checks

ECO_COUNTERS = $(TOP_ROOT)/build/eco/counters
ECO_COUNTERS_SRC = $(ECO_COUNTERS)/src
ECO_COUNTERS_PATCH = eco/counters/counters.patch
ECO_COUNTERS_SYNTH_VARIANT = counters_synth
ECO_COUNTERS_VARIANT = counters
ECO_COUNTERS_SYNTH = $(TOP_WORK)/results/asap7/vue/$(ECO_COUNTERS_SYNTH_VARIANT)
ECO_COUNTERS_RESULTS = $(TOP_WORK)/results/asap7/vue/$(ECO_COUNTERS_VARIANT)
ECO_COUNTERS_REPORTS = $(TOP_WORK)/reports/asap7/vue/$(ECO_COUNTERS_VARIANT)
ECO_COUNTERS_TOOLS = $$(yosys -V | head -1); $$(openroad -version 2>/dev/null | head -1); dont_use $(TOP_DONT_USE)

# The copy: release 1.2's rtl/, tb/ and design.json with the patch, and
# design.json's paths pointed into the copy. It is made again whenever the
# patch or a patched file changes by content.
ECO_COUNTERS_COPY_INPUTS = $(ECO_COUNTERS_PATCH) design.json $(sort $(wildcard $(TOP_ROOT)/rtl/*.sv) $(wildcard $(TOP_ROOT)/tb/*.sv))

.PHONY: eco-counters-copy
eco-counters-copy:
	@mkdir -p $(ECO_COUNTERS)
	@cd $(TOP_ROOT) && sha256sum $(patsubst $(TOP_ROOT)/%,%,$(ECO_COUNTERS_COPY_INPUTS)) > $(ECO_COUNTERS)/copy.sha256.new
	@if [ -f $(ECO_COUNTERS_SRC)/design.json ] && cmp -s $(ECO_COUNTERS)/copy.sha256.new $(ECO_COUNTERS)/copy.sha256; then \
	  rm $(ECO_COUNTERS)/copy.sha256.new; echo "eco-counters-copy: inputs unchanged, copy kept"; \
	else \
	  rm -rf $(ECO_COUNTERS_SRC) $(ECO_COUNTERS)/copy.sha256 && mkdir -p $(ECO_COUNTERS_SRC) && \
	  cp -r $(TOP_ROOT)/rtl $(TOP_ROOT)/tb $(TOP_ROOT)/design.json $(ECO_COUNTERS_SRC)/ && \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_COUNTERS_SRC) < $(TOP_ROOT)/$(ECO_COUNTERS_PATCH) && \
	  sed -i -e 's|"rtl/|"build/eco/counters/src/rtl/|' -e 's|"tb/|"build/eco/counters/src/tb/|' $(ECO_COUNTERS_SRC)/design.json && \
	  ! grep -n '"\(rtl\|tb\)/' $(ECO_COUNTERS_SRC)/design.json && \
	  mv $(ECO_COUNTERS)/copy.sha256.new $(ECO_COUNTERS)/copy.sha256 && \
	  echo "eco-counters-copy: $(ECO_COUNTERS_SRC) made from $(ECO_COUNTERS_PATCH)"; \
	fi

# Synthesis of the copy, by the top's synthesis stage with the copy's RTL
ECO_COUNTERS_SYNTH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(ECO_COUNTERS_SYNTH_VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TOP_BANK_VIEWS=$(abspath $(TOP_BANK_VIEWS)) TOP_RTL_DIR=$(ECO_COUNTERS_SRC)/rtl
ECO_COUNTERS_SYNTH_INPUTS = $(TOP_BANK_FILES) constraints/vue/func.sdc flow/vue/config.mk

.PHONY: eco-counters-synth
eco-counters-synth: eco-counters-copy top-views
	@mkdir -p $(ECO_COUNTERS_SYNTH)
	@{ echo "tools: $(ECO_COUNTERS_TOOLS)"; cat $(ECO_COUNTERS)/copy.sha256; \
	   cd $(TOP_ROOT) && sha256sum $(patsubst $(TOP_ROOT)/%,%,$(ECO_COUNTERS_SYNTH_INPUTS)); \
	 } > $(ECO_COUNTERS_SYNTH)/synth.sha256.new
	@cd $(ECO_COUNTERS_SYNTH) && \
	if [ -f 1_synth.odb ] && cmp -s synth.sha256.new synth.sha256; then \
	  touch 1_* && rm synth.sha256.new && echo "eco-counters-synth: inputs unchanged, results kept"; \
	else \
	  rm -f synth.sha256 && \
	  $(ECO_COUNTERS_SYNTH_ORFS) clean_synth && $(ECO_COUNTERS_SYNTH_ORFS) synth && \
	  mv synth.sha256.new synth.sha256; \
	fi

# Cells and area that the change adds at synthesis
.PHONY: eco-counters-size
eco-counters-size: eco-counters-synth top-synth
	python3 $(TOP_ROOT)/eco/counters/size.py $(TOP_REPORTS)/synth_stat.txt \
	  $(TOP_WORK)/reports/asap7/vue/$(ECO_COUNTERS_SYNTH_VARIANT)/synth_stat.txt

# The ECO stage
# It starts from release 1.2's routed top, which make rebuilds by the frozen
# scripts (top-eco). That database's MD5 in the release 1.2 run is below;
# eco-counters-start compares the rebuilt one with it.
ECO_COUNTERS_START_MD5 = ddb573763278fb70cf434c91332ed92e
ECO_COUNTERS_INPUTS = eco/counters/eco.tcl eco/counters/route_again.tcl eco/counters/finish.tcl \
  eco/counters/figures.tcl eco/counters/counters.mk flow/vue/shift_paths.tcl \
  flow/vue/fastroute.tcl flow/vue/global_route.tcl $(abspath $(TOP_ECO_BANK_GDS))
ECO_COUNTERS_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(ECO_COUNTERS_VARIANT) \
  ADDITIONAL_GDS=$(abspath $(TOP_ECO_BANK_GDS)) COUNTERS_ECO_START=$(TOP_ECO_RESULTS) TOP_ROOT=$(TOP_ROOT)

.PHONY: eco-counters
eco-counters: top-eco eco-counters-synth
	@mkdir -p $(ECO_COUNTERS_RESULTS)
	@{ echo "tools: $(ECO_COUNTERS_TOOLS)"; cat $(TOP_ECO_RESULTS)/top-eco.sha256; md5sum < $(TOP_ECO_RESULTS)/6_final.odb; \
	   cd $(TOP_ROOT) && sha256sum $(patsubst $(TOP_ROOT)/%,%,$(ECO_COUNTERS_INPUTS)); \
	 } > $(ECO_COUNTERS_RESULTS)/eco-counters.sha256.new
	@cd $(ECO_COUNTERS_RESULTS) && \
	if [ -f 6_final.gds ] && cmp -s eco-counters.sha256.new eco-counters.sha256; then \
	  touch 6_* && rm eco-counters.sha256.new && echo "eco-counters: inputs unchanged, results kept"; \
	else \
	  rm -f eco-counters.sha256 6_* && started=$$(date +%s) && \
	  $(ECO_COUNTERS_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/eco/counters/eco.tcl RUN_LOG_NAME_STEM=6_0_counters && \
	  for round in 1 2 3; do \
	    read markers open_nets < 6_counters_left.txt || exit 1; \
	    [ "$$markers" -eq 0 ] && [ "$$open_nets" -eq 0 ] && break; \
	    $(ECO_COUNTERS_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/eco/counters/route_again.tcl \
	      COUNTERS_ECO_ROUND=$$round RUN_LOG_NAME_STEM=6_0_counters_route_$$round || exit 1; \
	  done && \
	  $(ECO_COUNTERS_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/eco/counters/finish.tcl RUN_LOG_NAME_STEM=6_0_counters_finish && \
	  $(ECO_COUNTERS_ORFS) do-6_report do-gds && \
	  cp 6_1_fill.sdc 6_final.sdc && \
	  echo "eco-counters: $$(( ($$(date +%s) - started) / 60 )) min" | tee -a $(ECO_COUNTERS_REPORTS)/6_counters_summary.rpt && \
	  mv eco-counters.sha256.new eco-counters.sha256; \
	fi
	@echo "Summary $(ECO_COUNTERS_REPORTS)/6_counters_summary.rpt"

# The start database against release 1.2's
.PHONY: eco-counters-start
eco-counters-start:
	@md5=$$(md5sum < $(TOP_ECO_RESULTS)/6_final.odb | cut -d' ' -f1); \
	echo "eco-counters-start: $(TOP_ECO_RESULTS)/6_final.odb md5 $$md5, release 1.2 $(ECO_COUNTERS_START_MD5)"; \
	[ "$$md5" = "$(ECO_COUNTERS_START_MD5)" ] || { echo "eco-counters-start: FAIL, the start differs from release 1.2's"; exit 1; }; \
	echo "eco-counters-start: pass"

# Sign-off of the ECO, then flat timing of its top with the bank and the
# project's checks on its netlist and its patched RTL, each in folders of its
# own beside release 1.2's
ECO_COUNTERS_SIGNOFF_FLAGS ?=
ECO_COUNTERS_THREADS ?= 14
.PHONY: eco-counters-signoff eco-counters-checks
eco-counters-signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/vue_counters.toml -j $(ECO_COUNTERS_THREADS) $(ECO_COUNTERS_SIGNOFF_FLAGS) \
	  > $(SIGNOFF_LOGS)/vue_counters.log 2>&1; status=$$?; tail -1 $(SIGNOFF_LOGS)/vue_counters.log; exit $$status

ECO_COUNTERS_CHECKS = \
  "flat-timing FLAT_TOP_VARIANT=$(ECO_COUNTERS_VARIANT) FLAT_TOP_SIGNOFF=$(TOP_ROOT)/build/signoff/vue_counters FLAT_WORK=$(TOP_ROOT)/build/flat-counters FLAT_THREADS=4" \
  "check-scan-top SCAN_TOP_NETLIST=$(ECO_COUNTERS_RESULTS)/6_final.v SCAN_BANK_NETLIST=$(BANK_RESULTS)/6_final.v SCAN_WORK=$(TOP_ROOT)/build/scan-counters" \
  "check-targets TOP_ECO_VARIANT=$(ECO_COUNTERS_VARIANT) TARGET_CHECKS=build/checks-counters" \
  "rtl-checks RTL_CHECK_RTL=$(ECO_COUNTERS_SRC)/rtl RTL_CHECK_WORK=$(TOP_ROOT)/build/checks-counters/rtl"

eco-counters-checks: eco-counters-copy eco-counters-start
	@status=0; \
	for check in $(ECO_COUNTERS_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Pictures of the ECO's top, with the new cells marked
.PHONY: eco-counters-picture
eco-counters-picture:
	$(ECO_COUNTERS_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/eco/counters/picture.tcl RUN_LOG_NAME_STEM=6_counters_picture
	python3 $(TOP_ROOT)/eco/counters/picture.py $(ECO_COUNTERS_REPORTS)/6_counters_boxes.txt $(ECO_COUNTERS_REPORTS)/6_counters
	@echo "Pictures $(ECO_COUNTERS_REPORTS)/6_counters.png $(ECO_COUNTERS_REPORTS)/6_counters_south.png"
