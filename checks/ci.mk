# Continuous integration targets

SIGNOFF ?= signoff
CI_DIR := $(BUILD)/ci
CI_FUNCTION ?= lock,design,bench,mutants

.PHONY: test test-model test-checks test-function test-flow test-early

test: test-model test-checks test-function test-flow test-early
	@echo "ci: every step passed"
	@echo "ci: 5 passed, 0 failed"

# Run the model's own tests
test-model:
	@echo "ci: model tests"
	$(PYTHON) -m pytest -q tests

# Show each project check failing on its deliberate bad input
test-checks: memories
	@echo "ci: checks on deliberate bad inputs"
	@mkdir -p $(CI_DIR)
	@if $(PYTHON) checks/no_withdrawn_macro.py --list $(BUILD)/memories/allowed.list \
	    tests/cases/withdrawn_macro.v > $(CI_DIR)/withdrawn_macro.log 2>&1; then \
	  echo "ci: the macro check passed a netlist with a 256x128 instance"; exit 1; \
	else echo "ci: the macro check refused tests/cases/withdrawn_macro.v as it should"; fi
	@if $(PYTHON) checks/floorplan_check.py lpm_top --def tests/cases/floorplan_bad_top.def \
	    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)) \
	    --settings $(TOP_SETTINGS) > $(CI_DIR)/floorplan_bad_top.log 2>&1; then \
	  echo "ci: the floorplan check passed a macro in R90 and a cell in the keep-out"; exit 1; \
	elif grep -q '^FAIL macros:orientation' $(CI_DIR)/floorplan_bad_top.log && \
	     grep -q '^FAIL keepout:instances' $(CI_DIR)/floorplan_bad_top.log; then \
	  echo "ci: the floorplan check refused tests/cases/floorplan_bad_top.def as it should"; \
	else echo "ci: the floorplan check failed tests/cases/floorplan_bad_top.def for another reason"; \
	  cat $(CI_DIR)/floorplan_bad_top.log; exit 1; fi

# Bench, mutants and the locked limits at each level
test-function:
	@echo "ci: sign-off function checks ($(CI_FUNCTION))"
	$(SIGNOFF) run signoff/lpm_slice.toml --only $(CI_FUNCTION) --out $(CI_DIR)/lpm_slice_function
	$(SIGNOFF) run signoff/lpm_top.toml --only $(CI_FUNCTION) --out $(CI_DIR)/lpm_top_function

# Both levels at full size, as far as the flow goes
test-flow:
	@echo "ci: layout of both levels"
	$(MAKE) flow-slice
	$(MAKE) flow-top

# Constraints and taps of each placed level
test-early: test-flow
	@echo "ci: early sign-off of the placed levels"
	$(SIGNOFF) run signoff/lpm_slice.toml --early $(SLICE_DIR)/06_place.def --out $(CI_DIR)/lpm_slice_early
	$(SIGNOFF) run signoff/lpm_top.toml --early $(TOP_DIR)/06_place.def --out $(CI_DIR)/lpm_top_early
