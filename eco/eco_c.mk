# Revision C: a patch on top of revision B's RTL, and the metal-only ECO that
# takes revision B's routed database to revision C with spare cells alone

REVC_DIR := build/che_c
REVC_RTL_FILES = $(patsubst rtl/%,$(REVC_DIR)/rtl/%,$(RTL_FILES))
CONFIG_C ?= signoff/che_c.toml

.PHONY: revc-rtl revc-synth cases-c

revc-rtl: $(REVC_DIR)/rtl.done

$(REVC_DIR)/rtl.done: $(RTL_FILES) eco/revb_rtl.patch eco/revc_rtl.patch
	rm -rf $(REVC_DIR)/rtl
	mkdir -p $(REVC_DIR)
	cp -r rtl $(REVC_DIR)/rtl
	cd $(REVC_DIR) && patch -s -p1 < $(CURDIR)/eco/revb_rtl.patch && patch -s -p1 < $(CURDIR)/eco/revc_rtl.patch
	touch $@

$(REVC_RTL_FILES): $(REVC_DIR)/rtl.done ;

# Revision C runs its own cases and those of revision B, which hold CTRL[1] at 0.
# A case of its own replaces revision B's of the same name.
CASES_C_DIR := build/cases_c
CASE_C_OWN := $(sort $(wildcard tests/cases/revc/*.case))
CASE_C_FILES := $(CASE_C_OWN) $(filter-out $(addprefix tests/cases/,$(notdir $(CASE_C_OWN))) \
	$(addprefix tests/cases/revb/,$(notdir $(CASE_C_OWN))),$(CASE_B_FILES))

$(CASES_C_DIR)/cases.inputs: model/che_model.py model/make_cases.py $(CASE_C_FILES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CASES_C_DIR)/cases.done: $(CASES_C_DIR)/cases.inputs
	python3 model/make_cases.py --revision C -o $(CASES_C_DIR) -j 3 $(CASE_C_FILES)
	@touch $@

cases-c: $(CASES_C_DIR)/cases.done
