import cmath
import math
import random
import statistics
import sys

import numpy as np

import pfb_model as m

results = {'passed': 0, 'failed': 0}


def check(name, condition, detail=''):
    if condition:
        results['passed'] += 1
    else:
        results['failed'] += 1
        print('FAIL', name, detail)


def fft_error(samples):
    out = m.fft64(samples)
    ref = np.fft.fft(np.array([complex(re, im) for re, im in samples])) / 64
    error = 0.0
    for r in range(64):
        k = m.bitrev6(r)
        error = max(error, abs(out[r][0] - ref[k].real), abs(out[r][1] - ref[k].imag))
    return out, error


def expected_c(g, phi_degrees, mu_shift):
    mu = 2.0 ** -mu_shift
    return (1 + mu * (g - 1)) * cmath.exp(1j * math.radians(phi_degrees) * mu)


def spec_solve(sxx, syy, sxy_re, sxy_im, mu_shift, minimum, row_y):
    # written again from the steps of the specification, without the trace
    def signed20(v):
        return (v + (1 << 19)) % (1 << 20) - (1 << 19)

    def length(v):
        return len(bin(v if v >= 0 else -v - 1)) - 2 if v not in (0, -1) else 0

    s = max(length(sxy_re), length(sxy_im), length(syy)) - 16
    scale = (lambda v: v >> s) if s >= 0 else (lambda v: v * 2 ** -s)
    sr, si, syn = scale(sxy_re), scale(sxy_im), scale(syy)
    x, y, z = (-sr, -si, -(1 << 19)) if sr < 0 else (sr, si, 0)
    syy_k = (syn * 26981) >> 14
    atan = [round(math.atan(2.0 ** -i) * (1 << 20) / (2 * math.pi)) for i in range(16)]
    for i in range(16):
        d = 1 if y < 0 else -1
        x, y, z = x - d * (y >> i), y + d * (x >> i), signed20(z - d * atan[i])
    phi, magnitude = z, x
    x, y, z = syy_k, magnitude, 0
    for i in range(16):
        d = 1 if y < 0 else -1
        y, z = y + d * (x >> i), z - d * 2 ** (16 - i)
    g = z
    m_value = 65536 + ((g - 65536) >> mu_shift)
    x, y, z = (m_value * 39797) >> 16, 0, phi >> mu_shift
    for i in range(16):
        d = -1 if z < 0 else 1
        x, y, z = x - d * (y >> i), y + d * (x >> i), signed20(z - d * atan[i])
    if min(sxx, syy) <= 0 or min(sxx, syy) < minimum:
        return phi, g, (x, y), row_y, False
    new = []
    wide = []
    for jr, ji in row_y:
        wide += [(jr * x - ji * y + 32768) >> 16, (jr * y + ji * x + 32768) >> 16]
        new.append((m.sat16(wide[-2]), m.sat16(wide[-1])))
    return phi, g, (x, y), tuple(new), any(v != m.sat16(v) for v in wide)


def synthetic(g, phi_degrees, syy):
    ratio = g * cmath.exp(1j * math.radians(phi_degrees))
    sxy = ratio * syy
    return int(round(sxy.real)), int(round(sxy.imag))


# WINDOW
for taps in (3, 4):
    H = m.window(taps)
    size = 64 * taps
    check('window length, %d taps' % taps, len(H) == size)
    check('window symmetric, %d taps' % taps, all(H[k] == H[size - 1 - k] for k in range(size)))
    check('window peak, %d taps' % taps, H[size // 2 - 1] == 2047 and H[size // 2] == 2047
          and max(H) == 2047)
    check('window 12 bits, %d taps' % taps, all(-2048 <= h <= 2047 for h in H))
check('window default three taps', m.WINDOW == m.window(3) and len(m.window()) == 192)
check('three-tap window is not the four-tap one cut', m.window(3) != m.window(4)[64:])

# TWIDDLES
check('twiddle W64^0', m.twiddle(64, 0) == (16384, 0))
check('twiddle W64^16', m.twiddle(64, 16) == (0, -16384))
check('twiddle W16^2', m.twiddle(16, 2) == (11585, -11585))
check('twiddle W64^40', m.twiddle(64, 40) == (-11585, 11585))

# BIT REVERSAL
check('bitrev6 order', [m.bitrev6(r) for r in range(4)] == [0, 32, 16, 48])
check('bitrev6 involution', all(m.bitrev6(m.bitrev6(r)) == r for r in range(64)))

# FFT IMPULSES
for n0 in (0, 1, 17, 63):
    samples = [(0, 0)] * 64
    samples[n0] = (32000, -12800)
    out, error = fft_error(samples)
    check('fft impulse at %d' % n0, error <= 2, 'error %.2f' % error)
out = m.fft64([(32000, 0)] + [(0, 0)] * 63)
check('fft impulse flat', all(v == (500, 0) for v in out), str(out[:4]))

# FFT TONES
for k in range(64):
    samples = [(round(20000 * math.cos(2 * math.pi * k * n / 64)),
                round(20000 * math.sin(2 * math.pi * k * n / 64))) for n in range(64)]
    out, error = fft_error(samples)
    peak = max(range(64), key=lambda r: out[r][0] ** 2 + out[r][1] ** 2)
    rest = max(abs(v) for r in range(64) if r != peak for v in out[r])
    check('fft tone %d' % k, error <= 3 and peak == m.bitrev6(k) and rest <= 3,
          'error %.2f peak %d rest %d' % (error, peak, rest))

# FFT FULL SCALE
rng = random.Random(7)
worst = 0.0
clamps = 0
for trial in range(200):
    samples = []
    for n in range(64):
        radius = 32767 * math.sqrt(rng.random()) if trial % 2 else 32767
        angle = rng.uniform(0, 2 * math.pi)
        samples.append((int(radius * math.cos(angle)), int(radius * math.sin(angle))))
    clamps += m.fft64_clamps(samples)[1]
    worst = max(worst, fft_error(samples)[1])
check('fft full scale without clamp', clamps == 0, '%d clamps' % clamps)
check('fft full scale error', worst <= 4, 'error %.2f' % worst)

for taps in (3, 4):
    fir = m.Fir(taps)
    clamps = 0
    for trial in range(20):
        noise = [(rng.randint(-128, 127), rng.randint(-128, 127)) for p in range(128)]
        fir_out = fir.push_frame(noise)
        clamps += m.fft64_clamps(fir_out[0::2])[1] + m.fft64_clamps(fir_out[1::2])[1]
    check('fft of full-scale FIR output without clamp, %d taps' % taps, clamps == 0,
          '%d clamps' % clamps)

# FIR
check('fir default three taps', m.Fir().taps == 3 and m.Block().taps == 3)

impulse = [(0, 0)] * 128
impulse[40] = (127, -128)
n = 40 >> 1
for taps in (3, 4):
    H = m.window(taps)
    fir = m.Fir(taps)
    outputs = [fir.push_frame(impulse)] + [fir.push_frame([(0, 0)] * 128) for _ in range(taps)]
    good = True
    for t in range(taps + 1):
        h = H[64 * (taps - 1 - t) + n] if t < taps else 0
        want = ((h * 127 + 8) >> 4, (h * -128 + 8) >> 4)
        good = good and outputs[t][40] == want
        good = good and all(outputs[t][p] == (0, 0) for p in range(128) if p != 40)
    check('fir impulse response, %d taps' % taps, good)

    fir.push_frame([(100, 100)] * 128)
    fir.restart()
    check('fir restart clears history, %d taps' % taps,
          fir.push_frame([(0, 0)] * 128) == [(0, 0)] * 128)

    fir = m.Fir(taps)
    for step in range(taps):
        out_frame = fir.push_frame([(-128 if H[64 * step + (p >> 1)] >= 0 else 127,) * 2
                                    for p in range(128)])
    peak = max(abs(v) for sample in out_frame for v in sample)
    bound = max(sum(abs(H[64 * t + n]) for t in range(taps)) for n in range(64)) * 128 // 16
    check('fir worst case within 16 bits, %d taps' % taps, bound - 16 <= peak <= 32767,
          '%d %d' % (peak, bound))

# JONES
rng = random.Random(3)
identity_ok = True
for trial in range(200):
    x = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
    y = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
    identity_ok = identity_ok and m.jones(x, y, m.IDENTITY_X, m.IDENTITY_Y) == (x, y)
check('jones identity', identity_ok)
check('jones exchange', m.jones((100, -7), (-3, 9), ((0, 0), (16384, 0)), ((16384, 0), (0, 0)))
      == ((-3, 9), (100, -7)))
check('jones times j', m.jones((100, -7), (0, 0), ((0, 16384), (0, 0)), m.IDENTITY_Y)[0] == (7, 100))
check('jones truncation', m.jones((1024, 0), (0, 0), ((16399, 0), (0, 0)), m.IDENTITY_Y)[0] == (1024, 0))
check('jones rounds half up', m.jones((1, -1), (-1, 1), ((8192, 0), (0, 0)), ((0, 0), (8192, 0)))
      == ((1, 0), (0, 1)))
check('jones saturation', m.jones((32767, 32767), (32767, 0), ((32767, 0), (32767, 0)),
                                  m.IDENTITY_Y)[0] == (32767, 32767))

check('pack word', m.pack_word((-2, 5)) == 0xFFFE0005 and m.unpack_word(0xFFFE8000) == (-2, -32768))
check('pack sample', m.pack_sample((-128, 127)) == 0x807F and m.unpack_sample(0xFF01) == (-1, 1))

row = ((-2, 16384), (-32768, 32767))
word = m.pack_row(row)
check('pack row layout', word == 0xFFFE400080007FFF, hex(word))
check('unpack row', m.unpack_row(word) == row)

# REQUANTIZATION AND PRODUCTS
check('requant round', m.requant(100, 4) == 6 and m.requant(-24, 4) == -1 and m.requant(-25, 4) == -2)
check('requant clamp', m.requant(-32768, 4) == -7 and m.requant(32767, 15) == 1 and m.requant(9, 0) == 7)
check('products', m.products((3, -2), (1, 4)) == (13, 17, -5, -14))
check('products range', m.products((-7, 7), (7, -7)) == (98, 98, -98, 0))

# SOLVER CASES
for g, phi, mu in ((1.2, 30, 3), (1.0, 0, 3), (1.0, 170, 3), (1.0, -170, 3),
                   (0.7, -60, 1), (1.5, 95, 2), (0.9, 179, 5), (1.2, 30, 15)):
    syy = 400000
    sxy_re, sxy_im = synthetic(g, phi, syy)
    result = m.solve_channel(syy, syy, sxy_re, sxy_im, mu, 1, m.IDENTITY_X, m.IDENTITY_Y)
    phi_out = result['phi'] * 360 / (1 << 20)
    c = expected_c(g, phi, mu)
    new = result['row_y'][1]
    want = (16384 * c.real, 16384 * c.imag)
    name = 'solver g %.1f phi %d mu %d' % (g, phi, mu)
    check(name + ' phase', abs((phi_out - phi + 180) % 360 - 180) < 0.01, str(phi_out))
    check(name + ' gain', abs(result['g'] / 65536 - g) < 2e-4, str(result['g']))
    check(name + ' update', abs(new[0] - want[0]) <= 3 and abs(new[1] - want[1]) <= 3,
          '%s against (%.1f, %.1f)' % (new, want[0], want[1]))
    check(name + ' flags', not result['skipped'] and not result['saturated']
          and result['row_x'] == m.IDENTITY_X and result['row_y'][0] == (0, 0))
    check(name + ' trace', len(result['trace']) == 28
          and result['trace'][27][:2] == result['c']
          and result['trace'][19][1:] == (0, result['phi'] >> mu)
          and result['trace'][9][2] == result['phi']
          and result['trace'][17][2] == result['g'])

# fractional step against a non-identity row
row_y = ((3000, -2000), (12000, 5000))
result = m.solve_channel(10 ** 6, 10 ** 6, *synthetic(1.3, -45, 10 ** 6), 2, 1, m.IDENTITY_X, row_y)
c = expected_c(1.3, -45, 2)
good = True
for old, new in zip(row_y, result['row_y']):
    want = complex(*old) * c
    good = good and abs(new[0] - want.real) <= 3 and abs(new[1] - want.imag) <= 3
check('solver update of both Y coefficients', good, str(result['row_y']))

# skipped channels
rows = (((16000, 100), (-50, 7)), ((9, -9), (15000, -300)))
for name, sums, minimum in (('below SOLVER_MIN Sxx', (99, 5000, 4000, 0), 100),
                            ('below SOLVER_MIN Syy', (5000, 99, 80, 0), 100),
                            ('negative Syy', (5000, -5000, 4000, 0), 1),
                            ('zero Sxx', (0, 5000, 4000, 0), 0),
                            ('all zero', (0, 0, 0, 0), 0)):
    result = m.solve_channel(*sums, 3, minimum, *rows)
    check('solver skip ' + name, result['skipped'] and not result['saturated']
          and (result['row_x'], result['row_y']) == rows)
result = m.solve_channel(100, 100, 120, 0, 3, 100, *rows)
check('solver at SOLVER_MIN is solved', not result['skipped'])

# saturation
result = m.solve_channel(10 ** 6, 10 ** 6, 1900000, 0, 1, 1, m.IDENTITY_X, ((0, 0), (30000, 0)))
check('solver saturates', result['saturated'] and result['row_y'][1][0] == 32767,
      str(result['row_y']))
result = m.solve_channel(10 ** 6, 10 ** 6, 1900000, 0, 1, 1, m.IDENTITY_X, ((0, 0), (0, 30000)))
check('solver saturates the imaginary part', result['saturated'] and result['row_y'][1][1] == 32767
      and abs(result['row_y'][1][0]) <= 2,
      str(result['row_y']))
result = m.solve_channel(10 ** 6, 10 ** 6, 300000, 0, 1, 1, m.IDENTITY_X, ((0, 0), (-30000, 0)))
check('solver no saturation on shrink', not result['saturated'])
result = m.solve_channel(10 ** 6, 10 ** 6, 0, 1900000, 1, 1, m.IDENTITY_X, ((0, 0), (0, -32768)))
check('solver saturates both parts', result['saturated'] and result['row_y'][1] == (32767, -32768),
      str(result['row_y']))

# normalize at the extremes
for name, sums, g, phi, tolerance in (
        ('near 2^31', (2 ** 31 - 1, 2 ** 31 - 1, -(2 ** 31), 0), 1.0, 180, 0.05),
        ('near 2^31 quadrant', (2 ** 31 - 1, 2 ** 31 - 1, -1518500250, 1518500249), 1.0, 135, 0.05),
        ('near 2^31 small gain', (2 ** 31 - 1, 2 ** 31 - 1, 2 ** 28, -(2 ** 28)), 0.17678, -45, 0.05),
        ('one', (1, 1, 1, 0), 1.0, 0, 0.05),
        ('two', (2, 2, 0, 2), 1.0, 90, 0.05),
        ('three', (3, 3, -2, -2), 0.94281, -135, 0.05),
        ('tiny Sxy', (5, 40000, 3, -4), 0.000125, -53.13, 10)):
    result = m.solve_channel(*sums, 3, 1, m.IDENTITY_X, m.IDENTITY_Y)
    phi_out = result['phi'] * 360 / (1 << 20)
    within = all(-(1 << 16) <= v < (1 << 16) for v in result['trace'][0][:2])
    check('normalize ' + name, within and abs((phi_out - phi + 180) % 360 - 180) < tolerance
          and abs(result['g'] / 65536 - g) < 3e-4 * max(1, tolerance),
          'phi %.4f g %.6f shift %d' % (phi_out, result['g'] / 65536, result['shift']))

# second reading of the arithmetic
rng = random.Random(17)
rows = (((-1234, 5678), (16384, -300)), ((0, 29000), (-31000, 0)))
agree = True
saturated = 0
for trial in range(1500):
    sums = tuple(rng.randint(-2 ** 31, 2 ** 31 - 1) >> rng.randint(0, 31) for i in range(4))
    if trial % 3:
        sums = (abs(sums[0]), abs(sums[1])) + sums[2:]
    mu = rng.randint(1, 15)
    minimum = rng.choice((0, 1, 1000))
    row_y = rows[trial % 2]
    result = m.solve_channel(*sums, mu, minimum, m.IDENTITY_X, row_y)
    want = spec_solve(*sums, mu, minimum, row_y)
    agree = agree and (result['phi'], result['g'], result['c'], result['row_y'],
                       result['saturated']) == want
    saturated += result['saturated']
check('solver against a second reading', agree and saturated > 20, '%d saturated' % saturated)

# x and y never wrap
rng = random.Random(13)
top = 2 ** 31 - 1
bottom = -(2 ** 31)
cases = [(top, bottom, bottom, bottom), (top, bottom, top, top), (1, top, 0, 0), (1, 1, top, top),
         (1, bottom, top, 0)]
for trial in range(300):
    cases.append(tuple(rng.randint(-2 ** 31, 2 ** 31 - 1) >> rng.randint(0, 31) for i in range(4)))
wrapping = m.wrap20
traces = []
for sums in cases:
    for mu in (1, 15):
        traces.append(m.solve_channel(*sums, mu, 1, m.IDENTITY_X, m.IDENTITY_Y)['trace'])
m.wrap20 = lambda v: v
try:
    wide = [m.solve_channel(*sums, mu, 1, m.IDENTITY_X, m.IDENTITY_Y)['trace']
            for sums in cases for mu in (1, 15)]
finally:
    m.wrap20 = wrapping
check('cordic x and y stay within 20 bits', traces == wide)

# WHOLE SOLVE
rng = random.Random(11)
sums = []
for k in range(64):
    syy = rng.randint(-1000, 2 ** 31 - 1)
    sums.append((rng.randint(-1000, 2 ** 31 - 1), syy, rng.randint(-2 ** 31, 2 ** 31 - 1),
                 rng.randint(-2 ** 31, 2 ** 31 - 1)))
bank_x, bank_y = m.identity_bank()
result = m.solve(sums, bank_x, bank_y, 3, 1000)
check('solve timing', result['write_cycles'][0] == 43 and result['write_cycles'][63] == 1807
      and result['end_cycle'] == 1808 and len(result['trace']) == 1792)
check('solve counts', result['skipped'] == sum(1 for s in sums if min(s[0], s[1]) < 1000)
      and result['skipped'] + result['saturated'] <= 64)
check('solve per channel', all(result['trace'][28 * k + 27][:2] == result['channels'][k]['c']
                               for k in range(64)))

# BLOCK


def diode_frames(block, count, seed, ratio):
    rng = random.Random(seed)
    frames = []
    for state, diode in block.schedule(count):
        frame = []
        for n in range(64):
            d = complex(rng.gauss(0, 20), rng.gauss(0, 20)) if diode else 0
            x = complex(rng.gauss(0, 4), rng.gauss(0, 4)) + d
            y = complex(rng.gauss(0, 4), rng.gauss(0, 4)) + d * ratio
            for v in (x, y):
                frame.append((m.clamp(round(v.real), -128, 127), m.clamp(round(v.imag), -128, 127)))
        frames.append(frame)
    return frames


block = m.Block(req_shift=7, blank_frames=16, accum_frames=16, mu_shift=3)
frames = diode_frames(block, 2 * 64 + 24, 5, cmath.exp(-1j * math.pi / 6) / 1.2)
run = block.run(frames)
first, second = run['periods'][0], run['periods'][1]
check('block period frames', first['start'] == 0 and first['close'] == 63
      and first['on_frames'] == list(range(16, 32)) and first['off_frames'] == list(range(48, 64))
      and second['start'] == 64 and second['close'] == 127)
check('block diode', [r['diode'] for r in run['frames'][:64]] == [1] * 32 + [0] * 32)
check('block swap', first['swap_frame'] == 79 and second['swap_frame'] == 143
      and [r['bank'] for r in run['frames'][77:82]] == [0, 0, 1, 1, 1]
      and run['frames'][143]['bank'] == 0 and run['active'] == 0)
check('block other bank', run['frames'][76]['other'] is None and run['frames'][77]['other'] is not None
      and run['frames'][80]['other'] is not None and run['frames'][81]['other'] is None)

sums = [[0, 0, 0, 0] for _ in range(64)]
for f in first['on_frames'] + first['off_frames']:
    sign = 1 if f in first['on_frames'] else -1
    for k, p in enumerate(m.frame_products(run['frames'][f]['pairs'], 7)):
        for i in range(4):
            sums[k][i] += sign * p[i]
check('block sums', [tuple(s) for s in sums] == first['sums'])
bank_x, bank_y = m.identity_bank()
sums = [[0, 0, 0, 0] for _ in range(64)]
for f in second['on_frames'] + second['off_frames']:
    sign = 1 if f in second['on_frames'] else -1
    for k, p in enumerate(m.frame_products(run['frames'][f]['pairs'], 7)):
        for i in range(4):
            sums[k][i] += sign * p[i]
check('block sums restart each period', [tuple(s) for s in sums] == second['sums'])
check('block solve', m.solve(first['sums'], bank_x, bank_y, 3, 1)['bank_y'] == first['solve']['bank_y'])
check('block uses new bank', run['frames'][100]['pairs'] == m.jones_frame(
    run['frames'][100]['words'], first['solve']['bank_x'], first['solve']['bank_y']))
check('block other outputs', run['frames'][78]['other'] == m.jones_frame(
    run['frames'][78]['words'], first['solve']['bank_x'], first['solve']['bank_y'])
    and run['frames'][79]['other'] == m.jones_frame(run['frames'][79]['words'], bank_x, bank_y))

phis = [c['phi'] * 360 / (1 << 20) for c in first['solve']['channels']]
gains = [c['g'] / 65536 for c in first['solve']['channels']]
check('block measures the diode', abs(statistics.median(phis) - 30) < 3
      and abs(statistics.median(gains) - 1.2) < 0.1,
      'phi %.2f g %.3f' % (statistics.median(phis), statistics.median(gains)))

# restart
run = block.run(frames[:40], restarts=[30])
fresh = m.Block(req_shift=7, blank_frames=16, accum_frames=16).run(frames[30:31])
check('restart loses the frame before', run['frames'][29]['lost'] and not run['frames'][29]['delivered']
      and run['frames'][29]['diode'] is None)
check('restart clears the FIR', run['frames'][30]['pairs'] == fresh['frames'][0]['pairs'])
check('restart drops the period', run['periods'][0]['dropped'] and run['periods'][0]['close'] is None
      and run['periods'][1]['start'] == 30 and run['frames'][30]['diode'] == 1)
check('restart schedule', block.schedule(40, restarts=[30])
      == [(r['state'], r['diode']) for r in run['frames']])

# enables
run = m.Block(corr_en=False, out_en=False).run(frames[:3])
check('block disabled', all(r['state'] == 'idle' and r['diode'] == 0 and not r['delivered']
                            for r in run['frames']) and run['periods'] == [])
held = m.Block(blank_frames=16, accum_frames=1, hold=True)
run = held.run(frames[:60])
check('block hold', len(run['periods']) == 1 and run['frames'][34]['state'] == 'idle'
      and run['periods'][0]['swap_frame'] == 49 and run['frames'][49]['bank'] == 1)

print('%d passed, %d failed' % (results['passed'], results['failed']))
sys.exit(1 if results['failed'] else 0)
