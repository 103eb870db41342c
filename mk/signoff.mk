# ==========================================================================
# signoff.mk : both levels to GDS, sign-off and the project's own checks
# ==========================================================================

.PHONY: signoff signoff-engine signoff-top signoff-scripts

SIGNOFF_OUT         := build/signoff
SIGNOFF_FLAGS       ?=
SIGNOFF_ENGINE_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_TOP_JOBS    ?= $(SIGNOFF_JOBS)
# The project's checks run this many at a time. Flat timing takes up to
# 9.6 GB a session, and six at once (make -j6 signoff on 71f39e1) were
# stopped by the kernel for want of memory.
SIGNOFF_SCRIPT_JOBS ?= 4

# Every part runs even when an earlier one fails, so that one run lists
# every miss. The target fails if any part failed. The engine's sign-off
# runs beside the top's flow, and the hand-off views come last, from the
# same databases.
#
# The top's sign-off reads the engine's report under build/signoff: its
# levels check needs that run's PASS on the same GDS, and its power check
# counts each engine copy with that run's power. It therefore starts only
# once the engine's run has ended. On 0ca0697 the two ran side by side,
# the top's power check ended before the engine's run had written its
# report, and the top failed levels with 6.8 mW in place of 398.3 mW
# (signoff-clean-5).
signoff:
	@status=0; \
	$(MAKE) -k -j2 signoff-engine signoff-top || status=1; \
	$(MAKE) -k -j$(SIGNOFF_SCRIPT_JOBS) signoff-scripts || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

signoff-engine: $(ENGINE)/6_final.odb $(ENGINE)/6_final.gds $(ENGINE)/1_synth_bus.v
	signoff run signoff/psp_engine.toml -j $(SIGNOFF_ENGINE_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/psp_engine

signoff-top: $(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/1_synth_bus.v | signoff-engine
	signoff run signoff/llanes_psp.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/llanes_psp

signoff-scripts: xcheck capture-check mutant-equiv sram-map-check scan-sim-engine scan-sim-top flat-timing clock-report check-targets
