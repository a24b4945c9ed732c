r20: the 133 MHz grade, trial and attempts at 7.5 ns
====================================================

The grade ``che_133`` is revision C's function laid out again with clk at
7.5 ns (specification, section The 133 MHz grade (che_133)). Each attempt
below ran the grade's flow (``make GRADE=che_133``) with 8 threads from
synthesis, on release 1.2's floorplan, pin cells, spare plan and power grid,
and was judged at the global route after the clock tree before any detailed
route. Slacks are the flow's at the slow corner in functional mode (test
inputs at 0), from ``make path-groups``: estimated from the global routes, or
on extracted parasitics once routed. Register spread is the project's own
measure (``make clock-report``): the clk registers' latest arrival less the
earliest, midway between early and late, at the slow corner.

The bench first
---------------

The locked bench at +period_ns=7.5 failed every one of its 12 runs on revision
C's RTL: ``no reg_ack 9 reg_clk cycles after a write of 0x020``. A COMMIT
takes two clk cycles more than any other access, and at some phases of
reg_clk against clk its acknowledge comes one reg_clk cycle too late. The same
RTL fails the bench's workload, commit or regs run at 6 of 11 periods from 7.5
to 8.0 ns and passes at 8.0 ns by the phase alone (``make bench-sweep`` on
revision C's files, and its fault target). The grade's own
``che_coef_table.sv`` copies a COMMIT that finds no symbol in flight in its
access cycle, so it is acknowledged as soon as a staging write, and all 12
runs pass at 7.5 ns, as do workload, commit and regs at each of the 11 periods.

Attempts
--------

===========  =============================================  ==========  ========  ========  ==========  =========
attempt      change                                         stage       WNS       hold      overflow    spread
===========  =============================================  ==========  ========  ========  ==========  =========
trial        revision C's RTL, release 1.2's flow           placement   -0.193    -         1,230 c     -
trial                                                       tree        +0.187    +0.054    -           0.164 e
trial                                                       glob route  -2.341    +0.042    7,064       -
1            reset tree, clock gate clones, COMMIT          placement   -1.445    -         -           -
1b           and test_mode static in the flow               tree        +0.003    +0.051    -           1.091 e
1b                                                          glob route  -0.963    -0.073    4,569       -
1c           and the clones in their gates' fences          tree        +0.131    +0.053    -           0.139 e
1c                                                          glob route  -0.597    +0.060    2,677       -
2            and repeaters on the reset tree, kept          tree        +0.205    +0.051    -           0.178 e
2                                                           glob route  +0.099    +0.057    2,863       -
2                                                           routed      +0.094    +0.055    -           0.217
3            and the tree on the slow extraction rules      tree        +0.322    +0.051    -           0.450 e
3                                                           glob route  +0.282    +0.066    2,652       -
3                                                           routed      +0.081    +0.046    -           0.332
4            2, with lane 2's bank 0 led by 0.35 ns         tree        +0.261    +0.051    -           0.178 e
4                                                           glob route  -0.381    +0.060    3,399       -
4                                                           routed      +0.176    +0.052    -           0.209
5            4, with the tree's skew bound at 0.10 ns       routed      +0.176    +0.052    -           0.209
6            4, with the non-default rule on every level    glob route  -0.322    -         5,876       -
6                                                           routed      +0.260    +0.067    -           0.227
7            4, with revision C's pins from a table         tree        +0.455    +0.051    -           0.154 e
7                                                           glob route  +0.161    -         3,297       -
7                                                           routed      +0.088    +0.061    -           0.362
===========  =============================================  ==========  ========  ========  ==========  =========

c: congested gcells at placement. e: on parasitics estimated from the
placement, after the tree. Hold is at the fast corner. Release 1.2's global
route after the tree exceeded the adjusted capacity by 5,873 tracks.

Trial. The worst path at the global route ran from
``u_pex.u_trigger.select_row0[4]`` through the row decode and a buffer tree of
16 levels to the 17-row selection, then from an ``o21ai_1`` at the east end
of the bottom channel up a 1 mm wire with a 2.0 ns slew to
``u_coef.lane1_taps0[34]`` (50 endpoints failing, all selection to tap
registers). The arbiter loops read -0.711 ns (``head_valid`` to bank 0's
``A_DIN``), the reset paths +0.867 ns (release) and +0.665 ns (from the pin in
shift), read data +0.133 ns. The congestion gathered at the east region's
west edge beside the lowest macro row, where the tap wires enter.

Attempt 1. The clk domain's reset below its test-mode mux became one balanced
tree of 1,384, 173, 22 and 3 buffers with the synchronizer at the registers'
centre (2,438, 764 um), and each coefficient row's clock gate and the staging
gate got 7 clones, one for each group of about 15 registers. At placement
every path from ``test_mode`` to the reset pins read -1.445 ns: the pin is on
the south edge and the mux now at the centre. Both modes hold ``test_mode``
constant, so the flow's constraints take it as static (``flow_static_inputs``,
1b), and the repairs left it alone. After the tree the clones' registers came
1 ns late: legalization had moved the clones out of the bottom channel's
fence, up to 400 um from their registers. In their gates' fences (1c) the
spread came to 0.139 ns, but the reset from the pin in shift mode read
-1.369 ns (426 endpoints) at the global route: repair had strung buffers
every 100 um along the tree's long branches over several rounds.

Attempt 2. Repeaters every 250 um on the tree's long branches and on the
branches from the ``rst_n`` pin's buffer, 207 in all, and the tree kept from
repair. Every group of paths passed at the global route and again routed:

::

  group (routed, extracted)           slack    worst path
  arbiter loops                       +0.169   u_pex.read_word[9] -> lane 2 bank 0 A_MEN
  reset release, func                 +2.392   u_reset_clk.stage_last -> u_lane1.error_re[10] RESET_B
  reset from the pin, shift           +0.976   rst_n -> u_coef.gen_row[16] gate
  coefficient selection               +0.135   select_row0[1] -> u_coef.lane1_taps0[67]
  coefficient table to operands       +0.203   lane1_taps1[61] -> u_sum_re1.product[5][26]
  SRAM read data                      +0.448   lane 1 bank 1 A_DOUT[8] -> read_data[8]
  carrier inputs                      +0.412   car_index[2] -> u_pex.expect_pilot[6]
  estimate outputs                    +1.801   u_comb.est_index[1] -> est_index[1]
  register port                       +6.982
  all of clk                          +0.094   u_pex.stage2_half -> u_pex.lane2_d_re[6]
  router violations 0, antenna violations 0, wiring faults 0, unrouted nets 0

The selection path met without a change to the RTL once the reset tree and
the clones had taken their share of the congestion, so the grade restructures
no unit for timing. Its SRAM leads, read per bank on the extracted design
(``flow/sram_leads.tcl``): inputs (address, enables, mask and data) from
+0.169 ns (lane 2, bank 0) to +1.974 ns, read data from +0.448 to +0.876 ns,
hold at the inputs at the fast corner +0.120 ns at least. A lead balanced
between the two setup slacks would be 0.31 ns for lane 2's bank 0 and 0.64
to 1.25 ns for the others.

Attempt 3. The tree built and balanced on the slow extraction rules, as
finding G3 plans, with the SRAM branches fitted on them. The estimate put the
registers' mean arrival at 1.67 ns, against 1.81 ns routed, and the leads
above 0.55 ns could not be met by any feed. Routed, the spread was 0.332 ns
against attempt 2's 0.217 ns, and the rule was dropped.

Attempt 4, the grade's layout. Attempt 2 with the one change that its SRAM
table asked for and the tree could give: lane 2's bank 0 led by 0.35 ns
instead of 0.5 ns. Its global route read -0.381 ns on the estimate from the
global routes (u_lane2's bank 0 inputs), and 0 violations and +0.176 ns once
routed and extracted:

::

  group (routed, extracted)           slack    worst path
  arbiter loops                       +0.176   u_lane2.u_store.head_valid -> lane 2 bank 0 A_BM[35]
  reset release, func                 +2.526   u_reset_clk.stage_last -> u_lane1.u_store.head[26] RESET_B
  reset from the pin, shift           +0.953   rst_n -> u_coef.gen_row[0] gate
  coefficient selection               +0.229   select_row1[4] -> u_coef.lane1_taps1[74]
  coefficient table to operands       +0.254   lane2_taps1[13] -> u_sum_im1.product[1][26]
  SRAM read data                      +0.367   lane 2 bank 0 A_DOUT[5] -> read_data[5]
  carrier inputs                      +0.411   car_symbol[7] -> u_pex.current_set
  estimate outputs                    +1.836   u_comb.est_index[8] -> est_index[8]
  register port                       +6.692
  all of clk                          +0.176   (the arbiter path above)
  clk registers, slow, routed         2.021 to 2.230 ns, spread 0.209 ns
  router violations 0, antenna violations 0, wiring faults 0, unrouted nets 0

Its registers' latest arrivals, routed, by what drives their clock: the
ungated tree's 4,187 registers 2.126 to 2.342 ns, lane 1's and lane 2's
interpolator gates 2.122 to 2.177 and 2.190 to 2.265 ns, the configuration
gate 2.241 to 2.292 ns, and each clock gate clone's group of about 15 within
15 ps, 2.26 to 2.33 ns. The spread comes mostly from the ungated tree.

Attempt 5 bounded the tree's skew at 0.10 ns: the tree builder reported the
same tree (135 ps of its own skew, 67 ps allowed for routing) and the layout
came out byte for byte attempt 4's. Attempt 6 put the tree's non-default rule
on every level above the leaves: the spread grew to 0.227 ns and the global
route to 5,876 tracks over the adjusted capacity, more than release 1.2's.
Neither is kept. Built twice from attempt 4's settings at 9dcdc0f and later
commits, in two checkouts, the routed DEF came out byte for byte the same.

Attempt 7, the grade's layout. Sign-off's frozen check on attempt 4 found 228
signal pins moved against revision C's and 59 out of order: the pin placer's
choice depends on the netlist. The grade's floorplan now takes revision C's
signal pins shape for shape from a table (``grade/che_133/pins.txt``, written
by ``flow/pin_table.py`` from revision C's routed DEF, ``make
check-grade-pins``), and the frozen check passes. With clk's pin back at
revision C's place every group still meets 7.5 ns routed:

::

  group (routed, extracted)           slack    worst path
  arbiter loops                       +0.426   u_pex.u_store.head_valid -> P bank 0 A_BM[37]
  reset release, func                 +2.613   u_reset_clk.stage_last -> u_coef.gen_row[3].row_taps[63] RESET_B
  reset from the pin, shift           +1.173   rst_n -> u_coef.gen_row[12] gate
  coefficient selection               +0.088   select_row1[0] -> u_coef.lane1_taps1[7]
  coefficient table to operands       +0.189   lane2_taps0[85] -> u_sum_re0.product[7][26]
  SRAM read data                      +0.269   lane 2 bank 1 A_DOUT[15] -> read_data[15]
  carrier inputs                      +0.383   car_index[2] -> u_pex.current_sequence[4]
  estimate outputs                    +1.669   u_comb.est_index[6] -> est_index[6]
  register port                       +6.741
  all of clk                          +0.088   (the selection path above)
  clk registers, slow, routed         1.813 to 2.175 ns, spread 0.362 ns (0.154 ns after the tree)
  SRAM lead, slow, routed             0.660 ns on average
  router violations 0, antenna violations 0, wiring faults 0, unrouted nets 0

but the register spread, 0.154 ns on the tree's estimate, routed to 0.362 ns.
By what drives their clock, the registers' latest arrivals were: the ungated
tree's 1.903 to 2.264 ns, lane 1's and lane 2's interpolator gates 1.939 to
1.998 and 1.961 to 2.056 ns, and the clock gate clones' groups 2.06 to
2.28 ns. The interpolator gates' 5,568 registers now come early and the
bottom channel's clones late, where in attempt 4 they lay together; the tree
is balanced on estimates that routing does not keep for the gated branches.
The spread is recorded as open (``grade_register_spread``).

Pictures of attempt 7, committed with this record: the routed layout
(``r20_grade_routed.png``) and the congestion of its global route after the
tree (``r20_grade_congestion.png``, red horizontal and blue vertical edges
over the adjusted capacity), both from ``make GRADE=che_133 picture
congestion`` in run r21's build. The overflow sits in the bottom channel
under columns H1 and H2, where the coefficient rows and their read-back run,
as in release 1.2.
