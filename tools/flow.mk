# Tool commands of the flow

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Synthesis
# $(call run_synthesis,TOP,RTL,SDC,BLACKBOXES,OUTPUT_DIR)
# The constraints source the port budget helper, so they may read its folder.
define run_synthesis
	@mkdir -p $5/$1 $(BUILD)/$1/logs
	@echo "synthesis: $1"
	@set -o pipefail; \
	SYNTH_TOP=$1 \
	SYNTH_RTL="$2" \
	SYNTH_SDC=$3 \
	SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	SYNTH_BLACKBOXES="$4" \
	SYNTH_LIBS="$(LIBS_SLOW) $(MEMORY_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_NETLIST=$5/$1.v \
	SYNTH_REPORTS=$5/$1 \
	SYNTH_STAGES=$5/$1/stages \
	THREADS=$(THREADS) \
	$(SYNTH_TOOL) --run-record $5/$1/run.json tools/synth.tcl 2>&1 \
	  | tee $(BUILD)/$1/logs/00_synth.log | sed -n -e '/^synth:/p' -e '/ERROR/p' -e '/FLOW-04[012]/p'
endef

# Layout stages
# $(call run_layout,LEVEL,STAGE,SCRIPT,INPUT,SDC)
# Stage scripts use OpenROAD's commands only. Commands of the router's own go
# into tools/hooks, which the scripts source by name where present.
define run_layout
	@mkdir -p $(BUILD)/$1/logs
	@echo "layout: $1 $2"
	@set -o pipefail; \
	FLOW_LEVEL=$1 \
	FLOW_STAGE=$2 \
	FLOW_INPUT=$4 \
	FLOW_SDC="$5" \
	FLOW_BUILD=$(BUILD) \
	FLOW_HOOKS=$(CURDIR)/tools/hooks \
	FLOW_THREADS=$(THREADS) \
	$(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(THREADS) $3 2>&1 \
	  | tee $(BUILD)/$1/logs/$2.log | sed -n -e '/^flow:/p' -e '/ERROR/p'
endef

# Tool versions for the run records
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@$(EQUIV_TOOL) --version

# Equivalence of a netlist with the RTL
# $(call run_equivalence,TOP,RTL,NETLIST,STAGES,BLACKBOXES,FOLDER)
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with copies of its inputs one folder below.
define run_equivalence
	@echo "equivalence: $1"
	@rm -rf $6 && mkdir -p $6/in $(BUILD)/$1/logs
	@cp $3 $6/in/netlist.v
	@cp -r $4 $6/in/stages
	@$(SYNTH_TOOL) ref --top $1 $(addprefix --lib ,$(LIBS_SLOW) $(MEMORY_LIBS)) $(addprefix --blackbox ,$5) \
	  --findings $6/in/ref.findings -o $6/in/ref.v $2 > $(BUILD)/$1/logs/equiv_ref.log 2>&1
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$1'"; \
	   echo "verilog_design2_top: '$1'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIBS_SLOW) $(MEMORY_LIBS)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['lookup_clk']"; \
	   echo "hints: ['in/stages']"; \
	   echo "report_json: 'report.json'"; \
	   echo "budget_wall_s: 1200"; } > $6/job.yaml
	@set -o pipefail; cd $$(realpath $6) && $(EQUIV_TOOL) --config job.yaml 2>&1 \
	  | tee $(CURDIR)/$(BUILD)/$1/logs/equiv.log | tail -3
endef

comma := ,
space := $(subst ,, )
