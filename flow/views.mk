# Hand-off views of the finished block

VIEWS_DIR := $(LAYOUT_BUILD)/views
VIEW_CORNERS := SS FF
VIEW_MODES := func shift
VIEW_SDC := $(VIEWS_DIR)/func_no_driver.sdc
VIEW_FILES := ime.gds ime.lef ime.v ime_pg.v $(foreach corner,$(VIEW_CORNERS),ime_$(corner).lib ime_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),ime_$(mode).sdc)
VIEW_CHECKS_DIR := $(VIEWS_DIR)/checks

# Liberty of each corner for the timer
# The kit has two fast views of the RVT simple cells, and the first is the one that matches the rest.
VIEW_LIBS_SS = $(CELL_LIBS) $(MACRO_LIBS)
VIEW_LIBS_FF = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(sort $(wildcard $(LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))))) $(MACRO_LIBS)

.PHONY: views views-write views-check views-negative

views: views-write views-check
	@echo "views: every view written and read back in $(VIEWS_DIR)"

views-write: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	@cd $(VIEWS_DIR) && ls -l $(VIEW_FILES)

# Constraints for the timing models
# The driving cell names the slow library and would count into every arc of a model.
$(VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq $$(grep -c set_driving_cell $<) \
	  && grep -q set_driving_cell $< || { echo "views: FAIL, no driving cell was taken out of $<"; exit 1; }

# One session for each corner
# The slow session also writes the netlist with supply pins and the LEF abstract.
.PRECIOUS: $(VIEWS_DIR)/corner_%.sha256

$(VIEWS_DIR)/corner_%.sha256: $(FINAL_DEF) FORCE
	$(call record_inputs,$@,flow/views.tcl flow/settings.tcl $(VIEW_SDC) $(FINAL_DB))

$(VIEWS_DIR)/ime_%.lib: $(VIEWS_DIR)/corner_%.sha256 $(VIEW_SDC)
	@echo "views: corner $*"
	FLOW_INPUT=$(FINAL_DB) FLOW_CORNER=$* FLOW_VIEWS=$(VIEWS_DIR) FLOW_VIEW_SDC=$(VIEW_SDC) \
	  $(call run_layout,flow/views.tcl,$(VIEWS_DIR)/views_$*.log)

$(VIEWS_DIR)/ime_%.spef: $(VIEWS_DIR)/ime_%.lib ;
$(VIEWS_DIR)/ime.lef $(VIEWS_DIR)/ime_pg.v: $(VIEWS_DIR)/ime_SS.lib ;

# Constraints of each mode, resolved on the slow corner's parasitics
$(VIEWS_DIR)/ime_%.sdc: constraints/%.sdc $(VIEWS_DIR)/ime_SS.lib flow/views.tcl
	@echo "views: constraints of mode $*"
	FLOW_INPUT=$(FINAL_DB) FLOW_CORNER=SS FLOW_VIEWS=$(VIEWS_DIR) FLOW_MODE=$* FLOW_MODE_SDC=$< \
	  $(call run_layout,flow/views.tcl,$(VIEWS_DIR)/views_$*.log)

# Netlist with scan and GDS, as the final stage wrote them
$(VIEWS_DIR)/ime.v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/ime.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Picture of the finished layout for the README
.PHONY: layout-picture

layout-picture: $(FINAL_GDS)
	FLOW_GDS=$(FINAL_GDS) FLOW_PICTURE=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r flow/layout_picture.py
