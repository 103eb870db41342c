# ==========================================================================
# xcheck.mk : four-state Icarus run after reset
# ==========================================================================

XCHECK_OUT     := build/xcheck
XCHECK_SECONDS ?= 120
XCHECK_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/llanes_psp.json"))["files"]))')
XCHECK_MODELS  := tb/psp_fault_pkg.sv tb/models/asap7_icg.sv tb/models/asap7_aoi22.sv tb/fakeram_256x128.sv tb/fakeram_256x64.sv

.PHONY: xcheck test-xcheck

# xcheck_run: run folder, RTL files. Leaves the simulator's exit code in
# the run folder and fails only if the run cannot be built or is killed.
define xcheck_run
	@mkdir -p $(1)
	@rm -f $(1)/files.f $(1)/iverilog.log $(1)/xcheck.vvp $(1)/xcheck.log $(1)/exit_code
	@printf '%s\n' '+timescale+1ns/1ps' $(XCHECK_MODELS) $(2) tb/psp_xcheck_tb.sv > $(1)/files.f
	@iverilog -g2012 -s psp_xcheck_tb -o $(1)/xcheck.vvp -c $(1)/files.f > $(1)/iverilog.log 2>&1 \
	  || { tail -n 20 $(1)/iverilog.log; echo "xcheck: $(1) does not compile"; exit 1; }
	@status=0; timeout $(XCHECK_SECONDS) vvp -n $(1)/xcheck.vvp > $(1)/xcheck.log 2>&1 || status=$$?; \
	  echo $$status > $(1)/exit_code; \
	  if [ $$status -eq 124 ]; then echo "xcheck: $(1) timed out after $(XCHECK_SECONDS) s"; exit 1; fi
endef

# --------------------------------------------------------------------------
# Check on the RTL
# --------------------------------------------------------------------------
xcheck:
	$(call xcheck_run,$(XCHECK_OUT)/rtl,$(XCHECK_RTL))
	@grep -E '^(error|xcheck):' $(XCHECK_OUT)/rtl/xcheck.log || true
	@grep -E '^XCHECK (PASS|FAIL)' $(XCHECK_OUT)/rtl/xcheck.log || echo "XCHECK FAIL: no result line in $(XCHECK_OUT)/rtl/xcheck.log"
	@test "$$(cat $(XCHECK_OUT)/rtl/exit_code)" = 0 && grep -qx 'XCHECK PASS' $(XCHECK_OUT)/rtl/xcheck.log

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
# xcheck_bad: case name, RTL module, expected message. The case's sed script
# removes a reset from a copy of the module, and the run must fail with the
# expected message.
define xcheck_bad
	@mkdir -p $(XCHECK_OUT)/$(1)
	@sed -f tests/cases/xcheck_$(1).sed rtl/$(2).sv > $(XCHECK_OUT)/$(1)/$(2).sv
	@! cmp -s rtl/$(2).sv $(XCHECK_OUT)/$(1)/$(2).sv || { echo "xcheck: tests/cases/xcheck_$(1).sed changes nothing"; exit 1; }
	$(call xcheck_run,$(XCHECK_OUT)/$(1),$(patsubst rtl/$(2).sv,$(XCHECK_OUT)/$(1)/$(2).sv,$(XCHECK_RTL)))
	@test "$$(cat $(XCHECK_OUT)/$(1)/exit_code)" != 0 || { echo "xcheck: $(1) passed"; exit 1; }
	@grep -q '^XCHECK FAIL' $(XCHECK_OUT)/$(1)/xcheck.log || { echo "xcheck: $(1) has no FAIL line"; exit 1; }
	@grep -q '$(3)' $(XCHECK_OUT)/$(1)/xcheck.log || { echo "xcheck: $(1) failed without '$(3)'"; exit 1; }
	@echo "xcheck: $(1) failed as expected: $$(grep -m 1 '^error:' $(XCHECK_OUT)/$(1)/xcheck.log)"
endef

test-xcheck:
	$(call xcheck_bad,skid_no_reset,psp_skid_buffer,error: in_ready is x)
	$(call xcheck_bad,pready_no_reset,psp_apb_regs,error: apb_pready is x)
	@echo "xcheck: every bad input failed"
