# ==========================================================================
# targets.mk : floorplan, scan and test-mux targets on final databases
# ==========================================================================

.PHONY: check-targets test-check-targets

TARGETS_OUT      := build/targets
TARGETS_CASES    := $(TARGETS_OUT)/cases
ENGINE_FINAL_DB  ?= $(ENGINE)/6_final.odb
TOP_FINAL_DB     ?= $(TOP)/6_final.odb

TAB := $(shell printf '\t')

# --------------------------------------------------------------------------
# Targets against limits
# --------------------------------------------------------------------------
# Every check runs even when an earlier one fails, so that the table is
# whole. The target fails when any of them did.
check-targets:
	@mkdir -p $(TARGETS_OUT)
	@rm -f $(TARGETS_OUT)/engine.tsv $(TARGETS_OUT)/test_muxes.tsv $(TARGETS_OUT)/top.tsv
	@status=0; \
	python3 flow/check_floorplan.py --level engine --final --table $(TARGETS_OUT)/engine.tsv $(ENGINE_FINAL_DB) \
	  > $(TARGETS_OUT)/engine.txt || status=1; \
	python3 flow/check_test_muxes.py --table $(TARGETS_OUT)/test_muxes.tsv $(ENGINE_FINAL_DB) \
	  > $(TARGETS_OUT)/test_muxes.txt || status=1; \
	python3 flow/check_floorplan.py --level top --table $(TARGETS_OUT)/top.tsv $(TOP_FINAL_DB) \
	  > $(TARGETS_OUT)/top.txt || status=1; \
	{ printf 'Target$(TAB)Limit$(TAB)Measured$(TAB)Verdict\n'; \
	  cat $(TARGETS_OUT)/engine.tsv $(TARGETS_OUT)/test_muxes.tsv $(TARGETS_OUT)/top.tsv; } \
	  | column -t -s '$(TAB)' > $(TARGETS_OUT)/targets.txt || status=1; \
	cat $(TARGETS_OUT)/targets.txt; \
	grep -h "^FAIL" $(TARGETS_OUT)/engine.txt $(TARGETS_OUT)/test_muxes.txt $(TARGETS_OUT)/top.txt; \
	exit $$status

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
# bad_case: Tcl case, database variable, database, checker and its options,
# message. The bad database must fail with the message, and the good one
# must not show it.
define bad_case
	@$(2)=$(3) BAD_DB=$(TARGETS_CASES)/$(basename $(notdir $(1))).odb \
	  $(OPENROAD) $(1) > $(TARGETS_CASES)/$(basename $(notdir $(1))).log 2>&1 \
	  || { tail -n 5 $(TARGETS_CASES)/$(basename $(notdir $(1))).log; exit 1; }
	@! python3 $(4) $(TARGETS_CASES)/$(basename $(notdir $(1))).odb > $(TARGETS_CASES)/$(basename $(notdir $(1))).txt
	@grep -q "$(5)" $(TARGETS_CASES)/$(basename $(notdir $(1))).txt \
	  || { echo "$(1): no '$(5)'"; exit 1; }
	@! grep -q "$(5)" $(TARGETS_CASES)/good.txt || { echo "the good databases show '$(5)'"; exit 1; }
	@echo "$(1): failed as it must"
endef

test-check-targets:
	@mkdir -p $(TARGETS_CASES)
	@python3 flow/check_floorplan.py --level engine --final $(ENGINE_FINAL_DB) > $(TARGETS_CASES)/good.txt || true
	@python3 flow/check_test_muxes.py $(ENGINE_FINAL_DB) >> $(TARGETS_CASES)/good.txt || true
	@python3 flow/check_floorplan.py --level top $(TOP_FINAL_DB) >> $(TARGETS_CASES)/good.txt || true
	$(call bad_case,tests/cases/targets_cells_removed.tcl,ENGINE_DB,$(ENGINE_FINAL_DB),flow/check_floorplan.py --level engine --final,utilization .* lies outside)
	$(call bad_case,tests/cases/targets_utilization_low.tcl,ENGINE_DB,$(ENGINE_FINAL_DB),flow/check_floorplan.py --level engine --final,utilization .* lies outside 53 to 55%)
	$(call bad_case,tests/cases/targets_extra_mux.tcl,ENGINE_DB,$(ENGINE_FINAL_DB),flow/check_test_muxes.py,2 test muxes on a path to a functional flop)
	$(call bad_case,tests/cases/targets_channel_wide.tcl,TOP_DB,$(TOP_FINAL_DB),flow/check_floorplan.py --level top,um. over 12 um)
	$(call bad_case,tests/cases/targets_engine_unmirrored.tcl,TOP_DB,$(TOP_FINAL_DB),flow/check_floorplan.py --level top,u_engine0 is R0. not MY)
	$(call bad_case,tests/cases/targets_top_pins_swapped.tcl,TOP_DB,$(TOP_FINAL_DB),flow/check_floorplan.py --level top,top pin order breaks)
	$(call bad_case,tests/cases/targets_chain_two_clocks.tcl,TOP_DB,$(TOP_FINAL_DB),flow/check_floorplan.py --level top,runs on clk and pclk)
	$(call bad_case,tests/cases/targets_scan_gate_open.tcl,TOP_DB,$(TOP_FINAL_DB),flow/check_floorplan.py --level top,chain of scan_out.0. breaks at)
	$(call bad_case,tests/cases/targets_slvt.tcl,TOP_DB,$(TOP_FINAL_DB),flow/check_floorplan.py --level top,SLVT share .* is over 28%)
	@! python3 flow/check_test_muxes.py $(TARGETS_CASES)/missing.odb > $(TARGETS_CASES)/missing.txt
	@grep -q "cannot read" $(TARGETS_CASES)/missing.txt
	@! python3 flow/check_floorplan.py --level top $(TARGETS_CASES)/missing.odb > $(TARGETS_CASES)/missing_top.txt
	@grep -q "cannot read" $(TARGETS_CASES)/missing_top.txt
	@echo "check-targets: every bad input failed"
