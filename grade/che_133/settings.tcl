# che_133, the 133 MHz grade: the layout settings that differ from revision A's,
# sourced at the end of flow/settings.tcl. The trial keeps release 1.2's
# floorplan, pin cells, spare plan and power grid as they are.

# The clk domain's reset below the test-mode mux as one balanced buffer tree,
# with the synchronizer at the registers' centre (flow/reset_tree.tcl): the
# path from the rst_n pin in shift mode and the release in func both meet the
# 7.5 ns bound with no register stage.
set reset_tree_source u_reset_clk.stage_last
set reset_tree_fanout 8
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Each coefficient row's clock gate cloned beside its registers, so that the
# enable travels and not the gated clock (flow/clock_gate_clones.tcl).
set clock_gate_clones {u_coef.gen_row*.u_row_gate.u_cell u_coef.u_stage_gate.u_cell}
set clock_gate_clone_span 150.0
set clock_gate_clone_group 16

# test_mode only selects the resets' source; both modes hold it constant, so
# the layout's timing repair leaves paths from it alone (read_flow_sdc).
set flow_static_inputs {test_mode}
set reset_tree_pin rst_n
set reset_tree_repeat_um 250.0
set reset_tree_repeater sg13g2_buf_8

# The clock tree built and balanced on the slow corner's extraction rules up to
# the SRAM branches (finding G3), and the SRAM clock leads per bank, each half
# the difference of its input and read-data setup slacks added to the lead it
# had in run r20's second attempt (reports/final_sram_leads.txt of that run),
# kept between 0.35 and 0.9 ns, within a narrower window of the branches.
set cts_extraction_rules slow
set sram_clock_window {0.15 0.1}
set sram_clock_leads {
  u_lane1.u_store.u_bank0.u_macro 0.64
  u_lane1.u_store.u_bank1.u_macro 0.73
  u_lane1.u_store.u_bank2.u_macro 0.90
  u_lane1.u_store.u_bank3.u_macro 0.90
  u_lane1.u_store.u_bank4.u_macro 0.82
  u_lane2.u_store.u_bank0.u_macro 0.35
  u_lane2.u_store.u_bank1.u_macro 0.65
  u_lane2.u_store.u_bank2.u_macro 0.90
  u_lane2.u_store.u_bank3.u_macro 0.70
  u_lane2.u_store.u_bank4.u_macro 0.67
  u_pex.u_store.u_bank0.u_macro 0.73
  u_pex.u_store.u_bank1.u_macro 0.83
  u_pex.u_store.u_bank2.u_macro 0.90
  u_pex.u_store.u_bank3.u_macro 0.72
  u_pex.u_store.u_bank4.u_macro 0.68
}
