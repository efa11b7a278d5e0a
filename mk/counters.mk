# The release counters alone: back-to-back carries, forwarding from the last two writes, and reads during traffic

counters_work = $(BUILD)/w_counters
counters_run = mkdir -p $(2) && $(call simulate_bench,counters_tb,--seed 1 tests/counters_tb.sv $(1) $(MODELS)) \
	> $(2)/counters.log 2>&1; status=$$?; grep -E '^(ERROR|BENCH|[0-9]+ reads)' $(2)/counters.log | head -4

.PHONY: counters-unit counters-unit-bad

counters-unit: counters-unit-bad
	$(call counters_run,rtl/rrp_counters.v rtl/rrp_mem_rf128x64.v,$(counters_work)); \
		grep -q '^BENCH PASS' $(counters_work)/counters.log && test $$status -eq 0

# The top's mutant 30 (bit 11 of the last written word stuck at 1) must give wrong counts through the forwarding
# of the word written two cycles before.
counters-unit-bad:
	@mkdir -p $(counters_work)/bad
	patch -s -o - rtl/rrp_counters.v tests/cases/counters_last_word.diff > $(counters_work)/bad/rrp_counters.v
	$(call counters_run,$(counters_work)/bad/rrp_counters.v rtl/rrp_mem_rf128x64.v,$(counters_work)/bad); \
		test $$status -ne 0 || grep -q '^BENCH FAIL' $(counters_work)/bad/counters.log
	grep -q '^ERROR flow [0-9]* read' $(counters_work)/bad/counters.log
