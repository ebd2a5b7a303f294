# Final revision: the base sources with the patches in eco/, built in the base revision's outline

.PHONY: final-sources final-partition final-top final-bench-channel_group final-bench-read_planner \
	final-bench-ci-channel_group final-bench-ci-read_planner \
	final-build final-judge final-signoff

FINAL := $(B)/final
FINAL_SOURCE := $(FINAL)/src
FINAL_PATCHES := $(sort $(wildcard eco/*.patch))
FINAL_MAKE = $(MAKE) --no-print-directory B=$(FINAL) SOURCE_ROOT=$(FINAL_SOURCE) REVISION=final

# Stages that read the base layout's outline, pins and macros
final_channel_group_INPUTS := signoff/reference/channel_group.positions
final_read_planner_INPUTS := signoff/reference/read_planner.positions

# Copy the base sources and apply the patches, rewriting the copy only when its content changes
$(FINAL_SOURCE)/sources.stamp: FORCE
	@mkdir -p $(FINAL_SOURCE)
	@$(PYTHON) flow/stamp.py $@ $(FINAL_PATCHES) $(sort $(wildcard rtl/*/*.sv tb/*.sv)) design.json designs/channel_group.json

$(FINAL_SOURCE)/design.json: $(FINAL_SOURCE)/sources.stamp
	@rm -rf $(FINAL_SOURCE)/patched && mkdir -p $(FINAL_SOURCE)/patched/designs
	@cp -r rtl tb design.json $(FINAL_SOURCE)/patched/
	@cp designs/channel_group.json $(FINAL_SOURCE)/patched/designs/
	@for patch in $(FINAL_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -s -p1 -d $(FINAL_SOURCE)/patched < $$patch || exit 1; \
	done
	@find $(FINAL_SOURCE)/patched -name '*.orig' -delete
	@rsync -rc --delete $(FINAL_SOURCE)/patched/rtl/ $(FINAL_SOURCE)/rtl/
	@rsync -rc --delete $(FINAL_SOURCE)/patched/tb/ $(FINAL_SOURCE)/tb/
	@mkdir -p $(FINAL_SOURCE)/designs
	@for json in design.json designs/channel_group.json; do \
	  sed -e 's#"rtl/#"$(FINAL_SOURCE)/rtl/#' -e 's#"tb/#"$(FINAL_SOURCE)/tb/#' \
	    $(FINAL_SOURCE)/patched/$$json > $(FINAL_SOURCE)/$$json; \
	done

final-sources: $(FINAL_SOURCE)/design.json

# Both levels of the final revision, the top on the final partition's views
final-partition: final-sources
	@$(FINAL_MAKE) partition

final-top: final-partition
	@$(FINAL_MAKE) top

# Testbench, coverage and mutants of the final revision, and the same without mutants for a quick look
final-bench-channel_group final-bench-read_planner: final-bench-%: final-sources
	$(SIGNOFF) run signoff/$*_final.toml -D build=$(FINAL) --only lock,design,bench,coverage,mutants \
	  --out $(FINAL)/signoff/bench_$*

final-bench-ci-channel_group final-bench-ci-read_planner: final-bench-ci-%: final-sources
	$(SIGNOFF) run signoff/$*_final.toml -D build=$(FINAL) --only lock,design,bench,coverage \
	  --out $(FINAL)/signoff/bench_ci_$*

# The final revision to GDS with its own checks, and its sign-off runs
final-build: final-sources
	@$(FINAL_MAKE) -j1 build-revision

final-judge: final-sources
	@$(FINAL_MAKE) -j1 judge-revision

final-signoff: final-build
	@$(FINAL_MAKE) -j1 judge-revision

