#!/usr/bin/env python3
"""Write the bench's stimulus and expected traces from the case definitions in tests/cases."""

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import che_model as cm  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# host time per register transfer, in clk cycles at 8 ns, with margin
TRANSFER_CYCLES = 30

KIND_CODES = {"clk": 1, "reg": 2, "both": 3}

IMMEDIATE = {cm.BLEND, cm.BOOST, cm.NSHIFT} | set(range(cm.THRESH0, cm.THRESH0 + 7))
LATCHED = {cm.CTRL, cm.PATTERN, cm.PN_SEED}


class CaseError(Exception):
    pass


# trace comparison with another revision: per cycle the stimulus and the expected est_ ports,
# and the host's transfers in order with revision C's new register bits masked

def trace_cycles(lines):
    """(reset lines, stimulus, expected outputs) of every counted cycle of a carrier trace."""
    cycles = []
    resets = []
    for line in lines:
        tokens = line.split()
        if not tokens:
            continue
        tag = tokens[0]
        if tag in ("r", "u"):
            resets.append(line)
        elif tag == "p":
            cycles.append((tuple(resets), " ".join(tokens[1:8]), " ".join(tokens[8:])))
            resets = []
        elif tag == "g":
            cycles.append((tuple(resets), "-", " ".join(tokens[1:])))
            resets = []
        elif tag == "z":
            for _ in range(int(tokens[1])):
                cycles.append((tuple(resets), "-", "-"))
                resets = []
    return cycles


# position of the address and of the data fields in each kind of host transfer line
TRANSFER_FIELDS = {
    "w": (1, (2,)),
    "q": (1, (2,)),
    "r": (1, (2,)),
    "x": (3, (5, 6, 7)),
    "h": (4, (6, 7, 8)),
    "y": (2, (4, 5, 6)),
    "a": (5, (6, 7)),
}


def host_transfers(lines, ctrl_mask, status_mask):
    transfers = []
    for line in lines:
        tokens = line.split()
        if not tokens or tokens[0] not in TRANSFER_FIELDS:
            continue
        addr_at, data_at = TRANSFER_FIELDS[tokens[0]]
        fields = list(tokens)
        pairs = [(addr_at, data_at)]
        if tokens[0] == "h":
            pairs.append((9, (10,)))
        for at, data in pairs:
            addr = int(tokens[at], 16)
            mask = {cm.CTRL: ctrl_mask, cm.STATUS: status_mask}.get(addr, 0)
            for i in data:
                fields[i] = "%x" % (int(tokens[i], 16) & ~mask & 0xFFFF)
        transfers.append(" ".join(fields))
    return transfers


def compare_traces(mine, theirs, whole):
    """Index of the first difference, or None; a trace that is too short differs at its end."""
    for i, (a, b) in enumerate(zip(mine, theirs)):
        if a != b:
            return i
    if len(theirs) > len(mine) or (whole and len(mine) != len(theirs)):
        return min(len(mine), len(theirs))
    return None


def register_address(name, taps):
    upper = name.upper()
    fixed = {
        "CTRL": cm.CTRL,
        "PATTERN": cm.PATTERN,
        "BLEND": cm.BLEND,
        "BOOST": cm.BOOST,
        "NSHIFT": cm.NSHIFT,
        "PN_SEED": cm.PN_SEED,
        "COMMIT": cm.COMMIT,
        "STATUS": cm.STATUS,
        "INFO": cm.INFO,
    }
    if upper in fixed:
        return fixed[upper]
    if upper.startswith("THRESH"):
        return cm.THRESH0 + int(upper[6:])
    if upper.startswith("STAGE"):
        return cm.STAGE0 + int(upper[5:])
    if upper.startswith("TABLE"):
        row, tap = upper[5:].split(".")
        return cm.TABLE0 + 16 * int(row) + int(tap)
    return int(name, 0) & 0x3FF


def pattern_value(text):
    """SP3_2/16k or a number."""
    if not text.upper().startswith("SP"):
        return int(text, 0)
    body, _, size = text.upper()[2:].partition("/")
    dx, dy = (int(part) for part in body.split("_"))
    value = cm.DX_BY_CODE.index(dx) | (8 if dy == 4 else 0)
    if size in ("", "16K"):
        value |= 16
    elif size != "8K":
        raise CaseError("unknown FFT size %s" % size)
    return value


def options(tokens):
    result = {}
    marks = []
    for token in tokens:
        key, _, value = token.partition("=")
        if key == "mark":
            marks.append(value)
        else:
            result[key] = value
    return result, marks


class Channel:
    """Two transmitters, each a few paths with slowly turning phases, plus noise."""

    def __init__(self, rng, settings):
        self.rng = rng
        self.amp = float(settings.get("amp", 600))
        self.snr = float(settings.get("snr", 30))
        self.boost = float(settings.get("boost", 1.4))
        self.extreme = float(settings.get("extreme", 0.002))
        self.turn = float(settings.get("turn", 0.02))
        self.paths = []
        spreads = (float(settings.get("spread1", 40)), float(settings.get("spread2", 90)))
        for spread in spreads:
            count = 3
            delays = np.sort(rng.uniform(0, spread, count))
            gains = rng.uniform(0.2, 1.0, count) * np.exp(1j * rng.uniform(0, 2 * np.pi, count))
            gains /= np.sqrt(np.sum(np.abs(gains) ** 2)) / 0.7
            speeds = rng.uniform(-1, 1, count) * self.turn
            self.paths.append((delays, gains, speeds))
        self.time = 0

    def step(self, tx, gain, delay):
        """Adds a still path of the given gain and delay to one transmitter's channel."""
        delays, gains, speeds = self.paths[tx - 1]
        self.paths[tx - 1] = (np.append(delays, delay), np.append(gains, gain),
                              np.append(speeds, 0.0))

    def response(self, carriers, size):
        result = []
        for delays, gains, speeds in self.paths:
            phase = np.exp(1j * speeds * self.time)
            slope = np.exp(-2j * np.pi * np.outer(carriers, delays) / size)
            result.append(slope @ (gains * phase))
        return result

    def symbol(self, pattern, number, signs):
        """I/Q of carriers 0 to last (and one more for the spare slot) as 12-bit integers."""
        count = pattern.last + 2
        carriers = np.arange(count)
        size = 16384 if pattern.fft16 else 8192
        h1, h2 = self.response(carriers, size)
        rng = self.rng
        sigma = self.amp * 10 ** (-self.snr / 20)
        code = 1 if (number // pattern.dy) % 2 == 0 else -1
        qpsk = (rng.choice([-1, 1], count) + 1j * rng.choice([-1, 1], count)) / np.sqrt(2)
        value = qpsk * (h1 + h2)
        pilot = (carriers % pattern.dx == 0) & ((carriers // pattern.dx) % pattern.dy
                                                 == number % pattern.dy)
        pilot[pattern.last + 1:] = False
        flip = 1 - 2 * signs[:count]
        value[pilot] = (self.boost * (h1 + code * h2))[pilot] * flip[pilot]
        noise = rng.normal(0, sigma, (2, count))
        re = np.clip(np.round(self.amp * value.real + noise[0]), -2048, 2047).astype(int)
        im = np.clip(np.round(self.amp * value.imag + noise[1]), -2048, 2047).astype(int)
        for part in (re, im):
            hits = pilot & (rng.random(count) < self.extreme)
            part[hits] = -2048
        # the spare slot of the last pair carries anything
        re[pattern.last + 1] = rng.integers(-2048, 2048)
        im[pattern.last + 1] = rng.integers(-2048, 2048)
        self.time += 1
        return re.tolist(), im.tolist()


class FlatChannel:
    """Every pilot carries one sign-removed value, transmitter 2 is silent and there is no noise."""

    def __init__(self, rng, level):
        self.rng = rng
        self.level = level

    def symbol(self, pattern, number, signs):
        count = pattern.last + 2
        carriers = np.arange(count)
        pilot = (carriers % pattern.dx == 0) & ((carriers // pattern.dx) % pattern.dy
                                                 == number % pattern.dy)
        pilot[pattern.last + 1:] = False
        value = (self.rng.choice([-1, 1], count) + 1j * self.rng.choice([-1, 1], count)) * 300
        flip = 1 - 2 * signs[:count]
        value[pilot] = self.level * flip[pilot]
        re = np.clip(np.round(value.real), -2048, 2047).astype(int)
        im = np.clip(np.round(value.imag), -2048, 2047).astype(int)
        return re.tolist(), im.tolist()


def flag_list(settings, count):
    """Ordinals of the flagged symbols of a command, or None when it names none."""
    if "flag_at" not in settings:
        return None
    if settings["flag_at"] == "all":
        return set(range(count))
    flagged = {int(item) for item in settings["flag_at"].split(",") if item}
    if any(not 0 <= item < count for item in flagged):
        raise CaseError("flag_at names a symbol outside the %d of the command" % count)
    return flagged


def coefficient_row(kind, phase, dx, taps, rng):
    if kind == "zero":
        return [0] * taps
    if kind == "random":
        return [int(v) for v in rng.integers(-2048, 2048, taps)]
    if kind == "unit":
        row = [0] * taps
        row[taps // 2 - 1] = 1024
        return row
    if kind != "sinc":
        raise CaseError("unknown coefficient set %s" % kind)
    fraction = phase / dx
    offsets = np.arange(taps) - (taps // 2 - 1) - fraction
    window = np.cos(np.pi * offsets / (taps + 1)) ** 2
    ideal = np.sinc(offsets) * window
    ideal *= 1024 / ideal.sum()
    row = [int(round(v)) for v in ideal]
    row[int(np.argmax(ideal))] += 1024 - sum(row)
    return [max(-2048, min(2047, v)) for v in row]


class Window:
    """A host segment that runs while the carrier stream goes on."""

    def __init__(self, event, start, reads, writes, deadline, transfers, status_write, held,
                 any_cycle=False):
        self.event = event
        self.any_cycle = any_cycle
        self.held = held
        self.start = start
        self.reads = reads
        self.writes = writes
        self.deadline = deadline
        self.transfers = transfers
        self.status_write = status_write
        self.status = None


class Case:
    def __init__(self, path, taps, revision="A"):
        self.path = path
        self.name = os.path.splitext(os.path.basename(path))[0]
        self.taps = taps
        self.revision = revision
        self.model = cm.CheModel(taps, revision)
        self.car = []
        self.host = []
        self.idle_run = 0
        self.marker = 0
        self.event = 0
        self.windows = []
        self.mark_ops = {}
        self.number = 0
        self.rng = np.random.default_rng(1)
        self.channel = None
        self.channel_settings = {}
        self.open_symbol = None
        self.pending_hold = []
        self.drain_waits = 0
        self.car_resets = 0
        self.stats = {"cycles": 0, "pairs": 0, "outputs": 0, "transfers": 0}
        # Revision A ignores the flag, so its cases draw it at random. Revision B keeps it low
        # unless a case raises it, or hardly any symbol would leave the start-up phases.
        self.impulse_mode = "random" if revision == "A" else "0"
        self.expected = []
        # CTRL bits that every CTRL write also sets, as a host that writes CTRL read-modify-write
        self.ctrl_bits = 0
        self.ctrl_written = 0
        # cycles after a segment that may land in any cycle that must still carry a carrier 0
        self.burst_tail = 0
        # running count of the marks that busysweep names
        self.sweep_marks = 0
        # the trace of another revision that this one must equal: (revision, case name)
        self.reference = None
        self.reference_dirs = {}

    # trace writing

    def car_line(self, text):
        self.flush_idle()
        self.car.append(text)

    def flush_idle(self):
        if self.idle_run == 1:
            self.car.append("g -")
        elif self.idle_run:
            self.car.append("z %d" % self.idle_run)
        self.idle_run = 0

    def cycle(self, pair=None, flag=None):
        """One clk cycle: pair is (index, number, impulse, data) or None for a gap."""
        model = self.model
        carrier0 = pair is not None and pair[0] == 0 and model.hold == 0
        if carrier0:
            self.before_carrier0()
        for window in self.windows:
            if window.any_cycle and not carrier0:
                raise CaseError("host segment %d may land in any cycle, but cycle %d has no carrier 0"
                                % (window.event, model.cycle))
            self.check_window(window)
        if self.burst_tail:
            if not carrier0:
                raise CaseError("cycle %d after a segment that may land in any cycle has no carrier 0"
                                % model.cycle)
            self.burst_tail -= 1
        if pair is None:
            out = model.step()
        else:
            out = model.step(True, *pair)
            self.stats["pairs"] += 1
        self.stats["cycles"] += 1
        if out is None:
            spec = "-"
        else:
            self.stats["outputs"] += 1
            if self.expected:
                self.check_expected(out)
            if out.is_zero():
                spec = "y %x %x" % (out.index, out.symbol)
            else:
                spec = "o %x %x %x %x %s" % (out.index, out.symbol, out.weight0, out.weight1,
                                            " ".join("%x" % v for v in out.values))
        if pair is None and spec == "-" and flag is None:
            self.idle_run += 1
        else:
            if flag is not None:
                self.car_line(flag)
            if pair is None:
                self.car_line("g " + spec)
            else:
                index, number, impulse, data = pair
                self.car_line("p %x %x %x %s %s" % (index, number, impulse,
                                                   " ".join("%x" % (v & 0xFFF) for v in data), spec))
        if self.drain_waits and model.pending_commit is None:
            self.drain_waits -= 1
            self.car_line("c")

    # figures that a case expects in the model's output

    FIELDS = {"sum_re": 0, "sum_im": 1, "tx1_re": 4, "tx1_im": 5, "tx2_re": 8, "tx2_im": 9}

    def expect(self, tokens):
        number = int(tokens[0], 0) % 256
        carrier = int(tokens[1], 0)
        settings, _ = options(tokens[2:])
        unknown = set(settings) - set(self.FIELDS) - {"weight"}
        if unknown or not settings:
            raise CaseError("expect needs fields of %s or weight" % sorted(self.FIELDS))
        fields = {key: int(value, 0) for key, value in settings.items()}
        self.expected.append((number, carrier, fields))

    def check_expected(self, out):
        for item in list(self.expected):
            number, carrier, fields = item
            if number != out.symbol or carrier // 2 * 2 != out.index:
                continue
            self.expected.remove(item)
            slot = carrier % 2
            for key, want in sorted(fields.items()):
                if key == "weight":
                    got = out.weight1 if slot else out.weight0
                else:
                    got = cm.sign_extend(out.values[self.FIELDS[key] + 2 * slot], 16)
                if got != want:
                    raise CaseError("carrier %d of symbol %d gives %s %d, expected %d"
                                    % (carrier, number, key, got, want))

    def emit_marker(self):
        self.marker += 1
        self.car_line("m %d" % self.marker)
        return self.marker

    # host segments

    def close_window(self, window):
        needed = window.start + TRANSFER_CYCLES * window.transfers + 10
        if self.model.cycle < needed:
            raise CaseError("host segment %d has %d cycles before its deadline, needs %d"
                            % (window.event, self.model.cycle - window.start,
                               needed - window.start))
        self.car_line("d %d" % window.event)
        self.windows.remove(window)
        if window.any_cycle:
            # The impulse history holds four flags, so after four more carrier 0s it holds none
            # that was latched before the write landed. The burst's symbols are abandoned at
            # once, and the symbol after them restarts.
            self.burst_tail = 4

    def before_carrier0(self):
        for window in list(self.windows):
            if window.deadline == "c0":
                self.close_window(window)
            elif window.writes & LATCHED and not window.any_cycle:
                raise CaseError("a latched register write of host segment %d may land around a "
                                "carrier 0" % window.event)

    def check_window(self, window):
        model = self.model
        for addr, value, mask in window.reads:
            if model.reg_read(addr) & mask != value & mask:
                raise CaseError("register 0x%03x changes under a read of host segment %d at cycle %d"
                                % (addr, window.event, model.cycle))
        if window.writes & IMMEDIATE and model.busy():
            raise CaseError("host segment %d writes an immediate register while a running symbol "
                            "is in flight" % window.event)
        if window.status_write and not window.any_cycle:
            if window.status is None:
                window.status = model.status
            elif model.status != window.status:
                raise CaseError("STATUS event under the STATUS write of host segment %d"
                                % window.event)

    def close_windows(self):
        self.windows = []

    def host_segment(self, ops, mark_name=None, deadline="quiet", acknowledge=False):
        """Run host operations: at a quiet point, or after a carrier marker while traffic goes on.

        With acknowledge the segment is one transfer at a quiet point, and the carrier stream
        goes on from the clk cycle in which its reg_ack rises instead of waiting for the host.
        """
        model = self.model
        if acknowledge and mark_name is not None:
            raise CaseError("an acknowledge wait belongs in a segment at a quiet point")
        if mark_name is None:
            while not model.idle_outputs():
                self.cycle()
            if model.pending_commit is not None:
                raise CaseError("a commit waits for a symbol that the stream has stopped")
            self.close_windows()
        marker = self.emit_marker()
        self.host.append("s %d" % marker)
        reads = []
        writes = set()
        transfers = 0
        self.after_drain = False
        holds = sum(1 for op in ops if op[0] == "hold")
        any_cycle = any(op[0] == "anycycle" for op in ops)
        if any_cycle and mark_name is None:
            raise CaseError("anycycle belongs in a segment after a mark")
        if holds and holds != len(ops):
            raise CaseError("a held transfer needs a host segment of its own")
        if acknowledge:
            self.host.append("k %d" % (self.event + 1))
        for op in ops:
            if self.after_drain:
                raise CaseError("operations after a draining commit belong in a later segment")
            transfers += self.host_op(op, reads, writes, quiet=mark_name is None)
        if writes & IMMEDIATE and model.busy():
            raise CaseError("a host segment writes an immediate register while a running "
                            "symbol is in flight")
        if acknowledge and transfers != 1:
            raise CaseError("an acknowledge wait needs a segment of one transfer")
        self.event += 1
        self.host.append("g %d" % self.event)
        if acknowledge:
            self.car_line("k %d" % self.event)
        elif mark_name is None:
            self.car_line("w %d" % self.event)
        else:
            window = Window(self.event, model.cycle, reads, writes, deadline, transfers,
                            cm.STATUS in writes, holds > 0, any_cycle)
            self.windows.append(window)

    def host_op(self, op, reads, writes, quiet):
        """Emit one host operation and apply it to the model; returns the transfer count."""
        model = self.model
        kind = op[0]
        taps = self.taps
        if kind == "write" or kind == "clear":
            if kind == "clear":
                addr, value = cm.STATUS, model.status_flags
            else:
                addr = register_address(op[1], taps)
                value = pattern_value(op[2]) if addr == cm.PATTERN else int(op[2], 0)
            return self.write(addr, value, writes)
        if kind == "run":
            return self.write(cm.CTRL, int(op[1], 0), writes)
        if kind == "read":
            addr = register_address(op[1], taps)
            mask = int(op[2], 0) if len(op) > 2 else 0xFFFF
            value = model.reg_read(addr)
            self.host.append("r %x %x %x" % (addr, value, mask))
            reads.append((addr, value, mask))
            return 1
        if kind == "rw":
            addr = register_address(op[1], taps)
            count = 0
            for value in op[2:]:
                count += self.write(addr, int(value, 0), writes)
                count += self.host_op(("read", op[1]), reads, writes, quiet)
            return count
        if kind == "readall":
            count = 0
            for addr in self.mapped():
                count += self.host_op(("read", "0x%x" % addr), reads, writes, quiet)
            return count
        if kind == "scan":
            count = 0
            mapped = set(self.mapped())
            if op[1] == "read":
                for addr in range(1024):
                    count += self.host_op(("read", "0x%x" % addr), reads, writes, quiet)
            else:
                value = int(op[2], 0)
                for addr in range(1024):
                    if addr not in mapped:
                        count += self.write(addr, value, writes)
            return count
        if kind == "commit":
            return self.write(cm.COMMIT, int(op[1], 0), writes, drain="drain" in op[2:])
        if kind == "coef":
            settings, _ = options(op[2:])
            pattern = model.pattern()
            rows = settings.get("rows")
            if rows is None:
                first, last = 0, pattern.dx // 2
            else:
                first, _, last = rows.partition("-")
                first = int(first)
                last = int(last or first)
            count = 0
            for row in range(first, last + 1):
                taps_row = coefficient_row(op[1], row, pattern.dx, taps, self.rng)
                for t, coef in enumerate(taps_row):
                    count += self.write(cm.STAGE0 + t, coef & 0xFFFF, writes)
                count += self.write(cm.COMMIT, row, writes)
            return count
        if kind == "config":
            settings, _ = options(op[1:])
            order = ["pattern", "blend", "boost", "nshift", "seed", "thresh"]
            count = 0
            for key in order:
                if key not in settings:
                    continue
                value = settings[key]
                if key == "pattern":
                    count += self.write(cm.PATTERN, pattern_value(value), writes)
                elif key == "thresh":
                    for i, level in enumerate(value.split(",")):
                        count += self.write(cm.THRESH0 + i, int(level, 0), writes)
                elif key == "boost" and value == "auto":
                    g = int(round(2048 / self.channel.boost))
                    count += self.write(cm.BOOST, g, writes)
                else:
                    addr = {"blend": cm.BLEND, "boost": cm.BOOST, "nshift": cm.NSHIFT,
                            "seed": cm.PN_SEED}[key]
                    count += self.write(addr, int(value, 0), writes)
            unknown = set(settings) - set(order)
            if unknown:
                raise CaseError("unknown config keys %s" % sorted(unknown))
            return count
        if kind == "anycycle":
            return 0
        if kind == "pause":
            self.host.append("i %d" % int(op[1]))
            return int(op[1]) // 8 + 1
        if kind == "xfer":
            return self.xfer(op[1], int(op[2]), op[3], op[4], op[5] if len(op) > 5 else None,
                             writes, quiet)
        if kind == "xsweep":
            # xsweep KIND K0 K1 REG VALUE REG2 VALUE2: for every k, a write of REG and a read of
            # REG2 (written plainly first), each with its reset k reg_clk cycles after the request
            count = 0
            for k in range(int(op[2]), int(op[3]) + 1):
                count += self.xfer(op[1], k, op[4], "write", op[5], writes, quiet)
                count += self.write(register_address(op[6], taps), int(op[7], 0), writes)
                count += self.xfer(op[1], k, op[6], "read", None, writes, quiet)
            return count
        if kind == "xslow":
            # xslow clk K0 K1 H0 H1 REG read|write [VALUE] OTHER VALUE2: for every k and h, an
            # access to REG with its reset k reg_clk cycles after the request, from a host that
            # holds reg_req h cycles past reg_ack and then puts a write of VALUE2 to OTHER on the
            # pins; REG and OTHER are read back after each
            write = op[7] == "write"
            value = op[8] if write else None
            other, other_value = op[9:11] if write else op[8:10]
            count = 0
            for k in range(int(op[2]), int(op[3]) + 1):
                for hold in range(int(op[4]), int(op[5]) + 1):
                    count += self.slow_xfer(op[1], k, hold, op[6], value, other, other_value,
                                            quiet)
                    count += self.host_op(("read", op[6]), reads, writes, quiet)
                    count += self.host_op(("read", other), reads, writes, quiet)
            return count
        if kind == "xafter":
            # xafter clk H0 H1 OFFSETS REG VALUE: for every hold h and every cycle c of it, a write
            # of VALUE to REG from a host that holds reg_req h cycles past reg_ack, with rst_n
            # falling in the c-th reg_clk cycle after reg_ack rose, at each offset (ns, comma
            # list) into that cycle; REG is read back after each
            count = 0
            for hold in range(int(op[2]), int(op[3]) + 1):
                for cycle in range(hold + 1):
                    for offset in op[4].split(","):
                        count += self.acknowledged_reset(op[1], hold, cycle, int(offset), op[5],
                                                         op[6], quiet)
            return count
        if kind == "commits":
            # commits FIRST-LAST COUNT: COUNT COMMITs back to back, rows FIRST to LAST in turn
            first, _, last = op[1].partition("-")
            first = int(first)
            last = int(last or first)
            count = 0
            for i in range(int(op[2])):
                count += self.write(cm.COMMIT, first + i % (last - first + 1), writes)
            return count
        if kind == "drift":
            self.host.append("f %d" % int(op[1]))
            return 0
        if kind == "stage":
            pattern = model.pattern()
            row = coefficient_row(op[1], int(op[2]), pattern.dx, taps, self.rng)
            count = 0
            for t, coef in enumerate(row):
                count += self.write(cm.STAGE0 + t, coef & 0xFFFF, writes)
            return count
        if kind == "hold":
            if quiet:
                raise CaseError("hold belongs in a segment that a carrier-stream reset meets")
            addr = register_address(op[1], taps)
            write = op[2] == "write"
            if write:
                data = int(op[3], 0) & 0xFFFF
                done = cm.reset_read(addr, taps)
                served = cm.reg_field(addr, data, taps, model.field_masks)
                if served is None or not cm.STAGE0 <= addr < cm.STAGE0 + taps:
                    raise CaseError("hold writes only staging taps")
                model.reg_write(addr, data)
            else:
                data = 0
                done = model.reg_read(addr)
                served = cm.reset_read(addr, taps)
            self.pending_hold.append((addr, write))
            self.host.append("y %d %x %d %x %x %x" % (self.car_resets + 1, addr, int(write), data,
                                                      done, served))
            self.stats["transfers"] += 2
            return 4
        raise CaseError("unknown host command %s" % kind)

    def mapped(self):
        taps = self.taps
        addrs = [cm.CTRL, cm.PATTERN, cm.BLEND, cm.BOOST, cm.NSHIFT, cm.PN_SEED]
        addrs += list(range(cm.THRESH0, cm.THRESH0 + 7))
        addrs += list(range(cm.STAGE0, cm.STAGE0 + taps))
        addrs += [cm.COMMIT, cm.STATUS, cm.INFO]
        for row in range(cm.ROWS):
            addrs += [cm.TABLE0 + 16 * row + t for t in range(taps)]
        return addrs

    def write(self, addr, value, writes, drain=False):
        model = self.model
        value &= 0xFFFF
        if addr == cm.CTRL:
            value |= self.ctrl_bits
            self.ctrl_written |= value
        if addr == cm.COMMIT:
            waits = not (model.regs[cm.CTRL] & 1) and (value & 0x1F) < cm.ROWS and model.busy()
            if drain and not waits:
                raise CaseError("a draining commit at cycle %d finds nothing in flight" % model.cycle)
            model.reg_write(addr, value)
            if waits:
                self.drain_waits += 1
                self.after_drain = True
                self.host.append("q %x %x" % (addr, value))
                self.stats["transfers"] += 1
                return 1
        else:
            model.reg_write(addr, value)
        self.host.append("w %x %x" % (addr, value))
        writes.add(addr)
        self.stats["transfers"] += 1
        return 1

    def xfer(self, kind_name, k, reg, direction, value, writes, quiet):
        """A transfer with a host-timed reset k reg_clk cycles after the request."""
        model = self.model
        kind = KIND_CODES[kind_name]
        addr = register_address(reg, self.taps)
        write = direction == "write"
        if kind & 1 and not quiet:
            raise CaseError("a host-timed rst_n needs a quiet carrier stream")
        if write:
            data = int(value, 0) & 0xFFFF
            served = cm.reg_field(addr, data, self.taps, model.field_masks)
            if served is None or addr in (cm.COMMIT, cm.STATUS):
                raise CaseError("xfer writes a plain register")
            if kind & 1:
                model.reset()
                done = model.reg_read(addr)
                if done != served:
                    model.forget(addr)
                else:
                    model.reg_write(addr, data)
            else:
                model.reg_write(addr, data)
                done = served
                writes.add(addr)
        else:
            data = 0
            done = model.reg_read(addr)
            if kind & 1:
                model.reset()
            served = model.reg_read(addr)
        self.host.append("x %d %d %x %d %x %x %x" % (kind, k, addr, int(write), data, done, served))
        self.stats["transfers"] += 2
        return 3

    def slow_xfer(self, kind_name, k, hold, reg, value, other, other_value, quiet):
        """An access with a host-timed rst_n, from a host that is slow to lower reg_req.

        The clk side may serve the held request again once it is out of reset, so a write
        must carry the register's reset value for its outcome not to depend on the crossing.
        """
        model = self.model
        kind = KIND_CODES[kind_name]
        if kind != KIND_CODES["clk"] or not quiet:
            raise CaseError("a slow-host transfer needs rst_n alone and a quiet carrier stream")
        if hold < 1:
            raise CaseError("a slow host holds reg_req for at least one cycle")
        addr = register_address(reg, self.taps)
        other_addr = register_address(other, self.taps)
        other_data = int(other_value, 0) & 0xFFFF
        if cm.reg_field(other_addr, other_data, self.taps, model.field_masks) is None:
            raise CaseError("the write left on the pins must name a writable register")
        if value is None:
            data = 0
            done = model.reg_read(addr)
            model.reset()
            served = model.reg_read(addr)
        else:
            data = int(value, 0) & 0xFFFF
            served = cm.reg_field(addr, data, self.taps, model.field_masks)
            if served is None or served != cm.reset_read(addr, self.taps):
                raise CaseError("a slow-host write carries the register's reset value")
            model.reset()
            done = served
        self.host.append("h %d %d %d %x %d %x %x %x %x %x"
                         % (kind, k, hold, addr, int(value is not None), data, done, served,
                            other_addr, other_data))
        self.stats["transfers"] += 2
        return 3

    def acknowledged_reset(self, kind_name, hold, cycle, offset, reg, value, quiet):
        """A write whose rst_n falls after reg_ack rose, while a slow host still holds reg_req.

        The write is done before the reset, so the register reads its reset value afterwards.
        """
        model = self.model
        kind = KIND_CODES[kind_name]
        if kind != KIND_CODES["clk"] or not quiet:
            raise CaseError("a reset after reg_ack needs rst_n alone and a quiet carrier stream")
        if not 0 <= cycle <= hold or not 1 <= offset <= 17:
            raise CaseError("the reset falls 1 to 17 ns into one of the hold's cycles")
        addr = register_address(reg, self.taps)
        data = int(value, 0) & 0xFFFF
        if addr == cm.CTRL:
            data |= self.ctrl_bits
            self.ctrl_written |= data
        if addr == cm.STATUS or (cm.reg_field(addr, data, self.taps, model.field_masks) is None):
            raise CaseError("a reset after reg_ack writes a plain register or COMMIT")
        if addr == cm.COMMIT and model.busy():
            raise CaseError("a reset after reg_ack meets a COMMIT that waits")
        model.reg_write(addr, data)
        model.reset()
        after = model.reg_read(addr)
        self.host.append("a %d %d %d %d %x %x %x" % (kind, hold, cycle, offset, addr, data, after))
        self.stats["transfers"] += 2
        return 3

    # carrier steps

    def next_symbol_number(self):
        number = self.number
        self.number = (self.number + 1) % 256
        return number

    def make_symbol(self, number, flagged=None):
        """Carrier data of a new symbol, signed for the run the model will put it in."""
        model = self.model
        start = model.peek_start(number)
        pattern = start.pattern
        vbit = model.symbol_sign(start)
        signs = np.array(model.w + [0], dtype=int) ^ vbit
        re, im = self.channel.symbol(pattern, number, signs)
        if flagged is not None:
            impulse = int(flagged)
        elif self.impulse_mode == "random":
            impulse = int(self.rng.integers(0, 2))
        else:
            impulse = int(self.impulse_mode)
        return {"number": number, "pattern": pattern, "re": re, "im": im, "next": 0,
                "impulse": impulse}

    def pair_of(self, symbol, j):
        re = symbol["re"]
        im = symbol["im"]
        return (2 * j, symbol["number"], symbol["impulse"],
                (re[2 * j], im[2 * j], re[2 * j + 1], im[2 * j + 1]))

    def gap(self, settings):
        rate = float(settings.get("gap", 0))
        long_rate = float(settings.get("long", 0))
        rng = self.rng
        if long_rate and rng.random() < long_rate:
            return int(rng.integers(64, 512))
        if rate and rng.random() < rate:
            mean = float(settings.get("gaplen", 3))
            return int(rng.geometric(1 / mean))
        return 0

    def stream_symbol(self, settings, marks, count=None, measure=False, flagged=None):
        symbol = self.make_symbol(self.next_symbol_number(), flagged)
        pattern = symbol["pattern"]
        pairs = pattern.pairs if count is None else count
        if measure:
            self.car_line("P %x %x %x %x" % (pattern.dx, self.taps, pattern.last, symbol["number"]))
        for j in range(pairs):
            for name, at in marks:
                if at == j:
                    self.fire_mark(name)
            if j:
                for _ in range(self.gap(settings)):
                    self.cycle()
            self.cycle(self.pair_of(symbol, j))
        for name, at in marks:
            if at == "end":
                self.fire_mark(name)
            elif not 0 <= at < pairs:
                raise CaseError("mark %s at pair %s lies outside the symbol" % (name, at))
        symbol["next"] = pairs
        return symbol

    def fire_mark(self, name):
        for window in list(self.windows):
            if window.deadline == name:
                self.close_window(window)
        ops, deadline = self.mark_ops.get(name, ([], "quiet"))
        if not ops:
            self.emit_marker()
            return
        self.host_segment(ops, mark_name=name, deadline=deadline)

    def step_symbols(self, tokens):
        count = int(tokens[0])
        settings, marks = options(tokens[1:])
        parsed = []
        for mark in marks:
            name, index, at = mark.split(":")
            if int(index) >= count:
                raise CaseError("mark %s names symbol %s of %d" % (name, index, count))
            parsed.append((name, int(index), at if at == "end" else int(at)))
        between = settings.get("between", "0")
        measure = settings.get("measure", "0") == "1"
        flagged = flag_list(settings, count)
        self.open_symbol = None
        for i in range(count):
            if i:
                if between == "rand":
                    idle = int(self.rng.choice([0, 0, 1, 2, 5, 40]))
                else:
                    idle = int(between)
                for _ in range(idle):
                    self.cycle()
            mine = [(name, at) for name, index, at in parsed if index == i]
            self.stream_symbol(settings, mine, measure=measure,
                               flagged=(i in flagged) if flagged is not None else None)

    def step_partial(self, tokens):
        count = int(tokens[0])
        settings, marks = options(tokens[1:])
        parsed = []
        for mark in marks:
            name, at = mark.split(":")
            parsed.append((name, at if at == "end" else int(at)))
        flagged = flag_list(settings, 1)
        if flagged is not None:
            flagged = 0 in flagged
        self.open_symbol = self.stream_symbol(settings, parsed, count=count, flagged=flagged)

    def step_break(self, tokens):
        """An unexpected index after the open symbol's pairs (or a fresh partial symbol)."""
        mode = tokens[0]
        settings, _ = options(tokens[1:])
        symbol = self.open_symbol
        if symbol is None:
            raise CaseError("break needs a partial symbol before it")
        j = symbol["next"]
        more = int(settings.get("more", 0))
        if mode == "skip":
            indices = [j + 1 + i for i in range(more + 1)]
        elif mode == "repeat":
            indices = [j - 1] + [j + i for i in range(more)]
        else:
            raise CaseError("unknown break mode %s" % mode)
        for index in indices:
            if index >= symbol["pattern"].pairs:
                break
            self.cycle(self.pair_of(symbol, index))
        self.open_symbol = None

    def step_resume(self, tokens):
        """More pairs of the open partial symbol, after the gaps or host segments in between."""
        symbol = self.open_symbol
        if symbol is None:
            raise CaseError("resume needs a partial symbol before it")
        remaining = symbol["pattern"].pairs - symbol["next"]
        count = remaining if tokens[0] == "end" else int(tokens[0])
        if not 0 < count <= remaining:
            raise CaseError("resume of %d pairs, %d are left" % (count, remaining))
        for j in range(symbol["next"], symbol["next"] + count):
            self.cycle(self.pair_of(symbol, j))
        symbol["next"] += count
        if symbol["next"] == symbol["pattern"].pairs:
            self.open_symbol = None

    def step_busy_sweep(self, tokens):
        """For every D, a running symbol with a STATUS read of busy requested D cycles before the
        pair that ends it, so that one of the reads lands in the cycle after that pair.

        odd: an odd index after A pairs, none of them triggered. stop: CTRL.run is written 1
        before the symbol and 0 at its pair 1, and after A pairs the carrier 0 of a stopped
        symbol of ten pairs breaks it, so CTRL.run is left at 0. last: the whole symbol, with a
        gap of G cycles (gap=G) before its last pair. The read must find busy high in every cycle
        until 40 cycles after that pair. Each D is tried S times (spread=S), with 0 to S - 1 idle
        cycles before the symbol and the rest after it, so that the pair meets every phase of
        reg_clk that the two periods allow.
        """
        mode = tokens[0]
        settings, _ = options(tokens[3:])
        gap = int(settings.get("gap", 12))
        spread = int(settings.get("spread", 1))
        model = self.model
        if mode not in ("odd", "stop", "last"):
            raise CaseError("unknown busysweep mode %s" % mode)
        if int(tokens[1]) < 1:
            raise CaseError("busysweep requests its reads at least one cycle before the pair")
        trials = [(before, idle) for before in range(int(tokens[1]), int(tokens[2]) + 1)
                  for idle in range(spread)]
        for before, idle in trials:
            # The quiet segment locks the stream to the host's reg_clk, so the idle cycles
            # that set the phase come after it.
            if mode == "stop":
                self.host_segment([["run", "1"]])
            for _ in range(idle):
                self.cycle()
            if not model.regs[cm.CTRL] & 1:
                raise CaseError("busysweep needs CTRL.run = 1")
            pattern = model.pattern()
            pairs = pattern.pairs if mode == "last" else pattern.advance
            self.sweep_marks += 1
            look = "sweep%d" % self.sweep_marks
            done = look + "_done"
            self.mark_ops[look] = ([["read", "STATUS", "0x100"]], done)
            marks = []
            if mode == "stop":
                self.mark_ops[look + "_stop"] = ([["run", "0"]], look + "_stopped")
                marks += [(look + "_stop", 1), (look + "_stopped", 41)]
                if pairs - before <= 41:
                    raise CaseError("the read of busy must come after the CTRL write")
            if mode == "last":
                late = before - gap
                ending = pairs - 1
            else:
                late = before
                ending = pairs
            if late > 0:
                if ending - late < 1:
                    raise CaseError("the read of busy must come after carrier 0")
                marks.append((look, ending - late))
            symbol = self.stream_symbol({}, marks, count=ending)
            for i in range(gap if mode == "last" else 0):
                if gap - i == before:
                    self.fire_mark(look)
                self.cycle()
            if mode == "odd":
                data = tuple(int(v) for v in self.rng.integers(-2048, 2048, 4))
                self.cycle((2 * pairs + 1, symbol["number"], 0, data))
            elif mode == "stop":
                self.stream_symbol({}, [], count=10)
            else:
                self.cycle(self.pair_of(symbol, pairs - 1))
            for _ in range(40):
                self.cycle()
            self.fire_mark(done)
            while not model.idle_outputs():
                self.cycle()
            for _ in range(spread - 1 - idle):
                self.cycle()
        self.open_symbol = None

    def step_clear_sweep(self, tokens):
        """For every K, a STATUS clear while a symbol is in progress, and the pair that breaks
        that symbol K cycles after the clear's reg_ack rose. The clear is performed before its
        reg_ack rises, so the break comes after it and STATUS.order must read 1.

        The symbol has P pairs (pairs=P). Each K is tried S times (spread=S), with 0 to S - 1
        idle cycles between the read before and the symbol. The read locks the stream to the
        host's reg_clk, so the clear's request meets every phase of clk that the two periods
        allow.
        """
        settings, _ = options(tokens[2:])
        pairs = int(settings.get("pairs", 20))
        spread = int(settings.get("spread", 1))
        model = self.model
        if int(tokens[0]) < 0:
            raise CaseError("clearsweep breaks the symbol at or after the rise of reg_ack")
        for offset in range(int(tokens[0]), int(tokens[1]) + 1):
            for idle in range(spread):
                for _ in range(idle):
                    self.cycle()
                if pairs + 2 > model.pattern().pairs:
                    raise CaseError("clearsweep needs a symbol longer than %d pairs" % (pairs + 1))
                symbol = self.stream_symbol({}, [], count=pairs)
                if model.current is None:
                    raise CaseError("clearsweep needs a symbol in progress at the clear")
                self.host_segment([["clear"]], acknowledge=True)
                for _ in range(offset):
                    self.cycle()
                self.cycle(self.pair_of(symbol, pairs + 1))
                if not model.status & cm.ORDER:
                    raise CaseError("the pair after the clear does not break the symbol")
                self.host_segment([["read", "STATUS"]])
        self.open_symbol = None

    def step_junk(self, tokens):
        count = int(tokens[0])
        rng = self.rng
        for _ in range(count):
            index = int(rng.integers(1, 16384))
            data = tuple(int(v) for v in rng.integers(-2048, 2048, 4))
            self.cycle((index, int(rng.integers(0, 256)), int(rng.integers(0, 2)), data))

    def step_pairs(self, tokens):
        """One pair a cycle with the listed indices; every index 0 starts a symbol."""
        settings, _ = options(token for token in tokens if "=" in token)
        held = settings.get("number")
        indices = []
        for token in tokens:
            if "=" in token:
                continue
            index, _, repeat = token.partition("*")
            indices += [index] * int(repeat or 1)
        flagged = flag_list(settings, sum(1 for token in indices if int(token, 0) == 0))
        rng = self.rng
        symbol = None
        starts = 0
        for token in indices:
            index = int(token, 0)
            if not 0 <= index < 16384:
                raise CaseError("carrier index %d outside the bus" % index)
            if index == 0:
                number = self.next_symbol_number() if held is None else int(held, 0) % 256
                impulse = None if flagged is None else starts in flagged
                symbol = self.make_symbol(number, impulse)
                starts += 1
            if symbol is not None and index % 2 == 0 and index <= symbol["pattern"].last:
                pair = self.pair_of(symbol, index // 2)
            else:
                data = tuple(int(v) for v in rng.integers(-2048, 2048, 4))
                number = symbol["number"] if symbol is not None else self.number
                pair = (index, number, 0, data)
            self.cycle(pair)
        self.open_symbol = None

    def step_reset(self, tokens):
        kind = KIND_CODES[tokens[0]]
        if not kind & 1:
            raise CaseError("a carrier-stream reset includes rst_n")
        settings, marks = options(tokens[1:])
        probe = "probe" in settings
        probe_flag = int(settings.get("probe") == "flagged")
        model = self.model
        for window in self.windows:
            if not window.held and model.cycle < window.start + TRANSFER_CYCLES * window.transfers:
                raise CaseError("the reset may meet host segment %d while it still runs"
                                % window.event)
        symbol = self.open_symbol
        self.open_symbol = None
        model.reset(hold=9)
        self.car_resets += 1
        for addr, write in self.pending_hold:
            if write:
                model.forget(addr)
        self.pending_hold = []
        for i in range(9):
            flag = None
            if i == 0:
                flag = "r %d" % kind
            elif i == 7:
                flag = "u %d" % kind
            pair = None
            if probe and i >= 7:
                data = tuple(int(v) for v in self.rng.integers(-2048, 2048, 4))
                pair = (0, self.number, probe_flag, data)
            elif symbol is not None and symbol["next"] < symbol["pattern"].pairs:
                pair = self.pair_of(symbol, symbol["next"])
                symbol["next"] += 1
            self.cycle(pair, flag)
            if i == 7:
                for name in marks:
                    self.fire_mark(name)

    # parsing and running
    #
    # A case file holds one command a line; # starts a comment.
    #   seed N, channel KEY=VALUE..., number L, jump D, impulse 0|1|random
    #   symbols COUNT [gap=P gaplen=L long=P between=N|rand measure=1 mark=NAME:SYMBOL:PAIR|end
    #     flag_at=I,J...] (car_impulse high on symbols I, J of the command, counted from 0,
    #     and low on the others)
    #   partial PAIRS [mark=NAME:PAIR flag_at=0], break skip|repeat [more=K], junk COUNT,
    #   resume PAIRS|end (more pairs of the last partial symbol, its next index first),
    #   busysweep odd|stop|last D0 D1 [gap=G spread=S] (see step_busy_sweep),
    #   clearsweep K0 K1 [pairs=P spread=S] (see step_clear_sweep),
    #   pairs INDEX... [number=L flag_at=I,J...] (one pair a cycle, each index 0 a new symbol,
    #     numbered L if given, with the flag at the I-th and J-th of them)
    #   flat RE [IM] (every pilot carries this sign-removed value, with no noise, until the
    #     next channel command)
    #   expect NUMBER CARRIER FIELD=VALUE... (the next output of that carrier and symbol number;
    #     fields sum_re, sum_im, tx1_re, tx1_im, tx2_re, tx2_im, weight)
    #   idle CYCLES, drain, mark NAME, reset clk|both [probe[=flagged]] [mark=NAME] (probe: a
    #     carrier 0 in the last two cycles of the reset, which are ignored, flagged if asked),
    #   step tx=1|2 gain=G delay=D (a still path added to one transmitter's channel)
    #   include FILE (the commands of another case file, named from the repository's root)
    #   ctrl BITS (CTRL bits that every later CTRL write also sets, run 0 and run 1 included)
    #   equal A|B [NAME] (before any command with cycles: the trace must equal that revision's
    #     trace of case NAME, this case by default, which may end before this one; est_ ports
    #     and stimulus exactly, register data with revision C's new bits masked)
    # A pairs INDEX may be written INDEX*COUNT, and flag_at=all flags every carrier 0.
    # Host commands run at a quiet point of the stream unless written @NAME (after mark NAME,
    # done by the next carrier 0), @NAME..LATER (done by mark LATER) or @NAME..quiet:
    #   write REG VALUE, read REG [MASK], rw REG VALUE..., readall, scan read, scan write VALUE,
    #   run 0|1, clear, config KEY=VALUE..., coef sinc|unit|random|zero [rows=A-B],
    #   stage KIND ROW, commit ROW [drain], commits FIRST-LAST COUNT, pause CYCLES,
    #   xfer clk|reg|both K REG write VALUE|read, xsweep KIND K0 K1 REG VALUE REG2 VALUE2,
    #   xslow clk K0 K1 H0 H1 REG read|write [VALUE] OTHER VALUE2,
    #   xafter clk H0 H1 OFFSETS REG VALUE,
    #   drift PS (every later reg_clk period is 20 ns plus PS picoseconds, so that the phase
    #     between the clocks drifts),
    #   hold REG write VALUE|read (a transfer that the next carrier-stream reset meets)
    #   anycycle (in a segment after a mark: its writes may land in any cycle up to the
    #     deadline, so every cycle until four cycles after it must carry a carrier 0)

    def parse(self, path=None, depth=0):
        path = self.path if path is None else path
        where = os.path.relpath(path, ROOT)
        steps = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.split("#", 1)[0].strip()
                if not text:
                    continue
                tokens = text.split()
                if tokens[0] == "include":
                    if depth > 2 or len(tokens) != 2:
                        raise CaseError("%s:%d: include takes one file, nested at most twice"
                                        % (where, number))
                    steps += self.parse(os.path.join(ROOT, tokens[1]), depth + 1)
                    continue
                if tokens[0].startswith("@"):
                    target, _, deadline = tokens[0][1:].partition("..")
                    ops, _ = self.mark_ops.setdefault(target, ([], deadline or "c0"))
                    if deadline:
                        self.mark_ops[target] = (ops, deadline)
                    ops.append(tokens[1:])
                    continue
                steps.append(("%s:%d" % (where, number), tokens))
        return steps

    HOST = {"write", "read", "readall", "scan", "commit", "commits", "coef", "config", "run",
            "clear", "pause", "xfer", "xsweep", "xslow", "xafter", "stage", "hold", "rw",
            "anycycle", "drift"}

    def run(self):
        steps = self.parse()
        # power-up: both resets low, rst_n released in cycle 7
        self.model.hold = 9
        self.host.append("i 4")
        self.host.append("v")
        for i in range(9):
            self.cycle(None, "u 1" if i == 7 else None)
        pending = []
        for where, tokens in steps:
            command = tokens[0]
            try:
                if command in self.HOST:
                    pending.append(tokens)
                    continue
                if pending:
                    self.host_segment(pending)
                    pending = []
                self.carrier_step(command, tokens[1:])
            except (CaseError, cm.ModelError) as error:
                raise CaseError("%s: %s" % (where, error)) from None
        if pending:
            self.host_segment(pending)
        while not self.model.idle_outputs():
            self.cycle()
        for number, carrier, _ in self.expected:
            raise CaseError("%s: no output of carrier %d in symbol %d came to check"
                            % (self.path, carrier, number))
        marker = self.emit_marker()
        self.host.append("s %d" % marker)
        self.host.append("e")
        self.car_line("e")

    def carrier_step(self, command, args):
        if command == "seed":
            self.rng = np.random.default_rng(int(args[0]))
            self.channel = Channel(self.rng, self.channel_settings)
        elif command == "channel":
            self.channel_settings, _ = options(args)
            self.channel = Channel(self.rng, self.channel_settings)
        elif command == "flat":
            level = complex(int(args[0], 0), int(args[1], 0) if len(args) > 1 else 0)
            self.channel = FlatChannel(self.rng, level)
        elif command == "expect":
            self.expect(args)
        elif command == "step":
            settings, _ = options(args)
            self.channel.step(int(settings["tx"]), float(settings["gain"]), float(settings["delay"]))
        elif command == "impulse":
            self.impulse_mode = args[0]
        elif command == "ctrl":
            self.ctrl_bits = int(args[0], 0) & 0xFFFF
        elif command == "equal":
            if self.stats["cycles"] != 9 or self.stats["transfers"]:
                raise CaseError("equal comes before every command with cycles or transfers")
            if args[0] not in self.reference_dirs:
                raise CaseError("no trace folder of revision %s was given" % args[0])
            self.reference = (args[0], args[1] if len(args) > 1 else self.name)
        elif command == "number":
            self.number = int(args[0], 0) % 256
        elif command == "jump":
            self.number = (self.number - 1 + int(args[0])) % 256
        elif command == "symbols":
            self.step_symbols(args)
        elif command == "partial":
            self.step_partial(args)
        elif command == "break":
            self.step_break(args)
        elif command == "pairs":
            self.step_pairs(args)
        elif command == "busysweep":
            self.step_busy_sweep(args)
        elif command == "clearsweep":
            self.step_clear_sweep(args)
        elif command == "resume":
            self.step_resume(args)
        elif command == "junk":
            self.step_junk(args)
        elif command == "idle":
            for _ in range(int(args[0])):
                self.cycle()
        elif command == "drain":
            while not self.model.idle_outputs():
                self.cycle()
        elif command == "mark":
            self.fire_mark(args[0])
        elif command == "reset":
            self.step_reset(args)
        else:
            raise CaseError("unknown command %s" % command)

    def write_files(self, out_dir):
        source = os.path.relpath(self.path, ROOT)
        header = "# generated by model/make_cases.py from %s, do not edit" % source
        if self.revision != "A":
            header = "# generated by model/make_cases.py for revision %s from %s, do not edit" % (
                self.revision, source)
        self.flush_idle()
        reference = []
        if self.reference is not None:
            reference = ["R %s %x %x %s" % self.reference_line()]
        with open(os.path.join(out_dir, self.name + ".car"), "w") as handle:
            handle.write(header + "\n")
            handle.write("\n".join(reference + self.car) + "\n")
        with open(os.path.join(out_dir, self.name + ".reg"), "w") as handle:
            handle.write(header + "\n")
            handle.write("\n".join(reference + self.host) + "\n")
        with open(os.path.join(out_dir, self.name + ".log"), "w") as handle:
            handle.write(header + "\n")
            for cycle, text in self.model.events:
                handle.write("%8d  %s\n" % (cycle, text))


    # equality with another revision's trace

    def reference_line(self):
        revision, name = self.reference
        ctrl_mask = 0
        if revision == "A" or self.ctrl_written & cm.IMPULSE_OFF:
            ctrl_mask = cm.IMPULSE_OFF
        prefix = os.path.join(self.reference_dirs[revision], name)
        return prefix, ctrl_mask, cm.IMPULSE, "whole" if name == self.name else "prefix"

    def check_reference(self):
        """The model's traces against the other revision's, once both are written."""
        if self.reference is None:
            return
        prefix, ctrl_mask, status_mask, mode = self.reference_line()
        whole = mode == "whole"
        try:
            with open(prefix + ".car") as handle:
                theirs_car = handle.read().splitlines()[1:]
            with open(prefix + ".reg") as handle:
                theirs_reg = handle.read().splitlines()[1:]
        except OSError as error:
            raise CaseError("%s: cannot read the reference trace: %s" % (self.name, error)) from None
        mine = trace_cycles(self.car)
        theirs = trace_cycles(theirs_car)
        at = compare_traces(mine, theirs, whole)
        if at is not None:
            def text(cycles):
                if at >= len(cycles):
                    return "the end of the trace"
                resets, inputs, outputs = cycles[at]
                return "%sinputs %s, outputs %s" % ("".join(line + ", " for line in resets),
                                                    inputs, outputs)
            raise CaseError("%s differs from %s.car at trace cycle %d: %s; there %s"
                            % (self.name, prefix, at, text(mine), text(theirs)))
        mine = host_transfers(self.host, ctrl_mask, status_mask)
        theirs = host_transfers(theirs_reg, ctrl_mask, status_mask)
        at = compare_traces(mine, theirs, whole)
        if at is not None:
            got = mine[at] if at < len(mine) else "the end of the trace"
            want = theirs[at] if at < len(theirs) else "the end of the trace"
            raise CaseError("%s differs from %s.reg at transfer %d: %s; there %s"
                            % (self.name, prefix, at, got, want))


def generate(path, out_dir, taps, revision, references, equal):
    case = Case(path, taps, revision)
    case.reference_dirs = references
    if equal is not None:
        if equal not in references:
            raise CaseError("no trace folder of revision %s was given" % equal)
        case.reference = (equal, case.name)
    case.run()
    case.write_files(out_dir)
    case.check_reference()
    stats = case.stats
    return "%-12s %7d cycles, %7d pairs, %7d outputs, %5d transfers" % (
        case.name, stats["cycles"], stats["pairs"], stats["outputs"], stats["transfers"])


def reference_folders(items):
    folders = {}
    for item in items:
        revision, _, folder = item.partition("=")
        if revision not in cm.REVISIONS or not folder:
            raise SystemExit("--reference takes REVISION=FOLDER, not %s" % item)
        folders[revision] = folder
    return folders


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case files (default: every tests/cases/*.case)")
    parser.add_argument("-o", "--out", default=os.path.join(ROOT, "build", "cases"))
    parser.add_argument("-n", "--taps", type=int, default=10, help="interpolator length N")
    parser.add_argument("-r", "--revision", choices=cm.REVISIONS, default="A",
                        help="design revision that the traces expect")
    parser.add_argument("-j", "--jobs", type=int, default=3)
    parser.add_argument("--reference", action="append", default=[], metavar="REVISION=FOLDER",
                        help="folder of another revision's traces, for equal and --equal")
    parser.add_argument("--equal", choices=cm.REVISIONS,
                        help="every case without its own equal must equal this revision's trace")
    args = parser.parse_args()
    references = reference_folders(args.reference)
    cases = args.cases
    if not cases:
        folder = os.path.join(ROOT, "tests", "cases")
        cases = sorted(os.path.join(folder, name) for name in os.listdir(folder)
                       if name.endswith(".case"))
    os.makedirs(args.out, exist_ok=True)
    failed = False
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(generate, path, args.out, args.taps, args.revision, references,
                               args.equal)
                   for path in cases]
        for future in futures:
            try:
                print(future.result())
            except CaseError as error:
                print("error: %s" % error, file=sys.stderr)
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
