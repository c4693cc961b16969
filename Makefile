BUILD := build
THREADS ?= 8

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS

# LEVELS
# Release 1.6 is the 1 GHz grade with spare cells in both levels, built as
# cpe_slice_1g_spares and tinos_cpe_1g_spares. Each level takes the grade's
# design description and constraints (GRADE_OF_name), its settings include
# the grade's and the 850 MHz level's (BASE_LEVEL_name), and the files that
# the tools write keep the design's name (design_of).
SLICE_LEVEL := cpe_slice_1g_spares
TOP_LEVEL := tinos_cpe_1g_spares
LEVELS := $(SLICE_LEVEL) $(TOP_LEVEL)
GRADE_OF_cpe_slice_1g_spares := cpe_slice_1g
GRADE_OF_tinos_cpe_1g_spares := tinos_cpe_1g
BASE_LEVEL_cpe_slice_1g_spares := cpe_slice
BASE_LEVEL_tinos_cpe_1g_spares := tinos_cpe
$(foreach level,$(LEVELS),$(eval LEVEL_SETTINGS_$(level) := flow/lib/spare_cells.tcl flow/lib/spares.tcl))

STAGE_TARGETS := synth floorplan pdn global scan place clock route final views ir handoff
.PHONY: all sources bench bench-pins bench-fourstate xcheck unit-held unit-reservation unit-slice-rate prove prove-mutants ci ci-flow ci-signoff ci-floorplan \
	check-floorplan spare-access bist-select checks handoff scan-map images drop-in signoff FORCE \
	$(foreach level,$(LEVELS),$(foreach target,$(STAGE_TARGETS),$(target)-$(level)))
.DELETE_ON_ERROR:

all: final-$(TOP_LEVEL)

include tools/tools.mk

# RELEASE SOURCES
# The RTL, model and bench of rtl/, model/ and tb/ with the patches of eco/
# applied in name order, in a copy under build/eco/src whose bench runs
# there as it does here. The patches add PEAK_SHARED, which release 1.1
# took by ECO. The copy's design descriptions of the grade name the copy's
# files.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model sim designs
DESCRIPTIONS = $(foreach level,$(LEVELS),$(GRADE_OF_$(level)))
BENCH_DESIGN_1G := designs/tinos_cpe_1g.json

# The copy is made again when a patch comes, goes or changes, or a copied
# source changes, whatever the dates.
$(ECO_SRC)/.done: FORCE
	@hash=$$( { echo $(ECO_PATCHES); cat $(ECO_PATCHES) scripts/eco_design.py; find $(ECO_COPIED) -type f | sort | xargs cat; } \
	  | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$hash" = "$$(cat $@)" ]; then exit 0; fi; \
	echo "release sources: $(ECO_PATCHES)"; \
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_COPIED) $(ECO_SRC)/ || exit 1; \
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done; \
	for level in $(DESCRIPTIONS); do \
	  python3 scripts/eco_design.py $(ECO_SRC)/designs/$$level.json $(ECO_SRC) > $(ECO_DIR)/$$level.json || exit 1; \
	done; \
	echo $$hash > $@

sources: $(ECO_SRC)/.done

$(ECO_SRC)/rtl/%.sv: $(ECO_SRC)/.done ;

# DESIGN SOURCES
# Each level's file list and SDC names come from its grade's design
# description.
design_field = $(shell python3 -c 'import json; d = json.load(open("designs/$(1).json")); print(" ".join($(2)))')
constraint_of = $(or $(GRADE_OF_$(1)),$(1))
$(foreach level,$(LEVELS),$(eval SOURCES_$(level) := $(addprefix $(ECO_SRC)/,$(call design_field,$(GRADE_OF_$(level)),d["files"]))))
$(foreach level,$(LEVELS),$(eval SDC_$(level) := $(call design_field,$(GRADE_OF_$(level)),d["flow"]["sdc"])))
CONSTRAINT_FILES := $(wildcard constraints/*.tcl)
MODE_SDCS = $(filter-out %.views.sdc,$(wildcard constraints/$(call constraint_of,$(1)).*.sdc))
MODE_NAMES = $(patsubst constraints/$(call constraint_of,$(1)).%.sdc,%,$(call MODE_SDCS,$(1)))
FLOW_LIB := flow/lib/setup.tcl flow/lib/flow.tcl flow/lib/libraries.tcl flow/lib/reports.tcl
level_bases = $(GRADE_OF_$(1)) $(BASE_LEVEL_$(1))
level_configs = flow/$(1)/config.tcl $(foreach base,$(call level_bases,$(1)),flow/$(base)/config.tcl)
flow_setup = flow/$(1)/config.tcl $(FLOW_LIB) $(call MODE_SDCS,$(1)) \
	$(CONSTRAINT_FILES) $(FLOW_HOOK_FILES) $(if $(call level_bases,$(1)),$(sort $(wildcard $(foreach base,$(call level_bases,$(1)),flow/$(base)/*.tcl)))) \
	$(LEVEL_SETTINGS_$(1))
design_of = $(or $(BASE_LEVEL_$(1)),$(1))

# STAGES
# A stage is redone when the content of its inputs changes, whatever their
# dates: its stamp holds the hash of everything it read, its own script and
# the previous stage's database included.
#   $(call stage,LEVEL,STAGE,PREREQUISITES,HASHED FILES,COMMAND[,FOLDER])
# FOLDER, under the build folder, defaults to the level's name.
define stage
$(BUILD)/$(or $(6),$(1))/$(2).stamp: $(3) $(TOOL_VERSIONS) FORCE
	@mkdir -p $(BUILD)/$(or $(6),$(1))/logs
	@hash=$$$$(cat $(4) $(TOOL_VERSIONS) | sha256sum | cut -c1-64); \
	if [ -f $$@ ] && [ "$$$$hash" = "$$$$(cat $$@)" ]; then \
	  echo "$(or $(6),$(1)) $(2): inputs unchanged"; \
	else \
	  echo "$(or $(6),$(1)) $(2)"; \
	  rm -f $$@; \
	  export LEVEL=$(1) BUILD_DIR=$(BUILD)/$(or $(6),$(1)) SDC_FILE=$(SDC_$(1)); \
	  ( $(5) ) > $(BUILD)/$(or $(6),$(1))/logs/$(2).log 2>&1 \
	    || { tail -30 $(BUILD)/$(or $(6),$(1))/logs/$(2).log; echo "$(or $(6),$(1)) $(2) failed, see $(BUILD)/$(or $(6),$(1))/logs/$(2).log"; exit 1; }; \
	  echo $$$$hash > $$@; \
	fi
endef

# Every stage reads the hardened blocks' views too, and their timing
# views change nothing in the previous stage's database, so they are
# hashed with each stage.
#   $(call layout_stage,LEVEL,STAGE,PREVIOUS STAGE,SCRIPT,OTHER INPUTS)
define layout_stage
$(call stage,$(1),$(2),$(BUILD)/$(1)/$(3).stamp $(call flow_setup,$(1)) $(4) $(5) $(BLOCK_VIEWS_$(1)),\
	$(BUILD)/$(1)/$(3).odb $(call flow_setup,$(1)) $(4) $(5) $(BLOCK_VIEWS_$(1)),\
	$(call layout,$(4)))
endef

define layout_stages
$(call stage,$(1),1_synth,$(SOURCES_$(1)) $(SDC_$(1)) $(CONSTRAINT_FILES) flow/$(1)/config.tcl flow/lib/libraries.tcl $(SYNTH_SCRIPT),\
	$(SOURCES_$(1)) $(SDC_$(1)) $(CONSTRAINT_FILES) $(call level_configs,$(1)) flow/lib/libraries.tcl $(SYNTH_SCRIPT),\
	$(call synthesize,$(1)))
$(call stage,$(1),2_floorplan,$(BUILD)/$(1)/1_synth.stamp $(call flow_setup,$(1)) flow/lib/scan.tcl flow/$(1)/floorplan.tcl $(BLOCK_VIEWS_$(1)),\
	$(BUILD)/$(1)/synth/$(call design_of,$(1)).v $(call flow_setup,$(1)) flow/lib/scan.tcl flow/$(1)/floorplan.tcl $(BLOCK_VIEWS_$(1)),\
	$(call layout,flow/$(1)/floorplan.tcl))
$(call layout_stage,$(1),3_pdn,2_floorplan,flow/$(1)/pdn.tcl)
$(call layout_stage,$(1),4_global,3_pdn,flow/lib/global_place.tcl)
$(call layout_stage,$(1),5_scan,4_global,flow/lib/scan_stitch.tcl,flow/lib/scan.tcl rtl/cpe_pkg.sv)
$(call layout_stage,$(1),6_detail,5_scan,flow/lib/detail_place.tcl)
$(call layout_stage,$(1),7_repair,6_detail,flow/lib/repair.tcl)
$(call layout_stage,$(1),8_clock,7_repair,flow/lib/clock_tree.tcl,flow/lib/clock.tcl flow/$(1)/clock.tcl)
$(call layout_stage,$(1),9_hold,8_clock,flow/lib/hold.tcl,flow/$(1)/clock.tcl)
$(call layout_stage,$(1),10_route,9_hold,flow/lib/route.tcl,flow/$(1)/clock.tcl)
$(call layout_stage,$(1),11_eco,10_route,flow/lib/eco.tcl,flow/$(1)/eco.tcl)
$(call layout_stage,$(1),12_finish,11_eco,flow/lib/finish.tcl,flow/lib/gds_merge.py $(BLOCK_GDS_$(1)))
$(foreach corner,$(VIEW_CORNERS),$(call stage,$(1),views_$(corner),$(BUILD)/$(1)/12_finish.stamp $(call flow_setup,$(1)) flow/lib/views.tcl constraints/$(call constraint_of,$(1)).views.sdc $(BLOCK_VIEWS_$(1)),\
	$(BUILD)/$(1)/final.odb $(call flow_setup,$(1)) flow/lib/views.tcl constraints/$(call constraint_of,$(1)).views.sdc $(BLOCK_VIEWS_$(1)),\
	CORNER=$(corner) $(call layout,flow/lib/views.tcl))
)
$(call stage,$(1),ir,$(BUILD)/$(1)/12_finish.stamp $(call flow_setup,$(1)) flow/lib/ir.tcl $(BLOCK_POWER_$(1)),\
	$(BUILD)/$(1)/12_finish.odb $(call flow_setup,$(1)) flow/lib/ir.tcl $(BLOCK_POWER_$(1)),\
	CORNER=TT $(call layout,flow/lib/ir.tcl))

synth-$(1): $(BUILD)/$(1)/1_synth.stamp
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.stamp
pdn-$(1): $(BUILD)/$(1)/3_pdn.stamp
global-$(1): $(BUILD)/$(1)/4_global.stamp
scan-$(1): $(BUILD)/$(1)/5_scan.stamp
place-$(1): $(BUILD)/$(1)/7_repair.stamp
clock-$(1): $(BUILD)/$(1)/9_hold.stamp
route-$(1): $(BUILD)/$(1)/11_eco.stamp
final-$(1): $(BUILD)/$(1)/12_finish.stamp
views-$(1): $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views_$(corner).stamp)
ir-$(1): $(BUILD)/$(1)/ir.stamp
endef

# SLICE VIEWS
# The top is built on the routed slice: its LEF, and a timing view for each
# corner, each written in a session of its own from constraints without
# input drivers, so that no view takes another corner's delays or counts
# the clock port's driver into its arcs. Each level's signal pins are
# placed from the drop-in reference (below), a floorplan input too.
VIEW_CORNERS := SS TT FF
SLICE_ABSTRACT := $(BUILD)/$(SLICE_LEVEL)/abstract
DROP_IN := flow/drop_in
BLOCK_VIEWS_$(SLICE_LEVEL) := $(DROP_IN)/cpe_slice.lef
BLOCK_VIEWS_$(TOP_LEVEL) := $(SLICE_ABSTRACT)/cpe_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_ABSTRACT)/cpe_slice_$(corner).lib) \
	$(DROP_IN)/tinos_cpe.lef
BLOCK_GDS_$(TOP_LEVEL) := $(BUILD)/$(SLICE_LEVEL)/final.gds
BLOCK_POWER_$(TOP_LEVEL) := $(BUILD)/$(SLICE_LEVEL)/reports/ir.txt

$(filter-out $(DROP_IN)/%,$(BLOCK_VIEWS_$(TOP_LEVEL))): views-$(SLICE_LEVEL)
$(BLOCK_GDS_$(TOP_LEVEL)): final-$(SLICE_LEVEL)
$(BLOCK_POWER_$(TOP_LEVEL)): ir-$(SLICE_LEVEL)

$(foreach level,$(LEVELS),$(eval $(call layout_stages,$(level))))

# DROP-IN REFERENCE
# Release 1.6 keeps release 1.3's outline and pins: each level's signal
# pins are placed from its reference LEF, and sign-off's frozen tables
# compare both final layouts with the reference DEFs (outline, rows, macros
# and pins). make drop-in writes them again from the build folder of
# release 1.3 (RELEASE_1_3_BUILD), whose LEFs hold release 1.2's pins, the
# top's being release 1.1's.
drop-in:
	@test -f "$(RELEASE_1_3_BUILD)/$(TOP_LEVEL)/final.def" || { echo "make drop-in: RELEASE_1_3_BUILD holds no release 1.3 layout"; exit 1; }
	python3 scripts/pin_reference.py $(RELEASE_1_3_BUILD)/$(SLICE_LEVEL)/final.def $(DROP_IN)/cpe_slice.def \
	  --note "Outline, rows, macros and pins of release 1.3's final slice, written by make drop-in."
	python3 scripts/pin_reference.py $(RELEASE_1_3_BUILD)/$(TOP_LEVEL)/final.def $(DROP_IN)/tinos_cpe.def \
	  --note "Outline, rows, macros and pins of release 1.3's final top, written by make drop-in."
	python3 scripts/pin_reference.py $(RELEASE_1_3_BUILD)/$(TOP_LEVEL)/abstract/tinos_cpe.lef $(DROP_IN)/tinos_cpe.lef \
	  --note "Signal pins of release 1.3's top LEF, written by make drop-in."
	python3 scripts/pin_reference.py $(RELEASE_1_3_BUILD)/$(SLICE_LEVEL)/abstract/cpe_slice.lef $(DROP_IN)/cpe_slice.lef \
	  --note "Signal pins of release 1.3's slice LEF, written by make drop-in."

# IR DROP
# Each level's static drop against its share, and their sum against the
# whole allowance.
ir: $(foreach level,$(LEVELS),$(BUILD)/$(level)/ir.stamp)
	tclsh scripts/ir_budget.tcl $(BUILD)/$(SLICE_LEVEL)/reports/ir.txt $(BUILD)/$(TOP_LEVEL)/reports/ir.txt

# HAND-OFF VIEWS
# GDS, LEF, netlist, and a Liberty view and a SPEF file for each corner, with
# the constraints of every mode, under build/handoff/release_1_6.
RELEASE := $(BUILD)/handoff/release_1_6
# GDS, LEF, netlist, and a Liberty view and a SPEF file for each corner, with
# the constraints of every mode, under build/handoff/LEVEL.
#   $(call handoff_views,LEVEL[,FOLDER,OUT])
# FOLDER, under the build folder, defaults to the level's name, and OUT to
# build/handoff/LEVEL. The files are named after the level's design.
define handoff_views
$(or $(3),$(BUILD)/handoff/$(1))/.done: $(BUILD)/$(or $(2),$(1))/12_finish.stamp $(BUILD)/$(or $(2),$(1))/views.stamp \
		$(call MODE_SDCS,$(1)) $(CONSTRAINT_FILES) flow/lib/handoff_sdc.tcl flow/lib/handoff_constraints.tcl
	@rm -rf $(or $(3),$(BUILD)/handoff/$(1)) && mkdir -p $(or $(3),$(BUILD)/handoff/$(1))/constraints
	cp $(BUILD)/$(or $(2),$(1))/final.gds $(or $(3),$(BUILD)/handoff/$(1))/$(call design_of,$(1)).gds
	cp $(BUILD)/$(or $(2),$(1))/abstract/$(call design_of,$(1)).lef $(or $(3),$(BUILD)/handoff/$(1))/$(call design_of,$(1)).lef
	cp $(BUILD)/$(or $(2),$(1))/final.v $(or $(3),$(BUILD)/handoff/$(1))/$(call design_of,$(1)).v
	$(foreach corner,$(VIEW_CORNERS),cp $(BUILD)/$(or $(2),$(1))/abstract/$(call design_of,$(1))_$(corner).lib $(BUILD)/$(or $(2),$(1))/abstract/$(call design_of,$(1))_$(corner).spef $(or $(3),$(BUILD)/handoff/$(1))/;)
	cp $(call MODE_SDCS,$(1)) constraints/cpe_common.tcl constraints/$(call design_of,$(1)).tcl $(or $(3),$(BUILD)/handoff/$(1))/constraints/
	$(foreach mode,$(call MODE_NAMES,$(1)),LEVEL=$(1) BUILD_DIR=$(BUILD)/$(or $(2),$(1)) MODE=$(mode) CORNER=SS \
	  $(call layout,flow/lib/handoff_sdc.tcl) > $(BUILD)/$(or $(2),$(1))/logs/handoff_sdc_$(mode).log 2>&1 \
	  || { tail -20 $(BUILD)/$(or $(2),$(1))/logs/handoff_sdc_$(mode).log; exit 1; };)
	tclsh flow/lib/handoff_constraints.tcl $(call constraint_of,$(1)) $(BUILD)/$(or $(2),$(1)) $(or $(3),$(BUILD)/handoff/$(1))/constraints $(call design_of,$(1)).tcl
	@touch $$@

$(BUILD)/$(or $(2),$(1))/views.stamp: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(or $(2),$(1))/views_$(corner).stamp)
	@cat $$^ | sha256sum | cut -c1-64 > $$@

handoff-$(or $(2),$(1)): $(or $(3),$(BUILD)/handoff/$(1))/.done
endef
$(eval $(call handoff_views,$(SLICE_LEVEL),$(SLICE_LEVEL),$(RELEASE)/cpe_slice))
$(eval $(call handoff_views,$(TOP_LEVEL),$(TOP_LEVEL),$(RELEASE)/tinos_cpe))

# HAND-OFF TABLES
# The 37 chains with every flop in shift order, the slice's pins with their
# budgets, its four placements against those budgets in the flat timing
# run, the BIST map, the flat run's report and a spare cell map of each
# level, each written by its script from the routed levels. The flat run is
# the one of the project checks at SS and FF, kept with its report and the
# delays outside every slice port. Each script's log is in
# build/handoff/logs, or build/checks for the flat run.
CHECK_DIR := $(BUILD)/checks
HANDOFF_LOGS := $(BUILD)/handoff/logs
FLAT_CORNERS := SS FF
SCAN_MAP := $(RELEASE)/scan_chains.tsv
SCAN_FLOPS := $(RELEASE)/scan_flops.tsv
SLICE_PINS := $(RELEASE)/slice_pins.tsv
SPARE_MAPS := $(RELEASE)/spare_cells_cpe_slice.tsv $(RELEASE)/spare_cells_tinos_cpe.tsv
TABLES := $(SLICE_PINS) $(addprefix $(RELEASE)/,slice_placements.tsv bist_map.tsv flat_timing.txt)
BIST_LOG := $(ECO_SRC)/build/tb/tinos_cpe_1g/bist.verilator.log

$(SCAN_MAP) $(SCAN_FLOPS) &: $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_scan.stamp) scripts/scan_chain_map.tcl scripts/tsv.tcl \
		rtl/cpe_pkg.sv
	@mkdir -p $(@D)
	tclsh scripts/scan_chain_map.tcl $(BUILD)/$(SLICE_LEVEL)/scan/chains.tsv $(BUILD)/$(TOP_LEVEL)/scan/chains.tsv $(SCAN_MAP) $(SCAN_FLOPS)

scan-map: $(SCAN_MAP) $(SCAN_FLOPS)

#   $(call slice_pins,OUT,LEVEL,LOG)
# The slice pin table of a level's routed slice, with its log in the
# hand-off's logs.
define slice_pins
$(1): $(BUILD)/$(2)/12_finish.stamp $(call MODE_SDCS,$(2)) $(CONSTRAINT_FILES) \
		doc/specification.rst scripts/slice_pins.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	LEVEL=$(2) BUILD_DIR=$(BUILD)/$(2) CORNER=SS PINS_OUT=$$@ SPEC=doc/specification.rst \
	  $(call layout,scripts/slice_pins.tcl) > $(HANDOFF_LOGS)/$(3) 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(3); exit 1; }
	@tail -2 $(HANDOFF_LOGS)/$(3)
endef
$(eval $(call slice_pins,$(SLICE_PINS),$(SLICE_LEVEL),slice_pins.log))

$(RELEASE)/spare_cells_%.tsv: $(BUILD)/%_1g_spares/12_finish.stamp scripts/spare_map.tcl flow/lib/spares.tcl
	@mkdir -p $(@D)
	LEVEL=$*_1g_spares BUILD_DIR=$(BUILD)/$*_1g_spares SPARE_MAP_OUT=$@ $(call layout,scripts/spare_map.tcl) \
	  > $(BUILD)/$*_1g_spares/logs/spare_map.log 2>&1 || { tail -20 $(BUILD)/$*_1g_spares/logs/spare_map.log; exit 1; }

$(BIST_LOG): $(ECO_SRC)/.done
	BENCH_DESIGN=$(BENCH_DESIGN_1G) $(ECO_SRC)/tb/run.sh bist verilator

# The flat run, tables and checks are given the levels explicitly: SLICE and
# TOP are the levels' build folders, LEVEL the top's level (its
# constraints), CHECKS the folder of the checks and the flat run, OUT the
# hand-off folder, PINS the slice pin table, BIST_LOG the log of the bench
# run bist, and TAG names the logs.
#   $(call release_levels,SLICE,TOP,LEVEL,CORNER)
release_levels = SLICE_NETLIST=$(1)/final.v TOP_NETLIST=$(2)/final.v \
	SLICE_SPEF=$(1)/abstract/cpe_slice_$(4).spef TOP_SPEF=$(2)/abstract/tinos_cpe_$(4).spef \
	$(foreach mode,func shift mbist,MODE_SDC_$(mode)=constraints/$(call constraint_of,$(3)).$(mode).sdc)
release_flat = $(foreach corner,$(FLAT_CORNERS),$(1)/flat_timing_tinos_cpe_$(corner)$(2))

#   $(call release_tables,OUT,CHECKS,SLICE,TOP,LEVEL,PINS,BIST_LOG,TAG)
define release_tables
$(2)/flat_timing_tinos_cpe_%.txt $(2)/flat_timing_tinos_cpe_%_ports.tsv: $(3)/views.stamp $(4)/views.stamp \
		$(call MODE_SDCS,$(5)) $(CONSTRAINT_FILES) scripts/flat_timing.tcl scripts/flat_design.tcl
	@mkdir -p $(2)
	CORNER=$$* CHECK_DIR=$(2) $$(call release_levels,$(3),$(4),$(5),$$*) $(call layout,scripts/flat_timing.tcl) \
	  > $(2)/flat_timing_tinos_cpe_$$*.log 2>&1 || { tail -20 $(2)/flat_timing_tinos_cpe_$$*.log; exit 1; }
	@tail -1 $(2)/flat_timing_tinos_cpe_$$*.log

$(1)/slice_placements.tsv: $(6) $(call release_flat,$(2),_ports.tsv) $(4)/12_finish.stamp scripts/slice_placements.tcl scripts/tsv.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	TOP_DB=$(4)/final.odb SLICE_PINS=$(6) FLAT_PORTS="$(call release_flat,$(2),_ports.tsv)" PLACEMENTS_OUT=$$@ \
	  $(call layout,scripts/slice_placements.tcl) > $(HANDOFF_LOGS)/slice_placements_$(8).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/slice_placements_$(8).log; exit 1; }
	@grep -E '^(u_slice|SLICE)' $(HANDOFF_LOGS)/slice_placements_$(8).log

$(1)/bist_map.tsv: $(3)/12_finish.stamp $(4)/12_finish.stamp doc/interface.rst \
		scripts/bist_map.py scripts/scan_shift.py $(7)
	@mkdir -p $$(@D)
	python3 scripts/bist_map.py $(4)/final.v $(3)/final.v --out $$@ \
	  --interface doc/interface.rst --bench-log $(7)

$(1)/flat_timing.txt: $(call release_flat,$(2),.txt) scripts/flat_timing_report.tcl
	@mkdir -p $$(@D)
	tclsh scripts/flat_timing_report.tcl $$@ $(call release_flat,$(2),.txt)
endef

$(eval $(call release_tables,$(RELEASE),$(CHECK_DIR),$(BUILD)/$(SLICE_LEVEL),$(BUILD)/$(TOP_LEVEL),$(TOP_LEVEL),$(SLICE_PINS),$(BIST_LOG),1_6))

handoff: $(foreach level,$(LEVELS),handoff-$(level)) $(SCAN_MAP) $(SCAN_FLOPS) $(TABLES) $(SPARE_MAPS)

# FUNCTIONAL CHECKS
# The bench's runs are the +test= words of the top level's design
# description. Each runs on the release's sources at the grade's period,
# whether or not another failed; with BENCH_PINS=1 the watch of the slices'
# pins is bound into the bench, which sign-off's bench may not hold, since
# it sees only the block's ports.
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(p.split()[0].split("=", 1)[1] for p in json.load(open("designs/tinos_cpe_1g.json"))["bench"]["plusargs"]))')

#   $(call bench_runs,SIMULATOR[,ENVIRONMENT])
bench_runs = status=0; for run in $(BENCH_RUNS); do $(2) BENCH_DESIGN=$(BENCH_DESIGN_1G) $(ECO_SRC)/tb/run.sh $$run $(1) || status=1; done; \
	exit $$status

bench: $(ECO_SRC)/.done
	@$(call bench_runs,verilator)

bench-pins: $(ECO_SRC)/.done
	@$(call bench_runs,verilator,BENCH_PINS=1)

bench-fourstate: $(ECO_SRC)/.done
	@$(call bench_runs,fourstate)

# Unknown outputs after reset, in the four-state simulator.
xcheck: $(ECO_SRC)/.done
	XCHECK_DESIGN=$(or $(XCHECK_DESIGN),$(ECO_DIR)/tinos_cpe_1g.json) scripts/xcheck.sh $(XCHECK_PATCH)

# The held counts of the pool against the reference model of their own
# testbench. UNIT_PATCH may name a patch from tests/cases/unit_held, on
# which the target fails.
unit-held:
	scripts/unit_test.sh cpe_pool_held $(UNIT_PATCH)

# The starvation reservation and the rate of one slice alone, each at the
# ports of the release's sources at the grade's period. UNIT_PATCH may name
# a patch from tests/cases/unit_reservation or tests/cases/slice_rate, on
# which the test fails.
UNIT_DESIGN_1G := $(ECO_DIR)/tinos_cpe_1g.json

unit-reservation: $(ECO_SRC)/.done
	UNIT_DESIGN=$(UNIT_DESIGN_1G) scripts/unit_test.sh pool_reservation $(UNIT_PATCH)

# Three program shapes, each over seeds 1 to 160 in runs of at most 54.
SLICE_RATE_RUNS := $(foreach shape,0 1 2,$(foreach seeds,1:54 55:108 109:160, \
	+shape=$(shape) +first_seed=$(word 1,$(subst :, ,$(seeds))) +last_seed=$(word 2,$(subst :, ,$(seeds)));))

unit-slice-rate: $(ECO_SRC)/.done
	UNIT_DESIGN=$(UNIT_DESIGN_1G) UNIT_RUNS="$(SLICE_RATE_RUNS)" scripts/unit_test.sh slice_rate $(UNIT_PATCH)

# FORMAL PROOF
# The send bound of the ingress lanes and the range of the event queue
# pointers, proved from reset. PROVE_PATCH may name a patch from
# tests/cases/ingress_proof or tests/cases/evq_proof, on which the target
# fails.
prove:
	scripts/prove.sh $(PROVE_PATCH)

# The mutants that the mutation checks leave alive, each proved to change
# no port of its unit that the block reads. MUTANT_PATCH may name a patch
# from tests/cases/mutant_proof, on which the target fails.
prove-mutants:
	scripts/prove_mutants.sh $(MUTANT_PATCH)

# CONTINUOUS INTEGRATION
# The slice through global placement, its landing checks, and a proof that
# the placed netlist, spare cells included, still equals the RTL.
define landing_stages
$(call stage,$(1),check,$(BUILD)/$(1)/4_global.stamp $(call flow_setup,$(1)) flow/lib/checks.tcl flow/$(1)/check.tcl,\
	$(BUILD)/$(1)/4_global.odb $(call flow_setup,$(1)) flow/lib/checks.tcl flow/$(1)/check.tcl,\
	$(call layout,flow/$(1)/check.tcl))
$(call stage,$(1),equivalence,$(BUILD)/$(1)/check.stamp $(EQUIVALENCE_FILES),\
	$(BUILD)/$(1)/4_global.v $(BUILD)/$(1)/synth/reference.v $(EQUIVALENCE_FILES),\
	$(call prove_equal,$(1),$(BUILD)/$(1)/4_global.v))
endef
$(eval $(call landing_stages,$(SLICE_LEVEL)))

ci-flow: $(BUILD)/$(SLICE_LEVEL)/equivalence.stamp

# Sign-off's own landing checks at each level: the locked limits, the
# design description, the bench, coverage and mutants, then the early run
# on the placed slice and on the top's synthesized netlist. The two levels
# run side by side, each in a folder of its own.
CI_DIR := $(BUILD)/ci

ci-signoff-$(SLICE_LEVEL): $(BUILD)/$(SLICE_LEVEL)/5_scan.stamp $(ECO_SRC)/.done
	signoff run signoff/$(SLICE_LEVEL).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/$(SLICE_LEVEL)
	signoff run signoff/$(SLICE_LEVEL).toml --early $(BUILD)/$(SLICE_LEVEL)/5_scan.def --out $(CI_DIR)/$(SLICE_LEVEL).early

ci-signoff-$(TOP_LEVEL): $(BUILD)/$(TOP_LEVEL)/1_synth.stamp $(ECO_SRC)/.done
	signoff run signoff/$(TOP_LEVEL).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/$(TOP_LEVEL)
	signoff run signoff/$(TOP_LEVEL).toml --early $(BUILD)/$(TOP_LEVEL)/synth.v --out $(CI_DIR)/$(TOP_LEVEL).early

ci-signoff:
	$(MAKE) -j2 ci-signoff-$(SLICE_LEVEL) ci-signoff-$(TOP_LEVEL)

# The placed and stitched slice against the floorplan and scan targets,
# its spare items included, judged on the placed layout or on another
# (SPARE_DEF, the final layout in the checks).
check-floorplan:
	LEVEL=$(SLICE_LEVEL) PLACED_DEF=$(BUILD)/$(SLICE_LEVEL)/5_scan.def \
	  FLOORPLAN_DEF=$(BUILD)/$(SLICE_LEVEL)/2_floorplan.def $(call layout,scripts/check_floorplan.tcl)

ci-floorplan: $(BUILD)/$(SLICE_LEVEL)/5_scan.stamp
	$(MAKE) --no-print-directory check-floorplan

ci: ci-flow ci-floorplan bench-fourstate bench-pins xcheck unit-held unit-reservation unit-slice-rate prove prove-mutants ci-signoff

# PROJECT CHECKS
# Whether the router reaches every spare pin of each level's final layout:
# a scratch session wires every spare output to a spare input of its group
# and routes the changed nets. SPARE_ACCESS_CASE may name a case from
# tests/cases/spare_access, on which the target fails.
spare-access: $(BUILD)/$(SLICE_LEVEL)/12_finish.stamp $(BUILD)/$(TOP_LEVEL)/12_finish.stamp
	@mkdir -p $(CHECK_DIR)
	@status=0; for level in $(LEVELS); do \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level SPARE_ACCESS_CASE=$(SPARE_ACCESS_CASE) $(call layout,scripts/spare_access.tcl) \
	    > $(CHECK_DIR)/spare_access_$$level.log 2>&1 || status=1; \
	  grep -E '^(spare access|unrouted|Error)' $(CHECK_DIR)/spare_access_$$level.log || echo "$$level: no result"; \
	done; exit $$status

# Whether every register of the test flag starts timed paths in func, on
# the flat block at SS. BIST_SELECT_CASE may name a func constraint file
# from tests/cases/bist_select, on which the target fails.
bist-select: $(foreach level,$(LEVELS),$(BUILD)/$(level)/views.stamp)
	@mkdir -p $(CHECK_DIR)
	CHECK_DIR=$(CHECK_DIR) $(CHECK_LEVELS) $(if $(BIST_SELECT_CASE),MODE_SDC_func=$(BIST_SELECT_CASE)) \
	  $(call layout,scripts/bist_select.tcl)

# The targets that sign-off does not measure, each judged by its own
# script on the routed levels: flat timing across both levels at SS and
# FF, the SLVT share, macro slack, clock and port skew, the timing of the
# test flag's paths in func, the scan shift through all chains with every
# flop in the hand-off's order and the spare flops apart, unknown outputs
# after reset, the floorplan of each level with its spare items on the
# placed and on the final layout, the IR sum, the spares' pin access, the
# BIST map and slice placements of the hand-off, in build/checks, and the
# port tests of the starvation reservation and of one slice's rate. The
# flat runs are the hand-off's, made once; a failed one leaves no report,
# so it runs again. Every script runs even when one fails.
CHECK_LEVELS = $(call release_levels,$(BUILD)/$(SLICE_LEVEL),$(BUILD)/$(TOP_LEVEL),$(TOP_LEVEL),SS)

checks: $(foreach level,$(LEVELS),$(BUILD)/$(level)/views.stamp $(BUILD)/$(level)/ir.stamp) $(SCAN_MAP) $(SCAN_FLOPS) $(ECO_SRC)/.done
	@mkdir -p $(CHECK_DIR)
	status=0; \
	$(MAKE) --no-print-directory $(call release_flat,$(CHECK_DIR),.txt) || status=1; \
	CHECK_DIR=$(CHECK_DIR) $(CHECK_LEVELS) $(call layout,scripts/slvt_share.tcl) || status=1; \
	CHECK_DIR=$(CHECK_DIR) $(CHECK_LEVELS) $(call layout,scripts/macro_slack.tcl) || status=1; \
	CHECK_DIR=$(CHECK_DIR) $(CHECK_LEVELS) $(call layout,scripts/clock_report.tcl) || status=1; \
	$(MAKE) --no-print-directory bist-select || status=1; \
	python3 scripts/scan_shift.py tinos_cpe $(SCAN_MAP) $(BUILD)/$(TOP_LEVEL)/final.v $(BUILD)/$(SLICE_LEVEL)/final.v \
	  --flops $(SCAN_FLOPS) --out $(CHECK_DIR)/scan --spares 'spare_g*' || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	LEVEL=$(TOP_LEVEL) SLICE_DEF=$(BUILD)/$(SLICE_LEVEL)/5_scan.def PLACED_DEF=$(BUILD)/$(TOP_LEVEL)/5_scan.def \
	  $(call layout,scripts/check_floorplan.tcl) || status=1; \
	LEVEL=$(TOP_LEVEL) SLICE_DEF=$(BUILD)/$(SLICE_LEVEL)/5_scan.def PLACED_DEF=$(BUILD)/$(TOP_LEVEL)/5_scan.def \
	  SPARE_DEF=$(BUILD)/$(TOP_LEVEL)/final.def $(call layout,scripts/check_floorplan.tcl) || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	SPARE_DEF=$(BUILD)/$(SLICE_LEVEL)/final.def $(MAKE) --no-print-directory check-floorplan || status=1; \
	tclsh scripts/ir_budget.tcl $(BUILD)/$(SLICE_LEVEL)/reports/ir.txt $(BUILD)/$(TOP_LEVEL)/reports/ir.txt || status=1; \
	$(MAKE) --no-print-directory spare-access || status=1; \
	$(MAKE) --no-print-directory $(RELEASE)/bist_map.tsv $(RELEASE)/slice_placements.tsv || status=1; \
	$(MAKE) --no-print-directory unit-reservation || status=1; \
	$(MAKE) --no-print-directory unit-slice-rate || status=1; \
	exit $$status

# SIGN-OFF
# Both levels from their sources to GDS and the hand-off files, then each
# level's whole sign-off run, the slice's first, and the project's own
# checks. A top's run takes most of the machine's memory, so the runs go
# one after the other, and the first configuration that is not SIGNOFF
# PASS stops the target. SIGNOFF_FLAGS passes more options to each run: a
# release takes --release, for the release bars, under which the figures
# must lie near those of runs/signoff.csv, which a run of its own with
# --record writes beforehand.
SIGNOFF_LOG_DIR := $(BUILD)/signoff
SIGNOFF_FLAGS ?=

signoff: handoff ir
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@for config in $(LEVELS); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOG_DIR)/$$config.log; \
	  if ! tail -1 $(SIGNOFF_LOG_DIR)/$$config.log | grep -q '^SIGNOFF PASS'; then \
	    echo "make signoff: $$config is not signed off, see $(SIGNOFF_LOG_DIR)/$$config.log"; exit 1; \
	  fi; \
	done
	$(MAKE) checks

# PICTURES
# The wiring of each level at the width it takes in the README, with the
# outlines, names, pins and spare groups drawn over it from the DEF, then
# cut to 64 colours. The file carries no date, so an unchanged layout gives
# the same picture.
IMAGE_WIDTH_cpe_slice := 480
IMAGE_WIDTH_tinos_cpe := 960

images: runs/release_1_6_cpe_slice.png runs/release_1_6_tinos_cpe.png

runs/release_1_6_%.png: $(BUILD)/%_1g_spares/12_finish.stamp flow/lib/image.tcl flow/lib/image.py
	@mkdir -p $(BUILD)/images
	LEVEL=$*_1g_spares DESIGN=$(BUILD)/$*_1g_spares/12_finish.def IMAGE=$(BUILD)/images/$*.png IMAGE_WIDTH=$(IMAGE_WIDTH_$*) \
	  QT_QPA_PLATFORM=offscreen tclsh flow/lib/image.tcl > $(BUILD)/images/$*.log 2>&1
	convert $(BUILD)/images/$*.png -colors 64 -set comment "Drawn by make images (flow/lib/image.py) from $(BUILD)/$*_1g_spares/12_finish.def" \
	  -define png:exclude-chunks=date,time $@

FORCE:
