# Functional ECO on the routed top
#
# A change to the top's function after tape-out is written as patches in
# eco/ (RTL, model and bench), which make applies to a copy under build/eco.
# The netlist patch is derived from the two syntheses, and a scripted stage
# applies it to the routed top. Release 1.2 added the Ping command so, and
# release 1.3 made it part of the sources. eco/ now holds release 1.4's
# change, which the metal-only ECO below makes. A change brings its own
# design file (ECO_DESIGN) and sign-off configuration.

.PHONY: eco-sources synth-eco eco-patch functional-eco

ECO_DIR := $(BUILD)/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCH_DIR ?= eco
ECO_PATCHES := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))

# Patched copy of the sources
# The frozen RTL, bench, model and model tests are copied and every patch in
# eco/ is applied to the copy, in name order. The copy is made again when a
# patch or a frozen file changes.
ECO_FROZEN := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py)) tests/test_model.py

$(ECO_SOURCES)/stamp: $(BUILD)/hash/eco_sources
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in $(ECO_PATCH_DIR)/, so there is no change to apply"; false; }
	@echo "eco: patched sources in $(ECO_SOURCES)"
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@tar cf - $(ECO_FROZEN) | tar xf - -C $(ECO_SOURCES)
	@set -e; for patch in $(ECO_PATCHES); do \
	  echo "eco: apply $$patch"; patch -s -p1 -d $(ECO_SOURCES) --no-backup-if-mismatch < $$patch; done
	@touch $@

$(BUILD)/hash/eco_sources: FORCE
	$(call content_stamp,$@,$(ECO_FROZEN) $(ECO_PATCHES),)

eco-sources: $(ECO_SOURCES)/stamp

# Synthesis of the patched top
# The file list is the top's, taken from the patched copy.
ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(TOP_RTL))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/lpm_top.v

$(ECO_SYNTH_NETLIST): private override BUILD := $(ECO_DIR)
$(ECO_SYNTH_NETLIST): $(BUILD)/hash/synth_eco $(ECO_DIR)/setup.stamp
	$(call run_synthesis,lpm_top,$(ECO_RTL),$(TOP_FUNC_SDC),$(TOP_BLACKBOXES),$(ECO_SYNTH_DIR))

$(BUILD)/hash/synth_eco: $(ECO_SOURCES)/stamp $(BUILD)/memories/memories.mk $(BUILD)/tech/tech.mk FORCE
	$(call content_stamp,$@,$(ECO_RTL) $(TOP_FUNC_SDC) tools/synth.tcl tools/flow.mk $(BUILD)/memories/lib.list,$(DONT_USE) $(TOP_BLACKBOXES))

synth-eco: $(ECO_SYNTH_NETLIST)

# Netlist patch
# The patch is derived from the two syntheses. Every register input, macro
# input and output port whose function of the registers and inputs differs
# is rewired, and the fan-in cones of those and of the new registers are
# copied from the patched synthesis.
ECO_PATCH := $(ECO_DIR)/patch/patch.tcl

$(ECO_PATCH): $(BUILD)/hash/eco_patch
	@mkdir -p $(dir $@)
	$(PYTHON) flow/eco/netlist_patch.py --old $(SYNTH_TOP_NETLIST) --new $(ECO_SYNTH_NETLIST) \
	  $(addprefix --liberty ,$(LIBS_SLOW) $(MEMORY_LIBS)) $(addprefix --macro-lef ,$(MEMORY_LEFS) $(TOP_PARTITION_LEF)) \
	  --out $@ --report $(ECO_DIR)/patch/report.txt

$(BUILD)/hash/eco_patch: $(ECO_SYNTH_NETLIST) $(SYNTH_TOP_NETLIST) FORCE
	$(call content_stamp,$@,flow/eco/netlist_patch.py $(ECO_SYNTH_NETLIST) $(SYNTH_TOP_NETLIST) $(TOP_PARTITION_LEF),)

# Layout of the ECO
# The stages run in a build folder of their own, which shares the
# technology and memory set-up, so that release 1.1's databases stay.
ECO_TOP_DIR := $(ECO_DIR)/lpm_top
ECO_PICTURES := $(ECO_DIR)/pictures
ECO_LAYOUT_TARGETS := $(ECO_TOP_DIR)/12_eco.odb $(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/final.gds $(ECO_PICTURES)/lpm_top_eco_routed.png

$(ECO_LAYOUT_TARGETS): private override BUILD := $(ECO_DIR)
$(ECO_LAYOUT_TARGETS): private THREADS := $(ROUTE_THREADS)
$(ECO_LAYOUT_TARGETS): export ECO_PATCH := $(ECO_PATCH)
$(ECO_LAYOUT_TARGETS): export ECO_CHAINS := $(TOP_DIR)/scan_chains.txt

$(ECO_DIR)/setup.stamp:
	@mkdir -p $(ECO_DIR)
	@ln -sfn ../tech $(ECO_DIR)/tech && ln -sfn ../memories $(ECO_DIR)/memories
	@touch $@

$(ECO_TOP_DIR)/12_eco.odb: $(ECO_TOP_DIR)/hash/12_eco $(ECO_DIR)/setup.stamp
	$(call run_layout,lpm_top,12_eco,flow/eco/functional_eco.tcl,$(TOP_DIR)/final.odb,$(TOP_SDC))

$(ECO_TOP_DIR)/hash/12_eco: $(TOP_DIR)/final.odb $(ECO_PATCH) FORCE
	$(call content_stamp,$@,flow/eco/functional_eco.tcl flow/eco/settings.tcl $(ECO_PATCH) $(TOP_DIR)/final.odb \
	  $(TOP_DIR)/scan_chains.txt $(TOP_SDC) $(TOP_ROUTE_SETTINGS) $(LAYOUT_COMMON),$(ROUTE_THREADS))

$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/hash/13_finish
	$(call run_layout,lpm_top,13_finish,flow/common/finish.tcl,$(ECO_TOP_DIR)/12_eco.odb,$(TOP_SDC))

$(ECO_TOP_DIR)/hash/13_finish: $(ECO_TOP_DIR)/12_eco.odb FORCE
	$(call content_stamp,$@,flow/common/finish.tcl $(ECO_TOP_DIR)/12_eco.odb $(TOP_SDC) $(TOP_ROUTE_SETTINGS) $(LAYOUT_COMMON),$(ROUTE_THREADS))

$(addprefix $(ECO_TOP_DIR)/,$(FINISH_FILES)): $(ECO_TOP_DIR)/final.odb ;

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.odb $(SLICE_DIR)/final.gds $(TOP_PARTITION_LEF) flow/gds_merge.py
	$(call merge_gds,lpm_top,$(TOP_PARTITION_LEF),$(SLICE_DIR)/final.gds)

$(ECO_PICTURES)/lpm_top_eco_routed.png: $(ECO_TOP_DIR)/hash/picture_routed
	$(call draw_picture,lpm_top,$(ECO_TOP_DIR)/final.def,$@)

$(ECO_TOP_DIR)/hash/picture_routed: $(ECO_TOP_DIR)/final.odb FORCE
	$(call content_stamp,$@,$(ECO_TOP_DIR)/final.def flow/common/picture.tcl $(TOP_PARTITION_LEF),1200)

eco-patch: $(ECO_PATCH)
functional-eco: $(ECO_TOP_DIR)/final.gds $(ECO_PICTURES)/lpm_top_eco_routed.png $(ECO_PICTURES)/lpm_top_eco_cells.png

# Equivalence of the ECO's netlist with the patched RTL
# As for the top, the partitions stay black boxes and the proof holds scan
# enable low.
.PHONY: equiv-eco
equiv-eco:
	$(call run_final_equivalence,lpm_top,$(ECO_RTL),$(ECO_TOP_DIR)/final.v,$(ECO_SYNTH_DIR)/lpm_top/stages,lpm_slice,$(EQUIV_FINAL_DIR)/lpm_top_eco,lookup_clk host_clk,)

# The project's own checks on the ECO's top
# They read the ECO's final top beside release 1.1's slice, with the
# patched synthesis, into a check folder of their own.
ECO_CHECK := TOP_DIR=$(ECO_TOP_DIR) CHECK_DIR=$(ECO_DIR)/owncheck SYNTH_TOP_NETLIST=$(ECO_SYNTH_NETLIST) \
  CHECK_STAGE=final CHECK_SLICE_SPEF=$(SLICE_DIR)/final_slow.spef CHECK_TOP_SPEF=$(ECO_TOP_DIR)/final_slow.spef
ECO_MAKE = $(MAKE) --no-print-directory

.PHONY: check-scan-eco check-flat-timing-eco check-targets-eco check-own-eco xcheck-eco sim-eco

check-scan-eco:
	$(ECO_MAKE) check-scan-top $(ECO_CHECK)

check-flat-timing-eco:
	$(ECO_MAKE) check-flat-timing $(ECO_CHECK)

check-targets-eco:
	$(ECO_MAKE) check-targets $(ECO_CHECK)

check-own-eco: check-scan-eco check-flat-timing-eco check-targets-eco

# Simulations of the patched RTL and bench
# A change brings its own design file, which names the patched copy's files.
ECO_DESIGN ?=
ECO_SIM := SIM_DESIGN=$(ECO_DESIGN) SIM_DIR=$(ECO_DIR)/tb XCHECK_FILES=$(ECO_SOURCES)/tb/lpm_xcheck_tb.sv

xcheck-eco: eco-sources
	@test -f "$(ECO_DESIGN)" || { echo "eco: name the change's design file in ECO_DESIGN"; false; }
	$(ECO_MAKE) -f tools/sim.mk xcheck $(ECO_SIM)

sim-eco: eco-sources
	@test -f "$(ECO_DESIGN)" || { echo "eco: name the change's design file in ECO_DESIGN"; false; }
	$(ECO_MAKE) -f tools/sim.mk sim-verilator $(ECO_SIM)

# Picture of the band with the ECO's cells highlighted
$(ECO_PICTURES)/lpm_top_eco_cells.png: $(ECO_TOP_DIR)/final.odb flow/eco/picture_eco.tcl
	@echo "picture: $@"
	@mkdir -p $(ECO_TOP_DIR)/pictures $(ECO_TOP_DIR)/logs
	@rm -f $(ECO_TOP_DIR)/pictures/$(notdir $@)
	@set -o pipefail; QT_QPA_PLATFORM=offscreen FLOW_LEVEL=lpm_top FLOW_STAGE=picture FLOW_BUILD=$(ECO_DIR) \
	FLOW_DEF=$(ECO_TOP_DIR)/final.def ECO_ADDED=$(ECO_TOP_DIR)/reports/eco_added.txt \
	FLOW_IMAGE=$(ECO_TOP_DIR)/pictures/$(notdir $@) FLOW_IMAGE_WIDTH=2400 \
	timeout 900 $(OPENROAD) -gui -no_init -no_splash -threads $(THREADS) flow/eco/picture_eco.tcl 2>&1 \
	  | tee $(ECO_TOP_DIR)/logs/picture_eco.log | sed -n -e '/^flow:/p' -e '/^picture:/p'
	@test -s $(ECO_TOP_DIR)/pictures/$(notdir $@) || { echo "picture: no image written"; false; }
	convert $(ECO_TOP_DIR)/pictures/$(notdir $@) -resize 1200x $@

# The patch derivation on a bad input: a netlist that has lost a register of
# the routed top must be refused, since the layout keeps every register. The
# bad netlist is the top's own synthesis with one register cut out, so the
# check runs without a change in eco/.
.PHONY: check-eco-patch-bad
check-eco-patch-bad: $(SYNTH_TOP_NETLIST)
	@mkdir -p $(ECO_DIR)/bad
	@awk '/u_update_engine.halted\$$_DFFE_PP_/ { skip = 1 } skip && /\);/ { skip = 0; next } !skip' \
	  $(SYNTH_TOP_NETLIST) > $(ECO_DIR)/bad/lpm_top_lost_register.v
	@! cmp -s $(SYNTH_TOP_NETLIST) $(ECO_DIR)/bad/lpm_top_lost_register.v || { echo "check: the bad netlist was not cut"; false; }
	@if $(PYTHON) flow/eco/netlist_patch.py --old $(SYNTH_TOP_NETLIST) --new $(ECO_DIR)/bad/lpm_top_lost_register.v \
	    $(addprefix --liberty ,$(LIBS_SLOW) $(MEMORY_LIBS)) $(addprefix --macro-lef ,$(MEMORY_LEFS) $(TOP_PARTITION_LEF)) \
	    --out $(ECO_DIR)/bad/patch.tcl --report $(ECO_DIR)/bad/report.txt > $(ECO_DIR)/bad/patch.log 2>&1; then \
	  echo "check: the patch derivation passed a netlist without u_update_engine.halted"; exit 1; \
	elif grep -q 'removes endpoints' $(ECO_DIR)/bad/patch.log; then \
	  echo "check: the patch derivation refused a netlist without a register as it should"; \
	else echo "check: the patch derivation failed for another reason, see $(ECO_DIR)/bad/patch.log"; exit 1; fi

# Metal-only ECO on the routed top
#
# A change that fits the spare cells is made in the metal layers alone. The
# patched RTL is synthesized onto the spare masters only, the netlist patch
# is derived as for the all-layer ECO, and flow/eco/metal_eco.tcl maps its
# cells onto the nearest free spares of the routed top and routes the
# changed nets, without adding, moving or resizing a cell. The finish, the
# GDS merge and the picture follow as for the all-layer ECO, and
# check-metal-eco holds the final DEF's cells to the routed top's. The
# patches come from ECO_PATCH_DIR (eco/ by default); tests/metal_eco holds a
# test change that is no change of the design:
#   make metal-eco check-metal-eco equiv-metal-eco ECO_PATCH_DIR=tests/metal_eco
.PHONY: metal-eco check-metal-eco check-metal-eco-bad equiv-metal-eco

METAL_DIR := $(ECO_DIR)/metal
METAL_DONT_USE := $(METAL_DIR)/dont_use.txt
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/lpm_top.v
METAL_PATCH := $(METAL_DIR)/patch/patch.tcl
METAL_TOP_DIR := $(METAL_DIR)/lpm_top

$(METAL_DIR)/setup.stamp:
	@mkdir -p $(METAL_DIR)
	@ln -sfn $(abspath $(BUILD))/tech $(METAL_DIR)/tech && ln -sfn $(abspath $(BUILD))/memories $(METAL_DIR)/memories
	@touch $@

# Cells that the synthesis may not use: all but the spare masters
$(METAL_DONT_USE): $(BUILD)/hash/metal_dont_use $(BUILD)/tech/tech.mk
	@mkdir -p $(dir $@)
	$(PYTHON) flow/eco/spare_cells.py $(addprefix --liberty ,$(LIBS_SLOW)) --settings $(TOP_SETTINGS) \
	  $(addprefix --change-settings ,$(wildcard $(ECO_PATCH_DIR)/settings.tcl)) --out $@

$(BUILD)/hash/metal_dont_use: FORCE
	$(call content_stamp,$@,flow/eco/spare_cells.py $(TOP_SETTINGS) $(wildcard $(ECO_PATCH_DIR)/settings.tcl),$(LIBS_SLOW))

$(METAL_SYNTH_NETLIST): private override BUILD := $(METAL_DIR)
$(METAL_SYNTH_NETLIST): private DONT_USE = $(strip $(file < $(METAL_DONT_USE)))
$(METAL_SYNTH_NETLIST): $(BUILD)/hash/synth_metal_eco $(METAL_DIR)/setup.stamp
	$(call run_synthesis,lpm_top,$(ECO_RTL),$(TOP_FUNC_SDC),$(TOP_BLACKBOXES),$(METAL_SYNTH_DIR))

$(BUILD)/hash/synth_metal_eco: $(ECO_SOURCES)/stamp $(METAL_DONT_USE) $(BUILD)/memories/memories.mk FORCE
	$(call content_stamp,$@,$(ECO_RTL) $(TOP_FUNC_SDC) tools/synth.tcl tools/flow.mk $(METAL_DONT_USE) $(BUILD)/memories/lib.list,$(TOP_BLACKBOXES))

# The patch reuses every net of the routed top that computes a function
# that the patch needs, so that only the new logic takes spares.
$(METAL_PATCH): $(BUILD)/hash/metal_patch
	@mkdir -p $(dir $@)
	$(PYTHON) flow/eco/netlist_patch.py --old $(SYNTH_TOP_NETLIST) --new $(METAL_SYNTH_NETLIST) \
	  $(addprefix --liberty ,$(LIBS_SLOW) $(MEMORY_LIBS)) $(addprefix --macro-lef ,$(MEMORY_LEFS) $(TOP_PARTITION_LEF)) \
	  --layout $(TOP_DIR)/final.v --out $@ --report $(METAL_DIR)/patch/report.txt

$(BUILD)/hash/metal_patch: $(METAL_SYNTH_NETLIST) $(SYNTH_TOP_NETLIST) $(TOP_DIR)/final.odb FORCE
	$(call content_stamp,$@,flow/eco/netlist_patch.py $(METAL_SYNTH_NETLIST) $(SYNTH_TOP_NETLIST) $(TOP_DIR)/final.v $(TOP_PARTITION_LEF),)

METAL_LAYOUT_TARGETS := $(METAL_TOP_DIR)/12_metal_eco.odb $(METAL_TOP_DIR)/final.odb $(METAL_TOP_DIR)/final.gds \
  $(METAL_DIR)/pictures/lpm_top_metal_eco_routed.png

$(METAL_LAYOUT_TARGETS): private override BUILD := $(METAL_DIR)
$(METAL_LAYOUT_TARGETS): private THREADS := $(ROUTE_THREADS)
$(METAL_LAYOUT_TARGETS): export ECO_PATCH := $(abspath $(METAL_PATCH))
$(METAL_LAYOUT_TARGETS): export ECO_CHAINS := $(abspath $(TOP_DIR))/scan_chains.txt
$(METAL_LAYOUT_TARGETS): export ECO_CHANGE_SETTINGS := $(wildcard $(abspath $(ECO_PATCH_DIR))/settings.tcl)

$(METAL_TOP_DIR)/12_metal_eco.odb: $(METAL_TOP_DIR)/hash/12_metal_eco $(METAL_DIR)/setup.stamp
	$(call run_layout,lpm_top,12_metal_eco,flow/eco/metal_eco.tcl,$(TOP_DIR)/final.odb,$(TOP_SDC))

$(METAL_TOP_DIR)/hash/12_metal_eco: $(TOP_DIR)/final.odb $(METAL_PATCH) FORCE
	$(call content_stamp,$@,flow/eco/metal_eco.tcl flow/eco/settings.tcl $(wildcard $(ECO_PATCH_DIR)/settings.tcl) $(METAL_PATCH) $(TOP_DIR)/final.odb \
	  $(TOP_DIR)/scan_chains.txt $(TOP_SDC) $(TOP_ROUTE_SETTINGS) $(LAYOUT_COMMON),$(ROUTE_THREADS))

$(METAL_TOP_DIR)/final.odb: $(METAL_TOP_DIR)/hash/13_finish
	$(call run_layout,lpm_top,13_finish,flow/common/finish.tcl,$(METAL_TOP_DIR)/12_metal_eco.odb,$(TOP_SDC))

$(METAL_TOP_DIR)/hash/13_finish: $(METAL_TOP_DIR)/12_metal_eco.odb FORCE
	$(call content_stamp,$@,flow/common/finish.tcl $(METAL_TOP_DIR)/12_metal_eco.odb $(TOP_SDC) $(TOP_ROUTE_SETTINGS) $(LAYOUT_COMMON),$(ROUTE_THREADS))

$(addprefix $(METAL_TOP_DIR)/,$(FINISH_FILES)): $(METAL_TOP_DIR)/final.odb ;

$(METAL_TOP_DIR)/final.gds: $(METAL_TOP_DIR)/final.odb $(SLICE_DIR)/final.gds $(TOP_PARTITION_LEF) flow/gds_merge.py
	$(call merge_gds,lpm_top,$(TOP_PARTITION_LEF),$(SLICE_DIR)/final.gds)

$(METAL_DIR)/pictures/lpm_top_metal_eco_routed.png: $(METAL_TOP_DIR)/final.odb
	@mkdir -p $(dir $@)
	$(call draw_picture,lpm_top,$(METAL_TOP_DIR)/final.def,$@)

metal-eco: $(METAL_TOP_DIR)/final.gds $(METAL_DIR)/pictures/lpm_top_metal_eco_routed.png \
  $(METAL_DIR)/pictures/lpm_top_metal_eco_cells.png $(ECO_SYNTH_NETLIST)

# Picture of the band with the spares that the patch took highlighted
$(METAL_DIR)/pictures/lpm_top_metal_eco_cells.png: $(METAL_TOP_DIR)/final.odb flow/eco/picture_eco.tcl
	@echo "picture: $@"
	@mkdir -p $(dir $@) $(METAL_TOP_DIR)/pictures $(METAL_TOP_DIR)/logs
	@rm -f $(METAL_TOP_DIR)/pictures/$(notdir $@)
	@set -o pipefail; QT_QPA_PLATFORM=offscreen FLOW_LEVEL=lpm_top FLOW_STAGE=picture FLOW_BUILD=$(METAL_DIR) \
	FLOW_DEF=$(METAL_TOP_DIR)/final.def ECO_ADDED=$(METAL_TOP_DIR)/reports/metal_eco_used.txt \
	FLOW_IMAGE=$(METAL_TOP_DIR)/pictures/$(notdir $@) FLOW_IMAGE_WIDTH=2400 \
	timeout 900 $(OPENROAD) -gui -no_init -no_splash -threads $(THREADS) flow/eco/picture_eco.tcl 2>&1 \
	  | tee $(METAL_TOP_DIR)/logs/picture_eco.log | sed -n -e '/^flow:/p' -e '/^picture:/p'
	@test -s $(METAL_TOP_DIR)/pictures/$(notdir $@) || { echo "picture: no image written"; false; }
	convert $(METAL_TOP_DIR)/pictures/$(notdir $@) -resize 1200x $@

# The base layers of the metal-only ECO
# Every component of the routed top must stand in the ECO's final DEF with
# the same master, place and orientation, and no other may be added.
check-metal-eco: $(METAL_TOP_DIR)/final.odb
	$(PYTHON) checks/metal_eco_check.py --base $(TOP_DIR)/final.def --eco $(METAL_TOP_DIR)/final.def

# The same check on a bad input: the routed top's DEF with spare_0_0 moved
check-metal-eco-bad: $(TOP_DIR)/final.odb
	@mkdir -p $(METAL_DIR)/bad
	@sed -E '0,/^ *- spare_0_0 /s/^( *- spare_0_0 .*PLACED \( )([0-9]+)/\1999999/' $(TOP_DIR)/final.def > $(METAL_DIR)/bad/moved.def
	@! cmp -s $(TOP_DIR)/final.def $(METAL_DIR)/bad/moved.def || { echo "check: the bad DEF was not changed"; false; }
	@if $(PYTHON) checks/metal_eco_check.py --base $(TOP_DIR)/final.def --eco $(METAL_DIR)/bad/moved.def \
	    > $(METAL_DIR)/bad/check.log 2>&1; then \
	  echo "check: the metal ECO check passed a DEF with a moved cell"; exit 1; \
	elif grep -q '^FAIL cells:moved' $(METAL_DIR)/bad/check.log; then \
	  echo "check: the metal ECO check refused a DEF with a moved cell as it should"; grep '^FAIL' $(METAL_DIR)/bad/check.log; \
	else echo "check: the metal ECO check failed for another reason"; cat $(METAL_DIR)/bad/check.log; exit 1; fi

# Equivalence of the metal-only ECO's netlist with the patched RTL
# The proof takes its hints from the ordinary synthesis of the patched RTL,
# whose netlist matches the routed top's outside the change. On the test
# change it passed so, with the used spare registers renamed by the stage;
# it stayed undecided with the hints of the spare-only synthesis and of the
# unpatched synthesis before the stage renamed them, and with these hints
# on a copy of the netlist whose four registers kept their spare names.
equiv-metal-eco: $(ECO_SYNTH_NETLIST)
	$(call run_final_equivalence,lpm_top,$(ECO_RTL),$(METAL_TOP_DIR)/final.v,$(ECO_SYNTH_DIR)/lpm_top/stages,lpm_slice,$(EQUIV_FINAL_DIR)/lpm_top_metal_eco,lookup_clk host_clk,)

# The project's own checks on the metal-only ECO's top
# They read the ECO's final top beside the slice, with the spare-only
# synthesis, into a check folder of their own.
METAL_CHECK := TOP_DIR=$(METAL_TOP_DIR) CHECK_DIR=$(METAL_DIR)/owncheck SYNTH_TOP_NETLIST=$(METAL_SYNTH_NETLIST) \
  CHECK_STAGE=final CHECK_SLICE_SPEF=$(SLICE_DIR)/final_slow.spef CHECK_TOP_SPEF=$(METAL_TOP_DIR)/final_slow.spef

.PHONY: check-scan-metal-eco check-flat-timing-metal-eco check-targets-metal-eco route-gate-metal-eco
check-scan-metal-eco:
	$(ECO_MAKE) check-scan-top $(METAL_CHECK)

check-flat-timing-metal-eco:
	$(ECO_MAKE) check-flat-timing $(METAL_CHECK)

check-targets-metal-eco:
	$(ECO_MAKE) check-targets $(METAL_CHECK)

# Hold the ECO's router violations and slack to the pending list, as the
# route gate holds the levels'
route-gate-metal-eco:
	$(PYTHON) checks/route_gate.py lpm_top --route-stage 12_metal_eco --finish-stage 13_finish \
	  --route-log $(METAL_TOP_DIR)/logs/12_metal_eco.log --finish-log $(METAL_TOP_DIR)/logs/13_finish.log \
	  --pending signoff/pending
