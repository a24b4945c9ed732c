# che: synthesis, layout and the final views

include tools/tools.mk
include tools/fourstate.mk

# the files that a design description lists
read_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

# A grade (GRADE=che_133) is the same flow with inputs of its own: its design
# description (the RTL), its constraints (the period) and its settings file,
# all set in grade/GRADE.mk, and a build folder of its own. Without GRADE the
# flow builds revision A, and revisions B and C grow from it by their ECOs.

GRADE ?=
ifneq ($(GRADE),)
include grade/$(GRADE).mk
endif

BUILD_DIR ?= build/che
DESIGN_JSON ?= design.json
CONFIG ?= signoff/che.toml
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS ?= 8
export BUILD_DIR PLATFORM_DIR THREADS

B := $(BUILD_DIR)
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
# revision A's RTL, which revisions B and C patch
RTL_FILES := $(call read_files,design.json)
SYNTH_RTL_FILES ?= $(RTL_FILES)
# revision A's constraints, which revisions B and C keep
BASE_SDC_FILES := constraints/che_func.sdc constraints/che_shift.sdc constraints/che_common.sdc
FUNC_SDC ?= constraints/che_func.sdc
SHIFT_SDC ?= constraints/che_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/che_common.sdc
SETTINGS := flow/settings.tcl
GRADE_SETTINGS ?=
# other files that a grade's settings name
GRADE_INPUTS ?=
SETTINGS_FILES := $(SETTINGS) $(GRADE_SETTINGS)
# what the flow's scripts read of a grade; empty for revisions A, B and C
FLOW_ENV := FUNC_SDC=$(FUNC_SDC) GRADE_SETTINGS=$(GRADE_SETTINGS)
LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef

.PHONY: synth floorplan place cts route gds final clock-report early check-floorplan check-floorplan-fault picture congestion clean FORCE

synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
place: $(B)/placed.def
cts: $(B)/cts.def
route: $(B)/final.def
gds: $(B)/final.gds
final: $(B)/final.def $(B)/final.v $(B)/final.gds

# A stage is redone when the content of its inputs changes. Each stage keeps the
# hashes of its inputs and of the tool versions in a file that is only rewritten
# when they differ, so dates alone never start a stage.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(1); echo "PLATFORM_DIR=$(PLATFORM_DIR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a stage with its log; on a failure the end of the log is shown.
define run_logged
	@mkdir -p $(B)/logs
	$(1) > $(B)/logs/$(2).log 2>&1 || { tail -n 30 $(B)/logs/$(2).log; exit 1; }
endef

# synthesis
$(B)/synth.inputs: $(SYNTH_RTL_FILES) $(wildcard $(DESIGN_JSON)) tools/synth.tcl $(SDC_FILES) FORCE
	$(if $(SYNTH_RTL_FILES),,$(error no RTL files listed in $(DESIGN_JSON)))
	$(call hash_inputs,$(SYNTH_VERSION))

$(B)/synth.v: $(B)/synth.inputs
	$(call run_logged,$(FLOW_ENV) $(SYNTH) tools/synth.tcl $(B) $(SYNTH_RTL_FILES),synth)

# The SRAM's Liberty gives A_DOUT's capacitance limit in farads under a pF
# unit, so it reads as zero and repair buffers every read bit in vain. The
# layout reads a copy with the 64 fF that the delay tables cover.
$(B)/views/$(SRAM)_slow_1p08V_125C.lib: $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

$(B)/views/$(SRAM)_fast_1p32V_m55C.lib: $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

VIEWS := $(B)/views/$(SRAM)_slow_1p08V_125C.lib
FAST_VIEWS := $(B)/views/$(SRAM)_fast_1p32V_m55C.lib

# Sign-off extracts with the kit's nominal rules and takes 1.12 times their
# capacitance at the slow corner and 0.88 times at the fast one. The routed
# design is extracted with copies of the rules scaled so, resistance aside.
RC_RULES := $(B)/views/rcx_max.rules $(B)/views/rcx_min.rules

$(B)/views/rcx_max.rules: RC_SCALE = 1.12
$(B)/views/rcx_min.rules: RC_SCALE = 0.88
$(RC_RULES): $(PLATFORM_DIR)/rcx_patterns.rules
	@mkdir -p $(@D)
	awk -v scale=$(RC_SCALE) '/^Metal/ { resistance = /RESOVER/ } \
	  NF == 4 && !resistance && $$1 ~ /^[0-9]/ { $$2 *= scale; $$3 *= scale } { print }' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

# floorplan, scan swap, power grid and placement
$(B)/floorplan.inputs: $(B)/synth.v flow/floorplan.tcl flow/pins.txt $(SETTINGS_FILES) $(GRADE_INPUTS) $(SDC_FILES) $(VIEWS) FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(B)/floorplan.odb $(B)/floorplan.def &: $(B)/floorplan.inputs
	$(call run_logged,$(FLOW_ENV) $(PNR) flow/floorplan.tcl,floorplan)

$(B)/scan.inputs: $(B)/floorplan.odb flow/scan_swap.tcl $(SETTINGS_FILES) FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(B)/scan.odb: $(B)/scan.inputs
	$(call run_logged,$(FLOW_ENV) $(PNR) flow/scan_swap.tcl,scan_swap)

$(B)/pdn.inputs: $(B)/scan.odb flow/pdn.tcl $(SETTINGS_FILES) FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(B)/pdn.odb: $(B)/pdn.inputs
	$(call run_logged,$(FLOW_ENV) $(PNR) flow/pdn.tcl,pdn)

$(B)/place.inputs: $(B)/pdn.odb flow/place.tcl flow/pin_cells.tcl flow/spares.tcl flow/fences.tcl flow/reset_tree.tcl flow/clock_gate_clones.tcl flow/routing_layers.tcl $(SETTINGS_FILES) $(SDC_FILES) $(VIEWS) FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(B)/placed.odb $(B)/placed.def &: $(B)/place.inputs
	$(call run_logged,$(FLOW_ENV) $(PNR) flow/place.tcl,place)
	@cat $(B)/reports/place_summary.txt

# clock trees, with timing repaired on propagated clocks at the slow and fast corners
$(B)/cts.inputs: $(B)/placed.odb flow/cts.tcl flow/pin_cells.tcl flow/clock_report.tcl flow/fences.tcl flow/routing_layers.tcl tools/cts_hooks.tcl $(SETTINGS_FILES) $(SDC_FILES) $(VIEWS) $(FAST_VIEWS) $(RC_RULES) FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(B)/cts.odb $(B)/cts.def &: $(B)/cts.inputs
	$(call run_logged,$(FLOW_ENV) $(PNR) flow/cts.tcl,cts)
	@cat $(B)/reports/cts_summary.txt $(B)/reports/cts_clock.txt

# routing: global route and its repair, detailed route, then fill, checks and the final views
ROUTE_INPUTS := flow/route.tcl flow/clock_report.tcl flow/fences.tcl flow/routing_layers.tcl tools/route_hooks.tcl $(SETTINGS_FILES) $(SDC_FILES) $(VIEWS) $(FAST_VIEWS) $(RC_RULES)

$(B)/route_global.inputs: $(B)/cts.odb $(ROUTE_INPUTS) FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(B)/route_global.odb: $(B)/route_global.inputs
	$(call run_logged,ROUTE_STEP=global $(FLOW_ENV) $(PNR) flow/route.tcl,route_global)

$(B)/route_detail.inputs: $(B)/route_global.odb $(ROUTE_INPUTS) FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(B)/route_detail.odb: $(B)/route_detail.inputs
	$(call run_logged,ROUTE_STEP=detail $(FLOW_ENV) $(PNR) flow/route.tcl,route_detail)

$(B)/final.inputs: $(B)/route_detail.odb $(ROUTE_INPUTS) FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(B)/final.odb $(B)/final.def $(B)/final.v $(B)/final_slow.spef $(B)/final_fast.spef &: $(B)/final.inputs
	$(call run_logged,ROUTE_STEP=final $(FLOW_ENV) $(PNR) flow/route.tcl,route_final)
	@cat $(B)/reports/route_summary.txt

# clock arrivals at the registers and the SRAMs on the routed, extracted design
clock-report: $(B)/final.odb
	$(call run_logged,CLOCK_STAGE=final $(FLOW_ENV) $(PNR) flow/clock_report.tcl,clock_report)
	@cat $(B)/reports/final_clock.txt

# GDS: the final DEF with the kit's cell and SRAM layouts
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM).gds

$(B)/gds.inputs: $(B)/final.def flow/gds.py $(LEF_FILES) $(GDS_FILES) $(PLATFORM_DIR)/sg13g2.map FORCE
	$(call hash_inputs,klayout -v)

$(B)/final.gds: $(B)/gds.inputs
	$(call run_logged,klayout -zz -r flow/gds.py -rd def=$(B)/final.def -rd gds=$@ \
	  -rd lefs="$(LEF_FILES)" -rd layouts="$(GDS_FILES)" -rd map=$(PLATFORM_DIR)/sg13g2.map -rd top=che,gds)
	@tail -n 3 $(B)/logs/gds.log

# sign-off of the constraints on the placed design
early: $(B)/placed.def
	signoff run $(CONFIG) --early $(B)/placed.def

# floorplan and scan targets of the placed design
CHECK_FLOORPLAN = python3 flow/check_floorplan.py --settings $(SETTINGS) --netlist $(B)/synth.v $(addprefix --lef ,$(LEF_FILES))

check-floorplan: $(B)/placed.def
	$(CHECK_FLOORPLAN) --def $(B)/placed.def

# The check must pass on a small DEF with the placed design's outline, rows and
# macros only, and report a miss (exit 1, not a crash) once the first macro of
# that DEF is turned to R180, which DEF writes as S.
check-floorplan-fault: $(B)/placed.def
	@mkdir -p $(B)/check
	awk '/^COMPONENTS/ { print "COMPONENTS 15 ;"; keep = 1; next } /^END COMPONENTS/ { print; keep = 0; next } \
	     /^(PINS|NETS|SPECIALNETS|BLOCKAGES) / { skip = 1 } /^END (PINS|NETS|SPECIALNETS|BLOCKAGES)/ { skip = 0; next } \
	     keep { if ($$3 == "$(SRAM)") print; next } !skip' $(B)/placed.def > $(B)/check/macros.def
	$(CHECK_FLOORPLAN) --only macros --def $(B)/check/macros.def
	sed '0,/\($(SRAM) + FIXED ( [0-9]* [0-9]* )\) N /s//\1 S /' $(B)/check/macros.def > $(B)/check/rotated.def
	grep -q ') S + HALO' $(B)/check/rotated.def
	$(CHECK_FLOORPLAN) --only macros --def $(B)/check/rotated.def > $(B)/check/rotated.log 2>&1; test $$? -eq 1
	cat $(B)/check/rotated.log
	grep -q 'orientation S, expected R0' $(B)/check/rotated.log

# layout pictures, placed and routed
picture: $(B)/placed.png $(B)/final.png

$(B)/placed.png $(B)/final.png: $(B)/%.png: $(B)/%.def flow/picture.tcl $(SETTINGS_FILES)
	$(call run_logged,PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen $(FLOW_ENV) openroad -no_splash -exit flow/picture.tcl,picture_$*)
	test -s $@

# congestion maps of the global route after placement and after the tree
congestion: $(B)/congestion.png $(B)/route_congestion.png

$(B)/congestion.png: $(B)/placed.odb flow/congestion.tcl $(SETTINGS_FILES)
	$(call run_logged,CONGESTION_STAGE=place $(FLOW_ENV) $(PNR) flow/congestion.tcl,congestion)
	test -s $@

$(B)/route_congestion.png: $(B)/route_global.odb flow/congestion.tcl $(SETTINGS_FILES)
	$(call run_logged,CONGESTION_STAGE=route $(FLOW_ENV) $(PNR) flow/congestion.tcl,route_congestion)
	test -s $@

clean:
	rm -rf $(B)

include checks.mk
include eco/eco.mk
include eco/eco_c.mk
include eco/eco_c_checks.mk
include views.mk
include ports.mk
include antenna.mk
include tools/scan.mk
include tools/equiv.mk
include grade/grade.mk
include grade/supply.mk
include grade/path_groups.mk
include grade/bench_sweep.mk
include grade/digests.mk
include docs.mk
