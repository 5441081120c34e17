# Routing test of the abstract

ROUTE_TEST_DIR := $(VIEWS_DIR)/route
ROUTE_NEGATIVE_DIR := $(VIEWS_DIR)/route-negative
ROUTE_COVERED_DIR := $(VIEWS_DIR)/route-covered
ROUTE_OUTLINE := $(VIEWS_DIR)/ime_outline.def
# Sums of the abstracts of release 1.6 (run R07), by product
RELEASE_1_6_ABSTRACTS := runs/r07_abstracts.sha256
ROUTE_FIGURES := channel_um|standin|channel_nets|channel_wire|pins_reached|pins_without_access|unrouted_nets|nets_near_obstruction|drc_|supply_pins_joined|runtime_s

.PHONY: views-route views-route-negative views-route-covered

# Route a test top level: abstract, folder, further settings
run_route_test = FLOW_LEF=$(1) FLOW_OUTLINE=$(ROUTE_OUTLINE) FLOW_ROUTE_DIR=$(2) FLOW_THREADS=$(THREADS) $(3) \
	$(call run_layout,flow/views_route.tcl,$(2)/route.log)

views-route: $(VIEWS_DIR)/ime.lef $(ROUTE_OUTLINE)
	@mkdir -p $(ROUTE_TEST_DIR)
	@rm -f $(ROUTE_TEST_DIR)/summary.txt
	@echo "views-route: $(VIEWS_DIR)/ime.lef in a test top level"
	$(call run_route_test,$(VIEWS_DIR)/ime.lef,$(ROUTE_TEST_DIR))
	@grep -q "^result PASS$$" $(ROUTE_TEST_DIR)/summary.txt || { echo "views-route: FAIL, no passing summary"; exit 1; }
	@grep -E "^($(ROUTE_FIGURES))" $(ROUTE_TEST_DIR)/summary.txt
	@echo "views-route: PASS, summary in $(ROUTE_TEST_DIR)/summary.txt"

# Abstract of the previous release
# It blocked every layer from V0 to M7 over the whole L, pins included. It is rebuilt from the
# abstract by putting the L's two rectangles, from the outline DEF, under each obstructed layer.
# The router reaches its pins all the same, so the test must refuse it for the wires that run
# into the obstruction at the pins.
views-route-covered: $(VIEWS_DIR)/ime.lef $(ROUTE_OUTLINE)
	@mkdir -p $(ROUTE_COVERED_DIR)
	@rm -f $(ROUTE_COVERED_DIR)/summary.txt
	@echo "views-route-covered: $(VIEWS_DIR)/ime.lef with no openings at the pins"
	@awk 'FNR == NR && $$1 == "UNITS" { units = $$4 } \
	  FNR == NR && $$1 == "DIEAREA" { \
	    for (i = 2; i <= NF; i++) if ($$i ~ /^-?[0-9]+$$/) value[count++] = $$i / units; \
	    for (i = 0; i < count; i += 2) { width = value[i] > width ? value[i] : width; height = value[i + 1] > height ? value[i + 1] : height } \
	    notch_x = width; notch_y = height; \
	    for (i = 0; i < count; i += 2) { \
	      if (value[i] > 0 && value[i] < notch_x) notch_x = value[i]; \
	      if (value[i + 1] > 0 && value[i + 1] < notch_y) notch_y = value[i + 1] } } \
	  FNR == NR { next } \
	  /^  OBS/ { obs = 1 } obs && /^ *RECT/ { next } { print } \
	  obs && /^ *LAYER/ { printf "      RECT 0.000 0.000 %.3f %.3f ;\n      RECT 0.000 %.3f %.3f %.3f ;\n", \
	    width, notch_y, notch_y, notch_x, height; layers++ } \
	  obs && /^  END/ { obs = 0 } \
	  END { if (!layers || notch_x == width || notch_y == height) exit 1 }' \
	  $(ROUTE_OUTLINE) $(VIEWS_DIR)/ime.lef > $(ROUTE_COVERED_DIR)/ime.lef \
	  || { echo "views-route-covered: FAIL, no L or no obstruction to rewrite"; exit 1; }
	@expected=$$(awk -v product=$(VIEW_PRODUCT) '$$2 == product { print $$1 }' $(RELEASE_1_6_ABSTRACTS)); \
	  if [ -z "$$expected" ]; then echo "views-route-covered: $(VIEW_PRODUCT) had no abstract in release 1.6"; \
	  elif [ "$$(sha256sum < $(ROUTE_COVERED_DIR)/ime.lef | cut -c1-64)" = "$$expected" ]; then \
	    echo "views-route-covered: the rebuilt abstract equals release 1.6's of $(VIEW_PRODUCT) byte for byte"; \
	  else echo "views-route-covered: FAIL, the rebuilt abstract differs from release 1.6's of $(VIEW_PRODUCT)"; exit 1; fi
	@if ( $(call run_route_test,$(ROUTE_COVERED_DIR)/ime.lef,$(ROUTE_COVERED_DIR)) ) > /dev/null; \
	  then outcome=passed; else outcome=failed; fi; \
	  grep -q "^result " $(ROUTE_COVERED_DIR)/summary.txt 2>/dev/null \
	    || { tail -n 20 $(ROUTE_COVERED_DIR)/route.log; echo "views-route-covered: FAIL, the test did not finish"; exit 1; }; \
	  echo "covered_form $$outcome" >> $(ROUTE_COVERED_DIR)/summary.txt; \
	  grep -E "^($(ROUTE_FIGURES))" $(ROUTE_COVERED_DIR)/summary.txt; \
	  if [ $$outcome = passed ]; then echo "views-route-covered: FAIL, the test passed the covered abstract"; exit 1; fi; \
	  grep -m 1 "nets have wire closer to the block's obstruction" $(ROUTE_COVERED_DIR)/route.log \
	    || { echo "views-route-covered: FAIL, the test refused the covered abstract for another reason"; exit 1; }; \
	  echo "views-route-covered: the test refused the covered abstract, summary in $(ROUTE_COVERED_DIR)/summary.txt"

# Broken inputs, which the test must refuse
# Each must fail, and with the fault that was put in.
ROUTE_MOVED_PIN := cur_tdata[0]

# Expect a failure: command, log, text that names the fault
define expect_route_failure
	@if ( $(1) ) > /dev/null; then tail -n 5 $(2); echo "views-route-negative: FAIL, the test passed $(2)"; exit 1; fi
	@grep -m 1 -E "$(3)" $(2) || { tail -n 5 $(2); echo "views-route-negative: FAIL, the test failed for another reason"; exit 1; }
endef

views-route-negative: $(VIEWS_DIR)/ime.lef $(ROUTE_OUTLINE)
	@mkdir -p $(ROUTE_NEGATIVE_DIR)/moved-pin $(ROUTE_NEGATIVE_DIR)/standin $(ROUTE_NEGATIVE_DIR)/port-shift
	@echo "views-route-negative: abstract with $(ROUTE_MOVED_PIN) 2 um inside the west edge, under the obstruction"
	@perl -pe '$$pin = $$1 if /^  PIN (\S+)/; $$pin = "" if /^  END /;' \
	  -e 's/RECT (\S+) (\S+) (\S+) (\S+) ;/sprintf("RECT %.3f %s %.3f %s ;", $$1 + 2, $$2, $$3 + 2, $$4)/e if $$pin eq "$(ROUTE_MOVED_PIN)"' \
	  $(VIEWS_DIR)/ime.lef > $(ROUTE_NEGATIVE_DIR)/moved-pin/ime.lef
	@! cmp -s $(VIEWS_DIR)/ime.lef $(ROUTE_NEGATIVE_DIR)/moved-pin/ime.lef || { echo "views-route-negative: FAIL, no pin was moved"; exit 1; }
	$(call expect_route_failure,$(call run_route_test,$(ROUTE_NEGATIVE_DIR)/moved-pin/ime.lef,$(ROUTE_NEGATIVE_DIR)/moved-pin),\
	  $(ROUTE_NEGATIVE_DIR)/moved-pin/route.log,No access point for u_ime/$(subst [,\[,$(ROUTE_MOVED_PIN)))
	@echo "views-route-negative: stand-ins moved down to 1 um above the notch edge, into the channel"
	$(call expect_route_failure,$(call run_route_test,$(VIEWS_DIR)/ime.lef,$(ROUTE_NEGATIVE_DIR)/standin,FLOW_STANDIN_GAP=1.0),\
	  $(ROUTE_NEGATIVE_DIR)/standin/route.log,stand-in u_cache_[0-9]+ lies in the channel)
	@echo "views-route-negative: ports of the notch pins moved 20 um north, above the channel"
	$(call expect_route_failure,$(call run_route_test,$(VIEWS_DIR)/ime.lef,$(ROUTE_NEGATIVE_DIR)/port-shift,FLOW_PORT_SHIFT=20),\
	  $(ROUTE_NEGATIVE_DIR)/port-shift/route.log,net ref_[^ ]* does not pass the channel)
	@echo "views-route-negative: abstract with its first VDD pin shape cut to 30 to 40 um, between two VDD straps of the chip"
	@mkdir -p $(ROUTE_NEGATIVE_DIR)/short-supply
	@perl -pe '$$pin = $$1 if /^  PIN (\S+)/;' \
	  -e 's/RECT (\S+) \S+ (\S+) \S+ ;/RECT $$1 30.000 $$2 40.000 ;/ && ($$done = 1) if $$pin eq "VDD" && !$$done' \
	  $(VIEWS_DIR)/ime.lef > $(ROUTE_NEGATIVE_DIR)/short-supply/ime.lef
	@! cmp -s $(VIEWS_DIR)/ime.lef $(ROUTE_NEGATIVE_DIR)/short-supply/ime.lef || { echo "views-route-negative: FAIL, no supply pin was cut"; exit 1; }
	$(call expect_route_failure,$(call run_route_test,$(ROUTE_NEGATIVE_DIR)/short-supply/ime.lef,$(ROUTE_NEGATIVE_DIR)/short-supply),\
	  $(ROUTE_NEGATIVE_DIR)/short-supply/route.log,VDD pin at x [0-9.]+ has no via to an M8 strap)
	@echo "views-route-negative: the test refused every broken input"
