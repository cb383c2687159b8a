# Top layout

.PHONY: floorplan-top pdn-top scan-top place-top picture-top check-floorplan-top cts-top check-macros-top flow-top clean-top

TOP_DIR := $(BUILD)/lpm_top
TOP_SETTINGS := flow/lpm_top/settings.tcl
TOP_SDC := $(TOP_FUNC_SDC) constraints/lpm_top_shift.sdc

# Partition views
# The top reads the slice's abstract and timing views as a macro. Point
# TOP_PARTITION_VIEWS at another folder to floorplan on a stand-in outline
# before the slice is placed.
# Every stage reads the abstract and the timing views of all three corners,
# so a new slice layout runs the top again from its floorplan.
export TOP_PARTITION_VIEWS ?= $(SLICE_DIR)/views
TOP_PARTITION_LEF := $(TOP_PARTITION_VIEWS)/lpm_slice.lef
TOP_PARTITION_FILES := $(TOP_PARTITION_LEF) $(foreach corner,slow typical fast,$(TOP_PARTITION_VIEWS)/lpm_slice_$(corner).lib) \
                       $(TOP_PARTITION_VIEWS)/lpm_slice_slow.latency
TOP_INPUTS := $(TOP_SETTINGS) $(TOP_PARTITION_FILES)

$(eval $(call layout_stage,lpm_top,01_floorplan,flow/lpm_top/floorplan.tcl,$(SYNTH_TOP_NETLIST),$(TOP_SDC),$(TOP_INPUTS)))
$(eval $(call layout_stage,lpm_top,02_pdn,flow/lpm_top/pdn.tcl,$(TOP_DIR)/01_floorplan.odb,$(TOP_SDC),$(TOP_INPUTS)))
$(eval $(call layout_stage,lpm_top,03_scan_swap,flow/common/scan_swap.tcl,$(TOP_DIR)/02_pdn.odb,$(TOP_SDC),$(TOP_INPUTS)))
$(eval $(call layout_stage,lpm_top,04_global_place,flow/common/global_place.tcl,$(TOP_DIR)/03_scan_swap.odb,$(TOP_SDC),$(TOP_INPUTS)))
$(eval $(call layout_stage,lpm_top,05_scan_stitch,flow/common/scan_stitch.tcl,$(TOP_DIR)/04_global_place.odb,$(TOP_SDC),$(TOP_INPUTS)))
$(eval $(call layout_stage,lpm_top,06_place,flow/common/place.tcl,$(TOP_DIR)/05_scan_stitch.odb,$(TOP_SDC),$(TOP_INPUTS) flow/common/spares.tcl $(TOP_DIR)/spare_sites.txt))
$(eval $(call spare_sites,$(TOP_DIR),$(TOP_SETTINGS),$(TOP_DIR)/05_scan_stitch.def))
$(eval $(call layout_stage,lpm_top,07_cts,flow/common/cts.tcl,$(TOP_DIR)/06_place.odb,$(TOP_SDC),$(TOP_INPUTS) flow/lpm_top/clock_trunk.tcl flow/common/scan_reorder.tcl flow/common/leaf_balance.tcl))

$(TOP_DIR)/hash/01_floorplan: $(TOP_PARTITION_FILES)

floorplan-top: $(TOP_DIR)/01_floorplan.odb
pdn-top: $(TOP_DIR)/02_pdn.odb
scan-top: $(TOP_DIR)/05_scan_stitch.odb
place-top: $(TOP_DIR)/06_place.odb runs/lpm_top_placed.png
cts-top: $(TOP_DIR)/07_cts.odb

# Picture of the placed top
runs/lpm_top_placed.png: $(TOP_DIR)/hash/picture
	$(call draw_picture,lpm_top,$(TOP_DIR)/06_place.def,$@)

$(TOP_DIR)/hash/picture: $(TOP_DIR)/06_place.odb FORCE
	$(call content_stamp,$@,$(TOP_DIR)/06_place.def flow/common/picture.tcl $(TOP_PARTITION_LEF),1200)

picture-top: runs/lpm_top_placed.png

# Floorplan and scan targets of the placed top
TOP_CHAIN_FILE ?= $(TOP_DIR)/scan_chains.txt

check-floorplan-top: $(TOP_DIR)/06_place.odb
	$(PYTHON) checks/floorplan_check.py lpm_top --def $(TOP_DIR)/06_place.def \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(TOP_PARTITION_LEF)) \
	  --settings $(TOP_SETTINGS) --chains $(TOP_CHAIN_FILE)

# Macro check of the top's netlist and layouts
check-macros-top: $(TOP_DIR)/06_place.odb
	$(PYTHON) checks/no_withdrawn_macro.py --list $(BUILD)/memories/allowed.list --block lpm_slice \
	  $(SYNTH_TOP_NETLIST) $(wildcard $(TOP_DIR)/*.def)

flow-top: synth-top floorplan-top pdn-top scan-top place-top check-floorplan-top cts-top check-macros-top

clean-top:
	rm -rf $(TOP_DIR) $(SYNTH_DIR)/lpm_top $(SYNTH_TOP_NETLIST) $(BUILD)/hash/synth_lpm_top
