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

# The SRAM clock leads per bank, each half the difference of its input and
# read-data setup slacks added to the lead that it had in run r20's second
# attempt (reports/final_sram_leads.txt of that run). Only lane 2's bank 0 asked
# for less than the default 0.5 ns (0.31 ns, its inputs at +0.169 ns). The
# others asked for 0.64 to 1.25 ns, which the branches cannot give: the
# earliest feeds with a branch come 0.4 to 0.8 ns before the registers' mean,
# so they keep the default.
# A tree built on the slow extraction rules (cts_extraction_rules slow, the
# third attempt) routed to a register spread of 0.332 ns against 0.217 ns on
# the platform's wire estimates, and is not used.
set sram_clock_leads {
  u_lane2.u_store.u_bank0.u_macro 0.35
}

# The register spread routed 0.209 ns in run r20's fourth attempt, the ungated
# tree's own registers over 0.22 ns of latest arrivals. A tighter -max_skew of
# 0.10 ns gave the same tree, and every level above the leaves on the tree's
# non-default rule (-apply_ndr full) routed to 0.227 ns with 5,876 tracks of
# overflow, so neither is used and the spread is recorded.

