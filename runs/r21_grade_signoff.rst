r21: the 133 MHz grade, own checks and sign-off without the decks
=================================================================

``make signoff-133`` at 81fb0bc, in a second checkout of the project with its
own build folder, built the grade's layout of run r20 (attempt 7) again, ran
the grade's own checks and then ``signoff run signoff/che_133.toml --record``
with every group but the decks (DRC and LVS), which a run outside the release
bars would take over an hour on. The recorded figures are in
``runs/signoff.csv``.

Own checks, each passing:

::

  SCAN PASS: 16 chains, 866 shifts of 40 ns
  PASS scan: 16 chains of 802 ... 801 81 flops (chain 15 on reg_clk), 12110 flops in all, 179 spare flops idle
  make GRADE=che_133 equiv: the RTL job and the layout job exit 0 (copies of clock gates allowed)
  PASS lef: 376 signal pins with antenna figures; 13 of 13 view checks
  port_nets: 376 ports, longest pin net 30.1 um (car_re1[4]), largest capacitance 21.50 fF (reg_clk)
  SUPPLY PASS: 5 items compared, none differs (VDD 48 and VSS 49 TopMetal1 shapes, 912 and 882 feed points)
  PASS compare-views: 376 ports, every difference within +25 ps
  bench sweep: 33 of 33 runs pass, 7.5 to 8.0 ns

Sign-off, every group but the decks:

::

  PASS  lock, design, bench (16 of 16), size, placement, structure, grid, antenna, crossings
  PASS  equiv, coverage, electrical, macros, parasitics, slack (39 of 39), corners
  PASS  frozen       4 of 4 items passed (ports, pins, pin order, outline against revision C)
  PASS  power, clocks, exceptions, constrained, sdc, gatesim (24 of 24), mutants, routing, ir, goals
  FAIL  rtl          5 of 6 items passed
          fail registers: 504 of 9870 registers' next states differ from the RTL: u_lane1.u_fi.u_sum_im0.carry_row[10] ...
          note: 2240 registers of the RTL have no partner: u_lane2.u_fi.u_sum_im1.product[167] ...
          note: 2240 registers of the final netlist have no partner: u_lane1.u_fi.u_sum_im0.product[0][0] ...
  SIGNOFF FAIL che_133: 27 passed; failed: rtl; not applicable: rebuilt, levels, faults, record; not run: drc, lvs

==========================================  =====================
figure (sign-off)                           grade che_133
==========================================  =====================
setup WNS, slow, func (ns)                  +0.096
hold WNS, fast (ns)                         +0.084
shift setup and recovery WNS, slow (ns)     +1.179
clock skew / port skew (ns)                 0.361 / 0.249
IR drop                                     0.23% (2.77 mV)
power on the workload at 7.5 ns (mW)        169.32
placed cells                                141,695
coverage, lines / branches                  100% / 99.27%
mutants, all / control                      86.7% / 95%
clk insertion, slow / typ / fast (ns)       1.923 / 1.260 / 0.879
==========================================  =====================

The RTL comparison fails on the grade as it does on revision C: it leaves the
2,240 interpolator product registers unpaired and fails on the adder
registers that they feed. Here every other register pairs by name, so the
explanation first written for revision C at 2088bea (that the pairing
holds only while every other register pairs) does not hold; what the grade
and revision C share, and revisions A and B lack, is revision C's RTL. A run of
revision C's check with ``patience = 4`` ended the same way (2,499 s), so the
time limits do not explain it. Both items are pending with reasons that start
with 'tool:', and ``make GRADE=che_133 equiv`` stands in for the grade's.

The decks ran afterwards in a run of their own outside the release bars
(``--only drc,lvs``): LVS passed, 10 of 10 items, in 1,829 s, and DRC passed,
3 of 3 items, in 4,907 s with the kit's extra rules that a run outside the
release bars takes (density not checked), both with the SRAMs as the kit's
black boxes:

::

  PASS  lvs          10 of 10 items passed, 1829 s
  PASS  drc          3 of 3 items passed, 4907 s
          note: density was not checked

CI on a clean clone of fbdbeff passed in 40 minutes: it rebuilt revisions A, B
and C with their DEF and GDS equal to run r19's (``make check-digests``), and
the grade's routed DEF byte for byte this run's.
