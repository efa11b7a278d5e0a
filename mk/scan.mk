# Scan shift simulation of each level's final netlist through every chain

KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
scan_work = $(BUILD)/w_scan/$(1)
scan_shift = mkdir -p $(call scan_work,$(1)) && $(PYTHON) scripts/scan_shift.py --work $(call scan_work,$(1)) \
	--cells $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*.v) $(KIT_CELL_MODELS)/empty.v --model $(MODELS) \
	--simulate "$(call simulate_netlist,scan_shift_tb,$(call scan_work,$(1))/files.f)"

.PHONY: scan-shift-slice scan-shift-top scan-shift-bad

# The netlists are read where the flow left them, so that these targets never start a layout stage. The slice
# holds test_mode high as the top's shift mode does, since the slice's pin comes from the top's.
scan-shift-slice:
	$(call scan_shift,slice) --top rrp_slice --netlist $(BUILD)/slice/final.v \
		--sdc constraints/rrp_slice.shift.sdc --hold test_mode=1 --hold rst_n=1

scan-shift-top:
	$(call scan_shift,top) --top rrp_top --netlist $(BUILD)/top/final.v $(BUILD)/slice/views/rrp_slice.v \
		--sdc constraints/rrp_top.shift.sdc --hold rst_n=1 --hold hresetn=1

# The broken netlist must fail on both faults, with its sound chain passing.
scan-shift-bad:
	$(call scan_shift,bad) --top scan_broken --netlist tests/cases/scan_broken.v --clock clk \
		--hold scan_en=1 --hold rst_n=1 > $(call scan_work,bad)/result.txt; \
		status=$$?; cat $(call scan_work,bad)/result.txt; test $$status -ne 0
	grep -q 'scan_out\[0\] .* PASS' $(call scan_work,bad)/result.txt
	grep -q 'scan_out\[1\] .* FAIL  first at' $(call scan_work,bad)/result.txt
	grep -q 'scan_out\[2\] .* FAIL  cannot trace' $(call scan_work,bad)/result.txt
