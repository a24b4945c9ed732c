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
  [$$bterm getNet] setDoNotTouch 0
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

# A grade's layout clones the coefficient rows' clock gates beside their
# registers, so its job lets paired registers take copies of clock gates.
EQUIV_LAYOUT_KEYS := $(if $(GRADE),"cloned_gates: allow")

define equiv_layout_job
	$(call equiv_job,$(1),layout)
	printf '%s\n' \
	  "input_paths: ['in/synth.v', 'in/net.v']" \
	  "registers: paired" $(EQUIV_LAYOUT_KEYS) >> $(1)/layout.yaml
endef

# run a job in the given folder, leaving the exit code in status
define equiv_run
cd $(1) || exit 1; start=$$(date +%s); eqcheck --config $(2).yaml > $(2).out 2>&1; status=$$?; \
	  grep -v 'search is at work' $(2).out | tail -n 6; echo "eqcheck $(2) exit $$status after $$(( $$(date +%s) - start )) s"
endef

# Reference, netlists and synthesis stages, one folder below the jobs' own:
# $(1) the job folder, $(2) the build folder with synth.v and stages, $(3) the
# RTL files and $(4) the layout's database.
define equiv_inputs
	$(if $(realpath $(2)),,$(error build folder $(2) does not exist))
	test -s $(2)/stages/hints.lec
	rm -rf $(1)
	mkdir -p $(1)/in $(2)/logs
	gatesyn ref --top che --lib $(EQUIV_CELL_LIB) --lib $(EQUIV_SRAM_LIB) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(2)/logs/equiv_ref.log 2>&1 \
	  || { tail -n 30 $(2)/logs/equiv_ref.log; exit 1; }
	grep -v -E '^(wire|memory|module|file|box) ' $(1)/in/ref.findings || true
	cp -r $(2)/stages $(1)/in/stages
	printf '%s\n' "$$EQUIV_NETLIST_TCL" > $(1)/netlist.tcl
	EQUIV_SOURCE=$(abspath $(2)/synth.v) EQUIV_LEFS="$(LEF_FILES)" EQUIV_TARGET=$(1)/in/synth.v \
	  $(PNR) $(1)/netlist.tcl > $(2)/logs/equiv_synth_netlist.log 2>&1 || { tail -n 30 $(2)/logs/equiv_synth_netlist.log; exit 1; }
	EQUIV_SOURCE=$(abspath $(4)) EQUIV_TARGET=$(1)/in/net.v \
	  $(PNR) $(1)/netlist.tcl > $(2)/logs/equiv_layout_netlist.log 2>&1 || { tail -n 30 $(2)/logs/equiv_layout_netlist.log; exit 1; }
endef

equiv-inputs: $(EQUIV_ODB) $(B)/synth.v
	$(call equiv_inputs,$(EQUIV_DIR),$(B),$(SYNTH_RTL_FILES),$(EQUIV_ODB))

# Only exit 0 is a pass. A real difference can also end as 2, no answer.
equiv: equiv-inputs
	$(call equiv_rtl_job,$(EQUIV_DIR))
	$(call equiv_run,$(EQUIV_DIR),rtl); exit $$status
	$(call equiv_layout_job,$(EQUIV_DIR))
	$(call equiv_run,$(EQUIV_DIR),layout); exit $$status

# The first AND gate that reads a bit of the interpolator's final adder
# becomes an OR in a copy of the layout's netlist, whichever bit synthesis
# left on an AND. The layout job must find the difference, exit 1 with a
# counterexample, and not crash or run out of time.
EQUIV_FAULT_NET ?= u_lane1.u_fi.u_sum_re0.sum_row[
EQUIV_FAULT_FROM ?= and2
EQUIV_FAULT_TO ?= or2

# $(1) the fault's folder, $(2) the job folder whose layout netlist is copied
define equiv_fault
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2)/in/synth.v $(1)/in/
	awk -v net='\\$(EQUIV_FAULT_NET)' -v from='sg13g2_$(EQUIV_FAULT_FROM)_' -v to='sg13g2_$(EQUIV_FAULT_TO)_' ' \
	  index($$0, " " from) == 1 { gate = ""; open = 1 } \
	  open { gate = gate $$0; if ($$0 !~ /;$$/) { gate = gate "\n"; next } open = 0; \
	    if (!done && index(gate, net)) { sub(from, to, gate); done = 1; print "changed: " gate > "/dev/stderr" } \
	    print gate; next } \
	  { print } \
	  END { if (!done) { print "no " from " gate reads " net > "/dev/stderr"; exit 1 } }' \
	  $(2)/in/net.v > $(1)/in/net.v
	$(call equiv_layout_job,$(1))
	$(call equiv_run,$(1),layout); test $$status -eq 1
	grep -q '"verdict":"NOT-EQUIVALENT"' $(1)/layout.json
	grep -q 'diagnosis: points that differ' $(1)/layout.out
	test -s $(1)/layout.vcd
endef

equiv-fault: equiv-inputs
	$(call equiv_fault,$(EQUIV_FAULT_DIR),$(EQUIV_DIR))

# Revision B

ECO_EQUIV_DIR = $(realpath $(REVB_DIR))/equiv
ECO_EQUIV_FAULT_DIR = $(realpath $(REVB_DIR))/equiv_fault
ECO_CHANGES_DIR = $(realpath $(REVB_DIR))/changes

.PHONY: eco-equiv eco-equiv-inputs eco-equiv-fault

# The registers that revision B changes: its netlist against revision A's,
# which holds B's new registers unread, every register paired by name. A run
# lists only the points that differ under its first, quick search, so the
# points found are held equal in both netlists (data pin tied to the output,
# clear pin off) and the job runs again, until it passes. The pass proves that
# no other point differs. The sweep of search: points would list them all in
# one run, but its report holds the whole list in some runs only.
# Each line of the list reads REGISTER data or REGISTER clear.
ECO_CHANGE_ROUNDS ?= 6

$(ECO_DIR)/differences.txt: $(ECO_DIR)/phantoms.v $(REVB_DIR)/synth.v flow/eco_cones.py
	rm -rf $(ECO_CHANGES_DIR)
	mkdir -p $(ECO_CHANGES_DIR)/in
	$(call equiv_job,$(ECO_CHANGES_DIR),changes)
	printf '%s\n' \
	  "input_paths: ['in/start.v', 'in/target.v']" \
	  "registers: paired" \
	  "max_reported_differences: 1000" >> $(ECO_CHANGES_DIR)/changes.yaml
	: > $(ECO_CHANGES_DIR)/found.txt
	for round in $$(seq $(ECO_CHANGE_ROUNDS)); do \
	  python3 flow/eco_cones.py mask --netlist $(ECO_DIR)/phantoms.v --points $(ECO_CHANGES_DIR)/found.txt \
	    --output $(ECO_CHANGES_DIR)/in/start.v || exit 1; \
	  python3 flow/eco_cones.py mask --netlist $(REVB_DIR)/synth.v --points $(ECO_CHANGES_DIR)/found.txt \
	    --output $(ECO_CHANGES_DIR)/in/target.v || exit 1; \
	  (cd $(ECO_CHANGES_DIR) && eqcheck --config changes.yaml > changes_$$round.out 2>&1); status=$$?; \
	  cp $(ECO_CHANGES_DIR)/changes.json $(ECO_CHANGES_DIR)/changes_$$round.json; \
	  echo "round $$round: eqcheck exit $$status"; \
	  if [ $$status -eq 0 ]; then cp $(ECO_CHANGES_DIR)/found.txt $@; exit 0; fi; \
	  [ $$status -eq 1 ] || { tail -n 6 $(ECO_CHANGES_DIR)/changes_$$round.out; exit 1; }; \
	  python3 -c 'import json, sys; \
	    points = [entry["golden"].rsplit(":", 1) for entry in json.load(open(sys.argv[1]))["diagnosis"]["failing"]]; \
	    points or sys.exit("a difference without a listed point"); \
	    [kind in ("data", "clear") or sys.exit("unread point %s:%s" % (name, kind)) for name, kind in points]; \
	    open(sys.argv[2], "a").write("".join("%s %s\n" % (name, kind) for name, kind in points)); \
	    print("%d points differ" % len(points))' $(ECO_CHANGES_DIR)/changes.json $(ECO_CHANGES_DIR)/found.txt || exit 1; \
	done; \
	echo "still not equivalent after $(ECO_CHANGE_ROUNDS) rounds"; exit 1

# the same two jobs as for revision A, on revision B's RTL, netlist and layout
eco-equiv-inputs: $(REVB_DIR)/final.odb $(REVB_DIR)/synth.v
	$(call equiv_inputs,$(ECO_EQUIV_DIR),$(REVB_DIR),$(REVB_RTL_FILES),$(REVB_DIR)/final.odb)

eco-equiv: eco-equiv-inputs
	$(call equiv_rtl_job,$(ECO_EQUIV_DIR))
	$(call equiv_run,$(ECO_EQUIV_DIR),rtl); exit $$status
	$(call equiv_layout_job,$(ECO_EQUIV_DIR))
	$(call equiv_run,$(ECO_EQUIV_DIR),layout); exit $$status

# A NAND gate of the ECO's own logic, in the suppressed history write-back,
# becomes a NOR in a copy of revision B's layout netlist, and the layout job
# must find it.
eco-equiv-fault: EQUIV_FAULT_NET = u_pex.history_run[0]
eco-equiv-fault: EQUIV_FAULT_FROM = nand2
eco-equiv-fault: EQUIV_FAULT_TO = nor2
eco-equiv-fault: eco-equiv-inputs
	$(call equiv_fault,$(ECO_EQUIV_FAULT_DIR),$(ECO_EQUIV_DIR))

# Revision C

REVC_EQUIV_DIR = $(realpath $(REVC_DIR))/equiv
REVC_EQUIV_FAULT_DIR = $(realpath $(REVC_DIR))/equiv_fault

.PHONY: eco-c-equiv eco-c-equiv-inputs eco-c-equiv-fault

# The same two jobs on revision C's RTL, its synthesis and its layout. The
# spare flops that hold the new registers keep their spare names in the
# layout; a copy of its netlist names them as synthesis does, so that every
# register pairs by name.
eco-c-equiv-inputs: $(REVC_DIR)/final.odb $(REVC_DIR)/synth.v
	$(call equiv_inputs,$(REVC_EQUIV_DIR),$(REVC_DIR),$(REVC_RTL_FILES),$(REVC_DIR)/final.odb)
	for pair in $(REVC_REGISTERS); do \
	  spare=$${pair%%=*}; register=$${pair#*=}; \
	  name=$$(grep -o "\\\\$$register\\$$[A-Za-z0-9_]* " $(REVC_EQUIV_DIR)/in/synth.v | sort -u); \
	  test $$(echo "$$name" | grep -c .) -eq 1 || { echo "synthesis has no single register $$register: $$name"; exit 1; }; \
	  test $$(grep -c " $$spare (" $(REVC_EQUIV_DIR)/in/net.v) -eq 1 || { echo "the layout has no single $$spare"; exit 1; }; \
	  sed -i "s/ $$spare (/ $$(printf '%s' "$$name" | sed 's/[\\$$&/]/\\&/g')(/" $(REVC_EQUIV_DIR)/in/net.v; \
	  echo "$$spare is $$name"; \
	done

eco-c-equiv: eco-c-equiv-inputs
	$(call equiv_rtl_job,$(REVC_EQUIV_DIR))
	$(call equiv_run,$(REVC_EQUIV_DIR),rtl); exit $$status
	$(call equiv_layout_job,$(REVC_EQUIV_DIR))
	$(call equiv_run,$(REVC_EQUIV_DIR),layout); exit $$status

# The gate on the impulse flag, a mux of a spare, takes its select from the
# wrong net in a copy of revision C's layout netlist (CTRL[1]'s next state for
# CTRL[1] itself), and the layout job must find it.
eco-c-equiv-fault: eco-c-equiv-inputs
	rm -rf $(REVC_EQUIV_FAULT_DIR)
	mkdir -p $(REVC_EQUIV_FAULT_DIR)/in
	cp $(REVC_EQUIV_DIR)/in/synth.v $(REVC_EQUIV_FAULT_DIR)/in/
	awk '/ spare_channel1_04_mux2 \(/ { open = 1 } open && /\.S\(revc_impulse_off\)/ { sub(/revc_impulse_off/, "revc_impulse_off_next"); done = 1 } \
	  open && /;$$/ { open = 0 } { print } END { if (!done) { print "no gate select to change" > "/dev/stderr"; exit 1 } }' \
	  $(REVC_EQUIV_DIR)/in/net.v > $(REVC_EQUIV_FAULT_DIR)/in/net.v
	$(call equiv_layout_job,$(REVC_EQUIV_FAULT_DIR))
	$(call equiv_run,$(REVC_EQUIV_FAULT_DIR),layout); test $$status -eq 1
	grep -q '"verdict":"NOT-EQUIVALENT"' $(REVC_EQUIV_FAULT_DIR)/layout.json
