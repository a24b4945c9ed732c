=====================================================
r12: routed timing read as sign-off reads it
=====================================================

The flow of commit bbefa87 with the changes of this record, from the
floorplan to the final views at 4 threads (settings.tcl changed, so every
layout stage ran again and placement came out as in r06). Sign-off ran with
``--only slack`` on the layout of r06 and on a first trial, and with
``--only slack,electrical,clocks`` on the kept layout.

Why the flow read 0.37 ns more than sign-off
============================================

We timed the layout of r06 again in the router's own timer, one cause at a
time, and compared path by path with sign-off's reports::

    flow as in r06 (nominal rules, 2 ohm vias, one SPEF)   setup +0.608  hold +0.066
    sign-off                                               setup +0.241  hold +0.003
    constraints read after the SPEF, one corner at a time  setup +0.608  hold +0.017
    vias at the technology LEF's 20 ohms                   setup +0.572  hold -0.006
    capacitance times 1.12 slow, 0.88 fast                 setup +0.218  hold +0.003
    sign-off's own SPEF in the router's timer              setup +0.242  hold +0.003

Three things differed. The platform's RC script sets every via to 2 ohms for
the estimates, and the router's extraction takes the via resistance from the
database, so the summed resistance of all nets was 4.0 times lower than
sign-off's. Sign-off reads the kit's nominal rules with 1.12 times the
capacitance at the slow corner and 0.88 times at the fast one, which took
0.35 ns from the worst setup slack. That lies on a selection path of the
coefficient table (``u_pex.u_trigger.select_row1[3]`` to
``u_coef.lane1_taps1[4]``), whose long nets hang on small drivers. Last, the
port budgets count from the register nearest the mean clock arrival, and the
flow picked that register when the SDC was read, before any wire was
extracted. Reading the SDC again on the extracted wires took 49 ps from the
``scan_in[2]`` hold path. With all three mended, the router's timer reads
sign-off's SPEF within 2 ps of sign-off, so the timers agree and what is
left is the extraction.

The fix
=======

The routing stages put the LEF's resistance back on the cut layers after the
RC script. The Makefile writes the kit's rules with their capacitance tables
scaled by 1.12 and 0.88 (``build/che/views/rcx_max.rules`` and
``rcx_min.rules``), and each corner is extracted with its own rules, read
into its own corner and followed by the constraints once more. The final
step writes ``final_slow.spef`` and ``final_fast.spef`` in place of
``final.spef``, and the repair on detailed routes extracts with the slow
corner's rules. Read that way at the fast corner, the worst hold path moved
by 15 ps (-0.012 against +0.003 ns), which the hold margins cover.

On the layout of r06 the final step now reads +0.218 ns setup and +0.002 ns
hold, against sign-off's +0.241 and +0.003. On the kept layout we compared
every end that sign-off lists under 1.5 ns of setup or 0.3 ns of hold slack:

==================================  ======  ======  ======  ======
flow minus sign-off, ns             ends    lowest  median  highest
==================================  ======  ======  ======  ======
setup, slow corner                  2,614   -0.124  -0.031  +0.019
hold, fast corner                   15,357  -0.087  +0.001  +0.009
==================================  ======  ======  ======  ======

The flow reads no end more than 19 ps better than sign-off (42 ends by over
10 ps). Ends deep in logic read up to 0.12 ns worse, since the router's
extraction gives nets under 2 fF 16% more capacitance than sign-off's, nets
of 2 to 5 fF 8% and nets over 50 fF the same. An older version of the
router's extraction came closer on average but read 162 ends more than 10 ps
too good, so it was not taken. The repair now aims at 0.05 ns of setup slack
in place of 0.6 ns, and its slew limit of 1.0 ns, set only to cover the gap,
is gone. A first trial with the 1.0 ns limit kept (A below) spent 952 buffers,
1,249 resized cells and 0.010 mm2 on it and gained no slack. Without it no
pin comes near a limit at sign-off (the worst slew is 0.31 ns at an SRAM
data pin, whose limit is 0.60 ns).

Hold at the ports
=================

Registers fed from ``car_*``, ``reg_req``, ``reg_write``, ``reg_addr*``,
``reg_wdata*`` and ``scan_in*`` (234 of them) carry 0.05 ns more hold
uncertainty during every hold repair, after the tree and on both routes, as
the SRAMs do. Sign-off's worst port path is now ``scan_in[6]`` into
``u_coef.gen_row[10].row_taps[66]`` at +0.138 ns, ``scan_in[2]`` reads
+0.197 ns and the carrier inputs +0.185 ns or more. The worst hold of all is
a register path (``u_lane2.u_fi.operand[461]`` into
``u_coef.lane2_taps1[61]``) at +0.075 ns, and sign-off's port skew is
0.128 ns against its limit of 0.5 ns.

Clock spread
============

We compared the arrival of every clk register after the tree (placement
estimates) and after routing (slow corner, rules at 1.12), leaf by leaf,
each against its own mean. In A, leaves of the free tree moved by -0.08 to
+0.10 ns, and all 46 leaves that grew by more than 0.12 ns lie in the gated
trees of five coefficient-table rows (``u_coef.gen_row[1]``, ``[3]``,
``[6]``, ``[8]`` and ``[15]``). The trunks of those trees run 600 to
1,000 um along the bottom channel, mostly on Metal5, beside the selection
wires. They are routed only about 15% longer than their pins' bounding box,
so they make no detour, but on the layout of r06 their capacitance was 1.75
times what the tree was balanced for (0.164 against 0.093 fF/um). Trunks
elsewhere came out at 1.2 times and leaves at 1.0. Each buf_8 stage on such
a trunk took 40 to 50 ps longer, and three or four of them lie between a row
gate and its registers::

    clkbuf_0__000987_      tree 0.179 ns   routed 0.223 ns   trunk 949 um, 199 fF
    clkbuf_2_1_0__000987_  tree 0.153 ns   routed 0.194 ns
    clkbuf_3_1__f__000987_ tree 0.165 ns   routed 0.216 ns

Two fixes at the cause were tried and not kept. Twice the spacing on all 516
trunk nets cut the coupling of the worst trunk from 109 to 68 fF, but the
spread grew to 0.304 ns and the global route's overflow to 6,220 tracks. The
same rule on the 293 trunks of the gated trees alone gave 0.331 ns and 5,316
tracks. Two further tries were dropped at their first stage. Pricing the
trunks as OpenROAD does while the tree was built gave a tree of 2.7 ns
latency with 0.877 ns of spread on the placement estimates. The router's
repair of the routed tree read 1.03 ns of skew, counting sinks that the tree
reaches early on purpose, and changed nothing. The spread therefore rests on
the bottom channel's congestion (``route_overflow``) and stays open.

Results
=======

``r06`` is the layout of r06, timed again. ``A`` kept the 1.0 ns slew limit,
and ``kept`` is the layout of this record.

=========================================  =========  ==========  ==========
figure                                     r06        A           kept
=========================================  =========  ==========  ==========
setup slack by sign-off, slow              +0.241     +0.480      +0.482
setup slack by the flow, slow              +0.608     +0.392      +0.393
hold slack by sign-off, fast               +0.003     +0.075      +0.075
hold slack by the flow, fast               +0.066     +0.074      +0.075
worst port hold by sign-off                +0.003     +0.118      +0.138
register spread after the tree, slow       0.144      0.144       0.144
register spread routed, slow (*)           0.303      0.279       0.279
global route over adjusted capacity        1,871      2,534       2,534
standard cells (no fill or diodes)         138,803    -           136,909
cell area, mm2                             2.047      2.048       2.038
=========================================  =========  ==========  ==========

(*) routed at 1.12 times the nominal capacitance, with 20 ohm vias. r06's
own report read 0.302 on its nominal extraction.

The kept layout routed clean (0 violations, antennas, opens and unrouted
nets) and passed sign-off's slack, electrical and clocks checks::

    PASS  electrical   19 of 19 items passed, 322 s
    PASS  slack        39 of 39 items passed, 322 s
    PASS  clocks       16 of 16 items passed, 532 s
    figures: period_ns=8 setup_slack_ns=0.48195 hold_slack_ns=0.075218

The overflow figure moved from 1,871 to 2,534 tracks with the changed tree
stage (port hold buffers, 4 threads). It was not pursued here, and the
pending row still gives r06's figure. On the kept layout the equivalence
proof of the routed netlist, the scan shift simulation of all 16 chains,
the floorplan check and the slack checks of CI passed. Not run: the whole
sign-off (DRC, LVS, power, IR and the rest), CI as a whole and the flow at
6 threads.
