LEVELS := cpe_slice tinos_cpe
BUILD := build
THREADS ?= 8

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS

STAGE_TARGETS := synth floorplan pdn global scan place clock route final views ir handoff
.PHONY: all ci ci-flow ci-signoff ci-signoff-cpe_slice ci-signoff-tinos_cpe ci-floorplan bench bench-fourstate xcheck prove prove-mutants signoff checks handoff ir scan-map abstract-cpe_slice images FORCE \
	$(foreach level,$(LEVELS),$(foreach target,$(STAGE_TARGETS),$(target)-$(level)))
.DELETE_ON_ERROR:

all: final-tinos_cpe

include tools/tools.mk

# DESIGN SOURCES
# The file lists and SDC names come from each level's design description,
# unless given on the command line or in the environment.
design_field = $(shell python3 -c 'import json; d = json.load(open("designs/$(1).json")); print(" ".join($(2)))')
$(foreach level,$(LEVELS),$(eval SOURCES_$(level) ?= $$(call design_field,$(level),d["files"])))
$(foreach level,$(LEVELS),$(eval SOURCES_$(level) := $$(SOURCES_$(level))))
$(foreach level,$(LEVELS),$(eval SDC_$(level) ?= $$(call design_field,$(level),d["flow"]["sdc"])))
$(foreach level,$(LEVELS),$(eval SDC_$(level) := $$(SDC_$(level))))
VIEWS_SDC_cpe_slice ?= constraints/cpe_slice.views.sdc
CONSTRAINT_FILES := $(wildcard constraints/*.tcl)

MODE_SDCS = $(filter-out %.views.sdc,$(wildcard constraints/$(1).*.sdc))
FLOW_LIB := flow/lib/setup.tcl flow/lib/flow.tcl flow/lib/libraries.tcl flow/lib/reports.tcl
flow_setup = flow/$(1)/config.tcl $(FLOW_LIB) $(call MODE_SDCS,$(1)) \
	$(CONSTRAINT_FILES) $(FLOW_HOOK_FILES)

# STAGES
# A stage is redone when the content of its inputs changes, whatever their
# dates: its stamp holds the hash of everything it read, its own script and
# the previous stage's database included.
#   $(call stage,LEVEL,STAGE,PREREQUISITES,HASHED FILES,COMMAND)
define stage
$(BUILD)/$(1)/$(2).stamp: $(3) $(TOOL_VERSIONS) FORCE
	@mkdir -p $(BUILD)/$(1)/logs
	@hash=$$$$(cat $(4) $(TOOL_VERSIONS) | sha256sum | cut -c1-64); \
	if [ -f $$@ ] && [ "$$$$hash" = "$$$$(cat $$@)" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  echo "$(1) $(2)"; \
	  rm -f $$@; \
	  export LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)); \
	  ( $(5) ) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/$(2).log; echo "$(1) $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; }; \
	  echo $$$$hash > $$@; \
	fi
endef

#   $(call layout_stage,LEVEL,STAGE,PREVIOUS STAGE,SCRIPT,OTHER INPUTS)
define layout_stage
$(call stage,$(1),$(2),$(BUILD)/$(1)/$(3).stamp $(call flow_setup,$(1)) $(4) $(5),\
	$(BUILD)/$(1)/$(3).odb $(call flow_setup,$(1)) $(4) $(5),\
	$(call layout,$(4)))
endef

define layout_stages
$(call stage,$(1),1_synth,$(SOURCES_$(1)) $(SDC_$(1)) $(CONSTRAINT_FILES) flow/$(1)/config.tcl flow/lib/libraries.tcl $(SYNTH_SCRIPT),\
	$(SOURCES_$(1)) $(SDC_$(1)) $(CONSTRAINT_FILES) flow/$(1)/config.tcl flow/lib/libraries.tcl $(SYNTH_SCRIPT),\
	$(call synthesize,$(1)))
$(call stage,$(1),2_floorplan,$(BUILD)/$(1)/1_synth.stamp $(call flow_setup,$(1)) flow/lib/scan.tcl flow/$(1)/floorplan.tcl $(BLOCK_VIEWS_$(1)),\
	$(BUILD)/$(1)/synth/$(1).v $(call flow_setup,$(1)) flow/lib/scan.tcl flow/$(1)/floorplan.tcl $(BLOCK_VIEWS_$(1)),\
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
$(foreach corner,$(VIEW_CORNERS),$(call stage,$(1),views_$(corner),$(BUILD)/$(1)/12_finish.stamp $(call flow_setup,$(1)) flow/lib/views.tcl constraints/$(1).views.sdc,\
	$(BUILD)/$(1)/final.odb $(call flow_setup,$(1)) flow/lib/views.tcl constraints/$(1).views.sdc,\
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
# the clock port's driver into its arcs.
VIEW_CORNERS := SS TT FF
SLICE_ABSTRACT := $(BUILD)/cpe_slice/abstract
BLOCK_VIEWS_tinos_cpe := $(SLICE_ABSTRACT)/cpe_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_ABSTRACT)/cpe_slice_$(corner).lib)
BLOCK_GDS_tinos_cpe := $(BUILD)/cpe_slice/final.gds
BLOCK_POWER_tinos_cpe := $(BUILD)/cpe_slice/reports/ir.txt

$(BLOCK_VIEWS_tinos_cpe): views-cpe_slice
$(BLOCK_GDS_tinos_cpe): final-cpe_slice
$(BLOCK_POWER_tinos_cpe): ir-cpe_slice
abstract-cpe_slice: views-cpe_slice

$(foreach level,$(LEVELS),$(eval $(call layout_stages,$(level))))

# SCAN CHAIN MAP
# The 37 chains of the block, with the slice chains at each copy's ports,
# and every flop of each chain in shift order.
SCAN_MAP := $(BUILD)/handoff/scan_chains.tsv
SCAN_FLOPS := $(BUILD)/handoff/scan_flops.tsv
$(SCAN_MAP) $(SCAN_FLOPS) &: $(BUILD)/cpe_slice/5_scan.stamp $(BUILD)/tinos_cpe/5_scan.stamp scripts/scan_chain_map.tcl scripts/tsv.tcl \
		rtl/cpe_pkg.sv
	@mkdir -p $(@D)
	tclsh scripts/scan_chain_map.tcl $(BUILD)/cpe_slice/scan/chains.tsv $(BUILD)/tinos_cpe/scan/chains.tsv $(SCAN_MAP) $(SCAN_FLOPS)

scan-map: $(SCAN_MAP) $(SCAN_FLOPS)

# IR DROP
# Each level's static drop against its share, and their sum against the
# whole allowance.
ir: $(BUILD)/cpe_slice/ir.stamp $(BUILD)/tinos_cpe/ir.stamp
	tclsh scripts/ir_budget.tcl $(BUILD)/cpe_slice/reports/ir.txt $(BUILD)/tinos_cpe/reports/ir.txt

# HAND-OFF VIEWS
# GDS, LEF, netlist, and a Liberty view and a SPEF file for each corner, with
# the constraints of every mode, under build/handoff/LEVEL.
define handoff_views
$(BUILD)/handoff/$(1)/.done: $(BUILD)/$(1)/12_finish.stamp $(BUILD)/$(1)/views.stamp $(call MODE_SDCS,$(1)) $(CONSTRAINT_FILES) \
		flow/lib/handoff_sdc.tcl flow/lib/handoff_constraints.tcl
	@rm -rf $(BUILD)/handoff/$(1) && mkdir -p $(BUILD)/handoff/$(1)/constraints
	cp $(BUILD)/$(1)/final.gds $(BUILD)/handoff/$(1)/$(1).gds
	cp $(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/handoff/$(1)/$(1).lef
	cp $(BUILD)/$(1)/final.v $(BUILD)/handoff/$(1)/$(1).v
	$(foreach corner,$(VIEW_CORNERS),cp $(BUILD)/$(1)/abstract/$(1)_$(corner).lib $(BUILD)/$(1)/abstract/$(1)_$(corner).spef $(BUILD)/handoff/$(1)/;)
	cp $(call MODE_SDCS,$(1)) constraints/cpe_common.tcl constraints/$(1).tcl $(BUILD)/handoff/$(1)/constraints/
	$(foreach mode,$(patsubst constraints/$(1).%.sdc,%,$(call MODE_SDCS,$(1))),LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) MODE=$(mode) CORNER=SS \
	  $(call layout,flow/lib/handoff_sdc.tcl) > $(BUILD)/$(1)/logs/handoff_sdc_$(mode).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/handoff_sdc_$(mode).log; exit 1; };)
	tclsh flow/lib/handoff_constraints.tcl $(1) $(BUILD)/$(1) $(BUILD)/handoff/$(1)/constraints
	@touch $$@

$(BUILD)/$(1)/views.stamp: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views_$(corner).stamp)
	@cat $$^ | sha256sum | cut -c1-64 > $$@

handoff-$(1): $(BUILD)/handoff/$(1)/.done
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_views,$(level))))

# HAND-OFF TABLES
# The slice's pins with their budgets, its four placements against those
# budgets in the flat timing run, the BIST map and the flat run's report,
# each written by its script from the routed levels. The flat run is the
# one of the project checks at SS and FF, kept here with its report and the
# delays outside every slice port. Each script's log is in
# build/handoff/logs, or build/checks for the flat run.
CHECK_DIR := $(BUILD)/checks
HANDOFF_LOGS := $(BUILD)/handoff/logs
FLAT_CORNERS := SS FF
FLAT_REPORTS := $(foreach corner,$(FLAT_CORNERS),$(CHECK_DIR)/flat_timing_tinos_cpe_$(corner).txt)
FLAT_PORTS := $(foreach corner,$(FLAT_CORNERS),$(CHECK_DIR)/flat_timing_tinos_cpe_$(corner)_ports.tsv)
SLICE_PINS := $(BUILD)/handoff/slice_pins.tsv
SLICE_PLACEMENTS := $(BUILD)/handoff/slice_placements.tsv
BIST_MAP := $(BUILD)/handoff/bist_map.tsv
FLAT_TIMING := $(BUILD)/handoff/flat_timing.txt

$(SLICE_PINS): $(BUILD)/cpe_slice/12_finish.stamp $(call MODE_SDCS,cpe_slice) $(CONSTRAINT_FILES) \
		doc/specification.rst scripts/slice_pins.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	LEVEL=cpe_slice BUILD_DIR=$(BUILD)/cpe_slice CORNER=SS PINS_OUT=$@ SPEC=doc/specification.rst \
	  $(call layout,scripts/slice_pins.tcl) > $(HANDOFF_LOGS)/slice_pins.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/slice_pins.log; exit 1; }
	@tail -2 $(HANDOFF_LOGS)/slice_pins.log

$(CHECK_DIR)/flat_timing_tinos_cpe_%.txt $(CHECK_DIR)/flat_timing_tinos_cpe_%_ports.tsv: \
		$(BUILD)/cpe_slice/views.stamp $(BUILD)/tinos_cpe/views.stamp $(call MODE_SDCS,tinos_cpe) $(CONSTRAINT_FILES) \
		scripts/flat_timing.tcl scripts/flat_design.tcl
	@mkdir -p $(CHECK_DIR)
	CORNER=$* CHECK_DIR=$(CHECK_DIR) $(call layout,scripts/flat_timing.tcl) > $(CHECK_DIR)/flat_timing_tinos_cpe_$*.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/flat_timing_tinos_cpe_$*.log; exit 1; }
	@tail -1 $(CHECK_DIR)/flat_timing_tinos_cpe_$*.log

$(SLICE_PLACEMENTS): $(SLICE_PINS) $(FLAT_PORTS) $(BUILD)/tinos_cpe/12_finish.stamp scripts/slice_placements.tcl scripts/tsv.tcl
	@mkdir -p $(HANDOFF_LOGS)
	TOP_DB=$(BUILD)/tinos_cpe/final.odb SLICE_PINS=$(SLICE_PINS) FLAT_PORTS="$(FLAT_PORTS)" PLACEMENTS_OUT=$@ \
	  $(call layout,scripts/slice_placements.tcl) > $(HANDOFF_LOGS)/slice_placements.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/slice_placements.log; exit 1; }
	@grep -E '^(u_slice|SLICE)' $(HANDOFF_LOGS)/slice_placements.log

BIST_LOG := $(BUILD)/tb/bist.verilator.log

$(BIST_LOG): $(SOURCES_tinos_cpe) $(wildcard tb/*.sv model/*.sv sim/*.v) tb/run.sh
	tb/run.sh bist verilator

$(BIST_MAP): $(BUILD)/cpe_slice/12_finish.stamp $(BUILD)/tinos_cpe/12_finish.stamp doc/interface.rst \
		scripts/bist_map.py scripts/scan_shift.py $(BIST_LOG)
	@mkdir -p $(@D)
	python3 scripts/bist_map.py $(BUILD)/tinos_cpe/final.v $(BUILD)/cpe_slice/final.v --out $@ \
	  --interface doc/interface.rst --bench-log $(BIST_LOG)

$(FLAT_TIMING): $(FLAT_REPORTS) scripts/flat_timing_report.tcl
	@mkdir -p $(@D)
	tclsh scripts/flat_timing_report.tcl $@ $(FLAT_REPORTS)

handoff: $(foreach level,$(LEVELS),handoff-$(level)) $(SCAN_MAP) $(SCAN_FLOPS) $(SLICE_PINS) $(SLICE_PLACEMENTS) $(BIST_MAP) $(FLAT_TIMING)

# CONTINUOUS INTEGRATION
# The slice through global placement, its landing checks, and a proof that
# the placed netlist still equals the RTL.
$(eval $(call stage,cpe_slice,check,$(BUILD)/cpe_slice/4_global.stamp $(call flow_setup,cpe_slice) flow/lib/checks.tcl flow/cpe_slice/check.tcl,\
	$(BUILD)/cpe_slice/4_global.odb $(call flow_setup,cpe_slice) flow/lib/checks.tcl flow/cpe_slice/check.tcl,\
	$(call layout,flow/cpe_slice/check.tcl)))
$(eval $(call stage,cpe_slice,equivalence,$(BUILD)/cpe_slice/check.stamp $(EQUIVALENCE_FILES),\
	$(BUILD)/cpe_slice/4_global.v $(BUILD)/cpe_slice/synth/reference.v $(EQUIVALENCE_FILES),\
	$(call prove_equal,cpe_slice,$(BUILD)/cpe_slice/4_global.v)))

ci-flow: $(BUILD)/cpe_slice/equivalence.stamp

# Sign-off's own landing checks at each level: the locked limits, the
# design description, the bench, coverage and mutants, then the constraints
# and taps of the placed slice and of the top's netlist. The two levels run
# side by side, each in a folder of its own.
CI_DIR := $(BUILD)/ci

ci-signoff-cpe_slice: $(BUILD)/cpe_slice/5_scan.stamp
	signoff run signoff/cpe_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/cpe_slice
	signoff run signoff/cpe_slice.toml --early $(BUILD)/cpe_slice/5_scan.def --out $(CI_DIR)/cpe_slice.early

ci-signoff-tinos_cpe: $(BUILD)/tinos_cpe/1_synth.stamp
	signoff run signoff/tinos_cpe.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/tinos_cpe
	signoff run signoff/tinos_cpe.toml --early $(BUILD)/tinos_cpe/synth.v --out $(CI_DIR)/tinos_cpe.early

ci-signoff:
	$(MAKE) -j2 ci-signoff-cpe_slice ci-signoff-tinos_cpe

# The placed and stitched slice against the floorplan and scan targets.
ci-floorplan: $(BUILD)/cpe_slice/5_scan.stamp
	LEVEL=cpe_slice PLACED_DEF=$(BUILD)/cpe_slice/5_scan.def FLOORPLAN_DEF=$(BUILD)/cpe_slice/2_floorplan.def \
	  $(call layout,scripts/check_floorplan.tcl)

# FUNCTIONAL CHECKS
# The bench's runs are the +test= words of the top level's design description.
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(p.split()[0].split("=", 1)[1] for p in json.load(open("designs/tinos_cpe.json"))["bench"]["plusargs"]))')

bench:
	@status=0; for run in $(BENCH_RUNS); do tb/run.sh $$run verilator || status=1; done; exit $$status

bench-fourstate:
	@status=0; for run in $(BENCH_RUNS); do tb/run.sh $$run fourstate || status=1; done; exit $$status

xcheck:
	scripts/xcheck.sh $(XCHECK_PATCH)

# FORMAL PROOF
# The send bound of the ingress lanes and the range of the event queue
# pointers, proved from reset. PROVE_PATCH may name a patch from
# tests/cases/ingress_proof or tests/cases/evq_proof, on which the target
# fails.
prove:
	scripts/prove.sh $(PROVE_PATCH)

# The five mutants that the mutation checks leave alive, each proved to
# change no port of its unit that the block reads. MUTANT_PATCH may name a
# patch from tests/cases/mutant_proof, on which the target fails.
prove-mutants:
	scripts/prove_mutants.sh $(MUTANT_PATCH)

ci: ci-flow ci-floorplan bench-fourstate xcheck prove prove-mutants ci-signoff

# PROJECT CHECKS
# The targets that sign-off does not measure, each judged by its own
# script on the routed levels: flat timing across both levels at SS and
# FF, the SLVT share, macro slack, clock and port skew, the scan shift
# through all chains with every flop in the hand-off's order, unknown
# outputs after reset, and the top's floorplan (the slice's is in CI).
# The flat runs are the hand-off's, made once; a failed one leaves no
# report, so it runs again. Every script runs even when one fails.
checks: $(BUILD)/cpe_slice/views.stamp $(BUILD)/tinos_cpe/views.stamp $(SCAN_MAP) $(SCAN_FLOPS)
	@mkdir -p $(CHECK_DIR)
	status=0; \
	$(MAKE) --no-print-directory $(FLAT_REPORTS) || status=1; \
	CHECK_DIR=$(CHECK_DIR) $(call layout,scripts/slvt_share.tcl) || status=1; \
	CHECK_DIR=$(CHECK_DIR) $(call layout,scripts/macro_slack.tcl) || status=1; \
	CHECK_DIR=$(CHECK_DIR) $(call layout,scripts/clock_report.tcl) || status=1; \
	python3 scripts/scan_shift.py tinos_cpe $(SCAN_MAP) $(BUILD)/tinos_cpe/final.v $(BUILD)/cpe_slice/final.v \
	  --flops $(SCAN_FLOPS) --out $(CHECK_DIR)/scan || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	LEVEL=tinos_cpe SLICE_DEF=$(BUILD)/cpe_slice/5_scan.def PLACED_DEF=$(BUILD)/tinos_cpe/5_scan.def \
	  $(call layout,scripts/check_floorplan.tcl) || status=1; \
	exit $$status

# SIGN-OFF
# Every level from its sources to GDS and its hand-off views, then each
# level's whole sign-off run and the project's own checks, one after the
# other, since the top's run takes most of the machine's memory. The first
# level that is not SIGNOFF PASS stops the target. SIGNOFF_FLAGS passes
# more options to each run: a release takes --release, for the release
# bars, under which the figures must lie near those of runs/signoff.csv,
# which a run of its own with --record writes beforehand.
SIGNOFF_LOG_DIR := $(BUILD)/signoff
SIGNOFF_FLAGS ?=

signoff: handoff ir
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOG_DIR)/$$level.log; \
	  if ! tail -1 $(SIGNOFF_LOG_DIR)/$$level.log | grep -q '^SIGNOFF PASS'; then \
	    echo "make signoff: $$level is not signed off, see $(SIGNOFF_LOG_DIR)/$$level.log"; exit 1; \
	  fi; \
	done
	$(MAKE) checks ci-floorplan

# PICTURES
# The wiring of each level at the width it takes in the README, with the
# outlines, names and pins drawn over it from the DEF, then cut to 64
# colours. The file carries no date, so an unchanged layout gives the same
# picture.
IMAGE_WIDTH_cpe_slice := 480
IMAGE_WIDTH_tinos_cpe := 960

images: runs/cpe_slice.png runs/tinos_cpe.png

runs/%.png: $(BUILD)/%/12_finish.stamp flow/lib/image.tcl flow/lib/image.py
	@mkdir -p $(BUILD)/images
	LEVEL=$* DESIGN=$(BUILD)/$*/12_finish.def IMAGE=$(BUILD)/images/$*.png IMAGE_WIDTH=$(IMAGE_WIDTH_$*) QT_QPA_PLATFORM=offscreen \
	  tclsh flow/lib/image.tcl > $(BUILD)/images/$*.log 2>&1
	convert $(BUILD)/images/$*.png -colors 64 -set comment "Drawn by make images (flow/lib/image.py) from $(BUILD)/$*/12_finish.def" \
	  -define png:exclude-chunks=date,time $@

FORCE:
