# Four-state run of the RTL in Poppy: no control output may be unknown once the resets have
# acted. The SRAM macros run on the kit's functional models, the clock gate on its cell model.

PDK_ROOT ?= /opt/pdk
FOURSTATE_BUILD ?= build/fourstate
FOURSTATE_SEED ?= 1
FOURSTATE_RTL ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FOURSTATE_MODELS = \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: fourstate
fourstate:
	mkdir -p $(FOURSTATE_BUILD)
	printf '%s\n' -DFUNCTIONAL $(FOURSTATE_RTL) $(addprefix -v ,$(FOURSTATE_MODELS)) \
		tb/che_xcheck_tb.sv > $(FOURSTATE_BUILD)/files.f
	poppy sim -f $(FOURSTATE_BUILD)/files.f --top che_xcheck_tb --seed $(FOURSTATE_SEED) \
		--timescale 1ns/1ps > $(FOURSTATE_BUILD)/fourstate.log 2>&1; \
	status=$$?; \
	tail -n 12 $(FOURSTATE_BUILD)/fourstate.log; \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(FOURSTATE_BUILD)/fourstate.log
