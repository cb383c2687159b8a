# Routing, finish and GDS of both levels

.PHONY: route-slice eco-slice finish-slice gds-slice route-top eco-top finish-top gds-top routed leakage

# Threads of the route stages
# Both levels can route side by side with ROUTE_THREADS=4 and make -j2. The
# count is private to these stages, so that the stages before them keep the
# stamps that THREADS gave them.
ROUTE_THREADS ?= $(THREADS)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Slice stages
SLICE_ROUTE_SETTINGS := $(SLICE_SETTINGS) flow/lpm_slice/route_settings.tcl

$(eval $(call layout_stage,lpm_slice,08_global_route,flow/common/global_route.tcl,$(SLICE_DIR)/07_cts.odb,$(SLICE_SDC),$(SLICE_ROUTE_SETTINGS)))
$(eval $(call layout_stage,lpm_slice,09_detail_route,flow/common/detail_route.tcl,$(SLICE_DIR)/08_global_route.odb,$(SLICE_SDC),$(SLICE_ROUTE_SETTINGS)))
$(eval $(call layout_stage,lpm_slice,10_eco,flow/common/eco.tcl,$(SLICE_DIR)/09_detail_route.odb,$(SLICE_SDC),$(SLICE_ROUTE_SETTINGS) flow/common/leaf_balance.tcl))
$(eval $(call layout_step,lpm_slice,11_finish,flow/common/finish.tcl,$(SLICE_DIR)/10_eco.odb,$(SLICE_SDC),$(SLICE_ROUTE_SETTINGS),$(SLICE_DIR)/final.odb))

# Top stages
TOP_ROUTE_SETTINGS := $(TOP_INPUTS) flow/lpm_top/route_settings.tcl

$(eval $(call layout_stage,lpm_top,08_global_route,flow/common/global_route.tcl,$(TOP_DIR)/07_cts.odb,$(TOP_SDC),$(TOP_ROUTE_SETTINGS)))
$(eval $(call layout_stage,lpm_top,09_detail_route,flow/common/detail_route.tcl,$(TOP_DIR)/08_global_route.odb,$(TOP_SDC),$(TOP_ROUTE_SETTINGS)))
$(eval $(call layout_stage,lpm_top,10_eco,flow/common/eco.tcl,$(TOP_DIR)/09_detail_route.odb,$(TOP_SDC),$(TOP_ROUTE_SETTINGS) flow/common/leaf_balance.tcl))
$(eval $(call layout_step,lpm_top,11_finish,flow/common/finish.tcl,$(TOP_DIR)/10_eco.odb,$(TOP_SDC),$(TOP_ROUTE_SETTINGS),$(TOP_DIR)/final.odb))

ROUTE_TARGETS := $(foreach dir,$(SLICE_DIR) $(TOP_DIR),$(foreach stage,08_global_route 09_detail_route 10_eco,\
                   $(dir)/$(stage).odb $(dir)/hash/$(stage)) $(dir)/final.odb $(dir)/hash/11_finish)
$(ROUTE_TARGETS): private THREADS := $(ROUTE_THREADS)

# Files that the finish writes beside the database
FINISH_FILES := final.def final.v final_physical.v final_slow.spef final_typical.spef final_fast.spef
$(addprefix $(SLICE_DIR)/,$(FINISH_FILES)): $(SLICE_DIR)/final.odb ;
$(addprefix $(TOP_DIR)/,$(FINISH_FILES)): $(TOP_DIR)/final.odb ;

# GDS merge
# The cell GDS files are those of the cell LEF files in use. The memories
# have no layout in the kit and stay empty cells, as in the stock flow.
CELL_GDS := $(foreach lef,$(CELL_LEFS),$(PLATFORM_DIR)/gds/$(subst _1x,,$(basename $(notdir $(lef)))).gds)

# $(call merge_gds,LEVEL,BLOCK_LEFS,BLOCK_GDS)
define merge_gds
	@mkdir -p $(BUILD)/$1/logs
	@echo "gds: $1"
	@set -o pipefail; $(KLAYOUT_PYTHON) flow/gds_merge.py --def $(BUILD)/$1/final.def \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $2) $(addprefix --cell-gds ,$(CELL_GDS)) \
	  $(addprefix --block-gds ,$3) $(addprefix --allow-empty ,$(MACROS)) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --work $(BUILD)/$1/11_finish --out $(BUILD)/$1/final.gds 2>&1 | tee $(BUILD)/$1/logs/gds.log
endef

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.odb flow/gds_merge.py
	$(call merge_gds,lpm_slice,,)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(SLICE_DIR)/final.gds $(TOP_PARTITION_LEF) flow/gds_merge.py
	$(call merge_gds,lpm_top,$(TOP_PARTITION_LEF),$(SLICE_DIR)/final.gds)

# Pictures of the routed levels
runs/lpm_slice_routed.png: $(SLICE_DIR)/hash/picture_routed
	$(call draw_picture,lpm_slice,$(SLICE_DIR)/final.def,$@)

$(SLICE_DIR)/hash/picture_routed: $(SLICE_DIR)/final.odb FORCE
	$(call content_stamp,$@,$(SLICE_DIR)/final.def flow/common/picture.tcl,1200)

runs/lpm_top_routed.png: $(TOP_DIR)/hash/picture_routed
	$(call draw_picture,lpm_top,$(TOP_DIR)/final.def,$@)

$(TOP_DIR)/hash/picture_routed: $(TOP_DIR)/final.odb FORCE
	$(call content_stamp,$@,$(TOP_DIR)/final.def flow/common/picture.tcl $(TOP_PARTITION_LEF),1200)

route-slice: $(SLICE_DIR)/09_detail_route.odb
eco-slice: $(SLICE_DIR)/10_eco.odb
finish-slice: $(SLICE_DIR)/final.odb
gds-slice: $(SLICE_DIR)/final.gds
route-top: $(TOP_DIR)/09_detail_route.odb
eco-top: $(TOP_DIR)/10_eco.odb
finish-top: $(TOP_DIR)/final.odb
gds-top: $(TOP_DIR)/final.gds
routed: gds-slice gds-top runs/lpm_slice_routed.png runs/lpm_top_routed.png spare-pictures

# Leakage of both routed levels at the typical corner
leakage: $(SLICE_DIR)/final.odb $(TOP_DIR)/final.odb
	$(call run_layout,lpm_slice,leakage,checks/leakage.tcl,$(SLICE_DIR)/final.odb,$(SLICE_FUNC_SDC))
	$(call run_layout,lpm_top,leakage,checks/leakage.tcl,$(TOP_DIR)/final.odb,$(TOP_FUNC_SDC))

# Pictures of the placed levels with their spare cell groups marked
# Each is drawn from the placement stage's DEF, where the spares are put,
# and committed under runs/ with the release that it shows.
.PHONY: spare-pictures
spare-pictures: runs/lpm_slice_spares.png runs/lpm_top_spares.png

# $(call draw_spares,LEVEL,LEFS)
define draw_spares
	@mkdir -p $(BUILD)/$1/pictures
	$(PYTHON) flow/spare_picture.py --def $(BUILD)/$1/06_place.def $(addprefix --lef ,$2) \
	  --settings flow/$1/settings.tcl --title $1 --svg $(BUILD)/$1/pictures/$1_spares.svg
	convert $(BUILD)/$1/pictures/$1_spares.svg -resize 1200x -depth 8 $@
endef

runs/lpm_slice_spares.png: $(SLICE_DIR)/06_place.odb flow/spare_picture.py flow/lpm_slice/settings.tcl
	$(call draw_spares,lpm_slice,$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS))

runs/lpm_top_spares.png: $(TOP_DIR)/06_place.odb flow/spare_picture.py flow/lpm_top/settings.tcl
	$(call draw_spares,lpm_top,$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(TOP_PARTITION_LEF))

# Distance from each spare register to the nearest clock leaf, both levels
# A change that takes a spare register joins its clock pin to the nearest
# leaf, and the Ping ECO hung its new registers within 40 um of one, so
# every spare register must stand within 40 um of a leaf driver.
# spare-clock-reach-bad runs the check on the slice with a limit of 1 um,
# below the nearest distance of any spare register, and must see it fail.
SPARE_CLOCK_REACH := 40

.PHONY: spare-clock-reach spare-clock-reach-bad
spare-clock-reach: export SPARE_CLOCK_REACH := $(SPARE_CLOCK_REACH)
spare-clock-reach: $(SLICE_DIR)/final.odb $(TOP_DIR)/final.odb
	$(call run_layout,lpm_slice,spare_clock_reach,checks/spare_clock_reach.tcl,$(SLICE_DIR)/final.odb,$(SLICE_FUNC_SDC))
	$(call run_layout,lpm_top,spare_clock_reach,checks/spare_clock_reach.tcl,$(TOP_DIR)/final.odb,$(TOP_FUNC_SDC))

spare-clock-reach-bad: $(SLICE_DIR)/final.odb
	@if $(MAKE) --no-print-directory spare-clock-reach-slice-only SPARE_CLOCK_REACH=1 > $(SLICE_DIR)/logs/spare_clock_reach_bad.out 2>&1; then \
	  echo "check: the spare clock reach passed a limit of 1 um"; exit 1; \
	elif grep -q "farther than 1 um" $(SLICE_DIR)/logs/spare_clock_reach_bad.log; then \
	  echo "check: the spare clock reach failed a limit of 1 um as it should"; \
	  grep "farther than" $(SLICE_DIR)/logs/spare_clock_reach_bad.log; \
	else echo "check: the spare clock reach failed for another reason"; cat $(SLICE_DIR)/logs/spare_clock_reach_bad.out; exit 1; fi

.PHONY: spare-clock-reach-slice-only
spare-clock-reach-slice-only: export SPARE_CLOCK_REACH := $(SPARE_CLOCK_REACH)
spare-clock-reach-slice-only:
	$(call run_layout,lpm_slice,spare_clock_reach_bad,checks/spare_clock_reach.tcl,$(SLICE_DIR)/final.odb,$(SLICE_FUNC_SDC))
