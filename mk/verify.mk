# ==========================================================================
# verify.mk : model, bench, sign-off and CI targets
# ==========================================================================

SIGNOFF_JOBS ?= 6
CI_OUT       := build/ci

.PHONY: model-test cases bench bench-engine bench-top mutants-top early-engine early-top ci

# --------------------------------------------------------------------------
# Model and vectors
# --------------------------------------------------------------------------
model-test:
	cd model && python3 -m pytest -q

cases:
	python3 model/gen_cases.py

# Decision errors of the tracking cases against the transmitted symbols.
# The bench checks that RTL and netlists give the model's output beat for
# beat, so the model's files carry the design's errors.
DECISION_CASES := build/decision_cases

.PHONY: decision-check decision-check-listed test-decision-check

decision-check:
	python3 verify/decision_check.py

decision-check-listed:
	python3 verify/decision_check.py --pending signoff/pending

# One flipped decision in an error-free case must be a miss
test-decision-check:
	@mkdir -p $(DECISION_CASES)
	@cp tests/cases/sweep_inner.out.hex tests/cases/sweep_inner.tx.hex $(DECISION_CASES)/
	@python3 -c 'import sys; p = sys.argv[1]; lines = open(p).read().split(); lines[4] = "%018x" % (int(lines[4], 16) ^ 1); open(p, "w").write("\n".join(lines) + "\n")' \
	  $(DECISION_CASES)/sweep_inner.tx.hex
	@python3 verify/decision_check.py --cases $(DECISION_CASES) sweep_inner > $(DECISION_CASES)/flipped.txt; \
	  test $$? -eq 1 && grep -q "sweep_inner .* MISS" $(DECISION_CASES)/flipped.txt
	@! python3 verify/decision_check.py --cases $(DECISION_CASES) workload > $(DECISION_CASES)/missing.txt
	@grep -q "cannot be read" $(DECISION_CASES)/missing.txt
	@echo "decision check: every bad input failed"

# --------------------------------------------------------------------------
# Bench, and mutants over every module, through the sign-off command
# --------------------------------------------------------------------------
bench: bench-engine bench-top mutants-top

bench-engine:
	signoff run signoff/psp_engine.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/psp_engine_bench

bench-top:
	signoff run signoff/llanes_psp.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/llanes_psp_bench

# The mutants run for more than ten minutes, so they have a run and a
# folder of their own, and CI starts them beside the bench.
mutants-top:
	signoff run signoff/llanes_psp.toml --only mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/llanes_psp_mutants

# --------------------------------------------------------------------------
# Constraints and taps before routing
# --------------------------------------------------------------------------
early-engine: $(ENGINE)/3_place.odb
	signoff run signoff/psp_engine.toml --early $(ENGINE)/3_place.odb -j $(SIGNOFF_JOBS) --out $(CI_OUT)/psp_engine_early

early-top: $(TOP)/1_synth.v $(ENGINE_VIEWS)
	signoff run signoff/llanes_psp.toml --early $(TOP)/1_synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/llanes_psp_early

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------
ci:
	python3 .ci/steps.py
