"""Bit-exact reference model of Rangpur-PFB."""

import math

FRAME = 128
CHANNELS = 64
SLOT = 28
WRITE_OFFSET = 43
SOLVE_END = 1808

ATAN = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
        652, 326, 163, 81, 41, 20, 10, 5]
GAIN_K = 26981      # K with 14 fractional bits
INV_K = 39797       # 1/K with 16 fractional bits
PI = -(1 << 19)     # half a turn, as held in the 20-bit angle register

IDENTITY_X = ((16384, 0), (0, 0))
IDENTITY_Y = ((0, 0), (16384, 0))


# INTEGER HELPERS

def round_half_away(v):
    if v < 0:
        return -int(math.floor(-v + 0.5))
    return int(math.floor(v + 0.5))


def clamp(v, low, high):
    return low if v < low else high if v > high else v


def sat16(v):
    return clamp(v, -32768, 32767)


def wrap(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def wrap20(v):
    return wrap(v, 20)


# z wraps by definition, while x and y stay within their 20 bits
def wrap_angle(v):
    return wrap(v, 20)


def signed32(v):
    return wrap(v, 32)


def bitlen(v):
    return v.bit_length() if v >= 0 else (-v - 1).bit_length()


def bitrev6(r):
    k = 0
    for bit in range(6):
        k = (k << 1) | ((r >> bit) & 1)
    return k


# POLYPHASE FIR

def window(taps=3):
    """The 64 * taps window coefficients H[k], 12-bit signed."""
    size = 64 * taps
    w = []
    for k in range(size):
        x = (k + 0.5 - size / 2) / 64
        sinc = math.sin(math.pi * x) / (math.pi * x)
        w.append(sinc * math.sin(math.pi * (k + 0.5) / size) ** 2)
    peak = max(w)
    return [round_half_away(2047 * v / peak) for v in w]


WINDOW = window()


class Fir:
    """Polyphase FIR over frames of 128 samples, with three or four taps.

    Tap t multiplies the frame t frames back by H[64 * (taps - 1 - t) + n],
    where H is the window of that tap count.
    """

    def __init__(self, taps=3):
        assert taps in (3, 4)
        self.taps = taps
        self.window = window(taps)
        self.restart()

    def restart(self):
        self.history = [[(0, 0)] * FRAME for _ in range(self.taps - 1)]

    def push_frame(self, frame):
        assert len(frame) == FRAME
        assert all(-128 <= v <= 127 for sample in frame for v in sample)
        frames = [list(frame)] + self.history
        out = []
        for p in range(FRAME):
            n = p >> 1
            acc_i = 0
            acc_q = 0
            for t in range(self.taps):
                h = self.window[64 * (self.taps - 1 - t) + n]
                i, q = frames[t][p]
                acc_i += h * i
                acc_q += h * q
            out.append(((acc_i + 8) >> 4, (acc_q + 8) >> 4))
        self.history = frames[:self.taps - 1]
        return out


# FFT

def twiddle(L, m):
    """W_L^m as (wr, wi) with 14 fractional bits."""
    angle = 2 * math.pi * m / L
    return (round_half_away(16384 * math.cos(angle)),
            round_half_away(-16384 * math.sin(angle)))


class _Clamps:
    def __init__(self):
        self.count = 0

    def sat16(self, v):
        s = sat16(v)
        if s != v:
            self.count += 1
        return s


def fft64_clamps(samples):
    """fft64, also returning how many components sat16 clamped."""
    assert len(samples) == 64
    clamps = _Clamps()
    a = [tuple(s) for s in samples]

    def half(u, v):
        return (clamps.sat16((u[0] + v[0] + 1) >> 1),
                clamps.sat16((u[1] + v[1] + 1) >> 1))

    def diff(u, v):
        return (clamps.sat16((u[0] - v[0] + 1) >> 1),
                clamps.sat16((u[1] - v[1] + 1) >> 1))

    for L in (64, 16, 4):
        h = L // 2
        q = L // 4
        for o in range(0, 64, L):

            # butterfly I
            for j in range(h):
                u = a[o + j]
                v = a[o + j + h]
                a[o + j] = half(u, v)
                a[o + j + h] = diff(u, v)

            # butterfly II
            for b in (0, 1):
                for j in range(q):
                    top = o + b * h + j
                    u = a[top]
                    v = a[top + q]
                    if b == 1:
                        v = (v[1], -v[0])
                    a[top] = half(u, v)
                    a[top + q] = diff(u, v)

            # twiddle
            if L == 4:
                continue
            for b in (0, 1):
                for g in (0, 1):
                    for j in range(q):
                        r = o + b * h + g * q + j
                        wr, wi = twiddle(L, j * (b + 2 * g))
                        xr, xi = a[r]
                        a[r] = (clamps.sat16((xr * wr - xi * wi + 8192) >> 14),
                                clamps.sat16((xr * wi + xi * wr + 8192) >> 14))
    return a, clamps.count


def fft64(samples):
    """64-point transform of one polarization, entry r holding channel bitrev6(r)."""
    return fft64_clamps(samples)[0]


def fft_frame(fir_out):
    """The 128 FFT words of a frame in delivery order: r = 0..63, X then Y."""
    assert len(fir_out) == FRAME
    x = fft64(fir_out[0::2])
    y = fft64(fir_out[1::2])
    words = []
    for r in range(64):
        words.append(x[r])
        words.append(y[r])
    return words


# JONES STAGE

def jones(x, y, row_x, row_y):
    """(X', Y') of one channel pair from the 16-bit rows of the bank in use."""

    def apply(row):
        (ar, ai), (br, bi) = row
        ar >>= 4
        ai >>= 4
        br >>= 4
        bi >>= 4
        re = ar * x[0] - ai * x[1] + br * y[0] - bi * y[1]
        im = ar * x[1] + ai * x[0] + br * y[1] + bi * y[0]
        return sat16((re + 512) >> 10), sat16((im + 512) >> 10)

    return apply(row_x), apply(row_y)


def pack_row(row):
    """64-bit macro word of a row ((A.re, A.im), (B.re, B.im))."""
    (ar, ai), (br, bi) = row
    word = 0
    for part in (ar, ai, br, bi):
        word = (word << 16) | (part & 0xFFFF)
    return word


def unpack_row(word):
    parts = [wrap((word >> shift) & 0xFFFF, 16) for shift in (48, 32, 16, 0)]
    return (parts[0], parts[1]), (parts[2], parts[3])


def pack_word(value):
    """32-bit word of a complex value, real part in the upper half."""
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def unpack_word(word):
    return wrap(word >> 16, 16), wrap(word, 16)


def pack_sample(sample):
    """16-bit in_data of an (I, Q) sample."""
    return ((sample[0] & 0xFF) << 8) | (sample[1] & 0xFF)


def unpack_sample(word):
    return wrap(word >> 8, 8), wrap(word, 8)


def identity_bank():
    return [IDENTITY_X] * CHANNELS, [IDENTITY_Y] * CHANNELS


def jones_frame(words, bank_x, bank_y):
    """Jones outputs of one frame as (channel, X', Y') in delivery order."""
    pairs = []
    for r in range(64):
        k = bitrev6(r)
        xo, yo = jones(words[2 * r], words[2 * r + 1], bank_x[k], bank_y[k])
        pairs.append((k, xo, yo))
    return pairs


# CORRELATOR

def requant(v, shift):
    if shift == 0:
        return clamp(v, -7, 7)
    return clamp((v + (1 << (shift - 1))) >> shift, -7, 7)


def products(xq, yq):
    """(XX, YY, XY.re, XY.im) of requantized (re, im) pairs, XY meaning X Y*."""
    xr, xi = xq
    yr, yi = yq
    return (xr * xr + xi * xi,
            yr * yr + yi * yi,
            xr * yr + xi * yi,
            xi * yr - xr * yi)


def frame_products(pairs, shift):
    """Products of one frame indexed by channel."""
    result = [None] * CHANNELS
    for k, xo, yo in pairs:
        xq = (requant(xo[0], shift), requant(xo[1], shift))
        yq = (requant(yo[0], shift), requant(yo[1], shift))
        result[k] = products(xq, yq)
    return result


# SOLVER

def _circular(x, y, z, i, vectoring):
    if vectoring:
        d = 1 if y < 0 else -1
    else:
        d = -1 if z < 0 else 1
    return (wrap20(x - d * (y >> i)),
            wrap20(y + d * (x >> i)),
            wrap_angle(z - d * ATAN[i]))


def _linear(x, y, z, i):
    d = 1 if y < 0 else -1
    return x, wrap20(y + d * (x >> i)), wrap_angle(z - d * (1 << (16 - i)))


def _multiply_row(row, cr, ci):
    out = []
    clamped = False
    for jr, ji in row:
        re = (jr * cr - ji * ci + (1 << 15)) >> 16
        im = (jr * ci + ji * cr + (1 << 15)) >> 16
        if sat16(re) != re or sat16(im) != im:
            clamped = True
        out.append((sat16(re), sat16(im)))
    return tuple(out), clamped


def solve_channel(sxx, syy, sxy_re, sxy_im, mu_shift, solver_min, row_x, row_y):
    """One channel of a solve: the new shadow rows and the CORDIC trace.

    trace[c] is (cordic_x, cordic_y, cordic_z) at the end of slot cycle c,
    as signed 20-bit values:
      0         (Sr, Si, 0), the shifted Sxy before the fold
      1         the folded start of the vectoring, z = 0 or -2^19
      2 to 9    vectoring after micro-rotations 2(c-2) and 2(c-2)+1
      10 to 17  linear vectoring after micro-rotations 2(c-10) and
                2(c-10)+1, with x held at SyyK
      18        (m, 0, phi >>> MU_SHIFT)
      19        ((m * 39797) >>> 16, 0, phi >>> MU_SHIFT)
      20 to 27  rotation after micro-rotations 2(c-20) and 2(c-20)+1,
                so cycle 27 holds c
    Cycle 0 of the next channel overwrites c, so the update takes its copy
    in that cycle. The CORDIC runs the same way for a skipped channel, and
    only the update copies the rows instead.
    """
    sxx = signed32(sxx)
    syy = signed32(syy)
    sxy_re = signed32(sxy_re)
    sxy_im = signed32(sxy_im)
    trace = []

    # normalize
    shift = max(bitlen(sxy_re), bitlen(sxy_im), bitlen(syy)) - 16
    if shift >= 0:
        sr, si, syn = sxy_re >> shift, sxy_im >> shift, syy >> shift
    else:
        sr, si, syn = sxy_re << -shift, sxy_im << -shift, syy << -shift
    trace.append((sr, si, 0))
    folded = sr < 0
    if folded:
        x, y, z = -sr, -si, PI
    else:
        x, y, z = sr, si, 0
    trace.append((x, y, z))
    syy_k = (syn * GAIN_K) >> 14

    # circular vectoring
    for i in range(16):
        x, y, z = _circular(x, y, z, i, vectoring=True)
        if i & 1:
            trace.append((x, y, z))
    phi = z
    magnitude = x

    # linear vectoring
    x, y, z = syy_k, magnitude, 0
    for i in range(16):
        x, y, z = _linear(x, y, z, i)
        if i & 1:
            trace.append((x, y, z))
    gain = z

    # rotation set-up
    m = (1 << 16) + ((gain - (1 << 16)) >> mu_shift)
    angle = phi >> mu_shift
    trace.append((wrap20(m), 0, angle))
    x, y, z = wrap20((m * INV_K) >> 16), 0, angle
    trace.append((x, y, z))

    # circular rotation
    for i in range(16):
        x, y, z = _circular(x, y, z, i, vectoring=False)
        if i & 1:
            trace.append((x, y, z))
    cr, ci = x, y

    # update
    skipped = sxx <= 0 or syy <= 0 or sxx < solver_min or syy < solver_min
    if skipped:
        new_y, saturated = tuple(row_y), False
    else:
        new_y, saturated = _multiply_row(row_y, cr, ci)

    assert len(trace) == SLOT
    return {
        'row_x': tuple(row_x),
        'row_y': new_y,
        'skipped': skipped,
        'saturated': saturated,
        'phi': phi,
        'g': gain,
        'c': (cr, ci),
        'shift': shift,
        'folded': folded,
        'syy_k': syy_k,
        'm': m,
        'trace': trace,
    }


def solve(sums, bank_x, bank_y, mu_shift, solver_min):
    """A whole solve of 64 channels from the active bank's rows.

    Cycles count from S, slot cycle 0 of channel 0. trace[t] holds the
    CORDIC registers at the end of cycle S + t for t = 0..1791. Outside
    these cycles the registers are not defined.
    """
    channels = []
    trace = []
    for k in range(CHANNELS):
        sxx, syy, sxy_re, sxy_im = sums[k]
        result = solve_channel(sxx, syy, sxy_re, sxy_im, mu_shift, solver_min,
                               bank_x[k], bank_y[k])
        channels.append(result)
        trace.extend(result['trace'])
    return {
        'bank_x': [c['row_x'] for c in channels],
        'bank_y': [c['row_y'] for c in channels],
        'skipped': sum(c['skipped'] for c in channels),
        'saturated': sum(c['saturated'] for c in channels),
        'channels': channels,
        'write_cycles': [SLOT * k + WRITE_OFFSET for k in range(CHANNELS)],
        'end_cycle': SOLVE_END,
        'trace': trace,
    }


# DIODE SEQUENCER

class Sequencer:
    """Diode periods over frames at the correlator input.

    step() takes one frame and returns (state, diode, first, closed), where
    state is 'idle', 'blank' or 'accum', first marks the period's first
    accumulated frame and closed its last one.
    """

    def __init__(self, blank_frames, accum_frames, corr_en=True, hold=False):
        assert 16 <= blank_frames <= 255
        assert 1 <= accum_frames <= 65535
        self.blank_frames = blank_frames
        self.accum_frames = accum_frames
        self.corr_en = corr_en
        self.hold = hold
        self.held = False
        self.position = None

    def restart(self):
        self.position = None

    def step(self):
        if self.position is None:
            if not self.corr_en or self.held:
                return 'idle', 0, False, False
            self.position = 0
        half_length = self.blank_frames + self.accum_frames
        diode = 1 if self.position < half_length else 0
        within = self.position % half_length
        state = 'blank' if within < self.blank_frames else 'accum'
        first = self.position == self.blank_frames
        closed = self.position == 2 * half_length - 1
        self.position += 1
        if closed:
            self.position = None
            if self.hold:
                self.held = True
        return state, diode, first, closed


# WHOLE BLOCK

class Block:
    """Frame-level model of the block for a fixed configuration.

    Frames are numbered by their index in the input list, which is also
    their number at the FFT output, the Jones input and the correlator
    input. A solver swap takes effect at the frame swap_delay frames after
    the period's last accumulated frame (16 at the full input rate), or at
    the frames given in swap_frames, one for each solve in order.
    """

    def __init__(self, req_shift=6, blank_frames=16, accum_frames=64,
                 mu_shift=3, solver_min=1, out_en=True, corr_en=True,
                 solver_en=True, hold=False, banks=None, taps=3,
                 swap_delay=16, swap_frames=None, other_window=2):
        self.req_shift = req_shift
        self.blank_frames = blank_frames
        self.accum_frames = accum_frames
        self.mu_shift = mu_shift
        self.solver_min = solver_min
        self.out_en = out_en
        self.corr_en = corr_en
        self.solver_en = solver_en
        self.hold = hold
        self.taps = taps
        self.swap_delay = swap_delay
        self.swap_frames = None if swap_frames is None else list(swap_frames)
        self.other_window = other_window
        if banks is None:
            banks = [identity_bank(), identity_bank()]
        self.initial_banks = [(list(b[0]), list(b[1])) for b in banks]

    def schedule(self, count, restarts=()):
        """Sequencer state and diode of each frame, without sample data."""
        sequencer = Sequencer(self.blank_frames, self.accum_frames,
                              self.corr_en, self.hold)
        states = []
        for f in range(count):
            if f in restarts:
                sequencer.restart()
            if f + 1 in restarts:
                states.append((None, None))
                continue
            state, diode, _, _ = sequencer.step()
            states.append((state, diode))
        return states

    def run(self, frames, restarts=()):
        """Run the input frames through the block.

        restarts holds the indices of frames that begin after a restart.
        The frame before a restart is lost: its output is not completed and
        the sequencer does not see it. Returns a dict with 'frames' (one
        record per input frame), 'periods', 'period_count', 'banks' and
        'active'.
        """
        restarts = set(restarts)
        fir = Fir(self.taps)
        sequencer = Sequencer(self.blank_frames, self.accum_frames,
                              self.corr_en, self.hold)
        banks = [(list(b[0]), list(b[1])) for b in self.initial_banks]
        active = 0
        swaps = []          # pending (frame, new bank index)
        solve_index = 0
        period = None
        periods = []
        sums = [(0, 0, 0, 0)] * CHANNELS
        records = []

        for f, frame in enumerate(frames):
            if f in restarts:
                fir.restart()
                sequencer.restart()
                if period is not None:
                    period['dropped'] = True
                    periods.append(period)
                    period = None
            lost = f + 1 in restarts
            words = fft_frame(fir.push_frame(frame))

            # swap at the Jones input
            while swaps and swaps[0][0] <= f:
                active = swaps.pop(0)[1]

            bank_x, bank_y = banks[active]
            pairs = jones_frame(words, bank_x, bank_y)
            record = {
                'frame': f,
                'bank': active,
                'pairs': pairs,
                'other': None,
                'words': words,
                'lost': lost,
                'delivered': bool(self.out_en) and not lost,
                'state': None,
                'diode': None,
                'period': None,
            }
            records.append(record)
            if lost:
                continue

            # sequencer and sums
            state, diode, first, closed = sequencer.step()
            record['state'] = state
            record['diode'] = diode
            if state == 'idle':
                continue
            if period is None:
                period = {
                    'index': len(periods),
                    'start': f,
                    'on_frames': [],
                    'off_frames': [],
                    'close': None,
                    'dropped': False,
                    'sums': None,
                    'bank': active,
                    'rows': None,
                    'solve': None,
                    'swap_frame': None,
                }
            record['period'] = period['index']
            if state == 'accum':
                (period['on_frames'] if diode else period['off_frames']).append(f)
                sign = 1 if diode else -1
                new = []
                for k, p in enumerate(frame_products(pairs, self.req_shift)):
                    base = (0, 0, 0, 0) if first else sums[k]
                    new.append(tuple(signed32(s + sign * v) for s, v in zip(base, p)))
                sums = new
            if not closed:
                continue

            # period close, solve and swap
            period['close'] = f
            period['sums'] = list(sums)
            period['bank'] = active
            period['rows'] = (bank_x, bank_y)
            if self.solver_en:
                assert not swaps, 'a period closed while a swap was pending'
                result = solve(sums, bank_x, bank_y, self.mu_shift, self.solver_min)
                shadow = 1 - active
                banks[shadow] = (result['bank_x'], result['bank_y'])
                if self.swap_frames is not None:
                    at = self.swap_frames[solve_index]
                else:
                    at = f + self.swap_delay
                solve_index += 1
                swaps.append((at, shadow))
                period['solve'] = result
                period['swap_frame'] = at
            periods.append(period)
            period = None

        if period is not None:
            periods.append(period)
        self._other_outputs(records, periods)
        return {
            'frames': records,
            'periods': periods,
            'period_count': sum(1 for p in periods if p['close'] is not None),
            'banks': banks,
            'active': active,
        }

    def _other_outputs(self, records, periods):
        # Frames near a swap also get their outputs under the other bank,
        # because the swap frame rests on cycle timing.
        for period in periods:
            at = period['swap_frame']
            if at is None:
                continue
            for f in range(at - self.other_window, at + self.other_window):
                if not 0 <= f < len(records):
                    continue
                record = records[f]
                if f < at:
                    bank_x = period['solve']['bank_x']
                    bank_y = period['solve']['bank_y']
                else:
                    bank_x, bank_y = period['rows']
                record['other'] = jones_frame(record['words'], bank_x, bank_y)
