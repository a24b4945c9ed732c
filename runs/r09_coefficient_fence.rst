=====================================================================
r09, r10: the coefficient table at the east end of the bottom channel
=====================================================================

Both are trials on the settings of commit bbefa87, run to the global route
after the tree at 4 threads, and neither was kept. The floorplan document
(Routing) puts the overflow of r06 down to the coefficient table's two
selections, which run the length of the bottom channel. We gave the table
(``u_coef`` without its tap registers) a fence of its own at the east end of
that channel, against the east fence where the tap registers stand, so that
the selections would run a short way.

r09 sized the fence from the cells that it takes, 224,487 um2 at placement,
at 60% fill. Bank 0 keeps four rows under its macros above the fence, which
leaves 200 um of height, so the fence runs 1,868 um, from the gap west of H1
to the east fence. It is hardly shorter than the table was. The global route
got worse, and the write path of lane 2's bank 0 missed setup::

    r06 setting  global route over adjusted capacity tracks 1871 edges 1545
                 func global slow setup wns -0.069 tns -0.069
    r09          global route over adjusted capacity tracks 3491 edges 2595
                 func global slow setup wns -1.238 tns -1.238
                 u_lane2.u_store.head_valid$_DFF_PP0_/CLK to u_lane2.u_store.u_bank0.u_macro/A_BM[46], slack -1.238

The overflow under H1 and H2 in the bottom channel stayed as high (1,633
tracks against 1,265), and new overflow came where the table's traffic
leaves it. Lane 2's write bus to bank 0 had only the four rows above the
fence and went round through the east end of channel 1 (1,303 tracks), and
the table's outputs to lane 1's tap registers climb the west edge of the east
fence (774 tracks, vertical, beside bank 0).

To find why, we counted the global routes that cross each vertical cut of the
bottom channel. In r06 a cut under H1 or H2 is crossed by up to 680 routes,
against about 730 tracks of adjusted capacity, and the overflowing edges
stand at the TopMetal1 stripes (every 37.8 um), whose vias to the rails take
horizontal tracks. At a cut under H1 (x = 1,600 um) the 634 routes are:

===========================================================  ======
routes crossing the cut at x = 1,600 um (r06 setting)        count
===========================================================  ======
register read-back of the table (``coef_read_data``)         215
selections, up to the tap registers                          159
row register outputs (selections, read-back and scan)        51
clock tree, mostly the 17 row clocks                         55
bank 0 of the three stores                                   52
staging, scan enable, resets and the rest                    102
===========================================================  ======

The read-back, not the selections, is the largest part. It decodes row and
tap into 170 select lines, and each line reaches one gate in every group of
like bits. The placer orders the table's bit columns by the bit within the
tap (bit 2 of every tap, then bit 3, and so on), which keeps each read-back
bit's OR tree and each reversed selection together, so these select lines
span the table. Their count does not depend on the table's length, and r09's
fence had as many routes across a cut as the whole channel had (up to 727
against 679).

r10 kept r09's fence and held the table's registers in a grid by tap, with
each tap beside its mirror tap, to make the read-back's select lines local.
The read-back's gates join like bits of different taps, so the row registers'
outputs then crossed the table instead. On the placement's global route a cut
under H1 was crossed by 925 routes, 316 of them row register outputs, and
there were 7,873 horizontal and 3,383 vertical congested gcells. The tree
stage stopped with four SRAM clock branches outside their window, and the run
was left there.

As a measurement, we took the table's rows out of the read-back in a scratch
copy of the RTL, which loses that function, and ran the r06 settings on it.
The global route then exceeds the adjusted capacity by 243 tracks on 213
edges, and none of it lies in the bottom channel under H1. The overflow is
therefore the read-back's, and its cure is in the RTL, for example a
read-back that selects by the address bits close to each group of bits
instead of across the table. That is a change after RTL freeze and was not
made.

===========================================  ============  ============  =============  ============
figure                                       r06 setting   r09           r10            no read-back
===========================================  ============  ============  =============  ============
stage reached                                global route  global route  placement      global route
congested gcells at placement, H / V         450 / 244     258 / 960     7,873 / 3,383  55 / 103
global route over adjusted capacity, tracks  1,871         3,491         -              243
gcell edges over adjusted capacity           1,545         2,595         -              213
tracks over it after repair                  2,132         7,322         -              292
bottom channel under H1 / H2, tracks         999 / 266     848 / 785     -              0 / 11
most routes across a cut under H1            679           727           1,032 (*)      565
setup WNS, slow, global routes (ns)          -0.069        -1.238        -2.956 (*)     +0.205
setup TNS (ns)                               -0.069        -1.238        -143.7 (*)     0.000
hold WNS, fast, global routes (ns)           +0.073        +0.051        -              +0.068
cell area (mm2)                              2.040         2.053         1.970 (*)      2.037
===========================================  ============  ============  =============  ============

(*) on the placement's global route, with ideal clocks.

The r06 setting at 4 threads gave the figures of r06's global route
exactly. Around the three write-request gates, 60 um squares held 54%, 39%
and 44% of cells in the r06 setting and 48%, 36% and 34% in r09, so the
fences took no room there.

Not checked: no trial went to detailed routing or sign-off, and each ran one
placement seed. In the measurement one SRAM clock branch missed its window,
which the scratch copy let pass, and its outline is 0.3% smaller because the
flow sizes the core from the synthesized area.
