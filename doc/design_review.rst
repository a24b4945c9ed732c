=============
Design review
=============

The plan was reviewed against the requirements by reviewers who had no part
in it, each working concrete cases through it. A second pass read the plan
again for resets, revision B, the read schedule, coefficient commits and the
noise average. Every finding below was checked against the plan and fixed in
the specification, or is marked otherwise. The last column names the bench
run, assertion or layout run that covers the case.

First round
===========

====  ==========================================================  ========  ==========================================================  ===============================================
id    failing case                                                severity  fix                                                         covered by
====  ==========================================================  ========  ==========================================================  ===============================================
R1    A band's Dx carriers share one completing carrier and       high      L0 (completing carrier to the band's first estimate) at     bench runs workload and latency: FIGURE
      leave two per cycle, so the last one leaves L0 + Dx/2 - 1             most 16, planned 9. The rest of a band follows at two per   latency_cycles (L0) and latency_worst_cycles,
      cycles after it, and the symbol's last carrier completes              cycle, so every carrier leaves a fixed A + L0 after its    bands at SP3_2, SP8_2, SP16_2, SP32_4 and the
      N/2 bands at once. No two-per-cycle design meets 16 for               own. The literal figure is listed where it passes 16.       symbol tail
      every estimate.
R2    Word 0 of the next symbol was never read, and one flop      high      Word 0 read ahead of the last word into a word-0            bench run gaps: back-to-back symbols at SP3_2,
      stage per bank cannot hold word w once w + 1 lands at                 register, and a current-word register per store.            SP4_4 and SP32_2 with random gaps, from carrier
      Dx = 32 or with gaps in ``car_valid``.                                                                                            0
R3    The first P update blended an e from an unwritten H with    high      e of the second Dy discarded, P set in the third Dy and     bench run restart (restart at each symbol phase,
      an unwritten P, and weights came a symbol early at Dy = 4.            blended after, weights zero until 3 Dy, estimates until     Dy = 2 and 4); gate-level runs from random
                                                                            2 Dy.                                                       memories and flops
R4    The 10 ns register-port budgets on pins that fed clk        high      Every port pin registered on reg_clk at the south edge,     sign-off timing (sdc, slack, constrained) in
      flops directly could not meet the 8 ns crossing bound,                inputs cleared by ``reg_rst_n``, crossings flop to flop.    func; bench run reset_reg (request during
      and a request raised during ``reg_rst_n`` reached the                                                                             ``reg_rst_n``)
      clk side.
R5    A read acknowledged just before ``rst_n`` completed on the  high      ``rst_n`` also synchronized into reg_clk, clearing the      bench run reset_clk: ``rst_n`` alone in each
      reg_clk side with reset data.                                         acknowledge synchronizer; the transfer is dropped and       cycle of a read and of a write transfer, at its
                                                                            served after the reset; read data not reset.               minimum length, after random traffic
R6    In revision B one flag aligned to either write stage        high      Two flags for the symbols in flight, picked by the symbol   revision B bench with flagged and clean symbols
      suppresses the wrong symbol's writes at a flagged to                  tag that every write carries; clock leaves beside the       back to back in both orders; revision B
      clean boundary, and new flops could land on a clock leaf              write gates at six sinks or fewer.                          sign-off (electrical, frozen)
      already at IHP's fanout limit of 8.
R7    The tail of the old symbol took Dx, coefficients and        medium    Pattern and FFT size latched into each window at its        bench run restart: SP32_2 to SP3_2 with symbols
      spacing from the new pattern after a pattern change.                  carrier 0.                                                  back to back
R8    A coefficient row written tap by tap while running mixed    medium    Staging row and commit register. The second pass            bench run commit
      old and new taps for a few hundred carriers.                          tightened this to a copy only while stopped (case 5).
R9    1.8 mm2 of cells at 57% needs a 7.11 mm2 core, more than    high      N set from the synthesized area (registers kept, before     first synthesis and floorplan run, recorded in
      the 7 mm2 outline.                                                    scan) to give 57% within 7 mm2; utilization counted as      runs/
                                                                            sign-off counts it.
R10   No wire crosses a macro column vertically, so a 60 um gap   high      Gaps of at least 150 um and narrow store buses (32-bit      global route congestion map per gap, recorded in
      took about 280 bank wires against about 250 tracks.                   write bus, shared row addresses, one 64-bit read bus).      runs/
====  ==========================================================  ========  ==========================================================  ===============================================

Second pass
===========

====  ==========================================================  ========  ==========================================================  ===============================================
case  failing case                                                severity  fix                                                         covered by
====  ==========================================================  ========  ==========================================================  ===============================================
S1    ``reg_rst_n`` falling just before the clk side loads a      high      Only the handshake flops are reset. Address, write and      bench runs reset_reg and reset_clk, each reset in
      register cleared the address and data registers one by                data registers load without reset when a request starts,    each cycle of a transfer
      one under a synchronized request, and ``rst_n`` cleared               ``reg_ack`` changes only on reg_clk edges, and the read
      ``reg_ack`` and the read data asynchronously under a                  data registers are not reset.
      running host.
S2    Revision B let a flagged symbol's impulse into the          high      The raw pilot is still written, and H and P writes are      revision B bench: a flagged symbol followed Dy
      histories one pilot later through the pair with the next              suppressed when either pilot of the pair was flagged.       symbols later by a clean one on the same
      clean symbol.                                                                                                                     carriers (not built yet)
S3    In revision B a flag during start-up left H or P unwritten  high      A flagged symbol before 3 Dy restarts the estimator at      revision B bench: a flag in each start-up
      since the restart while estimates and weights were                    the following carrier 0.                                    symbol at Dy = 2 and 4 (not built yet)
      released.
S4    With symbols back to back, word 0 read at the last word's   high      Word 0 is read in the cycle of the last word's own read     bench run gaps (back-to-back symbols); bench run
      first carrier reached the A_DOUT flops after carrier 0 of             slot and the last word one cycle later, with a word-0       workload (no gap between symbols)
      the next symbol needed it.                                            register per store.
S5    A single staging row lost rows committed within one         medium    A commit copies only while CTRL.run is 0 and the running    bench run commit
      symbol, and a copy at carrier 0 changed the coefficients              symbol has drained, and is acknowledged after the copy.
      of the old symbol's tail.                                             A commit while running is rejected (STATUS.reject).
S6    The 8-bit noise average lost the fraction of each update,   medium    A b-bit dither from a 16-bit register that the model also   model test of the P update (steady and noisy
      so P stopped up to 2^b - 1 short of the true noise power              implements, added before the shift.                         input, with and without dither); bench run
      and settled below the mean of a noisy input.                                                                                      workload (weights against the model)
====  ==========================================================  ========  ==========================================================  ===============================================
