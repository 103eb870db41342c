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
