# Release order and release slots of the search on rrp_slice, at the smallest, a middle and the largest FLOWS

SELECT_RTL ?= $(RTL)
SELECT_FLOWS ?= 128 144 256
select_work = $(BUILD)/w_select_order
select_cells = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

.PHONY: select-order select-order-bad

select-order:
	@mkdir -p $(select_work)
	@status=0; for flows in $(SELECT_FLOWS); do \
		$(call simulate_sized,select_tb,$$flows,tests/select_tb.sv $(SELECT_RTL) $(MODELS) $(select_cells)) +drains=200 \
			> $(select_work)/flows_$$flows.log 2>&1 || status=1; \
		grep -h 'SELECT ERROR' $(select_work)/flows_$$flows.log | head -2; \
		grep -h '^FLOWS' $(select_work)/flows_$$flows.log; \
		grep -q '^SELECT PASS' $(select_work)/flows_$$flows.log || status=1; \
	done; exit $$status

# The search as it was before the release-order bound held, one with a single hold register, the present one
# without the floor of a dropped candidate or without the floor of a tree candidate that lost its
# eligibility, and one whose groups never offer their previous pick again. All but the last must break the
# bound, the last must lose slots.
select_bad = $(select_work)/bad_$(1)

define select_bad_case
	rm -rf $(call select_bad,$(1)) && mkdir -p $(call select_bad,$(1))/rtl && cp $(RTL) $(call select_bad,$(1))/rtl/
	patch -s -d $(call select_bad,$(1))/rtl < tests/cases/select_$(1).diff
	! $(MAKE) --no-print-directory select-order SELECT_FLOWS=128 select_work=$(call select_bad,$(1)) \
		SELECT_RTL="$(addprefix $(call select_bad,$(1))/,$(RTL))"
	grep -q '$(2)' $(call select_bad,$(1))/flows_128.log
	grep -q '^SELECT FAIL' $(call select_bad,$(1))/flows_128.log
endef

select-order-bad:
	$(call select_bad_case,hidden_pick,while flow .* had waited since)
	$(call select_bad_case,one_hold,while flow .* had waited since)
	$(call select_bad_case,no_drop_floor,while flow .* had waited since)
	$(call select_bad_case,no_tree_floor,while flow .* had waited since)
	$(call select_bad_case,no_reoffer,no release while at least)
