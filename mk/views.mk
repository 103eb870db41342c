# ==========================================================================
# views.mk : hand-off views of both levels and their manifest
# ==========================================================================

.PHONY: views views-engine views-top

VIEWS_OUT        := build/views
VIEWS_ENGINE_DB  ?= $(ENGINE)/6_final.odb
VIEWS_ENGINE_GDS ?= $(ENGINE)/6_final.gds
VIEWS_TOP_DB     ?= $(TOP)/6_final.odb
VIEWS_TOP_GDS    ?= $(TOP)/6_final.gds

VIEW_CORNERS := slow typical fast
VIEW_COMMIT   = $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty)

# --------------------------------------------------------------------------
# Inputs of each level
# --------------------------------------------------------------------------
# The engine's Liberty view takes the flow SDC, as the top's own flow does.
# The top's takes its functional SDC, because the flow SDC puts a second
# clock (clk_test) on clk, which would give every arc a 10 ns relation too.
VIEW_MODES_psp_engine := func mbist shift
VIEW_MODES_llanes_psp := func mbist shift capture
VIEW_SDC_psp_engine   := $(ENGINE_SDC)
VIEW_SDC_llanes_psp   := constraints/llanes_psp_func.sdc
VIEW_SDCS_psp_engine  := $(ENGINE_SDC_FILES)
VIEW_SDCS_llanes_psp  := $(TOP_SDC_FILES)

# The top is timed by the engine's views of this same set.
VIEW_BLOCK_llanes_psp := $(VIEWS_OUT)/psp_engine/psp_engine_%.lib
VIEW_BLOCK_LIBS       := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/psp_engine/psp_engine_$(corner).lib)

# views_stage: level, tool command, log name.
define views_stage
	@mkdir -p $(VIEWS_OUT)/$(1)/logs
	@echo "views $(1): $(3)"
	@DESIGN=$(1) OUT_DIR=$(VIEWS_OUT)/$(1) VIEW_DB=$(VIEW_DB_$(1)) \
	  $(if $(VIEW_BLOCK_$(1)),BLOCK_LIB=$(VIEW_BLOCK_$(1))) $(2) > $(VIEWS_OUT)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(VIEWS_OUT)/$(1)/logs/$(3).log; exit 1; }
endef

VIEW_DB_psp_engine  := $(VIEWS_ENGINE_DB)
VIEW_DB_llanes_psp  := $(VIEWS_TOP_DB)
VIEW_GDS_psp_engine := $(VIEWS_ENGINE_GDS)
VIEW_GDS_llanes_psp := $(VIEWS_TOP_GDS)

# --------------------------------------------------------------------------
# Rules of one level
# --------------------------------------------------------------------------
# Every stage hangs on content stamps: the database with the extraction
# beside it, the GDS, and the scripts and constraints. A database written
# again with the same content reruns nothing.
define view_rules
VIEWS_$(1) := $(VIEWS_OUT)/$(1)/$(1).gds $(VIEWS_OUT)/$(1)/$(1).lef $(VIEWS_OUT)/$(1)/$(1).v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(1)/$(1)_$(corner).lib $(VIEWS_OUT)/$(1)/$(1)_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES_$(1)),$(VIEWS_OUT)/$(1)/$(1)_$(mode).sdc)

$(VIEWS_OUT)/stamps/$(1)_db.sha: $(VIEW_DB_$(1)) $(if $(VIEW_BLOCK_$(1)),$(VIEW_BLOCK_LIBS)) FORCE
	@flow/stamp.sh $$@ $(VIEW_DB_$(1)) $$(wildcard $(basename $(VIEW_DB_$(1))).spef) \
	  $(if $(VIEW_BLOCK_$(1)),$(VIEW_BLOCK_LIBS))

$(VIEWS_OUT)/stamps/$(1)_gds.sha: $(VIEW_GDS_$(1)) FORCE
	@flow/stamp.sh $$@ $(VIEW_GDS_$(1))

$(VIEWS_OUT)/stamps/$(1)_scripts.sha: FORCE
	@flow/stamp.sh $$@ flow/platform.tcl flow/checks.tcl flow/abstract.tcl flow/abstract_buses.py \
	  flow/views.tcl $(VIEW_SDCS_$(1))

VIEW_STAMPS_$(1) := $(VIEWS_OUT)/stamps/$(1)_db.sha $(VIEWS_OUT)/stamps/$(1)_scripts.sha

$(VIEWS_OUT)/$(1)/$(1).gds: $(VIEWS_OUT)/stamps/$(1)_gds.sha
	@mkdir -p $(VIEWS_OUT)/$(1)
	cp $(VIEW_GDS_$(1)) $$@

# The slow session also writes the LEF.
$(VIEWS_OUT)/$(1)/$(1).lef $(VIEWS_OUT)/$(1)/$(1)_slow.lib &: $$(VIEW_STAMPS_$(1))
	$$(call views_stage,$(1),SDC=$(VIEW_SDC_$(1)) CORNER=slow $(OPENROAD) flow/abstract.tcl,abstract_slow)

$(VIEWS_OUT)/$(1)/$(1)_%.lib: $$(VIEW_STAMPS_$(1))
	$$(call views_stage,$(1),SDC=$(VIEW_SDC_$(1)) CORNER=$$* $(OPENROAD) flow/abstract.tcl,abstract_$$*)

$(VIEWS_OUT)/$(1)/$(1).v $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(1)/$(1)_$(corner).spef) &: $$(VIEW_STAMPS_$(1))
	$$(call views_stage,$(1),STEP=netlist $(OPENROAD) flow/views.tcl,netlist)

$(VIEWS_OUT)/$(1)/$(1)_%.sdc: $$(VIEW_STAMPS_$(1))
	$$(call views_stage,$(1),STEP=sdc MODE=$$* SDC=constraints/$(1)_$$*.sdc $(OPENROAD) flow/views.tcl,sdc_$$*)
endef

$(eval $(call view_rules,psp_engine))
$(eval $(call view_rules,llanes_psp))

# --------------------------------------------------------------------------
# Manifest
# --------------------------------------------------------------------------
views-engine: $(VIEWS_psp_engine)
views-top:    $(VIEWS_llanes_psp)

views: $(VIEWS_psp_engine) $(VIEWS_llanes_psp)
	python3 flow/views_manifest.py --commit "$(VIEW_COMMIT)" --out $(VIEWS_OUT)/manifest.tsv $^
