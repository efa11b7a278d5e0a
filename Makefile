# Cloverleaf-RRP build: synthesis, layout stages, hand-off views and checks

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
BUILD := build
RTL := $(sort $(wildcard rtl/*.v))
MODELS := $(sort $(wildcard macros/*.v))
PYTHON ?= python3

# The slice is hardened once and placed four times, so both levels are built at one FLOWS: the macro
# RRP_FLOWS, whose default each of the two files holds. They must agree, because the slice is also synthesized
# and laid out alone.
FLOWS := $(shell sed -n 's/^`define RRP_FLOWS \([0-9][0-9]*\)$$/\1/p' rtl/rrp_top.v)
slice_flows := $(shell sed -n 's/^`define RRP_FLOWS \([0-9][0-9]*\)$$/\1/p' rtl/rrp_slice.v)
ifneq ($(FLOWS),$(slice_flows))
$(error RRP_FLOWS is '$(FLOWS)' in rtl/rrp_top.v and '$(slice_flows)' in rtl/rrp_slice.v; they must agree)
endif

# Stages are redone when the content of an input changes, not its date. Each input has a stamp that holds its
# hash and is rewritten only when the hash differs, and targets depend on the stamps.
hashes = $(patsubst %,$(BUILD)/hash/%.sha,$(1))

$(BUILD)/hash/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@

.PHONY: FORCE
FORCE:

include tools/tools.mk

# further checks, one file an area
include $(sort $(wildcard mk/*.mk))

.PHONY: all lint bench synth-slice synth-top flow-slice flow-top views signoff check ci lock \
	check-scripts early-slice early-top floorplan-slice floorplan-top equiv-slice equiv-top routed-slice routed-top \
	rtl-slice rtl-top coverage-slice coverage-top slvt-slice slvt-top clean

all: views

# RTL
lint: lint-rtl

lock:
	signoff lock

bench:
	signoff run signoff/rrp_top.toml -j $(THREADS) --only design,bench

rtl-slice rtl-top: rtl-%:
	signoff run signoff/rrp_$*.toml -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff/rtl-$*

coverage-slice coverage-top: coverage-%:
	signoff run signoff/rrp_$*.toml -j $(THREADS) --only coverage --out $(BUILD)/signoff/coverage-$*

# synthesis
synth-slice: $(BUILD)/synth/rrp_slice/rrp_slice.v
synth-top: $(BUILD)/synth/rrp_top/rrp_top.v

slvt-slice: $(BUILD)/synth/rrp_slice/rrp_slice.v
slvt-top: $(BUILD)/synth/rrp_top/rrp_top.v
slvt-slice slvt-top:
	$(PYTHON) scripts/cell_counts.py $<
	$(PYTHON) scripts/slvt_share.py $<

# layout
# Each numbered script under flow/ or flow/LEVEL/ is one stage, the level's own script taking the place of a
# shared one of the same name. Stages run in the order of their numbers, which a plain sort would put 10
# ahead of 2. A stage reads the database of the stage before it, or the netlist for the first, and saves its
# own under build/slice/ or build/top/. The top's stages read the slice's abstract and timing views.
slice_views := $(BUILD)/slice/views/rrp_slice.lef $(foreach corner,SS FF TT,$(BUILD)/slice/views/rrp_slice_$(corner).lib)
stage_script = $(firstword $(wildcard flow/rrp_$(1)/$(2).tcl flow/$(2).tcl))
layout_run = FLOW_LEVEL=rrp_$(1) FLOW_OUT=$(BUILD)/$(1) FLOW_THREADS=$(THREADS)

define layout_level
$(1)_numbered := $$(wildcard flow/[0-9]*_*.tcl flow/rrp_$(1)/[0-9]*_*.tcl)
$(1)_stages := $$(shell printf '%s\n' $$(basename $$(notdir $$(filter-out %_views.tcl,$$($(1)_numbered)))) | sort -u | sort -n)
$(1)_helpers := $$(filter-out $$($(1)_numbered) flow/image.tcl,$$(wildcard flow/*.tcl flow/*.py flow/rrp_$(1)/*.tcl))
$(1)_inputs := $$(call hashes,$$($(1)_helpers) constraints/rrp_$(1).func.sdc $(BUILD)/synth/rrp_$(1)/rrp_$(1).v $(2))
$(1)_last := $$(lastword $$($(1)_stages))

$(BUILD)/$(1)/%.odb:
	@mkdir -p $$(@D)
	$$(call layout_run,$(1)) $$(LAYOUT) $$(call stage_script,$(1),$$*) > $(BUILD)/$(1)/$$*.log 2>&1 \
		|| (tail -30 $(BUILD)/$(1)/$$*.log; exit 1)

flow-$(1): $$(if $$($(1)_last),$(BUILD)/$(1)/$$($(1)_last).odb,no-stages-$(1))
endef

$(eval $(call layout_level,slice,))
$(eval $(call layout_level,top,$(slice_views)))

# Each stage also depends on its own script and on the stage before it.
define stage_order
$(BUILD)/$(1)/$(2).odb: $(call hashes,$(call stage_script,$(1),$(2))) $$($(1)_inputs) $(if $(3),$(call hashes,$(BUILD)/$(1)/$(3).odb))
endef
stage_pairs = $(join $(addsuffix :,$($(1)_stages)),$(wordlist 1,$(words $($(1)_stages)),none $($(1)_stages)))
$(foreach level,slice top,$(foreach pair,$(call stage_pairs,$(level)),\
	$(eval $(call stage_order,$(level),$(word 1,$(subst :, ,$(pair))),$(filter-out none,$(word 2,$(subst :, ,$(pair))))))))

# Hand-off views of a level, from its last stage into build/LEVEL/views/. The views script writes the Liberty
# view and parasitics of one corner a session, and the abstract, netlist and GDS in the SS session. A session
# of each mode writes that mode's constraints. The top's views need the slice's, its GDS the slice's GDS view.
views_script := $(firstword $(wildcard flow/*_views.tcl))
view_corners := SS FF TT
view_modes := func shift
level_views = $(addprefix $(BUILD)/$(1)/views/rrp_$(1),.lef .v .gds $(view_corners:%=_%.lib) \
	$(view_corners:%=_%.spef) $(view_modes:%=.%.sdc))

define views_level
$(BUILD)/$(1)/views/rrp_$(1)_%.lib: $(call hashes,$(views_script) $(BUILD)/$(1)/$($(1)_last).odb) $($(1)_inputs) $(2)
	@mkdir -p $$(@D)
	$(call layout_run,$(1)) FLOW_FINAL=$(BUILD)/$(1)/$($(1)_last).odb FLOW_CORNER=$$* $(LAYOUT) $(views_script) \
		> $(BUILD)/$(1)/views_$$*.log 2>&1 || (tail -30 $(BUILD)/$(1)/views_$$*.log; exit 1)

$(BUILD)/$(1)/views/rrp_$(1).%.sdc: $(call hashes,$(views_script) $(BUILD)/$(1)/$($(1)_last).odb \
		$(view_modes:%=constraints/rrp_$(1).%.sdc)) $($(1)_inputs)
	@mkdir -p $$(@D)
	$(call layout_run,$(1)) FLOW_FINAL=$(BUILD)/$(1)/$($(1)_last).odb FLOW_MODE=$$* $(LAYOUT) $(views_script) \
		> $(BUILD)/$(1)/views_$$*.log 2>&1 || (tail -30 $(BUILD)/$(1)/views_$$*.log; exit 1)

$(BUILD)/$(1)/views/rrp_$(1)_%.spef: $(BUILD)/$(1)/views/rrp_$(1)_%.lib
	@test -f $$@ || (echo "the views session wrote no $$@"; exit 1)

$(BUILD)/$(1)/views/rrp_$(1).lef $(BUILD)/$(1)/views/rrp_$(1).v $(BUILD)/$(1)/views/rrp_$(1).gds: \
		$(BUILD)/$(1)/views/rrp_$(1)_SS.lib
	@test -f $$@ || (echo "the views session wrote no $$@"; exit 1)
endef

$(eval $(call views_level,slice,))
$(eval $(call views_level,top,$(call hashes,$(BUILD)/slice/views/rrp_slice.gds)))

no-stages-%:
	@echo "no layout stages under flow/rrp_$*/"; exit 1

# A stage's database as DEF and Verilog, for the early sign-off run, the floorplan check and the equivalence
# check. These read the placed stage, while the equivalence check takes the last stage that the flow reached.
$(BUILD)/slice/%.def $(BUILD)/slice/%.v &: $(BUILD)/slice/%.odb
	FLOW_DB=$< FLOW_DEF=$(BUILD)/slice/$*.def FLOW_VERILOG=$(BUILD)/slice/$*.v $(LAYOUT) scripts/export_stage.tcl \
		> $(BUILD)/slice/$*.export.log 2>&1

$(BUILD)/top/%.def $(BUILD)/top/%.v &: $(BUILD)/top/%.odb
	FLOW_DB=$< FLOW_DEF=$(BUILD)/top/$*.def FLOW_VERILOG=$(BUILD)/top/$*.v $(LAYOUT) scripts/export_stage.tcl \
		> $(BUILD)/top/$*.export.log 2>&1

placed_stage = $(or $(lastword $(filter %_detail_place,$($(1)_stages))),$($(1)_last))
reached_stage = $(or $(lastword $(foreach stage,$($(1)_stages),$(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage)))),$(call placed_stage,$(1)))
slice_placed := $(BUILD)/slice/$(call placed_stage,slice)
top_placed := $(BUILD)/top/$(call placed_stage,top)

early-slice: $(slice_placed).def
early-top: $(top_placed).def
early-slice early-top: early-%:
	signoff run signoff/rrp_$*.toml -j $(THREADS) --early $<

# The slice's utilization target holds at the floorplan, once the flops have their scan size.
slice_swapped := $(BUILD)/slice/$(firstword $(filter %_scan_swap,$(slice_stages))).def

floorplan-slice: $(slice_placed).def $(slice_placed).v $(slice_swapped)
	$(PYTHON) scripts/check_floorplan.py --level rrp_slice --def $< --floorplan-def $(slice_swapped) \
		--settings flow/rrp_slice/settings.tcl
	$(PYTHON) scripts/slvt_share.py $(slice_placed).v

floorplan-top: $(top_placed).def $(top_placed).v
	$(PYTHON) scripts/check_floorplan.py --level rrp_top --def $< --lef $(BUILD)/slice/views/rrp_slice.lef \
		--settings flow/rrp_top/settings.tcl --sources signoff/rrp_top.toml
	$(PYTHON) scripts/slvt_share.py $(top_placed).v

equiv-slice: $(BUILD)/slice/$(call reached_stage,slice).v $(BUILD)/synth/rrp_slice/rrp_slice.v
equiv-top: $(BUILD)/top/$(call reached_stage,top).v $(BUILD)/synth/rrp_top/rrp_top.v
equiv-slice equiv-top: equiv-%:
	$(EQUIVALENCE) rrp_$* $< $(BUILD)/synth/rrp_$*/stages $(BUILD)/eq/rrp_$* $(RTL)

views: $(call level_views,slice) $(call level_views,top)

$(BUILD)/slice/final.gds: $(BUILD)/slice/$(slice_last).odb
$(BUILD)/top/final.gds: $(BUILD)/top/$(top_last).odb
$(BUILD)/slice/final.gds $(BUILD)/top/final.gds:
	@test -f $@ || (echo "the last stage wrote no $@"; exit 1)

# the whole sign-off, slice first since the top needs its passing run, then the project's own checks
signoff: views $(BUILD)/slice/final.gds $(BUILD)/top/final.gds
	status=0; \
	signoff run signoff/rrp_slice.toml -j $(THREADS) || status=1; \
	signoff run signoff/rrp_top.toml -j $(THREADS) || status=1; \
	$(MAKE) -k floorplan-slice floorplan-top slvt-slice slvt-top scan-shift-slice scan-shift-top flat-timing xstate wbus-check \
		ir-stack-signoff || status=1; \
	exit $$status

# the project's own checks must fail on their bad inputs
check-scripts: scan-shift-bad xstate-bad
	! $(PYTHON) scripts/slvt_share.py tests/cases/slvt_heavy.v
	! $(PYTHON) scripts/check_floorplan.py --level rrp_slice --def tests/cases/floorplan_bad.def \
		--settings tests/cases/floorplan_bad.tcl

# After routing, sign-off judges the legality of the layout, its supply grid, the router's DRC and the slack
# at every corner and mode, as far as the flow got.
routed-slice routed-top: routed-%:
	signoff run signoff/rrp_$*.toml -j $(THREADS) --only placement,macros,grid,routing,slack --out $(BUILD)/signoff/routed-$*

# CI: every step runs and is counted, in three lanes side by side. The first carries both levels' synthesis
# and flow, the slice first since the top needs its views, and the top's placed checks. The other two run
# each level's RTL checks with mutants, and then wait for a flow to check its routed layout.
CI_LAYOUT := synth-slice slvt-slice synth-top slvt-top flow-slice flow-top views early-top floorplan-top equiv-top \
	scan-shift-top flat-timing
CI_RTL := lock check-scripts lint xstate settings-cut settings-delay flows-256 counters-unit select-order select-order-bad bench-bad mutant-proofs rtl-top coverage-top @flow-slice equiv-slice @flow-top routed-top
CI_SLICE := rtl-slice coverage-slice @flow-slice early-slice floorplan-slice scan-shift-slice routed-slice

check: $(filter-out @%,$(CI_RTL) $(CI_SLICE) $(CI_LAYOUT))

ci:
	bash scripts/ci_steps.sh "$(CI_LAYOUT)" "$(CI_RTL)" "$(CI_SLICE)"

clean:
	rm -rf $(BUILD)/synth $(BUILD)/slice $(BUILD)/top $(BUILD)/eq $(BUILD)/ci $(BUILD)/hash
