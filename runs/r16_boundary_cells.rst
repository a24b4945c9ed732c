r16: revision A laid out again with cells at the pins and spare cells
=====================================================================

Release 1.0's hand-off had five faults at the block's edge. The ``reg_``
inputs reached their flops over up to 2 mm of unbuffered wire
(``reg_addr[5]`` put 0.39 pF on the chip's driver), the timing models read
the resets up to 0.79 ns and six long inputs up to 92 ps optimistic, the LEF
carried antenna figures on some pins only, there were no spare cells, and the
floorplan document put the reg_clk flops beside the south edge, where they
are not. This run lays the frozen netlist of revision A out again with these
changes, at commit ce50638 and the scripts after it up to the release commit:

- every signal input drives one sg13g2_buf_2 with an sg13g2_antennanp beside
  its pin, every output is driven by one, all fixed before the first global
  placement, and each clock pin drives an sg13g2_buf_16, fixed at the pin,
  below which the tree is built
- 179 groups of six spares (inverter, nand2, nor2, a21oi, mux2 and a scan
  flop) with two tie cells each, fixed after the chains are stitched
- setup is repaired after the tree and at global route a second time with
  ``test_mode`` at 1
- the reset pins of each timing model come from a model with ideal clocks,
  and every LEF pin gets its antenna figures from the routed design

Two problems showed on the way. With the pin buffer at the south edge the
tree builder made a deeper tree, and the branch of ``u_pex`` bank 3 found no
feed within its window (1.56 ns at best, against 1.389 + 0.1). Letting two
SRAMs share one feed cured it. The first sign-off run on the new layout then
failed recovery in shift mode by 0.404 ns (``rst_n`` to
``u_coef.lane2_taps1[16]`` RESET_B, 19 endpoints). In test mode the resets
reach every register straight from their pins under the 8 ns bound, a path
that the flow never repaired, since it repairs setup with ``test_mode`` at 0.
Release 1.0 met it by chance, with the reset mux 0.56 ns from the pin. With
the pin buffer fixed at the edge the mux sat 1.65 ns away behind nine
repair buffers. The second setup repair with ``test_mode`` at 1 brought the
path to +0.12 ns in the flow's timing of the shift mode.

::

  place   flow setup wns 0.200, congested gcells horizontal 1198 vertical 1044
  cts     func slow setup wns 0.304, func fast hold wns 0.051
  global  global route over adjusted capacity tracks 5873 edges 4181
  final   router violations 0, antenna violations 0, unrouted nets 0
          func extracted slow setup wns 0.099, fast hold wns 0.066
  port_nets: 376 ports, longest pin net 29.6 um (reg_clk), largest capacitance 21.21 fF (reg_clk)
  PASS compare-views: 376 ports, every difference within +25 ps

Clock spread
============

The clk register spread was 0.130 ns after the tree and 0.376 ns routed in
release 1.0, and is 0.161 ns and 0.376 ns here. We read the arrivals of all
12,021 registers on release 1.0's database after the tree, after the global
route and routed. Nothing on the clock changed in routing: the same 2,111
clock cells, the same leaves, and routed lengths within 5 to 7% of the
placement estimate on the long nets. The 0.130 ns was an estimate that
priced Metal5, which carries 70% of every trunk above 400 um, at the RC
script's 0.086 fF/um, where the slow extraction gives 0.162. The latest
registers are those of the coefficient table's rows. Each row's clock gate
drives 120 registers spread over 2.6 mm of the bottom channel through buf_8
trunks of 450 to 1,500 um, which extract at 1.4 to 2.1 times the estimate.
Row 1 arrives 0.28 ns later routed than estimated, 0.25 ns of it below the
gate. The same database read with the slow extraction rules gives 0.397 ns,
and read on its global routes 0.382 ns.

A tree built on the slow extraction rules cut the estimated spread to
0.141 ns, but it put a trunk along the gap beside column H2, which the global
route then took round (238 fF estimated, 384 fF routed), and the spread on
the global routes rose to 0.690 ns. Since that costs more than it gains,
nothing was changed for the spread, and it stays open as listed. Rules for
the gated trunks (a non-default rule, or keeping them out of the gaps) were
not tried.

Pin nets before and after
=========================

==========================  ====================== =====================
figure                      release 1.0 (r13)      r16
==========================  ====================== =====================
longest pin net             1,993.9 um reg_addr[5]  29.6 um reg_clk
largest pin capacitance     385.5 fF reg_addr[5]   21.21 fF reg_clk
ports over 100 um or 30 fF  152 of 376             0
clk / reg_clk pin net       628 / 933 um           21.5 / 29.6 um
==========================  ====================== =====================

``make port-nets`` on release 1.0's layout failed on 152 ports, as the bound
requires, and passes here.

Sign-off on the new layout
==========================

Revision A ran every check of ``signoff run signoff/che.toml`` but bench,
coverage and mutants, whose RTL has not changed (90 minutes, most of it DRC;
the goals check then found no bench figures, and the record check the old
figures). Revision B ran the checks that give recorded figures and the frozen
check. The first frozen run failed on three removed cells that the
``[frozen]`` exceptions did not list yet and one listed that the new ECO no
longer removes; the list was taken again from the ECO report, and the frozen
check then passed. The new figures went into ``runs/signoff.csv``.

::

  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  rtl          7 of 7 items passed
  PASS  drc          3 of 3 items passed, 5412 s
  recovery/func/slow: 0.15258 ns, u_reset_clk.stage_last to u_coef.lane2_taps0[81] RESET_B
  recovery/shift/slow: 0.17945 ns, rst_n to u_lane2.u_fi.u_sum_re0.product[6][6] RESET_B
  port_skew/func/slow/clk: 0.27025 ns (at most 0.5), mean 1.951
  drop/VSS: 0.21292 % (at most 3), 2.56 mV
  PASS  frozen       7 of 7 items passed (revision B, after the exceptions were updated)

The stricter antenna deck (``make antenna-strict``) ran once on each
revision's GDS, about 45 minutes each. Neither found a violation on any
rule.

==========================================  ==============  ==============
figure                                      r13/r14 (1.0)   r16 (A / B)
==========================================  ==============  ==============
setup WNS, slow, sign-off (ns)              +0.196          +0.153 / +0.153
hold WNS, fast, sign-off (ns)               +0.056          +0.067 / +0.067
shift setup and recovery WNS, slow (ns)     +2.212          +0.179 / +0.179
clock skew / port skew, sign-off (ns)       0.379 / 0.140   0.378 / 0.270
static IR drop                              0.18%           0.21%
power on the workload (mW)                  154.5 / 157.6   155.0 / 158.1
placed cells                                140,319         141,945 / 141,992
ECO cells added + removed                   101 + 37        86 + 39
global-route overflow (tracks / edges)      3,874 / 2,975   5,873 / 4,181
arbiter loops, flow, slow (ns)              0.82 to 1.16    0.48 to 0.89
flow setup against sign-off (ns)            0.10 low        0.054 low
==========================================  ==============  ==============

Setup lost 43 ps and the shift mode's reset recovery 2 ns of its margin,
both to the reset distribution, which now starts at a pin buffer at the
south edge. The port skew rose to 0.27 ns, within its 0.5 ns limit, and the
arbiter loops lost up to 0.3 ns, because the SRAM clock branches are fed from
a different tree.
