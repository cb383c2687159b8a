# Quintanar-LPM build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SIGNOFF_HOME ?= /opt/signoff
PYTHON ?= python3
OPENROAD ?= openroad
export FLOW_HOME

.PHONY: all help memories tech synth-slice synth-top floorplan-slice pdn-slice scan-slice \
        place-slice cts-slice slice-views flow-slice check-floorplan-slice check-macros equiv-slice clean-slice FORCE

all: flow-slice

help:
	@echo "make memories        reduced memory list in $(BUILD)/memories"
	@echo "make synth-slice     synthesis of lpm_slice"
	@echo "make synth-top       synthesis of lpm_top with lpm_slice as a black box"
	@echo "make floorplan-slice slice floorplan"
	@echo "make pdn-slice       slice power grid"
	@echo "make scan-slice      scan swap, first placement and chain stitching"
	@echo "make place-slice     slice placement and its picture"
	@echo "make check-floorplan-slice  floorplan and scan targets of the placed slice"
	@echo "make cts-slice       slice clock tree, with setup and hold repair"
	@echo "make slice-views     slice LEF and Liberty views for the top, from the routed slice"
	@echo "make flow-slice      the slice through its clock tree"
	@echo "make flow-top        the top through its clock tree, on the routed slice's views"
	@echo "make route-slice     slice global and detailed routing"
	@echo "make routed          both levels to GDS, with the pictures of the routed levels"
	@echo "make check-macros    no withdrawn or unlisted macro in any netlist or DEF"
	@echo "make equiv-slice     slice netlist against its RTL"

# Content stamps
# A stage runs again only when the content of its inputs changes. Each stamp
# holds the hashes of the stage's inputs and settings, and is rewritten (and
# so made newer) only when these differ from the last run.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2 | sed 's|  $(CURDIR)/|  |'; echo "settings: $3"; } > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv -f $1.new $1; echo "stamp: $(notdir $1) changed"; fi
endef

FORCE:

# Technology set-up and memory list
MACROS := fakeram_256x64

$(BUILD)/tech/tech.mk $(BUILD)/tech/tech.tcl: $(BUILD)/hash/tech
	$(PYTHON) flow/tech_setup.py --platform $(PLATFORM_DIR) --out $(BUILD)/tech

$(BUILD)/hash/tech: FORCE
	$(call content_stamp,$@,flow/tech_setup.py,$(PLATFORM_DIR))

$(BUILD)/memories/memories.mk: $(BUILD)/hash/memories
	$(PYTHON) flow/memory_list.py --platform $(PLATFORM_DIR) --out $(BUILD)/memories $(addprefix --use ,$(MACROS))
	@{ echo "MEMORY_LEFS := $$(cat $(BUILD)/memories/lef.list)"; \
	   echo "MEMORY_LIBS := $$(cat $(BUILD)/memories/lib.list)"; } > $@

$(BUILD)/hash/memories: FORCE
	$(call content_stamp,$@,flow/memory_list.py $(wildcard $(PLATFORM_DIR)/lef/fake*.lef),$(PLATFORM_DIR) $(MACROS))

memories: $(BUILD)/memories/memories.mk
tech: $(BUILD)/tech/tech.mk

include $(BUILD)/tech/tech.mk
include $(BUILD)/memories/memories.mk
include tools/flow.mk

# RTL sources
# The package comes first. A design file, where present, gives the order.
RTL_ALL := rtl/lpm_pkg.sv $(filter-out rtl/lpm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $1 2>/dev/null)
SLICE_RTL ?= $(or $(call design_files,designs/lpm_slice.json),$(RTL_ALL))
TOP_RTL ?= $(or $(call design_files,designs/lpm_top.json),$(RTL_ALL))

SYNTH_DIR := $(BUILD)/synth
SLICE_DIR := $(BUILD)/lpm_slice
SLICE_FUNC_SDC := constraints/lpm_slice_func.sdc
SLICE_SHIFT_SDC := constraints/lpm_slice_shift.sdc
TOP_FUNC_SDC ?= constraints/lpm_top_func.sdc

# Synthesis of the slice
$(SYNTH_DIR)/lpm_slice.v: $(BUILD)/hash/synth_lpm_slice
	$(call run_synthesis,lpm_slice,$(SLICE_RTL),$(SLICE_FUNC_SDC),,$(SYNTH_DIR))

$(BUILD)/hash/synth_lpm_slice: $(BUILD)/memories/memories.mk $(BUILD)/tech/tech.mk FORCE
	$(call content_stamp,$@,$(SLICE_RTL) $(SLICE_FUNC_SDC) tools/synth.tcl tools/flow.mk $(BUILD)/memories/lib.list,$(DONT_USE))

synth-slice: $(SYNTH_DIR)/lpm_slice.v

# Synthesis of the top
# The top's flow reads lpm_slice as a black box from SYNTH_TOP_NETLIST.
SYNTH_TOP_NETLIST := $(SYNTH_DIR)/lpm_top.v
TOP_BLACKBOXES := lpm_slice

$(SYNTH_TOP_NETLIST): $(BUILD)/hash/synth_lpm_top
	$(call run_synthesis,lpm_top,$(TOP_RTL),$(TOP_FUNC_SDC),$(TOP_BLACKBOXES),$(SYNTH_DIR))

$(BUILD)/hash/synth_lpm_top: $(BUILD)/memories/memories.mk $(BUILD)/tech/tech.mk FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl tools/flow.mk $(BUILD)/memories/lib.list,$(DONT_USE) $(TOP_BLACKBOXES))

synth-top: $(SYNTH_TOP_NETLIST)

# Layout stages
# Each stage reads the checkpoint of the one before and writes its own as
# NN_stage.odb, with a DEF of it for the open tools.
# Only the session and the hooks are common to every stage. A stage's own
# script and the scripts it sources are among its inputs, so that a new
# script restamps only the stages that read it.
LAYOUT_COMMON := flow/common/session.tcl $(wildcard tools/hooks/*.tcl) tools/flow.mk \
                 $(BUILD)/tech/tech.tcl $(BUILD)/memories/memories.tcl

# $(call layout_step,LEVEL,STAGE,SCRIPT,INPUT,SDC,OTHER_INPUTS,OUTPUT)
define layout_step
$7: $(BUILD)/$1/hash/$2
	$$(call run_layout,$1,$2,$3,$4,$5)

$(BUILD)/$1/hash/$2: $4 FORCE
	$$(call content_stamp,$$@,$3 $4 $5 $6 $$(LAYOUT_COMMON),$$(THREADS))
endef

# $(call layout_stage,LEVEL,STAGE,SCRIPT,INPUT,SDC,OTHER_INPUTS)
layout_stage = $(call layout_step,$1,$2,$3,$4,$5,$6,$(BUILD)/$1/$2.odb)

SLICE_SETTINGS := flow/lpm_slice/settings.tcl
SLICE_SDC := $(SLICE_FUNC_SDC) $(SLICE_SHIFT_SDC)

$(eval $(call layout_stage,lpm_slice,01_floorplan,flow/lpm_slice/floorplan.tcl,$(SYNTH_DIR)/lpm_slice.v,$(SLICE_SDC),$(SLICE_SETTINGS)))
$(eval $(call layout_stage,lpm_slice,02_pdn,flow/lpm_slice/pdn.tcl,$(SLICE_DIR)/01_floorplan.odb,$(SLICE_SDC),$(SLICE_SETTINGS)))
$(eval $(call layout_stage,lpm_slice,03_scan_swap,flow/common/scan_swap.tcl,$(SLICE_DIR)/02_pdn.odb,$(SLICE_SDC),$(SLICE_SETTINGS)))
$(eval $(call layout_stage,lpm_slice,04_global_place,flow/common/global_place.tcl,$(SLICE_DIR)/03_scan_swap.odb,$(SLICE_SDC),$(SLICE_SETTINGS)))
$(eval $(call layout_stage,lpm_slice,05_scan_stitch,flow/common/scan_stitch.tcl,$(SLICE_DIR)/04_global_place.odb,$(SLICE_SDC),$(SLICE_SETTINGS)))
$(eval $(call layout_stage,lpm_slice,06_place,flow/common/place.tcl,$(SLICE_DIR)/05_scan_stitch.odb,$(SLICE_SDC),$(SLICE_SETTINGS) flow/common/spares.tcl $(SLICE_DIR)/spare_sites.txt))
$(eval $(call layout_stage,lpm_slice,07_cts,flow/common/cts.tcl,$(SLICE_DIR)/06_place.odb,$(SLICE_SDC),$(SLICE_SETTINGS) flow/common/scan_reorder.tcl flow/common/leaf_balance.tcl))

# Spare group sites
# They are found from the rows of the floorplan, and placement adds the
# groups there. A level whose settings name a register region also reads
# the globally placed registers, given as the third argument.
# $(call spare_sites,LEVEL_DIR,SETTINGS[,PLACED_DEF])
define spare_sites
$1/spare_sites.txt: $1/hash/spare_sites
	$$(PYTHON) flow/spare_sites.py --def $1/02_pdn.def --settings $2 $(if $3,--placed $3) --out $$@

$1/hash/spare_sites: $1/02_pdn.odb $(if $3,$(3:.def=.odb)) FORCE
	$$(call content_stamp,$$@,flow/spare_sites.py $1/02_pdn.def $2 $3,)

$1/hash/06_place: $1/spare_sites.txt
endef

$(eval $(call spare_sites,$(SLICE_DIR),$(SLICE_SETTINGS)))

floorplan-slice: $(SLICE_DIR)/01_floorplan.odb
pdn-slice: $(SLICE_DIR)/02_pdn.odb
scan-slice: $(SLICE_DIR)/05_scan_stitch.odb
place-slice: $(SLICE_DIR)/06_place.odb runs/lpm_slice_placed.png
cts-slice: $(SLICE_DIR)/07_cts.odb

# Layout pictures
# The layout is drawn four times wider than the picture, since cells under
# a pixel are not drawn, and then scaled down.
# $(call draw_picture,LEVEL,DEF,PICTURE)
define draw_picture
	@echo "picture: $3"
	@mkdir -p $(dir $3) $(BUILD)/$1/pictures $(BUILD)/$1/logs
	@set -o pipefail; QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$1 FLOW_STAGE=picture FLOW_BUILD=$(BUILD) FLOW_DEF=$2 \
	FLOW_IMAGE=$(BUILD)/$1/pictures/$(notdir $3) FLOW_IMAGE_WIDTH=4800 \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/common/picture.tcl 2>&1 \
	  | tee $(BUILD)/$1/logs/picture.log | sed -n '/^flow:/p'
	convert $(BUILD)/$1/pictures/$(notdir $3) -resize 1200x $3
endef

runs/lpm_slice_placed.png: $(SLICE_DIR)/hash/picture
	$(call draw_picture,lpm_slice,$(SLICE_DIR)/06_place.def,$@)

$(SLICE_DIR)/hash/picture: $(SLICE_DIR)/06_place.odb FORCE
	$(call content_stamp,$@,$(SLICE_DIR)/06_place.def flow/common/picture.tcl,1200)

# Slice views for the top
# They are written from the routed slice with its extracted parasitics, each
# corner in a session of its own, so that no corner's clock to output leaks
# into another's view. SLICE_VIEW_STAGE=07_cts writes them from the clock
# tree's checkpoint instead, with estimated parasitics, so that the top can
# start before the slice is routed.
VIEW_CORNERS := slow typical fast
SLICE_VIEW_STAGE ?= final
SLICE_VIEW_DB := $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb
SLICE_VIEW_SPEF := $(if $(filter final,$(SLICE_VIEW_STAGE)),$(foreach corner,$(VIEW_CORNERS),$(SLICE_DIR)/final_$(corner).spef))
SLICE_VIEWS := $(SLICE_DIR)/views/lpm_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_DIR)/views/lpm_slice_$(corner).lib)

$(eval $(call layout_step,lpm_slice,views_lef,flow/common/abstract.tcl,$(SLICE_VIEW_DB),$(SLICE_FUNC_SDC),$(SLICE_SETTINGS),$(SLICE_DIR)/views/lpm_slice.lef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call layout_step,lpm_slice,views_$(corner),flow/common/timing_view.tcl,$(SLICE_VIEW_DB),$(SLICE_FUNC_SDC),$(SLICE_SETTINGS) $(SLICE_VIEW_SPEF),$(SLICE_DIR)/views/lpm_slice_$(corner).lib)))

# The views stage of each corner writes the mean register latency beside it.
$(SLICE_DIR)/views/lpm_slice_%.latency: $(SLICE_DIR)/views/lpm_slice_%.lib ;

slice-views: $(SLICE_VIEWS)

# Floorplan and scan targets of the placed slice
check-floorplan-slice: $(SLICE_DIR)/06_place.odb
	$(PYTHON) checks/floorplan_check.py lpm_slice --def $(SLICE_DIR)/06_place.def \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)) \
	  --settings $(SLICE_SETTINGS) --chains $(SLICE_DIR)/scan_chains.txt

flow-slice: memories synth-slice floorplan-slice pdn-slice scan-slice place-slice check-floorplan-slice cts-slice \
            check-macros

# Equivalence of the slice netlist with the RTL
equiv-slice: $(SYNTH_DIR)/lpm_slice.v
	$(call run_equivalence,lpm_slice,$(SLICE_RTL),$(SYNTH_DIR)/lpm_slice.v,$(SYNTH_DIR)/lpm_slice/stages,,$(BUILD)/equiv/lpm_slice)

# Macro checks
check-macros: $(SYNTH_DIR)/lpm_slice.v
	$(PYTHON) checks/no_withdrawn_macro.py --list $(BUILD)/memories/allowed.list --block lpm_slice \
	  $(SYNTH_DIR)/lpm_slice.v $(wildcard $(SLICE_DIR)/*.def) $(wildcard $(SYNTH_TOP_NETLIST))

clean-slice:
	rm -rf $(SLICE_DIR) $(SYNTH_DIR)/lpm_slice $(SYNTH_DIR)/lpm_slice.v $(BUILD)/hash/synth_lpm_slice

-include flow/lpm_top.mk

-include tools/checks.mk
-include checks/ci.mk
-include flow/route.mk
-include flow/eco.mk
include tools/equiv.mk
include checks/signoff.mk
include checks/hold.mk
