# RTL of the isolation revisions

# Release 1.1 and the 1.125 GHz grade take their isolation from one patch of the frozen RTL
# (eco/iso), which make applies to a copy in the revisions' folder. The bench, its coverage and
# mutants, the probed bench and the proof that the patch keeps the function run on that copy.
include tools/equivalence.mk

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

# Proof that the patch keeps the function
# The checker refuses a reference of RTL as candidate, and with the patched RTL's netlist as
# candidate it found no relation between the frozen RTL's registers in 25 minutes. The proof
# therefore runs through a netlist of each RTL from the flow's synthesis script: the patched
# netlist against the frozen one register by register, then each netlist against its RTL. Every
# step takes the clock gates as enables. The negative case breaks the copy that it proves.
ISO_PROOF_DIR := $(BUILD)/iso/rtl-equiv
ISO_PROOF_RTL ?= $(ISO_RTL_DIR)
ISO_PROOF_WORK ?= $(ISO_PROOF_DIR)
ISO_NEGATIVE_DIR := $(BUILD)/iso/rtl-equiv-negative

.PHONY: iso-rtl-equiv iso-rtl-equiv-negative

iso-rtl-equiv iso-rtl-equiv-negative: EQUIV_WALL_S = 600

iso-rtl-equiv: iso-rtl
	@echo "iso-rtl-equiv: synthesis of the frozen RTL and of $(ISO_PROOF_RTL)"
	$(MAKE) --no-print-directory LAYOUT_BUILD=$(ISO_PROOF_DIR)/frozen synth
	$(MAKE) --no-print-directory LAYOUT_BUILD=$(ISO_PROOF_WORK)/patched RTL_DIR=$(ISO_PROOF_RTL) \
	  RTL_EXTRA="$(addprefix $(ISO_PROOF_RTL)/,$(notdir $(ISO_RTL_NEW_FILES)))" synth
	@echo "iso-rtl-equiv: patched netlist against the frozen netlist, register by register"
	@$(call run_netlist_enable_equivalence,$(ISO_PROOF_WORK)/netlists,$(ISO_PROOF_DIR)/frozen/synth/ime.v,$(ISO_PROOF_WORK)/patched/synth/ime.v)
	@echo "iso-rtl-equiv: frozen netlist against the frozen RTL"
	@$(call run_rtl_enable_equivalence,$(ISO_PROOF_DIR)/frozen/proof,$$(cat $(ISO_PROOF_DIR)/frozen/synth/files.f),\
	  $(ISO_PROOF_DIR)/frozen/synth/ime.v,$(ISO_PROOF_DIR)/frozen/synth/stages)
	@echo "iso-rtl-equiv: patched netlist against the patched RTL"
	@$(call run_rtl_enable_equivalence,$(ISO_PROOF_WORK)/patched/proof,$$(cat $(ISO_PROOF_WORK)/patched/synth/files.f),\
	  $(ISO_PROOF_WORK)/patched/synth/ime.v,$(ISO_PROOF_WORK)/patched/synth/stages)
	@echo "iso-rtl-equiv: the patched RTL equals the frozen RTL, with the clock gates taken as enables"

# The proof on a copy whose isolation follows the column's rows alone, so that the drain cycles
# see zeros. It must fail at the netlists, and every point found to differ must be a register
# of a SAD column or rate unit.
iso-rtl-equiv-negative: iso-rtl
	@rm -rf $(ISO_NEGATIVE_DIR) && mkdir -p $(ISO_NEGATIVE_DIR)
	@cp -r $(ISO_RTL_DIR) $(ISO_NEGATIVE_DIR)/rtl
	@sed -i 's/\.clock_enable\( *\)(column_load\[c\])/.clock_enable\1(active)/' $(ISO_NEGATIVE_DIR)/rtl/ime_sad_array.sv
	@test $$(grep -c '\.clock_enable *(active)' $(ISO_NEGATIVE_DIR)/rtl/ime_sad_array.sv) -eq 2 \
	  || { echo "iso-rtl-equiv-negative: FAIL, the copy's two isolation enables were not found"; exit 1; }
	@echo "iso-rtl-equiv-negative: proof of a copy whose isolation is enabled by active alone"
	@if $(MAKE) --no-print-directory iso-rtl-equiv ISO_PROOF_RTL=$(ISO_NEGATIVE_DIR)/rtl ISO_PROOF_WORK=$(ISO_NEGATIVE_DIR) \
	    > $(ISO_NEGATIVE_DIR)/proof.log 2>&1; then \
	  echo "iso-rtl-equiv-negative: FAIL, the proof passed the broken copy"; exit 1; fi
	@verdict=$(ISO_NEGATIVE_DIR)/netlists/verdict.txt; \
	  test -s $$verdict || { tail -n 20 $(ISO_NEGATIVE_DIR)/proof.log; echo "iso-rtl-equiv-negative: FAIL, the proof ended before the netlists"; exit 1; }; \
	  points=$$(tail -n +2 $$verdict | wc -l); \
	  others=$$(tail -n +2 $$verdict | grep -cv '^u_sad_array\.g_column\[[0-9]*\]\.u_\(sad\|rate\)\.'); \
	  if ! grep -qx 'different\|undecided' <(head -n 1 $$verdict) || [ $$points -eq 0 ] || [ $$others -ne 0 ]; then \
	    cat $$verdict; tail -n 20 $(ISO_NEGATIVE_DIR)/proof.log; \
	    echo "iso-rtl-equiv-negative: FAIL, the proof failed for another reason"; exit 1; fi; \
	  echo "iso-rtl-equiv-negative: $$(head -n 1 $$verdict), with $$points points listed as different, all in the columns, such as $$(sed -n 2p $$verdict)"
	@echo "iso-rtl-equiv-negative: the proof failed on the isolation enabled by active alone, as it must"

# Probed bench of the patched RTL
# The low-power build's monitor also watches that build's shared operand registers, which this
# RTL does not have, so the revisions watch their idle columns with a monitor of their own.
ISO_PROBE_DIR := $(BUILD)/iso/bench-probe
ISO_PROBE_MAKE = $(MAKE) --no-print-directory RTL_DIR=$(ISO_RTL_DIR) RTL_EXTRA="$(ISO_RTL_NEW_FILES)" \
	DESIGN_FILE=design_iso.json PROBE_MONITORS=tb/iso/ime_tb_idle_terms.sv PROBE_DIR=$(ISO_PROBE_DIR)

.PHONY: iso-bench-probe iso-bench-probe-negative

iso-bench-probe: iso-rtl
	$(ISO_PROBE_MAKE) bench-probe

# The probed bench on copies with one of the patch's enables tied high, which it must refuse
# Each case: name (ISO_BREAK_name holds its sed expression on ime_sad_array.sv), message that
# the monitor must print. Every case runs the merge-only pictures, in which 15 columns are idle.
ISO_PROBE_NEGATIVE_DIR := $(BUILD)/iso/probe-negative
ISO_PROBE_NEGATIVE_RUN := '+test=standard +cases=skip,mergeonly,fills'
ISO_BREAK_column_clocks := 's/\.enable      (column_load\[c\]),/.enable      (1'"'"'b1),/'
ISO_BREAK_rate_terms := 's/\.clock_enable   (column_load\[c\]),/.clock_enable   (1'"'"'b1),/'
ISO_BREAK_group_start := 's/\.clock_enable      (column_load\[c\]),/.clock_enable      (1'"'"'b1),/'
# The mutant of sign-off's draw that its bench lets through: column 7 active with every row
ISO_BREAK_column_7_active := 's/assign active = row_valid \&\& column_enable\[c\];/assign active = row_valid \&\& (c == 7 || column_enable[c]);/'

define iso_probe_refuses
	@rm -rf $(ISO_PROBE_NEGATIVE_DIR)/$(1) && mkdir -p $(ISO_PROBE_NEGATIVE_DIR)/$(1)
	@cp -r $(ISO_RTL_DIR) $(ISO_PROBE_NEGATIVE_DIR)/$(1)/rtl
	@sed -i $(ISO_BREAK_$(1)) $(ISO_PROBE_NEGATIVE_DIR)/$(1)/rtl/ime_sad_array.sv
	@! cmp -s $(ISO_RTL_DIR)/ime_sad_array.sv $(ISO_PROBE_NEGATIVE_DIR)/$(1)/rtl/ime_sad_array.sv \
	  || { echo "iso-bench-probe-negative: FAIL, the $(1) case changed nothing"; exit 1; }
	@if $(ISO_PROBE_MAKE) bench-probe RTL_DIR=$(ISO_PROBE_NEGATIVE_DIR)/$(1)/rtl \
	    RTL_EXTRA="$(addprefix $(ISO_PROBE_NEGATIVE_DIR)/$(1)/rtl/,$(notdir $(ISO_RTL_NEW_FILES)))" \
	    PROBE_DIR=$(ISO_PROBE_NEGATIVE_DIR)/$(1)/probe PROBE_RUNS="$(ISO_PROBE_NEGATIVE_RUN)" \
	    > $(ISO_PROBE_NEGATIVE_DIR)/$(1)/probe.log 2>&1; then \
	  echo "iso-bench-probe-negative: FAIL, the probed bench passed the $(1) case"; exit 1; fi
	@grep -m 1 "$(2)" $(ISO_PROBE_NEGATIVE_DIR)/$(1)/probe/run1.log \
	  || { tail -n 20 $(ISO_PROBE_NEGATIVE_DIR)/$(1)/probe.log; echo "iso-bench-probe-negative: FAIL, the $(1) case failed for another reason"; exit 1; }
endef

iso-bench-probe-negative: iso-rtl
	$(call iso_probe_refuses,column_clocks,but its clock ran)
	$(call iso_probe_refuses,rate_terms,but its rate terms changed)
	$(call iso_probe_refuses,group_start,but its group start changed)
	$(call iso_probe_refuses,column_7_active,but its clock ran)
	@echo "iso-bench-probe-negative: the probed bench refused free-running column clocks, rate terms and group starts, and the surviving mutant"
