# Block drop with the chip's straps at twice the assumed pitch

# Sign-off's IR check runs on each product's final layout with the M8 straps every 43.2 um instead
# of 21.6 um, from a copy of the product's configuration that names the wider feed file. The wider
# straps are the first of each pair of the assumed ones (VDD at y = 5.4 um + k x 43.2 um, VSS at
# y = 16.2 um + k x 43.2 um), so only the pitch changes. The drop is an estimate like sign-off's
# own, and no limit is judged by it.
IR_PITCH_DIR := $(BUILD)/ir-pitch
IR_WIDE_PITCH_UM := 43.2
IR_PRODUCTS := ime_iso ime_fast_iso ime_lp ime_compact
IR_FINAL_DEF_ime_iso := $(BUILD)/iso/final/ime.def
IR_FINAL_DEF_ime_fast_iso := $(BUILD)/fast_iso/final/ime.def
IR_FINAL_DEF_ime_lp := $(BUILD)/lp/final/ime.def
IR_FINAL_DEF_ime_compact := $(BUILD)/compact/final/ime.def

.PHONY: ir-wide-pitch $(addprefix ir-wide-pitch-,$(IR_PRODUCTS))

ir-wide-pitch: $(addprefix ir-wide-pitch-,$(IR_PRODUCTS))

$(addprefix ir-wide-pitch-,$(IR_PRODUCTS)): ir-wide-pitch-%:
	@mkdir -p $(IR_PITCH_DIR)/$*
	test -f $(IR_FINAL_DEF_$*) || { echo "ir-wide-pitch: FAIL, no final layout $(IR_FINAL_DEF_$*)"; exit 1; }
	$(PYTHON) scripts/power_sources.py --def $(IR_FINAL_DEF_$*) --pitch $(IR_WIDE_PITCH_UM) --out $(IR_PITCH_DIR)/$*/sources.toml

# Name the wider feed file in a copy of the configuration
	sed -E 's#"signoff/ime(_compact)?\.sources\.toml"#"$(IR_PITCH_DIR)/$*/sources.toml"#' signoff/$*.toml > $(IR_PITCH_DIR)/$*/$*.toml
	grep -q '"$(IR_PITCH_DIR)/$*/sources.toml"' $(IR_PITCH_DIR)/$*/$*.toml \
	  || { echo "ir-wide-pitch: FAIL, signoff/$*.toml names no feed file to replace"; exit 1; }

# Run the IR check alone
# A drop over the limit fails the run but still gives the figure, which is what is wanted here.
# The old report is removed first so that a run that stops early cannot leave it to be read.
	rm -rf $(IR_PITCH_DIR)/$*/signoff
	signoff run $(IR_PITCH_DIR)/$*/$*.toml --only ir --out $(IR_PITCH_DIR)/$*/signoff -j $(THREADS) \
	  > $(IR_PITCH_DIR)/$*/signoff.log 2>&1 || true
	@tail -n 3 $(IR_PITCH_DIR)/$*/signoff.log
	$(PYTHON) -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["ir"]["items"]; \
	  drops = [item["name"] + " " + item["text"] for item in items if item["name"].startswith("drop/")]; \
	  print("\n".join(drops)); sys.exit(0 if len(drops) == 2 else "ir-wide-pitch: FAIL, the report gives no drop of each net")' \
	  $(IR_PITCH_DIR)/$*/signoff/report.json > $(IR_PITCH_DIR)/$*/drops.txt
	cat $(IR_PITCH_DIR)/$*/drops.txt
