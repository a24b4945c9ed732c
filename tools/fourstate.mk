# Four-state run of the RTL in Poppy: no control output may be unknown once the resets have
# acted. The SRAM macros run on the kit's functional models, the clock gate on its cell model.

PDK_ROOT ?= /opt/pdk
FOURSTATE_BUILD ?= build/fourstate
FOURSTATE_SEED ?= 1
FOURSTATE_MODELS = \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# half of clk's period in ns, from a design description
fourstate_half_period = $(shell python3 -c 'import json, sys; print([clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"][0] / 2)' $(1) 2>/dev/null)

# The bench runs clk at 8 ns, so a copy of it gets the configuration's half period.
# Arguments: the folder name, the RTL files, clk's half period.
define fourstate_prepare
	test -n "$(strip $(2))" && test -n "$(3)"
	rm -rf $(FOURSTATE_BUILD)/$(1)
	mkdir -p $(FOURSTATE_BUILD)/$(1)
	sed 's/^\( *\)#4\.0 clk = ~clk;$$/\1#$(3) clk = ~clk;/' tb/che_xcheck_tb.sv > $(FOURSTATE_BUILD)/$(1)/che_xcheck_tb.sv
	test $$(grep -cF '#$(3) clk = ~clk;' $(FOURSTATE_BUILD)/$(1)/che_xcheck_tb.sv) -eq 1
	printf '%s\n' -DFUNCTIONAL $(2) $(addprefix -v ,$(FOURSTATE_MODELS)) \
		$(FOURSTATE_BUILD)/$(1)/che_xcheck_tb.sv > $(FOURSTATE_BUILD)/$(1)/files.f
endef

fourstate_sim = poppy sim -f $(FOURSTATE_BUILD)/$(1)/files.f --top che_xcheck_tb --seed $(FOURSTATE_SEED) \
	--timescale 1ns/1ps > $(FOURSTATE_BUILD)/$(1)/fourstate.log 2>&1

# Run one configuration from its design description: the folder name and the description.
define fourstate_run
	$(call fourstate_prepare,$(1),$(call read_files,$(2)),$(call fourstate_half_period,$(2)))
	$(call fourstate_sim,$(1)); \
	status=$$?; \
	tail -n 12 $(FOURSTATE_BUILD)/$(1)/fourstate.log | sed 's/^/$(1): /'; \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(FOURSTATE_BUILD)/$(1)/fourstate.log
endef

.PHONY: fourstate fourstate-a fourstate-b fourstate-c fourstate-133 fourstate-fault

fourstate: fourstate-a fourstate-b fourstate-c fourstate-133

fourstate-a:
	$(call fourstate_run,che,design.json)

fourstate-b: build/che_b/rtl.done
	$(call fourstate_run,che_b,eco/design_b.json)

fourstate-c: build/che_c/rtl.done
	$(call fourstate_run,che_c,eco/design_c.json)

# The grade's RTL rule exists only in a make with GRADE set. Revision C's copy is made
# here first, so that a parallel make builds it once.
fourstate-133: build/che_c/rtl.done
	$(MAKE) GRADE=che_133 build/che_133/rtl.done
	$(call fourstate_run,che_133,grade/che_133/design.json)

# Revision C with the reset of the combiner's valid8 removed, so est_valid is unknown in
# the first cycle after reset. The run must fail on it.
FOURSTATE_FAULT_RTL = $(patsubst build/che_c/rtl/%,$(FOURSTATE_BUILD)/fault/rtl/%,$(call read_files,eco/design_c.json))

fourstate-fault: build/che_c/rtl.done
	$(call fourstate_prepare,fault,$(FOURSTATE_FAULT_RTL),$(call fourstate_half_period,eco/design_c.json))
	cp -r build/che_c/rtl $(FOURSTATE_BUILD)/fault/rtl
	sed -i '/^      valid8 <= 1.b0;$$/d' $(FOURSTATE_BUILD)/fault/rtl/che_combiner.sv
	test $$(diff build/che_c/rtl/che_combiner.sv $(FOURSTATE_BUILD)/fault/rtl/che_combiner.sv | grep -c '^<') -eq 1
	$(call fourstate_sim,fault); test $$? -eq 1
	tail -n 12 $(FOURSTATE_BUILD)/fault/fourstate.log | sed 's/^/fault: /'
	grep -q '^XCHECK FAIL' $(FOURSTATE_BUILD)/fault/fourstate.log
