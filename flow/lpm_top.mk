# Top layout through placement

.PHONY: floorplan-top pdn-top scan-top place-top picture-top check-floorplan-top flow-top clean-top

TOP_DIR := $(BUILD)/lpm_top
TOP_SETTINGS := flow/lpm_top/settings.tcl
TOP_SDC := $(TOP_FUNC_SDC) constraints/lpm_top_shift.sdc

# Partition views
# The top reads the slice's abstract as a macro. Point TOP_PARTITION_VIEWS at
# another folder to floorplan on an outline before the slice is placed.
export TOP_PARTITION_VIEWS ?= $(SLICE_DIR)/views
TOP_PARTITION_LEF := $(TOP_PARTITION_VIEWS)/lpm_slice.lef
TOP_PARTITION_LIB := $(wildcard $(TOP_PARTITION_VIEWS)/lpm_slice_slow.lib)
ifeq ($(TOP_PARTITION_VIEWS),$(SLICE_DIR)/views)
TOP_PARTITION_LIB := $(SLICE_DIR)/views/lpm_slice_slow.lib
endif

$(eval $(call layout_stage,lpm_top,01_floorplan,flow/lpm_top/floorplan.tcl,$(SYNTH_TOP_NETLIST),$(TOP_SDC),$(TOP_SETTINGS) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB)))
$(eval $(call layout_stage,lpm_top,02_pdn,flow/lpm_top/pdn.tcl,$(TOP_DIR)/01_floorplan.odb,$(TOP_SDC),$(TOP_SETTINGS)))
$(eval $(call layout_stage,lpm_top,03_scan_swap,flow/common/scan_swap.tcl,$(TOP_DIR)/02_pdn.odb,$(TOP_SDC),$(TOP_SETTINGS)))
$(eval $(call layout_stage,lpm_top,04_global_place,flow/common/global_place.tcl,$(TOP_DIR)/03_scan_swap.odb,$(TOP_SDC),$(TOP_SETTINGS)))
$(eval $(call layout_stage,lpm_top,05_scan_stitch,flow/common/scan_stitch.tcl,$(TOP_DIR)/04_global_place.odb,$(TOP_SDC),$(TOP_SETTINGS)))
$(eval $(call layout_stage,lpm_top,06_place,flow/common/place.tcl,$(TOP_DIR)/05_scan_stitch.odb,$(TOP_SDC),$(TOP_SETTINGS)))

$(TOP_DIR)/hash/01_floorplan: $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB)

floorplan-top: $(TOP_DIR)/01_floorplan.odb
pdn-top: $(TOP_DIR)/02_pdn.odb
scan-top: $(TOP_DIR)/05_scan_stitch.odb
place-top: $(TOP_DIR)/06_place.odb runs/lpm_top_placed.png

# Picture of the placed top
runs/lpm_top_placed.png: $(TOP_DIR)/06_place.odb flow/common/picture.tcl
	@echo "picture: $@"
	@mkdir -p runs
	@set -o pipefail; QT_QPA_PLATFORM=offscreen FLOW_LEVEL=lpm_top FLOW_DEF=$(TOP_DIR)/06_place.def FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=2000 \
	FLOW_BUILD=$(BUILD) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/common/picture.tcl 2>&1 \
	  | tee $(TOP_DIR)/logs/picture.log | sed -n '/^flow:/p'

picture-top: runs/lpm_top_placed.png

# Floorplan and scan targets of the placed top
TOP_CHAIN_FILE ?= $(TOP_DIR)/scan_chains.txt

check-floorplan-top: $(TOP_DIR)/06_place.odb
	$(PYTHON) checks/floorplan_check.py lpm_top --def $(TOP_DIR)/06_place.def \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(TOP_PARTITION_LEF)) \
	  --settings $(TOP_SETTINGS) --chains $(TOP_CHAIN_FILE)

flow-top: synth-top floorplan-top pdn-top scan-top place-top check-floorplan-top

clean-top:
	rm -rf $(TOP_DIR) $(SYNTH_DIR)/lpm_top $(SYNTH_TOP_NETLIST) $(BUILD)/hash/synth_lpm_top
