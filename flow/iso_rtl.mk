# RTL of the isolation revisions

# Release 1.1 and the 1.125 GHz grade take their isolation from one patch of the frozen RTL
# (eco/iso), which make applies to a copy in the revisions' folder. The bench, its coverage and
# mutants, the probed bench and the proof that the patch keeps the function run on that copy.
ISO_RTL_DIR := $(BUILD)/iso/rtl
ISO_RTL_PATCHES := $(sort $(wildcard eco/iso/*.patch))
ISO_RTL_NEW_FILES := $(addprefix $(ISO_RTL_DIR)/,$(shell sed -n '/^--- \/dev\/null/ { n; s|^+++ b/rtl/||p }' $(ISO_RTL_PATCHES)))

.PHONY: iso-rtl iso-mutants iso-coverage iso-fast-bench

# Patched copy of the RTL
# Each patch of eco/iso applies in name order to a fresh copy of rtl/, and must apply exactly.
iso-rtl: $(ISO_RTL_DIR)/patched

$(ISO_RTL_DIR)/inputs.sha256: FORCE
	$(call record_inputs,$@,$(RTL_SOURCES) $(ISO_RTL_PATCHES))

$(ISO_RTL_DIR)/patched: $(ISO_RTL_DIR)/inputs.sha256
	@echo "iso-rtl: $(words $(ISO_RTL_PATCHES)) patches on a copy of rtl/"
	@test -n "$(ISO_RTL_PATCHES)" || { echo "iso-rtl: FAIL, eco/iso holds no patch"; exit 1; }
	@rm -f $@ $(ISO_RTL_DIR)/*.sv
	@cp $(RTL_SOURCES) $(ISO_RTL_DIR)/
	@for patch in $(ISO_RTL_PATCHES); do \
	  echo "iso-rtl: $$patch"; \
	  patch --directory=$(dir $(ISO_RTL_DIR)) --strip=1 --forward --no-backup-if-mismatch --fuzz=0 --reject-file=- --quiet < $$patch \
	    || { echo "iso-rtl: FAIL, $$patch does not apply to rtl/"; exit 1; }; \
	done
	@touch $@

$(patsubst rtl/%,$(ISO_RTL_DIR)/%,$(RTL_SOURCES)) $(ISO_RTL_NEW_FILES): $(ISO_RTL_DIR)/patched ;

# Function of the patched RTL
# Sign-off's bench, mutants and coverage on the revision of 1.1, and its bench on the grade's.
iso-mutants: iso-rtl
	signoff run signoff/ime_iso.toml --only lock,design,bench,mutants --out $(BUILD)/iso/signoff/mutants -j $(THREADS)

iso-coverage: iso-rtl
	signoff run signoff/ime_iso.toml --only coverage --out $(BUILD)/iso/signoff/coverage -j $(THREADS)

iso-fast-bench: iso-rtl
	signoff run signoff/ime_fast_iso.toml --only lock,design,bench --out $(BUILD)/fast_iso/signoff/bench -j $(THREADS)
