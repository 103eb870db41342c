# ==========================================================================
# sram_paths.mk : slack at the engine's SRAM pins
# ==========================================================================

.PHONY: sram-paths test-sram-paths

# The extraction is read from beside the database. A database from before
# routing is timed on the placement estimate, which the table says.
SRAM_PATHS_DB  ?= $(ENGINE)/6_final.odb
SRAM_PATHS_SDC ?= constraints/psp_engine_func.sdc
SRAM_PATHS_OUT := build/sram_paths

$(SRAM_PATHS_OUT)/stamps/inputs.sha: $(SRAM_PATHS_DB) FORCE
	@flow/stamp.sh $@ $(SRAM_PATHS_DB) $(wildcard $(basename $(SRAM_PATHS_DB)).spef) \
	  flow/platform.tcl flow/checks.tcl flow/sram_paths.tcl $(ENGINE_SDC_FILES) $(SRAM_PATHS_SDC)

$(SRAM_PATHS_OUT)/%.tsv: $(SRAM_PATHS_OUT)/stamps/inputs.sha
	@mkdir -p $(SRAM_PATHS_OUT)/logs
	@echo "sram paths: $* corner"
	@DESIGN=psp_engine OUT_DIR=$(SRAM_PATHS_OUT) CORNER=$* PATHS_DB=$(SRAM_PATHS_DB) SDC=$(SRAM_PATHS_SDC) \
	  $(OPENROAD) flow/sram_paths.tcl > $(SRAM_PATHS_OUT)/logs/$*.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(SRAM_PATHS_OUT)/logs/$*.log; exit 1; }

sram-paths: $(SRAM_PATHS_OUT)/slow.tsv $(SRAM_PATHS_OUT)/fast.tsv verify/sram_paths.py
	python3 verify/sram_paths.py --slow $(SRAM_PATHS_OUT)/slow.tsv --fast $(SRAM_PATHS_OUT)/fast.tsv \
	  --out $(SRAM_PATHS_OUT)/sram_paths.txt

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
# A slow table whose write-data row lost its slack, and a fast table that
# is missing, must each stop the table.
SRAM_PATHS_CASES := $(SRAM_PATHS_OUT)/cases

test-sram-paths: $(SRAM_PATHS_OUT)/slow.tsv $(SRAM_PATHS_OUT)/fast.tsv
	@mkdir -p $(SRAM_PATHS_CASES)
	@awk -F '\t' 'BEGIN { OFS = FS } $$1 == "write data" { $$5 = "-" } { print }' \
	  $(SRAM_PATHS_OUT)/slow.tsv > $(SRAM_PATHS_CASES)/untimed.tsv
	@! python3 verify/sram_paths.py --slow $(SRAM_PATHS_CASES)/untimed.tsv --fast $(SRAM_PATHS_OUT)/fast.tsv \
	  --out $(SRAM_PATHS_CASES)/untimed.txt > $(SRAM_PATHS_CASES)/untimed.log
	@grep -q "no timed path for write data" $(SRAM_PATHS_CASES)/untimed.log
	@! python3 verify/sram_paths.py --slow $(SRAM_PATHS_OUT)/slow.tsv --fast $(SRAM_PATHS_CASES)/missing.tsv \
	  --out $(SRAM_PATHS_CASES)/missing.txt > $(SRAM_PATHS_CASES)/missing.log
	@grep -q "cannot read $(SRAM_PATHS_CASES)/missing.tsv" $(SRAM_PATHS_CASES)/missing.log
	@echo "sram paths: every bad input failed"
