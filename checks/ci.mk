# Continuous integration targets

SIGNOFF ?= signoff
CI_DIR := $(BUILD)/ci
CI_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: test test-model test-checks test-bench-faults test-function test-function-slice test-function-top \
        test-flow test-layout-slice test-route-slice test-layout-top test-route-top \
        test-early test-early-slice test-early-top route-gate-slice route-gate-top test-equiv \
        test-metal-eco

# Run every step of CI
# Each step is a make call of its own, so that one failure does not hide the
# steps after it. A step whose input failed is not run and counts as failed.
define ci_step_function
step() { \
  name=$$1; needs=$$2; shift 2; \
  for need in $$needs; do \
    case " $$failed_steps " in *" $$need "*) \
      echo "ci: FAIL $$name, not run because $$need failed"; failed=$$((failed + 1)); \
      failed_steps="$$failed_steps $$name"; return;; esac; \
  done; \
  echo "ci: step $$name"; start=$$(date +%s); \
  if "$$@"; then passed=$$((passed + 1)); echo "ci: PASS $$name, $$(($$(date +%s) - start)) s"; \
  else failed=$$((failed + 1)); failed_steps="$$failed_steps $$name"; \
    echo "ci: FAIL $$name, $$(($$(date +%s) - start)) s"; fi; \
}
endef

CI_MAKE = $(MAKE) --no-print-directory

test:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; failed_steps=""; \
	$(ci_step_function); \
	step model "" $(CI_MAKE) test-model; \
	step checks "" $(CI_MAKE) test-checks; \
	step bench-faults "" $(CI_MAKE) test-bench-faults; \
	step function-slice "" $(CI_MAKE) test-function-slice; \
	step function-top "" $(CI_MAKE) test-function-top; \
	step layout-slice "" $(CI_MAKE) test-layout-slice; \
	step early-slice "layout-slice" $(CI_MAKE) test-early-slice; \
	step route-slice "layout-slice" $(CI_MAKE) test-route-slice; \
	step route-gate-slice "route-slice" $(CI_MAKE) route-gate-slice; \
	step layout-top "route-slice" $(CI_MAKE) test-layout-top; \
	step early-top "layout-top" $(CI_MAKE) test-early-top; \
	step route-top "layout-top" $(CI_MAKE) test-route-top; \
	step route-gate-top "route-top" $(CI_MAKE) route-gate-top; \
	step equiv-slice "route-slice" $(CI_MAKE) equiv-final-slice; \
	step equiv-top "route-top" $(CI_MAKE) equiv-final-top; \
	step eco-patch-bad "route-slice" $(CI_MAKE) check-eco-patch-bad; \
	step metal-eco "route-top" $(CI_MAKE) test-metal-eco; \
	if [ -n "$$failed_steps" ]; then echo "ci: failed steps:$$failed_steps"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run the model's own tests
test-model:
	@echo "ci: model tests"
	$(PYTHON) -m pytest -q tests

# Show each project check failing on its deliberate bad input
# $(call route_gate_bad,CASE,PATTERN,WHAT) runs the route gate on one bad log
# with the pending list of the bad cases. The gate must fail, and for the
# reason that PATTERN names.
define route_gate_bad
	@if $(PYTHON) checks/route_gate.py lpm_slice --route-log tests/cases/route_gate_bad_$1.log \
	    --finish-log tests/cases/route_gate_bad_$1.log --pending tests/cases/route_gate_bad_pending \
	    > $(CI_DIR)/route_gate_bad_$1.log 2>&1; then \
	  echo "ci: the route gate passed $3"; cat $(CI_DIR)/route_gate_bad_$1.log; exit 1; \
	elif grep -q -e '$2' $(CI_DIR)/route_gate_bad_$1.log; then \
	  echo "ci: the route gate refused tests/cases/route_gate_bad_$1.log as it should:"; \
	  grep -e '$2' $(CI_DIR)/route_gate_bad_$1.log; \
	else echo "ci: the route gate failed tests/cases/route_gate_bad_$1.log for another reason"; \
	  cat $(CI_DIR)/route_gate_bad_$1.log; exit 1; fi
endef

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
	@if $(PYTHON) checks/floorplan_check.py lpm_slice --def tests/cases/spares_bad_slice.def \
	    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)) \
	    --settings $(SLICE_SETTINGS) > $(CI_DIR)/spares_bad_slice.log 2>&1; then \
	  echo "ci: the floorplan check passed a spare input on a functional net and a group without its tie"; exit 1; \
	elif grep -q '^FAIL spares:ties' $(CI_DIR)/spares_bad_slice.log && \
	     grep -q '^FAIL spares:groups' $(CI_DIR)/spares_bad_slice.log; then \
	  echo "ci: the floorplan check refused tests/cases/spares_bad_slice.def as it should"; \
	  grep -e '^FAIL spares:ties' -e '^FAIL spares:groups' $(CI_DIR)/spares_bad_slice.log; \
	else echo "ci: the floorplan check failed tests/cases/spares_bad_slice.def for another reason"; \
	  cat $(CI_DIR)/spares_bad_slice.log; exit 1; fi
	@if $(PYTHON) checks/floorplan_check.py lpm_top --def tests/cases/spares_bad_top.def \
	    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS)) \
	    --settings $(TOP_SETTINGS) > $(CI_DIR)/spares_bad_top.log 2>&1; then \
	  echo "ci: the floorplan check passed a band register far from every whole group and a gates group with a register"; exit 1; \
	elif grep -q '^FAIL spares:register_reach' $(CI_DIR)/spares_bad_top.log && \
	     grep -q '^FAIL spares:groups' $(CI_DIR)/spares_bad_top.log; then \
	  echo "ci: the floorplan check refused tests/cases/spares_bad_top.def as it should"; \
	  grep -e '^FAIL spares:register_reach' -e '^FAIL spares:groups' $(CI_DIR)/spares_bad_top.log; \
	else echo "ci: the floorplan check failed tests/cases/spares_bad_top.def for another reason"; \
	  cat $(CI_DIR)/spares_bad_top.log; exit 1; fi
	$(call route_gate_bad,violations,^FAIL routing: 12 router violations,12 router violations with no pending row)
	$(call route_gate_bad,missing,^FAIL slack hold fast: 0 lines,a finish log without the fast hold slack)
	$(call route_gate_bad,slack,^FAIL slack setup slow: -12.4 ps,negative setup slack under a row for hold alone)
	@$(MAKE) --no-print-directory -f tools/sim.mk check-sim-verilator-bad
	@head -n 11 tests/cases/floorplan_bad_top.def > $(CI_DIR)/cell_classes_cut.def
	@if $(PYTHON) checks/cell_classes.py --def $(CI_DIR)/cell_classes_cut.def > $(CI_DIR)/cell_classes_cut.log 2>&1; then \
	  echo "ci: the cell count passed a DEF cut inside its components"; exit 1; \
	else echo "ci: the cell count refused a DEF cut inside its components as it should"; fi

# Run the bench on each deliberately broken copy, which it must fail
BENCH_FAULTS := $(basename $(notdir $(wildcard tests/bench_faults/*.patch)))

# A copy that the bench passes is a miss. It fails the step unless
# signoff/pending lists it as bench-fault:NAME, and any other failure of
# the run fails the step in every case.
test-bench-faults:
	@test -n "$(BENCH_FAULTS)" || { echo "ci: no broken copy in tests/bench_faults"; false; }
	@status=0; for fault in $(BENCH_FAULTS); do \
	  if OUT=$(CI_DIR)/bench_faults tests/bench_faults/run_fault.sh $$fault > $(CI_DIR)/bench_fault_$$fault.log 2>&1; then :; \
	  elif grep -q 'NOT CAUGHT' $(CI_DIR)/bench_fault_$$fault.log && grep -q "^bench-fault:$$fault " signoff/pending; then \
	    echo "ci: bench fault $$fault not caught, a miss listed in signoff/pending"; \
	  else echo "ci: FAIL bench fault $$fault, see $(CI_DIR)/bench_fault_$$fault.log"; tail -3 $(CI_DIR)/bench_fault_$$fault.log; status=1; fi; \
	  grep -h -e 'caught' -e 'NOT CAUGHT' $(CI_DIR)/bench_fault_$$fault.log | tail -1; \
	done; exit $$status

# Check bench, coverage, mutants and the locked limits at each level
test-function: test-function-slice test-function-top

test-function-slice:
	@echo "ci: sign-off function checks of lpm_slice ($(CI_FUNCTION))"
	$(SIGNOFF) run signoff/lpm_slice.toml --only $(CI_FUNCTION) --out $(CI_DIR)/lpm_slice_function

test-function-top:
	@echo "ci: sign-off function checks of lpm_top ($(CI_FUNCTION))"
	$(SIGNOFF) run signoff/lpm_top.toml --only $(CI_FUNCTION) --out $(CI_DIR)/lpm_top_function

# Build both levels at full size through detailed routing and the finish
# The top reads the views of the routed slice, so the slice goes first.
test-flow: test-layout-slice test-route-slice test-layout-top test-route-top

test-layout-slice:
	@echo "ci: slice through its clock tree"
	$(MAKE) flow-slice

test-route-slice:
	@echo "ci: slice routing, finish and views"
	$(MAKE) finish-slice slice-views

test-layout-top:
	@echo "ci: top through its clock tree"
	$(MAKE) flow-top

test-route-top:
	@echo "ci: top routing and finish"
	$(MAKE) finish-top

# The metal-only ECO on the routed top, with the test change in
# tests/metal_eco: the stage and the finish, the base layers against the
# routed top and the same check on a moved cell, the scan shift through
# every chain and the equivalence with the patched RTL
test-metal-eco:
	@echo "ci: metal-only ECO of the test change in tests/metal_eco"
	$(MAKE) $(METAL_TOP_DIR)/final.odb check-metal-eco check-metal-eco-bad check-scan-metal-eco equiv-metal-eco \
	  ECO_PATCH_DIR=tests/metal_eco

# Check the constraints and taps of each placed level
test-early: test-early-slice test-early-top

test-early-slice:
	@echo "ci: early sign-off of the placed slice"
	$(SIGNOFF) run signoff/lpm_slice.toml --early $(SLICE_DIR)/06_place.def --out $(CI_DIR)/lpm_slice_early

test-early-top:
	@echo "ci: early sign-off of the placed top"
	$(SIGNOFF) run signoff/lpm_top.toml --early $(TOP_DIR)/06_place.def --out $(CI_DIR)/lpm_top_early

# Hold each routed level's violations and slack to the pending list
route-gate-slice:
	$(PYTHON) checks/route_gate.py lpm_slice --build $(BUILD) --pending signoff/pending

route-gate-top:
	$(PYTHON) checks/route_gate.py lpm_top --build $(BUILD) --pending signoff/pending

# Prove the final netlists equal to the RTL
test-equiv: equiv-final-slice equiv-final-top
