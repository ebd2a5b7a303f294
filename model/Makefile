# Murphi models and the reference model tests

BUILD ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 2
TIME_LIMIT ?= 300
CHECK := THREADS=$(THREADS) TIME_LIMIT=$(TIME_LIMIT) sh $(CURDIR)/check_model.sh

# One thread gives the same shortest trace on every run
CHECK_TRACE := THREADS=1 TIME_LIMIT=$(TIME_LIMIT) sh $(CURDIR)/check_model.sh

.PHONY: all tools murphi messages release_pipeline earlier_rules \
        wake_on_return late_stale whole_word no_hold combine_overflow \
        combine_leaving combine_status wait_bound pytest clean

all: murphi

murphi: messages release_pipeline earlier_rules

messages:
	$(CHECK) messages.m $(BUILD) stuck

release_pipeline:
	$(CHECK) release_pipeline.m $(BUILD) stuttering

# Each earlier rule is set by its constant and must fail with its own error
earlier_rules: wake_on_return late_stale whole_word no_hold combine_overflow \
               combine_leaving combine_status wait_bound

# Rewrite one constant of a model into the build folder, and fail if the
# constant is not found
define variant
	mkdir -p $(BUILD)
	sed 's/^  $(2): $(3);/  $(2): $(4);/' $(1).m > $(BUILD)/$(5).m
	grep -q '^  $(2): $(4);' $(BUILD)/$(5).m
endef

wake_on_return:
	$(call variant,messages,WAKE_ON_CREDIT_LEVEL,true,false,messages_wake_on_return)
	$(CHECK_TRACE) $(BUILD)/messages_wake_on_return.m $(BUILD) stuck "deadlock"

late_stale:
	$(call variant,messages,STALE_BEFORE_READY,true,false,messages_late_stale)
	$(CHECK_TRACE) $(BUILD)/messages_late_stale.m $(BUILD) stuck \
	  "stale completion taken for the new read of its die"

whole_word:
	$(call variant,release_pipeline,FORWARD_WHOLE_WORD,false,true,release_pipeline_whole_word)
	$(CHECK_TRACE) $(BUILD)/release_pipeline_whole_word.m $(BUILD) stuttering \
	  "count taken from a lane that was never written"

no_hold:
	$(call variant,release_pipeline,HOLD_READ_ON_WRITE,true,false,release_pipeline_no_hold)
	$(CHECK_TRACE) $(BUILD)/release_pipeline_no_hold.m $(BUILD) stuttering \
	  "count taken from a read presented in the cycle of a write to its word"

combine_overflow:
	$(call variant,release_pipeline,COMBINE_WITHIN_FIELD,true,false,release_pipeline_combine_overflow)
	$(CHECK_TRACE) $(BUILD)/release_pipeline_combine_overflow.m $(BUILD) stuttering \
	  "the count lane holds the slots counted so far"

combine_leaving:
	$(call variant,release_pipeline,COMBINE_INTO_LEAVING,false,true,release_pipeline_combine_leaving)
	$(CHECK_TRACE) $(BUILD)/release_pipeline_combine_leaving.m $(BUILD) stuttering \
	  "every slot sent is queued, in the pipeline or counted"

combine_status:
	$(call variant,release_pipeline,COMBINE_KEEPS_WORST,true,false,release_pipeline_combine_status)
	$(CHECK_TRACE) $(BUILD)/release_pipeline_combine_status.m $(BUILD) stuttering \
	  "release with wrong status"

# One cycle below the longest wait must show that wait
wait_bound:
	$(call variant,release_pipeline,WAIT_LIMIT,7,6,release_pipeline_wait_bound)
	$(CHECK_TRACE) $(BUILD)/release_pipeline_wait_bound.m $(BUILD) stuttering \
	  "a done oldest tag waits too long for its release"

# Install the model checker and the test runner
tools:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	python3 -m pytest --version > /dev/null 2>&1 || python3 -m pip install pytest

pytest:
	cd $(CURDIR)/.. && python3 -m pytest model -q

clean:
	rm -rf $(BUILD)
