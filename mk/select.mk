# Release order and release slots of the search on rrp_slice, at the smallest, a middle and the largest FLOWS

SELECT_RTL ?= $(RTL)
SELECT_FLOWS ?= 128 144 256
select_work = $(BUILD)/w_select_order
select_cells = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

.PHONY: select-order

select-order:
	@mkdir -p $(select_work)
	status=0; for flows in $(SELECT_FLOWS); do \
		$(call simulate_sized,select_tb,$$flows,tests/select_tb.sv $(SELECT_RTL) $(MODELS) $(select_cells)) +drains=200 \
			> $(select_work)/flows_$$flows.log 2>&1 || status=1; \
		grep -h 'SELECT ERROR' $(select_work)/flows_$$flows.log | head -2; \
		grep -h '^FLOWS' $(select_work)/flows_$$flows.log; \
		grep -q '^SELECT PASS' $(select_work)/flows_$$flows.log || status=1; \
	done; exit $$status
