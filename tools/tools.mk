# SYNTHESIS, LAYOUT AND EQUIVALENCE
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

SIGNOFF_SDC_DIR := /opt/signoff
SYNTH_SCRIPT := tools/synth.tcl
# The netlist change of release 1.1's functional ECO, which builds at commit
# 342a2ee, is kept out of the hooks that every stage hashes.
ECO_HOOK_FILES := tools/hooks/netlist_change.tcl
FLOW_HOOK_FILES := $(filter-out $(ECO_HOOK_FILES),$(wildcard tools/hooks/*.tcl))
EQUIVALENCE_FILES := tools/equivalence.yaml tools/equivalence.sh
export FLOW_HOOKS := $(CURDIR)/tools/hooks

# The versions count among the inputs of every stage, so a new release of
# any of these redoes the build.
TOOL_VERSIONS := $(BUILD)/tool_versions.txt
$(TOOL_VERSIONS): FORCE
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version; } 2>&1 | grep -v generated-by > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

#   $(call synthesize,LEVEL[,SOURCES,FOLDER])
# The level's own sources into its own build folder, unless others are given.
# The netlist is named after the level's design (design_of, in the Makefile).
synthesize = SYNTH_CONFIG=flow/$(1)/config.tcl SYNTH_SOURCES="$(or $(2),$(SOURCES_$(1)))" \
	SYNTH_SDC=$(SDC_$(1)) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_OUT=$(or $(3),$(BUILD)/$(1))/synth \
	$(GATESYN) $(SYNTH_SCRIPT) && cp $(or $(3),$(BUILD)/$(1))/synth/$(call design_of,$(1)).v $(or $(3),$(BUILD)/$(1))/synth.v

#   $(call layout,SCRIPT)
layout = $(LAYPNR) -exit $(1)

# SIMULATION
# The project's own checks name the simulator through these: the scan
# shift through the routed netlists (top module, file list and plusargs
# follow), and the four-state run from reset (the file list follows).
POPPY ?= poppy
export SCAN_SIM := $(POPPY) sim -nospecify --top
export FOUR_STATE_SIM := $(POPPY) sim --top tb --seed 1 --timescale 1ns/1ps --threads 1 -f

#   $(call prove_equal,LEVEL,NETLIST)
prove_equal = EQCHECK=$(EQCHECK) tools/equivalence.sh $(1) $(2) $(BUILD)/$(1)
