# gate-level netlist of a laid-out che database

source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
