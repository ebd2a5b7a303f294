# Flat timing, clock, cell, area and position checks of the finished levels

.PHONY: flat-timing clock-insertion slvt-share utilization positions save-positions port-buffers test-checks
SIGNOFF_CHECKS += flat-timing
SIGNOFF_CHECKS += clock-insertion
SIGNOFF_CHECKS += slvt-share
SIGNOFF_CHECKS += utilization
SIGNOFF_CHECKS += positions
SIGNOFF_CHECKS += port-buffers

STA ?= sta
CHECKS := $(B)/checks

# Inputs, the final views of both levels unless named on the command line. A SPEF path may hold {corner},
# which is replaced by SS or FF. The flow's one extraction serves both corners.
CHECKS_TOP_NETLIST ?= $(B)/read_planner/final.v
CHECKS_PARTITION_NETLIST ?= $(B)/channel_group/final.v
CHECKS_TOP_SPEF ?= $(B)/read_planner/final.spef
CHECKS_PARTITION_SPEF ?= $(B)/channel_group/final.spef
CHECKS_TOP_LAYOUT ?= $(B)/read_planner/final.odb
CHECKS_PARTITION_LAYOUT ?= $(B)/channel_group/final.odb
CHECKS_PARTITION_LEF ?= $(VIEWS)/channel_group.lef
CHECKS_CLOCKS ?= propagated
CHECKS_REVISION ?= $(REVISION)
CHECKS_CORNERS ?= SS FF
CHECKS_MODES ?= func shift

CHECKS_FLAT_INPUTS = TOP_NETLIST='$(CHECKS_TOP_NETLIST)' PARTITION_NETLIST='$(CHECKS_PARTITION_NETLIST)' \
  TOP_SPEF='$(CHECKS_TOP_SPEF)' PARTITION_SPEF='$(CHECKS_PARTITION_SPEF)'
CHECKS_STA = $(STA) -threads 1 -no_init -no_splash -exit
CHECKS_OPENROAD = $(OPENROAD) -threads 1 -no_init -no_splash -exit
CHECKS_LAYOUTS = channel_group:$(CHECKS_PARTITION_LAYOUT) read_planner:$(CHECKS_TOP_LAYOUT)

# Flat setup and hold, one corner and mode a session
flat-timing: | $(B)/kit/unpacked
	@mkdir -p $(CHECKS)/flat_timing
	@failed=0; \
	for corner in $(CHECKS_CORNERS); do \
	  for mode in $(CHECKS_MODES); do \
	    CORNER=$$corner MODE=$$mode CLOCKS=$(CHECKS_CLOCKS) SDC=constraints/read_planner.$$mode.sdc \
	      REPORTS=$(CHECKS)/flat_timing $(CHECKS_FLAT_INPUTS) $(CHECKS_STA) scripts/flat_timing.tcl 2>&1 \
	      | tee $(CHECKS)/flat_timing/$${corner}_$$mode.log; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	  done; \
	done; \
	exit $$failed

# Insertion delay at every register and skew between port registers, flat in functional mode
clock-insertion: | $(B)/kit/unpacked
	@mkdir -p $(CHECKS)/clock_insertion
	@failed=0; \
	for corner in $(CHECKS_CORNERS); do \
	  CORNER=$$corner MODE=func CLOCKS=$(CHECKS_CLOCKS) SDC=constraints/read_planner.func.sdc \
	    REPORTS=$(CHECKS)/clock_insertion $(CHECKS_FLAT_INPUTS) $(CHECKS_STA) scripts/clock_insertion.tcl 2>&1 \
	    | tee $(CHECKS)/clock_insertion/$$corner.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# SLVT share and utilization of each level's layout
slvt-share utilization:
	@mkdir -p $(CHECKS)/$@
	@failed=0; \
	for entry in $(CHECKS_LAYOUTS); do \
	  LAYOUT=$${entry#*:} PARTITION_LEF= REVISION=$(CHECKS_REVISION) $(CHECKS_OPENROAD) scripts/$(subst -,_,$@).tcl 2>&1 \
	    | tee $(CHECKS)/$@/$${entry%%:*}.log | grep -v '^\[INFO'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# A buffer or an inverter first behind every top port, read flat through the partitions. Sign-off's own
# port check reads the partition as its timing view alone.
port-buffers: | $(B)/kit/unpacked
	@mkdir -p $(CHECKS)/port_buffers
	@TOP_NETLIST=$(CHECKS_TOP_NETLIST) PARTITION_NETLIST=$(CHECKS_PARTITION_NETLIST) $(CHECKS_STA) \
	  scripts/port_buffers.tcl 2>&1 | tee $(CHECKS)/port_buffers/read_planner.log; exit $${PIPESTATUS[0]}

# Pins and macros of both levels against the reference of the base revision
positions:
	@mkdir -p $(CHECKS)/positions
	@failed=0; \
	for entry in $(CHECKS_LAYOUTS); do \
	  level=$${entry%%:*}; \
	  LAYOUT=$${entry#*:} PARTITION_LEF= OUTPUT=$(CHECKS)/positions/$$level.positions \
	    $(CHECKS_OPENROAD) scripts/positions.tcl > $(CHECKS)/positions/$$level.log 2>&1 \
	    || { tail -n 5 $(CHECKS)/positions/$$level.log; failed=1; continue; }; \
	  $(PYTHON) scripts/compare_positions.py signoff/reference/$$level.positions $(CHECKS)/positions/$$level.positions \
	    || failed=1; \
	done; \
	exit $$failed

# Write the reference from the base revision's layouts
save-positions:
	@for entry in $(CHECKS_LAYOUTS); do \
	  LAYOUT=$${entry#*:} PARTITION_LEF= SOURCE=$${entry#*:} OUTPUT=signoff/reference/$${entry%%:*}.positions \
	    $(CHECKS_OPENROAD) scripts/positions.tcl 2>&1 | grep -v '^\[INFO'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	done

# Run a check on a bad case, which it must refuse with every failure that the case expects
define refuse_check_case
	@echo "Bad case $(1)"; \
	output=$$( { $(2); } 2>&1); status=$$?; \
	echo "$$output" | grep -E '^(PASS|FAIL|INFO) '; \
	[ $$status -ne 0 ] || { echo "$(1): the check passed a bad case"; exit 1; }; \
	grep '^# expect: ' $(1) | sed 's/^# expect: //' | while read -r item; do \
	  echo "$$output" | grep -qF "FAIL $$item" || { echo "$$output" | tail -n 20; echo "$(1): $$item was not refused"; exit 1; }; \
	done || exit 1; \
	echo "$(1): refused as expected"
endef

CHECK_CASES := tests/cases/checks

# Each check on its bad cases. The flat cases read the same netlists and parasitics as the checks.
test-checks: | $(B)/kit/unpacked
	@mkdir -p $(CHECKS)/cases
	$(call refuse_check_case,$(CHECK_CASES)/flat_timing_tight.sdc,CORNER=SS MODE=func CLOCKS=$(CHECKS_CLOCKS) \
	  SDC="constraints/read_planner.func.sdc $(CHECK_CASES)/flat_timing_tight.sdc" REPORTS=$(CHECKS)/cases \
	  $(CHECKS_FLAT_INPUTS) $(CHECKS_STA) scripts/flat_timing.tcl)
	$(call refuse_check_case,$(CHECK_CASES)/swapped_parasitics.txt,CORNER=SS MODE=func CLOCKS=$(CHECKS_CLOCKS) \
	  SDC=constraints/read_planner.func.sdc REPORTS=$(CHECKS)/cases $(CHECKS_FLAT_INPUTS) \
	  PARTITION_SPEF='$(CHECKS_TOP_SPEF)' $(CHECKS_STA) scripts/flat_timing.tcl)
	$(call refuse_check_case,$(CHECK_CASES)/clock_late.sdc,CORNER=SS MODE=func CLOCKS=propagated \
	  SDC="constraints/read_planner.func.sdc $(CHECK_CASES)/clock_late.sdc" REPORTS=$(CHECKS)/cases \
	  $(CHECKS_FLAT_INPUTS) $(CHECKS_STA) scripts/clock_insertion.tcl)
	$(call refuse_check_case,$(CHECK_CASES)/slvt_heavy.def,LAYOUT=$(CHECK_CASES)/slvt_heavy.def PARTITION_LEF= \
	  $(CHECKS_OPENROAD) scripts/slvt_share.tcl)
	$(call refuse_check_case,$(CHECK_CASES)/utilization_crowded.def,LAYOUT=$(CHECK_CASES)/utilization_crowded.def \
	  PARTITION_LEF= REVISION=final $(CHECKS_OPENROAD) scripts/utilization.tcl)
	$(call refuse_check_case,$(CHECK_CASES)/channels_wide.def,LAYOUT=$(CHECK_CASES)/channels_wide.def \
	  PARTITION_LEF=$(CHECKS_PARTITION_LEF) REVISION=base $(CHECKS_OPENROAD) scripts/utilization.tcl)
	$(call refuse_check_case,$(CHECK_CASES)/ports_unbuffered.txt,TOP_NETLIST=$(B)/read_planner/synth.v \
	  PARTITION_NETLIST=$(B)/channel_group/synth.v $(CHECKS_STA) scripts/port_buffers.tcl)
	$(call refuse_check_case,$(CHECK_CASES)/positions_moved.def,LAYOUT=$(CHECK_CASES)/positions_moved.def \
	  PARTITION_LEF= OUTPUT=$(CHECKS)/cases/positions_moved.positions $(CHECKS_OPENROAD) scripts/positions.tcl \
	  && $(PYTHON) scripts/compare_positions.py signoff/reference/channel_group.positions \
	  $(CHECKS)/cases/positions_moved.positions)
