# Commands of the project's own checks

.PHONY: check-scan check-scan-slice check-scan-top check-flat-timing check-targets check-own check-own-bad \
        check-scan-bad check-flat-timing-bad check-targets-bad

CHECK_DIR := $(BUILD)/owncheck
CHECK_THREADS ?= 3
SLICE_DIR ?= $(BUILD)/lpm_slice
TOP_DIR ?= $(BUILD)/lpm_top
CHECK_SIMULATOR := poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) -f {files} --top {top}
CHECK_LAYOUT_SHELL := laypnr -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_LAYOUT := $(CHECK_LAYOUT_SHELL) -exit
CHECK_MODELS := tb/models/asap7_icg.v tb/models/fakeram_256x64.v
CHECK_PARTITIONS := u_slice3,u_slice2,u_slice1,u_slice0

# Stage under check
# The checks read one stage of both levels, the placement until the later
# stages exist. Clocks are ideal up to placement and propagated after it.
CHECK_STAGE ?= 06_place
CHECK_CLOCKS ?= $(if $(filter 01_% 02_% 03_% 04_% 05_% 06_%,$(CHECK_STAGE)),ideal,propagated)
CHECK_STAGE_DIR := $(CHECK_DIR)/$(CHECK_STAGE)
CHECK_SLICE_NETLIST := $(CHECK_STAGE_DIR)/lpm_slice.v
CHECK_TOP_NETLIST := $(CHECK_STAGE_DIR)/lpm_top.v

# Parasitics of each level, once the router has written them
CHECK_SLICE_SPEF ?=
CHECK_TOP_SPEF ?=

# Netlists from the databases
# They are written again on every call and never rebuild a database, since
# the layout stages belong to the flow.
.PHONY: check-always

# The level's folder is TOP_DIR or SLICE_DIR, so that a check can read an
# ECO's top beside the slice.
check_level_dir = $(if $(filter lpm_top,$1),$(TOP_DIR),$(SLICE_DIR))

$(CHECK_STAGE_DIR)/%.v: check-always
	@mkdir -p $(dir $@)
	@test -f $(call check_level_dir,$*)/$(CHECK_STAGE).odb || { echo "check: no database $(call check_level_dir,$*)/$(CHECK_STAGE).odb"; false; }
	@echo "check: netlist of $(call check_level_dir,$*)/$(CHECK_STAGE).odb into $@"
	@rm -f $@.tmp
	@printf 'read_db %s\nwrite_verilog %s\nexit\n' $(call check_level_dir,$*)/$(CHECK_STAGE).odb $@.tmp | $(CHECK_LAYOUT_SHELL) > $@.log 2>&1
	@test -s $@.tmp || { echo "check: no netlist written, see $@.log"; false; }
	@mv $@.tmp $@

# Scan shift through every chain
check-scan: check-scan-slice check-scan-top

check-scan-slice: $(CHECK_SLICE_NETLIST)
	$(PYTHON) checks/scan_shift.py --top lpm_slice --netlist $(CHECK_SLICE_NETLIST) \
	  --chains $(SLICE_DIR)/scan_chains.txt \
	  $(addprefix --liberty ,$(LIBS_SLOW)) $(addprefix --model ,$(CHECK_MODELS)) \
	  --work $(CHECK_STAGE_DIR)/scan_lpm_slice --simulate '$(CHECK_SIMULATOR)'

check-scan-top: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	$(PYTHON) checks/scan_shift.py --top lpm_top --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_SLICE_NETLIST) \
	  --chains $(TOP_DIR)/scan_chains.txt --partition-chains $(SLICE_DIR)/scan_chains.txt \
	  --partitions $(CHECK_PARTITIONS) --clocks lookup_clk,host_clk \
	  $(addprefix --liberty ,$(LIBS_SLOW)) $(addprefix --model ,$(CHECK_MODELS)) \
	  --work $(CHECK_STAGE_DIR)/scan_lpm_top --simulate '$(CHECK_SIMULATOR)'

# Flat timing of both modes
# $(call flat_timing,MODE,SDC,REPORT,TOP_SPEF,SLICE_SPEF) is one shell command.
define flat_timing
FLAT_BUILD=$(BUILD) FLAT_MODE=$1 FLAT_SDC=$2 FLAT_REPORT=$3 FLAT_TOP_SPEF=$4 FLAT_PARTITION_SPEF=$5 \
FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(CHECK_SLICE_NETLIST) FLAT_CLOCKS=$(CHECK_CLOCKS) \
$(CHECK_LAYOUT) checks/flat_timing.tcl 2>&1 | tee $(basename $3).log \
| grep -e '^flat_timing:' -e '^PASS' -e '^FAIL' -e 'ERROR' -e '^Error'
endef

check-flat-timing: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	@mkdir -p $(CHECK_STAGE_DIR)/flat
	@set -o pipefail; status=0; \
	echo "check: flat timing, mode func"; \
	$(call flat_timing,func,constraints/lpm_top_func.sdc,$(CHECK_STAGE_DIR)/flat/func.rpt,$(CHECK_TOP_SPEF),$(CHECK_SLICE_SPEF)) || status=1; \
	echo "check: flat timing, mode shift"; \
	$(call flat_timing,shift,constraints/lpm_top_shift.sdc,$(CHECK_STAGE_DIR)/flat/shift.rpt,$(CHECK_TOP_SPEF),$(CHECK_SLICE_SPEF)) || status=1; \
	exit $$status

# Targets that the sign-off command does not measure
# Each corner is timed in a session of its own, with the partition's view
# and the top's parasitics of that corner. The parasitics are named after the
# slow corner's file in CHECK_TOP_SPEF, and the placement's estimates stand in
# when it is empty.
TARGET_CORNER_FILES := $(foreach corner,$(VIEW_CORNERS), \
  --partition-lib $(corner)=$(TOP_PARTITION_VIEWS)/lpm_slice_$(corner).lib \
  $(if $(CHECK_TOP_SPEF),--spef $(corner)=$(subst _slow.spef,_$(corner).spef,$(CHECK_TOP_SPEF))))

check-targets: $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)
	$(PYTHON) checks/targets.py \
	  --def lpm_slice=$(SLICE_DIR)/$(CHECK_STAGE).def --def lpm_top=$(TOP_DIR)/$(CHECK_STAGE).def \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(TOP_PARTITION_LEF)) \
	  --top-db $(TOP_DIR)/$(CHECK_STAGE).odb --corners '$(VIEW_CORNERS)' $(TARGET_CORNER_FILES) \
	  --sdc constraints/lpm_top_func.sdc --clocks $(CHECK_CLOCKS) --build $(BUILD) \
	  --layout '$(CHECK_LAYOUT) {script}' \
	  --macro-list $(BUILD)/memories/allowed.list \
	  --macro-file $(CHECK_SLICE_NETLIST) --macro-file $(CHECK_TOP_NETLIST) \
	  --macro-file $(SYNTH_DIR)/lpm_slice.v --macro-file $(SYNTH_TOP_NETLIST) \
	  --macro-file $(SLICE_DIR)/$(CHECK_STAGE).def --macro-file $(TOP_DIR)/$(CHECK_STAGE).def \
	  $(if $(filter final,$(CHECK_STAGE)),$(foreach dir,$(SLICE_DIR) $(TOP_DIR),--macro-file $(dir)/final.v --macro-file $(dir)/final_physical.v)) \
	  --work $(CHECK_STAGE_DIR)/targets

check-own: check-scan check-flat-timing check-targets

# Each check on a deliberate bad input
# $(call expect_failure,NAME,LOG,PATTERN,COMMAND) passes only when COMMAND
# fails and its log holds PATTERN, so that it failed for the reason meant.
define expect_failure
	@echo "check: $1"
	@set -o pipefail; if $4 > $2 2>&1; then echo "check: $1 passed a bad input, see $2"; exit 1; \
	elif grep -q -e '$3' $2; then echo "check: $1 refused it as it should:"; grep -e '$3' $2 | head -3; \
	else echo "check: $1 failed for another reason, see $2"; tail -5 $2; exit 1; fi
endef

# A chain file that claims one flop more in chain 3 than the netlist holds
CHECK_BAD_DIR := $(CHECK_STAGE_DIR)/bad

check-scan-bad: $(CHECK_SLICE_NETLIST)
	@mkdir -p $(CHECK_BAD_DIR)
	@awk '$$1 == 3 && $$2 != "out" { count = $$2 + 1 } \
	     $$1 == 3 && $$2 == "out" { print 3, count, count % 2, "extra_flop"; $$3 = 1 - $$3 } { print }' \
	  $(SLICE_DIR)/scan_chains.txt > $(CHECK_BAD_DIR)/scan_chains_bad.txt
	$(call expect_failure,scan shift with a wrong chain length,$(CHECK_BAD_DIR)/scan_bad.out,^FAIL chain 3:,\
	  $(PYTHON) checks/scan_shift.py --top lpm_slice --netlist $(CHECK_SLICE_NETLIST) \
	  --chains $(CHECK_BAD_DIR)/scan_chains_bad.txt \
	  $(addprefix --liberty ,$(LIBS_SLOW)) $(addprefix --model ,$(CHECK_MODELS)) \
	  --work $(CHECK_BAD_DIR)/scan --simulate '$(CHECK_SIMULATOR)')

check-flat-timing-bad: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	@mkdir -p $(CHECK_BAD_DIR)
	$(call expect_failure,flat timing with a missing parasitics file,$(CHECK_BAD_DIR)/flat_spef_bad.out,no parasitics file,\
	  $(call flat_timing,func,constraints/lpm_top_func.sdc,$(CHECK_BAD_DIR)/flat_spef_bad.rpt,$(CHECK_BAD_DIR)/missing.spef,))
	$(call expect_failure,flat timing with a tight clock,$(CHECK_BAD_DIR)/flat_tight_bad.out,^FAIL func slow setup,\
	  $(call flat_timing,func,tests/cases/flat_timing_tight_bad.sdc,$(CHECK_BAD_DIR)/flat_tight_bad.rpt,,))

check-targets-bad: $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECK_BAD_DIR)
	$(call expect_failure,targets on too many SLVT cells and a 256x128 instance,$(CHECK_BAD_DIR)/targets_bad.out,^FAIL slvt:lpm_top,\
	  $(PYTHON) checks/targets.py --def lpm_top=tests/cases/targets_slvt_bad.def \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(TOP_PARTITION_LEF)) \
	  --top-db $(TOP_DIR)/$(CHECK_STAGE).odb --corners '$(VIEW_CORNERS)' $(TARGET_CORNER_FILES) \
	  --sdc constraints/lpm_top_func.sdc --clocks $(CHECK_CLOCKS) --build $(BUILD) --skew-limit 1 \
	  --layout '$(CHECK_LAYOUT) {script}' --macro-list $(BUILD)/memories/allowed.list \
	  --macro-file tests/cases/withdrawn_macro.v --work $(CHECK_BAD_DIR)/targets)
	@grep -q '^FAIL macros' $(CHECK_BAD_DIR)/targets_bad.out || { echo "check: the macro item passed tests/cases/withdrawn_macro.v"; false; }
	@if [ "$(CHECK_CLOCKS)" != propagated ]; then \
	  echo "check: the band skew is not tried, since the clocks of $(CHECK_STAGE) are ideal"; \
	elif grep -e '^FAIL clock:band_registers:slow' $(CHECK_BAD_DIR)/targets_bad.out; then \
	  echo "check: the band skew failed a limit of 1 ps as it should"; \
	else echo "check: the band skew passed a limit of 1 ps, see $(CHECK_BAD_DIR)/targets_bad.out"; false; fi

check-own-bad: check-scan-bad check-flat-timing-bad check-targets-bad
