# Sign-off and hand-off

.PHONY: signoff signoff-clean signoff-slice signoff-top handoff handoff-views macro-table check-handoff \
        check-handoff-bad

SIGNOFF ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff
HANDOFF_DIR ?= $(BUILD)/handoff
SIGNOFF_MAKE = $(MAKE) --no-print-directory

# Run every step of sign-off
# Each step runs even when one before it failed, so that one run shows all
# the open work. Both levels' runs record their figures in
# runs/signoff.csv, since a clean rebuild is the layout that the record
# stands for.
define signoff_step_function
step() { \
  name=$$1; shift; echo "signoff: step $$name"; start=$$(date +%s); \
  if "$$@"; then passed=$$((passed + 1)); echo "signoff: PASS $$name, $$(($$(date +%s) - start)) s"; \
  else failed=$$((failed + 1)); failed_steps="$$failed_steps $$name"; \
    echo "signoff: FAIL $$name, $$(($$(date +%s) - start)) s"; fi; \
}
endef

# Time the final databases flat with their parasitics
# Every corner has the same extraction, so the slow corner's file serves all.
SIGNOFF_OWN_CHECK := CHECK_STAGE=final CHECK_SLICE_SPEF=$(SLICE_DIR)/final_slow.spef CHECK_TOP_SPEF=$(TOP_DIR)/final_slow.spef

# Both levels' runs record their figures in runs/signoff.csv. A release
# run compares its figures with that record instead, and may not write it:
# once the record of a clean run is committed, make signoff
# SIGNOFF_RUN_FLAGS=--release makes the clean run a release run, in which
# no item may stay open.
SIGNOFF_RUN_FLAGS ?= --record

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@passed=0; failed=0; failed_steps=""; \
	$(signoff_step_function); \
	step clean $(SIGNOFF_MAKE) signoff-clean; \
	step routed $(SIGNOFF_MAKE) -k routed; \
	step signoff-slice $(SIGNOFF_MAKE) signoff-slice SIGNOFF_FLAGS="$(SIGNOFF_RUN_FLAGS)"; \
	step signoff-top $(SIGNOFF_MAKE) signoff-top SIGNOFF_FLAGS="$(SIGNOFF_RUN_FLAGS)"; \
	step floorplan $(SIGNOFF_MAKE) check-floorplan-slice check-floorplan-top; \
	step spare-clock-reach $(SIGNOFF_MAKE) spare-clock-reach; \
	step scan-shift $(SIGNOFF_MAKE) check-scan $(SIGNOFF_OWN_CHECK); \
	step flat-timing $(SIGNOFF_MAKE) check-flat-timing $(SIGNOFF_OWN_CHECK); \
	step targets $(SIGNOFF_MAKE) check-targets $(SIGNOFF_OWN_CHECK); \
	step cell-classes $(SIGNOFF_MAKE) cell-classes; \
	step xcheck $(SIGNOFF_MAKE) -f tools/sim.mk xcheck; \
	if [ -n "$$failed_steps" ]; then echo "signoff: failed steps:$$failed_steps"; fi; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Remove the build folders of the levels
# Only the folders that the levels are built from and into are removed,
# because build/ may hold other work.
SIGNOFF_CLEAN := $(SLICE_DIR) $(TOP_DIR) $(SYNTH_DIR) $(BUILD)/hash $(BUILD)/tech $(BUILD)/memories $(CHECK_DIR) $(ECO_DIR)

signoff-clean:
	rm -rf $(SIGNOFF_CLEAN)

# Run the whole sign-off of one level
# Only a last line of SIGNOFF PASS passes. OPEN still leaves items on the
# pending list, so the level is not signed off.
# $(call signoff_level,LEVEL)
define signoff_level
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff: $1, log in $(SIGNOFF_OUT)/$1.log"
	@set -o pipefail; $(SIGNOFF) run signoff/$1.toml --out $(SIGNOFF_OUT)/$1 $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_OUT)/$1.log \
	  | grep -e '^PASS' -e '^FAIL' -e '^OPEN' -e '^SIGNOFF' || true
	@verdict=$$(grep -v -e '^\s*$$' $(SIGNOFF_OUT)/$1.log | tail -n 1); \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) echo "signoff: $1 is not signed off: $$verdict"; false;; esac
endef

signoff-slice:
	$(call signoff_level,lpm_slice)

signoff-top:
	$(call signoff_level,lpm_top)

# Release handed off
# The top's build folder, its sign-off configuration and the layout stages
# that write its views follow HANDOFF_BUILD, so that a top changed by a
# functional ECO (flow/eco.mk) can be handed off with
# HANDOFF_BUILD=$(ECO_DIR) and its own configuration.
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_TOP_CONFIG ?= lpm_top
HANDOFF_TOP_DIR := $(HANDOFF_BUILD)/lpm_top

# Write the views of the top
# The slice's views come from its own views stages. The top's are written
# the same way from its final database, when that database changes.
TOP_VIEWS := $(HANDOFF_TOP_DIR)/views/lpm_top.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TOP_DIR)/views/lpm_top_$(corner).lib)

TOP_VIEW_INPUTS := $(HANDOFF_TOP_DIR)/final.odb $(TOP_FUNC_SDC) $(TOP_PARTITION_FILES) flow/common/abstract.tcl \
                   flow/common/timing_view.tcl

$(TOP_VIEWS): private BUILD := $(HANDOFF_BUILD)

$(HANDOFF_TOP_DIR)/hash/views: FORCE
	$(call content_stamp,$@,$(TOP_VIEW_INPUTS),$(VIEW_CORNERS))

$(HANDOFF_TOP_DIR)/views/lpm_top.lef: $(HANDOFF_TOP_DIR)/hash/views
	@test -f $(HANDOFF_TOP_DIR)/final.odb || { echo "handoff: no $(HANDOFF_TOP_DIR)/final.odb to write the top's abstract from"; false; }
	$(call run_layout,lpm_top,views_lef,flow/common/abstract.tcl,$(HANDOFF_TOP_DIR)/final.odb,$(TOP_FUNC_SDC))

$(HANDOFF_TOP_DIR)/views/lpm_top_%.lib: $(HANDOFF_TOP_DIR)/hash/views
	@test -f $(HANDOFF_TOP_DIR)/final.odb || { echo "handoff: no $(HANDOFF_TOP_DIR)/final.odb to write the top's $* view from"; false; }
	$(call run_layout,lpm_top,views_$*,flow/common/timing_view.tcl,$(HANDOFF_TOP_DIR)/final.odb,$(TOP_FUNC_SDC))

handoff-views: $(TOP_VIEWS)

# Memory macro table
# Both levels are timed again on every call, so that the commit and the
# state of the tree that the table names are those of the hand-off.
MACRO_TABLE_DIR := $(BUILD)/macro_table
MACRO_TABLE := $(MACRO_TABLE_DIR)/macro_table.rst

# The run that built the databases, named in the table's header
MACRO_TABLE_RUN ?= the build folder

macro-table:
	@test -n '$(CHECK_LAYOUT)' || { echo "FAIL macro_table: no layout command in CHECK_LAYOUT"; false; }
	$(PYTHON) checks/macro_table.py --build $(BUILD) \
	  --slice-db $(SLICE_DIR)/final.odb --slice-spef $(SLICE_DIR)/final_slow.spef --slice-sdc $(SLICE_FUNC_SDC) \
	  --top-db $(HANDOFF_TOP_DIR)/final.odb --top-spef $(HANDOFF_TOP_DIR)/final_slow.spef --top-sdc $(TOP_FUNC_SDC) \
	  --partition-lib $(TOP_PARTITION_VIEWS)/lpm_slice_slow.lib \
	  --layout '$(CHECK_LAYOUT) {script}' --work $(MACRO_TABLE_DIR)/work --out $(MACRO_TABLE) \
	  --run '$(MACRO_TABLE_RUN)'

# Collect the hand-off views of each level
# Each row is a source and its name in the hand-off folder of its level.
MEMORY_LIST_FILES := memories.json allowed.list macros.list lef.list lib.list verilog.list memories.tcl
HANDOFF_MEMORIES := $(foreach file,$(MEMORY_LIST_FILES),$(BUILD)/memories/$(file):memories/$(file))

HANDOFF_lpm_slice := \
  $(SLICE_DIR)/final.odb:lpm_slice.odb \
  $(SLICE_DIR)/final.gds:lpm_slice.gds \
  $(SLICE_DIR)/views/lpm_slice.lef:lpm_slice.lef \
  $(foreach corner,$(VIEW_CORNERS),$(SLICE_DIR)/views/lpm_slice_$(corner).lib:lpm_slice_$(corner).lib) \
  $(SLICE_DIR)/final.v:lpm_slice.v \
  $(foreach corner,$(VIEW_CORNERS),$(SLICE_DIR)/final_$(corner).spef:lpm_slice_$(corner).spef) \
  $(foreach sdc,$(SLICE_SDC),$(sdc):$(notdir $(sdc))) \
  $(HANDOFF_MEMORIES)
HANDOFF_lpm_top := \
  $(HANDOFF_TOP_DIR)/final.odb:lpm_top.odb \
  $(HANDOFF_TOP_DIR)/final.gds:lpm_top.gds \
  $(HANDOFF_TOP_DIR)/views/lpm_top.lef:lpm_top.lef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TOP_DIR)/views/lpm_top_$(corner).lib:lpm_top_$(corner).lib) \
  $(HANDOFF_TOP_DIR)/final.v:lpm_top.v \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TOP_DIR)/final_$(corner).spef:lpm_top_$(corner).spef) \
  $(foreach sdc,$(TOP_SDC),$(sdc):$(notdir $(sdc))) \
  $(HANDOFF_MEMORIES) \
  $(MACRO_TABLE):macro_table.rst

# $(call handoff_level,LEVEL,FOLDER) copies the level's views from its build
# folder and writes their sums.
# A file of the level's build folder that is older than its final database
# belongs to an earlier layout and counts as missing. A level with a missing
# file gets no manifest.
define handoff_level
	@rm -rf $(HANDOFF_DIR)/$1 && mkdir -p $(HANDOFF_DIR)/$1
	@missing=0; database=$2/final.odb; \
	if [ ! -f $$database ]; then echo "handoff: FAIL $1, no $$database"; missing=1; fi; \
	for row in $(HANDOFF_$1); do \
	  source=$${row%%:*}; name=$${row#*:}; \
	  if [ ! -s "$$source" ]; then echo "handoff: FAIL $1/$$name, no $$source"; missing=$$((missing + 1)); \
	  elif [ "$${source#$2/}" != "$$source" ] && [ "$$source" -ot $$database ]; then \
	    echo "handoff: FAIL $1/$$name, $$source is older than $$database"; missing=$$((missing + 1)); \
	  else mkdir -p $$(dirname $(HANDOFF_DIR)/$1/$$name) && cp "$$source" $(HANDOFF_DIR)/$1/$$name; \
	    echo "handoff: $1/$$name from $$source"; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: FAIL $1, $$missing files missing or stale, so no manifest is written"; exit 1; fi; \
	cd $(HANDOFF_DIR)/$1 && sha256sum $(foreach row,$(HANDOFF_$1),$(lastword $(subst :, ,$(row)))) > manifest.sha256; \
	echo "handoff: $1 complete, sums in $(HANDOFF_DIR)/$1/manifest.sha256"
endef

# Every step runs even when one before it failed, so that one run shows all
# that the hand-off lacks.
handoff:
	@status=0; \
	$(SIGNOFF_MAKE) handoff-views || { echo "handoff: the top's views were not written"; status=1; }; \
	$(SIGNOFF_MAKE) macro-table || { echo "handoff: the macro table was not written"; status=1; }; \
	$(SIGNOFF_MAKE) handoff-lpm_slice || status=1; \
	$(SIGNOFF_MAKE) handoff-lpm_top || status=1; \
	$(SIGNOFF_MAKE) check-handoff || { echo "handoff: FAIL the view check"; status=1; }; \
	exit $$status

.PHONY: handoff-lpm_slice handoff-lpm_top

handoff-lpm_slice:
	$(call handoff_level,lpm_slice,$(SLICE_DIR))

handoff-lpm_top:
	$(call handoff_level,lpm_top,$(HANDOFF_TOP_DIR))

# Check the views of the hand-off
# The partition's views must be the ones that the top was signed off with,
# as its sign-off configuration names them and its report records their sums.
# The constraints are the tracked files themselves, and no other hand-off
# file may be tracked.
VIEW_CHECK := $(PYTHON) checks/view_check.py --handoff $(HANDOFF_DIR) --def $(HANDOFF_TOP_DIR)/final.def \
  --settings $(TOP_SETTINGS) --signoff-config signoff/$(HANDOFF_TOP_CONFIG).toml \
  --signoff-report $(SIGNOFF_OUT)/$(HANDOFF_TOP_CONFIG)/report.json $(addprefix --source ,$(SLICE_SDC) $(TOP_SDC)) \
	  --document macro_table.rst

check-handoff:
	$(VIEW_CHECK)

# The top's abstract with a 1 um obstruction on M3 at the keep-out's centre
# in place of its own obstructions, so that only the keep-out item fails
HANDOFF_BAD_DIR := $(BUILD)/handoff_bad

check-handoff-bad:
	@mkdir -p $(HANDOFF_BAD_DIR) && rm -f $(HANDOFF_BAD_DIR)/view_check_bad.out
	@test -s $(HANDOFF_DIR)/lpm_top/lpm_top.lef || { echo "check: no $(HANDOFF_DIR)/lpm_top/lpm_top.lef, run make handoff first"; false; }
	@awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	     /^BLOCKAGES/ { section = 1 } /^END BLOCKAGES/ { exit } \
	     section && $$2 == "LAYER" && $$3 == "M3" { \
	       printf "%.3f %.3f\n", ($$6 + $$10) / 2 / units, ($$7 + $$11) / 2 / units; exit }' \
	  $(HANDOFF_TOP_DIR)/final.def > $(HANDOFF_BAD_DIR)/keepout_centre.txt
	@test -s $(HANDOFF_BAD_DIR)/keepout_centre.txt || { echo "check: no M3 keep-out blockage in $(HANDOFF_TOP_DIR)/final.def"; false; }
	@awk -v centre="$$(cat $(HANDOFF_BAD_DIR)/keepout_centre.txt)" \
	  'BEGIN { split(centre, c, " ") } \
	   /^  OBS/ { skip = 1; next } skip && /^  END/ { skip = 0; next } skip { next } \
	   /^END lpm_top/ { print "  OBS"; print "    LAYER M3 ;"; \
	     printf "     RECT  %.3f %.3f %.3f %.3f ;\n", c[1] - 0.5, c[2] - 0.5, c[1] + 0.5, c[2] + 0.5; print "  END" } \
	   { print }' $(HANDOFF_DIR)/lpm_top/lpm_top.lef > $(HANDOFF_BAD_DIR)/lpm_top_keepout_bad.lef
	$(call expect_failure,view check on an abstract with an obstruction in the keep-out,$(HANDOFF_BAD_DIR)/view_check_bad.out,\
	  FAIL keep-out in the abstract: 1 shapes,$(VIEW_CHECK) --top-lef $(HANDOFF_BAD_DIR)/lpm_top_keepout_bad.lef)
	@grep -q 'PASS pin edges' $(HANDOFF_BAD_DIR)/view_check_bad.out || \
	  { echo "check: the pin edges of the bad abstract did not pass, so it failed for more than the keep-out"; false; }

# Count each level's placed cells by class
# The figures go to the release table. The hold-fixing share of the top is
# held to the project's 12%; the slice's stands open (runs/hold_recovery.rst).
.PHONY: cell-classes
cell-classes: $(SLICE_DIR)/final.def $(TOP_DIR)/final.def
	@mkdir -p $(SIGNOFF_OUT)
	$(PYTHON) checks/cell_classes.py --def $(SLICE_DIR)/final.def --label lpm_slice --json $(SIGNOFF_OUT)/lpm_slice.cells.json
	$(PYTHON) checks/cell_classes.py --def $(TOP_DIR)/final.def --label lpm_top --json $(SIGNOFF_OUT)/lpm_top.cells.json \
	  --max-hold-share 12
