#!/usr/bin/env python3
"""Writes the solver testbench's stimulus and the reference model's results as hex files."""

import argparse
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import pfb_model as m  # noqa: E402

MASK32 = (1 << 32) - 1
MASK20 = (1 << 20) - 1


def polar(magnitude, degrees):
    angle = math.radians(degrees)
    return int(round(magnitude * math.cos(angle))), int(round(magnitude * math.sin(angle)))


def clamp32(v):
    return max(-(1 << 31), min((1 << 31) - 1, v))


def at_least(rng, low, high):
    low = min(low, (1 << 31) - 1)
    return rng.randint(low, max(low, high))


def random_magnitude(rng):
    return int(2 ** rng.uniform(0, 31))


def random_row(rng):
    def part():
        choice = rng.random()
        if choice < 0.1:
            return rng.choice([32767, -32768, 32766, -32767])
        if choice < 0.2:
            return rng.choice([16384, -16384, 0])
        return rng.randint(-32768, 32767)
    return ((part(), part()), (part(), part()))


# CHANNEL KINDS
# Each returns (sxx, syy, sxy_re, sxy_im, row_y or None).

def phase_170(rng, minimum):
    syy = at_least(rng, max(minimum, 1000), 1 << 30)
    sxy = polar(syy * rng.uniform(0.5, 1.9), rng.choice([170, -170, 179.5, -179.5, 180, 100, -100]))
    return syy, syy, clamp32(sxy[0]), clamp32(sxy[1]), None


def converged(rng, minimum):
    syy = at_least(rng, max(minimum, 1), (1 << 31) - 1)
    return syy, syy, syy, 0, None


def past_full_scale(rng, minimum):
    syy = at_least(rng, max(minimum, 1 << 10), 1 << 28)
    sxy = polar(syy * rng.uniform(1.2, 1.99), rng.uniform(-30, 30))
    sign = rng.choice([1, -1])
    row_y = ((rng.randint(-32768, 32767), rng.randint(-32768, 32767)),
             (32767 if sign > 0 else -32768, rng.choice([0, 32767, -32768])))
    return syy, syy, clamp32(sxy[0]), clamp32(sxy[1]), row_y


def below_minimum(rng, minimum):
    low = rng.randint(-5, max(minimum - 1, 0))
    high = at_least(rng, max(minimum, 1), (1 << 31) - 1)
    sxx, syy = (low, high) if rng.random() < 0.5 else (high, low)
    sxy = polar(high * rng.uniform(0.1, 2.0), rng.uniform(-180, 180))
    return sxx, syy, clamp32(sxy[0]), clamp32(sxy[1]), None


def negative_syy(rng, minimum):
    syy = -random_magnitude(rng) - 1
    sxy = polar(random_magnitude(rng), rng.uniform(-180, 180))
    return rng.randint(-(1 << 31), (1 << 31) - 1), syy, clamp32(sxy[0]), clamp32(sxy[1]), None


def extremes(rng, minimum):
    values = [(1 << 31) - 1, -(1 << 31), (1 << 31) - 2, -(1 << 31) + 1, (1 << 30), -(1 << 30),
              0, 1, -1, 2, -2, 3, 65535, 65536, -65536, -65537]
    return tuple(rng.choice(values) for _ in range(4)) + (None,)


def small(rng, minimum):
    return tuple(rng.randint(-4, 4) for _ in range(4)) + (None,)


def random_channel(rng, minimum):
    syy = random_magnitude(rng)
    sxx = random_magnitude(rng)
    sxy = polar(random_magnitude(rng), rng.uniform(-180, 180))
    return sxx, syy, clamp32(sxy[0]), clamp32(sxy[1]), None


def solvable(rng, minimum):
    syy = at_least(rng, max(minimum, 1), (1 << 31) - 1)
    sxy = polar(syy * rng.uniform(0.3, 1.99), rng.uniform(-180, 180))
    return syy, syy, clamp32(sxy[0]), clamp32(sxy[1]), None


KINDS = [phase_170, converged, past_full_scale, below_minimum, negative_syy, extremes, small,
         random_channel, solvable, solvable, solvable]


def make_solve(rng, index):
    mu_shift = [1, 15, 3, 0][index] if index < 4 else rng.randint(1, 15)
    solver_min = rng.choice([0, 1, 1, 100, 1 << 20, rng.randint(0, (1 << 31) - 1)])
    sums = []
    bank_x = []
    bank_y = []
    for k in range(m.CHANNELS):
        kind = KINDS[(index * 7 + k) % len(KINDS)] if index < 2 else rng.choice(KINDS)
        sxx, syy, sxy_re, sxy_im, row_y = kind(rng, solver_min)
        sums.append((sxx, syy, sxy_re, sxy_im))
        bank_x.append(random_row(rng))
        bank_y.append(row_y if row_y is not None else random_row(rng))
    if index == 0:
        bank_x = [m.IDENTITY_X] * m.CHANNELS
        bank_y = [m.IDENTITY_Y] * m.CHANNELS
    result = m.solve(sums, bank_x, bank_y, mu_shift, solver_min)

    gap = rng.choice([0, 1, 3, 40, rng.randint(0, 400)])
    # The latency is 1,815 plus the delay: 233 gives 2,048, and 2,280 gives 4,095.
    swap_delay = rng.choice([2, 3, 127, rng.randint(2, 240), 233, 234, 2280, 2281, 3000])
    disabled_start = 1 if rng.random() < 0.2 else 0
    early_swap = rng.choice([0, 0, 0, rng.randint(2, 1800)])
    reset_at = rng.randint(2, 1820) if index % 10 == 9 else 0
    return {
        'mu_shift': mu_shift,
        'solver_min': solver_min,
        'gap': gap,
        'swap_delay': swap_delay,
        'disabled_start': disabled_start,
        'early_swap': early_swap,
        'reset_at': reset_at,
        'sums': sums,
        'bank_x': bank_x,
        'bank_y': bank_y,
        'result': result,
        'delays': [rng.randint(1, 4) for _ in range(m.CHANNELS)],
    }


def write_words(path, words, digits):
    with open(path, 'w') as out:
        for word in words:
            out.write('%0*x\n' % (digits, word))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True)
    parser.add_argument('--solves', type=int, default=60)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--corrupt', action='store_true',
                        help='give the solver one sum that differs from the model\'s')
    args = parser.parse_args()

    rng = random.Random(args.seed)
    solves = [make_solve(rng, i) for i in range(args.solves)]
    os.makedirs(args.out, exist_ok=True)

    settings = []
    sums = []
    rows = []
    delays = []
    trace = []
    writes = []
    results = []
    for solve in solves:
        result = solve['result']
        settings += [solve['mu_shift'], solve['solver_min'], solve['gap'], solve['swap_delay'],
                     solve['disabled_start'], solve['early_swap'], solve['reset_at']]
        for channel in solve['sums']:
            sums += [v & MASK32 for v in channel]
        for k in range(m.CHANNELS):
            rows += [m.pack_row(solve['bank_x'][k]), m.pack_row(solve['bank_y'][k])]
            writes += [m.pack_row(result['bank_x'][k]), m.pack_row(result['bank_y'][k])]
        delays += solve['delays']
        for x, y, z in result['trace']:
            trace.append(((x & MASK20) << 40) | ((y & MASK20) << 20) | (z & MASK20))
        mask = 0
        for k, channel in enumerate(result['channels']):
            mask |= int(channel['saturated']) << k
        results += [result['skipped'], result['saturated'], mask]

    if args.corrupt:
        sums[5 * 4 + 2] ^= 1 << 20

    write_words(os.path.join(args.out, 'count.hex'), [len(solves)], 8)
    write_words(os.path.join(args.out, 'settings.hex'), settings, 8)
    write_words(os.path.join(args.out, 'sums.hex'), sums, 8)
    write_words(os.path.join(args.out, 'rows.hex'), rows, 16)
    write_words(os.path.join(args.out, 'delays.hex'), delays, 1)
    write_words(os.path.join(args.out, 'trace.hex'), trace, 15)
    write_words(os.path.join(args.out, 'writes.hex'), writes, 16)
    write_words(os.path.join(args.out, 'results.hex'), results, 16)

    skipped = sum(s['result']['skipped'] for s in solves)
    saturated = sum(s['result']['saturated'] for s in solves)
    folded = sum(c['folded'] for s in solves for c in s['result']['channels'])
    print('%d solves, %d channels: %d skipped, %d saturated, %d folded'
          % (len(solves), len(solves) * m.CHANNELS, skipped, saturated, folded))


if __name__ == '__main__':
    main()
