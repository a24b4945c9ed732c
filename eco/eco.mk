# Revision B: the RTL patch applied to a copy of the frozen tree, and the ECO
# that takes revision A's routed database to revision B

REVA_DIR := build/che
REVB_DIR := build/che_b
REVB_RTL_FILES = $(patsubst rtl/%,$(REVB_DIR)/rtl/%,$(RTL_FILES))
ECO_DIR := $(REVB_DIR)/eco
STDCELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: revb-rtl revb-synth eco eco-plan eco-plan-fault eco-scan-sim eco-scan-sim-fault

revb-rtl: $(REVB_DIR)/rtl.done

$(REVB_DIR)/rtl.done: $(RTL_FILES) eco/revb_rtl.patch
	rm -rf $(REVB_DIR)/rtl
	mkdir -p $(REVB_DIR)
	cp -r rtl $(REVB_DIR)/rtl
	cd $(REVB_DIR) && patch -s -p1 < $(CURDIR)/eco/revb_rtl.patch
	touch $@

$(REVB_RTL_FILES): $(REVB_DIR)/rtl.done ;

# Run an ECO step with its log in the revision B build; on a failure the end of the log is shown.
define eco_logged
	@mkdir -p $(REVB_DIR)/logs
	$(1) > $(REVB_DIR)/logs/$(2).log 2>&1 || { tail -n 30 $(REVB_DIR)/logs/$(2).log; exit 1; }
endef

# revision B's RTL through the synthesis script of revision A
revb-synth: $(REVB_DIR)/synth.v

$(REVB_DIR)/synth.inputs: $(REVB_RTL_FILES) tools/synth.tcl $(BASE_SDC_FILES) FORCE
	$(call hash_inputs,$(SYNTH_VERSION))

$(REVB_DIR)/synth.v: $(REVB_DIR)/synth.inputs
	$(call eco_logged,$(SYNTH) tools/synth.tcl $(REVB_DIR) $(REVB_RTL_FILES),synth)

# connectivity of revision A's routed database and of revision B's netlist
$(ECO_DIR)/start.txt: $(REVA_DIR)/final.odb flow/eco_dump.tcl $(SETTINGS)
	@mkdir -p $(@D)
	$(call eco_logged,DUMP_SOURCE=$< DUMP_FILE=$@ $(PNR) flow/eco_dump.tcl,eco_dump_start)

$(ECO_DIR)/target.txt: $(REVB_DIR)/synth.v flow/eco_dump.tcl $(SETTINGS)
	@mkdir -p $(@D)
	$(call eco_logged,DUMP_SOURCE=$< DUMP_FILE=$@ $(PNR) flow/eco_dump.tcl,eco_dump_target)

# Revision A's netlist with revision B's new registers, unread, so that the
# equivalence check can pair every register by name and list what changed.
$(ECO_DIR)/phantoms.v: $(REVA_DIR)/synth.v $(ECO_DIR)/start.txt $(ECO_DIR)/target.txt flow/eco_cones.py
	python3 flow/eco_cones.py phantoms --start $(ECO_DIR)/start.txt --target $(ECO_DIR)/target.txt \
	  --liberty $(STDCELL_SLOW_LIB) --netlist $(REVA_DIR)/synth.v --output $@

# the cones of the changed registers as edits of revision A
eco-plan: $(ECO_DIR)/edits.tcl

$(ECO_DIR)/edits.tcl: $(ECO_DIR)/start.txt $(ECO_DIR)/target.txt $(ECO_DIR)/differences.txt flow/eco_cones.py
	$(call eco_logged,python3 flow/eco_cones.py plan --start $(ECO_DIR)/start.txt --target $(ECO_DIR)/target.txt \
	  --liberty $(STDCELL_SLOW_LIB) --differences $(ECO_DIR)/differences.txt --scan-cell sg13g2_sdfrbp_1 --edits $@,eco_plan)
	@tail -n +2 $(REVB_DIR)/logs/eco_plan.log | head -n 3

# edits, placement, clock and scan, repair, routing and fill on revision A's database
ECO_INPUTS := $(REVA_DIR)/final.odb $(REVA_DIR)/final_slow.spef $(REVA_DIR)/final_fast.spef \
	$(REVA_DIR)/views/rcx_max.rules $(REVA_DIR)/views/rcx_min.rules $(REVA_DIR)/scan_chains.txt $(ECO_DIR)/edits.tcl flow/eco.tcl \
	flow/fences.tcl flow/routing_layers.tcl tools/route_hooks.tcl $(SETTINGS) $(BASE_SDC_FILES) \
	$(REVA_DIR)/views/$(SRAM)_slow_1p08V_125C.lib $(REVA_DIR)/views/$(SRAM)_fast_1p32V_m55C.lib

$(REVB_DIR)/eco.inputs: $(ECO_INPUTS) FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(REVB_DIR)/final.odb $(REVB_DIR)/final.def $(REVB_DIR)/final.v $(REVB_DIR)/final_slow.spef $(REVB_DIR)/final_fast.spef $(REVB_DIR)/scan_chains.txt &: $(REVB_DIR)/eco.inputs
	$(call eco_logged,BUILD_DIR=$(REVA_DIR) ECO_BUILD_DIR=$(REVB_DIR) ECO_EDITS=$(ECO_DIR)/edits.tcl $(PNR) flow/eco.tcl,eco)
	@cat $(REVB_DIR)/reports/eco_summary.txt

$(REVB_DIR)/gds.inputs: $(REVB_DIR)/final.def flow/gds.py $(LEF_FILES) $(GDS_FILES) $(PLATFORM_DIR)/sg13g2.map FORCE
	$(call hash_inputs,klayout -v)

$(REVB_DIR)/final.gds: $(REVB_DIR)/gds.inputs
	$(call eco_logged,klayout -zz -r flow/gds.py -rd def=$(REVB_DIR)/final.def -rd gds=$@ \
	  -rd lefs="$(LEF_FILES)" -rd layouts="$(GDS_FILES)" -rd map=$(PLATFORM_DIR)/sg13g2.map -rd top=che,gds)
	@tail -n 3 $(REVB_DIR)/logs/gds.log

eco: $(REVB_DIR)/synth.v $(REVB_DIR)/final.def $(REVB_DIR)/final.v $(REVB_DIR)/final.gds

# scan shift through every chain of revision B, and the same run with a broken chain
eco-scan-sim: $(REVB_DIR)/final.odb
	$(MAKE) scan-sim SCAN_DB=$(REVB_DIR)/final.odb SCAN_CHAINS=$(REVB_DIR)/scan_chains.txt SCAN_BUILD=$(REVB_DIR)/scan

eco-scan-sim-fault: $(REVB_DIR)/final.odb
	$(MAKE) scan-sim-fault SCAN_DB=$(REVB_DIR)/final.odb SCAN_CHAINS=$(REVB_DIR)/scan_chains.txt SCAN_BUILD=$(REVB_DIR)/scan

# The plan must refuse a list of changed registers that lacks one which
# simulation shows changed: here stage6_power, whose load now depends on the
# suppression flags.
eco-plan-fault: $(ECO_DIR)/start.txt $(ECO_DIR)/target.txt $(ECO_DIR)/differences.txt flow/eco_cones.py
	@mkdir -p $(ECO_DIR)/fault
	grep -v '^u_pex.stage6_power' $(ECO_DIR)/differences.txt > $(ECO_DIR)/fault/differences.txt
	test $$(wc -l < $(ECO_DIR)/fault/differences.txt) -eq $$(( $$(wc -l < $(ECO_DIR)/differences.txt) - 1 ))
	python3 flow/eco_cones.py plan --start $(ECO_DIR)/start.txt --target $(ECO_DIR)/target.txt \
	  --liberty $(STDCELL_SLOW_LIB) --differences $(ECO_DIR)/fault/differences.txt --scan-cell sg13g2_sdfrbp_1 \
	  --edits $(ECO_DIR)/fault/edits.tcl > $(ECO_DIR)/fault/plan.log 2>&1; test $$? -eq 1
	cat $(ECO_DIR)/fault/plan.log
	grep -q 'simulation finds changes that the list lacks: u_pex.stage6_power' $(ECO_DIR)/fault/plan.log
