# Synthesized cells and flops of each unit

.PHONY: unit-sizes
UNIT_SIZES := $(B)/unit_sizes

# Synthesis of one level with its units kept as modules
define unit_size_rules
$(UNIT_SIZES)/$(1)/unit_stat.json: scripts/unit_sizes.tcl flow/kit.tcl $$($(1)_SOURCES) | $(B)/kit/unpacked
	@mkdir -p $(UNIT_SIZES)/$(1)
	@rm -f $$@
	@DESIGN=$(1) OUT=$(UNIT_SIZES)/$(1) SOURCES="$$($(1)_SOURCES)" BLACK_BOXES="$$($(1)_BLACK_BOXES)" \
	  PERIOD_PS=$(PERIOD_PS) flow/run.sh unit_sizes/$(1) synth $(YOSYS) -c scripts/unit_sizes.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call unit_size_rules,$(level))))

# One table for each level, next to the flow's flat synthesis of the same sources
unit-sizes: $(foreach level,$(LEVELS),$(UNIT_SIZES)/$(level)/unit_stat.json $(B)/$(level)/synth.v)
	@for level in $(LEVELS); do \
	  $(PYTHON) scripts/unit_sizes.py $$level $(UNIT_SIZES)/$$level/unit_stat.json $(B)/$$level/synth_stat.txt || exit 1; \
	done
