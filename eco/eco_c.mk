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

# Run an ECO step with its log in the revision C build; on a failure the end of the log is shown.
define revc_logged
	@mkdir -p $(REVC_DIR)/logs
	$(1) > $(REVC_DIR)/logs/$(2).log 2>&1 || { tail -n 30 $(REVC_DIR)/logs/$(2).log; exit 1; }
endef

# revision C's RTL through the synthesis script of revision A, for the
# equivalence proofs of the layout's netlist
.PHONY: revc-synth eco-c
revc-synth: $(REVC_DIR)/synth.v

$(REVC_DIR)/synth.inputs: $(REVC_RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	$(call hash_inputs,$(SYNTH_VERSION))

$(REVC_DIR)/synth.v: $(REVC_DIR)/synth.inputs
	$(call revc_logged,$(SYNTH) tools/synth.tcl $(REVC_DIR) $(REVC_RTL_FILES),synth)

# the spares' edits on revision B's routed database, and the routing of the
# changed nets only
ECO_C_INPUTS := $(REVB_DIR)/final.odb $(REVB_DIR)/final_slow.spef $(REVB_DIR)/final_fast.spef $(REVB_DIR)/scan_chains.txt \
	$(REVA_DIR)/views/rcx_max.rules $(REVA_DIR)/views/rcx_min.rules eco/revc_edits.tcl flow/eco_c.tcl \
	flow/routing_layers.tcl tools/route_hooks.tcl $(SETTINGS) $(SDC_FILES) \
	$(REVA_DIR)/views/$(SRAM)_slow_1p08V_125C.lib $(REVA_DIR)/views/$(SRAM)_fast_1p32V_m55C.lib

$(REVC_DIR)/eco.inputs: $(ECO_C_INPUTS) FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(REVC_DIR)/final.odb $(REVC_DIR)/final.def $(REVC_DIR)/final.v $(REVC_DIR)/final_slow.spef $(REVC_DIR)/final_fast.spef $(REVC_DIR)/scan_chains.txt &: $(REVC_DIR)/eco.inputs
	$(call revc_logged,BUILD_DIR=$(REVA_DIR) START_BUILD_DIR=$(REVB_DIR) ECO_BUILD_DIR=$(REVC_DIR) ECO_EDITS=eco/revc_edits.tcl $(PNR) flow/eco_c.tcl,eco_c)
	@cat $(REVC_DIR)/reports/eco_c_summary.txt

$(REVC_DIR)/gds.inputs: $(REVC_DIR)/final.def flow/gds.py $(LEF_FILES) $(GDS_FILES) $(PLATFORM_DIR)/sg13g2.map FORCE
	$(call hash_inputs,klayout -v)

$(REVC_DIR)/final.gds: $(REVC_DIR)/gds.inputs
	$(call revc_logged,klayout -zz -r flow/gds.py -rd def=$(REVC_DIR)/final.def -rd gds=$@ \
	  -rd lefs="$(LEF_FILES)" -rd layouts="$(GDS_FILES)" -rd map=$(PLATFORM_DIR)/sg13g2.map -rd top=che,gds)
	@tail -n 3 $(REVC_DIR)/logs/gds.log

eco-c: $(REVC_DIR)/synth.v $(REVC_DIR)/final.def $(REVC_DIR)/final.v $(REVC_DIR)/final.gds

# the spare flops that hold revision C's new registers, for the equivalence proof
REVC_REGISTERS := spare_channel1_05_flop=u_regs.impulse_off spare_channel1_04_flop=u_regs.impulse_status

# revision C's hand-off views from its routed design, with the ECO's edits,
# script and tables beside them
.PHONY: views-c
views-c: $(REVC_DIR)/final.odb $(REVC_DIR)/final.gds
	$(MAKE) views check-views VIEW_SOURCE=$(REVC_DIR)
	@mkdir -p $(REVC_DIR)/handoff/eco
	cp eco/revc_edits.tcl flow/eco_c.tcl $(REVC_DIR)/reports/eco_c_spares.txt $(REVC_DIR)/reports/eco_c_nets.txt \
	  $(REVC_DIR)/scan_chains.txt $(REVC_DIR)/handoff/eco/

# pictures of revision C's layout with the nets whose pins changed
.PHONY: picture-c
picture-c: $(REVC_DIR)/final.def flow/picture_eco.tcl
	$(call revc_logged,ECO_BUILD_DIR=$(REVC_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture_eco.tcl,picture_c)
	test -s $(REVC_DIR)/final_changes.png && test -s $(REVC_DIR)/final_changes_zoom.png
