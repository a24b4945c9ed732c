===================================
r03: repaired and fenced placement
===================================

Commit 583cb37 (RTL of 0c548ec), ``make place`` at full size with N = 10 on 6
threads, reproduced by the CI test of commit bdfe091 with the same figures.
Synthesis gives 117,220 cells and 1.606 mm2 of cells after the interpolator
restructure and the per-lane tap registers (r02 had 112,895 and 1.486 mm2).
The outline is 3,695.52 x 1,863.54 um (6.887 mm2), the core 3,676.32 x
1,840.86 um at 57.00%.

.. image:: r03_placed.png

Results at the slow corner, functional mode, ideal clocks::

    func setup wns 0.233 tns 0.000
    func hold wns 0.001 tns 0.000
    congested gcells horizontal 498 vertical 1582
    func global route setup wns 0.177 tns 0.000

The placed design holds 133,236 instances, 62.7% of the core after detailed
placement. The worst setup paths now run from the macros' A_DOUT to their
output flops (slack 0.233 to 0.238 ns), which the early macro clock of the
clock tree is planned to relieve. The frequency interpolator no longer appears
among them.

What changed against r02, in the order that the runs decided it:

=================================================  ===========  =============  ========
change                                             placed WNS   GR WNS         gcells
=================================================  ===========  =============  ========
r02, no repair at placement                        -2.127       -2.793         16,463
setup repair after global placement                +0.070       -1.008         15,655
gaps of 150 um (the specification's minimum)       -3.354       -4.076         16,590
second setup repair on the legal places            +0.172       -0.490         16,662
one east fence, interpolators and combiner         +0.157       -1.724         12,688
coefficient table fenced into the bottom channel   +0.067       -0.336          4,848
bottom channel 230 um                              +0.109       -0.096          1,985
new RTL, per-lane tap registers in the east fence  +0.200       +0.096          3,259
final settings                                     +0.233       +0.177          2,080
=================================================  ===========  =============  ========

The 2.1 ns slews of r02 were legal under the library's 2.5 ns limit, so
repair_design left them, and setup repair is what buffers them. Legalizing
after repair moved cells up to 130 um, which a second setup repair mends.
A breakdown of the congested gcells by net showed the coefficient table as the
largest source, spread over three channels of columns P and H1, and fencing it
into one taller channel removed most of it. Fences whose arms reached into
column H2's channels made the router cross the macros vertically, and were
dropped. The remaining overflow (median 1.12x, worst 1.45x) is the stores' own
vertical wiring in the gaps at the bank-2 and bank-3 rows.

.. image:: r03_congestion.png

Red marks horizontal and blue vertical overflow on the global route.

A second placement seed gave +0.133 / +0.018 ns and 3,607 congested gcells,
so the figures above carry about 0.1 ns of run-to-run spread.

Not run: clock tree, detailed routing, sign-off timing with extracted
parasitics. Hold is judged with ideal clocks.
