==================================================
r06: column gaps freed, routed, whole sign-off run
==================================================

``make final`` from a clean build at commit 69d99f7, 6 threads, then the whole
``signoff run --record`` on its DEF and GDS. Three changes came after r05:

* Metal2 in the column gaps, which hold no cells, is held back by 0.15 like
  Metal4, and keeps its 0.65 everywhere else by a region cut. The first trial
  cut the gaps further instead, since a region adjustment only adds to the
  layer's, and made them worse.
* The read-data registers move below their SRAM after the first global
  placement (320 of 960 stood above it) and stay there.
* The SRAM clock may lead the registers by 0.4 to 0.8 ns. With the tight
  window of r04 the branch choice did not converge on a shallower tree and
  the stage failed.

Global route after the tree, by area (tracks over the adjusted capacity)::

    r05: gaps at bank rows 1 and 2     about 3,100
         bottom channel under H1, H2   about 1,150
    r06: bottom channel under H1       1,000
         bottom channel under H2       266
         gap mouths at channel 2       163
    global route over adjusted capacity tracks 1871 edges 1545

Two sign-off misses were found on the way and mended in the flow:

* After the tree, two registers moved off a crowded write-request leaf had
  landed on a leaf that also drove clock gates, and were clocked 0.74 ns early
  (register spread 0.930 ns in the CI build). Only leaves that drive registers
  alone take them now.
* The whole run of the layout before the last change missed setup::

      FAIL  slack        38 of 39 items passed, 285 s
          fail setup/func/slow_1p08V_125C: -0.23485 ns (at least 0),
          u_regs.access_address[5]$_DFFE_PP0P_/Q to u_coef.coef_read_data[14]$_DFFE_PP0P_/D;
          5 of 26315 endpoints miss, by 1.128 ns in all

  The flow read +0.205 ns on the nominal extraction. Sign-off adds 12% of
  capacitance at the slow corner, and the path has two nets of 185 and 195 fF
  on x1 drivers with 1.2 ns slews. A repair margin of 0.3 ns with a 1.0 ns
  slew limit left a selection path into the east fence at -0.161 ns, 0.53 ns
  under the flow's +0.372 ns. Timing the repair as sign-off does (the router's
  own setting for it) read -1.005 ns and could not be repaired, so it was not
  kept. A margin of 0.6 ns passed: sign-off's slack and electrical checks gave
  setup +0.241 ns and hold +0.003 ns on this layout.

Flow results::

    func slow setup wns 0.389 tns 0.000        (after the tree)
    func fast hold wns 0.051 tns 0.000
    router violations 0
    antenna violations 0
    wiring faults 0
    unrouted nets 0
    unconnected supply pins 0
    func extracted slow setup wns 0.608 tns 0.000
    func extracted fast hold wns 0.066 tns 0.000

Clock arrivals on the extracted routes (ns)::

    clk      slow  registers   12021    1.950    2.069    2.252    0.302
    clk      slow  srams          15    1.242    1.425    1.636    0.394
    clk      slow  SRAM lead 0.643 ns within the window of 0.4 to 0.8 ns
    clk      fast  registers   12021    0.876    0.914    1.005    0.129
    reg_clk  slow  registers      81    0.649    0.651    0.653    0.004

Sign-off (lines of its report)::

    PASS  equiv        6 of 6 items passed, 369 s
    PASS  slack        39 of 39 items passed, 477 s
    PASS  mutants      2 of 2 items passed, 484 s
    PASS  gatesim      20 of 20 items passed, 672 s
    PASS  clocks       16 of 16 items passed, 740 s
    PASS  power        4 of 4 items passed, 898 s
    PASS  routing      6 of 6 items passed, 1039 s
    PASS  ir           2 of 2 items passed, 1249 s
    PASS  lvs          10 of 10 items passed, 1452 s
    PASS  rtl          7 of 7 items passed, 1699 s
            note: not a full proof: 2023 of 40634 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 5007 s
            note: density was not checked
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS che: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=======================================  ==========  ==========
figure                                   r05         r06
=======================================  ==========  ==========
setup slack, func, slow corner           +0.020 ns   +0.241 ns
hold slack, func and shift, fast corner  +0.064 ns   +0.003 ns
setup slack, shift, slow corner          +1.547 ns   +1.389 ns
clock skew (sign-off's)                  0.402 ns    0.294 ns
power on the workload                    154.0 mW    152.4 mW
static IR drop                           0.15%       0.16% (1.92 mV)
DRC violations, LVS                      0, pass     0, pass
cells, cell area                         139,270     138,864, 2.047 mm2
global route over adjusted capacity      7,695       1,871 tracks
=======================================  ==========  ==========

The command gives SIGNOFF PASS, and ``runs/signoff.csv`` now holds its main
figures. The project's own items are not all met, so the block is not signed
off: the overflow of the global route (``route_overflow``) and the write-buffer
case of the formal model (``store_write_buffer``) stand in the pending list.
The worst hold path runs from ``scan_in[2]`` into a coefficient-table flop at
the fast corner, a port budget path with 3 ps to spare. DRC ran without the
density rules, as in r05, and the rtl check rests 2,023 compare points of the
coefficient read-back on random cycles, which it notes and passes.

The CI test of this commit passed in 14 minutes (with a sign-off run beside
it), routing at full size, proving the routed netlist equal to the RTL and
shifting all 16 chains of the routed netlist.
