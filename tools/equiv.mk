# Equivalence of the flow's last netlist with the RTL, included by the top Makefile once B is set

EQUIV_ODB ?= $(B)/final.odb
EQUIV_BUDGET_S ?= 600

# eqcheck refuses a path through a symbolic link, and build usually is one.
EQUIV_DIR = $(realpath $(B))/equiv
EQUIV_FAULT_DIR = $(realpath $(B))/equiv_fault
EQUIV_CELL_LIB = $(realpath $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib)
EQUIV_SRAM_LIB = $(realpath $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib)

.PHONY: equiv equiv-inputs equiv-fault

# Both netlists are written without the scan outputs, which the RTL ties low.
# In the layout they must already come from the stitched chains.
define EQUIV_NETLIST_TCL
set source $$::env(EQUIV_SOURCE)
set layout [string match *.odb $$source]
if {$$layout} {
  read_db $$source
} else {
  foreach lef $$::env(EQUIV_LEFS) {
    read_lef $$lef
  }
  read_verilog $$source
  link_design che
}

set block [ord::get_db_block]
set removed 0
foreach bterm [$$block getBTerms] {
  if {![string match {scan_out*} [$$bterm getName]]} continue
  foreach iterm [[$$bterm getNet] getITerms] {
    if {$$layout && [$$iterm isOutputSignal] && [string match *tielo* [[[$$iterm getInst] getMaster] getName]]} {
      error "[$$bterm getName] is still tied low, so the scan chains are not stitched"
    }
  }
  odb::dbBTerm_destroy $$bterm
  incr removed
}
if {$$removed != 16} {
  error "found $$removed scan outputs, expected 16"
}
write_verilog $$::env(EQUIV_TARGET)
endef
export EQUIV_NETLIST_TCL

# The proof takes two jobs. The RTL against the synthesized netlist follows
# the reference help of gatesyn, guided by the synthesis stages, and the
# layout's netlist against the synthesized one pairs every register by name.
# Setup repair rebuilds cones of logic, which made one job from the RTL
# straight to the placed netlist take half an hour or run out of time.
#
# Both clocks are listed. With two clocks eqcheck needs the control rule off, so
# glitches on clocks and resets and the crossings between clk and reg_clk are
# left to the crossing check of sign-off. Scan shift and the test mode's reset
# bypass are held off, which is the functional mode.
define equiv_job
	printf '%s\n' \
	  "verilog_design1_top: 'che'" \
	  "verilog_design2_top: 'che'" \
	  "liberty_files: ['$(EQUIV_CELL_LIB)', '$(EQUIV_SRAM_LIB)']" \
	  "clock: ['clk', 'reg_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: $(2).json" \
	  "log_file: $(2).log" \
	  "trace_vcd: $(2).vcd" > $(1)/$(2).yaml
endef

define equiv_rtl_job
	$(call equiv_job,$(1),rtl)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/synth.v', 'in/ref.v.boxes']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "hints: ['in/stages']" >> $(1)/rtl.yaml
endef

define equiv_layout_job
	$(call equiv_job,$(1),layout)
	printf '%s\n' \
	  "input_paths: ['in/synth.v', 'in/net.v']" \
	  "registers: paired" >> $(1)/layout.yaml
endef

# run a job in the given folder, leaving the exit code in status
define equiv_run
cd $(1) || exit 1; start=$$(date +%s); eqcheck --config $(2).yaml > $(2).out 2>&1; status=$$?; \
	  grep -v 'search is at work' $(2).out | tail -n 6; echo "eqcheck $(2) exit $$status after $$(( $$(date +%s) - start )) s"
endef

# reference, netlists and synthesis stages, one folder below the jobs' own
equiv-inputs: $(EQUIV_ODB) $(B)/synth.v
	$(if $(realpath $(B)),,$(error build folder $(B) does not exist))
	test -s $(B)/stages/hints.lec
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(B)/logs
	gatesyn ref --top che --lib $(EQUIV_CELL_LIB) --lib $(EQUIV_SRAM_LIB) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(B)/logs/equiv_ref.log 2>&1 \
	  || { tail -n 30 $(B)/logs/equiv_ref.log; exit 1; }
	grep -v -E '^(wire|memory|module|file|box) ' $(EQUIV_DIR)/in/ref.findings || true
	cp -r $(B)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "$$EQUIV_NETLIST_TCL" > $(EQUIV_DIR)/netlist.tcl
	$(call run_logged,EQUIV_SOURCE=$(abspath $(B)/synth.v) EQUIV_LEFS="$(LEF_FILES)" EQUIV_TARGET=$(EQUIV_DIR)/in/synth.v \
	  $(PNR) $(EQUIV_DIR)/netlist.tcl,equiv_synth_netlist)
	$(call run_logged,EQUIV_SOURCE=$(abspath $(EQUIV_ODB)) EQUIV_TARGET=$(EQUIV_DIR)/in/net.v \
	  $(PNR) $(EQUIV_DIR)/netlist.tcl,equiv_layout_netlist)

# Only exit 0 is a pass. A real difference can also end as 2, no answer.
equiv: equiv-inputs
	$(call equiv_rtl_job,$(EQUIV_DIR))
	$(call equiv_run,$(EQUIV_DIR),rtl); exit $$status
	$(call equiv_layout_job,$(EQUIV_DIR))
	$(call equiv_run,$(EQUIV_DIR),layout); exit $$status

# One AND gate of the interpolator's final adder becomes an OR in a copy of the
# layout's netlist. The layout job must find the difference, exit 1 with a
# counterexample, and not crash or run out of time.
EQUIV_FAULT_NET ?= u_lane1.u_fi.u_sum_re0.sum_row[15]
EQUIV_FAULT_FROM ?= and2
EQUIV_FAULT_TO ?= or2

equiv-fault: equiv-inputs
	rm -rf $(EQUIV_FAULT_DIR)
	mkdir -p $(EQUIV_FAULT_DIR)/in
	cp $(EQUIV_DIR)/in/synth.v $(EQUIV_FAULT_DIR)/in/
	awk -v net='\\$(EQUIV_FAULT_NET) ' -v from='sg13g2_$(EQUIV_FAULT_FROM)_' -v to='sg13g2_$(EQUIV_FAULT_TO)_' ' \
	  index($$0, " " from) == 1 { gate = ""; open = 1 } \
	  open { gate = gate $$0; if ($$0 !~ /;$$/) { gate = gate "\n"; next } open = 0; \
	    if (!done && index(gate, net)) { sub(from, to, gate); done = 1; print "changed: " gate > "/dev/stderr" } \
	    print gate; next } \
	  { print } \
	  END { if (!done) { print "no " from " gate reads " net > "/dev/stderr"; exit 1 } }' \
	  $(EQUIV_DIR)/in/net.v > $(EQUIV_FAULT_DIR)/in/net.v
	$(call equiv_layout_job,$(EQUIV_FAULT_DIR))
	$(call equiv_run,$(EQUIV_FAULT_DIR),layout); test $$status -eq 1
	grep -q '"verdict":"NOT-EQUIVALENT"' $(EQUIV_FAULT_DIR)/layout.json
	grep -q 'diagnosis: points that differ' $(EQUIV_FAULT_DIR)/layout.out
	test -s $(EQUIV_FAULT_DIR)/layout.vcd
