# Hand-off views of the finished block

VIEWS_DIR := $(LAYOUT_BUILD)/views
VIEW_SDC := $(VIEWS_DIR)/func_view.sdc
VIEW_CORNERS := SS FF

.PHONY: views

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ime_$(corner).lib) $(FINAL_GDS)
	cp $(FINAL_GDS) $(VIEWS_DIR)/ime.gds
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/
	@echo "views: $$(cd $(VIEWS_DIR) && ls ime.gds ime.lef ime_*.lib ime.v ime.spef func.sdc shift.sdc | tr '\n' ' ')"

# Constraints for the timing views
# The driving cell names the slow library and would count into every arc, so it is left out.
$(VIEW_SDC): constraints/func.sdc
	@mkdir -p $(VIEWS_DIR)
	grep -v set_driving_cell $< > $@

# One session for each corner
$(VIEWS_DIR)/ime_%.lib: $(FINAL_DEF) $(VIEW_SDC) flow/views.tcl flow/settings.tcl
	@echo "views: corner $*"
	FLOW_INPUT=$(FINAL_DB) FLOW_CORNER=$* FLOW_VIEWS=$(VIEWS_DIR) FLOW_VIEW_SDC=$(VIEW_SDC) \
	  $(call run_layout,flow/views.tcl,$(VIEWS_DIR)/views_$*.log)

# Picture of the finished layout for the README
.PHONY: layout-picture

layout-picture: $(FINAL_GDS)
	FLOW_GDS=$(FINAL_GDS) FLOW_PICTURE=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r flow/layout_picture.py
