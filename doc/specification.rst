==========================================
kassel-che channel estimator specification
==========================================

The block ``che`` estimates the channel of both transmitters of a two-site
ATSC 3.0 MISO single-frequency network. For every carrier of every symbol it
gives one estimate per transmitter, their sum, and a noise weight for the
equalizer. It is one flat IHP SG13G2 block clocked at 125 MHz, with fifteen
RM_IHPSG13_1P_512x64_c2_bm_bist macros.

Transmitter 1 is the site without the sign code and transmitter 2 the site
with it. The ports and registers are listed in the interface description.
This document gives the function, the timing of
every output and memory access, and the physical plan.

Carrier stream
==============

The FFT delivers two carriers per clk cycle while ``car_valid`` is high. A
pair holds carriers ``car_index`` (even) and ``car_index + 1``. A 16K symbol
has carriers 0 to 13,824 and an 8K symbol carriers 0 to 6,912, so a symbol
has M = 6,913 or 3,457 pairs, and the last pair holds one carrier. The second
slot of the last pair is ignored on input and driven to zero on output.
``car_valid`` may be low for any number of cycles inside a symbol, and the
next symbol may start in the cycle after the last pair of the previous one.

A pair is *accepted* when its index is the one expected. After reset, and
after the last pair of a symbol, only index 0 is expected. Inside a symbol
the index after i is i + 2. Every accepted pair produces exactly one output
pair, except in the single case of the output-slot rule below.

An unexpected index breaks the symbol in progress. The symbol is abandoned in
that cycle and STATUS.order is set. If the unexpected index is 0 the pair is
accepted and starts a new symbol. Otherwise the pair, and every later pair up
to the next index 0, is dropped with no output. A symbol is in progress
from its accepted carrier 0 to its accepted last pair. A pair with another
index while no symbol is in progress (after reset, after a symbol's last pair
or after an abandon) is dropped, abandons nothing and does not set
STATUS.order.

Pilots
======

The pattern SPDx_Dy is set by the PATTERN register, with Dx in {3, 4, 6, 8,
12, 16, 24, 32} and Dy in {2, 4}. Carrier k is *pilot-bearing* when
k mod Dx = 0, and its pilot index is p = k / Dx. It carries a pilot in the
symbol with symbol number l (``car_symbol``) when p mod Dy = l mod Dy. Every
supported Dx divides 6,912, so the last carrier of a symbol is always
pilot-bearing, with index p_last = 13,824 / Dx (16K) or 6,912 / Dx (8K). A 16K
symbol at Dx = 3 has 4,609 pilot-bearing carriers, which sizes every store.
Since Dx is at least 3, a pair holds at most one pilot-bearing carrier.
Continual and edge pilots are treated as data.

Reference sign
--------------

The pilot sign is regenerated as in ATSC A/322, Physical Layer Protocol,
section on the reference sequence, from a carrier-level sequence w and a
symbol-level sequence v. In this block both are defined as follows.

* w_k for carrier k: x_0 to x_10 are 1 and x_(i+11) = x_(i+2) xor x_i
  (polynomial x^11 + x^2 + 1), and w_k = x_k. The sequence restarts at carrier
  0 of every symbol.
* v_n for the n-th symbol since the last restart (n = 0, 1, ...): y_0 to y_15
  are bits 0 to 15 of PN_SEED and y_(j+16) = y_(j+5) xor y_(j+3) xor y_(j+2)
  xor y_j (polynomial x^16 + x^5 + x^3 + x^2 + 1), and v_n = y_n.

The sign bit of pilot-bearing carrier k in symbol n is s = w_k xor v_n. The
sign-removed value of the 12-bit input x (I and Q alike) is r = x for s = 0
and r = -x for s = 1, where -(-2048) saturates to 2047.

Despreading
-----------

Transmitter 2 applies the sign code c = +1 when floor(l / Dy) is even and
c = -1 when it is odd, with l = ``car_symbol``. Because 256 / Dy is even, c
runs on without a break where ``car_symbol`` wraps from 255 to 0.

When a pilot carrier has a *valid pair* (see the start-up rules), r_prev is
the sign-removed pilot that the same carrier carried Dy symbols earlier, and
r_cur the present one. With g the unsigned 16-bit BOOST register::

    s1 = r_prev + r_cur                      (13 bits)
    s2 = c * (r_cur - r_prev)                (13 bits)
    D1 = sat16((s1 * g + 2048) >> 12)
    D2 = sat16((s2 * g + 2048) >> 12)

Here and below ``>>`` is an arithmetic shift (rounding toward minus
infinity), and satN saturates to the N-bit signed range. g = 2,048 gives
D1 = (r_prev + r_cur) / 2, so BOOST holds 2,048 times the reciprocal of the
pilot boost, times any gain wanted.

Time interpolation
------------------

Lane i (i = 1, 2) keeps, for every pilot-bearing carrier p, the last estimate
H_i[p] (16-bit I and Q). When carrier p carries a pilot with a valid pair,
with a = BLEND.a::

    e_i   = D_i - H_i[p]                     (17 bits, before the update)
    H_i[p] = H_i[p] + (e_i >> a)             (blend)

or H_i[p] = D_i in the first-estimate phase. The new value is written back.
Otherwise H_i[p] is held. The blend result always lies between the old value
and D_i, so it needs no saturation.

Noise power
-----------

Each pilot-bearing carrier also has a noise power P[p] (8 bits, unsigned).
When carrier p carries a pilot with a valid pair, with e' = sat12(e)
applied to each of the four components of e_1 and e_2::

    q = min(255, (e'1re^2 + e'1im^2 + e'2re^2 + e'2im^2) >> NSHIFT)

In the noise-set phase P[p] = q. In the noise-blend phase, with b = BLEND.b::

    P[p] = P[p] + ((q - P[p] + u) >> b)

where u is the value of the low b bits of the dither register before its
step (u = 0 for b = 0). The dither adds an unbiased fraction, so P settles on
the mean of q rather than up to 2^b - 1 below it, with no wider storage. The
result always stays between the old P and q.

The dither register is 16 bits, z, set to 0xACE1 at every restart. It steps
once for every blend update of P, in carrier order:
z = {z[14:0], z[15] xor z[13] xor z[12] xor z[10]}.

Frequency interpolation
-----------------------

N, the frequency-interpolator length, is a build parameter (even, 4 to 12).
Carrier k lies in band b = floor(k / Dx) at phase phi = k mod Dx. Its window is
the N pilot-bearing carriers b - N/2 + 1 to b + N/2, and tap t (0 to N - 1)
takes H[b - N/2 + 1 + t]. A pilot index below 0 reads H[0] and one above
p_last reads H[p_last] (edge repetition). H here is the value after this
symbol's time interpolation.

The coefficient table has rows 0 to 16 of N signed 12-bit taps each. For
2 phi <= Dx the taps are row phi, c_t = ROW[phi][t]. For 2 phi > Dx they are
row Dx - phi reversed, c_t = ROW[Dx - phi][N - 1 - t]. The host loads rows 0
to floor(Dx/2) for the pattern in use::

    est_i = sat16((sum over t of c_t * H_i[tap t] + 512) >> 10)

for I and Q alike, so a tap of 1,024 is a weight of one.

Combiner and weight
-------------------

The block outputs est_tx1 = est_1, est_tx2 = est_2 and the sum
sat16(est_1 + est_2) for both carriers of the pair. The weight of carrier k
uses P of its nearest pilot-bearing carrier, p_near = floor((k + ceil(Dx/2)
- 1) / Dx), where a tie goes to the lower one. P here is the value after this
symbol's update. The weight is the number of the seven registers THRESH0 to
THRESH6 that P is strictly below (0 to 7). Weight 0 marks a carrier as
unusable.

Start-up, restart and run
=========================

The estimator *restarts* at an accepted carrier 0 when any of these holds:

* it is the first symbol after ``rst_n``,
* the previous symbol was abandoned,
* CTRL.run is 1 and the previous symbol ran with CTRL.run = 0,
* the PATTERN register differs from the pattern of the previous symbol,
* ``car_symbol`` is not the previous symbol's number plus 1 (modulo 256),
  which also sets STATUS.jump. The previous symbol may be an abandoned one.
  The first symbol after ``rst_n`` has no previous symbol and sets no jump.

CTRL.run, PATTERN and the FFT size are latched at every carrier 0 and hold for
the whole symbol, including its tail (see the output timing). So are
``car_symbol``, which gives l and ``est_symbol`` for the whole symbol, and
``car_impulse``. Later pairs' symbol numbers are not read. Symbols are
counted from the restart (n = 0, 1, ...). A symbol latched with CTRL.run = 0
writes nothing to the stores and outputs zero estimates and weights, with
``est_valid`` still following the input.

The phases of a running symbol are:

================  =================================================  ==============
symbol n          stores                                             output
================  =================================================  ==============
0 to Dy - 1       raw pilot written, no valid pair, H and P held     zero
Dy to 2 Dy - 1    first estimate H = D, e discarded, P held          zero
2 Dy to 3 Dy - 1  H blended, noise set P = q                         estimates, weight 0
3 Dy and later    H blended, P blended                               estimates and weights
================  =================================================  ==============

A pilot has a valid pair from symbol Dy on, since r_prev was then written in
the same run. Every pilot-bearing carrier carries exactly one pilot in every
Dy symbols, so by symbol 2 Dy every H was written since the restart, and by
3 Dy every P. No output therefore depends on memory that was not written since
the restart.

The raw pilot r_cur is written for every pilot of a running symbol. The
restart also sets the dither register to 0xACE1 and the symbol-level sequence
to n = 0. The dither is set when the restarting carrier 0 reaches cycle 5, so
the P updates of earlier pairs, dropped ones included, step the old value and
the new run's first blend uses 0xACE1.

Output timing
=============

The carriers of band b share one completing carrier, (b + N/2) Dx, the last
one that their windows need. For an output pair j (carriers 2j and 2j + 1) the
pair that arrives A = ceil(N Dx / 4) pairs later always holds or follows the
completing carriers of both its carriers. Output pair j is therefore
*triggered* by the arrival of accepted pair j + A of the same symbol, and it
is on the ``est_`` pins L0 = 9 cycles after the trigger pair was on the
``car_`` pins.

After the last pair of a symbol (cycle t_last), the tail is triggered as if
pairs kept arriving: pair M - A + i is triggered in cycle t_last + 1 + i for
i = 0 to A - 1, whatever ``car_valid`` does. When a symbol is abandoned in
cycle t_ab, its pairs not yet triggered are triggered one per cycle in
ascending order from t_ab on, with zero estimates and weights.

With ``car_valid`` steady every estimate leaves a fixed A + L0 cycles after its
own pair, so the equalizer can buffer every carrier for the same time.

=====  ==================  =========================
Dx     A (N = 10)          fixed delay A + L0 cycles
=====  ==================  =========================
3      8                   17
4      10                  19
6      15                  24
8      20                  29
12     30                  39
16     40                  49
24     60                  69
32     80                  89
=====  ==================  =========================

Output-slot rule. The port carries one pair per cycle. When several pairs
are triggered in one cycle, the pair of the oldest symbol is output and the
others are not, and STATUS.drop is set. A meeting needs a restart while an
older symbol's tail or abandonment flush is still leaving. The new symbol may
have a smaller A (a pattern change, which always restarts) and start fewer
than A_old - A_new cycles after the old one ended, or short symbols may be
abandoned one after another so that their flushes meet each other or a tail.
In every case the lost pairs carry zero estimates.

Pipeline
--------

=======  ========================  ===========================================
cycle    stage                     work
=======  ========================  ===========================================
1        input register            carrier pair and sideband
2        despread                  sign removal
3        boost scaling             pair sum and difference, D_1, D_2
4        time interpolation        transport to the lanes, blend, history write
5        window                    shift into the window, select the operand
                                   of every tap and the coefficients
6        product                   c_t H products registered
7        carry-save tree           the products compressed to a sum and a carry
8        final add                 carry-propagate add, rounding, saturation
9        combiner and output       sum, weight, ``est_*`` registers
=======  ========================  ===========================================

The noise power of a pilot is computed in cycles 5 and 6 and written to the
pilot store in cycle 6.

Latency against the 16-cycle budget
-----------------------------------

The equalizer's buffer is sized for 16 cycles from the carrier that completes
an estimate's interpolation window to the estimate leaving the block. We read
that budget as L0, from the completing carrier to the *first* estimate of its
band. For even Dx the trigger pair is the pair of the completing carrier, so
L0 = 9. For Dx = 3 a band can start in the second slot of a pair, and then the
trigger is one pair later, so L0 is 9 or 10. The bench reports the largest L0
as FIGURE latency_cycles.

No design at two carriers per cycle can bring every estimate of a band out
within 16 cycles of its completing carrier. The band's Dx carriers leave over
Dx / 2 cycles after the first one, so the last estimate of a band leaves
L0 + ceil(Dx/2) - 1 cycles after the completing carrier. Past the last carrier
of a symbol the last N/2 bands are all completed by that carrier. The literal
per-estimate figure is therefore:

==========  =====================================  ===========================
pattern     worst estimate inside a symbol          symbol tail (last estimate)
==========  =====================================  ===========================
Dx = 3      11                                      A + L0 = 17
Dx = 4      10                                      19
Dx = 6      11                                      24
Dx = 8      12                                      29
Dx = 12     14                                      39
Dx = 16     16                                      49
Dx = 24     20                                      69
Dx = 32     24                                      89
==========  =====================================  ===========================

The literal figure passes 16 inside a symbol for Dx = 24 and 32, and in the
symbol tail for every pattern. The bench prints this figure beside L0.

Memories
========

Three stores of five macros each hold one 32-bit entry per pilot-bearing
carrier, two entries to a 64-bit word.

====================  ======================  =========================================  ======
store                 instance                entry (bits 31 to 0)                        macros
====================  ======================  =========================================  ======
pilot store           ``u_pex.u_store``       P [31:24], raw Q [23:12], raw I [11:0]      5
history, transmitter  ``u_lane1.u_store``     H_1 Q [31:16], H_1 I [15:0]                 5
1
history, transmitter  ``u_lane2.u_store``     H_2 Q [31:16], H_2 I [15:0]                 5
2
====================  ======================  =========================================  ======

Pilot-bearing carrier p lives in word w = p / 2, bits 32 (p mod 2) upward.
Word w is in bank w / 512 at row w mod 512, so the 2,305 words of the sizing
case use banks 0 to 4, and a symbol sweeps the banks in order. The wrapper
ties the BIST pins inactive and A_DLY to 1, and registers A_DOUT in flops
beside the macro with no logic between. These flops follow the macro's
output, which holds the last word read.

Read schedule
-------------

All three stores read the same words in the same cycles. Let cycle c be the
cycle in which the first carrier of word w is in the input register (stage 1).

* In cycle c the store reads word w + 1.
* When w + 1 is the last word (w_last = p_last / 2), the store reads word 0 of
  the next symbol in cycle c instead, and the last word in cycle c + 1. Word 0
  is taken into a word-0 register from the read bus in cycle c + 2.
* At the first carrier of the last word there is no read, since the symbol has
  no further word.
* A carrier 0 that abandons a symbol issues no read, since the restarted
  symbol uses no read data (see writes across an abandon below).
* At the first carrier of word w (stage 1) a current-word register per store
  takes word w from the read bus, or from the word-0 register at carrier 0.

The read data is on the read bus two cycles after the read. Since the first
carriers of two words are at least Dx >= 3 cycles apart, the current-word
register never waits, whatever the gaps in ``car_valid``, and the A_DOUT flops
only ever hold the next word. Reading word 0 before the last word lets carrier
0 of the next symbol arrive in the cycle right after the last pair. For
Dx >= 16 (16K) or Dx >= 8 (8K) both words are in bank 0, and this order keeps
the last word in the A_DOUT flops after word 0 has been taken.

Write schedule and bank arbiter
-------------------------------

History writes are half-words in cycle 4 of the pilot. Pilot store writes are
half-words in cycle 6, with a field enable for P so that a write of the raw
pilot alone leaves P unchanged. A store thus sees at most one write request a
cycle. Every write request carries the symbol tag, the low bit of a count of
accepted carrier 0s.

Each store's arbiter takes at most one read and one write request a cycle. A
read always gets its bank in the cycle requested. A write goes to its bank in
the same cycle when the bank has no read and no older write is waiting.
Otherwise it joins a two-entry write buffer of the store, which drains oldest
first into a cycle in which the oldest entry's bank has no read. One write
bus per store carries A_DIN and A_BM, so at most one write reaches the macros
a cycle. The grant drives A_ADDR, A_MEN, A_WEN, A_REN, A_DIN and A_BM of all
five banks in the cycle of the request and sets the buffer occupancy for the
next cycle, so the loop has no register stage.

No overflow. Reads come Dx >= 3 cycles apart, except the pair of reads at
cycles c and c + 1 before the last word. Writes to one store come at least
Dx Dy / 2 >= 3 cycles apart, since only every Dy-th pilot-bearing carrier
carries a pilot. A write can therefore meet a read at most in one cycle, or in
two consecutive cycles at the last word, and the buffer drains in the next
cycle without a read. The buffer never holds more than one entry. A write
that would find it full is dropped and sets STATUS.overflow, which no input
can reach.

Writes across an abandon. The argument above covers the writes of one symbol.
Carrier 0s in consecutive cycles, each abandoning the symbol before, would
give raw-pilot writes in consecutive cycles and bring the pilot store's buffer
to two entries (16K SP3_2, indices 0, 0, 0, 2, 4, 6, 8192, 0). The pilot store
therefore drops the last writes before a break. When a symbol is abandoned in
cycle t_ab (the breaking pair is on the ``car_`` pins), the pilot-store writes
of the pairs on the pins in cycles t_ab - 4 to t_ab - 1 are dropped, raw pilot
and P alike. These writes would reach the arbiter in t_ab + 2 or later. They
belong to the abandoned symbol or to earlier ones, and with gaps in
``car_valid`` there are fewer than four. A write that reaches the arbiter by
t_ab + 1 is carried out. A dropped write does not set STATUS.overflow. The
first write of the next symbol comes from its carrier 0 and reaches the
arbiter in t_ab + 6 at the earliest, so the pilot store sees no write in
cycles t_ab + 2 to t_ab + 5 and its buffer drains before the new symbol
writes. The next symbol restarts, so no output reads a word written before the
break, and the rule shows at no port. The tail of a symbol that ended before
the break takes its estimates and weights from the pipeline, not from the
stores.

The history stores carry out every write, because a restarted symbol writes
no history in its first Dy symbols. Across symbol boundaries the writes of
one store can come two cycles apart (Dx = 3, the last pilot of one symbol and
pilot 1 of the next), and reads can come three in a row across a break. The
bound of one buffered write is therefore not argued stream by stream here. It
is proved for the pilot store and the history store of lane 2, for every
pattern, register setting and carrier stream, abandons included, by the
formal task ``buffer_bound`` (verification plan, Mutants and coverage). Lane
1's store gets the same requests as lane 2's.

No read meets a buffered write to the same word, where a buffered write is an
entry held in the buffer at the start of the cycle. The store reads word w + 1
while the writes in flight are to words w and w - 1, and word 0 is read near
the end of a symbol, thousands of cycles after its pilots were written. The
carrier 0 that abandons a symbol issues no read, for two reasons. Its read
would land in the cycle of the last-word read when the break follows a word-0
read, and it would meet a write of the abandoned symbol to word 1 still in
the buffer. The last-word read that follows a word-0 read is issued whatever
comes in the next cycle. Across an abandon a history store can read a word in
the same cycle in which the abandoned symbol's write to that word arrives. The
read returns the old word, which the restarted symbol never uses. The store
therefore has no bypass from the buffer to the read bus. An assertion in
``che_store`` checks in every simulation that no read meets a buffered write
of the same word, and the formal task ``read_order`` proves it (verification
plan, Mutants and coverage).

Coefficients and commit
=======================

The host writes the N taps of a staging row and then writes COMMIT with a row
number. The commit copies the staging row into that row of the table. It is
carried out only while CTRL.run = 0 and no running symbol is in flight, so a
window never mixes two coefficient sets. In flight means STATUS.busy, which
is high from a running symbol's accepted carrier 0 until the last pair of its
tail or abandonment flush has passed the interpolator. It includes the clk
cycle in which the last pair, or the pair that breaks the symbol, stands in
the input register, before the tail or the flush is loaded.

A COMMIT that finds no running symbol in flight copies in its access cycle,
into the row that the written data names, and is acknowledged as a staging
write is. A COMMIT written while a running symbol is still draining waits,
copies in the first clk cycle with busy low, once that symbol's tail has
left, and is acknowledged after the copy. The port serves no other request
until then. A COMMIT written while CTRL.run = 1 is acknowledged at once
without a copy and sets STATUS.reject, and a COMMIT of a row above 16 is
acknowledged at once without a copy. A full set of 17 rows is therefore
loaded with the estimator stopped, and takes 17 staging rounds.

Register port, clocks and resets
================================

Registers live in the clk domain. The register port is a four-phase
handshake on ``reg_clk``, and every port pin is registered on reg_clk beside
the south edge. The request crosses into the clk domain through a two-flop
synchronizer, and the acknowledge comes back the same way.

reg_clk side, in order of a transfer:

1. ``reg_req`` is sampled into a request flop (cleared by ``reg_rst_n``).
2. In state IDLE, a sampled request with the returned acknowledge low loads
   the address, write and data registers (no reset) and enters REQ, which
   raises the forwarded request.
3. In REQ, the returned acknowledge loads the read-data register (no reset)
   and enters ACK, which drives ``reg_ack`` high and lowers the forwarded
   request.
4. In ACK, a sampled request low enters DROP, which lowers ``reg_ack``.
5. In DROP, the returned acknowledge low returns to IDLE.

The returned acknowledge is the synchronized acknowledge while the reg_clk
copy of ``rst_n`` shows the clk domain out of reset, and low while it shows
the clk domain in reset (see Resets). The state, the forwarded request,
``reg_ack`` and the read-data load change only on reg_clk edges.

clk side, in order of a transfer:

1. The forwarded request is synchronized by two clk flops (cleared by
   ``rst_n``). In the idle state the synchronized request copies the
   address, write and data registers of the reg_clk side into registers of
   the clk domain.
2. In the next cycle the access is performed, once.
3. A register access then raises the acknowledge, with the read data in a
   register of the clk domain (no reset). A coefficient access raises it one
   clk cycle later, and a COMMIT that waits for a draining symbol only after
   its copy.
4. The synchronized request falls, since the reg_clk side has entered ACK,
   and the acknowledge falls with it. The clk side is back in idle while the
   host still holds ``reg_req``, so a reset of the clk domain after that
   point never sees the finished access again.

Because IDLE waits for the returned acknowledge to fall, a new request can
never be acknowledged by the end of an old one.

Resets
------

Both resets are active low and asserted asynchronously. Each is synchronized
in its own domain by two flops, and in test mode (``test_mode`` = 1) it is
taken straight from its pin.

* ``rst_n`` clears the clk domain, including the registers. It discards
  every write in flight and every buffered write, and a macro access cut by
  its assertion can leave the addressed word undefined. The first symbol
  after the reset restarts, so no output reads such a word.
* The reg_clk side holds a copy of ``rst_n``, a two-flop synchronizer on
  reg_clk that samples the ``rst_n`` pin as data, in test mode too, and that
  ``reg_rst_n`` clears to "clk domain in reset". It shows the fall of
  ``rst_n`` at the second rising reg_clk edge after it, one edge sooner or
  later when the fall lands in the synchronizer's resolution window, and the
  rise two reg_clk edges after the rise. ``rst_n`` has no asynchronous path
  into the reg_clk domain, so its fall changes no D input of a reg_clk flop
  between edges.
* While the copy shows the clk domain in reset, the reg_clk side ignores the
  returned acknowledge. A transfer in REQ stays there with ``reg_ack`` low,
  and its request is served once the clk domain is out of reset. An access
  that the clk side had already performed before the reset is then performed
  again. A transfer whose ``reg_ack`` is high, or whose ``reg_req`` is
  already low, when the copy shows the reset completes as it was. So
  ``reg_ack`` can still rise after ``rst_n`` falls, up to and including the
  edge at which the copy shows the reset, for an access performed before the
  reset. A write so acknowledged is cleared by the reset, as any completed
  write is. The read-data registers are not reset, so a host never sees
  ``reg_ack`` with cleared read data.
* ``reg_rst_n`` clears the reg_clk domain (request flop, state, acknowledge
  synchronizer and the copy of ``rst_n``). The clk side sees the forwarded
  request fall and finishes the handshake on its own. A COMMIT that waits for
  a draining symbol is still copied once the tail has left, and the clk side
  serves the next request after it. The address and data registers are not
  reset, so the clk side never sees a partly cleared access.

A reset of one domain alone leaves the other running. Minimum length of each
reset: three cycles of the slower of clk and reg_clk (60 ns in functional
mode, 120 ns in shift mode). That covers the two synchronizer stages of both
clocks and the acknowledge path. After ``rst_n`` rises, the internal clk reset
is released after the second rising clk edge, and the first pair that can be
accepted is the one sampled at the third edge. After ``reg_rst_n`` rises, the
first request is sampled at the third rising reg_clk edge. An edge counts
from the first one at least 1 ns after the reset pin rises.

Clocks
------

=========  ==========  =======================================================
clock      period      domain
=========  ==========  =======================================================
clk        8.0 ns      carriers, estimates, stores, registers
reg_clk    20.0 ns     register port pins and handshake
=========  ==========  =======================================================

The two clocks are asynchronous. Every crossing runs flop to flop and is
bounded by set_max_delay of one clk period (8 ns), with the hold check cut.
The crossings are the forwarded request, the acknowledge, the address, write,
data and read-data registers (held stable by the handshake) and the resets.

Test
----

Full scan with sg13g2_sdfrbp cells in 16 chains. Chains 0 to 14 hold the clk
flops and chain 15 the reg_clk flops, so no chain crosses a clock, and no chain
ends on a synchronizer's first stage. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 40 ns. Clock gates
(sg13g2_slgcp_1 behind ``che_clock_gate``) serve the coefficient table and
the configuration registers, and each lane's interpolator pipeline, which
idles between symbols. ``scan_en`` opens every gate.

RTL freeze
==========

The RTL of revision A is frozen at commit fe84d40. From there on an RTL
change needs a reason from a report, a review or a failing test, and its
commit names it. The outline was fixed from that RTL's synthesis: 117,220
cells with 1.606 mm2 of cell area, and 2.252 mm2 of macros. At 57.00%
starting utilization and an aspect of 2:1 this gives a core of 3,676.32 x
1,840.86 um and a die of 3,695.52 x 1,863.54 um (6.887 mm2). The floorplan
document derives the columns and channels inside it.

Netlist freeze
==============

The netlist of revision A is frozen at commit e624d4f, and the RTL, the
synthesis script and the constraints that make it have not changed since.
Release 1.0 handed over the routed database that ``make final`` built at
that commit with 6 threads (run r13). Release 1.1 lays the same netlist out
again with the cells at the pins and the spare cells below, and its routed
database, as ``make final`` builds it with 8 threads, is the start of
revision B's ECO (run r16). Before the freeze, the RTL changed once after RTL
freeze: the pilot store drops the writes of pairs in flight at an abandon
(see writes across an abandon). The outline stayed as fixed at RTL freeze.

Block boundary
==============

Every signal input drives one buffer beside its pin, with an antenna diode,
and every signal output is driven by one buffer beside its pin. Each clock
pin drives the root buffer of its tree beside the pin. A pin net, from the
pin to the cells on it, must have at most 100 um of routed wire and 30 fF at
the slow corner, wire and pins together, and no cell other than the one
buffer and antenna diodes. With that bound the chip's driver sees the load of
a short stub, and the timing models hold no wire of the block at their pins.
``make port-nets`` checks every port against it.

The block also carries spare cells, about 1% of its instances, for a later
functional change. The floorplan document gives their plan and names.

Revision B
==========

Revision B reads ``car_impulse`` with every accepted carrier 0 (abandoning
ones too), and the front end holds it constant over a symbol. A flagged
symbol's pilots still feed that symbol's output, but its history writes and P
updates are suppressed. Its raw pilots are still written, so that the next
pair of each carrier has an r_prev.

* A pair whose r_prev or r_cur comes from a flagged symbol updates neither H
  nor P. The H and P writes of symbol l are therefore suppressed when symbol
  l or the symbol Dy carrier 0s before it was flagged. Otherwise the impulse
  would reach the histories one pilot later through D1 and D2.
* Every output is computed as in revision A, and only the memory writes
  change. The estimate of a pilot of symbol l + Dy, clean after a flagged l,
  therefore still blends the D of its own pair, so the impulse reaches that
  symbol's output once, and never the histories. The dither steps at every P
  update that is computed, written or not.
* A flagged symbol with n < 3 Dy makes the following carrier 0 a warm
  restart: the symbol count n of the phases starts again from 0, so that no
  output depends on an H or P that a suppressed write left unwritten. A warm
  restart changes nothing else. The symbol-level sequence and the dither run
  on, PN_SEED is not read again, and STATUS is not changed. A full restart
  would take the sign sequence back to its start while the transmitters' runs
  on, and would swap the two channels.

Example, one carrier at Dy = 2 in steady state with BOOST = 2048 (D1 is the
mean of the two pilots) and a = 2: with
H1 = 400 and H2 = 0, a flagged symbol l brings pilots 400 (r_prev) and 1200
(r_cur), so D1 = 800 and the blend gives 500, which symbol l outputs while H1
stays 400. Symbol l + 2 brings 1200 and 400, outputs 500 again and keeps H1 at
400, and symbol l + 4 with 400 and 400 outputs 400. Revision A would write
500, then 575, then 531.

The history write of a pilot (cycle 4) and its P write (cycle 6) can serve
different symbols at a symbol boundary, so each write picks its suppression
by the symbol tag that travels with it. Revision B keeps these flops in
``u_pex``, all loaded at carrier 0:

================================  ====================================================
flops                             value
================================  ====================================================
``impulse_history[3:0]``          the flags of the last four symbols, shifted in from
                                  ``car_impulse``
``impulse_suppress[1:0]``         per symbol tag, the new symbol's flag or the flag Dy
                                  symbols back, written into the new symbol's tag
================================  ====================================================

The suppression is folded into the loads of the existing per-tag enables. A
history enable (``history_run``) is loaded with run and not suppressed, and
the pilot store's P field enable (``stage6_power``) is cleared when the
pair's tag is suppressed. The write requests, the arbiters and the
``write_valid`` gates stay as in revision A, so the arbiter loop gets no new
gate. With more than two symbols in flight, which only back-to-back abandons
give, a write of an abandoned symbol may be gated by either tag's flag. The
symbol after the break restarts and never reads it. The warm restart is one
term in the phase count's reset, from ``impulse_history[0]`` and the previous
symbol's phase.

Macros, pins and the clock tree stay as in revision A, and at most 200
instances are added or moved. The six new flops join clock leaves that
revision A built with six sinks or fewer, within IHP's fanout limit of 8, and
existing scan chains.

Revision C
==========

Revision C is revision B with two register bits, built after revision B's
base layers were fixed, from the spare cells alone, so that only metal and via
masks change.

* CTRL[1], ``impulse_off`` (read/write, cleared by ``rst_n``, left by
  ``reg_rst_n``), gates the flag that revision B reads at every accepted
  carrier 0. The gate stands on the trunk of the ``car_impulse`` net behind
  its pin buffer and repeaters, before the net divides, so that
  ``impulse_history`` and both loads of ``impulse_suppress`` see
  ``car_impulse`` AND NOT ``impulse_off``. Flags already in the history keep
  their effect until they shift out. It is an ordinary bit of CTRL: every CTRL
  write sets it, the run and stop writes too, so software writes CTRL by
  read-modify-write (start 0x0003, stop 0x0002). A write in the cycle of a
  carrier 0 acts from the next carrier 0, as for CTRL.run.
* STATUS[5], ``impulse`` (sticky), is set at every accepted carrier 0,
  abandoning ones too, whose ``car_impulse`` is 1. It is taken ahead of the
  gate, so it shows the flag whatever CTRL[1]. A 1 written to it clears it,
  and a set in the same cycle wins, as for the other STATUS bits. A host's
  clear of every flag writes 0x3F.
* Both flops run on the ungated clk: the configuration clock gate opens for
  register writes and STATUS events of revision A, and the new set event is
  not among them.

What stays equal: with CTRL[1] at 0 throughout, revision C gives revision B's
``est_*`` outputs cycle for cycle, and its register reads with STATUS[5]
masked. With CTRL[1] at 1 in every CTRL write since ``rst_n``, it gives
revision A's ``est_*`` outputs cycle for cycle, and its reads with CTRL[1] and
STATUS[5] masked. The one-carrier example of revision B with CTRL[1] = 1
therefore gives revision A's 500, 575 and 531.

Layout. Revision C starts from revision B's routed database. Every instance
that is not a spare or a spare's tie cell keeps its master, place and
orientation; no cell is added, removed or resized, and fill stays. Spares take
the new logic, and logic of revision B that the change leaves unloaded stays in
place. The two flops take ungated clk leaves of seven sinks or fewer and join
clk scan chains (0 to 14) beside them, never the reg_clk chain 15. Every
existing net that gains a pin stays within the fanout limit of 8, and only the
nets whose pins change are routed again. Sign-off's frozen check against
revision B's database keeps ports, pins, pin order, outline, placement, base
layers and the clock tree, the two new sinks excepted, and its goals allow no
cell added, removed, resized or moved. The integration notes list the spares
used, the nets that gained a pin and the masks that change.

The 133 MHz grade (che_133)
===========================

The grade ``che_133`` is revision C's function laid out again for a main
clock of 7.5 ns (133 MHz), for hosts whose FFT runs faster than 125 MHz. It
is a drop-in for release 1.2, the hand-off of revisions A, B and C at 8.0 ns,
so a chip's top can take either block without a change. The grade is signed
off as a level of its own, ``che_133``, in the modes func and shift with the
clocks clk and reg_clk.

What the grade keeps
--------------------

At the boundary the grade is revision C. It has the same ports, pin shapes
and pin order, the same outline of 3,695.52 x 1,863.54 um, and the same
TopMetal1 supply pins, fed at the points that the integration notes give in
section Power. The fifteen macros stand where the floorplan document places
them, and the pin cells are those of section Block boundary. Sign-off holds
the ports, pins, pin order and outline frozen against revision C's routed
database, and ``make supply-compare`` compares the grade's LEF supply pins
and feed-point list with revision C's. Together they show the drop-in.

The function is revision C's, cycle for cycle. That covers the ``est_*``
outputs and the register reads, with the relations to revisions A and B that
section Revision C states. Two carriers are taken per cycle, L0 is as section
Latency against the 16-cycle budget gives it (FIGURE latency_cycles 10), and
each arbiter's loop, from its grant to the macro pins and to the write-buffer
occupancy that it reads in the next cycle, still closes in one cycle. The
testbench and its expected traces are revision C's and are not changed. Only
the bench's clock period is set to 7.5 ns.

The grade's RTL is revision C's, with no file of its own, so it copies a
COMMIT as revisions A, B and C do (section Coefficients and commit). A COMMIT
that finds no running symbol in flight copies in its access cycle and is
acknowledged as a staging write is, within the bound of the interface
description (section Register port) at 7.5 ns as at 8.0 ns. ``make
bench-sweep`` runs the bench, which holds every such COMMIT to that bound, at
11 periods from 7.5 to 8.0 ns.

The reset release keeps the rule of section Resets. After ``rst_n`` rises,
the internal clk reset is released after the second rising clk edge, and the
first pair that can be accepted is the one sampled at the third edge. The
reset distribution below the synchronizer therefore takes no register stage.
A stage would move that pair to the fourth edge, and a stage in some regions
only would let the regions leave reset on different edges. The reset net is
instead built as one balanced buffered tree below the test-mode mux. The
minimum reset lengths stay at 60 ns in functional mode and 120 ns in shift
mode, because reg_clk is still the slower clock in both.

Clocks and budgets
------------------

Setup is checked at the slow corner (1.08 V, 125 C), and hold at the slow and
the fast corner.

=========  ========  ========  ===========  ===========
clock      func      shift     setup        hold
                               uncertainty  uncertainty
=========  ========  ========  ===========  ===========
clk        7.5 ns    40.0 ns   0.24 ns      0.05 ns
reg_clk    20.0 ns   40.0 ns   0.60 ns      0.05 ns
=========  ========  ========  ===========  ===========

A register-to-register path on clk has 7.5 - 0.24 = 7.26 ns in func, 0.5 ns
less than the 8.0 - 0.24 = 7.76 ns of release 1.2. A path on reg_clk keeps
20.0 - 0.6 = 19.4 ns.

The port budgets keep their times. They count from the mean clock arrival at
the registers, as the integration notes describe in section Port timing, and
the time left inside the block is the period less the budget and the setup
uncertainty. Inputs are driven by an sg13g2_buf_4 and the clock pins by an
sg13g2_buf_8. The ``est_*`` pins carry 30 fF in both modes and every other
output 10 fF.

=====  ==================================  =======  =============  ===================
mode   ports                               clock    budget         left inside
=====  ==================================  =======  =============  ===================
func   ``car_*``, input                    clk      3.2 ns         7.5 - 3.2 - 0.24
                                                                   = 4.06 ns
func   ``est_*``, output                   clk      3.6 ns         7.5 - 3.6 - 0.24
                                                                   = 3.66 ns
func   ``reg_*``, input and output         reg_clk  10.0 ns        20.0 - 10.0 - 0.6
                                                                   = 9.4 ns
func   ``scan_en``, ``test_mode``, scan    clk      40%, 3.0 ns    7.5 - 3.0 - 0.24
       chains 0 to 14                                              = 4.26 ns
func   scan chain 15                       reg_clk  40%, 8.0 ns    20.0 - 8.0 - 0.6
                                                                   = 11.4 ns
shift  ``car_*``, ``est_*``, test ports,   clk      40%, 16.0 ns   40.0 - 16.0 - 0.24
       scan chains 0 to 14                                         = 23.76 ns
shift  ``reg_*``, scan chain 15            reg_clk  40%, 16.0 ns   40.0 - 16.0 - 0.6
                                                                   = 23.4 ns
=====  ==================================  =======  =============  ===================

The crossings between clk and reg_clk, and the paths from ``rst_n`` and
``reg_rst_n``, are bounded by set_max_delay of one functional clk period,
7.5 ns, in both modes, with the hold check cut, as section Clocks describes
for 8.0 ns. In shift mode ``test_mode`` takes each reset from its pin through
the test-mode mux to the reset pin of every register of its domain. That
whole path, including the wire from the pin buffer to the mux, must therefore
arrive within 7.5 ns, although both clocks run at 40 ns. In functional mode
the release from the synchronizer's last stage is a recovery check within one
clk period.

Changes from release 1.2
------------------------

* The main clock period and the bound on crossings and asynchronous resets
  are 7.5 ns instead of 8.0 ns.
* The grade has constraint files of its own,
  ``constraints/che_133_func.sdc`` and ``constraints/che_133_shift.sdc``.
  Like the files of revisions A, B and C they set the mode's periods and
  budgets and then read ``che_common.sdc``, which holds every constraint that
  the modes share. There the bound is the variable ``max_delay_bound``, which
  each mode's file sets, to 8.0 ns for revisions A, B and C and to 7.5 ns for
  the grade.
* The grade has a layout of its own, in a build folder of its own. It keeps
  release 1.2's floorplan, pin cells, spare plan and power grid, and is
  placed, given its clock tree and routed again. The flow takes the period,
  the RTL and a settings file of the grade as inputs. Without them it builds
  revisions A, B and C as in release 1.2.
* No unit is restructured for timing. The selection of the coefficient rows,
  which the first trial named (run r20), met once the reset tree and the clock
  gate clones had moved the congestion out of its way.

The layout keeps release 1.2's floorplan, pin cells, spare plan and power grid.
What differs, each set in the grade's settings file:

* The clk domain's reset below its test-mode mux is one balanced tree of
  buffers, four levels of up to eight loads, with the synchronizer and its
  mux at the centre of the registers. Branches longer than 250 um get
  repeaters, so do the branches from the ``rst_n`` pin's buffer to the mux
  and the synchronizer, and the tree is kept from timing repair. No register
  stage is added, so the reset rule above holds.
* Each coefficient row's clock gate, and the staging row's, has clones beside
  its registers, one for each group of about 15, in the gate's fence; the
  enable travels to the clones, and the gated clock runs only inside a
  group.
* The layout's own timing takes ``test_mode`` as static, since both modes
  hold it constant; revision A's flow times and repairs paths from it.
* The signal pins are revision C's, shape for shape, from a table that
  ``flow/pin_table.py`` writes from revision C's routed DEF; the pin placer's
  own choice depends on the netlist.
* Lane 2's bank 0 is clocked 0.35 ns ahead of the registers' mean, the other
  banks 0.5 ns as in release 1.2, from the read-data and input slacks of each
  bank at 7.5 ns.

Tried and not kept (run r20): a tree built and balanced on the slow corner's
extraction rules, which routed to a larger register spread; larger leads for
the banks whose read data asked for them, which no branch of the tree could
reach; a tighter bound on the tree's skew, which gave the same tree; and the
tree's non-default rule on every level above the leaves, which routed to a
larger spread and more overflow. The register spread is 0.362 ns routed
(0.154 ns on the tree's estimate), over the plan's 0.20 ns, and is recorded
as open.
