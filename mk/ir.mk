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

# Static IR drop at SS, in configurations of their own beside the signed-off ones
IR_SS_SLICE_RUN ?= $(BUILD)/signoff/ir-ss-slice
IR_SS_TOP_RUN ?= $(BUILD)/signoff/ir-ss-top

.PHONY: ir-ss-slice ir-ss-top ir-stack ir-stack-signoff ir-stack-check

ir-ss-slice ir-ss-top: ir-ss-%:
	signoff run signoff/rrp_$*_ss.toml -j $(THREADS) --only ir --out $(BUILD)/signoff/ir-ss-$*

# Both levels' drops added per rail, at the typical corner of the whole runs and at SS. The runs are read
# where sign-off left them, so this target starts none.
ir-stack:
	@mkdir -p $(ir_dir)
	$(PYTHON) scripts/ir_stack.py --corner typical $(IR_SLICE_RUN) $(IR_TOP_RUN) \
		--corner SS $(IR_SS_SLICE_RUN) $(IR_SS_TOP_RUN) --text $(ir_dir)/ir_stack.txt

# The SS runs go one after the other, since each needs several GB, and the stack reads them.
ir-stack-signoff:
	status=0; \
	$(MAKE) ir-ss-slice || status=1; \
	$(MAKE) ir-ss-top || status=1; \
	$(MAKE) ir-stack || status=1; \
	exit $$status

check-scripts: ir-stack-check

# The sound pair must pass, and a node over the limit, a slice node missing and a cut line must each fail with
# their own message.
ir_stack_cases = tests/cases/ir_stack
ir_stack_case = $(PYTHON) scripts/ir_stack.py --margin-share 0.25 --corner typical $(ir_stack_cases)/slice

ir-stack-check:
	@mkdir -p $(ir_dir)/check
	$(ir_stack_case) $(ir_stack_cases)/top > $(ir_dir)/check/stack_sound.txt
	! $(ir_stack_case) $(ir_stack_cases)/top_hot > $(ir_dir)/check/stack_hot.txt
	grep -q '^FAIL VDD: 4.174% at 1.25x (limit 3%), u_slice1' $(ir_dir)/check/stack_hot.txt
	! $(ir_stack_case) $(ir_stack_cases)/top_no_node 2> $(ir_dir)/check/stack_no_node.txt
	grep -q 'top_no_node/ir/VDD.voltage.csv: no node of u_slice2' $(ir_dir)/check/stack_no_node.txt
	! $(ir_stack_case) $(ir_stack_cases)/top_cut 2> $(ir_dir)/check/stack_cut.txt
	grep -q 'top_cut/ir/VSS.voltage.csv:5: 4 fields where the header has 6' $(ir_dir)/check/stack_cut.txt
	! $(ir_stack_case) $(ir_stack_cases)/no_such_run 2> $(ir_dir)/check/stack_missing.txt
	grep -q 'no_such_run/ir: no log states a supply voltage' $(ir_dir)/check/stack_missing.txt
	! $(ir_stack_case) $(ir_stack_cases)/top_no_power 2> $(ir_dir)/check/stack_no_power.txt
	grep -q 'u_slice0 draws no power' $(ir_dir)/check/stack_no_power.txt
	! $(ir_stack_case) $(ir_stack_cases)/top_solve_zero 2> $(ir_dir)/check/stack_solve_zero.txt
	grep -q 'u_slice0 draws no power' $(ir_dir)/check/stack_solve_zero.txt
