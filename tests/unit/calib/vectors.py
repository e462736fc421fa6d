#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))

import pfb_model as model  # noqa: E402

JONES_LATENCY = 7         # clocks from the Y word at the Jones input to jon_valid
INIT_CYCLES = 68          # first ready cycle, counted from the cycle in which rst_n rises
ROW_ACK_LIMIT = 4
COEF_DONE_LIMIT = 8
SUM_READ_LATENCY = 3
ROW_WRITE_LATENCY = 1     # clocks from row_wr_en at the Jones port to the write of the shadow macros
SUM_DONE_LIMIT = 8
ROW_WRITE_DELAY = 4       # clocks from a pair at the correlator input to the write of its row 2k
CORR_DELAY = 8            # clocks from a frame's X word at the Jones input to its first pair, full rate
SOLVE_CYCLES = 300        # length of the emulated solve in the correlator testbench
SOLVE_BUSY = 1814         # busy cycles of a solve, T + 2 to S + 1807 with S = T + 8
LAST_PAIR_DELAY = 6       # full rate: clocks from a frame's first X word to the previous frame's last pair


def write_lines(path, lines):
    with open(path, 'w') as handle:
        for line in lines:
            handle.write(line + '\n')


def read_events(path):
    events = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                events.setdefault(fields[0], []).append(fields[1:])
    return events


def random_sample(rng):
    if rng.random() < 0.3:
        return rng.randint(-32768, 32767)
    if rng.random() < 0.05:
        return rng.choice((-32768, 32767))
    return rng.randint(-2000, 2000)


def random_coefficient(rng):
    pick = rng.random()
    if pick < 0.5:
        return rng.randint(-16384, 16384)
    if pick < 0.8:
        return rng.randint(-32768, 32767)
    return rng.choice((-32768, 32767, -16, 15, 16, -17))


def random_row(rng):
    return ((random_coefficient(rng), random_coefficient(rng)),
            (random_coefficient(rng), random_coefficient(rng)))


# JONES AND OUTPUT: STIMULUS

class JonesStimulus:

    def __init__(self, rng):
        self.rng = rng
        self.stream = []          # (reset, valid, pol, first, chan, data)
        self.out_en = []
        self.commands = []        # (cycle, kind, addr, high, low)
        self.frame_starts = []    # cycle of each frame's first X word
        self.solves = []          # (start, busy cycles) of the stand-in solver
        self.reset = 0

    def idle(self, count):
        for _ in range(count):
            self.stream.append((self.reset, 0, 0, 0, 0, 0))

    def gap(self, rate):
        while rate < 1.0 and self.rng.random() > rate:
            self.idle(self.rng.choice((1, 1, 1, 2, 3, 7)))

    def frame(self, rate, words=128):
        """One frame of FFT-like words. rate is the chance of a word without a gap before it."""
        self.gap(rate)
        for r in range(64):
            chan = model.bitrev6(r)
            for pol in (0, 1):
                if 2 * r + pol == words:
                    return
                if pol or r:
                    self.gap(rate)
                if r == 0 and pol == 0:
                    self.frame_starts.append(len(self.stream))
                word = model.pack_word((random_sample(self.rng), random_sample(self.rng)))
                self.stream.append((self.reset, 1, pol, int(r == 0 and pol == 0), chan, word))

    def command(self, cycle, kind, addr=0, high=0, low=0):
        self.commands.append((cycle, kind, addr, high, low))
        return cycle + 8

    def coef_write(self, cycle, row, column, chan, value):
        addr = (row << 7) | (column << 6) | chan
        return self.command(cycle, 1, addr, 0, model.pack_word(value))

    def coef_read(self, cycle, bank, row, column, chan):
        addr = (bank << 8) | (row << 7) | (column << 6) | chan
        return self.command(cycle, 2, addr)

    def solve(self, last_pair, rng, channels=64):
        """A stand-in solve after the last pair T, with the solver's row reads and shadow writes."""
        self.solves.append((last_pair + 1, SOLVE_BUSY))
        slot_zero = last_pair + 8
        for chan in range(channels):
            self.command(slot_zero + 28 * chan + 20, 3, chan)
            # row_wr_en comes a cycle before the macros write in S + 28k + 43
            self.command(slot_zero + 28 * chan + 42, 4, chan,
                         model.pack_row(random_row(rng)), model.pack_row(random_row(rng)))

    def finish(self, out_en_changes):
        level = 0
        for cycle in range(len(self.stream)):
            level = out_en_changes.get(cycle, level)
            self.out_en.append(level)

    def lines(self):
        stream = ['%x %x %x %x %02x %08x %x' % (s + (e,)) for s, e in zip(self.stream, self.out_en)]
        commands = ['%d %d %03x %016x %016x' % c for c in sorted(self.commands, key=lambda c: c[0])]
        solves = ['%d %d' % s for s in self.solves]
        return stream, commands, solves


def generate_jones(rng, out):
    stim = JonesStimulus(rng)

    # reset, identity load, and a register read in the first ready cycle
    stim.idle(5)
    stim.reset = 1
    release = len(stim.stream)
    stim.idle(80)
    cycle = stim.coef_read(release + INIT_CYCLES, 1, 0, 0, 0)
    cycle = stim.command(cycle, 3, 5)
    for bank in (0, 1):
        for row in (0, 1):
            cycle = stim.coef_read(cycle, bank, row, rng.randint(0, 1), rng.randint(0, 63))

    # identity frames with gaps, also between X and Y
    for _ in range(2):
        stim.frame(0.6)

    # a random shadow bank through the register port while frames pass
    start = len(stim.stream)
    for _ in range(14):
        stim.frame(rng.choice((0.5, 0.8, 1.0)))
    cycle = start
    shadow = [[[None, None], [None, None]] for _ in range(64)]
    for chan in range(64):
        for row in (0, 1):
            for column in (0, 1):
                value = (random_coefficient(rng), random_coefficient(rng))
                shadow[chan][row][column] = value
                cycle = stim.coef_write(cycle, row, column, chan, value)
        if chan % 8 == 0:
            cycle = stim.coef_read(cycle, 0, rng.randint(0, 1), rng.randint(0, 1), chan)
            cycle = stim.coef_read(cycle, 1, rng.randint(0, 1), rng.randint(0, 1), chan)
            cycle = stim.command(cycle, 3, rng.randint(0, 63))
    assert cycle < len(stim.stream) - 400

    # register swap in the middle of a frame, then read both banks back
    swap_frame = next(i for i, s in enumerate(stim.frame_starts) if s > cycle + 20)
    cycle = stim.command(stim.frame_starts[swap_frame] + 40, 5)
    cycle = stim.frame_starts[swap_frame + 1] + 12
    for _ in range(12):
        cycle = stim.coef_read(cycle, rng.randint(0, 1), rng.randint(0, 1), rng.randint(0, 1), rng.randint(0, 63))

    # solver-style row writes and row reads at the full input rate
    start = len(stim.stream)
    for _ in range(9):
        stim.frame(1.0)
    cycle = max(cycle, start)
    for chan in rng.sample(range(64), 64):
        x_row = model.pack_row(random_row(rng))
        y_row = model.pack_row(random_row(rng))
        cycle = stim.command(cycle, 4, chan, x_row, y_row) - 5
        cycle = stim.command(cycle, 3, rng.randint(0, 63)) - 2
    assert cycle < len(stim.stream) - 300

    # solver swap, joined by a register request while it is pending
    swap_frame = next(i for i, s in enumerate(stim.frame_starts) if s > cycle + 20)
    stim.command(stim.frame_starts[swap_frame] + 30, 6)
    stim.command(stim.frame_starts[swap_frame] + 50, 5)
    cycle = stim.frame_starts[swap_frame + 1] + 12

    # full rate with row reads, then gaps with a request in the cycle of a frame start
    start = len(stim.stream)
    for _ in range(3):
        stim.frame(1.0)
    cycle = max(cycle, start)
    while cycle < len(stim.stream) - 10:
        cycle = stim.command(cycle, 3, rng.randint(0, 63)) - rng.randint(0, 3)
    for _ in range(4):
        stim.frame(0.7)
    late = stim.frame_starts[-3]
    stim.command(late, 6)

    # Solves at the full rate, where a period's last pair T comes 6 clocks
    # after the next frame's first X word. Register requests at T and at T + 1
    # are held through the solve and join the solver's request at S + 1808.
    first = len(stim.frame_starts)
    for _ in range(72):
        stim.frame(1.0)
    starts = stim.frame_starts[first:]
    last_pair = starts[1] + LAST_PAIR_DELAY
    stim.command(last_pair, 5)
    stim.solve(last_pair, rng)
    cycle = starts[16] + 12
    for chan in rng.sample(range(64), 4):
        cycle = stim.command(cycle, 3, chan)
        cycle = stim.coef_read(cycle, 0, rng.randint(0, 1), rng.randint(0, 1), chan)

    last_pair = starts[18] + LAST_PAIR_DELAY
    stim.command(last_pair + 1, 5)
    stim.solve(last_pair, rng)

    # A frame boundary in the cycle of the solver's request: the solver's swap
    # alone waits for the next frame, and one joined by a held register
    # request takes effect there. The last shadow write, in the cycle before
    # that boundary, is left out because the check does not follow bank roles
    # within three cycles of a swap.
    last_pair = starts[50] - SOLVE_BUSY - 2
    stim.solve(last_pair, rng)
    last_pair = starts[68] - SOLVE_BUSY - 2
    stim.command(last_pair, 5)
    stim.solve(last_pair, rng, channels=63)
    cycle = starts[69] + 12
    for chan in rng.sample(range(64), 4):
        cycle = stim.command(cycle, 3, chan)

    # reset in the middle of a frame at the full rate, where the stream stops
    # as the FFT is reset too, then identity again
    stim.frame(1.0, words=41)
    stim.reset = 0
    stim.idle(4)
    stim.reset = 1
    release = len(stim.stream)
    stim.idle(70)
    cycle = stim.coef_read(release + INIT_CYCLES, 0, 1, 1, 63)
    cycle = stim.coef_read(cycle, 1, 0, 0, 0)
    stim.frame(0.8)
    stim.frame(1.0)
    stim.idle(30)

    # OUT_EN off for a few stretches, switched also in the middle of frames
    out_en_changes = {0: 1}
    for _ in range(4):
        off = rng.randint(200, len(stim.stream) - 600)
        out_en_changes[off] = 0
        out_en_changes[off + rng.randint(100, 500)] = 1
    stim.finish(out_en_changes)

    os.makedirs(out, exist_ok=True)
    stream, commands, solves = stim.lines()
    write_lines(os.path.join(out, 'stream.txt'), stream)
    write_lines(os.path.join(out, 'commands.txt'), commands)
    write_lines(os.path.join(out, 'solves.txt'), solves)


# JONES AND OUTPUT: CHECK

def identity_banks():
    rows = (model.pack_row(model.IDENTITY_X), model.pack_row(model.IDENTITY_Y))
    return [[list(rows) for _ in range(64)] for _ in range(2)]


def check_jones(out):
    stream = []
    with open(os.path.join(out, 'stream.txt')) as handle:
        for line in handle:
            stream.append([int(field, 16) for field in line.split()])
    events = read_events(os.path.join(out, 'events.log'))
    errors = []

    def fail(text):
        if len(errors) < 30:
            errors.append(text)

    # resets and init_done
    releases = []
    asserts = []
    for cycle in range(1, len(stream)):
        if stream[cycle][0] and not stream[cycle - 1][0]:
            releases.append(cycle)
        if not stream[cycle][0] and stream[cycle - 1][0]:
            asserts.append(cycle)
    expected_init = sorted([(c + INIT_CYCLES, 1) for c in releases] + [(c, 0) for c in asserts])
    actual_init = [(int(c), int(v)) for c, v in events.get('I', [])]
    if actual_init != expected_init:
        fail('init_done changes %s, expected %s' % (actual_init, expected_init))

    # stand-in solves: busy and the solver's own request
    solves = []
    with open(os.path.join(out, 'solves.txt')) as handle:
        for line in handle:
            start, length = (int(v) for v in line.split())
            solves.append((start, length))
    busy = [0] * len(stream)
    expected_busy = []
    for start, length in solves:
        for cycle in range(start + 1, min(start + length + 1, len(stream))):
            busy[cycle] = 1
        expected_busy += [(start + 1, 1), (start + length + 1, 0)]
    actual_busy = [(int(c), int(v)) for c, v in events.get('B', [])]
    if actual_busy != expected_busy:
        fail('busy changes %s, expected %s' % (actual_busy[:6], expected_busy[:6]))

    # swap requests, pending flag and bank select, cycle by cycle. A pending
    # swap waits at a frame boundary while the solver is busy.
    requests = {}
    for cycle, source in events.get('W', []):
        requests.setdefault(int(cycle), []).append(int(source))
    for start, length in solves:
        if 0 not in requests.get(start + length + 1, []):
            fail('no solver request at the end of the solve started at %d' % start)
    pending = False
    by_csr = False
    csr_cycles = []
    waited = False
    active = 0
    active_at = []
    expected_swaps = []
    held_swaps = []      # (swap cycle, register request cycles) of swaps that waited for a solve
    for cycle, (reset, valid, pol, first, chan, data, out_en) in enumerate(stream):
        if not reset or (cycle and not stream[cycle - 1][0]):
            pending = by_csr = waited = False
            csr_cycles = []
            active = 0
        now = requests.get(cycle, [])
        if valid and first and pending and busy[cycle]:
            waited = True
        if valid and first and pending and not busy[cycle]:
            expected_swaps.append((cycle + 1, int(by_csr or 1 in now), 1 - active))
            if waited:
                held_swaps.append((cycle, csr_cycles + ([cycle] if 1 in now else [])))
            active = 1 - active
            pending = by_csr = waited = False
            csr_cycles = []
        else:
            pending = pending or bool(now)
            by_csr = by_csr or 1 in now
            if 1 in now:
                csr_cycles.append(cycle)
        active_at.append(active)
    actual_swaps = [tuple(int(v) for v in s) for s in events.get('S', [])]
    if actual_swaps != expected_swaps:
        fail('swaps %s, expected %s' % (actual_swaps[:6], expected_swaps[:6]))
    for done, _, _ in actual_swaps:
        if 0 < done < len(stream) and busy[done - 1]:
            fail('bank swapped at the frame boundary in cycle %d while the solver was busy' % (done - 1))
    swap_cycles = [s[0] - 1 for s in expected_swaps]

    # The stimulus must hold register requests made at T and at T + 1, where
    # T = start - 1 is the period's last pair.
    held_offsets = set()
    for _, csr in held_swaps:
        for request in csr:
            for start, _ in solves:
                if start - 1 <= request <= start:
                    held_offsets.add(request - start + 1)
    if solves and held_offsets != {0, 1}:
        fail('register requests held through a solve from T + %s, expected T + 0 and T + 1'
             % sorted(held_offsets))

    # bank contents from writes, in cycle order
    changes = []
    for issue, done, we, addr, wdata, rdata in events.get('C', []):
        changes.append((int(done), 'C', int(issue), int(we), int(addr, 16), int(wdata, 16), int(rdata, 16)))
    for cycle, chan, x_row, y_row in events.get('V', []):
        changes.append((int(cycle) + ROW_WRITE_LATENCY, 'V', int(chan), int(x_row, 16), int(y_row, 16)))
    for issue, ack, chan, x_row, y_row in events.get('R', []):
        changes.append((int(ack), 'R', int(issue), int(chan), int(x_row, 16), int(y_row, 16)))
    changes.sort(key=lambda c: c[0])

    banks = identity_banks()
    snapshots = {}       # cycle of a frame start -> (x rows, y rows) of the bank in use
    frame_starts = [c for c, s in enumerate(stream) if s[1] and s[3]]
    change_index = 0
    row_acks = []
    coef_reads = 0
    coef_writes = 0
    for cycle in range(len(stream)):
        if cycle in releases:
            banks = identity_banks()
        while change_index < len(changes) and changes[change_index][0] <= cycle:
            change = changes[change_index]
            change_index += 1
            if change[1] == 'C':
                done, _, issue, we, addr, wdata, rdata = change
                if done - issue > COEF_DONE_LIMIT:
                    fail('coefficient access at %d took %d cycles' % (issue, done - issue))
                if any(issue - 3 <= s <= done + 3 for s in swap_cycles):
                    fail('coefficient access at %d too close to a swap for this check' % issue)
                role = (addr >> 8) & 1
                row = (addr >> 7) & 1
                column = (addr >> 6) & 1
                chan = addr & 63
                bank = active_at[issue] if role else 1 - active_at[issue]
                shift = 0 if column else 32
                if we:
                    coef_writes += 1
                    bank = 1 - active_at[issue]
                    word = banks[bank][chan][row]
                    word = (word & ~(0xFFFFFFFF << shift)) | (wdata << shift)
                    banks[bank][chan][row] = word
                else:
                    coef_reads += 1
                    expected = (banks[bank][chan][row] >> shift) & 0xFFFFFFFF
                    if rdata != expected:
                        fail('coefficient read %03x at %d: %08x, expected %08x' % (addr, issue, rdata, expected))
            elif change[1] == 'V':
                done, _, chan, x_row, y_row = change
                if any(done - 3 <= s <= done + 3 for s in swap_cycles):
                    fail('row write at %d too close to a swap for this check' % done)
                banks[1 - active_at[done]][chan] = [x_row, y_row]
            else:
                ack, _, issue, chan, x_row, y_row = change
                row_acks.append(ack - issue)
                if ack - issue > ROW_ACK_LIMIT:
                    fail('row read at %d acknowledged after %d cycles' % (issue, ack - issue))
                expected = banks[active_at[issue]][chan]
                if [x_row, y_row] != expected:
                    fail('row read of channel %d at %d: %016x %016x, expected %016x %016x'
                         % (chan, issue, x_row, y_row, expected[0], expected[1]))
        if cycle in frame_starts:
            snapshots[cycle] = [list(r) for r in banks[active_at[cycle]]]
    if events.get('X'):
        fail('accesses without completion at %s' % events['X'][:4])

    # expected Jones pairs
    expected_pairs = []
    rows = None
    held = None
    for cycle, (reset, valid, pol, first, chan, data, out_en) in enumerate(stream):
        if not reset:
            held = None
            continue
        if not valid:
            continue
        if first:
            rows = snapshots[cycle]
        if pol == 0:
            held = (chan, first, model.unpack_word(data))
            continue
        if held is None or held[0] != chan:
            fail('stimulus pairs a Y word of channel %d at %d with no X word' % (chan, cycle))
            continue
        x_row = model.unpack_row(rows[chan][0])
        y_row = model.unpack_row(rows[chan][1])
        xo, yo = model.jones(held[2], model.unpack_word(data), x_row, y_row)
        expected_pairs.append((cycle + JONES_LATENCY, chan, held[1], model.pack_word(xo), model.pack_word(yo)))
        held = None
    # a pair still in the pipeline when the reset is asserted is lost
    expected_pairs = [p for p in expected_pairs
                      if not any(p[0] - JONES_LATENCY < a <= p[0] for a in asserts)]
    actual_pairs = [(int(c), int(k), int(f), int(x, 16), int(y, 16)) for c, k, f, x, y in events.get('J', [])]
    if actual_pairs != expected_pairs:
        for index, (actual, expected) in enumerate(zip(actual_pairs, expected_pairs)):
            if actual != expected:
                fail('pair %d: %s, expected %s' % (index, actual, expected))
                break
        fail('%d pairs, expected %d' % (len(actual_pairs), len(expected_pairs)))

    # output words, OUT_EN taken at each frame's first pair
    expected_out = []
    deliver = False
    previous = 0
    for cycle, chan, first, x_word, y_word in expected_pairs:
        if any(previous < a <= cycle for a in asserts):
            deliver = False
        previous = cycle
        if first:
            deliver = bool(stream[cycle][6])
        if deliver:
            for offset, word, frame in ((1, x_word, first), (2, y_word, 0)):
                if not any(cycle < a <= cycle + offset for a in asserts):
                    expected_out.append((cycle + offset, word, chan, frame))
    actual_out = [(int(c), int(d, 16), int(k), int(f)) for c, d, k, f in events.get('O', [])]
    if actual_out != expected_out:
        for index, (actual, expected) in enumerate(zip(actual_out, expected_out)):
            if actual != expected:
                fail('output word %d: %s, expected %s' % (index, actual, expected))
                break
        fail('%d output words, expected %d' % (len(actual_out), len(expected_out)))
    if events.get('Z'):
        fail('output not zero while out_valid is low at %s' % events['Z'][:4])

    saturated = sum(1 for p in expected_pairs for w in p[3:] for v in model.unpack_word(w) if v in (-32768, 32767))
    figures = ('%d pairs, %d output words, %d swaps, %d row reads (slowest %d cycles), '
               '%d coefficient writes, %d coefficient reads, %d saturated components, '
               '%d solves, %d swaps held through a solve (%d joined by a register request)'
               % (len(expected_pairs), len(expected_out), len(expected_swaps), len(row_acks),
                  max(row_acks) if row_acks else -1, coef_writes, coef_reads, saturated,
                  len(solves), len(held_swaps), sum(1 for _, csr in held_swaps if csr)))
    return errors, figures


# CORRELATOR: STIMULUS

class CorrStimulus:

    FIELDS = ('reset', 'corr_en', 'hold', 'solver_en', 'restart', 'csr_swap', 'dump')

    def __init__(self, rng):
        self.rng = rng
        self.lines = []           # [level dict, valid, first, chan, x, y]
        self.level = {'reset': 0, 'corr_en': 0, 'hold': 0, 'solver_en': 0,
                      'blank': 16, 'accum': 64, 'shift': 6}
        self.frames = []          # (first cycle, last cycle or None when cut short)

    def set(self, **values):
        self.level.update(values)

    def pulse(self, cycle, name):
        self.lines[cycle][0] = dict(self.lines[cycle][0], **{name: 1})

    def idle(self, count):
        for _ in range(count):
            self.lines.append([dict(self.level), 0, 0, 0, 0, 0])

    def value(self):
        scale = 5 << self.level['shift']
        if self.rng.random() < 0.1:
            return self.rng.randint(-32768, 32767)
        return model.clamp(int(self.rng.gauss(0, scale)), -32768, 32767)

    def frame(self, rate, pairs=64, actions=None):
        """A frame of pairs at least two clocks apart. actions maps a pair index to a callable."""
        start = None
        for r in range(pairs):
            if actions and r in actions:
                actions[r]()
            gap = 1
            while self.rng.random() > rate:
                gap += self.rng.choice((1, 1, 2, 5))
            self.idle(gap)
            if r == 0:
                start = len(self.lines)
            x = model.pack_word((self.value(), self.value()))
            y = model.pack_word((self.value(), self.value()))
            self.lines.append([dict(self.level), 1, int(r == 0), model.bitrev6(r), x, y])
        self.frames.append((start, len(self.lines) - 1 if pairs == 64 else None))
        return start

    def text(self):
        out = []
        for level, valid, first, chan, x, y in self.lines:
            control = chan | valid << 6 | first << 7
            for bit, name in enumerate(self.FIELDS):
                control |= level.get(name, 0) << (8 + bit)
            config = level['blank'] | level['accum'] << 8 | level['shift'] << 24
            out.append('%08x %08x %08x %08x' % (control, x, y, config))
        return out


def generate_corr(rng, out):
    stim = CorrStimulus(rng)
    stim.idle(5)
    stim.set(reset=1, corr_en=1, solver_en=1, blank=3, accum=2, shift=4)
    stim.idle(30)

    def frames(count, rate=None):
        for _ in range(count):
            stim.frame(rate if rate is not None else rng.choice((0.6, 1.0, 1.0)))

    # plain periods, then new parameters written in the middle of a period
    frames(23)
    stim.frame(0.8, actions={20: lambda: stim.set(blank=4, accum=3, shift=rng.randint(0, 8))})
    frames(16)

    # HOLD in the middle of a period, a dump once held, HOLD cleared later
    stim.frame(1.0, actions={10: lambda: stim.set(hold=1)})
    stim.pulse(len(stim.lines) - 1, 'dump')
    frames(24)
    stim.frame(1.0, actions={30: lambda: stim.set(hold=0)})
    frames(12)

    # CORR_EN cleared in an accumulated frame, a dump right after the drain, enabled again
    stim.frame(1.0, actions={62: lambda: stim.set(corr_en=0)})
    stim.pulse(len(stim.lines) - 1, 'dump')
    frames(14)
    stim.frame(1.0, actions={3: lambda: stim.set(corr_en=1)})
    frames(6)

    # restart in the middle of a frame, which is cut short
    stim.frame(1.0, pairs=37)
    stim.idle(3)
    stim.pulse(len(stim.lines) - 1, 'restart')
    stim.idle(60)

    # The period after the restart has four blanked and three accumulated
    # frames a half. A register swap that takes effect at the boundary of the
    # last blanked frame keeps the period, which closes eleven frames later.
    frames(2)
    stim.frame(1.0, actions={20: lambda: stim.pulse(len(stim.lines) - 1, 'csr_swap')})
    frames(11)

    # In the next period, one that takes effect at the second accumulated
    # frame drops it, and a new period starts at that boundary.
    frames(4)
    stim.frame(1.0, actions={40: lambda: stim.pulse(len(stim.lines) - 1, 'csr_swap')})
    frames(16)

    # a period without a solve, held, then a period with a swap request joining the solver's
    stim.set(solver_en=0, accum=1, blank=3)
    frames(3)
    stim.frame(1.0, actions={5: lambda: stim.set(hold=1)})
    stim.pulse(len(stim.lines) - 1, 'dump')
    frames(24)
    stim.set(hold=0, solver_en=1)
    frames(14)

    # reset in the second accumulated frame after a restart, then periods again
    stim.set(accum=4)
    stim.frame(1.0, pairs=20)
    stim.idle(2)
    stim.pulse(len(stim.lines) - 1, 'restart')
    stim.idle(30)
    frames(4, 1.0)
    stim.frame(1.0, pairs=30)
    stim.set(reset=0)
    stim.idle(4)
    stim.set(reset=1)
    stim.idle(40)
    frames(16)
    stim.idle(20)

    # A register swap that takes effect at the frame right after a period's
    # last accumulated frame drops the period at its close, without
    # period_done, and the next period starts at the frame of the swap. The
    # periods after the restart have three blanked and two accumulated frames
    # a half, so each is ten frames long.
    def swap_at(pair):
        return {pair: lambda: stim.pulse(len(stim.lines) - 1, 'csr_swap')}

    stim.set(blank=3, accum=2)
    stim.idle(2)
    stim.pulse(len(stim.lines) - 1, 'restart')
    stim.idle(40)

    # at the full rate, where swap_done comes five cycles before the last pair
    frames(9, 1.0)
    stim.frame(1.0, actions=swap_at(20))

    # with swap_done in the cycle of the last pair
    frames(9, 1.0)
    stim.frame(1.0, actions=swap_at(20))
    stim.idle(CORR_DELAY - 3)

    # A request in the cycle after the last pair takes effect a frame later,
    # in the blanking of the next period, and keeps both periods.
    frames(9, 1.0)
    stim.frame(1.0)
    stim.idle(1)
    stim.pulse(len(stim.lines) - 1, 'csr_swap')

    # With a pause after the last frame the swap is still pending at the last
    # pair. HOLD is set, but the dropped period has no solve to wait for, so a
    # new period starts and HOLD stops the sequencer after that one.
    frames(9, 1.0)
    stim.set(hold=1)
    stim.frame(1.0, actions=swap_at(60))
    stim.idle(30)
    frames(14, 1.0)
    stim.set(hold=0)
    frames(4)
    stim.idle(20)

    os.makedirs(out, exist_ok=True)
    write_lines(os.path.join(out, 'stream.txt'), stim.text())


# CORRELATOR: CHECK

def check_corr(out):
    lines = []
    with open(os.path.join(out, 'stream.txt')) as handle:
        for line in handle:
            control, x, y, config = (int(v, 16) for v in line.split())
            lines.append({
                'chan': control & 63, 'valid': control >> 6 & 1, 'first': control >> 7 & 1,
                'reset': control >> 8 & 1, 'corr_en': control >> 9 & 1, 'hold': control >> 10 & 1,
                'solver_en': control >> 11 & 1, 'restart': control >> 12 & 1, 'dump': control >> 14 & 1,
                'x': model.unpack_word(x), 'y': model.unpack_word(y),
                'blank': config & 255, 'accum': config >> 8 & 0xFFFF, 'shift': config >> 24 & 15})
    events = read_events(os.path.join(out, 'events.log'))
    errors = []

    def fail(text):
        if len(errors) < 30:
            errors.append(text)

    count = len(lines)

    # The unit is in reset from the cycle in which the port falls until two
    # cycles after it rises.
    resets = []
    low = 0
    for c in range(1, count):
        if lines[c]['reset'] and not lines[c - 1]['reset']:
            resets.append((low, c + 2))
        if not lines[c]['reset'] and lines[c - 1]['reset']:
            low = c
    in_reset = [False] * count
    for start, end in resets:
        for c in range(start, min(end, count)):
            in_reset[c] = True
    busy = [0] * count
    pending = [0] * count
    changes = sorted((int(c), int(b), int(p)) for c, b, p in events.get('B', []))
    level = (0, 0)
    index = 0
    for c in range(count):
        while index < len(changes) and changes[index][0] == c:
            level = changes[index][1:]
            index += 1
        busy[c], pending[c] = level
    swaps = {int(c): int(f) for c, f in events.get('W', [])}

    # FRAMES
    # A frame is classified at its first pair and counted at its last pair.
    frames = []
    for c, l in enumerate(lines):
        if l['valid'] and l['first']:
            frames.append({'start': c, 'end': None, 'pairs': []})
        if l['valid'] and frames:
            frames[-1]['pairs'].append(c)
            if l['chan'] == 63:
                frames[-1]['end'] = c
    restarts = [c for c, l in enumerate(lines) if l['restart']]
    asserts = [start for start, _ in resets if start > 0]

    def lost_at(first, last):
        """The first reset assertion within first..last, or None."""
        return next((a for a in asserts if first <= a <= last), None)

    state = {}             # cycle -> sequencer state from that cycle on
    diode = {}             # cycle -> diode_on from that cycle on
    expected_done = []
    period = None          # running period
    hold_span = None       # (first cycle of the wait, first cycle idle again)
    seen_swap = False
    accumulated = []       # (pair cycle, operation, shift)
    last_boundary = -1
    period_count = 0
    dropped_at_close = 0

    def hold_wait(start):
        """States after a period closes with HOLD set: waits, is held, then idle again."""
        current = 'wait'
        idle_seen = False
        state[start] = 'wait'
        for c in range(start, count):
            idle_now = not busy[c] and not pending[c]
            if current == 'wait':
                if not lines[c]['hold']:
                    state[c + 1] = 'idle'
                    return c + 1
                if idle_seen and idle_now:
                    state[c + 1] = 'held'
                    current = 'held'
                idle_seen = idle_now and current == 'wait'
            elif not lines[c]['hold']:
                state[c + 1] = 'idle'
                return c + 1
        return count

    for number, frame in enumerate(frames):
        f = frame['start']
        reset_at = lost_at(last_boundary + 1, f)
        if reset_at is not None:
            state[reset_at] = 'idle'
            diode[reset_at] = 0
            period = None
            hold_span = None
            seen_swap = False
            period_count = 0
            for c in [c for c in state if c > reset_at]:
                del state[c]
        between = sorted([(r, 'restart') for r in restarts if last_boundary < r <= f]
                         + [(c, 'swap') for c, by_csr in swaps.items() if last_boundary < c < f and by_csr])
        for c, kind in between:
            if kind == 'restart':
                if period is not None:
                    state[c + 1] = 'idle'
                period = None
                seen_swap = False
            else:
                seen_swap = True
        last_boundary = f
        cfg = lines[f]
        if f in restarts:
            continue

        in_hold = hold_span is not None and hold_span[0] <= f < hold_span[1]
        if period is not None and (not cfg['corr_en'] or (seen_swap and period['accumulated'])):
            state[f + 1] = 'idle'
            period = None
        seen_swap = False
        if period is None and cfg['corr_en'] and not in_hold:
            period = {'blank': cfg['blank'], 'accum': cfg['accum'], 'shift': cfg['shift'],
                      'position': 0, 'accumulated': 0}
            state[f + 1] = 'run'
        if period is None:
            if not in_hold:
                diode[f + 1] = 0
            continue
        half = period['blank'] + period['accum']
        position = period['position']
        on = position < half
        accum = position % half >= period['blank']
        diode[f + 1] = int(on)
        last = frame['end'] if frame['end'] is not None else count
        cut = next((r for r in restarts + asserts if f < r <= last), None)
        if accum:
            operation = 'write' if period['accumulated'] == 0 else 'add' if on else 'sub'
            for pair in frame['pairs']:
                if cut is None or pair < cut:
                    accumulated.append((pair, operation, period['shift'], lost_at(pair + 1, pair + ROW_WRITE_DELAY + 1)))
        if frame['end'] is None or cut is not None:
            continue
        period['position'] += 1
        if accum:
            period['accumulated'] += 1
        if position == 2 * half - 1:
            end = frame['end']
            following = frames[number + 1]['start'] if number + 1 < len(frames) else count
            if any(by_csr and f < c < following for c, by_csr in swaps.items()):
                # The swap takes effect at the next frame, so the period is
                # dropped at its close, whether or not HOLD is set.
                dropped_at_close += 1
                state[end + 1] = 'idle'
                period = None
                continue
            period_count += 1
            expected_done.append((end + 1, period_count))
            if lines[end]['hold']:
                hold_span = (end + 1, hold_wait(end + 1))
            else:
                state[end + 1] = 'idle'
            period = None
    return finish_corr(lines, events, errors, fail, busy, pending, state, diode, expected_done,
                       accumulated, period_count, in_reset, dropped_at_close)


def finish_corr(lines, events, errors, fail, busy, pending, state, diode, expected_done,
                accumulated, period_count, in_reset, dropped_at_close):
    count = len(lines)

    # diode_on, period_done and the final count
    expected_diode = []
    level = 0
    for c in sorted(diode):
        if diode[c] != level:
            expected_diode.append((c, diode[c]))
            level = diode[c]
    actual_diode = [(int(c), int(v)) for c, v in events.get('D', [])]
    if actual_diode != expected_diode:
        for index, (actual, expected) in enumerate(zip(actual_diode, expected_diode)):
            if actual != expected:
                fail('diode change %d: %s, expected %s' % (index, actual, expected))
                break
        fail('%d diode changes, expected %d' % (len(actual_diode), len(expected_diode)))
    actual_done = [(int(c), int(n)) for c, n in events.get('P', [])]
    if actual_done != expected_done:
        fail('period_done %s, expected %s' % (actual_done[:8], expected_done[:8]))
    final = [int(n[0]) for n in events.get('K', [])]
    if final != [period_count]:
        fail('period_count %s, expected %d' % (final, period_count))

    # seq_held and seq_stopped, cycle by cycle
    rmw = [0] * (count + 8)
    for pair, _, _, lost in accumulated:
        for c in range(pair + 1, pair + ROW_WRITE_DELAY + 2 if lost is None else lost):
            rmw[c] = 1
    expected_status = []
    current = 'idle'
    last = (0, 0)
    for c in range(count):
        current = state.get(c, current)
        if in_reset[c]:
            current = 'idle'
        held = int(current == 'held')
        stopped = int((held or (current == 'idle' and not lines[c]['corr_en'])) and not rmw[c])
        if (held, stopped) != last:
            expected_status.append((c, held, stopped))
            last = (held, stopped)
    actual_status = [tuple(int(v) for v in h) for h in events.get('H', [])]
    if actual_status != expected_status:
        for index, (actual, expected) in enumerate(zip(actual_status, expected_status)):
            if actual != expected:
                fail('held and stopped change %d: %s, expected %s' % (index, actual, expected))
                break
        fail('%d held and stopped changes, expected %d' % (len(actual_status), len(expected_status)))

    # sums, row 2k written ROW_WRITE_DELAY cycles after its pair and row 2k+1 a
    # cycle later, unless a reset comes first
    writes = []
    for pair, operation, shift, lost in accumulated:
        line = lines[pair]
        xq = tuple(model.requant(v, shift) for v in line['x'])
        yq = tuple(model.requant(v, shift) for v in line['y'])
        product = model.products(xq, yq)
        # A read of channel k takes row 2k in its first cycle and row 2k+1 in
        # the next, so each write is seen by reads from the cycle given here.
        seen = pair + ROW_WRITE_DELAY + 1
        for offset, indices in ((ROW_WRITE_DELAY, (0, 2)), (ROW_WRITE_DELAY + 1, (1, 3))):
            if lost is None or pair + offset < lost:
                writes.append((seen, line['chan'], operation, indices, product))
    writes.sort(key=lambda w: w[0])
    reads = []
    for c, chan in events.get('E', []):
        reads.append((int(c), 'solver', int(chan)))
    for issue, done, addr, value in events.get('G', []):
        reads.append((int(issue), 'register', (int(done), int(addr, 16), int(value, 16))))
    reads.sort(key=lambda r: r[0])
    memory = [[None] * 4 for _ in range(64)]
    write_index = 0
    solver_results = [(int(c), tuple(int(v, 16) for v in values)) for c, *values in events.get('S', [])]
    solver_index = 0
    register_reads = 0
    slowest = 0
    for cycle, kind, detail in reads:
        while write_index < len(writes) and writes[write_index][0] <= cycle:
            _, chan, operation, indices, product = writes[write_index]
            write_index += 1
            for index in indices:
                if operation == 'write':
                    memory[chan][index] = product[index]
                elif memory[chan][index] is None:
                    fail('channel %d adds to a sum that was never written' % chan)
                else:
                    sign = 1 if operation == 'add' else -1
                    memory[chan][index] = model.signed32(memory[chan][index] + sign * product[index])
        if kind == 'solver':
            if solver_index >= len(solver_results):
                fail('no sums for the solver read at %d' % cycle)
                continue
            valid, values = solver_results[solver_index]
            solver_index += 1
            if valid != cycle + SUM_READ_LATENCY:
                fail('solver read at %d answered at %d' % (cycle, valid))
            expected = tuple(v & 0xFFFFFFFF for v in memory[detail])
            if values != expected:
                fail('solver read of channel %d at %d: %s, expected %s' % (detail, cycle, values, expected))
        else:
            done, addr, value = detail
            register_reads += 1
            slowest = max(slowest, done - cycle)
            if done - cycle > SUM_DONE_LIMIT:
                fail('register sum read at %d took %d cycles' % (cycle, done - cycle))
            stored = memory[addr & 63][addr >> 6]
            if stored is not None and value != stored & 0xFFFFFFFF:
                fail('register read %02x at %d: %08x, expected %08x' % (addr, cycle, value, stored & 0xFFFFFFFF))
    if solver_index != len(solver_results):
        fail('%d solver results without a read' % (len(solver_results) - solver_index))
    if events.get('X'):
        fail('register sum reads without completion at %s' % events['X'][:4])
    dumps = sum(line['dump'] for line in lines)
    if register_reads != 256 * dumps:
        fail('%d register reads, expected %d' % (register_reads, 256 * dumps))

    figures = ('%d periods, %d dropped at the close, %d accumulated pairs, %d diode changes, '
               '%d solver reads, %d register reads (slowest %d cycles), %d held and stopped changes'
               % (len(expected_done), dropped_at_close, len(accumulated), len(expected_diode),
                  len(solver_results), register_reads, slowest, len(expected_status)))
    return errors, figures


# MAIN

def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='action', required=True)
    gen = sub.add_parser('generate')
    gen.add_argument('--unit', choices=('jones', 'corr'), required=True)
    gen.add_argument('--seed', type=int, default=1)
    gen.add_argument('--out', required=True)
    chk = sub.add_parser('check')
    chk.add_argument('--unit', choices=('jones', 'corr'), required=True)
    chk.add_argument('--out', required=True)
    args = parser.parse_args()

    if args.action == 'generate':
        rng = random.Random(args.seed)
        if args.unit == 'jones':
            generate_jones(rng, args.out)
        else:
            generate_corr(rng, args.out)
        return 0

    if not os.path.exists(os.path.join(args.out, 'events.log')):
        print('FAIL %s: no simulation log' % args.unit)
        return 1
    errors, figures = (check_jones if args.unit == 'jones' else check_corr)(args.out)
    for error in errors:
        print('  ' + error)
    print('%s %s: %s' % ('FAIL' if errors else 'PASS', args.unit, figures))
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
