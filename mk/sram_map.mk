# ==========================================================================
# sram_map.mk : SRAM to BIST map and its fault-run check
# ==========================================================================

.PHONY: sram-map sram-map-check test-sram-map-check

SRAM_MAP       := doc/sram_bist_map.rst
SRAM_MAP_OUT   := build/sram_map
SRAM_MAP_BENCH := $(SRAM_MAP_OUT)/obj/llanes_psp_tb
SRAM_MAP_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/llanes_psp.json"))["files"]))')
SRAM_MAP_TB    := tb/psp_fault_pkg.sv tb/models/asap7_icg.sv tb/models/asap7_aoi22.sv \
                  tb/fakeram_256x128.sv tb/fakeram_256x64.sv

# --------------------------------------------------------------------------
# Map from the RTL
# --------------------------------------------------------------------------
sram-map:
	python3 verify/sram_bist_map.py --out $(SRAM_MAP)

# --------------------------------------------------------------------------
# Bench
# --------------------------------------------------------------------------
# The bench is built as sign-off builds it, with Verilator.
$(SRAM_MAP_OUT)/stamps/bench.sha: FORCE
	@flow/stamp.sh $@ $(SRAM_MAP_TB) $(SRAM_MAP_RTL) tb/llanes_psp_tb.sv

$(SRAM_MAP_BENCH): $(SRAM_MAP_OUT)/stamps/bench.sha
	@mkdir -p $(SRAM_MAP_OUT)
	@echo "sram map: building the bench"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module llanes_psp_tb -j $(THREADS) --Mdir $(SRAM_MAP_OUT)/obj -o llanes_psp_tb \
	  $(SRAM_MAP_TB) $(SRAM_MAP_RTL) tb/llanes_psp_tb.sv > $(SRAM_MAP_OUT)/verilator.log 2>&1 \
	  || { tail -n 20 $(SRAM_MAP_OUT)/verilator.log; echo "sram map: the bench does not build"; exit 1; }

# --------------------------------------------------------------------------
# One fault run a macro
# --------------------------------------------------------------------------
sram-map-check: $(SRAM_MAP_BENCH)
	@mkdir -p $(SRAM_MAP_OUT)
	@python3 verify/sram_map_check.py --map $(SRAM_MAP) --bench $(SRAM_MAP_BENCH) --jobs $(THREADS) \
	  > $(SRAM_MAP_OUT)/check.txt; status=$$?; \
	  cat $(SRAM_MAP_OUT)/check.txt; exit $$status

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
# The sed script swaps the bits of two trellis SRAMs of engine 2, which
# keeps every bit unique, so only the fault runs can find it. A map that
# is missing must fail too.
SRAM_MAP_CASES := $(SRAM_MAP_OUT)/cases

test-sram-map-check: $(SRAM_MAP_BENCH)
	@mkdir -p $(SRAM_MAP_CASES)
	@sed -f tests/cases/sram_map_swapped.sed $(SRAM_MAP) > $(SRAM_MAP_CASES)/swapped.rst
	@! cmp -s $(SRAM_MAP) $(SRAM_MAP_CASES)/swapped.rst \
	  || { echo "sram map check: tests/cases/sram_map_swapped.sed changes nothing"; exit 1; }
	@! python3 verify/sram_map_check.py --map $(SRAM_MAP_CASES)/swapped.rst --bench $(SRAM_MAP_BENCH) \
	  --jobs $(THREADS) > $(SRAM_MAP_CASES)/swapped.txt
	@grep -q "u_engine2/u_trellis0.u_macro .* map FAIL0\[14\]  read FAIL0\[13\]  FAIL" $(SRAM_MAP_CASES)/swapped.txt \
	  || { cat $(SRAM_MAP_CASES)/swapped.txt; echo "sram map check: the swapped bits were not both found"; exit 1; }
	@grep -q "^sram map check: FAIL, 2 of 48 SRAMs" $(SRAM_MAP_CASES)/swapped.txt
	@echo "sram map check: swapped map failed as expected: $$(tail -n 1 $(SRAM_MAP_CASES)/swapped.txt)"
	@! python3 verify/sram_map_check.py --map $(SRAM_MAP_CASES)/missing.rst --bench $(SRAM_MAP_BENCH) \
	  > $(SRAM_MAP_CASES)/missing.txt
	@grep -q "cannot read $(SRAM_MAP_CASES)/missing.rst" $(SRAM_MAP_CASES)/missing.txt
	@echo "sram map check: every bad input failed"
