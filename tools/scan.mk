# Scan shift simulation of the laid-out netlist in Poppy, included by the top Makefile

PDK_ROOT ?= /opt/pdk
SCAN_DB ?= $(BUILD_DIR)/placed.odb
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
SCAN_BUILD ?= $(BUILD_DIR)/scan
SCAN_NETLIST = $(SCAN_BUILD)/$(notdir $(SCAN_DB:.odb=.v))
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
SCAN_MODELS = \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_SIM = poppy sim --top che_scan_tb --seed $(SCAN_SEED) -nospecify --timescale 1ns/1ps \
	--threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)

.PHONY: scan-sim scan-sim-fault

# netlist of the database
$(SCAN_NETLIST): $(SCAN_DB) flow/write_netlist.tcl flow/settings.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$(SCAN_DB) NETLIST_FILE=$@ $(PNR) flow/write_netlist.tcl > $(@:.v=.log) 2>&1 \
		|| { tail -n 20 $(@:.v=.log); rm -f $@; exit 1; }
	test -s $@

# File list, and the chain lengths as plusargs. Every line of the chain record
# must read "CHAIN INSTANCE" with a chain from 0 to 15, and the record must hold
# every scan flop of the netlist but the spares whose scan enable is still on a
# tie cell. A spare flop that an ECO has stitched, with its scan enable on the
# scan-enable tree, counts like any other.
define scan_inputs
printf '%s\n' -DFUNCTIONAL $(SCAN_NETLIST) $(addprefix -v ,$(SCAN_MODELS)) tb/che_scan_tb.sv > $(SCAN_BUILD)/files.f
awk 'NF != 2 || $$1 !~ /^[0-9]+$$/ || $$1 > 15 { print FILENAME ":" FNR ": not a chain line: " $$0 > "/dev/stderr"; bad = 1; exit 1 } \
     { count[$$1]++ } \
     END { if (bad || NR == 0) exit 1; for (chain = 0; chain < 16; chain++) printf "+scan_length%d=%d\n", chain, count[chain] }' \
	$(SCAN_CHAINS) > $(SCAN_BUILD)/chain_lengths.f
flops=$$(awk 'BEGIN { RS = ";" } \
     $$1 ~ /^sg13g2_tie/ && match($$0, /\.L_(LO|HI)\([^)]*\)/) { net = substr($$0, RSTART + 6, RLENGTH - 7); gsub(/[ \n]/, "", net); tied[net] = 1; next } \
     $$1 ~ /^sg13g2_sdf/ { count++; name[count] = $$2; enable[count] = ""; \
       if (match($$0, /\.SCE\([^)]*\)/)) { enable[count] = substr($$0, RSTART + 5, RLENGTH - 6); gsub(/[ \n]/, "", enable[count]) } } \
     END { for (flop = 1; flop <= count; flop++) if (name[flop] !~ /^spare_/ || !(enable[flop] in tied)) chained++; print chained + 0 }' \
	$(SCAN_NETLIST)); links=$$(wc -l < $(SCAN_CHAINS)); \
	test -n "$$flops" && test "$$flops" -eq "$$links" || { echo "netlist has $$flops scan flops, chain record $$links lines"; exit 1; }
endef

scan-sim: $(SCAN_NETLIST)
	$(scan_inputs)
	$(SCAN_SIM) -f $(SCAN_BUILD)/files.f -f $(SCAN_BUILD)/chain_lengths.f > $(SCAN_BUILD)/scan_sim.log 2>&1; \
	status=$$?; \
	tail -n 18 $(SCAN_BUILD)/scan_sim.log; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_BUILD)/scan_sim.log

# The same run on a copy of the netlist whose chain 7 is fed from scan_in[8],
# at its pin buffer, must fail on chain 7 alone, with wrong bits and no unknown ones.
SCAN_FAULT = $(SCAN_BUILD)/fault
scan-sim-fault: $(SCAN_NETLIST)
	$(scan_inputs)
	@mkdir -p $(SCAN_FAULT)
	sed '/port_buffer/s/(scan_in\[7\])/(scan_in[8])/' $(SCAN_NETLIST) > $(SCAN_FAULT)/che.v
	test "$$(diff $(SCAN_NETLIST) $(SCAN_FAULT)/che.v | grep -c '^>')" -eq 1
	sed 's|^$(SCAN_NETLIST)$$|$(SCAN_FAULT)/che.v|' $(SCAN_BUILD)/files.f > $(SCAN_FAULT)/files.f
	grep -qx '$(SCAN_FAULT)/che.v' $(SCAN_FAULT)/files.f
	$(SCAN_SIM) -f $(SCAN_FAULT)/files.f -f $(SCAN_BUILD)/chain_lengths.f > $(SCAN_FAULT)/scan_sim.log 2>&1; \
	test $$? -eq 1
	grep '^chain\|SCAN' $(SCAN_FAULT)/scan_sim.log
	grep -q 'SCAN FAIL: 1 of 16 chains' $(SCAN_FAULT)/scan_sim.log
	grep -Eq '^chain  7: .*, [1-9][0-9]* wrong, 0 unknown$$' $(SCAN_FAULT)/scan_sim.log
