# Legacy 802.11 PPDU per 20 MHz subchannel, at 40 Msps, in 12-bit samples

import numpy as np

FFT_SIZE = 64
GUARD = 16
SUBCARRIERS_USED = 52
CARRIER_HZ = 5.5e9
RATE_20 = 20e6
RATE_40 = 40e6

# IEEE Std 802.11-2020, 17.3.3 (PHY preamble), equation (17-6): L-STF on
# subcarriers -26 to 26, before the factor sqrt(13/6)
STF_TONES = {
    -24: 1 + 1j, -20: -1 - 1j, -16: 1 + 1j, -12: -1 - 1j, -8: -1 - 1j, -4: 1 + 1j,
    4: -1 - 1j, 8: -1 - 1j, 12: 1 + 1j, 16: 1 + 1j, 20: 1 + 1j, 24: 1 + 1j,
}

# IEEE Std 802.11-2020, 17.3.3, equation (17-8): L-LTF on subcarriers -26 to 26
LTF_SEQUENCE = [
    1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1,
    0,
    1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1,
]

# IEEE Std 802.11-2020, 17.3.5.10 (pilot subcarriers), equation (17-25):
# pilot polarity p0 to p126; p0 goes with the SIGNAL symbol
PILOT_POLARITY = [
    1, 1, 1, 1, -1, -1, -1, 1, -1, -1, -1, -1, 1, 1, -1, 1,
    -1, -1, 1, 1, -1, 1, 1, -1, 1, 1, 1, 1, 1, 1, -1, 1,
    1, 1, -1, 1, 1, -1, -1, 1, 1, 1, -1, 1, -1, -1, -1, 1,
    -1, 1, -1, -1, 1, -1, -1, 1, 1, 1, 1, 1, -1, -1, 1, 1,
    -1, -1, 1, -1, 1, -1, 1, 1, -1, -1, -1, 1, 1, -1, -1, -1,
    -1, 1, -1, -1, 1, -1, 1, 1, 1, 1, -1, 1, -1, 1, -1, 1,
    -1, -1, -1, -1, -1, 1, -1, 1, 1, -1, 1, -1, 1, 1, 1, -1,
    -1, 1, -1, -1, -1, 1, 1, 1, -1, -1, -1, -1, -1, -1, -1,
]

# pilot subcarriers and their base values, 17.3.5.10
PILOT_CARRIERS = (-21, -7, 7, 21)
PILOT_BASE = (1, 1, 1, -1)
DATA_CARRIERS = tuple(k for k in range(-26, 27) if k != 0 and k not in PILOT_CARRIERS)

# IEEE Std 802.11-2020, 17.3.4.2 (RATE field), Table 17-6: R1 to R4 and the
# data bits per OFDM symbol
RATE_BITS = {
    6: (1, 1, 0, 1), 9: (1, 1, 1, 1), 12: (0, 1, 0, 1), 18: (0, 1, 1, 1),
    24: (1, 0, 0, 1), 36: (1, 0, 1, 1), 48: (0, 0, 0, 1), 54: (0, 0, 1, 1),
}
DATA_BITS_PER_SYMBOL = {6: 24, 9: 36, 12: 48, 18: 72, 24: 96, 36: 144, 48: 192, 54: 216}

# 17.3.5.6, generators g0 = 133 and g1 = 171 (octal), K = 7. The octal's
# leading bit is the current input, so the masks over our shift register
# (current input in bit 0) are the 7-bit reversals.
def reverse7(value):
    return int(format(value, "07b")[::-1], 2)


GENERATOR_A = reverse7(0o133)
GENERATOR_B = reverse7(0o171)

# IEEE Std 802.11-2020, 21.3.7.5: legacy phase rotation per 20 MHz subchannel,
# lowest frequency first; 320 MHz repeats the 160 MHz pattern
ROTATION = {
    1: (1,),
    2: (1, 1j),
    4: (1, -1, -1, -1),
    8: (1, -1, -1, -1, 1, -1, -1, -1),
    16: (1, -1, -1, -1, 1, -1, -1, -1, 1, -1, -1, -1, 1, -1, -1, -1),
}


def scrambler_polarity():
    # x^7 + x^4 + 1 from all ones gives the pilot polarity sequence
    state = [1] * 7
    out = []
    for _ in range(127):
        bit = state[3] ^ state[6]
        state = [bit] + state[:6]
        out.append(1 - 2 * bit)
    return out


assert scrambler_polarity() == PILOT_POLARITY


def rate_field(rate_mbps):
    bits = RATE_BITS[rate_mbps]
    return bits[0] | bits[1] << 1 | bits[2] << 2 | bits[3] << 3


def txtime_us(rate_mbps, length):
    symbols = -(-(16 + 8 * length + 6) // DATA_BITS_PER_SYMBOL[rate_mbps])
    return 20 + 4 * symbols


def lsig_bits(rate_mbps, length):
    # 17.3.4: RATE, reserved, LENGTH (LSB first), even parity, six tail zeros
    bits = list(RATE_BITS[rate_mbps]) + [0]
    bits += [(length >> i) & 1 for i in range(12)]
    bits.append(sum(bits) & 1)
    bits += [0] * 6
    return np.array(bits, dtype=np.int64)


def convolutional_encode(bits):
    state = 0
    out = []
    for bit in bits:
        state = ((state << 1) | int(bit)) & 0x7F
        out.append(bin(state & GENERATOR_A).count("1") & 1)
        out.append(bin(state & GENERATOR_B).count("1") & 1)
    return np.array(out, dtype=np.int64)


def interleave(bits, coded_per_symbol=48):
    # 17.3.5.7, first permutation only: with BPSK the second is the identity
    out = np.zeros_like(bits)
    for k in range(coded_per_symbol):
        i = (coded_per_symbol // 16) * (k % 16) + k // 16
        out[i] = bits[k]
    return out


def tones_to_time(tones):
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    for carrier, value in tones.items():
        spectrum[carrier % FFT_SIZE] = value
    return np.fft.ifft(spectrum) * FFT_SIZE / np.sqrt(SUBCARRIERS_USED)


def ofdm_symbol(data48, pilot_index):
    tones = dict(zip(DATA_CARRIERS, data48))
    polarity = PILOT_POLARITY[pilot_index % 127]
    for carrier, base in zip(PILOT_CARRIERS, PILOT_BASE):
        tones[carrier] = base * polarity
    body = tones_to_time(tones)
    return np.concatenate([body[-GUARD:], body])


def legacy_stf():
    tones = {k: v * np.sqrt(13 / 6) for k, v in STF_TONES.items()}
    period = tones_to_time(tones)[:16]
    return np.tile(period, 10)


def legacy_ltf():
    tones = {k: v for k, v in zip(range(-26, 27), LTF_SEQUENCE) if v != 0}
    body = tones_to_time(tones)
    return np.concatenate([body[-32:], body, body])


def legacy_sig(rate_mbps, length):
    coded = interleave(convolutional_encode(lsig_bits(rate_mbps, length)))
    return ofdm_symbol(2.0 * coded - 1.0, 0)


def data_symbols(count, rng):
    # QPSK on the data carriers, so the data portion looks like noise
    symbols = []
    for index in range(count):
        values = (rng.choice([-1.0, 1.0], 48) + 1j * rng.choice([-1.0, 1.0], 48)) / np.sqrt(2)
        symbols.append(ofdm_symbol(values, index + 1))
    return np.concatenate(symbols) if symbols else np.zeros(0, dtype=complex)


def data_symbol_count(rate_mbps, length):
    return -(-(16 + 8 * length + 6) // DATA_BITS_PER_SYMBOL[rate_mbps])


def legacy_ppdu_20(rate_mbps, length, rng, symbols=None, preamble=True):
    # unit mean power at 20 Msps; symbols overrides the count that LENGTH gives
    if symbols is None:
        symbols = data_symbol_count(rate_mbps, length)
    parts = []
    if preamble:
        parts += [legacy_stf(), legacy_ltf(), legacy_sig(rate_mbps, length)]
    parts.append(data_symbols(symbols, rng))
    return np.concatenate(parts)


# Interpolation by 2: 31-tap half-band, Hamming-windowed sinc, taps summing to 2
# so that the zero-stuffed signal keeps unit gain at DC
INTERPOLATION_TAPS = 31


def interpolation_filter():
    n = np.arange(INTERPOLATION_TAPS) - INTERPOLATION_TAPS // 2
    taps = np.sinc(n / 2) * np.hamming(INTERPOLATION_TAPS)
    return taps * 2 / taps.sum()


def upsample(x20):
    stuffed = np.zeros(2 * len(x20), dtype=complex)
    stuffed[::2] = x20
    delay = INTERPOLATION_TAPS // 2
    full = np.convolve(stuffed, interpolation_filter())
    return full[delay:delay + len(stuffed)]


def frequency_offset(x40, ppm, first_index=0):
    step = 2 * np.pi * ppm * 1e-6 * CARRIER_HZ / RATE_40
    n = np.arange(len(x40)) + first_index
    return x40 * np.exp(1j * step * n)


def complex_noise(length, rms, rng):
    return (rng.standard_normal(length) + 1j * rng.standard_normal(length)) * rms / np.sqrt(2)


def quantize(x, bits=12):
    top = (1 << (bits - 1)) - 1
    i = np.clip(np.round(x.real), -top - 1, top).astype(np.int64)
    q = np.clip(np.round(x.imag), -top - 1, top).astype(np.int64)
    return i, q


def noise_rms_for(level, snr_db):
    return level / 10 ** (snr_db / 20)


class Transmission:
    """One PPDU as it appears on the subchannels it covers."""

    def __init__(self, subs, start, level, rate_mbps=6, length=100, symbols=None,
                 ppm=0.0, preamble=True, seed=1, cut=None):
        self.subs = list(subs)
        self.cut = cut
        self.start = start
        self.level = level
        self.rate_mbps = rate_mbps
        self.length = length
        self.ppm = ppm
        self.preamble = preamble
        rng = np.random.default_rng(seed)
        base = upsample(legacy_ppdu_20(rate_mbps, length, rng, symbols, preamble))
        self.samples = base
        rotation = ROTATION.get(len(self.subs), (1,) * len(self.subs))
        self.rotation = dict(zip(sorted(self.subs), rotation))

    @property
    def end(self):
        return self.start + len(self.samples)

    @property
    def lsig_end(self):
        # index just past the L-SIG, 20 us after the start
        return self.start + 800

    def txtime_us(self):
        return txtime_us(self.rate_mbps, self.length)

    def envelope(self):
        # cut: first sample after an abrupt end, counted from the start
        gain = np.ones(len(self.samples))
        if self.cut is not None:
            gain[self.cut:] = 0.0
        return gain

    @property
    def last(self):
        # index just past the last sample sent
        return self.start + (len(self.samples) if self.cut is None else min(self.cut, len(self.samples)))

    def waveform(self, sub):
        shaped = self.samples * self.envelope() * self.level * self.rotation[sub]
        return frequency_offset(shaped, self.ppm, self.start)


def subchannel_samples(length, noise_rms, transmissions, sub, rng):
    x = complex_noise(length, noise_rms, rng) if noise_rms > 0 else np.zeros(length, dtype=complex)
    for tx in transmissions:
        if sub not in tx.subs or tx.start >= length:
            continue
        wave = tx.waveform(sub)[:length - tx.start]
        x[tx.start:tx.start + len(wave)] += wave
    return quantize(x)
