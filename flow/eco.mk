# Release 1.2 ECO: the Ping command on release 1.1's routed top

.PHONY: eco-sources synth-eco eco eco-top

ECO_DIR := $(BUILD)/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Patched copy of the sources
# The frozen RTL, bench, model and model tests are copied and every patch in
# eco/ is applied to the copy, in name order. The copy is made again when a
# patch or a frozen file changes.
ECO_FROZEN := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py)) tests/test_model.py

$(ECO_SOURCES)/stamp: $(BUILD)/hash/eco_sources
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

$(ECO_SYNTH_NETLIST): $(BUILD)/hash/synth_eco
	$(call run_synthesis,lpm_top,$(ECO_RTL),$(TOP_FUNC_SDC),$(TOP_BLACKBOXES),$(ECO_SYNTH_DIR))

$(BUILD)/hash/synth_eco: $(ECO_SOURCES)/stamp $(BUILD)/memories/memories.mk $(BUILD)/tech/tech.mk FORCE
	$(call content_stamp,$@,$(ECO_RTL) $(TOP_FUNC_SDC) tools/synth.tcl tools/flow.mk $(BUILD)/memories/lib.list,$(DONT_USE) $(TOP_BLACKBOXES))

synth-eco: $(ECO_SYNTH_NETLIST)
