# Hand-off views of each revision and level, with a manifest

.PHONY: handoff handoff-base handoff-final

HANDOFF := $(B)/handoff
HANDOFF_CORNERS := SS TT FF

# Collect one level's views from a build folder: $(1) revision, $(2) level, $(3) build folder
define handoff_level
	@set -e; \
	folder=$(HANDOFF)/$(1)/$(2); \
	rm -rf $$folder; mkdir -p $$folder/liberty $$folder/spef $$folder/sdc $$folder/record; \
	views=$(3)/$(2)/views; \
	cp $(3)/$(2)/final.gds $$folder/$(2).gds; \
	cp $(3)/$(2)/final.v $$folder/$(2).v; \
	cp $$views/$(2).lef $$folder/$(2).lef; \
	for corner in $(HANDOFF_CORNERS); do \
	  cp $$views/$(2)_$$corner.lib $$folder/liberty/$(2)_$$corner.lib; \
	  cp $(3)/signoff/$(2)/parasitics/$$corner.spef $$folder/spef/$(2)_$$corner.spef; \
	done; \
	cp constraints/$(2).func.sdc constraints/$(2).shift.sdc $$folder/sdc/; \
	cp $(3)/signoff/$(2)/report.json $$folder/record/signoff_report.json; \
	if [ -d $(3)/checks ]; then cp -r $(3)/checks $$folder/record/own_checks; fi; \
	grep -E "^$(2)$(if $(filter final,$(1)),_final)," runs/signoff.csv > $$folder/record/signoff_figures.csv; \
	echo "$(1) $(2): $$(find $$folder -type f | wc -l) files in $$folder"
endef

# The partition's LEF and Liberty views are its abstracts at the top, so they sit beside the top's too
define handoff_abstracts
	@mkdir -p $(HANDOFF)/$(1)/read_planner/abstracts
	@cp $(2)/channel_group/views/channel_group.lef $(2)/channel_group/views/channel_group_*.lib \
	  $(HANDOFF)/$(1)/read_planner/abstracts/
endef

# Name, size and SHA-256 of every file of a revision
define handoff_manifest
	@cd $(HANDOFF)/$(1) && find . -type f ! -name manifest.txt | sort | while read -r file; do \
	  printf '%s %s %s\n' "$${file#./}" "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d' ' -f1)"; \
	done > manifest.txt
	@echo "$(1): manifest of $$(wc -l < $(HANDOFF)/$(1)/manifest.txt) files in $(HANDOFF)/$(1)/manifest.txt"
endef

handoff: handoff-base handoff-final

handoff-base:
	$(call handoff_level,base,channel_group,$(B))
	$(call handoff_level,base,read_planner,$(B))
	$(call handoff_abstracts,base,$(B))
	$(call handoff_manifest,base)

handoff-final:
	$(call handoff_level,final,channel_group,$(B)/final)
	$(call handoff_level,final,read_planner,$(B)/final)
	$(call handoff_abstracts,final,$(B)/final)
	$(call handoff_manifest,final)
