# Bit-accurate model of one confirmation engine (cca_engine)

import math
from dataclasses import dataclass, field

# IEEE Std 802.11-2020, 17.3.3, equation (17-8): L-LTF on subcarriers -26 to 26
LTF_SEQUENCE = [
    1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1,
    0,
    1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1,
]

# 17.3.5.10: pilots of the SIGNAL symbol (polarity p0 = 1)
PILOTS = {-21: 1, -7: 1, 7: 1, 21: -1}

# 17.3.4.2, Table 17-6: RATE field (R1 in bit 0) to data bits per symbol
RATE_NDBPS = {0b1011: 24, 0b1111: 36, 0b1010: 48, 0b1110: 72,
              0b1001: 96, 0b1101: 144, 0b1000: 192, 0b1100: 216}

# CORDIC
CORDIC_STEPS = 12
CORDIC_ATAN = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(CORDIC_STEPS)]
CORDIC_BITS = 16

# stream scaling
GAIN_REFERENCE = 21
GAIN_MAX = 7
INPUT_BITS = 12
OUTPUT_SHIFT = 3
WORD_BITS = 14

# timing search, in 20 Msps samples from the first sample read
START_WORDS = 56
LAG_FIRST = 10
LAG_COUNT = 60
TAPS = 32

# equalizer and decoder
COEF_ONE = 512
COEF_MAX = 1023
PRODUCT_SHIFT = 9
CHANNEL_SHIFT = 2
SOFT_SHIFT = 4
SOFT_MAX = 7
METRIC_START = 32


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def cordic_vector(x, y):
    """Angle of x + jy in 1/65536 turns and the CORDIC magnitude."""
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ATAN[i]
        assert wrap(x, CORDIC_BITS) == x and wrap(y, CORDIC_BITS) == y, 'CORDIC overflow'
    return z & 0xFFFF, x


def cordic_rotate(x, y, z):
    """(x + jy) turned by z (1/65536 turns), with the CORDIC gain."""
    z = wrap(z, 16)
    if z >= 16384 or z < -16384:
        x, y, z = -x, -y, wrap(z + 32768, 16)
    for i in range(CORDIC_STEPS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ATAN[i]
        assert wrap(x, CORDIC_BITS) == x and wrap(y, CORDIC_BITS) == y, 'CORDIC overflow'
    return x, y


def magnitude_bits(re, im):
    # ones' complement magnitude, so that a value of n bits fits n + 1 signed bits
    return ((re ^ (re >> 63)) | (im ^ (im >> 63))).bit_length()


def normalize(re, im):
    shift = max(0, magnitude_bits(re, im) - 13)
    return re >> shift, im >> shift


def twiddle(e):
    e &= 63
    return (round(COEF_ONE * math.cos(2 * math.pi * e / 64)),
            -round(COEF_ONE * math.sin(2 * math.pi * e / 64)))


def multiply(value, coef):
    re = value[0] * coef[0] - value[1] * coef[1]
    im = value[0] * coef[1] + value[1] * coef[0]
    half = 1 << (PRODUCT_SHIFT - 1)
    return (saturate((re + half) >> PRODUCT_SHIFT, WORD_BITS),
            saturate((im + half) >> PRODUCT_SHIFT, WORD_BITS))


def dft4(a):
    t0 = (a[0][0] + a[2][0], a[0][1] + a[2][1])
    t1 = (a[0][0] - a[2][0], a[0][1] - a[2][1])
    t2 = (a[1][0] + a[3][0], a[1][1] + a[3][1])
    t3 = (a[1][0] - a[3][0], a[1][1] - a[3][1])
    y = [(t0[0] + t2[0], t0[1] + t2[1]),
         (t1[0] + t3[1], t1[1] - t3[0]),
         (t0[0] - t2[0], t0[1] - t2[1]),
         (t1[0] - t3[1], t1[1] + t3[0])]
    return [(v[0] >> 1, v[1] >> 1) for v in y]


def butterfly(mem, addresses, coefs, inputs=None):
    if inputs is None:
        inputs = [mem[a] for a in addresses]
    y = dft4(inputs)
    return [multiply(y[m], coefs[m]) for m in range(4)]


def stage_ops(stage):
    """Address and twiddle exponent lists of the 16 butterflies of a stage."""
    ops = []
    for index in range(16):
        if stage == 1:
            n = index
            addresses = [n + 16 * i for i in range(4)]
            exps = [n * m for m in range(4)]
        elif stage == 2:
            block, n = index >> 2, index & 3
            addresses = [16 * block + n + 4 * i for i in range(4)]
            exps = [4 * n * m for m in range(4)]
        else:
            addresses = [4 * index + i for i in range(4)]
            exps = [0] * 4
        ops.append((addresses, exps))
    return ops


def digit_reverse(k):
    return ((k & 3) << 4) | (k & 12) | (k >> 4)


def bin_of(carrier):
    return carrier % 64


def data_carrier(i):
    if i < 5:
        return i - 26
    if i < 18:
        return i - 25
    if i < 24:
        return i - 24
    if i < 30:
        return i - 23
    if i < 43:
        return i - 22
    return i - 21


def coded_address(k):
    """History of coded bit k (encoder order) to its transform address."""
    i = 3 * (k % 16) + k // 16
    return digit_reverse(bin_of(data_carrier(i)))


def ltf_reference_signs():
    import numpy as np
    spectrum = np.zeros(64, dtype=complex)
    for carrier, value in zip(range(-26, 27), LTF_SEQUENCE):
        spectrum[carrier % 64] = value
    body = np.fft.ifft(spectrum)
    return [(int(body[n].real < 0), int(body[n].imag < 0)) for n in range(TAPS)]


REFERENCE = ltf_reference_signs()


def ltf_signs():
    """L-LTF value of the subcarrier held at each transform address."""
    signs = [0] * 64
    for carrier, value in zip(range(-26, 27), LTF_SEQUENCE):
        signs[digit_reverse(bin_of(carrier))] = value
    return signs


LTF_SIGN = ltf_signs()


def parity_of(value):
    return bin(value).count("1") & 1


def encoder_bits(state, u):
    # state = {u(t-1) .. u(t-6)} with u(t-1) in bit 5
    reg = (u << 6) | state
    c0 = parity_of(reg & 0b1011011)
    c1 = parity_of(reg & 0b1111001)
    return c0, c1


def branch_labels():
    """Coded bits of the branch from {s[4:0], 0} into each state s."""
    labels = []
    for s in range(64):
        u = s >> 5
        prev = ((s & 31) << 1)
        # prev holds u(t-1) in bit 5 ... u(t-6) in bit 0
        labels.append(encoder_bits(prev, u))
    return labels


LABELS = branch_labels()


@dataclass
class Result:
    ok: int = 0
    rate: int = 0
    length: int = 0
    duration: int = 0
    lag: int = -1
    bits: int = 0
    soft: list = field(default_factory=list)
    angle: int = 0
    pilot_angle: int = 0
    gain: int = 0


def viterbi(soft):
    metrics = [0] + [METRIC_START] * 63
    decisions = []
    for t in range(24):
        q0, q1 = soft[2 * t], soft[2 * t + 1]
        h0, h1 = int(q0 > 0), int(q1 > 0)
        bm = {}
        for c0 in (0, 1):
            for c1 in (0, 1):
                bm[(c0, c1)] = (c0 != h0) * abs(q0) + (c1 != h1) * abs(q1)
        new = [0] * 64
        word = 0
        for s in range(64):
            p0 = (s & 31) << 1
            p1 = p0 | 1
            label = LABELS[s]
            bm0 = bm[label]
            bm1 = bm[(1 - label[0], 1 - label[1])]
            diff = (metrics[p1] + bm1 - metrics[p0] - bm0) & 255
            d = diff >> 7
            new[s] = ((metrics[p1] + bm1) if d else (metrics[p0] + bm0)) & 255
            word |= d << s
        metrics = new
        decisions.append(word)
    state = 0
    bits = 0
    for t in range(23, -1, -1):
        bits |= (state >> 5) << t
        d = (decisions[t] >> state) & 1
        state = ((state & 31) << 1) | d
    return bits


def check(bits):
    rate = bits & 15
    length = (bits >> 5) & 0xFFF
    parity_ok = parity_of(bits & 0x3FFFF) == 0
    tail_ok = (bits >> 18) == 0
    # an illegal RATE divides as 54 Mb/s; the duration then goes with res_ok low
    ndbps = RATE_NDBPS.get(rate, 216)
    reserved_ok = (bits >> 4) & 1 == 0
    ok = int(parity_ok and tail_ok and reserved_ok and length != 0 and rate in RATE_NDBPS)
    duration = 20 + 4 * (-(-(22 + 8 * length) // ndbps))
    return ok, rate, length, duration


def stream_sample(history, index, phase, gain):
    """20 Msps sample from 40 Msps samples index and index + 1."""
    i0, q0 = history(index)
    i1, q1 = history(index + 1)
    pi = saturate((i0 + i1) << gain, INPUT_BITS) << 2
    pq = saturate((q0 + q1) << gain, INPUT_BITS) << 2
    x, y = cordic_rotate(pi, pq, -(phase >> 4))
    return saturate(x >> OUTPUT_SHIFT, WORD_BITS), saturate(y >> OUTPUT_SHIFT, WORD_BITS)


def decode(history, job_count, corr_re, corr_im, trace=None):
    """Run one job. history(n) gives the 8-bit (I, Q) of sample n (any integer n)."""
    res = Result()

    # A C whose components are all 0 or -1 has no angle, so the job ends at once.
    if magnitude_bits(corr_re, corr_im) == 0:
        return res

    # frequency offset and gain from C
    angle, _ = cordic_vector(*normalize(corr_re, corr_im))
    step = wrap(angle, 16)
    gain = max(0, min(GAIN_MAX, (GAIN_REFERENCE - magnitude_bits(corr_re, corr_im)) >> 1))
    res.angle, res.gain = angle, gain

    first_word = (job_count >> 2) + START_WORDS
    first = 4 * first_word
    phase = 0
    samples = []

    def sample(r):
        while len(samples) <= r:
            nonlocal phase
            samples.append(stream_sample(history, first + 2 * len(samples), phase, gain))
            phase = (phase + step) & 0xFFFFF
        return samples[r]

    # timing search
    best, lag = -1, 0
    for tau in range(LAG_FIRST, LAG_FIRST + LAG_COUNT):
        a = b = 0
        for n in range(TAPS):
            x = sample(tau + n)
            si, sq = int(x[0] < 0), int(x[1] < 0)
            ri, rq = REFERENCE[n]
            a += (si == ri) + (sq == rq)
            b += (sq == ri) - (si == rq)
        metric = abs(a - 32) + abs(b)
        if metric > best:
            best, lag = metric, tau
    res.lag = lag
    delta = -8 if lag & 1 else -9

    # LTF capture: raw ring and the sums of the two symbols
    raw = [None] * 64
    sums = [None] * 64
    for r in range(lag + delta + 128):
        x = sample(r)
        old = raw[r & 63]
        raw[r & 63] = x
        sums[r & 63] = x if r < 64 else (x[0] + old[0], x[1] + old[1])
    sums = [(saturate(v[0], WORD_BITS), saturate(v[1], WORD_BITS)) for v in sums]

    # LTF transform: stage 1 from the sums (rotated by the window start), then in place
    start = (lag + delta) & 63
    est = [None] * 64
    for addresses, exps in stage_ops(1):
        inputs = [sums[(start + a) & 63] for a in addresses]
        out = butterfly(None, addresses, [twiddle(e) for e in exps], inputs)
        for a, v in zip(addresses, out):
            est[a] = v
    for addresses, exps in stage_ops(2):
        out = butterfly(est, addresses, [twiddle(e) for e in exps])
        for a, v in zip(addresses, out):
            est[a] = v
    for addresses, exps in stage_ops(3):
        out = butterfly(est, addresses, [(COEF_ONE * LTF_SIGN[a], 0) for a in addresses])
        for a, v in zip(addresses, out):
            est[a] = v

    # SIG transform, the equalizer product in the last stage
    sig_first = lag + delta + 144
    sig = [sample(sig_first + m) for m in range(64)]
    for stage in (1, 2):
        for addresses, exps in stage_ops(stage):
            out = butterfly(sig, addresses, [twiddle(e) for e in exps])
            for a, v in zip(addresses, out):
                sig[a] = v
    for addresses, exps in stage_ops(3):
        coefs = []
        for a in addresses:
            h = est[a]
            hr = max(-COEF_MAX, min(COEF_MAX, h[0] >> CHANNEL_SHIFT))
            hi = max(-COEF_MAX, min(COEF_MAX, h[1] >> CHANNEL_SHIFT))
            coefs.append((hr, -hi))
        out = butterfly(sig, addresses, coefs)
        for a, v in zip(addresses, out):
            sig[a] = v

    # residual phase from the pilots
    pr = pi = 0
    for carrier, sign in PILOTS.items():
        v = sig[digit_reverse(bin_of(carrier))]
        pr += sign * v[0]
        pi += sign * v[1]
    pilot_angle, _ = cordic_vector(*normalize(pr, pi))
    res.pilot_angle = pilot_angle
    cr, ci = twiddle((pilot_angle + 512) >> 10)

    # demap in decoder order
    soft = []
    half = 1 << (PRODUCT_SHIFT - 1)
    for k in range(48):
        v = sig[coded_address(k)]
        s = (v[0] * cr - v[1] * ci + half) >> PRODUCT_SHIFT
        soft.append(max(-SOFT_MAX, min(SOFT_MAX, s >> SOFT_SHIFT)))
    res.soft = soft

    res.bits = viterbi(soft)
    res.ok, res.rate, res.length, res.duration = check(res.bits)
    if trace is not None:
        trace.update(samples=samples, est=est, sig=sig, sums=sums, pilot=(pr, pi))
    return res


def last_word(job_count, lag):
    """History word (sample index / 4) that holds the last sample of the SIG window."""
    delta = -8 if lag & 1 else -9
    last = lag + delta + 144 + 63
    return (job_count >> 2) + START_WORDS + (last >> 1)
