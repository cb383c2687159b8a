# Hold picture by endpoint class
#
# make hold-picture writes build/LEVEL/reports/hold_picture_LABEL_CORNER.rpt
# for both levels at each corner, once for the clock tree before any repair
# (tree) and once for the finished layout with its extracted parasitics
# (final). Each corner is timed in a session of its own.

HOLD_CORNERS := slow typical fast
HOLD_LEVELS := lpm_slice lpm_top
HOLD_REPORTS := $(foreach level,$(HOLD_LEVELS),$(foreach label,tree final,$(foreach corner,$(HOLD_CORNERS),\
                  $(BUILD)/$(level)/reports/hold_picture_$(label)_$(corner).rpt)))

.PHONY: hold-picture
hold-picture: $(HOLD_REPORTS)

hold_level = $(notdir $(patsubst %/reports/,%,$(dir $1)))
hold_label = $(word 3,$(subst _, ,$(notdir $(basename $1))))
hold_corner = $(word 4,$(subst _, ,$(notdir $(basename $1))))
hold_db = $(BUILD)/$1/$(if $(filter tree,$2),07_cts_tree.odb,final.odb)
hold_sdc = constraints/$1_func.sdc

$(HOLD_REPORTS): $(BUILD)/lpm_slice/final.odb $(BUILD)/lpm_top/final.odb checks/hold_picture.tcl
	HOLD_CORNER=$(call hold_corner,$@) HOLD_LABEL=$(call hold_label,$@) \
	HOLD_SPEF=$(if $(filter final,$(call hold_label,$@)),$(BUILD)/$(call hold_level,$@)/final_$(call hold_corner,$@).spef) \
	$(MAKE) --no-print-directory hold-picture-one HOLD_TARGET=$@ HOLD_ONE_LEVEL=$(call hold_level,$@) \
	  HOLD_ONE_DB=$(call hold_db,$(call hold_level,$@),$(call hold_label,$@)) \
	  HOLD_ONE_STAGE=hold_$(call hold_label,$@)_$(call hold_corner,$@)

.PHONY: hold-picture-one
hold-picture-one:
	$(call run_layout,$(HOLD_ONE_LEVEL),$(HOLD_ONE_STAGE),checks/hold_picture.tcl,$(HOLD_ONE_DB),$(call hold_sdc,$(HOLD_ONE_LEVEL)))
	@test -s $(HOLD_TARGET) || { echo "hold picture: $(HOLD_TARGET) not written"; exit 1; }

# Worst setup paths by pipeline stage, slow corner
# make stage-paths STAGE_LEVEL=lpm_slice STAGE_DB=build/lpm_slice/06_place.odb
# STAGE_LABEL=place [STAGE_SPEF=...] [STAGE_TREE_BUILT=1] writes
# build/LEVEL/reports/stage_paths_LABEL.rpt.
.PHONY: stage-paths
stage-paths: export STAGE_LABEL := $(STAGE_LABEL)
stage-paths: export STAGE_SPEF := $(STAGE_SPEF)
stage-paths: export STAGE_TREE_BUILT := $(STAGE_TREE_BUILT)
stage-paths:
	@test -n "$(STAGE_LEVEL)" -a -n "$(STAGE_DB)" -a -n "$(STAGE_LABEL)" || { echo "stage paths: set STAGE_LEVEL, STAGE_DB and STAGE_LABEL"; exit 1; }
	$(call run_layout,$(STAGE_LEVEL),stage_paths_$(STAGE_LABEL),checks/stage_paths.tcl,$(STAGE_DB),constraints/$(STAGE_LEVEL)_func.sdc)
	@test -s $(BUILD)/$(STAGE_LEVEL)/reports/stage_paths_$(STAGE_LABEL).rpt || { echo "stage paths: no report"; exit 1; }
