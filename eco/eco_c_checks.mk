# Revision C: the scan section of the floorplan check on its routed database,
# and the layer-by-layer comparison of its GDS with revision B's

REVC_CHECK_DIR ?= build/che_c
REVC_CHECK_BUILD ?= $(REVC_CHECK_DIR)/check
CHECK_SCAN = python3 flow/check_floorplan.py --only scan --settings $(SETTINGS) $(addprefix --lef ,$(LEF_FILES))

.PHONY: check-floorplan-c check-floorplan-c-fault masks masks-fault eco-c-scan-count-fault

# chains traced through the routed DEF, held against the chain record
check-floorplan-c: $(REVC_CHECK_DIR)/final.def $(REVC_CHECK_DIR)/scan_chains.txt
	$(CHECK_SCAN) --def $(REVC_CHECK_DIR)/final.def --chains $(REVC_CHECK_DIR)/scan_chains.txt

# A copy of the DEF and the chain record with one more spare flop stitched
# into chain N, in front of the pin buffer of scan_out[N]. The flop is the
# first spare whose scan enable is still tied. Its scan enable, clock and reset
# move to the nets of the first flop of chain 0, a clk flop, and its data input
# stays tied.
$(REVC_CHECK_BUILD)/chain%/final.def $(REVC_CHECK_BUILD)/chain%/scan_chains.txt: $(REVC_CHECK_DIR)/final.def $(REVC_CHECK_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	awk -v chain=$* -v note=$(@D)/stitched.txt ' \
	  function drop(line, token,    at) { \
	    at = index(line, token); if (!at) return line; dropped++; \
	    return substr(line, 1, at - 1) substr(line, at + length(token) + (substr(line, at + length(token), 1) == " ")) } \
	  function add(line, token,    head) { \
	    head = "- " net " "; added++; return substr(line, 1, index(line, head) + length(head) - 1) token " " substr(line, index(line, head) + length(head)) } \
	  FNR == 1 { file++; buffer = "scan_out_" chain "_port_buffer" } \
	  file == 1 { if ($$1 == 0 && first == "" && $$2 !~ /^[{]/) first = $$2; next } \
	  /^NETS [0-9]+ ;/ { nets = 1; if (file == 3) { print "NETS " $$2 + 1 " ;"; next } } \
	  /^END NETS/ { nets = 0; if (file == 3) print "    - " spare "_scan_out ( " spare " Q ) ( " buffer " A ) + USE SIGNAL ;" } \
	  !nets { if (file == 3) print; next } \
	  $$1 == "-" { net = $$2 } \
	  file == 2 { \
	    if (spare == "" && net ~ /^spare_.*_tied[0-9]+$$/ && match($$0, /[(] spare_[A-Za-z0-9_]*_flop SCE [)]/)) spare = substr($$0, RSTART + 2, RLENGTH - 8); \
	    if (index($$0, "( " buffer " A )")) output_net = net; \
	    if (index($$0, "( " first " SCE )")) enable_net = net; \
	    if (index($$0, "( " first " CLK )")) clock_net = net; \
	    if (index($$0, "( " first " RESET_B )")) reset_net = net; \
	    next } \
	  !checked { checked = 1; \
	    if (spare == "" || output_net == "" || enable_net == "" || clock_net == "" || reset_net == "") { \
	      print "stitch: no idle spare flop, no net at " buffer " or no nets of " first > "/dev/stderr"; failed = 1; exit 1 } } \
	  { line = $$0; \
	    line = drop(line, "( " spare " SCE )"); line = drop(line, "( " spare " CLK )"); \
	    line = drop(line, "( " spare " RESET_B )"); line = drop(line, "( " spare " SCD )"); \
	    if (net == output_net) line = drop(line, "( " buffer " A )"); \
	    if ($$1 == "-" && net == enable_net) line = add(line, "( " spare " SCE )"); \
	    if ($$1 == "-" && net == clock_net) line = add(line, "( " spare " CLK )"); \
	    if ($$1 == "-" && net == reset_net) line = add(line, "( " spare " RESET_B )"); \
	    if ($$1 == "-" && net == output_net) line = add(line, "( " spare " SCD )"); \
	    print line } \
	  END { if (failed) exit 1; print spare, chain, dropped, added > note; if (dropped != 5 || added != 4) exit 1 }' \
	  $(REVC_CHECK_DIR)/scan_chains.txt $(REVC_CHECK_DIR)/final.def $(REVC_CHECK_DIR)/final.def > $(@D)/final.def \
	  || { rm -f $(@D)/final.def; exit 1; }
	awk -v chain=$* -v spare=$$(cut -d' ' -f1 $(@D)/stitched.txt) 'FNR == NR { if ($$1 == chain) last = FNR; next } \
	  { print } FNR == last { print chain, spare }' $(REVC_CHECK_DIR)/scan_chains.txt $(REVC_CHECK_DIR)/scan_chains.txt > $(@D)/scan_chains.txt
	test $$(wc -l < $(@D)/scan_chains.txt) -eq $$(( $$(wc -l < $(REVC_CHECK_DIR)/scan_chains.txt) + 1 ))
	@echo "stitched $$(cut -d' ' -f1 $(@D)/stitched.txt) into chain $*"

# A spare flop, a clk flop, stitched into chain 15, the reg_clk chain, must
# make the check fail with a miss (exit 1, not a crash) that names it.
REVC_FAULT_DIR = $(REVC_CHECK_BUILD)/chain15
check-floorplan-c-fault: $(REVC_FAULT_DIR)/final.def $(REVC_FAULT_DIR)/scan_chains.txt
	$(CHECK_SCAN) --def $(REVC_FAULT_DIR)/final.def --chains $(REVC_FAULT_DIR)/scan_chains.txt > $(REVC_FAULT_DIR)/check.log 2>&1; \
	test $$? -eq 1
	cat $(REVC_FAULT_DIR)/check.log
	grep -q "chain 15 is the reg_clk chain, but $$(cut -d' ' -f1 $(REVC_FAULT_DIR)/stitched.txt) is clocked by clk" $(REVC_FAULT_DIR)/check.log

# Masks that change between two GDS files. The GDS files are large (about
# 170 MB), so the XOR runs flat in tiles on a few threads.
MASKS_LAYERS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS_THREADS ?= 4
MASKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
COMPARE_MASKS = $(MASKS_PYTHON) flow/compare_masks.py --layers $(MASKS_LAYERS) --threads $(MASKS_THREADS)

masks: $(REVB_DIR)/final.gds $(REVC_CHECK_DIR)/final.gds
	$(COMPARE_MASKS) --report $(REVC_CHECK_DIR)/reports/masks.txt $^

# Revision B changed base layers, so its GDS against revision A's must fail
# and name the active and gate layers.
MASKS_FAULT_DIR ?= $(REVC_CHECK_BUILD)/masks_fault
masks-fault: $(REVA_DIR)/final.gds $(REVB_DIR)/final.gds
	@mkdir -p $(MASKS_FAULT_DIR)
	$(COMPARE_MASKS) --report $(MASKS_FAULT_DIR)/masks.txt $^ > $(MASKS_FAULT_DIR)/masks.log 2>&1; \
	test $$? -eq 1
	cat $(MASKS_FAULT_DIR)/masks.txt
	grep -Eq '^Activ\.drawing .* FAIL$$' $(MASKS_FAULT_DIR)/masks.txt
	grep -Eq '^GatPoly\.drawing .* FAIL$$' $(MASKS_FAULT_DIR)/masks.txt
	grep -q '^MASKS FAIL: ' $(MASKS_FAULT_DIR)/masks.txt

# The flop count must take in the stitched spares: with the first spare's line
# left out of a copy of the chain record, the run stops before the simulation.
eco-c-scan-count-fault: $(REVC_CHECK_DIR)/final.odb $(REVC_CHECK_DIR)/scan_chains.txt
	@mkdir -p $(REVC_CHECK_BUILD)
	awk '!dropped && $$2 ~ /^spare_/ { dropped = 1; next } { print }' $(REVC_CHECK_DIR)/scan_chains.txt \
	  > $(REVC_CHECK_BUILD)/scan_chains_short.txt
	test $$(wc -l < $(REVC_CHECK_BUILD)/scan_chains_short.txt) -eq $$(( $$(wc -l < $(REVC_CHECK_DIR)/scan_chains.txt) - 1 ))
	$(MAKE) scan-sim SCAN_DB=$(REVC_CHECK_DIR)/final.odb SCAN_CHAINS=$(REVC_CHECK_BUILD)/scan_chains_short.txt \
	  SCAN_BUILD=$(REVC_CHECK_DIR)/scan > $(REVC_CHECK_BUILD)/scan_count.log 2>&1; test $$? -ne 0
	grep '^netlist has' $(REVC_CHECK_BUILD)/scan_count.log
	grep -q '^netlist has [0-9][0-9]* scan flops, chain record [0-9][0-9]* lines' $(REVC_CHECK_BUILD)/scan_count.log
	! grep -q 'SCAN PASS\|SCAN FAIL' $(REVC_CHECK_BUILD)/scan_count.log
