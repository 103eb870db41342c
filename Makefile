# ==========================================================================
# Makefile : Llanes-PSP implementation flow
# ==========================================================================

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS      ?= 8

export PLATFORM_DIR THREADS

# Detailed routing gives a different route at each thread count, and every
# later stage follows that route. The flow stages of each level therefore
# run at a count fixed here, which each stage's stamp holds, and THREADS
# serves only the views and the checks. The engine's records were made at
# 12 threads and the top's at 10.
ENGINE_THREADS := 12
TOP_THREADS    := 10

.PHONY: all synth floorplan place \
        engine-synth engine-floorplan engine-pdn engine-scan engine-gp engine-stitch engine-place \
        engine-cts engine-grt engine-route engine-eco engine-final \
        check-floorplan check-floorplan-gp test-check-floorplan test-check-floorplan-gp FORCE

all: engine-place

synth:     engine-synth
floorplan: engine-floorplan
place:     engine-place

# ==========================================================================
# Engine
# ==========================================================================
ENGINE     := build/psp_engine
ENGINE_SDC ?= constraints/psp_engine_flow.sdc
STAMPS     := $(ENGINE)/stamps
LOGS       := $(ENGINE)/logs

ifneq ($(wildcard designs/psp_engine.json),)
ENGINE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/psp_engine.json"))["files"]))')
else
ENGINE_RTL := rtl/psp_pkg.sv $(filter-out rtl/psp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# The SDC sources its neighbours, so every engine SDC counts as an input.
ENGINE_SDC_FILES := $(ENGINE_SDC) $(sort $(wildcard constraints/psp_engine_*.sdc constraints/psp_common.sdc))

ENGINE_ENV := DESIGN=psp_engine OUT_DIR=$(ENGINE) SDC=$(ENGINE_SDC) \
              THREADS=$(ENGINE_THREADS) YOSYS_MAX_THREADS=$(ENGINE_THREADS)

# run_stage: tool command, log name. The stage's time goes to times.txt.
define run_stage
	@mkdir -p $(LOGS)
	@echo "psp_engine: $(2)"
	@start=$$(date +%s); \
	$(ENGINE_ENV) $(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt
endef

OPENROAD := openroad -no_splash -exit

# --------------------------------------------------------------------------
# Stage stamps
# --------------------------------------------------------------------------
$(STAMPS)/synth.sha: FORCE
	@flow/stamp.sh $@ threads=$(ENGINE_THREADS) $(ENGINE_RTL) flow/synth.tcl

$(STAMPS)/floorplan.sha: FORCE
	@flow/stamp.sh $@ threads=$(ENGINE_THREADS) flow/platform.tcl flow/floorplan.tcl flow/pin_order.tcl

$(STAMPS)/pdn.sha: FORCE
	@flow/stamp.sh $@ threads=$(ENGINE_THREADS) flow/platform.tcl flow/pdn.tcl

$(STAMPS)/scan.sha: FORCE
	@flow/stamp.sh $@ threads=$(ENGINE_THREADS) flow/platform.tcl flow/scan_swap.tcl

$(STAMPS)/gp.sha: FORCE
	@flow/stamp.sh $@ threads=$(ENGINE_THREADS) flow/platform.tcl flow/global_place.tcl $(ENGINE_SDC_FILES)

$(STAMPS)/stitch.sha: FORCE
	@flow/stamp.sh $@ threads=$(ENGINE_THREADS) flow/platform.tcl flow/scan_stitch.tcl rtl/psp_pkg.sv

$(STAMPS)/place.sha: FORCE
	@flow/stamp.sh $@ threads=$(ENGINE_THREADS) flow/platform.tcl flow/place.tcl $(ENGINE_SDC_FILES)

$(STAMPS)/cts.sha: FORCE
	@flow/stamp.sh $@ threads=$(ENGINE_THREADS) flow/platform.tcl flow/cts.tcl $(ENGINE_SDC_FILES)

$(STAMPS)/grt.sha: FORCE
	@flow/stamp.sh $@ threads=$(ENGINE_THREADS) flow/platform.tcl flow/route.tcl $(ENGINE_SDC_FILES)

$(STAMPS)/drt.sha: FORCE
	@flow/stamp.sh $@ threads=$(ENGINE_THREADS) flow/platform.tcl flow/detail_route.tcl

$(STAMPS)/eco.sha: FORCE
	@flow/stamp.sh $@ threads=$(ENGINE_THREADS) flow/platform.tcl flow/checks.tcl flow/hold_eco.tcl flow/eco_extract.tcl flow/eco.tcl $(ENGINE_SDC_FILES)

$(STAMPS)/final.sha: FORCE
	@flow/stamp.sh $@ threads=$(ENGINE_THREADS) flow/platform.tcl flow/checks.tcl flow/final.tcl flow/final_timing.tcl flow/ports.tcl $(ENGINE_SDC_FILES)

$(STAMPS)/func.sha: FORCE
	@flow/stamp.sh $@ threads=$(ENGINE_THREADS) flow/platform.tcl flow/timing_func.tcl $(ENGINE_SDC_FILES)

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
$(ENGINE)/1_synth.v: $(STAMPS)/synth.sha
	$(call run_stage,RTL_FILES="$(ENGINE_RTL)" yosys -c flow/synth.tcl,1_synth)

$(ENGINE)/2_1_floorplan.odb: $(ENGINE)/1_synth.v $(STAMPS)/floorplan.sha
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan)

$(ENGINE)/2_2_pdn.odb: $(ENGINE)/2_1_floorplan.odb $(STAMPS)/pdn.sha
	$(call run_stage,$(OPENROAD) flow/pdn.tcl,2_2_pdn)

$(ENGINE)/2_3_scan.odb: $(ENGINE)/2_2_pdn.odb $(STAMPS)/scan.sha
	$(call run_stage,$(OPENROAD) flow/scan_swap.tcl,2_3_scan)

$(ENGINE)/3_1_place_gp.odb: $(ENGINE)/2_3_scan.odb $(STAMPS)/gp.sha
	$(call run_stage,$(OPENROAD) flow/global_place.tcl,3_1_place_gp)

$(ENGINE)/3_2_place_scan.odb: $(ENGINE)/3_1_place_gp.odb $(STAMPS)/stitch.sha
	$(call run_stage,$(OPENROAD) flow/scan_stitch.tcl,3_2_place_scan)

$(ENGINE)/3_place.odb: $(ENGINE)/3_2_place_scan.odb $(STAMPS)/place.sha
	$(call run_stage,$(OPENROAD) flow/place.tcl,3_place)

$(ENGINE)/4_cts.odb: $(ENGINE)/3_place.odb $(STAMPS)/cts.sha
	$(call run_stage,$(OPENROAD) flow/cts.tcl,4_cts)

$(ENGINE)/5_1_grt.odb: $(ENGINE)/4_cts.odb $(STAMPS)/grt.sha
	$(call run_stage,$(OPENROAD) flow/route.tcl,5_1_grt)

$(ENGINE)/5_2_route.odb: $(ENGINE)/5_1_grt.odb $(STAMPS)/drt.sha
	$(call run_stage,$(OPENROAD) flow/detail_route.tcl,5_2_route)

$(ENGINE)/5_3_eco.odb: $(ENGINE)/5_2_route.odb $(STAMPS)/eco.sha
	$(call run_stage,ECO_IN=5_2_route $(OPENROAD) flow/eco_extract.tcl,5_3_eco_extract)
	$(call run_stage,ECO_IN=5_2_route $(OPENROAD) flow/eco.tcl,5_3_eco)

$(ENGINE)/6_final.odb: $(ENGINE)/5_3_eco.odb $(STAMPS)/final.sha
	$(call run_stage,$(OPENROAD) flow/final.tcl,6_final)
	$(call run_stage,$(OPENROAD) flow/final_timing.tcl,6_final_timing)

# The synthesised netlist with the RTL's bus ports, for sign-off
$(ENGINE)/1_synth_bus.v: $(ENGINE)/1_synth.v flow/bus_ports.py
	python3 flow/bus_ports.py $< --top psp_engine --out $@

# Picture of the routed engine for the run records
runs/psp_engine_route.png: $(ENGINE)/5_3_eco.odb flow/layout_image.tcl
	$(call run_stage,QT_QPA_PLATFORM=offscreen CHECKPOINT=$< IMAGE=$@ IMAGE_PIXELS=800 $(OPENROAD) flow/layout_image.tcl,image_route)

$(ENGINE)/reports/3_place_func.rpt: $(ENGINE)/3_place.odb $(STAMPS)/func.sha
	$(call run_stage,CHECKPOINT=$< $(OPENROAD) flow/timing_func.tcl,3_place_func)

engine-synth:     $(ENGINE)/1_synth.v
engine-floorplan: $(ENGINE)/2_1_floorplan.odb
engine-pdn:       $(ENGINE)/2_2_pdn.odb
engine-scan:      $(ENGINE)/2_3_scan.odb
engine-gp:        $(ENGINE)/3_1_place_gp.odb
engine-stitch:    $(ENGINE)/3_2_place_scan.odb
engine-place:     $(ENGINE)/3_place.odb $(ENGINE)/reports/3_place_func.rpt
engine-image:     runs/psp_engine_route.png
engine-cts:       $(ENGINE)/4_cts.odb
engine-grt:       $(ENGINE)/5_1_grt.odb
engine-route:     $(ENGINE)/5_2_route.odb
engine-eco:       $(ENGINE)/5_3_eco.odb
engine-final:     $(ENGINE)/6_final.odb

# --------------------------------------------------------------------------
# Floorplan and scan check
# --------------------------------------------------------------------------
# CI runs the check after global placement and stitching, and again on the
# placed engine.
check-floorplan: $(ENGINE)/3_place.odb
	python3 flow/check_floorplan.py $<

check-floorplan-gp: $(ENGINE)/3_2_place_scan.odb
	python3 flow/check_floorplan.py $<

# check_bad_inputs: database. Each bad input must fail with its own message.
CHECK_CASES := $(ENGINE)/check_cases

define check_bad_inputs
	@mkdir -p $(CHECK_CASES)
	@ENGINE_DB=$(1) BAD_DB=$(CHECK_CASES)/pin_moved.odb \
	  $(OPENROAD) tests/cases/floorplan_pin_moved.tcl > $(CHECK_CASES)/pin_moved.log 2>&1
	@! python3 flow/check_floorplan.py $(CHECK_CASES)/pin_moved.odb > $(CHECK_CASES)/pin_moved.txt
	@grep -q "pin order breaks" $(CHECK_CASES)/pin_moved.txt
	@ENGINE_DB=$(1) BAD_DB=$(CHECK_CASES)/macro_off_edge.odb \
	  $(OPENROAD) tests/cases/floorplan_macro_off_edge.tcl > $(CHECK_CASES)/macro_off_edge.log 2>&1
	@! python3 flow/check_floorplan.py $(CHECK_CASES)/macro_off_edge.odb > $(CHECK_CASES)/macro_off_edge.txt
	@grep -q "u_trellis1.u_macro is flush with no core edge" $(CHECK_CASES)/macro_off_edge.txt
	@sed 's/^set signal_layers .*/set signal_layers M2-M7/' flow/platform.tcl > $(CHECK_CASES)/platform_m7.tcl
	@! python3 flow/check_floorplan.py --settings $(CHECK_CASES)/platform_m7.tcl $(1) > $(CHECK_CASES)/layers_m7.txt
	@grep -q "signal_layers M2-M7 is outside" $(CHECK_CASES)/layers_m7.txt
	@! python3 flow/check_floorplan.py $(CHECK_CASES)/missing.odb > $(CHECK_CASES)/missing.txt
	@grep -q "cannot read" $(CHECK_CASES)/missing.txt
	@echo "check_floorplan: every bad input failed"
	@$(ENGINE_ENV) ENGINE_DB=$(1) BAD_DIR=$(CHECK_CASES) \
	  $(OPENROAD) tests/cases/flow_checks_bad.tcl > $(CHECK_CASES)/flow_checks.log 2>&1 \
	  || { tail -n 5 $(CHECK_CASES)/flow_checks.log; exit 1; }
	@grep -q "every bad input was caught" $(CHECK_CASES)/flow_checks.log
	@echo "flow checks: every bad input failed"
endef

test-check-floorplan: $(ENGINE)/3_place.odb
	$(call check_bad_inputs,$<)

test-check-floorplan-gp: $(ENGINE)/3_2_place_scan.odb
	$(call check_bad_inputs,$<)

FORCE:

# ==========================================================================
# Verification and CI
# ==========================================================================
include flow/top.mk
include $(wildcard mk/*.mk)
