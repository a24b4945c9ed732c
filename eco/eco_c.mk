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
# A case of its own replaces revision B's of the same name. Each trace must equal revision
# B's trace of its case, or the trace of revision A or B that the case names (equal), with
# the est_ ports and stimulus exact and the new register bits masked. The model checks that
# here, and the bench checks the RTL against the other revision's trace itself.
CASES_C_DIR := build/cases_c
CASE_C_OWN := $(sort $(wildcard tests/cases/revc/*.case))
CASE_C_FILES := $(CASE_C_OWN) $(filter-out $(addprefix tests/cases/,$(notdir $(CASE_C_OWN))) \
	$(addprefix tests/cases/revb/,$(notdir $(CASE_C_OWN))),$(CASE_B_FILES))

# the cases of revisions A and B are hashed too, since a case of its own may include them
$(CASES_C_DIR)/cases.inputs: model/che_model.py model/make_cases.py $(sort $(CASE_C_FILES) $(CASE_FILES) $(CASE_B_OWN)) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CASES_C_DIR)/cases.done: $(CASES_C_DIR)/cases.inputs $(CASES_DIR)/cases.done $(CASES_B_DIR)/cases.done
	python3 model/make_cases.py --revision C -o $(CASES_C_DIR) -j 3 --reference A=$(CASES_DIR) \
	  --reference B=$(CASES_B_DIR) --equal B $(CASE_C_FILES)
	@touch $@

cases-c: $(CASES_C_DIR)/cases.done

# the comparison must fail on revision A's workload with CTRL[1] left at 0 in its CTRL writes
.PHONY: cases-c-fault
CASES_C_FAULT_DIR := build/cases_c_fault

cases-c-fault: $(CASES_DIR)/cases.done
	@mkdir -p $(CASES_C_FAULT_DIR)
	printf 'ctrl 0\nimpulse random\nequal A workload\ninclude tests/cases/workload.case\n' \
	  > $(CASES_C_FAULT_DIR)/impulse.case
	python3 model/make_cases.py --revision C -o $(CASES_C_FAULT_DIR) -j 1 --reference A=$(CASES_DIR) \
	  $(CASES_C_FAULT_DIR)/impulse.case > $(CASES_C_FAULT_DIR)/impulse.out 2>&1; test $$? -eq 1
	grep -q 'differs from $(CASES_DIR)/workload.car at trace cycle' $(CASES_C_FAULT_DIR)/impulse.out

# Run an ECO step with its log in the revision C build; on a failure the end of the log is shown.
define revc_logged
	@mkdir -p $(REVC_DIR)/logs
	$(1) > $(REVC_DIR)/logs/$(2).log 2>&1 || { tail -n 30 $(REVC_DIR)/logs/$(2).log; exit 1; }
endef

# revision C's RTL through the synthesis script of revision A, for the
# equivalence proofs of the layout's netlist
.PHONY: revc-synth eco-c
revc-synth: $(REVC_DIR)/synth.v

$(REVC_DIR)/synth.inputs: $(REVC_RTL_FILES) tools/synth.tcl $(BASE_SDC_FILES) FORCE
	$(call hash_inputs,$(SYNTH_VERSION))

$(REVC_DIR)/synth.v: $(REVC_DIR)/synth.inputs
	$(call revc_logged,$(SYNTH) tools/synth.tcl $(REVC_DIR) $(REVC_RTL_FILES),synth)

# the spares' edits on revision B's routed database, and the routing of the
# changed nets only
ECO_C_INPUTS := $(REVB_DIR)/final.odb $(REVB_DIR)/final_slow.spef $(REVB_DIR)/final_fast.spef $(REVB_DIR)/scan_chains.txt \
	$(REVA_DIR)/views/rcx_max.rules $(REVA_DIR)/views/rcx_min.rules eco/revc_edits.tcl flow/eco_c.tcl \
	flow/routing_layers.tcl tools/route_hooks.tcl $(SETTINGS) $(BASE_SDC_FILES) \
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

# scan shift through every chain of revision C, and the same run with a broken chain
.PHONY: eco-c-scan-sim eco-c-scan-sim-fault
eco-c-scan-sim: $(REVC_DIR)/final.odb
	$(MAKE) scan-sim SCAN_DB=$(REVC_DIR)/final.odb SCAN_CHAINS=$(REVC_DIR)/scan_chains.txt SCAN_BUILD=$(REVC_DIR)/scan

eco-c-scan-sim-fault: $(REVC_DIR)/final.odb
	$(MAKE) scan-sim-fault SCAN_DB=$(REVC_DIR)/final.odb SCAN_CHAINS=$(REVC_DIR)/scan_chains.txt SCAN_BUILD=$(REVC_DIR)/scan

# Proofs of revision C's two register bits on the register file: CTRL[1]
# takes every CTRL write, STATUS[5] is set over a clear in the same cycle,
# rst_n clears both and reads return them; the cover reaches a set and a clear
# in one cycle, and a copy whose clear wins must fail.
.PHONY: formal-revc
formal-revc: $(REVC_DIR)/rtl.done
	@rm -rf $(FORMAL_DIR)/impulse_bits_prove $(FORMAL_DIR)/impulse_bits_cover $(FORMAL_DIR)/impulse_bits_clear_wins
	@mkdir -p $(FORMAL_DIR)/clear_wins
	cp $(REVC_DIR)/rtl/che_regs.sv $(FORMAL_DIR)/clear_wins/che_regs.sv
	patch -s $(FORMAL_DIR)/clear_wins/che_regs.sv tb/formal/faults/clear_wins.patch
	cd tb/formal && sby -f impulse_bits.sby -d $(FORMAL_DIR)/impulse_bits_prove prove
	cd tb/formal && sby -f impulse_bits.sby -d $(FORMAL_DIR)/impulse_bits_cover set_over_clear
	cd tb/formal && sby -f impulse_bits.sby -d $(FORMAL_DIR)/impulse_bits_clear_wins clear_wins; test $$? -eq 2
