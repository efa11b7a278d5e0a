# rrp_top at FLOWS = 256 on the RTL, a size that the sign-off bench cannot set

# The kit cells that the RTL instantiates come from the models of the four-state check.
flows_work = $(BUILD)/w_flows
flows_run = mkdir -p $(2) && $(call simulate_bench,flows_tb,tests/flows_tb.sv $(1) $(MODELS) $(xstate_cells)) \
	> $(2)/flows.log 2>&1; status=$$?; grep -E '^(FAIL|FLOWS|flow |AHB wait)' $(2)/flows.log | tail -20

.PHONY: flows-256 flows-256-bad

flows-256: flows-256-bad
	$(call flows_run,$(RTL),$(flows_work)); grep -q '^FLOWS PASS' $(flows_work)/flows.log && test $$status -eq 0

# Slice 0 left at its own default must lose the writes and the completion of its upper flows.
flows-256-bad:
	@mkdir -p $(flows_work)/bad
	patch -s -o $(flows_work)/bad/rrp_top.v rtl/rrp_top.v tests/cases/flows_not_passed.diff
	$(call flows_run,$(filter-out rtl/rrp_top.v,$(RTL)) $(flows_work)/bad/rrp_top.v,$(flows_work)/bad); \
		test $$status -ne 0 && grep -q '^FLOWS FAIL' $(flows_work)/bad/flows.log \
		&& grep -q 'BURST of slice 0 flow c1 is 0' $(flows_work)/bad/flows.log \
		&& grep -q 'flow 95 taken at cycle [0-9]* never left' $(flows_work)/bad/flows.log
