# che layout settings, by stage

# views
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set sram_cell RM_IHPSG13_1P_512x64_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set lef_files [list \
  $tech_lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/$sram_cell.lef]
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $build/views/${sram_cell}_slow_1p08V_125C.lib]
set rc_script $platform/setRC.tcl
set extraction_rules [dict create slow $build/views/rcx_max.rules fast $build/views/rcx_min.rules]
# the functional constraints: a grade's own file, or those of revisions A, B and C
set func_sdc constraints/che_func.sdc
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  set func_sdc $::env(FUNC_SDC)
}

# floorplan: the outline fixed at RTL freeze (57% of the frozen RTL's area, 2:1)
set site CoreSite
set row_height 3.78
set site_width 0.48
set core_rows 487
set core_sites 7659
set die_area_max 6.887e6
set core_margin_x 9.6
set core_margin_y 11.34

# floorplan: three columns of five macros, west to east P, H1 and H2, bank 0 south
set column_stores {u_pex u_lane1 u_lane2}
set column_names {P H1 H2}
set macros_per_column 5
set input_strip_width 120.0
set column_gap 150.0
set bottom_channel 230.0
set macro_halo 10.0

# floorplan: pins
# Every layout keeps release 1.2's signal pins, shape for shape (flow/pins.txt,
# written by flow/pin_table.py from that release's revision C DEF). The pin
# placer's own choice depends on the netlist: it moved 228 pins for the grade
# in run r20 and 159 for the register-port repair in run r24.
set pin_table flow/pins.txt
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set clock_pin_x {0.48 0.52}
set register_port_x {0.80 0.95}
set scan_pin_offset 1.92

# scan
set scan_cell sg13g2_sdfrbp_1
set tie_low_cell sg13g2_tielo
set flop_cells {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set clk_chain_count 15
set sync_first_stage {stage_first(\[[0-9]+\])?(\$_[A-Za-z0-9_]+)?$}

# power grid
set rail_width 0.44
set top_stripe_width 2.2
set top_stripe_pitch 75.6
set top_stripe_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 6.0

# placement
set place_density 0.45
set port_buffer_cell sg13g2_buf_2
set diode_cell sg13g2_antennanp
set clock_pin_buffer_cell sg13g2_buf_16
set place_setup_margin 0.0
set scan_band_height 30.0

# placement: fences, each holding whole modules in the east region or in one
# channel, and registers that stand apart from the logic that feeds them
set fences {east {u_lane1.u_fi u_lane2.u_fi u_comb} channel0 {u_coef u_pex.u_store.u_bank0 u_lane1.u_store.u_bank0 u_lane2.u_store.u_bank0}}
set fenced_registers {east {u_coef.lane1_taps u_coef.lane2_taps}}

# placement: the write-request nets of revision B's flag flops, whose feeding
# registers the clock tree stage looks up by these names
set write_request_nets {u_pex.u_store.write_valid u_lane1.u_store.write_valid u_lane2.u_store.write_valid u_pex.stage6_power}

# placement: spare cells, about 1% of the instances in groups of eight, each
# group's inputs tied low by two tie cells
set spare_groups 180
set spare_cells {inv sg13g2_inv_2 nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2 a21oi sg13g2_a21oi_1 mux2 sg13g2_mux2_1 flop sg13g2_sdfrbp_1}
set spare_tie_fanout 8

# routing, and the global route that estimates congestion after placement
set min_routing_layer Metal2
set max_routing_layer Metal5
set routing_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set gap_metal2_adjustment 0.15

# pictures
set map_resolution 2.5

# The layout's constraints: the functional SDC and, for a grade, false paths
# from the inputs that its settings name as static (flow_static_inputs). The
# flow leaves the test inputs free, and sign-off holds test_mode by case
# analysis in both modes, so paths from it are never timed there.
proc read_flow_sdc {} {
  global func_sdc flow_static_inputs
  read_sdc $func_sdc
  if {[info exists flow_static_inputs]} {
    set_false_path -from [get_ports $flow_static_inputs]
  }
}

# A grade's settings file (the Makefile's GRADE_SETTINGS) changes some of the
# settings above and adds its own. Without one, revisions A, B and C are built.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
