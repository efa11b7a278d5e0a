# Commands of the team's tools, included by the Makefile

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# layout stages: OpenROAD Tcl, run by the router
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# four-state simulation
SIMULATE = poppy sim

# Benches with the kit's cells untimed, their specify blocks left out: TOP and FILES, or TOP and a file list.
# A gate netlist then starts from X and runs at zero delay.
simulate_bench = $(SIMULATE) -nospecify --threads $(THREADS) --build-threads $(THREADS) --top $(1) $(2)
simulate_netlist = $(SIMULATE) -nospecify --threads $(THREADS) --build-threads $(THREADS) --top $(1) -f $(2)

# A bench with its FLOWS parameter set and a fixed seed: TOP, FLOWS and FILES.
simulate_sized = $(SIMULATE) -nospecify --threads $(THREADS) --build-threads $(THREADS) --seed 1 --top $(1) -G FLOWS=$(2) $(3)

# A bench with both levels at one FLOWS, the macro RRP_FLOWS: TOP FLOWS FILES
simulate_bench_at = $(SIMULATE) -nospecify --threads $(THREADS) --build-threads $(THREADS) -D RRP_FLOWS=$(2) --top $(1) $(3)

# RTL lint, with the macros and the clock gate cell as black boxes
LINT = gatesyn lint --rules chip --portable --empty-blackboxes --ours tools/lint_cells.v

lint-rtl: $(RTL)
	$(LINT) --top rrp_top --top rrp_slice $(RTL)

# synthesis at the slow corner, both levels at the top's FLOWS
synthesize = mkdir -p $(@D) && FLOWS=$(FLOWS) THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(@D) constraints/$(1).func.sdc $(RTL) \
	> $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

$(BUILD)/synth/rrp_slice/rrp_slice.v: $(call hashes,tools/synth.tcl constraints/rrp_slice.func.sdc $(RTL))
	$(call synthesize,rrp_slice)
	@grep -h 'FLOW-040' $(@D)/synth.log

$(BUILD)/synth/rrp_top/rrp_top.v: $(call hashes,tools/synth.tcl constraints/rrp_top.func.sdc $(RTL))
	$(call synthesize,rrp_top)
	@grep -h 'FLOW-040' $(@D)/synth.log

# equivalence of a level's last netlist with its RTL: LEVEL NETLIST STAGES WORK_DIR RTL_FILES..
EQUIVALENCE = THREADS=$(THREADS) tools/equiv.sh

# equivalence of a mutant with the design: MODULE PATCH WORK_DIR RTL_FILES..
PROVE_MUTANT = THREADS=$(THREADS) tools/mutant_equiv.sh
