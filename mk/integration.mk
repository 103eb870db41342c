# ==========================================================================
# integration.mk : measured tables of the integration notes
# ==========================================================================

.PHONY: integration-tables test-integration-tables

# The tables come from the views, the clock report and the flat timing
# of one run, so those targets are made first.
INTEGRATION_VIEWS  ?= $(VIEWS_OUT)
INTEGRATION_CLOCKS ?= $(FLAT_OUT)/clocks
INTEGRATION_PORTS  ?= $(FLAT_OUT)/ports

INTEGRATION_ARGS = --views $(INTEGRATION_VIEWS) --clocks $(INTEGRATION_CLOCKS) --ports $(INTEGRATION_PORTS)

integration-tables:
	python3 verify/integration_tables.py $(INTEGRATION_ARGS) --doc doc/integration.rst

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
# A port report with a line cut short, and a clock report that is
# missing, must each stop the tables, and leave the notes as they were.
INTEGRATION_CASES := build/integration/cases

test-integration-tables:
	@rm -rf $(INTEGRATION_CASES) && mkdir -p $(INTEGRATION_CASES)/ports $(INTEGRATION_CASES)/clocks
	@cp $(INTEGRATION_PORTS)/*.txt $(INTEGRATION_CASES)/ports/
	@sed -i '3s/ [^ ]*$$//' $(INTEGRATION_CASES)/ports/mbist_fast.txt
	@cp doc/integration.rst $(INTEGRATION_CASES)/integration.rst
	@! python3 verify/integration_tables.py $(INTEGRATION_ARGS) --ports $(INTEGRATION_CASES)/ports \
	  --doc $(INTEGRATION_CASES)/integration.rst > $(INTEGRATION_CASES)/cut.txt
	@grep -q "mbist_fast.txt line 3 does not parse" $(INTEGRATION_CASES)/cut.txt
	@! python3 verify/integration_tables.py $(INTEGRATION_ARGS) --clocks $(INTEGRATION_CASES)/clocks \
	  --doc $(INTEGRATION_CASES)/integration.rst > $(INTEGRATION_CASES)/missing.txt
	@grep -q "cannot read $(INTEGRATION_CASES)/clocks/engine_slow.txt" $(INTEGRATION_CASES)/missing.txt
	@cmp -s doc/integration.rst $(INTEGRATION_CASES)/integration.rst
	@echo "integration tables: every bad input failed"
