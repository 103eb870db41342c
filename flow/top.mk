# ==========================================================================
# top.mk : engine views and top-level flow to GDS
# ==========================================================================

.PHONY: engine-views top-synth top-floorplan top-pdn top-scan top-gp top-place \
        top-cts top-grt top-route top-eco top-final top-gds engine-gds test-write-gds test-bus-ports top-bumps top-images top-image

TOP          := build/llanes_psp
TOP_SDC      ?= constraints/llanes_psp_flow.sdc
TOP_STAMPS   := $(TOP)/stamps
TOP_LOGS     := $(TOP)/logs

ifneq ($(wildcard designs/llanes_psp.json),)
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/llanes_psp.json"))["files"]))')
else
TOP_RTL := rtl/psp_pkg.sv $(filter-out rtl/psp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# The SDC sources its neighbours, so every top SDC counts as an input.
TOP_SDC_FILES := $(TOP_SDC) $(sort $(wildcard constraints/llanes_psp_*.sdc constraints/psp_common.sdc))

TOP_ENV := DESIGN=llanes_psp OUT_DIR=$(TOP) SDC=$(TOP_SDC) ENGINE_DIR=$(ENGINE) \
           THREADS=$(TOP_THREADS) YOSYS_MAX_THREADS=$(TOP_THREADS)

# run_top_stage: tool command, log name. The stage's time goes to times.txt.
define run_top_stage
	@mkdir -p $(TOP_LOGS)
	@echo "llanes_psp: $(2)"
	@start=$$(date +%s); \
	$(TOP_ENV) $(1) > $(TOP_LOGS)/$(2).log 2>&1 || { tail -n 30 $(TOP_LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(TOP_LOGS)/times.txt
endef

# ==========================================================================
# Engine views
# ==========================================================================
# The views come from the routed engine, whose SPEF the abstract reads.
# Each corner's view is written in a session of its own.
ENGINE_VIEW_DB ?= $(ENGINE)/6_final.odb
ENGINE_VIEWS   := $(ENGINE)/psp_engine.lef $(ENGINE)/psp_engine_slow.lib $(ENGINE)/psp_engine_typical.lib \
                  $(ENGINE)/psp_engine_fast.lib

VIEW_ENV := DESIGN=psp_engine OUT_DIR=$(ENGINE) SDC=$(ENGINE_SDC) VIEW_DB=$(ENGINE_VIEW_DB) THREADS=$(THREADS)

$(TOP_STAMPS)/views.sha: FORCE
	@flow/stamp.sh $@ flow/platform.tcl flow/abstract.tcl flow/abstract_buses.py $(ENGINE_SDC_FILES)

$(ENGINE)/psp_engine.lef $(ENGINE)/psp_engine_slow.lib &: $(ENGINE_VIEW_DB) $(TOP_STAMPS)/views.sha
	$(call run_top_stage,$(VIEW_ENV) CORNER=slow $(OPENROAD) flow/abstract.tcl,0_views_slow)

$(ENGINE)/psp_engine_typical.lib: $(ENGINE_VIEW_DB) $(TOP_STAMPS)/views.sha
	$(call run_top_stage,$(VIEW_ENV) CORNER=typical $(OPENROAD) flow/abstract.tcl,0_views_typical)

$(ENGINE)/psp_engine_fast.lib: $(ENGINE_VIEW_DB) $(TOP_STAMPS)/views.sha
	$(call run_top_stage,$(VIEW_ENV) CORNER=fast $(OPENROAD) flow/abstract.tcl,0_views_fast)

engine-views: $(ENGINE_VIEWS)

# ==========================================================================
# Top level
# ==========================================================================

# --------------------------------------------------------------------------
# Stage stamps
# --------------------------------------------------------------------------
$(TOP_STAMPS)/synth.sha: FORCE
	@flow/stamp.sh $@ threads=$(TOP_THREADS) $(TOP_RTL) flow/top_synth.tcl

$(TOP_STAMPS)/floorplan.sha: FORCE
	@flow/stamp.sh $@ threads=$(TOP_THREADS) flow/platform.tcl flow/top_floorplan.tcl flow/top_pin_order.tcl

$(TOP_STAMPS)/pdn.sha: FORCE
	@flow/stamp.sh $@ threads=$(TOP_THREADS) flow/platform.tcl flow/top_pdn.tcl

$(TOP_STAMPS)/scan.sha: FORCE
	@flow/stamp.sh $@ threads=$(TOP_THREADS) flow/platform.tcl flow/top_scan.tcl

$(TOP_STAMPS)/gp.sha: FORCE
	@flow/stamp.sh $@ threads=$(TOP_THREADS) flow/platform.tcl flow/top_global_place.tcl $(TOP_SDC_FILES)

$(TOP_STAMPS)/stitch.sha: FORCE
	@flow/stamp.sh $@ threads=$(TOP_THREADS) flow/platform.tcl flow/top_scan_stitch.tcl rtl/psp_pkg.sv

$(TOP_STAMPS)/place.sha: FORCE
	@flow/stamp.sh $@ threads=$(TOP_THREADS) flow/platform.tcl flow/top_place.tcl $(TOP_SDC_FILES)

# The engine's views enter the stamps from the clock tree on, so that
# the routed engine's views rerun every later stage when their content
# changes, and never on a mere rewrite.
$(TOP_STAMPS)/cts.sha: $(ENGINE_VIEWS) FORCE
	@flow/stamp.sh $@ threads=$(TOP_THREADS) flow/platform.tcl flow/checks.tcl flow/top_cts.tcl $(TOP_SDC_FILES) $(ENGINE_VIEWS)

$(TOP_STAMPS)/grt.sha: $(ENGINE_VIEWS) FORCE
	@flow/stamp.sh $@ threads=$(TOP_THREADS) flow/platform.tcl flow/checks.tcl flow/top_route.tcl $(TOP_SDC_FILES) $(ENGINE_VIEWS)

$(TOP_STAMPS)/route.sha: FORCE
	@flow/stamp.sh $@ threads=$(TOP_THREADS) flow/platform.tcl flow/top_route.tcl

$(TOP_STAMPS)/eco.sha: $(ENGINE_VIEWS) FORCE
	@flow/stamp.sh $@ threads=$(TOP_THREADS) flow/platform.tcl flow/checks.tcl flow/hold_eco.tcl flow/top_repair.tcl flow/top_eco.tcl $(TOP_SDC_FILES) $(ENGINE_VIEWS)

$(TOP_STAMPS)/eco_hold.sha: $(ENGINE_VIEWS) FORCE
	@flow/stamp.sh $@ threads=$(TOP_THREADS) flow/platform.tcl flow/checks.tcl flow/hold_eco.tcl flow/top_repair.tcl flow/top_eco_hold.tcl flow/top_eco_hold_fresh.tcl $(TOP_SDC_FILES) $(ENGINE_VIEWS)

$(TOP_STAMPS)/eco_swap.sha: $(ENGINE_VIEWS) FORCE
	@flow/stamp.sh $@ threads=$(TOP_THREADS) flow/platform.tcl flow/checks.tcl flow/hold_eco.tcl flow/top_repair.tcl flow/eco_extract.tcl flow/top_eco_swap.tcl $(TOP_SDC_FILES) $(ENGINE_VIEWS)

$(TOP_STAMPS)/eco_route.sha: FORCE
	@flow/stamp.sh $@ threads=$(TOP_THREADS) flow/platform.tcl flow/top_eco_route.tcl

$(TOP_STAMPS)/final.sha: $(ENGINE_VIEWS) FORCE
	@flow/stamp.sh $@ threads=$(TOP_THREADS) flow/platform.tcl flow/checks.tcl flow/top_final.tcl flow/top_final_timing.tcl flow/ports.tcl flow/names.tcl $(TOP_SDC_FILES) $(ENGINE_VIEWS)

$(TOP_STAMPS)/gds.sha: FORCE
	@flow/stamp.sh $@ flow/write_gds.py

$(TOP_STAMPS)/bumps.sha: FORCE
	@flow/stamp.sh $@ flow/top_bumps.py

$(TOP_STAMPS)/images.sha: FORCE
	@flow/stamp.sh $@ flow/layout_image.tcl

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
$(TOP)/1_synth.v: $(TOP_STAMPS)/synth.sha
	$(call run_top_stage,RTL_FILES="$(TOP_RTL)" yosys -c flow/top_synth.tcl,1_synth)

$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(ENGINE)/psp_engine.lef $(ENGINE)/psp_engine_slow.lib $(TOP_STAMPS)/floorplan.sha
	$(call run_top_stage,$(OPENROAD) flow/top_floorplan.tcl,2_1_floorplan)

$(TOP)/2_2_pdn.odb: $(TOP)/2_1_floorplan.odb $(TOP_STAMPS)/pdn.sha
	$(call run_top_stage,$(OPENROAD) flow/top_pdn.tcl,2_2_pdn)

$(TOP)/2_3_scan.odb: $(TOP)/2_2_pdn.odb $(TOP_STAMPS)/scan.sha
	$(call run_top_stage,$(OPENROAD) flow/top_scan.tcl,2_3_scan)

$(TOP)/3_1_place_gp.odb: $(TOP)/2_3_scan.odb $(ENGINE)/psp_engine_slow.lib $(TOP_STAMPS)/gp.sha
	$(call run_top_stage,$(OPENROAD) flow/top_global_place.tcl,3_1_place_gp)

$(TOP)/3_2_place_scan.odb: $(TOP)/3_1_place_gp.odb $(TOP_STAMPS)/stitch.sha
	$(call run_top_stage,$(OPENROAD) flow/top_scan_stitch.tcl,3_2_place_scan)

$(TOP)/3_place.odb: $(TOP)/3_2_place_scan.odb $(TOP_STAMPS)/place.sha
	$(call run_top_stage,$(OPENROAD) flow/top_place.tcl,3_place)

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(TOP_STAMPS)/cts.sha
	$(call run_top_stage,$(OPENROAD) flow/top_cts.tcl,4_cts)

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb $(TOP_STAMPS)/grt.sha
	$(call run_top_stage,ROUTE_STEP=global $(OPENROAD) flow/top_route.tcl,5_1_grt)

$(TOP)/5_route.odb: $(TOP)/5_1_grt.odb $(TOP_STAMPS)/route.sha
	$(call run_top_stage,ROUTE_STEP=detailed $(OPENROAD) flow/top_route.tcl,5_route)

$(TOP)/5_2_eco_grt.odb: $(TOP)/5_route.odb $(TOP_STAMPS)/eco.sha
	$(call run_top_stage,$(OPENROAD) flow/top_eco.tcl,5_2_eco_grt)

$(TOP)/5_3_eco.odb: $(TOP)/5_2_eco_grt.odb $(TOP_STAMPS)/eco_route.sha
	$(call run_top_stage,ECO_IN=5_2_eco_grt ECO_OUT=5_3_eco $(OPENROAD) flow/top_eco_route.tcl,5_3_eco)

# A second round repairs hold and slew on the routed first round, whose
# clock moves and new cells were timed without wires. Its hold is then
# timed again in a session of its own, which sees the nets that the
# round's slew repair split without their old parasitics.
$(TOP)/5_4_eco_grt.odb: $(TOP)/5_3_eco.odb $(TOP_STAMPS)/eco_hold.sha
	$(call run_top_stage,$(OPENROAD) flow/top_eco_hold.tcl,5_4_1_eco_grt)
	$(call run_top_stage,$(OPENROAD) flow/top_eco_hold_fresh.tcl,5_4_eco_grt)

$(TOP)/5_5_eco.odb: $(TOP)/5_4_eco_grt.odb $(TOP_STAMPS)/eco_route.sha
	$(call run_top_stage,ECO_IN=5_4_eco_grt ECO_OUT=5_5_eco $(OPENROAD) flow/top_eco_route.tcl,5_5_eco)

# Setup swaps on the routed second round, timed with every net extracted.
# The extraction runs in a session of its own, which writes no database.
$(TOP)/5_6_eco.odb: $(TOP)/5_5_eco.odb $(TOP_STAMPS)/eco_swap.sha
	$(call run_top_stage,ECO_IN=5_5_eco $(OPENROAD) flow/eco_extract.tcl,5_6_eco_extract)
	$(call run_top_stage,$(OPENROAD) flow/top_eco_swap.tcl,5_6_eco)

$(TOP)/6_final.odb $(TOP)/6_final.def &: $(TOP)/5_6_eco.odb $(TOP_STAMPS)/final.sha
	$(call run_top_stage,$(OPENROAD) flow/top_final.tcl,6_final)
	$(call run_top_stage,$(OPENROAD) flow/top_final_timing.tcl,6_final_timing)

# --------------------------------------------------------------------------
# GDS of both levels
# --------------------------------------------------------------------------
# The fakerams have no layout in the kit, so they stay empty cells. The
# top takes the engine's own GDS.
PYTHON_EXE ?= python3
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

$(TOP)/6_final.gds: $(TOP)/6_final.def $(ENGINE)/6_final.gds $(ENGINE)/psp_engine.lef $(TOP_STAMPS)/gds.sha
	$(call run_top_stage,$(PYTHON_EXE) flow/write_gds.py --def $< --top llanes_psp --tech $(GDS_TECH) \
	  --lef $(GDS_LEFS) $(ENGINE)/psp_engine.lef --gds $(KIT_GDS) $(ENGINE)/6_final.gds \
	  --allow-empty 'fakeram_.*' --out $@,6_final_gds)

# The engine's final stage writes its DEF beside the database.
$(ENGINE)/6_final.gds: $(ENGINE)/6_final.odb $(TOP_STAMPS)/gds.sha
	$(call run_top_stage,$(PYTHON_EXE) flow/write_gds.py --def $(ENGINE)/6_final.def --top psp_engine \
	  --tech $(GDS_TECH) --lef $(GDS_LEFS) --gds $(KIT_GDS) --allow-empty 'fakeram_.*' --out $@,engine_gds)

# A DEF read without its technology LEF keeps its via references, but
# the reader cannot build those vias. The case routes one net through two
# of the LEF's vias and ends on a stack of two at one point, which the
# count must take as two; the writer must pass it with the LEF and refuse
# it without. The second case ends a wire with a covered stub, and the
# wire's end extension must reach the GDS.
GDS_CASES := $(TOP)/check_cases

# GDS_STUB_CHECK: GDS file, least right edge of its M2 (20/0) in nm.
define GDS_STUB_CHECK
import sys, klayout.db as db
layout = db.Layout(); layout.read(sys.argv[1])
box = db.Region(layout.top_cell().begin_shapes_rec(layout.layer(20, 0))).bbox()
right = box.right * layout.dbu * 1000
print(f"M2 ends at {right:.0f} nm")
sys.exit(0 if right >= int(sys.argv[2]) else 1)
endef
export GDS_STUB_CHECK

test-write-gds: tests/cases/gds_tech_via.def tests/cases/gds_stub.def $(TOP_STAMPS)/gds.sha
	@mkdir -p $(GDS_CASES)
	@$(PYTHON_EXE) flow/write_gds.py --def $< --top gds_tech_via --tech $(GDS_TECH) \
	  --lef $(GDS_LEFS) --gds $(KIT_GDS) --out $(GDS_CASES)/tech_via.gds > $(GDS_CASES)/tech_via.txt 2>&1
	@! $(PYTHON_EXE) flow/write_gds.py --def $< --top gds_tech_via --tech $(GDS_TECH) \
	  --lef $(filter-out %/asap7_tech_1x_201209.lef,$(GDS_LEFS)) --gds $(KIT_GDS) \
	  --out $(GDS_CASES)/no_tech_lef.gds > $(GDS_CASES)/no_tech_lef.txt 2>&1
	@grep -q "^error: 0 vias in the layout, 4 in the DEF" $(GDS_CASES)/no_tech_lef.txt
	@echo "write_gds: the case passed with its technology LEF and failed without"
	@$(PYTHON_EXE) flow/write_gds.py --def tests/cases/gds_stub.def --top gds_stub --tech $(GDS_TECH) \
	  --lef $(GDS_LEFS) --gds $(KIT_GDS) --out $(GDS_CASES)/stub.gds > $(GDS_CASES)/stub.txt 2>&1
	@$(PYTHON_EXE) flow/write_gds.py --def tests/cases/gds_stub.def --top gds_stub --tech $(GDS_TECH) \
	  --lef $(GDS_LEFS) --gds $(KIT_GDS) --keep-stubs --out $(GDS_CASES)/stub_kept.gds > $(GDS_CASES)/stub_kept.txt 2>&1
	@$(PYTHON_EXE) -c "$$GDS_STUB_CHECK" $(GDS_CASES)/stub.gds 1509
	@! $(PYTHON_EXE) -c "$$GDS_STUB_CHECK" $(GDS_CASES)/stub_kept.gds 1509
	@echo "write_gds: the wire kept its end extension past the stub, and lost it with the stub passed on"

# The synthesised netlist with the RTL's bus ports, for sign-off. The
# cases: two buses converted, and a bus with a missing bit refused.
$(TOP)/1_synth_bus.v: $(TOP)/1_synth.v flow/bus_ports.py
	python3 flow/bus_ports.py $< --top llanes_psp --out $@

test-bus-ports: tests/cases/bus_ports_ok.v tests/cases/bus_ports_gap.v flow/bus_ports.py
	@mkdir -p $(GDS_CASES)
	@python3 flow/bus_ports.py tests/cases/bus_ports_ok.v --top bus_case --out $(GDS_CASES)/bus_ok.v > /dev/null
	@grep -q "^  input \[1:0\] d;" $(GDS_CASES)/bus_ok.v
	@grep -q "(.A(d\[1\] ), .Y(q\[1\] ))" $(GDS_CASES)/bus_ok.v
	@! python3 flow/bus_ports.py tests/cases/bus_ports_gap.v --top bus_case \
	  --out $(GDS_CASES)/bus_gap.v > $(GDS_CASES)/bus_gap.txt 2>&1
	@grep -q "^error: bus d lacks bits \[1\]" $(GDS_CASES)/bus_gap.txt
	@echo "bus_ports: the case converted, and the bus with a missing bit was refused"

# Supply points under the bumps, for the IR analysis at sign-off
$(TOP)/bumps.toml: $(TOP)/2_2_pdn.odb $(TOP_STAMPS)/bumps.sha
	$(call run_top_stage,openroad -python -no_splash -exit flow/top_bumps.py,bumps)

# Layout pictures of the placed top and the placed engine
$(TOP)/llanes_psp_place.png: $(TOP)/3_place.odb $(TOP_STAMPS)/images.sha
	$(call run_top_stage,QT_QPA_PLATFORM=offscreen CHECKPOINT=$< IMAGE=$@ $(OPENROAD) flow/layout_image.tcl,image_top)

# Picture of the routed top, before fill, for the run records
runs/llanes_psp_route.png: $(TOP)/5_5_eco.odb $(TOP_STAMPS)/images.sha
	$(call run_top_stage,QT_QPA_PLATFORM=offscreen CHECKPOINT=$< IMAGE=$@ IMAGE_PIXELS=1600 $(OPENROAD) flow/layout_image.tcl,image_top_route)

top-image: runs/llanes_psp_route.png

$(ENGINE)/psp_engine_place.png: $(ENGINE_VIEW_DB) $(TOP_STAMPS)/images.sha
	$(call run_top_stage,QT_QPA_PLATFORM=offscreen CHECKPOINT=$< IMAGE=$@ $(OPENROAD) flow/layout_image.tcl,image_engine)

top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_1_floorplan.odb
top-pdn:       $(TOP)/2_2_pdn.odb
top-scan:      $(TOP)/2_3_scan.odb
top-gp:        $(TOP)/3_1_place_gp.odb
top-place:     $(TOP)/3_place.odb
top-cts:       $(TOP)/4_cts.odb
top-grt:       $(TOP)/5_1_grt.odb
top-route:     $(TOP)/5_route.odb
top-eco:       $(TOP)/5_6_eco.odb
top-final:     $(TOP)/6_final.odb
top-gds:       $(TOP)/6_final.gds
engine-gds:    $(ENGINE)/6_final.gds
top-bumps:     $(TOP)/bumps.toml
top-images:    $(TOP)/llanes_psp_place.png $(ENGINE)/psp_engine_place.png
