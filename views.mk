# che: hand-off views of the routed block, included by the top Makefile

# VIEW_SOURCE is the build folder whose routed design the views are written from
# (revision B: make views-b).
VIEW_SOURCE ?= $(B)
VIEWS_DIR := $(VIEW_SOURCE)/handoff
VIEW_LOG := views_$(notdir $(VIEW_SOURCE))
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

VIEW_FILES := $(VIEWS_DIR)/che.gds $(VIEWS_DIR)/che.lef $(VIEWS_DIR)/che.v $(VIEWS_DIR)/che.pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/che_$(corner).lib $(VIEWS_DIR)/che_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/che_$(mode).sdc)

.PHONY: views check-views check-views-fault views-b
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/corner_$(corner).inputs) $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/mode_$(mode).inputs)

views: $(VIEW_FILES)

# revision B's views, from the ECO's routed design
views-b: $(REVB_DIR)/final.odb $(REVB_DIR)/final.gds
	$(MAKE) views check-views VIEW_SOURCE=$(REVB_DIR)

$(VIEWS_DIR)/che.gds: $(VIEW_SOURCE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# abstract and netlists
$(VIEWS_DIR)/layout.inputs: $(VIEW_SOURCE)/final.odb flow/views.tcl $(SETTINGS) FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(VIEWS_DIR)/model/che_abstract.lef $(VIEWS_DIR)/che.v $(VIEWS_DIR)/che.pg.v &: $(VIEWS_DIR)/layout.inputs
	$(call run_logged,VIEW_STEP=layout VIEWS_DIR=$(VIEWS_DIR) VIEW_SOURCE=$(VIEW_SOURCE) $(FLOW_ENV) $(PNR) flow/views.tcl,$(VIEW_LOG)_layout)

# every signal pin with the gate and diffusion area on its net
$(VIEWS_DIR)/che.lef: $(VIEWS_DIR)/model/che_abstract.lef $(VIEW_SOURCE)/final.def flow/lef_antenna.py \
  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef
	python3 flow/lef_antenna.py --abstract $< --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --cell-lef $(PLATFORM_DIR)/lef/$(SRAM).lef --def $(VIEW_SOURCE)/final.def --output $@

# The timing models are written from the functional constraints without
# set_driving_cell, because the model would count the driver into every arc.
$(VIEWS_DIR)/model/che_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	{ echo "# Written by make views: a copy of $<"; cat $<; } > $@

$(VIEWS_DIR)/model/che_common.sdc: constraints/che_common.sdc
	@mkdir -p $(@D)
	{ echo "# Written by make views: $< without its set_driving_cell lines"; grep -v '^ *set_driving_cell ' $<; } > $@
	! grep -q '^ *set_driving_cell' $@

$(B)/views/$(SRAM)_typ_1p20V_25C.lib: $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

MODEL_SDC := $(VIEWS_DIR)/model/che_func.sdc $(VIEWS_DIR)/model/che_common.sdc
CORNER_LIBS := $(VIEWS) $(FAST_VIEWS) $(B)/views/$(SRAM)_typ_1p20V_25C.lib

# parasitics and timing model, one session a corner
$(VIEWS_DIR)/corner_%.inputs: $(VIEW_SOURCE)/final.odb flow/views.tcl $(SETTINGS) $(MODEL_SDC) $(CORNER_LIBS) FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(VIEWS_DIR)/che_%.lib $(VIEWS_DIR)/che_%.spef $(VIEWS_DIR)/model/che_%_ideal_clock.lib: $(VIEWS_DIR)/corner_%.inputs
	$(call run_logged,VIEW_STEP=corner VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEW_SOURCE=$(VIEW_SOURCE) $(FLOW_ENV) $(PNR) flow/views.tcl,$(VIEW_LOG)_$*)

# The reset pins taken from the ideal clock model must come out the same when
# taken again from a copy of the slow model, and the step must fail once on
# an ideal clock model without rst_n and once on a model whose reg_rst_n group
# has lost its closing brace.
RESET_FAULT_DIR := $(VIEW_SOURCE)/check/reset_arcs
RESET_ARCS = VIEW_STEP=reset_arcs VIEW_CORNER=slow VIEW_SOURCE=$(VIEW_SOURCE) $(PNR) flow/views.tcl

.PHONY: reset-arcs-fault

reset-arcs-fault: $(VIEWS_DIR)/che_slow.lib $(VIEWS_DIR)/model/che_slow_ideal_clock.lib
	rm -rf $(RESET_FAULT_DIR)
	mkdir -p $(foreach case,same no_pin open_group,$(RESET_FAULT_DIR)/$(case)/model)
	cp $(VIEWS_DIR)/che_slow.lib $(RESET_FAULT_DIR)/same/che_slow.lib
	cp $(VIEWS_DIR)/model/che_slow_ideal_clock.lib $(RESET_FAULT_DIR)/same/model/che_slow_ideal_clock.lib
	VIEWS_DIR=$(RESET_FAULT_DIR)/same $(RESET_ARCS) > $(RESET_FAULT_DIR)/same.log 2>&1 || { cat $(RESET_FAULT_DIR)/same.log; exit 1; }
	cmp $(VIEWS_DIR)/che_slow.lib $(RESET_FAULT_DIR)/same/che_slow.lib
	cp $(VIEWS_DIR)/che_slow.lib $(RESET_FAULT_DIR)/no_pin/che_slow.lib
	awk '/^    pin\("rst_n"\) \{/ { skip = 1 } !skip { print } skip && /^    \}/ { skip = 0 }' \
	  $(VIEWS_DIR)/model/che_slow_ideal_clock.lib > $(RESET_FAULT_DIR)/no_pin/model/che_slow_ideal_clock.lib
	! grep -q 'pin("rst_n")' $(RESET_FAULT_DIR)/no_pin/model/che_slow_ideal_clock.lib
	VIEWS_DIR=$(RESET_FAULT_DIR)/no_pin $(RESET_ARCS) > $(RESET_FAULT_DIR)/no_pin.log 2>&1; test $$? -eq 1
	grep 'expected one' $(RESET_FAULT_DIR)/no_pin.log
	grep -q "0 lines '    pin(\"rst_n\") {', expected one" $(RESET_FAULT_DIR)/no_pin.log
	cmp $(VIEWS_DIR)/che_slow.lib $(RESET_FAULT_DIR)/no_pin/che_slow.lib
	awk '/^    pin\("reg_rst_n"\) \{/ { pin = 1 } pin && /^    \}$$/ { pin = 0; next } { print }' \
	  $(VIEWS_DIR)/che_slow.lib > $(RESET_FAULT_DIR)/open_group/che_slow.lib
	cp $(VIEWS_DIR)/model/che_slow_ideal_clock.lib $(RESET_FAULT_DIR)/open_group/model/che_slow_ideal_clock.lib
	VIEWS_DIR=$(RESET_FAULT_DIR)/open_group $(RESET_ARCS) > $(RESET_FAULT_DIR)/open_group.log 2>&1; test $$? -eq 1
	grep 'ends on line' $(RESET_FAULT_DIR)/open_group.log
	grep -q "the group '    pin(\"reg_rst_n\") {' ends on line [0-9]* with '  }'" $(RESET_FAULT_DIR)/open_group.log

# constraints of each mode, with the port budgets resolved on the routed tree
$(VIEWS_DIR)/mode_%.inputs: $(VIEWS_DIR)/che_slow.spef flow/views.tcl $(SETTINGS) $(SDC_FILES) $(VIEWS) FORCE
	$(call hash_inputs,$(PNR_VERSION))

# each mode from its own file: revision A's, or the grade's
$(VIEWS_DIR)/che_%.sdc: $(VIEWS_DIR)/mode_%.inputs
	$(call run_logged,VIEW_STEP=mode VIEW_MODE=$* VIEW_MODE_SDC=$(if $(filter func,$*),$(FUNC_SDC),$(SHIFT_SDC)) \
	  VIEWS_DIR=$(VIEWS_DIR) VIEW_SOURCE=$(VIEW_SOURCE) $(FLOW_ENV) $(PNR) flow/views.tcl,$(VIEW_LOG)_$*)

# every view read back against the ports of the netlist
CHECK_VIEWS = python3 flow/check_views.py --netlist $(VIEWS_DIR)/che.v

check-views: $(VIEW_FILES)
	$(CHECK_VIEWS) --power-netlist $(VIEWS_DIR)/che.pg.v --lef $(VIEWS_DIR)/che.lef --gds $(VIEWS_DIR)/che.gds \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(VIEWS_DIR)/che_$(corner).lib --spef $(corner)=$(VIEWS_DIR)/che_$(corner).spef) \
	  $(foreach mode,$(VIEW_MODES),--sdc $(mode)=$(VIEWS_DIR)/che_$(mode).sdc)

# The check must pass on the slow model, and fail once on a copy without the
# pin est_valid and once on a copy whose car_valid arcs hang on reg_clk.
check-views-fault: $(VIEWS_DIR)/che.v $(VIEWS_DIR)/che_slow.lib
	@mkdir -p $(VIEW_SOURCE)/check
	$(CHECK_VIEWS) --liberty slow=$(VIEWS_DIR)/che_slow.lib
	awk '/^    pin\("est_valid"\) \{/ { skip = 1 } !skip { print } skip && /^    \}/ { skip = 0 }' \
	  $(VIEWS_DIR)/che_slow.lib > $(VIEW_SOURCE)/check/che_slow_no_pin.lib
	! grep -q 'pin("est_valid")' $(VIEW_SOURCE)/check/che_slow_no_pin.lib
	$(CHECK_VIEWS) --liberty slow=$(VIEW_SOURCE)/check/che_slow_no_pin.lib > $(VIEW_SOURCE)/check/views_no_pin.log 2>&1; test $$? -eq 1
	cat $(VIEW_SOURCE)/check/views_no_pin.log
	grep -q 'liberty slow: est_valid is missing' $(VIEW_SOURCE)/check/views_no_pin.log
	awk '/^    pin\("car_valid"\) \{/ { pin = 1 } pin && /related_pin : "clk"/ { sub(/"clk"/, "\"reg_clk\"") } \
	  pin && /^    \}/ { pin = 0 } { print }' $(VIEWS_DIR)/che_slow.lib > $(VIEW_SOURCE)/check/che_slow_wrong_clock.lib
	$(CHECK_VIEWS) --liberty slow=$(VIEW_SOURCE)/check/che_slow_wrong_clock.lib > $(VIEW_SOURCE)/check/views_wrong_clock.log 2>&1; test $$? -eq 1
	cat $(VIEW_SOURCE)/check/views_wrong_clock.log
	grep -q 'liberty slow: car_valid has a setup_rising arc from reg_clk' $(VIEW_SOURCE)/check/views_wrong_clock.log

# Port slack of each corner's timing model in a wrapper against the routed
# block, one session a corner. The views are read as they stand and are not
# prerequisites, so these targets never start a layout or view step, and the
# tables are written afresh on every call.
COMPARE_DIR := $(VIEWS_DIR)/compare
COMPARE_TABLES := $(foreach corner,$(VIEW_CORNERS),$(COMPARE_DIR)/ports_$(corner).txt)
# largest optimism allowed, half of the 50 ps hold uncertainty
COMPARE_BOUND_PS ?= 25
COMPARE_VIEWS = python3 flow/compare_views.py --netlist $(VIEWS_DIR)/che.v --bound-ps $(COMPARE_BOUND_PS)

.PHONY: compare-views compare-views-fault

compare-views: $(COMPARE_TABLES)
	$(COMPARE_VIEWS) $(foreach corner,$(VIEW_CORNERS),--table $(corner)=$(COMPARE_DIR)/ports_$(corner).txt) \
	  > $(COMPARE_DIR)/summary.txt; status=$$?; cat $(COMPARE_DIR)/summary.txt; exit $$status

$(COMPARE_DIR)/ports_%.txt: FORCE
	@mkdir -p $(@D)
	rm -f $@
	$(call run_logged,COMPARE_CORNER=$* COMPARE_TABLE=$@ VIEWS_DIR=$(VIEWS_DIR) VIEW_SOURCE=$(VIEW_SOURCE) $(FLOW_ENV) $(PNR) flow/compare_views.tcl,$(VIEW_LOG)_compare_$*)

# The check must fail once on a copy of the slow table without est_valid and
# once on a copy whose car_valid hold difference lies 10 ps beyond the bound.
# Neither miss may be in the check of the table itself.
COMPARE_FAULT_DIR := $(COMPARE_DIR)/fault

compare-views-fault:
	@mkdir -p $(COMPARE_FAULT_DIR)
	test -s $(COMPARE_DIR)/ports_slow.txt
	$(COMPARE_VIEWS) --table slow=$(COMPARE_DIR)/ports_slow.txt > $(COMPARE_FAULT_DIR)/table.log 2>&1; test $$? -le 1
	! grep -q 'est_valid .* is absent\|car_valid input_hold .* is optimistic' $(COMPARE_FAULT_DIR)/table.log
	awk '$$1 != "est_valid"' $(COMPARE_DIR)/ports_slow.txt > $(COMPARE_FAULT_DIR)/ports_no_port.txt
	grep -q '^est_valid ' $(COMPARE_DIR)/ports_slow.txt
	! grep -q '^est_valid ' $(COMPARE_FAULT_DIR)/ports_no_port.txt
	$(COMPARE_VIEWS) --table slow=$(COMPARE_FAULT_DIR)/ports_no_port.txt > $(COMPARE_FAULT_DIR)/no_port.log 2>&1; test $$? -eq 1
	grep 'est_valid' $(COMPARE_FAULT_DIR)/no_port.log
	grep -q 'slow: est_valid output_late is absent from the table' $(COMPARE_FAULT_DIR)/no_port.log
	awk -v shift=$(COMPARE_BOUND_PS) '$$1 == "car_valid" && $$2 == "input_hold" { \
	  $$4 = sprintf("%.4f", $$3 + (shift + 10) / 1000); $$5 = sprintf("%+.1f", ($$4 - $$3) * 1000) } { print }' \
	  $(COMPARE_DIR)/ports_slow.txt > $(COMPARE_FAULT_DIR)/ports_optimistic.txt
	$(COMPARE_VIEWS) --table slow=$(COMPARE_FAULT_DIR)/ports_optimistic.txt > $(COMPARE_FAULT_DIR)/optimistic.log 2>&1; test $$? -eq 1
	grep 'car_valid' $(COMPARE_FAULT_DIR)/optimistic.log
	grep -q 'slow: car_valid input_hold +[0-9.]* ps is optimistic beyond the bound' $(COMPARE_FAULT_DIR)/optimistic.log
