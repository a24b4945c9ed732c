# The locked testbench on one RTL over a list of clk periods, included by the top Makefile

ifndef SWEEP_RTL
SWEEP_RTL := $(call read_files,grade/che_133/design.json)
endif
SWEEP_CASES ?= build/cases_c
SWEEP_TESTS ?= workload commit regs
SWEEP_PERIODS ?= 7.5 7.55 7.6 7.65 7.7 7.75 7.8 7.85 7.9 7.95 8.0
SWEEP_DIR ?= build/che_133/sweep
SWEEP_JOBS := 4
SWEEP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: bench-sweep bench-sweep-runs bench-sweep-fault

# The SRAM runs on the kit's functional model and the clock gate on its cell model.
PDK_ROOT ?= /opt/pdk
SWEEP_MODELS := \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# bench build, as sign-off builds it
SWEEP_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique
SWEEP_BENCH := $(SWEEP_DIR)/obj/bench

$(SWEEP_DIR)/bench.inputs: $(SWEEP_RTL) tb/che_tb.sv $(SWEEP_MODELS) FORCE
	$(if $(SWEEP_RTL),,$(error no RTL files in SWEEP_RTL))
	$(call hash_inputs,verilator --version; echo $(SWEEP_FLAGS))

$(SWEEP_BENCH): $(SWEEP_DIR)/bench.inputs
	rm -rf $(SWEEP_DIR)/obj
	verilator $(SWEEP_FLAGS) --cc --main --exe --build --build-jobs $(SWEEP_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(SWEEP_DIR)/obj --top-module che_tb -o bench \
	  $(SWEEP_MODELS) $(SWEEP_RTL) tb/che_tb.sv > $(SWEEP_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(SWEEP_DIR)/build.log; exit 1; }
	test -x $@

# One run per period and test, its log in SWEEP_DIR/PERIOD/TEST.log. A run
# always completes, so that every run is seen, and its exit status closes the log.
SWEEP_LOGS := $(foreach period,$(SWEEP_PERIODS),$(foreach test,$(SWEEP_TESTS),$(SWEEP_DIR)/$(period)/$(test).log))

$(SWEEP_LOGS): $(SWEEP_DIR)/%.log: $(SWEEP_BENCH) FORCE
	@mkdir -p $(@D)
	@echo "run $(notdir $*) at $(patsubst %/,%,$(dir $*)) ns"
	@timeout 900 $(SWEEP_BENCH) +verilator+seed+1 +test=$(notdir $*) +cases=$(SWEEP_CASES) \
	  +period_ns=$(patsubst %/,%,$(dir $*)) > $@ 2>&1; echo "exit status $$?" >> $@

bench-sweep-runs: $(SWEEP_LOGS)

# A run passes only with BENCH PASS and exit status 0. A run without a BENCH
# line crashed or timed out, and fails.
bench-sweep: $(SWEEP_BENCH)
	@for test in $(SWEEP_TESTS); do \
	  test -f $(SWEEP_CASES)/$$test.car || { echo "no case $(SWEEP_CASES)/$$test.car"; exit 1; }; \
	done
	$(MAKE) -f $(SWEEP_MAKEFILE) -j $(SWEEP_JOBS) bench-sweep-runs
	@rm -f $(SWEEP_DIR)/sweep.txt
	@failed=0; \
	for period in $(SWEEP_PERIODS); do \
	  for test in $(SWEEP_TESTS); do \
	    log=$(SWEEP_DIR)/$$period/$$test.log; \
	    if grep -qx 'BENCH FAIL' $$log 2>/dev/null; then \
	      result=FAIL; \
	      note=$$(grep -m 1 -E '^(error|mismatch|reference mismatch)' $$log); \
	    elif grep -qx 'BENCH PASS' $$log 2>/dev/null && grep -qx 'exit status 0' $$log; then \
	      result=PASS; \
	      note=; \
	    elif grep -qx 'BENCH PASS' $$log 2>/dev/null; then \
	      result=FAIL; \
	      note=$$(tail -n 1 $$log); \
	    else \
	      result=FAIL; \
	      note="no BENCH line, $$(tail -n 1 $$log 2>&1)"; \
	    fi; \
	    test $$result = PASS || failed=1; \
	    printf '%-6s %-10s %s%s\n' $$period $$test $$result "$${note:+ $$note}" >> $(SWEEP_DIR)/sweep.txt; \
	  done; \
	done; \
	cat $(SWEEP_DIR)/sweep.txt; \
	test $$failed -eq 0 || { echo "bench sweep failed, see $(SWEEP_DIR)/sweep.txt"; exit 1; }

# The sweep must fail at 7.5 ns on revision C's RTL with a COMMIT that copies
# one clk cycle after its access and a forwarded request held through ACK
# (grade/faults/late_commit.patch). The next request then waits for the
# acknowledge to fall, and a COMMIT is acknowledged one reg_clk cycle late at
# some phases of the clocks.
SWEEP_FAULT_DIR := build/che_c/sweep_fault
SWEEP_FAULT_RTL = $(patsubst build/che_c/rtl/%,$(SWEEP_FAULT_DIR)/rtl/%,$(call read_files,eco/design_c.json))

bench-sweep-fault: build/che_c/rtl.done
	rm -rf $(SWEEP_FAULT_DIR)
	mkdir -p $(SWEEP_FAULT_DIR)
	cp -r build/che_c/rtl $(SWEEP_FAULT_DIR)/rtl
	patch -s -d $(SWEEP_FAULT_DIR)/rtl -p1 < grade/faults/late_commit.patch
	$(MAKE) -f $(SWEEP_MAKEFILE) bench-sweep SWEEP_RTL="$(SWEEP_FAULT_RTL)" SWEEP_TESTS=workload \
	  SWEEP_PERIODS=7.5 SWEEP_DIR=$(SWEEP_FAULT_DIR) > $(SWEEP_FAULT_DIR)/fault.log 2>&1; test $$? -ne 0
	cat $(SWEEP_FAULT_DIR)/sweep.txt
	grep -q '^7\.5 *workload *FAIL .*no reg_ack 9 reg_clk cycles after a write of 0x020' $(SWEEP_FAULT_DIR)/sweep.txt
