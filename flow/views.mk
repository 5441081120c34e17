# Hand-off views of the finished block

VIEWS_DIR := $(LAYOUT_BUILD)/views
VIEW_CORNERS := SS FF
VIEW_MODES := func shift
VIEW_SDC := $(VIEWS_DIR)/func_no_driver.sdc
VIEW_FILES := ime.gds ime.lef ime_outline.def ime.v ime_pg.v \
	$(foreach corner,$(VIEW_CORNERS),ime_$(corner).lib ime_shift_$(corner).lib ime_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),ime_$(mode).sdc)
VIEW_CHECKS_DIR := $(VIEWS_DIR)/checks
CORE_PERIOD_PS = $(shell awk '/^create_clock -name clk / { print $$5 }' $(FUNC_SDC))

# Liberty of each corner for the timer
# The kit has two fast views of the RVT simple cells, and the first is the one that matches the rest.
VIEW_LIBS_SS = $(CELL_LIBS) $(MACRO_LIBS)
VIEW_LIBS_FF = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(sort $(wildcard $(LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))))) $(MACRO_LIBS)

.PHONY: views views-write views-abstract views-check views-arcs views-negative

views: views-write views-check views-arcs views-reset-arcs views-reset-assertion views-route views-route-covered
	@echo "views: every view written and read back in $(VIEWS_DIR)"

# Largest setup and hold check of each bus in the timing models
views-arcs: views-write
	$(PYTHON) scripts/liberty_arcs.py $(foreach corner,$(VIEW_CORNERS),func:$(corner)=$(VIEWS_DIR)/ime_$(corner).lib) \
	  $(foreach corner,$(VIEW_CORNERS),shift:$(corner)=$(VIEWS_DIR)/ime_shift_$(corner).lib)

views-write: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	@cd $(VIEWS_DIR) && ls -l $(VIEW_FILES)

# Constraints for the timing models
# Each mode's constraints without their driving cell, behind the models' own settings. A driving
# cell names the slow library and would count into every arc of a model.
VIEW_SHIFT_SDC := $(VIEWS_DIR)/shift_no_driver.sdc

$(VIEW_SDC): $(FUNC_SDC) flow/views_model.sdc
$(VIEW_SHIFT_SDC): $(SHIFT_SDC) flow/views_model.sdc

$(VIEW_SDC) $(VIEW_SHIFT_SDC):
	@mkdir -p $(@D)
	{ cat flow/views_model.sdc; grep -v set_driving_cell $<; } > $@
	@test $$(( $$(wc -l < $<) + $$(wc -l < flow/views_model.sdc) - $$(wc -l < $@) )) -eq $$(grep -c set_driving_cell $<) \
	  && grep -q set_driving_cell $< || { echo "views: FAIL, no driving cell was taken out of $<"; exit 1; }

# One session for each corner
# The slow session also writes the netlist with supply pins.
.PRECIOUS: $(VIEWS_DIR)/corner_%.sha256

$(VIEWS_DIR)/corner_%.sha256: $(FINAL_DEF) $(VIEWS_DIR)/ime_%.spef FORCE
	$(call record_inputs,$@,flow/views.tcl $(SETTINGS) $(VIEW_SDC) $(FINAL_DB) $(VIEWS_DIR)/ime_$*.spef)

$(VIEWS_DIR)/ime_%.lib: $(VIEWS_DIR)/corner_%.sha256 $(VIEW_SDC)
	@echo "views: corner $*"
	FLOW_INPUT=$(FINAL_DB) FLOW_CORNER=$* FLOW_VIEWS=$(VIEWS_DIR) FLOW_VIEW_SDC=$(VIEW_SDC) \
	  $(call run_layout,flow/views.tcl,$(VIEWS_DIR)/views_$*.log)

$(VIEWS_DIR)/arrivals_%.tsv: $(VIEWS_DIR)/ime_%.lib ;

# One session for each corner's shift-mode model
.PRECIOUS: $(VIEWS_DIR)/shift_%.sha256

$(VIEWS_DIR)/shift_%.sha256: $(FINAL_DEF) $(VIEWS_DIR)/ime_%.spef FORCE
	$(call record_inputs,$@,flow/views.tcl $(SETTINGS) $(VIEW_SHIFT_SDC) $(FINAL_DB) $(VIEWS_DIR)/ime_$*.spef)

$(VIEWS_DIR)/ime_shift_%.lib: $(VIEWS_DIR)/shift_%.sha256 $(VIEW_SHIFT_SDC)
	@echo "views: shift-mode model at $*"
	FLOW_INPUT=$(FINAL_DB) FLOW_CORNER=$* FLOW_VIEWS=$(VIEWS_DIR) FLOW_VIEW_SDC=$(VIEW_SHIFT_SDC) FLOW_MODEL_MODE=shift \
	  $(call run_layout,flow/views.tcl,$(VIEWS_DIR)/views_shift_$*.log)

# Parasitics of each corner, from the final DEF
# They come from the extractor and settings that sign-off times with, since the router's own
# extraction put about 8.5% more capacitance on the nets (views notes, section Parasitics).
EXTRACTOR ?= openroad
.PRECIOUS: $(VIEWS_DIR)/spef_%.sha256 $(VIEWS_DIR)/ime_%.spef

$(VIEWS_DIR)/spef_%.sha256: $(FINAL_DEF) FORCE
	$(call record_inputs,$@,flow/views_spef.tcl $(SETTINGS) $(FINAL_DEF))

$(VIEWS_DIR)/ime_%.spef: $(VIEWS_DIR)/spef_%.sha256
	@echo "views: parasitics at $*"
	FLOW_DEF=$(FINAL_DEF) FLOW_CORNER=$* FLOW_VIEWS=$(VIEWS_DIR) FLOW_THREADS=$(THREADS) \
	  $(EXTRACTOR) -exit -no_splash -threads $(THREADS) flow/views_spef.tcl > $(VIEWS_DIR)/spef_$*.log 2>&1 \
	  && grep -q "^views: wrote" $(VIEWS_DIR)/spef_$*.log || { tail -n 20 $(VIEWS_DIR)/spef_$*.log; rm -f $@; exit 1; }
$(VIEWS_DIR)/ime_pg.v: $(VIEWS_DIR)/ime_SS.lib ;

# Abstract and outline, in a session of their own
.PRECIOUS: $(VIEWS_DIR)/abstract.sha256

$(VIEWS_DIR)/abstract.sha256: $(FINAL_DEF) FORCE
	$(call record_inputs,$@,flow/views_lef.tcl $(SETTINGS) $(FINAL_DB))

$(VIEWS_DIR)/ime.lef: $(VIEWS_DIR)/abstract.sha256
	@echo "views: abstract and outline"
	FLOW_INPUT=$(FINAL_DB) FLOW_VIEWS=$(VIEWS_DIR) $(call run_layout,flow/views_lef.tcl,$(VIEWS_DIR)/views_lef.log)

$(VIEWS_DIR)/ime_outline.def: $(VIEWS_DIR)/ime.lef ;

views-abstract: $(VIEWS_DIR)/ime.lef $(VIEWS_DIR)/ime_outline.def

# Constraints of each mode, resolved on the slow corner's parasitics
# Each corner's session measures the clock arrivals from which the reference registers are chosen.
$(VIEWS_DIR)/ime_%.sdc: $(CONSTRAINTS_DIR)/%.sdc $(VIEWS_DIR)/ime_SS.lib $(VIEWS_DIR)/ime_FF.lib flow/views.tcl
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

# Read-back checks
# Each view is read by a tool other than the one that wrote it: KLayout reads the LEF against
# the GDS, Yosys the netlists, and the timer the models, parasitics and constraints on the netlist.
CHECK_VIEWS = $(PYTHON) scripts/check_views.py
CHECK_LEF = $(PYTHON_EXE) scripts/check_lef.py --tech-lef $(TECH_LEF)
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CHECK_NETLISTS = $(PYTHON) scripts/check_netlists.py
# Worst slacks of the ordered products in the release run, which the views must give within 0.5 ps.
# The product is named by its sign-off configuration. Layouts that are no longer ordered have no
# figures there.
SIGNOFF_FIGURES := runs/r06_signoff_slacks.tsv
VIEW_PRODUCT = $(basename $(notdir $(lastword $(SIGNOFF))))
VIEW_SIGNOFF_ARGS = $(if $(shell awk -v product=$(VIEW_PRODUCT) '$$1 == product { print "yes"; exit }' $(SIGNOFF_FIGURES)),\
	--signoff-figures $(SIGNOFF_FIGURES) --product $(VIEW_PRODUCT))
VIEW_CHECK_TARGETS := views-check-lef views-check-netlists \
	$(foreach corner,$(VIEW_CORNERS),views-check-spef-$(corner) views-check-liberty-$(corner) views-check-liberty-shift-$(corner)) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),views-check-sdc-$(mode)-$(corner)))

.PHONY: $(VIEW_CHECK_TARGETS)

views-check: $(VIEW_CHECK_TARGETS)
	@echo "views-check: every view read back"

views-check-lef: views-write
	$(CHECK_LEF) --lef $(VIEWS_DIR)/ime.lef --gds $(VIEWS_DIR)/ime.gds --netlist $(VIEWS_DIR)/ime.v \
	  --outline-def $(VIEWS_DIR)/ime_outline.def

views-check-netlists: views-write
	$(CHECK_NETLISTS) --netlist $(VIEWS_DIR)/ime.v --supply-netlist $(VIEWS_DIR)/ime_pg.v --work $(VIEW_CHECKS_DIR)

define view_corner_checks
views-check-spef-$(1): views-write
	$$(CHECK_VIEWS) spef --corner $(1) --libs $$(VIEW_LIBS_$(1)) --netlist $$(VIEWS_DIR)/ime.v \
	  --spef $$(VIEWS_DIR)/ime_$(1).spef --work $$(VIEW_CHECKS_DIR) --threads $$(THREADS)

# Each model was written with the model settings, through the synchronizers' clear, and the
# netlist is read with them too.
views-check-liberty-$(1): views-write
	$$(CHECK_VIEWS) liberty --mode func --clear-arcs --model-settings flow/views_model.sdc --corner $(1) --libs $$(VIEW_LIBS_$(1)) --netlist $$(VIEWS_DIR)/ime.v \
	  --spef $$(VIEWS_DIR)/ime_$(1).spef --view-sdc $$(VIEWS_DIR)/ime_func.sdc --model $$(VIEWS_DIR)/ime_$(1).lib \
	  --work $$(VIEW_CHECKS_DIR) --threads $$(THREADS)

views-check-liberty-shift-$(1): views-write
	$$(CHECK_VIEWS) liberty --mode shift --clear-arcs --model-settings flow/views_model.sdc --corner $(1) --libs $$(VIEW_LIBS_$(1)) --netlist $$(VIEWS_DIR)/ime.v \
	  --spef $$(VIEWS_DIR)/ime_$(1).spef --view-sdc $$(VIEWS_DIR)/ime_shift.sdc --model $$(VIEWS_DIR)/ime_shift_$(1).lib \
	  --work $$(VIEW_CHECKS_DIR) --threads $$(THREADS)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner_checks,$(corner))))

# Delays from the reset ports to the outputs, on the netlist
# The functional models hold no arc from a reset port to an output, so the table gives the
# netlist's own figures in both modes, timed through the synchronizers' clear.
VIEW_RESET_PORTS := rst_n cfg_rst_n
VIEW_RESET_TARGETS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),views-reset-arcs-$(mode)-$(corner)))
.PHONY: views-reset-arcs $(VIEW_RESET_TARGETS)

define view_reset_arcs
views-reset-arcs-$(1)-$(2): views-write
	@mkdir -p $$(VIEW_CHECKS_DIR)
	$$(CHECK_VIEWS) resets --mode $(1) --corner $(2) --libs $$(VIEW_LIBS_$(2)) --netlist $$(VIEWS_DIR)/ime.v \
	  --spef $$(VIEWS_DIR)/ime_$(2).spef --view-sdc $$(VIEWS_DIR)/ime_$(1).sdc --ports $$(VIEW_RESET_PORTS) \
	  --out $$(VIEW_CHECKS_DIR)/reset_arcs_$(1)_$(2).tsv --work $$(VIEW_CHECKS_DIR) --threads $$(THREADS)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_reset_arcs,$(mode),$(corner)))))

views-reset-arcs: $(VIEW_RESET_TARGETS)
	{ printf 'mode\tcorner\tport\toutput\tlate_ps\tearly_ps\n'; \
	  cat $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS_DIR)/reset_arcs_$(mode)_$(corner).tsv)); } \
	  > $(VIEWS_DIR)/reset_arcs.tsv
	@column -t $(VIEWS_DIR)/reset_arcs.tsv

# Asserting edge of the reset ports, on the netlist
# Each port is timed from the ideal edge of its clock at the block's clock pin, through the
# synchronizer's clear, to the registers that it resets synchronously and to the ready outputs.
# The reader gives the window after the edge in which the port may fall, against the product's
# limits.
VIEW_RESET_CLOCKS := rst_n:clk cfg_rst_n:cfg_clk
RESET_ASSERTION_DIR ?= $(VIEW_CHECKS_DIR)/reset_assertion
RESET_ASSERTION_READER = $(PYTHON) scripts/reset_assertion.py --constraints $(1) --config $(lastword $(SIGNOFF)) \
	--ports $(VIEW_RESET_CLOCKS)
VIEW_ASSERTION_TARGETS := $(foreach corner,$(VIEW_CORNERS),views-reset-assertion-$(corner))
.PHONY: views-reset-assertion views-reset-assertion-negative $(VIEW_ASSERTION_TARGETS)

define view_reset_assertion
views-reset-assertion-$(1): views-write
	@mkdir -p $$(RESET_ASSERTION_DIR)
	@rm -f $$(RESET_ASSERTION_DIR)/$(1).tsv
	@echo "views-reset-assertion: $$(VIEW_PRODUCT) at $(1)"
	ASSERTION_LIBS="$$(VIEW_LIBS_$(1))" ASSERTION_NETLIST=$$(VIEWS_DIR)/ime.v ASSERTION_SPEF=$$(VIEWS_DIR)/ime_$(1).spef \
	  ASSERTION_SDC=$$(VIEWS_DIR)/ime_func.sdc ASSERTION_OUT=$$(RESET_ASSERTION_DIR)/$(1).tsv \
	  ASSERTION_PORTS="$$(subst :, ,$$(VIEW_RESET_CLOCKS))" \
	  sta -no_init -no_splash -threads $$(THREADS) -exit flow/reset_assertion.tcl > $$(RESET_ASSERTION_DIR)/$(1).log 2>&1 \
	  && grep -q "^reset_assertion: wrote" $$(RESET_ASSERTION_DIR)/$(1).log \
	  || { tail -n 20 $$(RESET_ASSERTION_DIR)/$(1).log; echo "views-reset-assertion: FAIL, the timer did not finish at $(1)"; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_reset_assertion,$(corner))))

views-reset-assertion: $(VIEW_ASSERTION_TARGETS)
	$(call RESET_ASSERTION_READER,$(VIEWS_DIR)/ime_func.sdc) \
	  --report $(foreach corner,$(VIEW_CORNERS),$(corner)=$(RESET_ASSERTION_DIR)/$(corner).tsv) \
	  --out $(RESET_ASSERTION_DIR)/reset_assertion.tsv

# Feed the reader a report without its falling-edge section and constraints that give the notch
# edge's ready 300 ps of budget, both of which it must refuse
views-reset-assertion-negative:
	@test -s $(RESET_ASSERTION_DIR)/SS.tsv || { echo "views-reset-assertion-negative: FAIL, run views-reset-assertion first"; exit 1; }
	@mkdir -p $(RESET_ASSERTION_DIR)/negative
	@echo "views-reset-assertion-negative: report without the latest ends of rst_n"
	@awk -F'\t' '!($$1 == "late" && $$2 == "rst_n")' $(RESET_ASSERTION_DIR)/SS.tsv > $(RESET_ASSERTION_DIR)/negative/SS.tsv
	@! cmp -s $(RESET_ASSERTION_DIR)/SS.tsv $(RESET_ASSERTION_DIR)/negative/SS.tsv \
	  || { echo "views-reset-assertion-negative: FAIL, no line was taken out"; exit 1; }
	$(call expect_failure,$(call RESET_ASSERTION_READER,$(VIEWS_DIR)/ime_func.sdc) \
	  --report SS=$(RESET_ASSERTION_DIR)/negative/SS.tsv --out $(RESET_ASSERTION_DIR)/negative/section.tsv,\
	  $(RESET_ASSERTION_DIR)/negative/section.log,no late ends of rst_n)
	@echo "views-reset-assertion-negative: constraints with ref_tready at 300 ps"
	@sed -E 's/^set_output_delay 330\.0+ (.*-max.*ref_tready)/set_output_delay 300.000000 \1/' $(VIEWS_DIR)/ime_func.sdc \
	  > $(RESET_ASSERTION_DIR)/negative/ime_func.sdc
	@! cmp -s $(VIEWS_DIR)/ime_func.sdc $(RESET_ASSERTION_DIR)/negative/ime_func.sdc \
	  || { echo "views-reset-assertion-negative: FAIL, no budget was changed"; exit 1; }
	$(call expect_failure,$(call RESET_ASSERTION_READER,$(RESET_ASSERTION_DIR)/negative/ime_func.sdc) \
	  --report SS=$(RESET_ASSERTION_DIR)/SS.tsv --out $(RESET_ASSERTION_DIR)/negative/budget.tsv,\
	  $(RESET_ASSERTION_DIR)/negative/budget.log,the constraints give ref_tready 300.0 ps max)
	@echo "views-reset-assertion-negative: report with a ring register of cfg_rst_n on clk"
	@sed -E 's/^(late\tcfg_rst_n\tu_ring\.ring_out_valid[^\t]*\tregister\t)cfg_clk/\1clk/' $(RESET_ASSERTION_DIR)/SS.tsv \
	  > $(RESET_ASSERTION_DIR)/negative/clock.tsv
	@! cmp -s $(RESET_ASSERTION_DIR)/SS.tsv $(RESET_ASSERTION_DIR)/negative/clock.tsv \
	  || { echo "views-reset-assertion-negative: FAIL, no clock was changed"; exit 1; }
	$(call expect_failure,$(call RESET_ASSERTION_READER,$(VIEWS_DIR)/ime_func.sdc) \
	  --report SS=$(RESET_ASSERTION_DIR)/negative/clock.tsv --out $(RESET_ASSERTION_DIR)/negative/clock_out.tsv,\
	  $(RESET_ASSERTION_DIR)/negative/clock.log,reaches u_ring.ring_out_valid)
	@echo "views-reset-assertion-negative: the reader refused all three, as it must"

define view_sdc_check
views-check-sdc-$(1)-$(2): views-write
	$$(if $$(VIEW_SIGNOFF_ARGS),,@echo "views: $$(VIEW_PRODUCT) has no figures in $$(SIGNOFF_FIGURES), so its worst slacks are not compared with sign-off's")
	$$(CHECK_VIEWS) sdc --mode $(1) --corner $(2) --libs $$(VIEW_LIBS_$(2)) --netlist $$(VIEWS_DIR)/ime.v \
	  --spef $$(VIEWS_DIR)/ime_$(2).spef --flow-sdc $$(CONSTRAINTS_DIR)/$(1).sdc --core-period-ps $$(CORE_PERIOD_PS) --view-sdc $$(VIEWS_DIR)/ime_$(1).sdc \
	  --work $$(VIEW_CHECKS_DIR) --threads $$(THREADS) $$(VIEW_SIGNOFF_ARGS)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc_check,$(mode),$(corner)))))

# Each read-back check on a broken copy of its view, which it must refuse
# The check must fail, and with the fault that was put in.
NEGATIVE_DIR := $(VIEWS_DIR)/negative

# Expect a failure: command, log, text that names the fault
define expect_failure
	@if $(1) > $(2) 2>&1; then tail -n 5 $(2); echo "views-negative: FAIL, the check passed $(2:.log=)"; exit 1; fi
	@grep -m 1 -E "$(3)" $(2) || { tail -n 5 $(2); echo "views-negative: FAIL, the check failed for another reason"; exit 1; }
endef

views-negative: views-write views-route-negative
	@mkdir -p $(NEGATIVE_DIR)
	@echo "views-negative: LEF whose M5 obstruction covers the notch"
	@awk '/^    LAYER M5 ;/ && obs { print; print "      RECT 0.000 0.000 222.048 147.960 ;"; skip = 1; next } \
	  skip && /RECT/ { next } { skip = 0 } /^  OBS/ { obs = 1 } { print }' $(VIEWS_DIR)/ime.lef > $(NEGATIVE_DIR)/ime.lef
	$(call expect_failure,$(CHECK_LEF) --lef $(NEGATIVE_DIR)/ime.lef --gds $(VIEWS_DIR)/ime.gds \
	  --netlist $(VIEWS_DIR)/ime.v,$(NEGATIVE_DIR)/lef.log,obstruction on M5 covers)
	@echo "views-negative: LEF whose M5 obstruction covers the pin ref_tready again"
	@perl -0777 -pe '/PIN ref_tready\n.*?RECT ([^;]+);/s or die "no pin ref_tready\n"; $$pin = $$1;' \
	  -e 's/(\n  OBS\n(?:.*\n)*?    LAYER M5 ;\n)/$$1      RECT $$pin;\n/ or die "no M5 obstruction\n"' \
	  $(VIEWS_DIR)/ime.lef > $(NEGATIVE_DIR)/ime_covered.lef
	$(call expect_failure,$(CHECK_LEF) --lef $(NEGATIVE_DIR)/ime_covered.lef --gds $(VIEWS_DIR)/ime.gds \
	  --netlist $(VIEWS_DIR)/ime.v,$(NEGATIVE_DIR)/lef_covered.log,obstruction on M5 covers pin ref_tready)
	@echo "views-negative: outline DEF whose notch corner is 1 um lower"
	@perl -pe 'if (/^DIEAREA/) { my $$n = 0; s/\( (-?\d+) (-?\d+) \)/++$$n == 4 || $$n == 5 ? "( $$1 " . ($$2 - 1000) . " )" : "( $$1 $$2 )"/ge }' \
	  $(VIEWS_DIR)/ime_outline.def > $(NEGATIVE_DIR)/ime_outline.def
	$(call expect_failure,$(CHECK_LEF) --lef $(VIEWS_DIR)/ime.lef --gds $(VIEWS_DIR)/ime.gds --netlist $(VIEWS_DIR)/ime.v \
	  --outline-def $(NEGATIVE_DIR)/ime_outline.def,$(NEGATIVE_DIR)/outline.log,die area differs from the GDS outline)
	@echo "views-negative: netlist with one cell's ground on VDD"
	@perl -pe 's/\.VSS\(VSS\)/.VSS(VDD)/ if !$$done && /\.VSS\(VSS\)/ && ($$done = 1)' $(VIEWS_DIR)/ime_pg.v \
	  > $(NEGATIVE_DIR)/ime_pg.v
	$(call expect_failure,$(CHECK_NETLISTS) --netlist $(VIEWS_DIR)/ime.v --supply-netlist $(NEGATIVE_DIR)/ime_pg.v \
	  --work $(NEGATIVE_DIR),$(NEGATIVE_DIR)/netlists.log,supply pins are not on their supply port)
	@echo "views-negative: SPEF without the parasitics of its first net"
	@awk '/^\*D_NET/ && !cut { cut = 1; skip = 1 } skip { if (/^\*END/) skip = 0; next } { print }' \
	  $(VIEWS_DIR)/ime_SS.spef > $(NEGATIVE_DIR)/ime_SS.spef
	$(call expect_failure,$(CHECK_VIEWS) spef --corner SS --libs $(VIEW_LIBS_SS) --netlist $(VIEWS_DIR)/ime.v \
	  --spef $(NEGATIVE_DIR)/ime_SS.spef --work $(NEGATIVE_DIR) --threads $(THREADS),$(NEGATIVE_DIR)/spef.log,loads without parasitics)
	@echo "views-negative: slow model with res_tvalid 50 ps early"
	@perl -pe '$$pin = 1 if /pin\("res_tvalid"\)/; $$pin = 0 if $$pin && /^    \}$$/;' \
	  -e '$$table = 1 if $$pin && /cell_(rise|fall)/; $$table = 0 if /^\s*\}\s*$$/;' \
	  -e 's/(-?\d+\.?\d*)/$$1 - 50/ge if $$table && /^\s*(values\(|")/' $(VIEWS_DIR)/ime_SS.lib > $(NEGATIVE_DIR)/ime_SS.lib
	@! cmp -s $(VIEWS_DIR)/ime_SS.lib $(NEGATIVE_DIR)/ime_SS.lib || { echo "views-negative: FAIL, no arc was changed"; exit 1; }
	$(call expect_failure,$(CHECK_VIEWS) liberty --mode func --clear-arcs --model-settings flow/views_model.sdc --corner SS --libs $(VIEW_LIBS_SS) --netlist $(VIEWS_DIR)/ime.v \
	  --spef $(VIEWS_DIR)/ime_SS.spef --view-sdc $(VIEWS_DIR)/ime_func.sdc --model $(NEGATIVE_DIR)/ime_SS.lib \
	  --work $(NEGATIVE_DIR) --threads $(THREADS),$(NEGATIVE_DIR)/liberty.log,FAIL port res_tvalid)
	@echo "views-negative: slow shift-mode model with rst_n to ref_tready 50 ps early"
	@perl -pe '$$pin = 1 if /pin\("ref_tready"\)/; $$pin = 0 if $$pin && /^    \}$$/;' \
	  -e '$$arc = $$pin if /related_pin : "rst_n"/; $$arc = 0 if /^      \}$$/;' \
	  -e '$$table = 1 if $$arc && /cell_(rise|fall)/; $$table = 0 if /^\s*\}\s*$$/;' \
	  -e 's/(-?\d+\.?\d*)/$$1 - 50/ge if $$table && /^\s*(values\(|")/' $(VIEWS_DIR)/ime_shift_SS.lib > $(NEGATIVE_DIR)/ime_shift_SS.lib
	@! cmp -s $(VIEWS_DIR)/ime_shift_SS.lib $(NEGATIVE_DIR)/ime_shift_SS.lib || { echo "views-negative: FAIL, no arc was changed"; exit 1; }
	$(call expect_failure,$(CHECK_VIEWS) liberty --mode shift --clear-arcs --model-settings flow/views_model.sdc --corner SS --libs $(VIEW_LIBS_SS) --netlist $(VIEWS_DIR)/ime.v \
	  --spef $(VIEWS_DIR)/ime_SS.spef --view-sdc $(VIEWS_DIR)/ime_shift.sdc --model $(NEGATIVE_DIR)/ime_shift_SS.lib \
	  --work $(NEGATIVE_DIR) --threads $(THREADS),$(NEGATIVE_DIR)/liberty_shift.log,FAIL arc rst_n to ref_tready max)
	@echo "views-negative: slow model with the falling hold check of rst_n 50 ps smaller"
	@perl -pe '$$pin = 1 if /pin\("rst_n"\)/; $$pin = 0 if $$pin && /^    \}$$/;' \
	  -e '$$arc = $$pin if /timing_type : hold_rising/; $$arc = 0 if /^      \}$$/;' \
	  -e '$$table = 1 if $$arc && /fall_constraint/; $$table = 0 if /^\s*\}\s*$$/;' \
	  -e 's/(-?\d+\.?\d*)/$$1 - 50/ge if $$table && /^\s*(values\(|")/' $(VIEWS_DIR)/ime_SS.lib > $(NEGATIVE_DIR)/ime_hold_SS.lib
	@! cmp -s $(VIEWS_DIR)/ime_SS.lib $(NEGATIVE_DIR)/ime_hold_SS.lib || { echo "views-negative: FAIL, no check was changed"; exit 1; }
	$(call expect_failure,$(CHECK_VIEWS) liberty --mode func --clear-arcs --model-settings flow/views_model.sdc --corner SS --libs $(VIEW_LIBS_SS) \
	  --netlist $(VIEWS_DIR)/ime.v --spef $(VIEWS_DIR)/ime_SS.spef --view-sdc $(VIEWS_DIR)/ime_func.sdc --model $(NEGATIVE_DIR)/ime_hold_SS.lib \
	  --work $(NEGATIVE_DIR) --threads $(THREADS),$(NEGATIVE_DIR)/liberty_hold.log,FAIL port rst_n hold fall)
	@echo "views-negative: functional constraints with the reference fill's input budget at 300 ps"
	@sed -E 's/^set_input_delay 330\.0+ (.*-max.*ref_)/set_input_delay 300.000000 \1/' $(VIEWS_DIR)/ime_func.sdc \
	  > $(NEGATIVE_DIR)/ime_func.sdc
	@! cmp -s $(VIEWS_DIR)/ime_func.sdc $(NEGATIVE_DIR)/ime_func.sdc || { echo "views-negative: FAIL, no budget was changed"; exit 1; }
	$(call expect_failure,$(CHECK_VIEWS) sdc --mode func --corner SS --libs $(VIEW_LIBS_SS) --netlist $(VIEWS_DIR)/ime.v \
	  --spef $(VIEWS_DIR)/ime_SS.spef --flow-sdc $(FUNC_SDC) --core-period-ps $(CORE_PERIOD_PS) --view-sdc $(NEGATIVE_DIR)/ime_func.sdc \
	  --work $(NEGATIVE_DIR) --threads $(THREADS),$(NEGATIVE_DIR)/sdc.log,FAIL port ref_)
ifneq ($(VIEW_SIGNOFF_ARGS),)
	@echo "views-negative: SPEF from the router's own extraction, as release 1.5 handed off"
	FLOW_INPUT=$(FINAL_DB) FLOW_SPEF=$(NEGATIVE_DIR)/router_SS.spef $(call run_layout,flow/views_router_spef.tcl,$(NEGATIVE_DIR)/router_spef.log)
	$(call expect_failure,$(CHECK_VIEWS) sdc --mode func --corner SS --libs $(VIEW_LIBS_SS) --netlist $(VIEWS_DIR)/ime.v \
	  --spef $(NEGATIVE_DIR)/router_SS.spef --flow-sdc $(FUNC_SDC) --core-period-ps $(CORE_PERIOD_PS) --view-sdc $(VIEWS_DIR)/ime_func.sdc \
	  --work $(NEGATIVE_DIR) --threads $(THREADS) $(VIEW_SIGNOFF_ARGS),$(NEGATIVE_DIR)/router_spef_sdc.log,differs from sign-off's by)
else
	@echo "views-negative: $(VIEW_PRODUCT) has no sign-off figures, so the router's parasitics are not tried against them"
endif
	@echo "views-negative: every read-back check refused its broken view"

# Picture of the finished layout for the README
.PHONY: layout-picture

LAYOUT_PICTURE ?= doc/layout.png
# An isolation revision marks the cells that its ECO added to the start.
PICTURE_START_DEF ?= $(if $(ISO_DIR),$(ISO_DIR)/start/ime.def)

layout-picture: $(FINAL_GDS)
	FLOW_GDS=$(FINAL_GDS) FLOW_DEF=$(FINAL_DEF) FLOW_PICTURE=$(LAYOUT_PICTURE) FLOW_START_DEF=$(PICTURE_START_DEF) QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r flow/layout_picture.py
include flow/views_route.mk
