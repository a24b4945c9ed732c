===================
r04: clock trees
===================

``make cts`` on the placement of r03 (RTL of 0c548ec, clock-tree stage of
commit a8ce10e), 8 threads, 3 min 36 s. The
SRAM clock pins are taken off the net before the tree is built and hung on an
upper level of it, so that the macros are clocked ahead of the registers.
Timing is then repaired with propagated clocks at the slow and the fast
corner, with the port budgets taken again from the built tree.

Results, functional mode, placement parasitics::

    func slow setup wns 0.060 tns 0.000
    func slow hold wns 0.207 tns 0.000
    func fast setup wns 2.829 tns 0.000
    func fast hold wns 0.049 tns 0.000

Clock arrivals (ns)::

    clock    corner sinks       count      min     mean      max   spread
    clk      slow  registers   12021    1.930    1.975    2.055    0.125
    clk      slow  srams          15    1.362    1.463    1.559    0.196
    clk      slow  SRAM lead 0.512 ns within the target of 0.5 +- 0.15 ns
    clk      fast  registers   12021    0.923    0.970    1.090    0.167
    clk      fast  srams          15    0.693    0.798    0.925    0.232
    reg_clk  slow  registers      81    0.609    0.610    0.611    0.002
    reg_clk  fast  registers      81    0.305    0.308    0.310    0.005

The design holds 4.28 mm2 with macros after the tree and repair, 63% of the
core. The early macro clock leads the mean register arrival by 0.51 ns at the
slow corner, as the plan asks, and by 0.17 ns at the fast corner, where every
delay is shorter.

A first global route of this database overflowed by 4,927 tracks on 3,333
gcell edges (Metal2 3,181, Metal3 1,030), all with free tracks left, and the
tightest area at 116% of what detailed routing can fill. By the specification's
rule no detailed route was started on it. The overflow lies in the column gaps
at the bank-2 and bank-3 rows, as at placement (r03).

Not run: detailed routing, extraction, sign-off timing, the skew and insertion
report on a routed database.
