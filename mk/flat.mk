# ==========================================================================
# flat.mk : flat timing of both levels and the clock report
# ==========================================================================

.PHONY: flat-timing clock-report test-flat-timing

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
# The sign-off runs of both levels give the netlists and parasitics. In a
# SPEF path, % stands for the corner (SS, TT, FF). Netlists from before
# the clock tree take FLAT_CLOCKS=ideal, and both SPEFs none.
FLAT_TOP_DIR        ?= build/signoff/llanes_psp
FLAT_ENGINE_DIR     ?= build/signoff/psp_engine
FLAT_TOP_NETLIST    ?= $(FLAT_TOP_DIR)/layout/final.v
FLAT_ENGINE_NETLIST ?= $(FLAT_ENGINE_DIR)/layout/final.v
FLAT_TOP_SPEF       ?= $(FLAT_TOP_DIR)/parasitics/%.spef
FLAT_ENGINE_SPEF    ?= $(FLAT_ENGINE_DIR)/parasitics/%.spef
FLAT_CLOCKS         ?= propagated

FLAT_SDC_func    ?= constraints/llanes_psp_func.sdc
FLAT_SDC_mbist   ?= constraints/llanes_psp_mbist.sdc
FLAT_SDC_shift   ?= constraints/llanes_psp_shift.sdc
FLAT_SDC_capture ?= constraints/llanes_psp_capture.sdc

# Each session takes FLAT_THREADS threads and, on the clean build's
# netlists, up to 9.6 GB (func, mbist and shift; the clock report's 1.2
# to 5 GB). Four sessions at once (make -j4) at one thread each finish
# sooner than one at a time on four threads, because the timer spends
# most of a session in one; six at once ran the 47 GB machine out of
# memory.
FLAT_OUT     ?= build/flat
FLAT_THREADS ?= 1

FLAT_ENV = DESIGN=llanes_psp OUT_DIR=$(FLAT_OUT) THREADS=$(FLAT_THREADS) \
           TOP_NETLIST=$(FLAT_TOP_NETLIST) ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
           TOP_SPEF=$(FLAT_TOP_SPEF) ENGINE_SPEF=$(FLAT_ENGINE_SPEF) CLOCKS=$(FLAT_CLOCKS)

# flat_session: script, run name, environment, result file. The session's
# status, time and peak memory go to logs/, and a failed session leaves no
# old result.
define flat_session
	@mkdir -p $(FLAT_OUT)/logs
	@echo "$(notdir $(basename $(1))): $(2)"
	@rm -f $(4) $(FLAT_OUT)/logs/$(2).status
	@$(FLAT_ENV) $(3) /usr/bin/time -f "%e %M" -o $(FLAT_OUT)/logs/$(2).time \
	  sta -no_splash -exit $(1) > $(FLAT_OUT)/logs/$(2).log 2>&1; \
	echo $$? > $(FLAT_OUT)/logs/$(2).status
endef

# flat_verdict: run names. Fails unless every session ended with status 0.
define flat_verdict
	@failed=""; \
	for run in $(1); do \
	  [ "$$(cat $(FLAT_OUT)/logs/$$run.status 2>/dev/null)" = 0 ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then \
	  for run in $$failed; do grep -h "^flat_timing\|^Error" $(FLAT_OUT)/logs/$$run.log | tail -n 3; done; \
	  echo "failed:$$failed"; exit 1; \
	fi
endef

FLAT_SOURCE = $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow constraints mk || echo ", with local changes")

# ==========================================================================
# Flat timing
# ==========================================================================
FLAT_MODES   := func mbist shift capture
FLAT_CORNERS := slow fast
FLAT_RUNS    := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

flat_mode   = $(firstword $(subst _, ,$(1)))
flat_corner = $(lastword $(subst _, ,$(1)))
flat_env    = MODE=$(call flat_mode,$(1)) CORNER=$(call flat_corner,$(1)) SDC=$(FLAT_SDC_$(call flat_mode,$(1)))

$(FLAT_OUT)/logs/%.status: FORCE
	$(call flat_session,flow/flat_timing.tcl,$*,$(call flat_env,$*),$(FLAT_OUT)/rows/$*.txt $(FLAT_OUT)/ports/$*.txt)

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_OUT)/logs/$(run).status)
	@{ echo "Flat timing of llanes_psp, commit $(FLAT_SOURCE)"; \
	   echo "Netlists: $(FLAT_TOP_NETLIST) $(FLAT_ENGINE_NETLIST)"; \
	   echo "Parasitics: $(FLAT_TOP_SPEF) $(FLAT_ENGINE_SPEF)"; \
	   echo "Slack in ps, time in s and peak memory in MB for each session"; \
	   echo; \
	   printf "%-8s %-8s %-10s %-10s %10s %12s %10s %12s %10s %9s  %-6s %7s %7s\n" \
	     Mode Corner Parasitics Clocks "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" \
	     Endpoints Unclocked Result Time Memory; \
	   for run in $(FLAT_RUNS); do \
	     set -- $$(tail -n 1 $(FLAT_OUT)/logs/$$run.time); \
	     if [ -f $(FLAT_OUT)/rows/$$run.txt ]; then \
	       printf "%s %7.0f %7.0f\n" "$$(cat $(FLAT_OUT)/rows/$$run.txt)" $$1 $$(($$2 / 1024)); \
	     else \
	       printf "%-8s %-8s no result, see %s\n" $${run%_*} $${run#*_} $(FLAT_OUT)/logs/$$run.log; \
	     fi; \
	   done; } > $(FLAT_OUT)/summary.txt
	@cat $(FLAT_OUT)/summary.txt
	$(call flat_verdict,$(FLAT_RUNS))

# ==========================================================================
# Clock report
# ==========================================================================
# The engine is measured alone from its own netlist and parasitics, and the
# top flat, both with their functional constraints.
CLOCK_CORNERS := slow typical fast
CLOCK_RUNS    := $(foreach level,engine top,$(foreach corner,$(CLOCK_CORNERS),$(level)_$(corner)))

CLOCK_ENV_engine = TOP_NETLIST=none TOP_SPEF=none SDC=constraints/psp_engine_func.sdc
CLOCK_ENV_top    = SDC=constraints/llanes_psp_func.sdc
clock_env        = MODE=func CORNER=$(call flat_corner,$(1)) $(CLOCK_ENV_$(call flat_mode,$(1)))

$(FLAT_OUT)/logs/clocks_%.status: FORCE
	$(call flat_session,flow/clock_report.tcl,clocks_$*,$(call clock_env,$*),$(FLAT_OUT)/clocks/$*.txt)

clock-report: $(foreach run,$(CLOCK_RUNS),$(FLAT_OUT)/logs/clocks_$(run).status)
	@{ echo "Clock report of llanes_psp, commit $(FLAT_SOURCE)"; \
	   echo "Netlists: $(FLAT_TOP_NETLIST) $(FLAT_ENGINE_NETLIST)"; \
	   echo "Parasitics: $(FLAT_TOP_SPEF) $(FLAT_ENGINE_SPEF)"; \
	   for run in $(CLOCK_RUNS); do \
	     cat $(FLAT_OUT)/clocks/$$run.txt 2>/dev/null || echo "$$run: no result, see $(FLAT_OUT)/logs/clocks_$$run.log"; \
	   done; } > $(FLAT_OUT)/clock_report.txt
	@cat $(FLAT_OUT)/clock_report.txt
	$(call flat_verdict,$(addprefix clocks_,$(CLOCK_RUNS)))

# ==========================================================================
# Bad inputs
# ==========================================================================
# Each case must fail with its own message:
#   a SPEF path that names no file (tests/cases/flat_missing.spef is never
#   created), a capture SDC whose margin leaves no path its time, a
#   shift SDC whose clock gates are held closed, and netlists whose engine
#   calls its reset rst_x, which leaves the port report without rst_n.
FLAT_CASES := $(FLAT_OUT)/cases

test-flat-timing:
	@mkdir -p $(FLAT_CASES)
	$(MAKE) --no-print-directory $(FLAT_CASES)/logs/func_slow.status \
	  FLAT_OUT=$(FLAT_CASES) FLAT_ENGINE_SPEF=tests/cases/flat_missing.spef
	@! grep -q '^0$$' $(FLAT_CASES)/logs/func_slow.status
	@grep -q "ENGINE_SPEF: cannot read tests/cases/flat_missing.spef" $(FLAT_CASES)/logs/func_slow.log
	$(MAKE) --no-print-directory $(FLAT_CASES)/logs/capture_slow.status \
	  FLAT_OUT=$(FLAT_CASES) FLAT_SDC_capture=tests/cases/flat_capture_tight.sdc
	@! grep -q '^0$$' $(FLAT_CASES)/logs/capture_slow.status
	@grep -q "capture_slow: negative setup slack" $(FLAT_CASES)/logs/capture_slow.log
	$(MAKE) --no-print-directory $(FLAT_CASES)/logs/shift_fast.status \
	  FLAT_OUT=$(FLAT_CASES) FLAT_SDC_shift=tests/cases/flat_shift_gates_closed.sdc
	@! grep -q '^0$$' $(FLAT_CASES)/logs/shift_fast.status
	@grep -q "shift_fast: [0-9]* register clock pins have no clock" $(FLAT_CASES)/logs/shift_fast.log
	@sed -f tests/cases/flat_top_no_rst.sed $(FLAT_TOP_NETLIST) > $(FLAT_CASES)/top_no_rst.v
	@sed -f tests/cases/flat_engine_no_rst.sed $(FLAT_ENGINE_NETLIST) > $(FLAT_CASES)/engine_no_rst.v
	$(MAKE) --no-print-directory $(FLAT_CASES)/logs/mbist_fast.status FLAT_OUT=$(FLAT_CASES) \
	  FLAT_TOP_NETLIST=$(FLAT_CASES)/top_no_rst.v FLAT_ENGINE_NETLIST=$(FLAT_CASES)/engine_no_rst.v
	@! grep -q '^0$$' $(FLAT_CASES)/logs/mbist_fast.status
	@grep -q "mbist_fast: u_engine0 has no pin of the group rst_n" $(FLAT_CASES)/logs/mbist_fast.log
	@echo "flat timing: every bad input failed"
