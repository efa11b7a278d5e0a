# Flat timing of the top over the slices' own netlist and parasitics

flat_dir := $(BUILD)/w_flat
flat_runs := func_SS func_FF shift_SS shift_FF
flat_reports := $(flat_runs:%=$(flat_dir)/%.rpt)

.PHONY: flat-timing flat-summary-check

# Two sessions at a time, two threads each.
flat-timing:
	$(MAKE) --no-print-directory -j 2 $(flat_reports)
	$(PYTHON) scripts/flat_summary.py $(flat_reports) | tee $(flat_dir)/summary.txt; exit $${PIPESTATUS[0]}

# The sessions run every time. The layouts they read are not named as prerequisites, since the pattern
# rules of the layout stages would then offer to rebuild build/top/final.v from a stage database.
$(flat_reports): $(flat_dir)/%.rpt: FORCE
	@mkdir -p $(@D)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_REPORT=$@ \
		$(LAYOUT) scripts/flat_timing.tcl > $(flat_dir)/$*.log 2>&1 || (rm -f $@; tail -20 $(flat_dir)/$*.log; exit 1)

$(flat_reports): THREADS = 2

check-scripts: flat-summary-check

# the summary must fail on a cut and on a doctored report
flat-summary-check:
	! $(PYTHON) scripts/flat_summary.py tests/cases/flat_truncated.rpt
	! $(PYTHON) scripts/flat_summary.py tests/cases/flat_skew.rpt
