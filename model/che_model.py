"""Cycle-level reference model of che at its clk-domain ports."""

from collections import defaultdict, namedtuple

DX_BY_CODE = (3, 4, 6, 8, 12, 16, 24, 32)
PIPELINE = 9
ROWS = 17

# register map
CTRL = 0x000
PATTERN = 0x001
BLEND = 0x002
BOOST = 0x003
NSHIFT = 0x004
PN_SEED = 0x005
THRESH0 = 0x008
STAGE0 = 0x010
COMMIT = 0x020
STATUS = 0x030
INFO = 0x031
TABLE0 = 0x100

# STATUS bits
ORDER = 0x01
JUMP = 0x02
OVERFLOW = 0x04
DROP = 0x08
REJECT = 0x10
IMPULSE = 0x20
BUSY = 0x100

# revision C's CTRL bit that gates car_impulse
IMPULSE_OFF = 0x0002

RESET_VALUES = {
    CTRL: 0x0000,
    PATTERN: 0x0010,
    BLEND: 0x0042,
    BOOST: 0x0800,
    NSHIFT: 0x0000,
    PN_SEED: 0x0000,
}

FIELD_MASKS = {
    CTRL: 0x0001,
    PATTERN: 0x001F,
    BLEND: 0x0077,
    BOOST: 0xFFFF,
    NSHIFT: 0x000F,
    PN_SEED: 0xFFFF,
}


REVISIONS = ("A", "B", "C")

# what a carrier 0 would start: restart and warm restart, phase count n, position index in
# the symbol-level sequence, and the latched settings
Start = namedtuple("Start", "restart warm n index run pattern jump")


class ModelError(Exception):
    """A stimulus that the specification leaves undefined, or a broken model invariant."""


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value < low:
        return low
    if value > high:
        return high
    return value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def carrier_sequence(length=13825):
    """w_k from x^11 + x^2 + 1 with x_0 to x_10 set to 1."""
    x = [1] * 11
    while len(x) < length:
        m = len(x)
        x.append(x[m - 9] ^ x[m - 11])
    return x


def symbol_sequence(seed, length):
    """v_n from x^16 + x^5 + x^3 + x^2 + 1, seeded with bits 0 to 15 of PN_SEED."""
    y = [(seed >> i) & 1 for i in range(16)]
    while len(y) < length:
        m = len(y)
        y.append(y[m - 11] ^ y[m - 13] ^ y[m - 14] ^ y[m - 16])
    return y[:length]


def dither_step(z):
    feedback = ((z >> 15) ^ (z >> 13) ^ (z >> 12) ^ (z >> 10)) & 1
    return ((z << 1) & 0xFFFF) | feedback


def noise_blend(old, q, b, z):
    """Blended noise power and the next dither register."""
    u = z & ((1 << b) - 1)
    return old + ((q - old + u) >> b), dither_step(z)


def field_masks(revision):
    """Writable bits of the plain registers; revision C adds CTRL[1]."""
    masks = dict(FIELD_MASKS)
    if revision == "C":
        masks[CTRL] |= IMPULSE_OFF
    return masks


def reg_field(addr, data, taps, masks=FIELD_MASKS):
    """Read-back value of a register after writing data to it (None if not writable)."""
    data &= 0xFFFF
    if addr in masks:
        return data & masks[addr]
    if THRESH0 <= addr < THRESH0 + 7:
        return data & 0xFF
    if STAGE0 <= addr < STAGE0 + taps:
        return sign_extend(data, 12) & 0xFFFF
    if addr == COMMIT:
        return data & 0x1F
    return None


def reset_read(addr, taps):
    """Read value of a register right after rst_n."""
    if addr in RESET_VALUES:
        return RESET_VALUES[addr]
    if addr == INFO:
        return (taps & 0xF) | (PIPELINE << 4)
    return 0


class Pattern:
    def __init__(self, value, taps):
        self.value = value & 0x1F
        self.dx = DX_BY_CODE[value & 7]
        self.dy = 4 if value & 8 else 2
        self.fft16 = bool(value & 16)
        self.last = 13824 if self.fft16 else 6912
        self.pairs = self.last // 2 + 1
        self.p_last = self.last // self.dx
        self.advance = -(-taps * self.dx // 4)

    @property
    def name(self):
        return "SP%d_%d %s" % (self.dx, self.dy, "16K" if self.fft16 else "8K")


class Symbol:
    def __init__(self, seq, pattern, run, number, n, epoch, impulse, start_cycle, index=None,
                 suppress=False):
        self.seq = seq
        self.pattern = pattern
        self.run = run
        self.number = number
        self.n = n
        self.index = n if index is None else index
        self.epoch = epoch
        self.impulse = impulse
        self.suppress = suppress
        self.start_cycle = start_cycle
        # H and P that this symbol computed but did not write, which its own outputs still use
        self.held_history = ({}, {})
        self.held_power = {}
        self.code = 1 if (number // pattern.dy) % 2 == 0 else -1
        self.next_pair = 0
        self.ended = False
        self.abandoned = False
        self.unemitted = 0
        self.last_cycle = None

    def in_flight(self):
        return not (self.ended or self.abandoned) or self.unemitted > 0


class Trigger:
    __slots__ = ("symbol", "pair", "zero")

    def __init__(self, symbol, pair, zero):
        self.symbol = symbol
        self.pair = pair
        self.zero = zero


class Output:
    """One cycle of the est_ ports with est_valid high."""

    __slots__ = ("index", "symbol", "weight0", "weight1", "values", "seq")

    def __init__(self, index, symbol, weight0, weight1, values, seq):
        self.index = index
        self.symbol = symbol
        self.weight0 = weight0
        self.weight1 = weight1
        # est_re0 est_im0 est_re1 est_im1, tx1 (same order), tx2 (same order)
        self.values = values
        self.seq = seq

    def is_zero(self):
        return self.weight0 == 0 and self.weight1 == 0 and not any(self.values)


class CheModel:
    def __init__(self, taps=10, revision="A"):
        if taps % 2 or not 4 <= taps <= 12:
            raise ValueError("the interpolator length must be even, 4 to 12")
        if revision not in REVISIONS:
            raise ValueError("unknown revision %s" % revision)
        self.taps = taps
        self.revision = revision
        # revision B reads car_impulse, and revision C gates it with CTRL[1]
        self.flagged = revision in ("B", "C")
        self.field_masks = field_masks(revision)
        self.status_flags = ORDER | JUMP | OVERFLOW | DROP | REJECT
        if revision == "C":
            self.status_flags |= IMPULSE
        self.w = carrier_sequence()
        self.cycle = 0
        self.seq = 0
        self.epoch = 0
        size = 13824 // 3 + 1
        # entries are (value, epoch, n or seq of the writer); None is never written
        self.raw = [None] * size
        self.hist = [[None] * size, [None] * size]
        self.power = [None] * size
        # pilot-store writes of the last cycles, which an abandon may still drop
        self.recent = []
        self.events = []
        self.reset()

    # resets and registers

    def reset(self, hold=0):
        """rst_n: clears the clk domain and the registers, not the stores.

        hold is the number of cycles, from the current one, whose inputs are
        ignored because the domain is still in reset.
        """
        self.regs = dict(RESET_VALUES)
        self.thresh = [0] * 7
        self.stage = [0] * self.taps
        self.table = [[0] * self.taps for _ in range(ROWS)]
        self.commit_row = 0
        self.status = 0
        self.current = None
        self.previous = None
        self.sched = defaultdict(list)
        self.outq = {}
        self.flying = []
        self.pending_commit = None
        self.hold = hold
        self.epoch += 1
        self.dither = 0xACE1
        self.vseed = 0
        self.vseq = []
        # impulse flags of the last four accepted carrier 0s, newest first
        self.flags = [0, 0, 0, 0]
        self.log("reset")

    def log(self, text):
        self.events.append((self.cycle, text))

    def reg_write(self, addr, data):
        addr &= 0x3FF
        data &= 0xFFFF
        if addr in self.field_masks:
            self.regs[addr] = data & self.field_masks[addr]
        elif THRESH0 <= addr < THRESH0 + 7:
            self.thresh[addr - THRESH0] = data & 0xFF
        elif STAGE0 <= addr < STAGE0 + self.taps:
            self.stage[addr - STAGE0] = sign_extend(data, 12)
        elif addr == COMMIT:
            self._commit(data & 0x1F)
        elif addr == STATUS:
            self.status &= ~(data & self.status_flags)

    def reg_read(self, addr):
        addr &= 0x3FF
        if addr in self.field_masks:
            value = self.regs[addr]
        elif THRESH0 <= addr < THRESH0 + 7:
            value = self.thresh[addr - THRESH0]
        elif STAGE0 <= addr < STAGE0 + self.taps:
            value = self.stage[addr - STAGE0]
        elif addr == COMMIT:
            value = self.commit_row
        elif addr == STATUS:
            value = self.status | (BUSY if self.busy() else 0)
        elif addr == INFO:
            value = (self.taps & 0xF) | (PIPELINE << 4)
        elif TABLE0 <= addr < TABLE0 + 16 * ROWS and (addr & 15) < self.taps:
            value = self.table[(addr - TABLE0) >> 4][addr & 15]
        else:
            value = 0
        if value is None:
            raise ModelError("read of register 0x%03x whose value is not determined" % addr)
        return value & 0xFFFF

    def forget(self, addr):
        """Mark a register as not determined (a transfer that a reset may have cut)."""
        if STAGE0 <= addr < STAGE0 + self.taps:
            self.stage[addr - STAGE0] = None
        else:
            raise ModelError("only staging taps may be left undetermined")

    def _commit(self, row):
        self.commit_row = row
        if self.regs[CTRL] & 1:
            self.status |= REJECT
            self.log("commit of row %d rejected" % row)
            return
        if row >= ROWS:
            return
        if self.busy():
            self.pending_commit = row
            self.log("commit of row %d waits for the drain" % row)
            return
        self._copy(row)

    def _copy(self, row):
        if any(tap is None for tap in self.stage):
            raise ModelError("commit of a staging row that is not determined")
        self.table[row] = list(self.stage)
        self.log("row %d committed" % row)

    def busy(self):
        return any(symbol.run for symbol in self.flying)

    def quiet(self):
        """No output pending, no symbol in progress and the domain out of reset."""
        return not self.outq and not self.sched and self.current is None and self.hold == 0

    def idle_outputs(self):
        """No output pending and the domain out of reset; a symbol may be in progress."""
        return not self.outq and not self.sched and self.hold == 0

    def pattern(self):
        return Pattern(self.regs[PATTERN], self.taps)

    # symbol start

    def peek_start(self, number):
        """What a carrier 0 with this symbol number would start now."""
        pattern = self.pattern()
        run = bool(self.regs[CTRL] & 1)
        prev = self.previous
        jump = prev is not None and number != (prev.number + 1) % 256
        restart = (
            prev is None
            or prev.abandoned
            or (run and not prev.run)
            or pattern.value != prev.pattern.value
            or jump
        )
        if self.current is not None and not restart:
            # index 0 inside a symbol abandons it first
            restart = True
        # Revision B: a flagged symbol still in its start-up phases starts the phase count
        # again, while the symbol-level sequence and the dither run on.
        warm = (not restart and self.flagged and prev.impulse
                and prev.n < 3 * prev.pattern.dy)
        n = 0 if restart or warm else prev.n + 1
        index = 0 if restart else prev.index + 1
        return Start(restart, warm, n, index, run, pattern, jump)

    def symbol_sign(self, start):
        """v of the symbol that a carrier 0 would start now (start from peek_start)."""
        if start.restart:
            return symbol_sequence(self.regs[PN_SEED], 1)[0]
        return self._vbit(start.index)

    def _vbit(self, n):
        if len(self.vseq) <= n:
            self.vseq = symbol_sequence(self.vseed, max(n + 1, 2 * len(self.vseq), 64))
        return self.vseq[n]

    # one clk cycle

    def step(self, valid=False, index=0, number=0, impulse=0, data=(0, 0, 0, 0)):
        c = self.cycle
        if self.hold:
            self.hold -= 1
            valid = False
        if valid:
            self._accept(c, index & 0x3FFF, number & 0xFF, impulse & 1, data)
        triggers = self.sched.pop(c, None)
        if triggers:
            triggers.sort(key=lambda trig: (trig.symbol.seq, trig.pair))
            first = triggers[0]
            self.outq[c + PIPELINE] = self._output(first)
            for lost in triggers[1:]:
                self.status |= DROP
                lost.symbol.unemitted -= 1
                self.log("pair %d of symbol %d lost to the output-slot rule"
                         % (lost.pair, lost.symbol.seq))
        out = self.outq.pop(c, None)
        if out is not None:
            for symbol in self.flying:
                if symbol.seq == out.seq:
                    symbol.unemitted -= 1
                    symbol.last_cycle = c
                    break
        self.flying = [symbol for symbol in self.flying if symbol.in_flight()]
        if self.pending_commit is not None and not self.busy():
            row = self.pending_commit
            self.pending_commit = None
            self._copy(row)
        self.cycle += 1
        return out

    def _accept(self, c, index, number, impulse, data):
        current = self.current
        if current is not None:
            if index == 2 * current.next_pair:
                self._take(c, current, data)
                return
            self._abandon(c, current)
            self.status |= ORDER
            self.current = None
        if index == 0:
            self._start(c, number, impulse, data)

    def _start(self, c, number, impulse, data):
        start = self.peek_start(number)
        pattern = start.pattern
        if start.jump:
            self.status |= JUMP
        if start.restart:
            self.epoch += 1
            self.dither = 0xACE1
            self.vseed = self.regs[PN_SEED]
            self.vseq = symbol_sequence(self.vseed, 64)
        elif start.warm:
            self.epoch += 1
        # Revision C records the flag in STATUS ahead of its gate, and every later use sees
        # the gated flag. Flags already in the history keep their effect.
        gated_off = False
        if self.revision == "C":
            if impulse:
                self.status |= IMPULSE
            if impulse and self.regs[CTRL] & IMPULSE_OFF:
                impulse = 0
                gated_off = True
        suppress = False
        if self.flagged:
            suppress = bool(impulse or self.flags[pattern.dy - 1])
            self.flags = [impulse] + self.flags[:3]
        self.seq += 1
        symbol = Symbol(self.seq, pattern, start.run, number, start.n, self.epoch, impulse, c,
                        start.index, suppress)
        notes = ""
        if self.flagged:
            notes = "%s%s%s%s" % (", warm restart" if start.warm else "",
                                  ", flagged" if impulse else "",
                                  ", flag gated off" if gated_off else "",
                                  ", writes suppressed" if suppress else "")
        self.log("symbol %d starts: %s, number %d, n %d, run %d%s%s%s"
                 % (symbol.seq, pattern.name, number, start.n, start.run,
                    ", restart" if start.restart else "", ", jump" if start.jump else "", notes))
        self.previous = symbol
        self.current = symbol
        self.flying.append(symbol)
        self._take(c, symbol, data)

    def _take(self, c, symbol, data):
        pattern = symbol.pattern
        j = symbol.next_pair
        symbol.next_pair += 1
        symbol.unemitted += 1
        if symbol.run:
            for slot in (0, 1):
                k = 2 * j + slot
                if k > pattern.last or k % pattern.dx:
                    continue
                p = k // pattern.dx
                if p % pattern.dy == symbol.number % pattern.dy:
                    self._pilot(symbol, k, p, data[2 * slot], data[2 * slot + 1])
        if j >= pattern.advance:
            self.sched[c].append(Trigger(symbol, j - pattern.advance, False))
        if j == pattern.pairs - 1:
            symbol.ended = True
            self.current = None
            first = pattern.pairs - pattern.advance
            for i in range(pattern.advance):
                self.sched[c + 1 + i].append(Trigger(symbol, first + i, False))

    def _abandon(self, c, symbol):
        symbol.abandoned = True
        self._drop_writes(c)
        first = max(0, symbol.next_pair - symbol.pattern.advance)
        for i, pair in enumerate(range(first, symbol.next_pair)):
            self.sched[c + i].append(Trigger(symbol, pair, True))
        self.log("symbol %d abandoned after %d pairs" % (symbol.seq, symbol.next_pair))

    def _drop_writes(self, c):
        """Pilot-store writes due at the arbiter in cycle c + 2 or later are dropped.

        A pair accepted in cycle a writes the pilot store in cycle a + 6, so the
        pairs of cycles c - 4 to c - 1 lose their writes. The raw entries go back
        to what the memory held before them, newest first. P keeps its new value
        here, because an earlier symbol's tail takes its weights from the
        pipeline and not from the store, and the next run reads neither.
        """
        for cycle, p, raw in reversed(self.recent):
            if cycle >= c - 4:
                self.raw[p] = raw
                self.log("pilot-store write of pilot %d from cycle %d dropped" % (p, cycle))
        self.recent = []

    # pilots

    def _pilot(self, symbol, k, p, x_re, x_im):
        dy = symbol.pattern.dy
        n = symbol.n
        self.recent = [entry for entry in self.recent if entry[0] >= self.cycle - 4]
        self.recent.append((self.cycle, p, self.raw[p]))
        s = self.w[k] ^ self._vbit(symbol.index)
        r = (self._remove_sign(x_re, s), self._remove_sign(x_im, s))
        if n >= dy:
            entry = self.raw[p]
            if entry is None or entry[1] != symbol.epoch or entry[2] != n - dy:
                raise ModelError("r_prev of pilot %d in symbol %d was not written %d symbols earlier"
                                 % (p, symbol.seq, dy))
            prev = entry[0]
            self._pair(symbol, p, prev, r)
        self.raw[p] = (r, symbol.epoch, n)

    @staticmethod
    def _remove_sign(x, s):
        x = sign_extend(x, 12)
        if not s:
            return x
        return 2047 if x == -2048 else -x

    def _pair(self, symbol, p, prev, cur):
        dy = symbol.pattern.dy
        n = symbol.n
        g = self.regs[BOOST]
        estimates = []
        for comp in (0, 1):
            s1 = prev[comp] + cur[comp]
            s2 = symbol.code * (cur[comp] - prev[comp])
            d1 = sat((s1 * g + 2048) >> 12, 16)
            d2 = sat((s2 * g + 2048) >> 12, 16)
            estimates.append((d1, d2))
        blend_a = self.regs[BLEND] & 7
        blend_b = (self.regs[BLEND] >> 4) & 7
        errors = []
        for lane in (0, 1):
            d = (estimates[0][lane], estimates[1][lane])
            if n < 2 * dy:
                self._write_history(symbol, lane, p, d)
                continue
            entry = self.hist[lane][p]
            if entry is None or entry[1] != symbol.epoch:
                raise ModelError("history of pilot %d read before it was written" % p)
            h = entry[0]
            e = (d[0] - h[0], d[1] - h[1])
            errors.extend(e)
            self._write_history(symbol, lane, p,
                                (h[0] + (e[0] >> blend_a), h[1] + (e[1] >> blend_a)))
        if n < 2 * dy:
            return
        energy = sum(sat(e, 12) ** 2 for e in errors)
        q = min(255, energy >> self.regs[NSHIFT])
        if n < 3 * dy:
            self._write_power(symbol, p, q)
            return
        entry = self.power[p]
        if entry is None or entry[1] != symbol.epoch:
            raise ModelError("noise power of pilot %d blended before it was set" % p)
        old = entry[0]
        blended, self.dither = noise_blend(old, q, blend_b, self.dither)
        self._write_power(symbol, p, blended)

    def _write_history(self, symbol, lane, p, value):
        if symbol.suppress:
            symbol.held_history[lane][p] = value
        else:
            self.hist[lane][p] = (value, symbol.epoch, symbol.seq)

    def _write_power(self, symbol, p, value):
        if symbol.suppress:
            symbol.held_power[p] = value
        else:
            self.power[p] = (value, symbol.epoch, symbol.seq)

    # outputs

    def _output(self, trigger):
        symbol = trigger.symbol
        pattern = symbol.pattern
        j = trigger.pair
        zero = Output(2 * j, symbol.number, 0, 0, [0] * 12, symbol.seq)
        if trigger.zero or not symbol.run or symbol.n < 2 * pattern.dy:
            return zero
        weighted = symbol.n >= 3 * pattern.dy
        tx1 = [0, 0, 0, 0]
        tx2 = [0, 0, 0, 0]
        weights = [0, 0]
        for slot in (0, 1):
            k = 2 * j + slot
            if k > pattern.last:
                continue
            e1, e2 = self._estimate(symbol, k)
            tx1[2 * slot:2 * slot + 2] = e1
            tx2[2 * slot:2 * slot + 2] = e2
            if weighted:
                weights[slot] = self._weight(symbol, k)
        total = [sat(a + b, 16) for a, b in zip(tx1, tx2)]
        values = [v & 0xFFFF for v in total + tx1 + tx2]
        return Output(2 * j, symbol.number, weights[0], weights[1], values, symbol.seq)

    def _estimate(self, symbol, k):
        pattern = symbol.pattern
        dx = pattern.dx
        band = k // dx
        phase = k % dx
        taps = self.taps
        if 2 * phase <= dx:
            coefs = self.table[phase]
        else:
            coefs = self.table[dx - phase][::-1]
        first = band - taps // 2 + 1
        result = []
        for lane in (0, 1):
            store = self.hist[lane]
            held = symbol.held_history[lane]
            acc_re = 0
            acc_im = 0
            for t in range(taps):
                p = min(max(first + t, 0), pattern.p_last)
                if held and p in held:
                    value = held[p]
                else:
                    entry = store[p]
                    if entry is None or entry[1] != symbol.epoch or entry[2] > symbol.seq:
                        raise ModelError("window of carrier %d in symbol %d reads a history entry "
                                         "of another run or a later symbol" % (k, symbol.seq))
                    value = entry[0]
                acc_re += coefs[t] * value[0]
                acc_im += coefs[t] * value[1]
            result.append((sat((acc_re + 512) >> 10, 16), sat((acc_im + 512) >> 10, 16)))
        return result

    def _weight(self, symbol, k):
        dx = symbol.pattern.dx
        p = (k + (dx + 1) // 2 - 1) // dx
        if p in symbol.held_power:
            power = symbol.held_power[p]
        else:
            entry = self.power[p]
            if entry is None or entry[1] != symbol.epoch or entry[2] > symbol.seq:
                raise ModelError("weight of carrier %d reads a noise power of another run" % k)
            power = entry[0]
        return sum(1 for threshold in self.thresh if power < threshold)
