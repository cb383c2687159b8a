# Equivalence of the final netlists

.PHONY: equiv-final equiv-final-slice equiv-final-top

EQUIV_FINAL_DIR ?= $(BUILD)/equiv_final
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1200
EQUIV_SLICE_NETLIST ?= $(SLICE_DIR)/final.v
EQUIV_TOP_NETLIST ?= $(TOP_DIR)/final.v
EQUIV_SLICE_STAGES ?= $(SYNTH_DIR)/lpm_slice/stages
EQUIV_TOP_STAGES ?= $(SYNTH_DIR)/lpm_top/stages

# Scan as the layout inserted it
# The layout drives the scan outputs from the chains, so they come off the
# reference and off the copy of the netlist.
# The proof holds scan_en at 0, where every scan flop takes its D input.
EQUIV_SCAN_ENABLE := scan_en
EQUIV_SCAN_OUTPUT := scan_out

# $(call drop_output,NETLIST,PORT) turns an output of the netlist's module into a wire
define drop_output
perl -0pi -e 's{^(module\s+\S+\s*\()(.*?)(\);)}{$$1 . join(",", grep { !/^\s*$2\s*$$/ } split(/,/, $$2)) . $$3}mse; \
  s{^(\s*)output(\s+(?:\[[^\]]*\]\s*)?$2\s*;)}{$$1wire$$2}m or die "no output $2\n"' $1
endef

# $(call run_final_equivalence,TOP,RTL,NETLIST,STAGES,BLACKBOXES,FOLDER,CLOCKS,NETLIST_EDIT)
# Only exit 0 with the verdict EQUIVALENT in the report passes. An undecided
# proof or one that runs out of its budget fails.
define run_final_equivalence
	@echo "equivalence: $1 final netlist $3"
	@test -s $3 || { echo "equivalence: FAIL $1, no netlist $3"; false; }
	@test -d $4 || { echo "equivalence: FAIL $1, no synthesis stages $4"; false; }
	@rm -rf $6 && mkdir -p $6/in
	@cp $3 $6/in/netlist.v
	@cp -r $4 $6/in/stages
	@echo "equivalence: reference of $1 without $(EQUIV_SCAN_OUTPUT)"
	@$(SYNTH_TOOL) ref --top $1 $(addprefix --lib ,$(LIBS_SLOW) $(MEMORY_LIBS)) $(addprefix --blackbox ,$5) \
	  --remove-port $(EQUIV_SCAN_OUTPUT) --findings $6/in/ref.findings -o $6/in/ref.v $2 > $6/ref.log 2>&1 \
	  || { echo "equivalence: FAIL $1, no reference, see $6/ref.log"; tail -5 $6/ref.log; false; }
	@echo "equivalence: netlist copy of $1 without $(EQUIV_SCAN_OUTPUT)"
	@$(call drop_output,$6/in/netlist.v,$(EQUIV_SCAN_OUTPUT))
	$(if $8,@$8)
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$1'"; \
	   echo "verilog_design2_top: '$1'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIBS_SLOW) $(MEMORY_LIBS)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma) ,$(strip $7))]"; \
	   $(if $(word 2,$7),echo "control_rule: off";) \
	   echo "constants: {$(EQUIV_SCAN_ENABLE): 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "report_json: 'report.json'"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_BUDGET_S)"; } > $6/job.yaml
	@echo "equivalence: proof of $1, at most $(EQUIV_BUDGET_S) s"
	@set -o pipefail; cd $$(realpath $6) && $(EQUIV_TOOL) --config job.yaml 2>&1 | tee equiv.log | grep -e 'Verdict:' \
	  || { echo "equivalence: FAIL $1, exit status $$?, see $6/equiv.log"; false; }
	@grep -q '"verdict":"EQUIVALENT","exit_code":0' $6/report.json \
	  || { echo "equivalence: FAIL $1, the report gives no proof, see $6/report.json"; false; }
	@echo "equivalence: PASS $1"
endef

equiv-final-slice:
	$(call run_final_equivalence,lpm_slice,$(SLICE_RTL),$(EQUIV_SLICE_NETLIST),$(EQUIV_SLICE_STAGES),,$(EQUIV_FINAL_DIR)/lpm_slice,lookup_clk,)

# The partitions stay black boxes, compared at their pins. The chains
# leave every partition input as the RTL drives it.
equiv-final-top:
	$(call run_final_equivalence,lpm_top,$(TOP_RTL),$(EQUIV_TOP_NETLIST),$(EQUIV_TOP_STAGES),lpm_slice,$(EQUIV_FINAL_DIR)/lpm_top,lookup_clk host_clk,)

equiv-final: equiv-final-slice equiv-final-top
