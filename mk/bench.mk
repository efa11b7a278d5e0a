# Bad cases of the testbench's checks, each on a patched copy of the RTL

bench_bad_work = $(BUILD)/w_bench_bad

.PHONY: bench-bad

# NAME RUN MESSAGE [DIFF]: tests/cases/bench_NAME.diff, or DIFF, must end run RUN with BENCH FAIL and MESSAGE
define bench_bad_case
	rm -rf $(bench_bad_work)/$(1) && mkdir -p $(bench_bad_work)/$(1)/rtl && cp $(RTL) $(bench_bad_work)/$(1)/rtl/
	patch -s -d $(bench_bad_work)/$(1)/rtl < $(or $(4),tests/cases/bench_$(1).diff)
	$(call simulate_bench,tb,$(MODELS) $(xstate_cells) $(addprefix $(bench_bad_work)/$(1)/,$(RTL)) model/rrp_model.sv tb/tb.sv) \
		+test=$(2) > $(bench_bad_work)/$(1)/bench.log 2>&1; grep -E '^(BENCH|MODEL ERROR)' $(bench_bad_work)/$(1)/bench.log | head -3
	grep -q '^BENCH FAIL' $(bench_bad_work)/$(1)/bench.log
	grep -q '$(3)' $(bench_bad_work)/$(1)/bench.log
endef

bench-bad:
	$(call bench_bad_case,busy_neighbour,contend,released 3 completions with port 1 busy and port 0 free)
	$(call bench_bad_case,successor_parity,nearfull,while flow .* had waited since)
	$(call bench_bad_case,second_dropped,nearfull,while flow .* had waited since)
	$(call bench_bad_case,settings_held,ahb,times on host2 more than 20 cycles after PORT_MAP)
	$(call bench_bad_case,zero_burst_uncapped,nearfull,so the cut missed the drain)
	$(call bench_bad_case,no_drop_floor,nearfull,while flow .* had waited since,tests/cases/select_no_drop_floor.diff)
	$(call bench_bad_case,no_tree_floor,nearfull,while flow .* had waited since,tests/cases/select_no_tree_floor.diff)
