#!/usr/bin/env python3
import cmath
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pfb_model as m

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')
TOP = os.path.join(ROOT, 'rtl', 'rangpur_pfb.sv')


def top_taps():
    """The FIR tap count that the top level sets."""
    with open(TOP) as handle:
        for line in handle:
            words = line.replace(';', ' ').split()
            if words[:3] == ['localparam', 'int', 'TAPS'] and words[3] == '=':
                return int(words[4])
    raise RuntimeError('no TAPS in ' + TOP)


TAPS = top_taps()

MAGIC = 0x50464243
VERSION = 1
LIMIT_BYTES = 700000

# Section slots of the directory, one word each from word 2.
SECTIONS = ['param', 'epoch', 'input', 'frames', 'diode', 'solves', 'sums', 'coefs', 'writes']

# Parameter keys shared with the testbench.
P_BLANK = 0
P_ACCUM = 1
P_REQ_SHIFT = 2
P_MU_SHIFT = 3
P_SOLVER_MIN = 4
P_CONTROL = 5
P_SWAPS = 6
P_INIT_SWAP = 7
P_VALID_PCT = 8
P_SEED = 9
P_EVENT = 16          # test-specific keys from here
PARAM_WORDS = 48

OUT_EN = 1
CORR_EN = 2
SOLVER_EN = 4
HOLD = 8

DELIVERED_NO = 0
DELIVERED_YES = 1
DELIVERED_EITHER = 2

DIODE_OFF = 0
DIODE_ON = 1
DIODE_FREE = 2

CONFIG_KEYS = ('out_en', 'corr_en', 'solver_en', 'hold', 'blank', 'accum',
               'req_shift', 'mu_shift', 'solver_min')


def config(control=OUT_EN | CORR_EN | SOLVER_EN, blank=16, accum=64, req_shift=6,
           mu_shift=3, solver_min=1):
    return {
        'out_en': bool(control & OUT_EN),
        'corr_en': bool(control & CORR_EN),
        'solver_en': bool(control & SOLVER_EN),
        'hold': bool(control & HOLD),
        'blank': blank,
        'accum': accum,
        'req_shift': req_shift,
        'mu_shift': mu_shift,
        'solver_min': solver_min,
    }


def copy_bank(bank):
    return list(bank[0]), list(bank[1])


# STIMULUS

class Stimulus:
    """Frames of sky noise with an optional noise-diode contribution.

    Each channel k carries a complex amplitude that is drawn once a frame
    and interpolated linearly across the frame, so that little of it leaks
    into the other channels. The diode's X and Y amplitudes have the complex
    ratio ratio[k]. Every frame is made twice, sky alone and sky plus the
    diode, both rounded to 8-bit samples.
    """

    def __init__(self, seed, sky=10.0, diode=30.0, ratio=None, sky_scale=None):
        self.rng = np.random.default_rng(seed)
        self.sky = np.full(64, sky / 8.0)
        if sky_scale is not None:
            self.sky = self.sky * np.array(sky_scale)
        self.diode = np.full(64, diode / 8.0)
        self.ratio = np.ones(64, dtype=complex) if ratio is None else np.array(ratio)
        self.cancel_y = {}
        self.phase = np.exp(2j * np.pi * np.outer(np.arange(64), np.arange(64)) / 64)
        self.ramp = np.arange(64) / 64.0
        self.current = self.draw()

    def noise(self, scale):
        return (self.rng.normal(size=64) + 1j * self.rng.normal(size=64)) * scale / math.sqrt(2)

    def draw(self):
        return self.noise(self.sky), self.noise(self.sky), self.noise(self.diode)

    def frame(self):
        start = self.current
        end = self.draw()
        self.current = end
        parts = []
        for a, b in zip(start, end):
            parts.append(a[None, :] + (b - a)[None, :] * self.ramp[:, None])
        sx, sy, d = parts
        dx = d
        dy = d / self.ratio[None, :]
        for k, factor in self.cancel_y.items():
            dy[:, k] = factor * sy[:, k]
        off = interleave(to_time(sx, self.phase), to_time(sy, self.phase))
        on = interleave(to_time(sx + dx, self.phase), to_time(sy + dy, self.phase))
        return on, off


def to_time(amplitudes, phase):
    values = np.sum(amplitudes * phase, axis=1)
    return [(m.clamp(int(round(v.real)), -128, 127), m.clamp(int(round(v.imag)), -128, 127))
            for v in values]


def interleave(x, y):
    frame = []
    for a, b in zip(x, y):
        frame.append(a)
        frame.append(b)
    return frame


def tone(k, amplitude, phase=0.0):
    return [(int(round(amplitude * math.cos(2 * math.pi * k * n / 64 + phase))),
             int(round(amplitude * math.sin(2 * math.pi * k * n / 64 + phase)))) for n in range(64)]


class Frames:
    """A fixed list of (on, off) frames, for cases without a diode."""

    def __init__(self, frames):
        self.frames = list(frames)
        self.index = 0

    def frame(self):
        frame = self.frames[self.index]
        self.index += 1
        return frame, frame


# SCENARIO

class Scenario:
    """Frame-level run of one epoch of the block with register events.

    This extends the model's Block with the register actions of the
    specification: configuration words that reach the clk domain before a
    frame boundary, swaps requested through the register port, and the
    enables. Events are keyed by the frame (in this epoch) at whose boundary
    they apply. The sequencer loads BLANK_FRAMES, ACCUM_FRAMES and REQ_SHIFT
    at the start of a period, the solver MU_SHIFT and SOLVER_MIN at the
    close. A register swap that takes effect after the period's first
    accumulated frame drops the period, and the new period starts with the
    frame of the swap. This includes a swap at the frame right after the
    period's last accumulated frame, which takes back the close, its solve
    and the solver's swap.
    """

    def __init__(self, cfg, banks=None, active=0, swap_delay=16, window=2):
        self.cfg = dict(cfg)
        if banks is None:
            banks = [m.identity_bank(), m.identity_bank()]
        self.banks = [copy_bank(b) for b in banks]
        self.active = active
        self.swap_delay = swap_delay
        self.window = window
        self.fir = m.Fir(TAPS)
        self.period = None
        self.held = False
        self.periods = []
        self.solves = []
        self.pending = []     # solver swaps: (frame, bank)
        self.sums = [(0, 0, 0, 0)] * m.CHANNELS
        self.records = []

    def run(self, count, source, events=None, restarts=(), swap_frames=None,
            diode_free=(), lost_last=True, after_restart=False):
        """Run `count` frames drawn from `source` (an object with frame()).

        The diode flag of input frame f is the sequencer's state of frame
        f - 2, because the testbench samples diode_on at the last sample of
        frame f - 1, and 0 for the first two frames after a restart.
        """
        events = events or {}
        restarts = set(restarts)
        diode_free = set(diode_free)
        swap_frames = list(swap_frames) if swap_frames else []
        epoch_start = -1 if after_restart else 0
        for f in range(count):
            if f in restarts:
                epoch_start = f
                self.fir.restart()
                self.drop()
            local = f - max(epoch_start, 0)
            if f in diode_free:
                flag = DIODE_FREE
            elif local == 1 and epoch_start != 0:
                # between a restart and the new epoch's first frame boundary the
                # diode may keep the dropped period's state
                flag = DIODE_FREE
            elif local < 2:
                flag = DIODE_OFF
            else:
                flag = self.records[f - 2]['diode'] or 0
            on, off = source.frame()
            if flag == DIODE_FREE:
                on = off
            frame = on if flag == DIODE_ON else off
            lost = (f + 1 in restarts) or (lost_last and f == count - 1)
            self.step(f, frame, on, off, flag, lost, events.get(f, []), swap_frames)
        return self.records

    def drop(self):
        if self.period is not None:
            self.period['dropped'] = True
            self.periods.append(self.period)
            self.period = None

    def drop_closed(self, f):
        """Drop the period whose last accumulated frame was f - 1."""
        if not self.periods or self.periods[-1]['close'] != f - 1:
            return
        period = self.periods[-1]
        period['close'] = None
        period['dropped'] = True
        period['dropped_at'] = f
        if period['solve'] is not None:
            solve = self.solves.pop()
            shadow, rows = period['shadow_rows']
            self.pending.remove((solve['at'], shadow))
            self.banks[shadow] = rows
            period['undone'] = period['solve']
            period['solve'] = None
            period['swap_frame'] = None
        period['banks_after'] = (self.active, [copy_bank(b) for b in self.banks])

    def step(self, f, frame, on, off, flag, lost, events, swap_frames):
        register_swap = False
        for key, value in events:
            if key == 'swap':
                register_swap = True
            else:
                assert key in CONFIG_KEYS, key
                self.cfg[key] = value
                if key == 'hold' and not value:
                    self.held = False

        words = m.fft_frame(self.fir.push_frame(frame))

        # swap at the Jones input
        swapped = False
        while self.pending and self.pending[0][0] <= f:
            self.pending.pop(0)
            swapped = True
        if swapped or register_swap:
            self.active = 1 - self.active
        if register_swap and self.period is not None:
            first = self.period['first_accum']
            if first is not None and first < f:
                self.drop()
        elif register_swap:
            self.drop_closed(f)

        bank_x, bank_y = self.banks[self.active]
        pairs = m.jones_frame(words, bank_x, bank_y)
        record = {
            'frame': f, 'bank': self.active, 'pairs': pairs, 'words': words,
            'old': None, 'new': None, 'lost': lost, 'on': on, 'off': off,
            'flag': flag, 'delivered': bool(self.cfg['out_en']) and not lost,
            'state': None, 'diode': None, 'period': None,
        }
        self.records.append(record)
        if lost:
            return

        # sequencer
        if not self.cfg['corr_en']:
            self.drop()
        if self.period is None and self.cfg['corr_en'] and not self.held:
            self.period = {
                'index': len(self.periods), 'start': f, 'blank': self.cfg['blank'],
                'accum': self.cfg['accum'], 'req_shift': self.cfg['req_shift'],
                'position': 0, 'first_accum': None, 'on_frames': [], 'off_frames': [],
                'close': None, 'dropped': False, 'sums': None, 'solve': None,
                'swap_frame': None,
            }
        period = self.period
        if period is None:
            record['state'] = 'idle'
            record['diode'] = 0
            return
        half = period['blank'] + period['accum']
        position = period['position']
        diode = 1 if position < half else 0
        state = 'blank' if position % half < period['blank'] else 'accum'
        first = position == period['blank']
        closed = position == 2 * half - 1
        period['position'] += 1
        record['state'] = state
        record['diode'] = diode
        record['period'] = period['index']
        if state == 'accum':
            if first:
                period['first_accum'] = f
            (period['on_frames'] if diode else period['off_frames']).append(f)
            sign = 1 if diode else -1
            new = []
            for k, p in enumerate(m.frame_products(pairs, period['req_shift'])):
                base = (0, 0, 0, 0) if first else self.sums[k]
                new.append(tuple(m.signed32(s + sign * v) for s, v in zip(base, p)))
            self.sums = new
        if not closed:
            return

        # close, solve and swap
        period['close'] = f
        period['sums'] = list(self.sums)
        self.periods.append(period)
        self.period = None
        if self.cfg['hold']:
            self.held = True
        if not self.cfg['solver_en']:
            return
        assert not self.pending, 'a period closed while a swap was pending'
        result = m.solve(self.sums, bank_x, bank_y, self.cfg['mu_shift'], self.cfg['solver_min'])
        shadow = 1 - self.active
        old_rows = (list(bank_x), list(bank_y))
        period['shadow_rows'] = (shadow, copy_bank(self.banks[shadow]))
        self.banks[shadow] = (list(result['bank_x']), list(result['bank_y']))
        index = len(self.solves)
        at = swap_frames[index] if index < len(swap_frames) else f + self.swap_delay
        self.pending.append((at, shadow))
        period['solve'] = result
        period['swap_frame'] = at
        self.solves.append({
            'period': period, 'result': result, 'at': at, 'old_rows': old_rows,
            'new_rows': (list(result['bank_x']), list(result['bank_y'])),
            'mu_shift': self.cfg['mu_shift'], 'solver_min': self.cfg['solver_min'],
        })

    def finish(self):
        """Outputs under both banks for the frames near each solver swap."""
        self.drop()
        for solve in self.solves:
            at = solve['at']
            for f in range(at - self.window, at + self.window):
                if not 0 <= f < len(self.records):
                    continue
                record = self.records[f]
                record['old'] = m.jones_frame(record['words'], *solve['old_rows'])
                record['new'] = m.jones_frame(record['words'], *solve['new_rows'])
                solve.setdefault('frames', []).append(f)
            if at < len(self.records):
                assert self.records[at]['pairs'] == self.records[at]['new']
        return self


# CASE FILE

class Case:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.param = [0] * PARAM_WORDS
        self.epochs = []
        self.samples = []
        self.frames = []
        self.diode = []
        self.solves = []
        self.sums = []
        self.coefs = []
        self.writes = []
        self.notes = []

    def set(self, key, value):
        self.param[key] = value & 0xFFFFFFFF

    def set_config(self, cfg):
        control = ((OUT_EN if cfg['out_en'] else 0) | (CORR_EN if cfg['corr_en'] else 0)
                   | (SOLVER_EN if cfg['solver_en'] else 0) | (HOLD if cfg['hold'] else 0))
        self.set(P_BLANK, cfg['blank'])
        self.set(P_ACCUM, cfg['accum'])
        self.set(P_REQ_SHIFT, cfg['req_shift'])
        self.set(P_MU_SHIFT, cfg['mu_shift'])
        self.set(P_SOLVER_MIN, cfg['solver_min'])
        self.set(P_CONTROL, control)

    def add_epoch(self, scenario, kind=0, trailing=None, delivered=None, first=0, count=None):
        """Append frames first .. first + count - 1 of a scenario as one epoch.

        kind 0 follows a reset, 1 a misplaced strobe and 2 a missing strobe.
        `trailing` is the partial frame fed after the last complete frame,
        with a strobe on its first sample unless the next epoch is of kind 2.
        `delivered` overrides the delivery flag of frames.
        """
        base = len(self.frames)
        start = len(self.samples)
        records = scenario.records[first:]
        if count is not None:
            records = records[:count]
        for record in records:
            for on, off in zip(record['on'], record['off']):
                self.samples.append((m.pack_sample(on) << 16) | m.pack_sample(off))
        trailing = trailing or []
        for sample in trailing:
            word = m.pack_sample(sample)
            self.samples.append((word << 16) | word)
        for record in records:
            f = record['frame']
            state = DELIVERED_YES if record['delivered'] else DELIVERED_NO
            if record['lost']:
                state = DELIVERED_EITHER
            if delivered and f in delivered:
                state = delivered[f]
            in_window = record['old'] is not None
            self.frames.append({
                'pairs': record['old'] if in_window else record['pairs'],
                'new': record['new'] if in_window else None,
                'delivered': state,
                'lost': record['lost'],
            })
            self.diode.append(record['flag'])
        self.epochs.append((start, len(records), len(trailing), kind, base))
        last = first + len(records)
        for solve in scenario.solves:
            close = solve['period']['close']
            if not first <= close < last:
                continue
            result = solve['result']
            frames = solve.get('frames', [])
            self.solves.append({
                'close': base + close - first,
                'window': (base + min(frames) - first, base + max(frames) + 1 - first)
                if frames else (0, 0),
                'skipped': result['skipped'],
                'saturated': result['saturated'],
                'coefs': self.add_bank(solve['new_rows']),
                'sums': self.add_sums(solve['period']['sums']),
            })
        return base

    def add_bank(self, bank):
        words = []
        for k in range(m.CHANNELS):
            for row in (bank[0][k], bank[1][k]):
                for value in row:
                    words.append(m.pack_word(value))
        self.coefs.append(words)
        return len(self.coefs) - 1

    def add_sums(self, sums):
        words = []
        for select in range(4):
            for k in range(m.CHANNELS):
                words.append(sums[k][select] & 0xFFFFFFFF)
        self.sums.append(words)
        return len(self.sums) - 1

    def write(self):
        body = {name: [] for name in SECTIONS}
        body['param'] = [len(self.param)] + self.param
        body['epoch'] = [len(self.epochs)]
        for start, count, trailing, kind, base in self.epochs:
            body['epoch'] += [start, count, trailing, (kind << 16) | base]
        body['input'] = [len(self.samples)] + self.samples
        body['diode'] = [len(self.diode)] + self.diode
        body['solves'] = [len(self.solves)]
        for solve in self.solves:
            body['solves'] += [solve['close'], solve['window'][0], solve['window'][1],
                               solve['skipped'], solve['saturated'], solve['coefs'],
                               solve['sums'], 0]
        body['sums'] = [len(self.sums)] + [w for words in self.sums for w in words]
        body['coefs'] = [len(self.coefs)] + [w for words in self.coefs for w in words]
        body['writes'] = [len(self.writes)]
        for address, data in self.writes:
            body['writes'] += [address, data]

        # frame table, with the expected words after every section
        sizes = {name: len(body[name]) for name in SECTIONS}
        sizes['frames'] = 1 + 3 * len(self.frames)
        offsets = {}
        offset = 2 + len(SECTIONS)
        for name in SECTIONS:
            offsets[name] = offset
            offset += sizes[name]
        table = [len(self.frames)]
        words = []
        for frame in self.frames:
            old = offset + len(words)
            words += pair_words(frame['pairs'])
            new = 0
            if frame['new'] is not None:
                new = offset + len(words)
                words += pair_words(frame['new'])
            flags = frame['delivered'] | (int(frame['lost']) << 2)
            table += [old, new, flags]
        body['frames'] = table

        image = [MAGIC, VERSION] + [offsets[name] for name in SECTIONS]
        for name in SECTIONS:
            assert offsets[name] == len(image), name
            image += body[name]
        image += words
        path = os.path.join(CASES, self.name + '.hex')
        lines = ['// Generated by model/gen_cases.py from model/pfb_model.py; do not edit.',
                 '// ' + self.title + ' FIR with %d taps.' % TAPS]
        lines += ['// ' + note for note in self.notes]
        lines += ['%08x' % (w & 0xFFFFFFFF) for w in image]
        text = '\n'.join(lines) + '\n'
        assert len(text) < LIMIT_BYTES, '%s is %d bytes' % (path, len(text))
        with open(path, 'w') as handle:
            handle.write(text)
        return path, len(image), len(text)


def pair_words(pairs):
    words = []
    for _, xo, yo in pairs:
        words.append(m.pack_word(xo))
        words.append(m.pack_word(yo))
    return words


def coef_address(bank, row, col, channel):
    return (bank << 8) | (row << 7) | (col << 6) | channel


def program_bank(case, bank_x, bank_y, channels):
    """Register writes that put the rows of `channels` into the shadow bank."""
    for k in channels:
        for row, values in ((0, bank_x[k]), (1, bank_y[k])):
            for col, value in enumerate(values):
                case.writes.append((coef_address(0, row, col, k), m.pack_word(value)))


def polar(magnitude, degrees):
    value = magnitude * cmath.exp(1j * math.radians(degrees)) * 16384
    return (int(round(value.real)), int(round(value.imag)))


def random_ratio(rng, low=0.8, high=1.25, spread=60.0):
    return [rng.uniform(low, high) * cmath.exp(1j * math.radians(rng.uniform(-spread, spread)))
            for _ in range(64)]


def check_reference(scenario, frames, cfg, banks=None, restarts=()):
    """Hold the scenario to the model's own Block where no event is used."""
    block = m.Block(req_shift=cfg['req_shift'], blank_frames=cfg['blank'],
                    accum_frames=cfg['accum'], mu_shift=cfg['mu_shift'],
                    solver_min=cfg['solver_min'], out_en=cfg['out_en'],
                    corr_en=cfg['corr_en'], solver_en=cfg['solver_en'], hold=cfg['hold'],
                    banks=banks, taps=TAPS, swap_delay=scenario.swap_delay)
    run = block.run(frames, restarts=restarts)
    for record, reference in zip(scenario.records, run['frames']):
        assert record['pairs'] == reference['pairs'], record['frame']
        if not record['lost']:
            assert record['diode'] == reference['diode'], record['frame']
    closed = [p for p in scenario.periods if p['close'] is not None]
    reference_closed = [p for p in run['periods'] if p['close'] is not None]
    assert len(closed) == len(reference_closed)
    for mine, theirs in zip(closed, reference_closed):
        assert mine['sums'] == theirs['sums']
        assert len(theirs['on_frames']) == len(theirs['off_frames'])
        if mine['solve'] is not None:
            assert mine['solve']['bank_y'] == theirs['solve']['bank_y']


def fed_frames(scenario):
    return [r['on'] if r['flag'] == DIODE_ON else r['off'] for r in scenario.records]


def summary(case, scenario):
    for solve in scenario.solves:
        result = solve['result']
        case.notes.append('solve at frame %d: %d skipped, %d saturated, swap at %d'
                          % (solve['period']['close'], result['skipped'], result['saturated'],
                             solve['at']))


# CASES

def workload():
    case = Case('workload', 'Sustained full-rate input over three diode periods with calibration.')
    cfg = config(blank=16, accum=4, req_shift=6, mu_shift=2, solver_min=1)
    case.set_config(cfg)
    rng = np.random.default_rng(101)
    source = Stimulus(11, ratio=random_ratio(rng))
    scenario = Scenario(cfg)
    scenario.run(140, source)
    scenario.finish()
    check_reference(scenario, fed_frames(scenario), cfg)
    assert len(scenario.solves) == 3
    case.set(P_SWAPS, 3)
    case.set(P_VALID_PCT, 100)
    case.add_epoch(scenario)
    summary(case, scenario)
    return case


def gaps():
    case = Case('gaps', 'Random gaps in the input and a 2,000-cycle gap after a period closes.')
    cfg = config(blank=16, accum=3, req_shift=6, mu_shift=2, solver_min=1)
    case.set_config(cfg)
    rng = np.random.default_rng(202)
    source = Stimulus(22, ratio=random_ratio(rng))
    scenario = Scenario(cfg, window=4)
    hold_frame = 50
    scenario.run(96, source, events={hold_frame: [('hold', True)]}, swap_frames=[40, 86])
    scenario.finish()
    assert [s['period']['close'] for s in scenario.solves] == [37, 75]
    case.set(P_SWAPS, 2)
    case.set(P_VALID_PCT, 75)
    case.set(P_SEED, 0x2545F491)
    case.set(P_EVENT + 0, 37)          # close after which the long gap starts
    case.set(P_EVENT + 1, 2000)        # length of that gap
    case.set(P_EVENT + 2, hold_frame)  # input frame at which HOLD is written
    case.set(P_EVENT + 3, 5)           # channel whose J22 is read from the shadow bank
    case.add_epoch(scenario)
    summary(case, scenario)
    return case


def framing():
    case = Case('framing', 'A misplaced and a missing frame strobe.')
    cfg = config(control=OUT_EN | CORR_EN, blank=16, accum=2)
    case.set_config(cfg)
    rng = np.random.default_rng(303)
    channels = [3, 10, 17, 24, 33, 46, 55, 62]
    bank_x, bank_y = m.identity_bank()
    for k in channels:
        bank_x[k] = (polar(rng.uniform(0.6, 1.2), rng.uniform(-180, 180)),
                     polar(rng.uniform(0.0, 0.3), rng.uniform(-180, 180)))
        bank_y[k] = (polar(rng.uniform(0.0, 0.3), rng.uniform(-180, 180)),
                     polar(rng.uniform(0.6, 1.9), rng.uniform(-180, 180)))
    program_bank(case, bank_x, bank_y, channels)
    case.set(P_INIT_SWAP, 1)
    source = Stimulus(33, ratio=random_ratio(rng))

    # frames 0-19, partial frame, 12 frames, missing strobe, 7 frames
    scenario = Scenario(cfg, banks=[m.identity_bank(), (bank_x, bank_y)])
    scenario.run(39, source, events={0: [('swap', True)]}, restarts=[20, 32])
    scenario.finish()
    # The model's Block starts on the programmed bank instead of swapping to it.
    check_reference(scenario, fed_frames(scenario), cfg,
                    banks=[(bank_x, bank_y), m.identity_bank()], restarts=[20, 32])
    rng_samples = np.random.default_rng(304)

    def junk(count):
        return [(int(rng_samples.integers(-128, 128)), int(rng_samples.integers(-128, 128)))
                for _ in range(count)]

    case.add_epoch(scenario, kind=0, trailing=junk(50), first=0, count=20)
    case.add_epoch(scenario, kind=1, trailing=junk(170), first=20, count=12)
    case.add_epoch(scenario, kind=2, first=32)
    records = scenario.records
    case.set(P_EVENT + 0, 50)          # position of the misplaced strobe
    case.set(P_EVENT + 1, 170)         # samples dropped after the missing strobe
    assert records[19]['lost'] and records[31]['lost']
    assert records[18]['diode'] == 0 and records[20]['diode'] == 1
    return case


def clk_reset():
    case = Case('clk_reset', 'rst_n alone in mid-traffic after programming.')
    cfg = config(blank=17, accum=2, req_shift=5, mu_shift=2, solver_min=3)
    case.set_config(cfg)
    rng = np.random.default_rng(404)
    source = Stimulus(44, ratio=random_ratio(rng))
    rng_samples = np.random.default_rng(405)

    def junk(count):
        return [(int(rng_samples.integers(-128, 128)), int(rng_samples.integers(-128, 128)))
                for _ in range(count)]

    before = Scenario(cfg)
    before.run(8, source)
    case.add_epoch(before, kind=0, trailing=junk(60))
    after = Scenario(cfg)
    after.run(58, source)
    after.finish()
    assert [s['period']['close'] for s in after.solves] == [37]
    case.add_epoch(after, kind=0, trailing=junk(60))
    last = Scenario(cfg)
    last.run(5, source)
    case.add_epoch(last, kind=0)
    case.set(P_SWAPS, 1)
    case.set(P_EVENT + 0, 40)                              # channel of the waiting write
    case.set(P_EVENT + 1, 0x1357_2468)                     # its value
    case.set(P_EVENT + 2, coef_address(0, 1, 0, 40))       # shadow J21 of channel 40
    summary(case, after)
    return case


def reg_reset():
    case = Case('reg_reset', 'reg_rst_n alone in mid-traffic after programming.')
    cfg = config(control=OUT_EN | CORR_EN, blank=20, accum=3, req_shift=4, mu_shift=5,
                 solver_min=77)
    case.set_config(cfg)
    rng = np.random.default_rng(505)
    source = Stimulus(55, ratio=random_ratio(rng))
    rng_samples = np.random.default_rng(506)
    junk = [(int(rng_samples.integers(-128, 128)), int(rng_samples.integers(-128, 128)))
            for _ in range(40)]
    first = Scenario(cfg)
    first.run(2, source)
    case.add_epoch(first, kind=0, trailing=junk)

    reset_frame = 12
    enable_frame = 20
    defaults = config(control=0)
    events = {reset_frame + 1: [(key, defaults[key]) for key in CONFIG_KEYS]}
    events[enable_frame + 1] = [('out_en', True)]
    main = Scenario(cfg)
    main.run(30, source, events=events, after_restart=True,
             diode_free=range(reset_frame + 1, reset_frame + 5))
    delivered = {}
    for f in range(reset_frame - 1, reset_frame + 3):
        delivered[f] = DELIVERED_EITHER
    for f in range(enable_frame - 1, enable_frame + 3):
        delivered[f] = DELIVERED_EITHER
    case.add_epoch(main, kind=1, delivered=delivered)
    assert all(r['state'] != 'accum' for r in main.records)
    case.set(P_EVENT + 0, reset_frame)
    case.set(P_EVENT + 1, enable_frame)
    return case


def collisions():
    case = Case('collisions', 'Requests that meet on one address or resource.')
    cfg = config(blank=16, accum=2, req_shift=6, mu_shift=3, solver_min=1)
    case.set_config(cfg)
    rng = np.random.default_rng(606)
    source = Stimulus(66, ratio=random_ratio(rng))
    scenario = Scenario(cfg, window=3)
    swap_frame = 89
    close_swap_frame = 125
    hold_frame = 150
    events = {swap_frame: [('swap', True)], close_swap_frame: [('swap', True)],
              hold_frame: [('hold', True)]}
    scenario.run(182, source, events=events, swap_frames=[51, 73, 176])
    scenario.finish()
    closes = [s['period']['close'] for s in scenario.solves]
    assert closes == [35, 71, 160], closes
    dropped = [p for p in scenario.periods if p['dropped']]
    assert [p['start'] for p in dropped] == [72, 89], [p['start'] for p in dropped]
    at_close = dropped[1]
    assert at_close['dropped_at'] == close_swap_frame and 'undone' in at_close
    records = scenario.records
    assert records[close_swap_frame - 1]['state'] == 'accum' and records[close_swap_frame - 1]['diode'] == 0
    assert records[close_swap_frame]['diode'] == 1
    assert scenario.solves[2]['period']['start'] == close_swap_frame
    active, banks = at_close['banks_after']
    assert records[close_swap_frame]['bank'] == active != records[close_swap_frame - 1]['bank']
    case.set(P_SWAPS, 3)
    case.set(P_EVENT + 0, 35)              # close of the solve that meets refused requests
    case.set(P_EVENT + 1, 71)              # close after which the input waits for a pending swap
    case.set(P_EVENT + 2, swap_frame)      # frame at whose start a register swap drops a period
    case.set(P_EVENT + 3, hold_frame)      # input frame at which HOLD is written
    case.set(P_EVENT + 4, sum(1 for p in scenario.periods if p['close'] is not None))
    case.set(P_EVENT + 5, close_swap_frame - 1)  # last accumulated frame of the period dropped at its close
    case.set(P_EVENT + 6, active)          # active bank from the swap that drops it
    case.set(P_EVENT + 7, records[scenario.solves[2]['at']]['bank'])
    case.add_epoch(scenario)
    case.set(P_EVENT + 8, case.add_bank(banks[active]))
    case.set(P_EVENT + 9, case.add_bank(banks[1 - active]))
    summary(case, scenario)
    undone = at_close['undone']
    case.notes.append('period closed at frame %d dropped by the register swap at %d, '
                      'where a solve would have given %d skipped and %d saturated'
                      % (close_swap_frame - 1, close_swap_frame, undone['skipped'],
                         undone['saturated']))
    return case


def solver():
    # The levels that reach the requantizer follow the FIR's tap count, so the
    # shift is chosen where every edge case lands as intended.
    failures = []
    for req_shift in (6, 7, 5):
        try:
            return solver_case(req_shift)
        except AssertionError as error:
            failures.append('REQ_SHIFT %d: %s' % (req_shift, error))
    raise AssertionError('; '.join(failures))


def solver_case(req_shift):
    case = Case('solver', 'Calibration over three periods with the solver edge cases.')
    converged, saturating, small, negative = 9, 20, 33, 47
    # With J21 and J22.re at 0 only the second product of each part is not
    # zero, and the imaginary part clamps.
    imaginary = 24
    phases = {30: 170.0, 31: -170.0, 34: 175.0, 35: -175.0, 40: 180.0, 41: 179.0, 42: -179.0}
    rng = np.random.default_rng(707)
    ratio = random_ratio(rng, 0.85, 1.2, 50.0)
    for k, degrees in phases.items():
        ratio[k] = 1.05 * cmath.exp(1j * math.radians(degrees))
    ratio[saturating] = 3.0
    ratio[converged] = 1.0
    ratio[imaginary] = 2.93j
    sky_scale = np.ones(64)
    sky_scale[negative] = 5.0
    for k in phases:
        sky_scale[k] = 0.5
    bank_x, bank_y = m.identity_bank()
    bank_x[converged] = ((0, 0), (16384, 0))
    bank_y[converged] = ((0, 0), (16384, 0))
    bank_y[saturating] = ((0, 0), (32000, 0))
    bank_y[imaginary] = ((0, 0), (0, 32000))

    def source():
        stimulus = Stimulus(77, sky=8.0, diode=40.0, ratio=ratio, sky_scale=sky_scale)
        stimulus.cancel_y = {negative: -0.85}
        return stimulus

    best = None
    for scale in range(512, 8192, 256):
        bank_y[small] = ((0, 0), (scale, 0))
        cfg = config(blank=16, accum=4, req_shift=req_shift, mu_shift=1, solver_min=1)
        scenario = Scenario(cfg, banks=[m.identity_bank(), (list(bank_x), list(bank_y))])
        scenario.run(41, source(), events={0: [('swap', True)]})
        sums = scenario.periods[0]['sums']
        syy = sums[small][1]
        others = sorted(min(s[0], s[1]) for k, s in enumerate(sums) if k not in (small, negative))
        if 0 < syy and syy * 2 < others[0]:
            best = (scale, syy, others[0])
            break
    assert best, 'no scale gives a small positive Syy'
    scale, syy, lowest = best
    solver_min = (syy + lowest) // 2
    bank_y[small] = ((0, 0), (scale, 0))
    cfg = config(blank=16, accum=4, req_shift=req_shift, mu_shift=1, solver_min=solver_min)
    case.set_config(cfg)
    scenario = Scenario(cfg, banks=[m.identity_bank(), (bank_x, bank_y)])
    hold_frame = 95
    scenario.run(140, source(), events={0: [('swap', True)], hold_frame: [('hold', True)]})
    scenario.finish()
    program_bank(case, bank_x, bank_y, [converged, saturating, small, imaginary])
    case.set(P_INIT_SWAP, 1)
    case.set(P_SWAPS, 3)
    case.set(P_EVENT + 0, hold_frame)
    special = [converged, saturating, small, negative, imaginary] + sorted(phases)
    for i, k in enumerate(special):
        case.set(P_EVENT + 8 + i, k)
    case.set(P_EVENT + 1, len(special))

    # the edge cases must be where they were meant to be
    first = scenario.solves[0]['result']['channels']
    assert first[saturating]['saturated'], 'no saturation'
    assert first[imaginary]['saturated'], 'no saturation of the imaginary part'
    assert first[small]['skipped'] and scenario.periods[0]['sums'][small][1] > 0, 'small channel'
    assert first[negative]['skipped'] and scenario.periods[0]['sums'][negative][1] < 0, 'negative Syy'
    for k, degrees in phases.items():
        measured = first[k]['phi'] * 360.0 / (1 << 20)
        assert abs(measured) > 155 and first[k]['folded'], (k, measured)
    for period in scenario.periods:
        if period['close'] is not None:
            assert len(period['on_frames']) == len(period['off_frames'])
    case.notes.append('REQ_SHIFT %d, SOLVER_MIN %d, channel %d Syy %d, converged channel c %s'
                      % (req_shift, solver_min, small, syy, first[converged]['c']))
    case.notes.append('first solve, phase in degrees: ' + ', '.join(
        'channel %d %.1f' % (k, first[k]['phi'] * 360.0 / (1 << 20)) for k in sorted(phases)))
    case.add_epoch(scenario)
    summary(case, scenario)
    return case


def fft():
    case = Case('fft', 'FFT impulses and tones in every bin.')
    cfg = config(control=OUT_EN)
    case.set_config(cfg)
    frames = []
    impulse = [(0, 0)] * 128
    impulse[0] = (100, -100)
    impulse[2 * 37 + 1] = (-128, 127)
    frames.append(impulse)
    frames += [[(0, 0)] * 128 for _ in range(4)]
    for t in range(64):
        x = tone(t, 120.0)
        y = tone((7 * t + 3) % 64, 90.0, phase=0.3 * t)
        frames.append(interleave(x, y))
    window = m.window(TAPS)
    for step in range(TAPS):
        frames.append([(-128 if window[64 * step + (p >> 1)] >= 0 else 127,) * 2
                       for p in range(128)])
    frames.append([(0, 0)] * 128)
    scenario = Scenario(cfg)
    scenario.run(len(frames), Frames(frames))
    check_reference(scenario, frames, cfg)
    case.add_epoch(scenario)
    return case


def sums():
    case = Case('sums', 'Sum reads refused, during a solve after CORR_EN was cleared, and a dump.')
    cfg = config(blank=16, accum=3, req_shift=6, mu_shift=3, solver_min=1)
    case.set_config(cfg)
    rng = np.random.default_rng(808)
    source = Stimulus(88, ratio=random_ratio(rng))
    hold_frame = 10
    release_frame = 62
    mu_frame = 70
    corr_off = 100
    corr_on = 130
    corr_cut = 148
    events = {hold_frame: [('hold', True)], release_frame: [('hold', False)],
              mu_frame: [('mu_shift', 2)], corr_off: [('corr_en', False)],
              corr_on: [('corr_en', True)], corr_cut: [('corr_en', False)]}
    scenario = Scenario(cfg, window=2)
    scenario.run(154, source, events=events, diode_free=range(corr_off, corr_off + 6))
    scenario.finish()
    closes = [s['period']['close'] for s in scenario.solves]
    assert closes == [37, 99], closes
    assert scenario.solves[1]['mu_shift'] == 2

    # The period cut in its on half leaves the sums of its accumulated frames,
    # where the diode's terms do not cancel.
    cut = scenario.periods[-1]
    assert cut['start'] == corr_on and cut['dropped'], cut['start']
    assert cut['on_frames'] == [corr_cut - 2, corr_cut - 1] and not cut['off_frames'], cut['on_frames']
    case.set(P_SWAPS, 2)
    case.set(P_EVENT + 0, hold_frame)
    case.set(P_EVENT + 1, release_frame)   # input pauses here while the sums are dumped
    case.set(P_EVENT + 2, 18)              # input frame of the refused read
    case.set(P_EVENT + 3, mu_frame)        # MU_SHIFT written alone before the second solve
    case.set(P_EVENT + 4, 2)
    case.set(P_EVENT + 5, corr_on)         # CORR_EN set again at this frame
    case.set(P_EVENT + 6, corr_cut)        # and cleared in the on half
    case.set(P_EVENT + 7, case.add_sums(scenario.sums))
    case.add_epoch(scenario)
    summary(case, scenario)
    return case


def configuration():
    case = Case('config', 'Configuration writes during periods and solves, range errors, OUT_EN.')
    cfg = config(blank=16, accum=2, req_shift=6, mu_shift=3, solver_min=1)
    case.set_config(cfg)
    rng = np.random.default_rng(909)
    source = Stimulus(99, ratio=random_ratio(rng))
    swap_frame = 55
    corr_off = 105
    out_off_random, out_on_random = 114, 118
    out_off_gap, out_on_gap = 122, 125

    def events_for(second_min):
        return {
            36: [('blank', 17), ('accum', 3), ('req_shift', 5)],
            50: [('mu_shift', 1), ('solver_min', second_min)],
            swap_frame: [('swap', True)],
            corr_off: [('corr_en', False)],
            out_off_gap: [('out_en', False)],
            out_on_gap: [('out_en', True)],
        }

    trial = Scenario(cfg, window=2)
    trial.run(132, Stimulus(99, ratio=random_ratio(np.random.default_rng(909))),
              events=events_for(1))
    closed = [p for p in trial.periods if p['close'] is not None]
    levels = sorted(min(s[0], s[1]) for s in closed[1]['sums'])
    second_min = max(2, levels[len(levels) // 2])
    scenario = Scenario(cfg, window=2)
    scenario.run(132, source, events=events_for(second_min))
    scenario.finish()
    closes = [s['period']['close'] for s in scenario.solves]
    assert closes == [35, 94], closes
    assert scenario.solves[1]['solver_min'] == second_min
    dropped = [p for p in scenario.periods if p['dropped']]
    assert [p['start'] for p in dropped] == [36, 95], [p['start'] for p in dropped]
    assert 0 < scenario.solves[1]['result']['skipped'] < 64
    delivered = {}
    for f in range(out_off_random - 1, out_on_random + 3):
        delivered[f] = DELIVERED_EITHER
    case.set(P_SWAPS, 2)
    case.set(P_EVENT + 0, 8)               # input frames of the writes in the on half
    case.set(P_EVENT + 1, 27)              # and in the off half
    case.set(P_EVENT + 2, swap_frame)
    case.set(P_EVENT + 3, out_off_random)
    case.set(P_EVENT + 4, out_on_random)
    case.set(P_EVENT + 5, out_off_gap)
    case.set(P_EVENT + 6, out_on_gap)
    case.set(P_EVENT + 7, corr_off)
    case.set(P_EVENT + 8, 17)              # values that apply from the second period
    case.set(P_EVENT + 9, 3)
    case.set(P_EVENT + 10, 5)
    case.set(P_EVENT + 11, 1)              # values that apply from the second solve
    case.set(P_EVENT + 12, second_min)
    case.set(P_EVENT + 13, 2)              # period count at the end
    case.set(P_EVENT + 14, 19)             # values written in the on half and replaced later
    case.set(P_EVENT + 15, 5)
    case.set(P_EVENT + 16, 3)
    case.add_epoch(scenario, delivered=delivered)
    summary(case, scenario)
    return case


BUILDERS = [workload, gaps, framing, clk_reset, reg_reset, collisions, solver, fft, sums,
            configuration]


def main(names):
    os.makedirs(CASES, exist_ok=True)
    for builder in BUILDERS:
        if names and builder.__name__ not in names:
            continue
        case = builder()
        path, words, size = case.write()
        print('%-40s %7d words %8d bytes' % (os.path.relpath(path, ROOT), words, size))


if __name__ == '__main__':
    main(sys.argv[1:])
