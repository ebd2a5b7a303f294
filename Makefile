# Read planner build

SHELL := /bin/bash
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
SIGNOFF ?= signoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
B ?= build
export BUILD_ROOT := $(B)
# Threads of each level's stages, pinned so that a rebuild repeats the layout exactly
THREADS_channel_group ?= 6
THREADS_read_planner ?= 8
export FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7

.PHONY: all partition top views top-views signoff ci early-channel_group early-read_planner check-floorplan test-floorplan \
	check-floorplan-channel_group check-floorplan-read_planner \
	model model-test bench-channel_group bench-read_planner test clean-flow FORCE
.DELETE_ON_ERROR:

all: partition top

# Levels
LEVELS := channel_group read_planner
# The final revision builds from a patched copy of the sources, in the frozen outline (mk/final.mk)
REVISION ?= base
SOURCE_ROOT ?= .
RTL := $(patsubst ./%,%,$(SOURCE_ROOT)/rtl)
COMMON_SOURCES := $(RTL)/common/planner_pkg.sv $(filter-out $(RTL)/common/planner_pkg.sv,$(sort $(wildcard $(RTL)/common/*.sv)))
channel_group_SOURCES := $(COMMON_SOURCES) $(sort $(wildcard $(RTL)/channel_group/*.sv))
read_planner_SOURCES := $(channel_group_SOURCES) $(sort $(wildcard $(RTL)/read_planner/*.sv))
channel_group_BLACK_BOXES :=
read_planner_BLACK_BOXES := channel_group
VIEWS := $(B)/channel_group/views
read_planner_BLOCK_LEFS := $(VIEWS)/channel_group.lef
read_planner_BLOCK_LIBS := $(VIEWS)/channel_group_SS.lib
read_planner_BLOCK_STAMP := $(B)/channel_group/views.stamp
read_planner_BLOCK_GDS := $(B)/channel_group/final.gds
PERIOD_PS := 1176

# Stages after synthesis, each reading the database of the one before. Scan chains are stitched
# once flow/stitch.tcl is in the checkout.
STITCH := $(if $(wildcard flow/stitch.tcl),stitch)
STAGES := floorplan macros pins taps pdn scan global_place $(STITCH) repair detail_place report \
	cts cts_repair global_route detail_route finish
previous_floorplan := synth
previous_macros := floorplan
previous_pins := macros
previous_taps := pins
previous_pdn := taps
previous_scan := pdn
previous_global_place := scan
previous_stitch := global_place
previous_repair := $(or $(STITCH),global_place)
previous_detail_place := repair
previous_report := detail_place
previous_cts := report
previous_cts_repair := cts
previous_global_route := cts_repair
previous_detail_route := global_route
previous_finish := detail_route

# The top closes its last violations by an ECO on the routed layout, ahead of fill and extraction
read_planner_STAGES := $(STAGES:finish=eco finish)
channel_group_STAGES := $(STAGES)
previous_read_planner_eco := detail_route
previous_read_planner_finish := eco
previous = $(or $(previous_$(1)_$(2)),$(previous_$(2)))

output = $(B)/$(1)/$(or $(output_$(2)),$(2).odb)
output_synth := synth.v
output_report := placed.odb
output_finish := final.odb
script = $(firstword $(wildcard flow/$(REVISION)/$(1)/$(2).tcl flow/$(REVISION)/$(2).tcl flow/$(1)/$(2).tcl) flow/$(2).tcl)
FLOW_COMMON := flow/kit.tcl flow/load.tcl flow/strict_sdc.tcl flow/run.sh
cts_SCRIPTS := flow/clock_arrivals.tcl
finish_SCRIPTS := flow/clock_arrivals.tcl
eco_SCRIPTS := flow/extract.tcl flow/eco_route.tcl
read_planner_cts_SCRIPTS := $(wildcard flow/read_planner/clock.tcl)

# ASAP7 Liberty, unpacked for ABC
KIT_LIBS := $(notdir $(basename $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*VT_[SFT][SFT]_nldm_2*.lib.gz)))
$(B)/kit/unpacked:
	@mkdir -p $(B)/kit
	@for lib in $(KIT_LIBS); do zcat $(KIT)/lib/NLDM/$$lib.gz > $(B)/kit/$$lib; done
	@touch $@

# Synthesis and the stages of one level. Each stage reruns when the content of its inputs changes,
# which its stamp records, and not when their dates do.
define level_rules
$(B)/$(1)/synth.stamp: FORCE
	@mkdir -p $(B)/$(1)
	@$(PYTHON) flow/stamp.py $$@ flow/synth.tcl flow/kit.tcl flow/run.sh $$($(1)_SOURCES) \
	  -s "$$($(1)_BLACK_BOXES) $(PERIOD_PS)"

$(B)/$(1)/synth.v: $(B)/$(1)/synth.stamp | $(B)/kit/unpacked
	@DESIGN=$(1) OUT=$(B)/$(1) SOURCES="$$($(1)_SOURCES)" BLACK_BOXES="$$($(1)_BLACK_BOXES)" \
	  PERIOD_PS=$(PERIOD_PS) flow/run.sh $(1) synth $(YOSYS) -c flow/synth.tcl
	@grep -A3 "Number of cells" $(B)/$(1)/synth_stat.txt | head -n 1
endef

define stage_rules
$(B)/$(1)/$(2).stamp: $(B)/$(1)/$(call previous,$(1),$(2)).stamp $$($(1)_BLOCK_STAMP) FORCE
	@$(PYTHON) flow/stamp.py $$@ $(B)/$(1)/$(call previous,$(1),$(2)).stamp $$($(1)_BLOCK_STAMP) \
	  $(call script,$(1),$(2)) $$($(2)_SCRIPTS) $$($(1)_$(2)_SCRIPTS) $$($(REVISION)_$(1)_INPUTS) $(FLOW_COMMON) flow/$(1)/settings.tcl \
	  constraints/$(1).func.sdc

$(call output,$(1),$(2)): $(B)/$(1)/$(2).stamp | $(call output,$(1),$(call previous,$(1),$(2))) $$($(1)_BLOCK_LEFS)
	@THREADS=$(THREADS_$(1)) DESIGN=$(1) BUILD=$(B)/$(1) INPUT=$(if $(filter floorplan,$(2)),,$(call output,$(1),$(call previous,$(1),$(2)))) \
	  BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$$($(1)_BLOCK_LIBS)" \
	  flow/run.sh $(1) $(2) $(OPENROAD) -exit -no_init -no_splash $(call script,$(1),$(2))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$($(level)_STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# GDS of a finished level, merged from the kit's cells and the macros' own GDS
define gds_rules
$(B)/$(1)/gds.stamp: $(B)/$(1)/finish.stamp $$($(1)_BLOCK_GDS) FORCE
	@$(PYTHON) flow/stamp.py $$@ $(B)/$(1)/finish.stamp flow/gds.py $$($(1)_BLOCK_GDS)

$(B)/$(1)/final.gds: $(B)/$(1)/gds.stamp | $(B)/$(1)/final.odb
	@flow/run.sh $(1) gds $(KLAYOUT_PYTHON) flow/gds.py $(1) $(B)/$(1) $$($(1)_BLOCK_GDS)
endef

$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# Views of the partition for the top: the LEF, then the timing views one corner a session.
# They come from the routed partition, or with VIEWS_FROM=placed from the placed one, as CI does.
VIEWS_FROM ?= final
views_stage := $(if $(filter placed,$(VIEWS_FROM)),report,finish)

$(B)/channel_group/views.stamp: $(B)/channel_group/$(views_stage).stamp FORCE
	@$(PYTHON) flow/stamp.py $@ $(B)/channel_group/$(views_stage).stamp flow/views.tcl flow/hold_view.tcl flow/hold_view.py $(FLOW_COMMON) \
	  constraints/channel_group.func.sdc

$(VIEWS)/channel_group.lef $(VIEWS)/channel_group_SS.lib &: $(B)/channel_group/views.stamp | $(B)/channel_group/$(VIEWS_FROM).odb
	@mkdir -p $(VIEWS)
	@for corner in SS TT FF; do \
	  THREADS=$(THREADS_channel_group) DESIGN=channel_group BUILD=$(B)/channel_group INPUT=$(B)/channel_group/$(VIEWS_FROM).odb CORNER=$$corner \
	    BLOCK_LEFS= BLOCK_LIBS= flow/run.sh channel_group views_$$corner \
	    $(OPENROAD) -exit -no_init -no_splash flow/views.tcl || exit 1; \
	done

# Hand-off views of the routed top, timed on the partition's views
TOP_VIEWS := $(B)/read_planner/views

$(B)/read_planner/views.stamp: $(B)/read_planner/finish.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ $(B)/read_planner/finish.stamp flow/views.tcl flow/hold_view.tcl flow/hold_view.py $(FLOW_COMMON) \
	  constraints/read_planner.func.sdc

$(TOP_VIEWS)/read_planner.lef $(TOP_VIEWS)/read_planner_SS.lib &: $(B)/read_planner/views.stamp | $(B)/read_planner/final.odb
	@mkdir -p $(TOP_VIEWS)
	@for corner in SS TT FF; do \
	  THREADS=$(THREADS_read_planner) DESIGN=read_planner BUILD=$(B)/read_planner INPUT=$(B)/read_planner/final.odb CORNER=$$corner \
	    BLOCK_LEFS="$(read_planner_BLOCK_LEFS)" BLOCK_LIBS="$(read_planner_BLOCK_LIBS)" flow/run.sh read_planner views_$$corner \
	    $(OPENROAD) -exit -no_init -no_splash flow/views.tcl || exit 1; \
	done

views: $(VIEWS)/channel_group.lef
top-views: $(TOP_VIEWS)/read_planner.lef
partition: $(B)/channel_group/final.gds views
top: $(B)/read_planner/final.gds top-views

# The CI flow: the partition through placement, then the checks that stop a landing
ci: $(B)/channel_group/placed.odb
	@for mode in func shift; do \
	  MODE=$$mode DESIGN=channel_group BUILD=$(B)/channel_group INPUT=$(B)/channel_group/placed.odb \
	    BLOCK_LEFS= BLOCK_LIBS= flow/run.sh channel_group check_$$mode \
	    $(OPENROAD) -exit -no_init -no_splash flow/check.tcl || { cat $(B)/channel_group/reports/check_$$mode.txt; exit 1; }; \
	  cat $(B)/channel_group/reports/check_$$mode.txt; \
	done
	$(PYTHON) scripts/check_floorplan.py channel_group $(B)/channel_group/placed.def
	@$(MAKE) --no-print-directory test-floorplan

# Early sign-off of constraints and taps, on the placed database or, with EARLY_INPUT=synth.v, the netlist
EARLY_INPUT ?= placed.odb
early-channel_group early-read_planner: early-%: $(B)/%/$(EARLY_INPUT)
	$(SIGNOFF) run signoff/$*.toml -D build=$(B) --early $(B)/$*/$(EARLY_INPUT) --out $(B)/flow_early/$*

# Floorplan and scan targets on the placed levels, and a bad case that the check must refuse
check-floorplan: check-floorplan-channel_group check-floorplan-read_planner

check-floorplan-channel_group check-floorplan-read_planner: check-floorplan-%: $(B)/%/placed.odb
	$(PYTHON) scripts/check_floorplan.py $* $(B)/$*/placed.def --revision $(REVISION) \
	  --partition-lef $(VIEWS)/channel_group.lef

test-floorplan:
	@for case in tests/cases/floorplan/*.def; do \
	  output=$$($(PYTHON) scripts/check_floorplan.py channel_group $$case) && \
	    { echo "$$output"; echo "$$case: the check passed a bad floorplan"; exit 1; }; \
	  grep '^# expect: ' $$case | sed 's/^# expect: //' | while read -r item; do \
	    echo "$$output" | grep -q "^FAIL $$item" || { echo "$$output"; echo "$$case: $$item was not refused"; exit 1; }; \
	  done || exit 1; \
	  echo "$$case: refused as expected"; \
	done

# Model checks, outside CI
model:
	$(MAKE) -C model

# Reference model tests
model-test:
	$(PYTHON) -m pytest model -q

# Testbench, coverage and mutants at each level
bench-channel_group bench-read_planner: bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(B)/signoff/bench_$*

# The test command of the README, run by CI. The benches of both revisions run side by side, and the
# top's early run takes views of the placed partition.
.PHONY: benches
benches:
	@$(MAKE) --no-print-directory -j4 bench-read_planner bench-channel_group final-bench-read_planner \
	  final-bench-channel_group

test: model-test benches ci test-scan-checks early-channel_group
	$(MAKE) --no-print-directory VIEWS_FROM=placed views
	$(MAKE) --no-print-directory early-read_planner EARLY_INPUT=synth.v

clean-flow:
	rm -rf $(B)/channel_group $(B)/read_planner $(B)/flow_early

# Checks and simulations of the finished levels
-include $(sort $(wildcard mk/*.mk))

# One revision: every level to GDS and the own checks that the fragments above add to SIGNOFF_CHECKS,
# then sign-off of the partition and of the top. Both sign-off runs are made, and the target fails if
# either fails. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_CHECKS ?=
SIGNOFF_FLAGS ?=
CONFIG_SUFFIX := $(if $(filter final,$(REVISION)),_final)
.PHONY: build-revision judge-revision signoff-revision
# Every own check runs although one fails (F6 stopped at flat timing), and the target then fails.
build-revision: partition top
	@$(MAKE) --no-print-directory -k -j1 $(SIGNOFF_CHECKS)

judge-revision:
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$${level}$(CONFIG_SUFFIX).toml -D build=$(B) $(SIGNOFF_FLAGS) --out $(B)/signoff/$$level || status=1; \
	done; \
	exit $$status

signoff-revision: build-revision
	@$(MAKE) --no-print-directory judge-revision

# Both revisions, built side by side and then judged side by side, and their hand-off views, which are
# collected from a level that is not signed off as well. The final revision's sign-off compares its
# layouts with the base's, so it waits for both builds.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 build-base final-build || status=1; \
	$(MAKE) --no-print-directory -k -j2 judge-base final-judge || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

.PHONY: build-base judge-base
build-base:
	@$(MAKE) --no-print-directory -j1 build-revision

judge-base:
	@$(MAKE) --no-print-directory -j1 judge-revision

FORCE:
