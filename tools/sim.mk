# Simulation commands

BUILD ?= build
PYTHON ?= python3
SIM_DIR := $(BUILD)/tb
SIM_THREADS ?= 3
SIM_DESIGN ?= designs/lpm_top.json
SIM_TIMESCALE := 1ns/1ps
SIM_PERIOD := +period_ns=0.625
SIM_MODELS ?= tb/models/fakeram_256x64.v tb/models/asap7_icg.v

# files and runs as the design file lists them; a run's plusargs are joined
# with commas here and split again in the recipe
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
BENCH_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["bench"]["files"]))')
BENCH_TOP ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["bench"]["top"])')
BENCH_RUNS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(",".join(r.split()) for r in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))')
XCHECK_FILES ?= tb/lpm_xcheck_tb.sv

# checks bound into every slice, for these runs only: sign-off's bench check
# compiles the design file's lists alone
CHECK_FILES ?= tb/lpm_slice_port_checks.sv

.PHONY: sim sim-verilator xcheck

# $(call bench_verdict,LOG): the run passes on a last line of BENCH PASS alone.
# Lines that begin with "- " are the simulator's own closing report.
define bench_verdict
	{ last=$$(grep -v -e '^\s*$$' -e '^- ' $1 | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $1; then echo "  pass"; \
	  else echo "  FAIL: $1"; grep -m 5 -e 'BENCH ERROR' -e 'ERROR' -e 'Error' $1; false; fi; }
endef

# Every run in the four-state simulator. The reset and ping runs also start once from
# a random two-state state of lpm_top. The design's own assertions are off in
# those runs, because internal invariants do not hold before reset has acted;
# the bench's checks at the ports stay on.
sim:
	@mkdir -p $(SIM_DIR)/poppy
	@for file in $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(CHECK_FILES); do echo $$file; done > $(SIM_DIR)/poppy/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="$$(echo $$run | tr ',' ' ')"; \
	  name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	  seed=$$(echo $$run | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); seed=$${seed:-1}; \
	  starts="four"; \
	  case $$run in *reset*|*ping*) starts="four two";; esac; \
	  for start in $$starts; do \
	    log=$(SIM_DIR)/poppy/$$name.$$start.log; \
	    extra=""; \
	    if [ $$start = two ]; then extra="--two-state=random:$$seed --two-state-module lpm_top --two-state-no-assert"; fi; \
	    echo "simulator: $$args ($$start-state start)"; \
	    start_time=$$(date +%s%N); \
	    poppy sim -f $(SIM_DIR)/poppy/files.f --top $(BENCH_TOP) --seed $$seed --timescale $(SIM_TIMESCALE) \
	      $$extra $$args $(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	    echo "  $$(( ($$(date +%s%N) - start_time) / 1000000 )) ms, exit $$status"; \
	    if [ $$status -ne 0 ]; then echo "  FAIL: exit status $$status, $$log"; grep -m 5 -e 'ERROR' $$log; failed=1; \
	    else $(call bench_verdict,$$log) || failed=1; fi; \
	  done; \
	done; \
	exit $$failed

# Every run as the sign-off bench check builds and runs it, with the slice
# checks added, for quick checks
$(SIM_DIR)/verilator/$(BENCH_TOP): $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(CHECK_FILES)
	@mkdir -p $(SIM_DIR)/verilator
	@echo "simulator build: $(BENCH_TOP)"
	@verilator --binary --timing -j $(SIM_THREADS) --timescale $(SIM_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) --Mdir $(SIM_DIR)/verilator -o $(BENCH_TOP) \
	  $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(CHECK_FILES) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(SIM_DIR)/verilator/build.log; false; }

# A run passes only with exit status 0 and a last line of BENCH PASS, so
# that a crash after a passing line fails.
SIM_VERILATOR_BIN ?= $(SIM_DIR)/verilator/$(BENCH_TOP)
SIM_VERILATOR_LOGS ?= $(SIM_DIR)/verilator

.PHONY: sim-verilator-run check-sim-verilator-bad
sim-verilator: $(SIM_DIR)/verilator/$(BENCH_TOP)
	@$(MAKE) --no-print-directory -f tools/sim.mk sim-verilator-run

sim-verilator-run:
	@mkdir -p $(SIM_VERILATOR_LOGS)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="$$(echo $$run | tr ',' ' ')"; \
	  log=$(SIM_VERILATOR_LOGS)/$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
	  echo "simulator: $$args"; \
	  start_time=$$(date +%s%N); \
	  $(SIM_VERILATOR_BIN) $$args $(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	  echo "  $$(( ($$(date +%s%N) - start_time) / 1000000 )) ms, exit $$status"; \
	  if [ $$status -ne 0 ]; then echo "  FAIL: exit status $$status, $$log"; failed=1; \
	  else $(call bench_verdict,$$log) || failed=1; fi; \
	done; \
	exit $$failed

# The verdict fails on a stand-in run that prints BENCH PASS and then exits
# with status 3, and on one that prints it and crashes
check-sim-verilator-bad:
	@mkdir -p $(SIM_DIR)/verilator_bad
	@printf '#!/bin/sh\necho "BENCH PASS"\nexit 3\n' > $(SIM_DIR)/verilator_bad/exits
	@printf '#!/bin/sh\necho "BENCH PASS"\nkill -SEGV $$$$\n' > $(SIM_DIR)/verilator_bad/crashes
	@chmod +x $(SIM_DIR)/verilator_bad/exits $(SIM_DIR)/verilator_bad/crashes
	@for stub in exits crashes; do \
	  echo "bad input: a run that $$stub after BENCH PASS"; \
	  if $(MAKE) --no-print-directory -f tools/sim.mk sim-verilator-run SIM_VERILATOR_BIN=$(SIM_DIR)/verilator_bad/$$stub \
	       SIM_VERILATOR_LOGS=$(SIM_DIR)/verilator_bad/$$stub.logs BENCH_RUNS=+test=smoke > /dev/null 2>&1; then \
	    echo "FAIL: the verdict passed a run that $$stub"; exit 1; \
	  else echo "  failed as it must"; fi; \
	done

# Four-state run: no control output unknown after reset
xcheck:
	@mkdir -p $(SIM_DIR)/xcheck
	@for file in $(RTL_FILES) $(SIM_MODELS) $(XCHECK_FILES); do echo $$file; done > $(SIM_DIR)/xcheck/files.f
	@echo "simulator: four-state check of the control outputs"
	@poppy sim -f $(SIM_DIR)/xcheck/files.f --top lpm_xcheck_tb --seed 1 --timescale $(SIM_TIMESCALE) \
	  > $(SIM_DIR)/xcheck/xcheck.log 2>&1; status=$$?; \
	grep -e '^\[xcheck\]' -e 'XCHECK' $(SIM_DIR)/xcheck/xcheck.log; \
	if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(SIM_DIR)/xcheck/xcheck.log; then \
	  echo "  FAIL: exit status $$status, $(SIM_DIR)/xcheck/xcheck.log"; grep -m 5 'ERROR' $(SIM_DIR)/xcheck/xcheck.log; false; fi
