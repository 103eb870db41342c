# ==========================================================================
# equiv.mk : equivalence of the surviving mutants, and bad inputs
# ==========================================================================

.PHONY: mutant-equiv test-mutant-equiv

EQUIV_OUT := build/equiv

mutant-equiv:
	python3 verify/mutant_equiv.py --out $(EQUIV_OUT)/survivors

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
# equiv_bad: case name, expected verdict. The case's mutant is not
# equivalent to the RTL, and the script must say so with a counterexample.
define equiv_bad
	@mkdir -p $(EQUIV_OUT)/cases
	@! python3 verify/mutant_equiv.py --out $(EQUIV_OUT)/cases $(1) > $(EQUIV_OUT)/cases/$(1).txt \
	  || { cat $(EQUIV_OUT)/cases/$(1).txt; echo "mutant equivalence: $(1) passed"; exit 1; }
	@grep -q '^$(1): $(2), .*counterexample' $(EQUIV_OUT)/cases/$(1).txt \
	  || { cat $(EQUIV_OUT)/cases/$(1).txt; echo "mutant equivalence: $(1) failed without '$(2)' and a counterexample"; exit 1; }
	@echo "mutant equivalence: $$(grep -m 1 '^$(1): ' $(EQUIV_OUT)/cases/$(1).txt)"
endef

test-mutant-equiv:
	$(call equiv_bad,slicer_bound_bit6,not equivalent)
	$(call equiv_bad,apb_served_held,not equivalent)
	$(call equiv_bad,apb_served_never,not equivalent)
	$(call equiv_bad,acs_final_step_slot,not equivalent)
	$(call equiv_bad,metric_group_off,fails)
	$(call equiv_bad,state_pipeline_held,fails)
	@echo "mutant equivalence: every bad input failed"
