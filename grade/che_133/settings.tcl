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
