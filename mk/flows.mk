# rrp_top at FLOWS = 256 on the RTL, a size that the sign-off bench cannot set

# The kit cells that the RTL instantiates come from the models of the four-state check.
flows_work = $(BUILD)/w_flows
flows_run = mkdir -p $(3) && $(call simulate_bench_at,flows_tb,$(1),tests/flows_tb.sv $(2) $(MODELS) $(xstate_cells)) \
	> $(3)/flows.log 2>&1; status=$$?; grep -E '^(FAIL|FLOWS|flow |AHB wait)' $(3)/flows.log | tail -20

.PHONY: flows-256 flows-256-bad

flows-256: flows-256-bad
	$(call flows_run,256,$(RTL),$(flows_work)); grep -q '^FLOWS PASS' $(flows_work)/flows.log && test $$status -eq 0

# A slice with a default of its own must lose the writes and the completion of its upper flows, and a top given
# FLOWS = 256 over slices of 128 must not build.
flows-256-bad:
	@mkdir -p $(flows_work)/bad $(flows_work)/apart
	patch -s -o - rtl/rrp_slice.v tests/cases/flows_slice_default.diff > $(flows_work)/bad/rrp_slice.v
	$(call flows_run,256,$(filter-out rtl/rrp_slice.v,$(RTL)) $(flows_work)/bad/rrp_slice.v,$(flows_work)/bad); \
		test $$status -ne 0 && grep -q '^FLOWS FAIL' $(flows_work)/bad/flows.log \
		&& grep -q 'BURST of slice 0 flow c1 is 0' $(flows_work)/bad/flows.log \
		&& grep -q 'flow 95 taken at cycle [0-9]* never left' $(flows_work)/bad/flows.log
	$(call flows_run,128,$(RTL),$(flows_work)/apart); \
		test $$status -ne 0 && grep -q 'rrp_top_flows_differ_from_slices' $(flows_work)/apart/flows.log
