====================
che interface
====================

This page gives everything that is seen at the ports and registers of
``che``, fully enough to verify the block from its pins. The function behind
it is in the specification.

Ports
=====

All ``car_`` and ``est_`` ports are on clk, the ``reg_`` ports on reg_clk.
Signed values are two's complement.

=====  ====================================  =====  ===  =========================================
edge   port                                  width  dir  meaning
=====  ====================================  =====  ===  =========================================
west   ``car_valid``                         1      in   a carrier pair is on the bus
west   ``car_index``                         14     in   index of the even carrier of the pair
west   ``car_symbol``                        8      in   symbol number, +1 per symbol, modulo 256
west   ``car_impulse``                       1      in   impulse flag of the symbol (revision B)
west   ``car_re0``, ``car_im0``              12     in   carrier ``car_index``, signed
west   ``car_re1``, ``car_im1``              12     in   carrier ``car_index + 1``, signed
east   ``est_valid``                         1      out  an estimate pair is on the bus
east   ``est_index``, ``est_symbol``         14, 8  out  index and symbol number of the pair
east   ``est_re0``, ``est_im0``,             16     out  sum of both transmitters' estimates
       ``est_re1``, ``est_im1``
east   ``est_tx1_re0`` ... ``est_tx1_im1``   16     out  transmitter 1 estimate (4 ports)
east   ``est_tx2_re0`` ... ``est_tx2_im1``   16     out  transmitter 2 estimate (4 ports)
east   ``est_weight0``, ``est_weight1``      3      out  noise weight, 0 means unusable
south  ``clk``                               1      in   main clock, 125 MHz
south  ``rst_n``                             1      in   clk-domain reset, active low
south  ``reg_clk``                           1      in   register clock, 50 MHz
south  ``reg_rst_n``                         1      in   reg_clk-domain reset, active low
south  ``reg_req``, ``reg_write``            1, 1   in   request and direction (1 = write)
south  ``reg_addr``, ``reg_wdata``           10,16  in   register address and write data
south  ``reg_ack``, ``reg_rdata``            1, 16  out  acknowledge and read data
south  ``test_mode``, ``scan_en``            1, 1   in   test mode and scan enable
south  ``scan_in``                           16     in   scan chain inputs 0 to 15
south  ``scan_out``                          16     out  scan chain outputs 0 to 15
=====  ====================================  =====  ===  =========================================

Outside a valid output cycle, ``est_valid`` is 0 and every other ``est_``
port is 0. Before scan insertion ``scan_out`` is driven low.

Carrier bus
===========

``car_impulse`` is read by revisions B and C only, with each accepted carrier
0, and must be constant over the symbol. In revision B a flagged symbol shows
at the ports only through its estimates. From the symbol after a flag in the
start-up phases (n < 3 Dy) the estimates and weights are zero again until the
phases have run once more, as after a restart, with no STATUS bit. Revision C
also records every flagged carrier 0 in STATUS.impulse (bit 5), and with
CTRL.impulse_off (bit 1) at 1 it reads the flag as 0 for every purpose but
that STATUS bit. The sideband and
data are sampled on every rising clk edge with ``car_valid`` high. The rules
for accepted, dropped and abandoned pairs, and the cycle in which each output
pair appears, are in the specification under Carrier stream and Output
timing. In short, with ``car_valid`` steady each output pair leaves a fixed
A + 9 cycles after its input pair, A = ceil(N Dx / 4).

Register port
=============

The host drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
``reg_req``, holds them until it sees ``reg_ack`` high, then lowers
``reg_req``. The block lowers ``reg_ack`` after it samples ``reg_req`` low.
``reg_rdata`` is valid while ``reg_ack`` is high after a read. The next
request may be raised once ``reg_ack`` is low.

With both clocks running at their rated periods (clk 8.0 ns, or 7.5 ns in the
grade che_133, and reg_clk 20 ns), at any phase between them and with no
reset, ``reg_ack`` rises within 8 reg_clk cycles of ``reg_req``. They are
counted from the reg_clk edge after which ``reg_req`` is high to the edge
after which ``reg_ack`` is high. The bound holds for every access, including
a COMMIT that finds no running symbol in flight. When a reset was released
during the transfer, ``reg_ack`` rises within 12 reg_clk cycles, counted from
the later of ``reg_req`` and the release. ``reg_ack`` falls within 3 reg_clk
cycles of ``reg_req`` falling. At other clock ratios every transfer still
completes, but these counts do not apply.

A COMMIT that waits for a draining symbol is acknowledged once that symbol's
last pair, or the pair that breaks it, has arrived and its tail or
abandonment flush has left, however long ``car_valid`` stays low before that.
The port serves no other request until then.

Register map
============

Addresses are word addresses on ``reg_addr``. Unlisted addresses read 0 and
ignore writes, and are acknowledged like any other.

=============  ==========  ===  ========  ================================================
address        name        acc  reset     fields
=============  ==========  ===  ========  ================================================
0x000          CTRL        RW   0x0000    [0] run, [1] impulse_off (revision C)
0x001          PATTERN     RW   0x0010    [2:0] Dx code, [3] Dy, [4] FFT size
0x002          BLEND       RW   0x0042    [2:0] a, [6:4] b
0x003          BOOST       RW   0x0800    [15:0] g, unsigned
0x004          NSHIFT      RW   0x0000    [3:0] noise shift
0x005          PN_SEED     RW   0x0000    [15:0] seed of the symbol-level sequence
0x008 - 0x00E  THRESH0-6   RW   0x0000    [7:0] weight thresholds on P
0x010 + t      STAGE_t     RW   0x0000    [11:0] tap t of the staging row, t < N
0x020          COMMIT      RW   0x0000    [4:0] row; a write copies the staging row
0x030          STATUS      R/C  0x0000    sticky flags, a 1 written clears that flag
0x031          INFO        R    N         [3:0] N, [7:4] L0 (9)
0x100 + 16r+t  TABLE       R    0x0000    tap t of row r (r <= 16, t < N), sign-extended
=============  ==========  ===  ========  ================================================

Dx code 0 to 7 selects Dx = 3, 4, 6, 8, 12, 16, 24, 32. Dy = 2 for bit 3 = 0
and 4 for 1. FFT size is 8K for bit 4 = 0 and 16K for 1. Signed fields read
back sign-extended to 16 bits, and unused bits read 0. A COMMIT of a row above
16 is acknowledged at once without a copy, also while a symbol drains, and is
rejected like any other COMMIT while CTRL.run = 1. COMMIT reads back the last
row written to it, rejected ones included.

STATUS bits: [0] order (a symbol broken by an unexpected index), [1] jump
(``car_symbol`` not previous + 1 at a carrier 0), [2] overflow (a write
buffer full, unreachable by design), [3] drop (an output pair lost under the
output-slot rule), [4] reject (COMMIT while CTRL.run = 1), and in revision C
[5] impulse (an accepted carrier 0 with ``car_impulse`` at 1, whatever
CTRL.impulse_off). Bit [8] busy reads 1 while a running symbol is in flight,
from its accepted carrier 0 until the last pair of its tail or abandonment
flush has passed the interpolator, and ignores writes. A host clears every
flag by writing 0x1F to revisions A and B and 0x3F to revision C.

CTRL.impulse_off (revision C) is 0 after ``rst_n`` and is left as it is by
``reg_rst_n``. While it is 1 the block treats ``car_impulse`` as 0 at every
accepted carrier 0, for the impulse history and the suppression alike; flags
already taken into the history keep their effect until they shift out.
Revisions A and B read bit 1 as 0 and ignore it.

When register writes take effect
--------------------------------

CTRL.run and PATTERN are latched at every accepted carrier 0 and act from that
symbol on. CTRL.impulse_off acts at every accepted carrier 0 after the clk
cycle of its write, as CTRL.run does. In revision C every CTRL write sets both
bits, the run and stop writes included, so software writes CTRL by
read-modify-write: a plain ``run 1`` write of 0x0001 clears impulse_off, and
the suppression returns from the next carrier 0. BLEND, BOOST, NSHIFT and
THRESH act from the clk cycle after the write. A write that lands while a
running symbol is in flight therefore acts on its carriers from an arbitrary
point, and the two fields of BLEND may switch at different pairs, since the
crossing between the clocks fixes no cycle. The host changes them between
symbols.

PN_SEED is read at each restart, including the restarts that the host did not
ask for (STATUS.order, STATUS.jump). After such a restart v runs from PN_SEED
while the transmitters' sequence runs on, so the estimates stay wrong until
the host has loaded PN_SEED to match the transmitters and restarted the
estimator. A single dropped pair in the FFT stream is enough for such a
restart.

Where requests meet
===================

==========================================  ======================================================
case                                        outcome
==========================================  ======================================================
register write in the cycle of a carrier 0  the latched registers, and PN_SEED at a restarting
                                            carrier 0, take the value from before the write. The
                                            write acts from the next carrier 0, and PN_SEED's from
                                            the next restart.
COMMIT while CTRL.run = 1                   acknowledged at once, no copy, STATUS.reject set
COMMIT while CTRL.run = 0, symbol draining  acknowledged after the copy, once the tail has left
COMMIT and a carrier 0 with run = 1         the commit is rejected if CTRL.run reads 1 when the
                                            commit reaches the clk side. A commit that has started
                                            its copy finishes before any later running symbol
                                            starts, because CTRL.run can only change by another
                                            register access.
STATUS write of 1 and a new event           the event wins: the flag stays set
in one cycle
read and buffered write on one word         cannot happen (specification, Write schedule)
read and write on one bank in one cycle     the read goes first, the write waits in the buffer
tail of a symbol and new symbol trigger     older pair is output, newer pair is lost, STATUS.drop
in one cycle
restart in mid-symbol (unexpected index)    old symbol's untriggered pairs leave with zero values
``rst_n`` during a register transfer        the reg_clk side sees the reset at the second rising
                                            reg_clk edge after ``rst_n`` falls, one edge sooner or
                                            later when the fall lands in its synchronizer's
                                            resolution window. At that edge or before,
                                            ``reg_ack`` can still rise for an access performed
                                            before the reset, and a write so acknowledged is
                                            cleared by the reset, as any completed write is. A
                                            transfer whose ``reg_ack`` is high after that edge,
                                            or whose ``reg_req`` is already low, completes as it
                                            was, with the data already captured. Otherwise
                                            ``reg_ack`` stays low until the clk domain is out of
                                            reset, and the request is then served, also when the
                                            clk side performed it before the reset.
``reg_rst_n`` during a register transfer    the reg_clk side returns to IDLE and ``reg_ack`` is
                                            low. If ``reg_req`` was already low the transfer is
                                            done. A write that the clk side has already performed
                                            stays done. A request still held by the host is
                                            served again after the reset, with the address and
                                            data loaded afresh. A request that is high when the
                                            reset ends is a new request, so the host holds it,
                                            with its address and data, until it sees
                                            ``reg_ack``. A COMMIT that waits for a draining
                                            symbol is still carried out once the tail has left,
                                            and the next request is served after it.
``rst_n`` and ``reg_rst_n`` together        both domains reset, no transfer in flight afterwards
request raised during ``reg_rst_n``         not seen by the clk side; served after the reset
carriers during ``rst_n``                   ignored; the first accepted pair is a carrier 0 at or
                                            after the third clk edge after ``rst_n`` rises
==========================================  ======================================================

Resets
======

=============  =================  ====================================================
reset          minimum length     what a reset of this domain alone does
=============  =================  ====================================================
``rst_n``      60 ns (func),      clears the estimator, the registers (to the values
               120 ns (shift)     above) and STATUS. Stores are not cleared. The
                                  reg_clk side keeps running and sees the reset
                                  through a synchronizer, two reg_clk edges after
                                  its fall and after its rise. While it sees it, a
                                  transfer not yet acknowledged waits with
                                  ``reg_ack`` low and is served once the clk domain
                                  is out of reset.
``reg_rst_n``  60 ns (func),      clears the register port's request flop and
               120 ns (shift)     handshake state. The estimator, the registers and
                                  the carrier stream keep running.
=============  =================  ====================================================

The minimum length is three cycles of the slower clock, which covers both
synchronizer stages of both clocks. The first carrier pair accepted after
``rst_n`` is a carrier 0 sampled at the third rising clk edge after the
release or later, and the first request is sampled at the third rising
reg_clk edge after ``reg_rst_n`` rises.
