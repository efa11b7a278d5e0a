# Write bus: three stages on every bit, and each stage's flops in their slice's column and row

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
wbus_lefs := $(foreach lef,$(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(KIT_LEF)/$(macro).lef),--lef $(lef))
wbus_dir := $(BUILD)/w_wbus
wbus_stages = $(PYTHON) scripts/wbus_stages.py $(wbus_lefs)
wbus_place = $(PYTHON) scripts/wbus_place.py $(wbus_lefs) --settings flow/rrp_slice/settings.tcl

.PHONY: wbus-check wbus-stages wbus-place wbus-bad

wbus-check: wbus-stages wbus-place

# The final netlists and layouts are read where the flow left them, so these targets never start a stage.
wbus-stages:
	@mkdir -p $(wbus_dir)
	$(wbus_stages) --top $(BUILD)/top/final.v --block $(BUILD)/slice/final.v \
		| tee $(wbus_dir)/stages.txt; exit $${PIPESTATUS[0]}

wbus-place:
	@mkdir -p $(wbus_dir)
	$(wbus_place) --def $(BUILD)/slice/final.def --top-def $(BUILD)/top/final.def \
		| tee $(wbus_dir)/place.txt; exit $${PIPESTATUS[0]}

check-scripts: wbus-bad

# Each bad netlist or placement must fail with its own message, and the sound bits must still pass.
wbus-bad:
	@mkdir -p $(wbus_dir)/bad
	! $(wbus_stages) --top tests/cases/wbus_bad_top.v --block tests/cases/wbus_bad_slice.v --channels 2 \
		> $(wbus_dir)/bad/stages.txt
	cat $(wbus_dir)/bad/stages.txt
	grep -q '^wbus0: 2 bits traced of 3: 1 with 2 flops, 1 with 3 flops' $(wbus_dir)/bad/stages.txt
	grep -q 'wbus0_out_data\[1\]: 2 flops' $(wbus_dir)/bad/stages.txt
	grep -q 'wbus0_out_valid: not traced: .* NAND2xp33_ASAP7_75t_R' $(wbus_dir)/bad/stages.txt
	grep -q 'wbus1_out_data\[0\]: not traced: .* TIELOx1_ASAP7_75t_R' $(wbus_dir)/bad/stages.txt
	! $(wbus_stages) --top tests/cases/wbus_unparsed.v --block tests/cases/wbus_bad_slice.v --channels 1 \
		> $(wbus_dir)/bad/unparsed.txt
	grep -q 'wbus_unparsed.v:9: connection by position' $(wbus_dir)/bad/unparsed.txt
	! $(wbus_stages) --top tests/cases/wbus_unknown_cell.v --block tests/cases/wbus_bad_slice.v --channels 1 \
		> $(wbus_dir)/bad/unknown.txt
	grep -q 'unknown cell BUFx2_ASAP7_75t_Q' $(wbus_dir)/bad/unknown.txt
	! $(wbus_place) --def tests/cases/wbus_place_bad_slice.def --top-def tests/cases/wbus_place_bad_top.def \
		--channels 2 --bits 2 > $(wbus_dir)/bad/place.txt
	cat $(wbus_dir)/bad/place.txt
	grep -q 'u_slice0.u_wbus.stage2_data\[0\].* outside the logic column' $(wbus_dir)/bad/place.txt
	grep -q 'u_slice0.u_wbus.stage3_valid.* outside the south row' $(wbus_dir)/bad/place.txt
	grep -q 'u_slice1.u_wbus.stage1_data\[0\].* outside the north row' $(wbus_dir)/bad/place.txt
	! grep -q 'u_slice0.u_wbus.stage1' $(wbus_dir)/bad/place.txt
	! $(wbus_place) --def tests/cases/wbus_place_bad_slice.def --top-def tests/cases/wbus_place_bad_top.def \
		--channels 4 --bits 601 > $(wbus_dir)/bad/missing.txt
	grep -q 'stage 1: 2 flops, expected 601' $(wbus_dir)/bad/missing.txt
	grep -q 'u_slice2 is not in' $(wbus_dir)/bad/missing.txt
