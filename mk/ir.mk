# Static IR drop maps from the voltage files of the sign-off runs

IR_SLICE_RUN ?= $(BUILD)/signoff/rrp_slice
IR_TOP_RUN ?= $(BUILD)/signoff/rrp_top
IR_IMAGES ?= $(BUILD)/w_ir
ir_dir = $(BUILD)/w_ir
ir_map = $(PYTHON) scripts/ir_map.py

.PHONY: ir-maps ir-map-slice ir-map-top ir-map-check

# The runs are read where sign-off left them and are not prerequisites, so these targets never start a run.
# Give IR_IMAGES=doc/img to refresh the pictures of the documents.
ir-maps: ir-map-slice ir-map-top

ir-map-slice:
	@mkdir -p $(ir_dir)
	$(ir_map) $(IR_SLICE_RUN) --name rrp_slice --limits signoff/rrp_slice.limits.toml \
		--images $(IR_IMAGES)/ir_slice_ --text $(ir_dir)/ir_slice_spots.txt

ir-map-top:
	@mkdir -p $(ir_dir)
	$(ir_map) $(IR_TOP_RUN) --name rrp_top --limits signoff/rrp_top.limits.toml \
		--images $(IR_IMAGES)/ir_top_ --text $(ir_dir)/ir_top_spots.txt

check-scripts: ir-map-check

# each cut or doctored voltage file must stop the maps with its own message
ir-map-check:
	@mkdir -p $(ir_dir)/check
	! $(ir_map) tests/cases/ir_bad_line --name bad --supply 0.7 --images $(ir_dir)/check/ 2> $(ir_dir)/check/bad_line.txt
	grep -q 'VDD.voltage.csv:4: cannot read' $(ir_dir)/check/bad_line.txt
	! $(ir_map) tests/cases/ir_bad_line --nets VSS --name bad --supply 0.7 --images $(ir_dir)/check/ 2> $(ir_dir)/check/short_line.txt
	grep -q 'VSS.voltage.csv:4: 4 fields where the header has 6' $(ir_dir)/check/short_line.txt
	! $(ir_map) tests/cases/ir_cut --name bad --supply 0.7 --images $(ir_dir)/check/ 2> $(ir_dir)/check/header_only.txt
	grep -q 'VDD.voltage.csv: header only' $(ir_dir)/check/header_only.txt
	! $(ir_map) tests/cases/ir_cut --nets VSS --name bad --supply 0.7 --images $(ir_dir)/check/ 2> $(ir_dir)/check/empty.txt
	grep -q 'VSS.voltage.csv: empty file' $(ir_dir)/check/empty.txt
	! $(ir_map) tests/cases/ir_cut --nets GND --name bad --supply 0.7 --images $(ir_dir)/check/ 2> $(ir_dir)/check/missing.txt
	grep -q 'GND.voltage.csv: no such file' $(ir_dir)/check/missing.txt
