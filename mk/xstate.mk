# Four-state reset check of rrp_top on the RTL

# The clock gate cell comes from the kit's models. A bad case replaces RTL files through XSTATE_RTL.
XSTATE_RTL ?= $(RTL)
xstate_work = $(BUILD)/w_xstate
xstate_cells = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

.PHONY: xstate xstate-bad

xstate:
	@mkdir -p $(xstate_work)
	$(call simulate_bench,xstate_tb,tests/xstate_tb.sv $(XSTATE_RTL) $(MODELS) $(xstate_cells)) \
		> $(xstate_work)/xstate.log 2>&1; status=$$?; grep -v '^\s*$$' $(xstate_work)/xstate.log | tail -12; \
		grep -q '^XSTATE PASS' $(xstate_work)/xstate.log && test $$status -eq 0

# BIST status flops without reset must make the check fail on mbist_done and mbist_fail.
xstate-bad:
	! $(MAKE) --no-print-directory xstate xstate_work=$(xstate_work)/bad \
		XSTATE_RTL="$(filter-out rtl/rrp_mbist.v,$(RTL)) tests/cases/rrp_mbist_unreset.v"
	grep -q 'mbist_done is unknown' $(xstate_work)/bad/xstate.log
	grep -q '^XSTATE FAIL' $(xstate_work)/bad/xstate.log
