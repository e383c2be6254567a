# RTL checks in Icarus: four-state outputs after reset, latency, cache decision

RTL_CHECK = bash $(CURDIR)/scripts/rtl_check.sh
RTL_CHECK_WORK = $(CURDIR)/build/checks
RTL_CHECK_CASES = $(CURDIR)/tests/cases

.PHONY: rtl-checks check-four-state check-four-state-faults check-latency check-latency-faults \
  check-cache-decision check-cache-decision-faults

rtl-checks: check-four-state check-four-state-faults check-latency check-latency-faults \
  check-cache-decision check-cache-decision-faults

check-four-state:
	$(RTL_CHECK) four_state vue_four_state_tb $(RTL_CHECK_WORK)/four_state

# One copy without the credit counters' reset, one without the bank queue count's
check-four-state-faults:
	$(RTL_CHECK) --expect-fail "unknown u_crossbar.credit in" four_state vue_four_state_tb \
	  $(RTL_CHECK_WORK)/four_state_credit $(RTL_CHECK_CASES)/four_state_credit_reset.patch
	$(RTL_CHECK) --expect-fail "unknown u_bank0.req_credit in" four_state vue_four_state_tb \
	  $(RTL_CHECK_WORK)/four_state_queue $(RTL_CHECK_CASES)/four_state_queue_count_reset.patch

check-latency:
	$(RTL_CHECK) latency vue_latency_tb $(RTL_CHECK_WORK)/latency

# The plan keeps one spare cycle, so the copy adds two link registers and must
# measure exactly eight cycles
check-latency-faults:
	$(RTL_CHECK) --expect-fail "FAIL latency: maximum 8 cycles" latency vue_latency_tb \
	  $(RTL_CHECK_WORK)/latency_faults $(RTL_CHECK_CASES)/latency_two_link_stages.patch

check-cache-decision:
	$(RTL_CHECK) cache_decision vue_cache_decision_tb $(RTL_CHECK_WORK)/cache_decision

check-cache-decision-faults:
	$(RTL_CHECK) --expect-fail "not registered one cycle later" cache_decision vue_cache_decision_tb \
	  $(RTL_CHECK_WORK)/cache_decision_faults $(RTL_CHECK_CASES)/cache_two_cycle_decision.patch
