# PICTURES AND RUN RECORD EXCERPTS
.PHONY: floorplan-picture closing-excerpts

# FLOORPLAN PICTURE
$(BACKEND)/floorplan_boxes.txt: $(BACKEND)/final.odb scripts/layout_picture.tcl
	DB=$< BOXES=$@ $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(BACKEND)/floorplan_boxes.log 2>&1 \
	  || { tail -20 $(BACKEND)/floorplan_boxes.log; exit 1; }

$(BACKEND)/floorplan.png: $(BACKEND)/floorplan_boxes.txt scripts/layout_picture.py
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd boxes=$< -rd png=$@

floorplan-picture: $(BACKEND)/floorplan.png

# CLOSING EXCERPTS
# Each corner is timed in its own session with only its own Liberty.
$(BACKEND)/excerpts_%.txt: $(BACKEND)/final.odb $(BACKEND)/final.spef scripts/closing_excerpts.tcl $(CONSTRAINTS) $(SETTINGS)
	EXCERPT_ODB=$(BACKEND)/final.odb EXCERPT_SPEF=$(BACKEND)/final.spef EXCERPT_CORNER=$* EXCERPT_OUT=$@ \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -exit scripts/closing_excerpts.tcl > $(BACKEND)/excerpts_$*.log 2>&1 \
	  || { tail -20 $(BACKEND)/excerpts_$*.log; exit 1; }

closing-excerpts: $(BACKEND)/excerpts_ss.txt $(BACKEND)/excerpts_ff.txt
