# Estimate commands of laypnr that the clock tree stage of a grade uses,
# sourced by flow/cts.tcl

# Estimates from here on foretell extraction with the given rules, so that the
# tree is built and balanced on the wires' extracted resistance and
# capacitance. A later set_wire_rc or set_layer_rc (the platform's RC script)
# ends this.
proc estimate_from_extraction_rules {rules} {
  if {![file readable $rules]} {
    error "no extraction rules file $rules"
  }
  set_extraction_rules_file $rules
}
