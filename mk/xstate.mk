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

# Four-state run of a PORT_MAP write whose last edge finds hresetn unknown: the channels to the core and the
# core's settings must stay known, and the core must hold the old set or the new one.
SETTINGS_RTL ?= $(RTL)
settings_work = $(BUILD)/w_settings

.PHONY: settings-cut settings-cut-run settings-cut-bad

settings-cut: settings-cut-bad settings-cut-run

settings-cut-run:
	@mkdir -p $(settings_work)
	$(call simulate_bench,settings_cut_tb,tests/settings_cut_tb.sv $(SETTINGS_RTL) $(MODELS) $(xstate_cells)) \
		> $(settings_work)/settings.log 2>&1; status=$$?; grep -E '^(SETTINGS|the core)|unknown at' $(settings_work)/settings.log | head -12; \
		grep -q '^SETTINGS PASS' $(settings_work)/settings.log && test $$status -eq 0

settings-cut-bad:
	@mkdir -p $(settings_work)/bad
	patch -s -o - rtl/rrp_regs.v tests/cases/settings_raw_hresetn.diff > $(settings_work)/bad/rrp_regs.v
	! $(MAKE) --no-print-directory settings-cut-run settings_work=$(settings_work)/bad \
		SETTINGS_RTL="$(filter-out rtl/rrp_regs.v,$(RTL)) $(settings_work)/bad/rrp_regs.v"
	grep -q 'a settings request is unknown' $(settings_work)/bad/settings.log
	grep -q '^SETTINGS FAIL' $(settings_work)/bad/settings.log

# PORT_MAP writes on the AHB block alone, back to back or spaced: each must reach the core within 20 clk cycles
DELAY_RTL ?= rtl/rrp_regs.v
delay_work = $(BUILD)/w_settings_delay

.PHONY: settings-delay settings-delay-run settings-delay-bad

settings-delay: settings-delay-bad settings-delay-run

settings-delay-run:
	@mkdir -p $(delay_work)
	$(call simulate_bench,settings_delay_tb,--seed 1 tests/settings_delay_tb.sv $(DELAY_RTL) rtl/rrp_regs_core.v rtl/rrp_sync.v) \
		> $(delay_work)/delay.log 2>&1; status=$$?; grep -E '^SETTINGS DELAY|writes reached' $(delay_work)/delay.log | head -8; \
		grep -q '^SETTINGS DELAY PASS' $(delay_work)/delay.log && test $$status -eq 0

settings-delay-bad:
	@mkdir -p $(delay_work)/bad
	patch -s -o - rtl/rrp_regs.v tests/cases/bench_settings_held.diff > $(delay_work)/bad/rrp_regs.v
	! $(MAKE) --no-print-directory settings-delay-run delay_work=$(delay_work)/bad DELAY_RTL=$(delay_work)/bad/rrp_regs.v
	grep -q '^SETTINGS DELAY FAIL: write' $(delay_work)/bad/delay.log
