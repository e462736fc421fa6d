#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))

import pfb_model as model  # noqa: E402

FIR_LATENCY = 4           # clocks from smp_valid to fir_valid
INPUT_LATENCY = 2         # clocks from the sampling edge to smp_valid
FFT_LATENCY = 138         # samples from input sample r of a frame to its output word r
READY_LINE = 68           # first stimulus line with ready high


# STIMULUS PIECES

def random_frame(rng, kind):
    frame = []
    for p in range(model.FRAME):
        n = p >> 1
        if kind == 'random':
            frame.append((rng.randint(-128, 127), rng.randint(-128, 127)))
        elif kind == 'extreme':
            frame.append((rng.choice((-128, 127)), rng.choice((-128, 127))))
        elif kind == 'tone':
            bin_index = 5 if p & 1 else 17
            angle = 2 * math.pi * bin_index * n / 64
            frame.append((round(127 * math.cos(angle)), round(-127 * math.sin(angle))))
        else:
            frame.append((-128, -128))
    return frame


def pack(i, q):
    return ((i & 0xFF) << 8) | (q & 0xFF)


class Stream:
    """Cycle lines of the input ports, with a gap generator."""

    def __init__(self, rng, valid_rate):
        self.rng = rng
        self.valid_rate = valid_rate
        self.lines = []

    def idle(self, count=1):
        for _ in range(count):
            self.lines.append((0, self.rng.randint(0, 1), self.rng.randint(0, 0xFFFF)))

    def sample(self, data, frame):
        while self.rng.random() > self.valid_rate:
            self.idle()
        self.lines.append((1, frame, data))


# CHAIN SCENARIO

def chain_scenario(seed, valid_rate):
    """A sequence of frames with a misplaced strobe at positions 2 and 77 and a missing strobe."""
    rng = random.Random(seed)
    stream = Stream(rng, valid_rate)
    kinds = ['random', 'extreme', 'tone', 'random', 'low', 'random', 'random']

    # samples and strobes while the domain is not ready
    while len(stream.lines) < READY_LINE + 2:
        stream.lines.append((1, rng.randint(0, 1), rng.randint(0, 0xFFFF)))

    # samples before the first strobe
    for _ in range(9):
        stream.sample(rng.randint(0, 0xFFFF), 0)

    def frames(count, cut=None):
        for f in range(count):
            frame = random_frame(rng, kinds[rng.randrange(len(kinds))])
            length = model.FRAME if (cut is None or f < count - 1) else cut
            for p in range(length):
                stream.sample(pack(*frame[p]), 1 if p == 0 else 0)

    frames(7, cut=2)        # the sample at position 2 carries the next strobe
    frames(6, cut=77)
    frames(5)
    for _ in range(40):     # missing strobe: dropped up to the next strobe
        stream.sample(rng.randint(0, 0xFFFF), 0)
    frames(8)
    stream.idle(8)
    return stream.lines


def expected_chain(lines, taps):
    """Expected smp, frame_error, fir and fft streams of the stimulus lines."""
    smp = []
    errors = []
    aligned = False
    next_pos = 0
    for c, (valid, frame, data) in enumerate(lines):
        ready = c + 1 >= READY_LINE
        if not (valid and ready):
            continue
        at_start = next_pos == 0
        cycle = c + INPUT_LATENCY
        if aligned and (frame ^ at_start):
            errors.append(cycle)
        if frame:
            smp.append((cycle, 0, int(not aligned or not at_start), data))
            aligned = True
            next_pos = 1
        elif aligned and not at_start:
            smp.append((cycle, next_pos, 0, data))
            next_pos = (next_pos + 1) % model.FRAME
        else:
            aligned = False

    fir = fir_stream(smp, taps)
    fft = fft_stream(fir)
    return smp, errors, fir, fft


def signed8(v):
    return v - 256 if v & 0x80 else v


def fir_stream(smp, taps):
    """Sample-level FIR, checked against the frame-level model on every complete frame."""
    window = model.window(taps)
    history = [[(0, 0)] * (taps - 1) for _ in range(model.FRAME)]
    out = []
    frames = []
    for cycle, pos, restart, data in smp:
        if restart:
            history = [[(0, 0)] * (taps - 1) for _ in range(model.FRAME)]
        current = (signed8(data >> 8), signed8(data & 0xFF))
        taps_data = [current] + history[pos]
        n = pos >> 1
        acc_i = sum(window[64 * (taps - 1 - t) + n] * taps_data[t][0] for t in range(taps))
        acc_q = sum(window[64 * (taps - 1 - t) + n] * taps_data[t][1] for t in range(taps))
        y_i = (acc_i + 8) >> 4
        y_q = (acc_q + 8) >> 4
        history[pos] = taps_data[:taps - 1]
        out.append((cycle + FIR_LATENCY, int(pos == 0), restart, ((y_i & 0xFFFF) << 16) | (y_q & 0xFFFF)))
        frames.append((pos, restart, current, (y_i, y_q)))

    # whole frames through the frame-level model
    checked = 0
    fir = model.Fir(taps)
    start = None
    for index, (pos, restart, _, _) in enumerate(frames):
        if restart:
            fir.restart()
        if pos == 0:
            start = index
        if pos == model.FRAME - 1 and start is not None and index - start == model.FRAME - 1:
            block = frames[start:index + 1]
            result = fir.push_frame([s[2] for s in block])
            assert result == [s[3] for s in block], 'sample-level FIR differs from the model'
            checked += 1
    assert checked > 0
    return out


def fft_stream(steps):
    """Expected FFT words of a stream of FIR steps (cycle, first, restart, data).

    The cycle of a step is the cycle in which the FFT sees fir_valid. Word r of
    a frame leaves in the cycle after step start + r + FFT_LATENCY, if no restart
    came after the frame's start up to that step.
    """
    starts = []
    restart_steps = []
    framed = False
    for k, (_, first, restart, _) in enumerate(steps):
        if first:
            starts.append(k)
            if restart or not framed:
                restart_steps.append(k)
                framed = True

    out = []
    for s, start in enumerate(starts):
        if not restart_steps or start < restart_steps[0]:
            continue
        end = starts[s + 1] if s + 1 < len(starts) else len(steps)
        if end - start < model.FRAME:
            continue
        block = [steps[start + p][3] for p in range(model.FRAME)]
        samples = [(wrap16(d >> 16), wrap16(d & 0xFFFF)) for d in block]
        words = model.fft_frame(samples)
        for r in range(model.FRAME):
            k = start + r + FFT_LATENCY
            if k >= len(steps):
                break
            if any(start < t <= k for t in restart_steps):
                break
            re, im = words[r]
            data = ((re & 0xFFFF) << 16) | (im & 0xFFFF)
            out.append((steps[k][0] + 1, model.bitrev6(r >> 1), r & 1, int(r == 0), data))
    return out


def wrap16(v):
    return v - 0x10000 if v & 0x8000 else v


# FFT SCENARIO

def fft_scenario(seed, valid_rate):
    """FIR-level steps with full-scale words, a frame start without restart after reset, and cut frames."""
    rng = random.Random(seed)
    lines = []

    def step(data, first, restart):
        while rng.random() > valid_rate:
            lines.append((0, rng.randint(0, 1), rng.randint(0, 1), rng.getrandbits(32)))
        lines.append((1, first, restart, data))

    def word(kind, p):
        if kind == 'full':
            return rng.getrandbits(32)
        if kind == 'corner':
            return rng.choice((0x80008000, 0x7FFF7FFF, 0x80007FFF, 0x7FFF8000))
        if kind == 'impulse':
            return 0x7FFF8000 if p < 2 else 0
        angle = 2 * math.pi * (p >> 1) * (3 if p & 1 else 29) / 64
        return ((round(32767 * math.cos(angle)) & 0xFFFF) << 16) | (round(32767 * math.sin(angle)) & 0xFFFF)

    def frames(count, kinds, cut=None, restart_first=True):
        for f in range(count):
            kind = kinds[f % len(kinds)]
            length = model.FRAME if (cut is None or f < count - 1) else cut
            for p in range(length):
                first = int(p == 0)
                restart = int(p == 0 and f == 0 and restart_first)
                step(word(kind, p), first, restart)

    for _ in range(11):
        step(rng.getrandbits(32), 0, 0)
    frames(5, ['corner', 'full', 'impulse', 'tone', 'full'], cut=9, restart_first=False)
    frames(4, ['full', 'corner', 'tone', 'full'], cut=100)
    frames(6, ['corner', 'full', 'full', 'impulse', 'tone', 'corner'])
    lines.extend([(0, 0, 0, 0)] * 4)

    steps = []
    for c, (valid, first, restart, data) in enumerate(lines):
        if valid:
            steps.append((c, first, restart, data))
    return lines, fft_stream(steps)


# FILES

def write(path, rows, fmt):
    with open(path, 'w') as handle:
        for row in rows:
            handle.write(fmt % row + '\n')


def generate(args):
    os.makedirs(args.out, exist_ok=True)
    if args.unit == 'chain':
        lines = chain_scenario(args.seed, args.rate)
        smp, errors, fir, fft = expected_chain(lines, args.taps)
        ready_lines = [(int(c >= READY_LINE), v, f, d) for c, (v, f, d) in enumerate(lines)]
        write(os.path.join(args.out, 'stim.txt'), ready_lines, '%x %x %x %04x')
        write(os.path.join(args.out, 'smp.exp'), smp, '%d %02x %x %04x')
        write(os.path.join(args.out, 'err.exp'), [(c,) for c in errors], '%d')
        write(os.path.join(args.out, 'fir.exp'), fir, '%d %x %x %08x')
        write(os.path.join(args.out, 'fft.exp'), fft, '%d %02x %x %x %08x')
        write(os.path.join(args.out, 'collide.exp'), [], '%d')
        counts = (len(lines), len(smp), len(errors), len(fir), len(fft))
        print('chain: %d cycles, %d samples, %d frame errors, %d FIR words, %d FFT words' % counts)
    else:
        lines, fft = fft_scenario(args.seed, args.rate)
        write(os.path.join(args.out, 'stim.txt'), lines, '%x %x %x %08x')
        write(os.path.join(args.out, 'fft.exp'), fft, '%d %02x %x %x %08x')
        print('fft: %d cycles, %d FFT words' % (len(lines), len(fft)))


def check(args):
    failed = False
    for name in args.streams:
        expected_path = os.path.join(args.out, name + '.exp')
        observed_path = os.path.join(args.out, name + '.log')
        if not (os.path.exists(expected_path) and os.path.exists(observed_path)):
            print('FAIL %s: missing %s' % (name, observed_path))
            failed = True
            continue
        expected = open(expected_path).read().split('\n')[:-1]
        observed = open(observed_path).read().split('\n')[:-1]
        mismatches = [i for i, (e, o) in enumerate(zip(expected, observed)) if e != o]
        if mismatches or len(expected) != len(observed):
            failed = True
            print('FAIL %s: %d expected, %d observed, %d differ' % (name, len(expected), len(observed), len(mismatches)))
            for i in mismatches[:5]:
                print('  line %d: expected "%s", observed "%s"' % (i + 1, expected[i], observed[i]))
        else:
            print('PASS %s: %d words' % (name, len(expected)))
    if args.require and not any(os.path.getsize(os.path.join(args.out, n + '.exp')) for n in args.streams):
        failed = True
        print('FAIL: no expected words')
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description='Sample-path unit test vectors and their check.')
    sub = parser.add_subparsers(dest='command', required=True)
    gen = sub.add_parser('generate')
    gen.add_argument('--unit', choices=('chain', 'fft'), required=True)
    gen.add_argument('--taps', type=int, default=3)
    gen.add_argument('--seed', type=int, default=1)
    gen.add_argument('--rate', type=float, default=1.0)
    gen.add_argument('--out', required=True)
    chk = sub.add_parser('check')
    chk.add_argument('--out', required=True)
    chk.add_argument('--require', action='store_true')
    chk.add_argument('streams', nargs='+')
    args = parser.parse_args()
    if args.command == 'generate':
        generate(args)
    else:
        check(args)


if __name__ == '__main__':
    main()
