# Equivalence proofs of surviving mutants that no port can show

mutant_work = $(BUILD)/eq/mutants
read_path = rtl/rrp_data_store.v rtl/rrp_release.v rtl/rrp_mem_sp64x256.v rtl/rrp_clock_gate.v tests/release_data_path.v

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs: mutant-proofs-bad
	$(PROVE_MUTANT) rrp_reset_sync tests/cases/mutant_top_27.diff $(mutant_work)/top_27 rtl/rrp_reset_sync.v
	$(PROVE_MUTANT) release_data_path tests/cases/mutant_slice_13.diff $(mutant_work)/slice_13 $(read_path)

# Changes that the proofs must find: a bypass that ignores test_mode, a synchronizer that is cleared at the
# clock edge, which shows only when rst_n is asserted again after the first reset, and a bank select that
# swaps banks 1 and 2.
mutant-proofs-bad:
	! $(PROVE_MUTANT) rrp_reset_sync tests/cases/bench_test_mode_ignored.diff $(mutant_work)/bad_bypass rtl/rrp_reset_sync.v
	grep -q 'NOT-EQUIVALENT' $(mutant_work)/bad_bypass/design.log
	! $(PROVE_MUTANT) rrp_reset_sync tests/cases/proof_sync_clear.diff $(mutant_work)/bad_clear rtl/rrp_reset_sync.v
	grep -q 'NOT-EQUIVALENT' $(mutant_work)/bad_clear/design.log
	! $(PROVE_MUTANT) release_data_path tests/cases/proof_banks_swapped.diff $(mutant_work)/bad_swap $(read_path)
	grep -q 'NOT-EQUIVALENT' $(mutant_work)/bad_swap/design.log
