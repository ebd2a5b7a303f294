# Pictures of the routed top, its cells by unit and its clock tree

.PHONY: pictures
PICTURE_LAYOUT ?= $(B)/read_planner/final.odb
PICTURE_WORK ?= $(B)/pictures
PICTURES ?= doc/images
PICTURE_NAMES := read_planner_units read_planner_clock

# Dump the boxes and nets once and draw both pictures from the dump. They are copied out together
# and only when both are drawn, so a failed run leaves the pictures in PICTURES as they were.
pictures:
	@mkdir -p $(PICTURE_WORK)
	@rm -f $(PICTURE_WORK)/read_planner_boxes.txt $(PICTURE_NAMES:%=$(PICTURE_WORK)/%.png)
	@LAYOUT=$(PICTURE_LAYOUT) PARTITION_LEF=$(VIEWS)/channel_group.lef OUTPUT=$(PICTURE_WORK)/read_planner_boxes.txt \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/picture_boxes.tcl > $(PICTURE_WORK)/boxes.log 2>&1; \
	  status=$$?; grep '^picture' $(PICTURE_WORK)/boxes.log; \
	  [ $$status -eq 0 ] && [ -f $(PICTURE_WORK)/read_planner_boxes.txt ] || { tail -n 5 $(PICTURE_WORK)/boxes.log; exit 1; }
	@$(KLAYOUT_PYTHON) scripts/unit_picture.py $(PICTURE_WORK)/read_planner_boxes.txt $(PICTURE_WORK)/read_planner_units.png \
	  $(addprefix --rtl ,$(read_planner_SOURCES))
	@$(KLAYOUT_PYTHON) scripts/clock_picture.py $(PICTURE_WORK)/read_planner_boxes.txt $(PICTURE_WORK)/read_planner_clock.png
	@mkdir -p $(PICTURES)
	@cp $(PICTURE_NAMES:%=$(PICTURE_WORK)/%.png) $(PICTURES)/
