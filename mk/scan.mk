# Scan chains and gate-level simulations

.PHONY: scan-sim reset-sim test-scan-checks \
	scan-sim-channel_group scan-sim-read_planner reset-sim-channel_group reset-sim-read_planner

SIGNOFF_CHECKS += check-floorplan scan-sim reset-sim

# Chain stitching on the globally placed database, unless the main stage list has it already
ifeq ($(filter stitch,$(STAGES)),)
previous_stitch := global_place
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),stitch)))
endif

# Scan shift through every chain, on the final netlists
SCAN_NETLIST_channel_group ?= $(B)/channel_group/final.v
SCAN_NETLIST_read_planner ?= $(B)/read_planner/final.v
SCAN_CHAINS_channel_group ?= $(B)/channel_group/reports/scan_chains.txt
SCAN_CHAINS_read_planner ?= $(B)/read_planner/reports/scan_chains.txt

scan-sim: scan-sim-channel_group scan-sim-read_planner

scan-sim-channel_group:
	$(PYTHON) scripts/scan_shift.py channel_group --netlist $(SCAN_NETLIST_channel_group) \
	  --chains $(SCAN_CHAINS_channel_group) --work $(B)/scan/shift_channel_group

# The top's chains pass through the partition's netlist
scan-sim-read_planner:
	$(PYTHON) scripts/scan_shift.py read_planner --netlist $(SCAN_NETLIST_read_planner) \
	  --chains $(SCAN_CHAINS_read_planner) --partition-netlist $(SCAN_NETLIST_channel_group) \
	  --partition-chains $(SCAN_CHAINS_channel_group) --work $(B)/scan/shift_read_planner

# Four-state reset on the final netlists that are handed off. The generic netlists, written from the
# RTL before flop mapping and ABC, can stand in with RESET_NETLIST_<level>=$(B)/resetsim/<level>/generic.v.
RESET_WORK := $(B)/resetsim

define generic_rules
$(RESET_WORK)/$(1)/generic.v: scripts/generic_netlist.tcl flow/kit.tcl $$($(1)_SOURCES) | $(B)/kit/unpacked
	@mkdir -p $(RESET_WORK)/$(1)
	@DESIGN=$(1) OUT=$(RESET_WORK)/$(1) SOURCES="$$($(1)_SOURCES)" BLACK_BOXES="$$($(1)_BLACK_BOXES)" \
	  flow/run.sh resetsim/$(1) generic $(YOSYS) -c scripts/generic_netlist.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call generic_rules,$(level))))

RESET_NETLIST_channel_group ?= $(B)/channel_group/final.v
RESET_NETLIST_read_planner ?= $(B)/read_planner/final.v

reset-sim: reset-sim-channel_group reset-sim-read_planner

reset-sim-channel_group: $(RESET_NETLIST_channel_group)
	$(PYTHON) scripts/reset_sim.py channel_group --netlist $(RESET_NETLIST_channel_group) \
	  --work $(RESET_WORK)/reset_channel_group

# The top's netlist keeps the partition as a black box, so the partition's netlist goes in beside it
reset-sim-read_planner: $(RESET_NETLIST_read_planner) $(RESET_NETLIST_channel_group)
	$(PYTHON) scripts/reset_sim.py read_planner --netlist $(RESET_NETLIST_read_planner) \
	  --partition-netlist $(RESET_NETLIST_channel_group) --work $(RESET_WORK)/reset_read_planner

# Run a check on a bad case, which it must refuse with every item that the case expects
define refuse_scan_case
	@output=$$($(2) 2>&1) && { echo "$$output"; echo "$(1): the check passed a bad case"; exit 1; }; \
	grep -E '^(#|//) expect: ' $(1) | sed -E 's/^(#|\/\/) expect: //' | while read -r item; do \
	  echo "$$output" | grep -qF "FAIL $$item" || { echo "$$output"; echo "$(1): $$item was not refused"; exit 1; }; \
	done || exit 1; \
	echo "$(1): refused as expected"
endef

SCAN_CASES := tests/cases/scan

test-scan-checks:
	$(call refuse_scan_case,$(SCAN_CASES)/chain_broken.def,$(PYTHON) scripts/check_floorplan.py channel_group \
	  $(SCAN_CASES)/chain_broken.def --chains $(SCAN_CASES)/chain_broken.chains)
	$(call refuse_scan_case,$(SCAN_CASES)/chain_unbalanced.def,$(PYTHON) scripts/check_floorplan.py channel_group \
	  $(SCAN_CASES)/chain_unbalanced.def --chains $(SCAN_CASES)/chain_unbalanced.chains)
	$(call refuse_scan_case,$(SCAN_CASES)/shift_broken.v,$(PYTHON) scripts/scan_shift.py scan_case \
	  --netlist $(SCAN_CASES)/shift_broken.v --chains $(SCAN_CASES)/shift_broken.chains --work $(B)/scan/cases/shift)
	$(call refuse_scan_case,$(SCAN_CASES)/reset_unknown.v,$(PYTHON) scripts/reset_sim.py reset_case \
	  --netlist $(SCAN_CASES)/reset_unknown.v --work $(RESET_WORK)/cases/reset)
