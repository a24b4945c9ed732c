=========================
r02: first full placement
=========================

Commit cc3f34d, ``make place`` at full size with N = 10: synthesis, floorplan,
scan swap, power grid, timing-driven global placement, chain stitching and
detailed placement, in 69 s on 4 threads. The outline is 3,641.76 x 1,833.30
um (6.676 mm2), the core 3,622.56 x 1,810.62 um at 57.00% utilization, with
channels of 170.8 um, column gaps of 200 um and an east region of 749 um.

.. image:: r02_placed.png

Results at the slow corner, functional mode, ideal clocks::

    func setup wns -2.127 tns -73.833
    func hold wns -0.414 tns -20.190
    congested gcells horizontal 9246 vertical 7217
    func global route setup wns -2.793 tns -134.849

After placement the design holds 133,741 instances (26,219 of them buffers
and inverters added by timing-driven placement) and 4.12 mm2 with macros,
63.1% of the core.

Worst setup path::

    u_lane2.u_fi.u_sum_re0.product[0][3]/Q   load 0.177 pF  slew 1.117  1.012
    _117979_/Y (sg13g2_nor2_1)               load 0.168 pF  slew 2.143  3.070
    13 x sg13g2_a21o_1 (carry chain)                                    7.571
    u_lane2.u_fi.u_sum_re0.partial_low[30]/D                            9.529
    required 7.402, slack -2.127

Diagnosis. Two causes add up. First, the placement stage runs no
repair_design, so long nets are left unbuffered (0.17 pF on a 1x gate). Second,
the frequency interpolators, about 0.9 mm2 of the 1.49 mm2 of cells, do not fit
the 749 um east region, and the placer spreads them, and the coefficient table,
into the five channels across all three columns. The congestion report
lists coefficient-table nets (``u_coef.gen_row[*].row_taps``) and lane 2
window nets in channel 0 of columns P and H1, 2 mm from where they are used.
The product-to-partial-sum stage also adds five 28-bit products with carry
propagate adders in one cycle, 6.5 ns of logic before any wire.

Fix for the next run. In the RTL, the window tap selection moves a cycle
earlier and the adder tree becomes a carry-save compression with a single
carry-propagate add in the last stage, at the same L0. In the flow,
repair_design and setup repair after global placement, and a floorplan that
keeps the interpolators, the coefficient table and the combiner in the east
region.

Not run: clock tree, routing, sign-off timing with extracted parasitics.
