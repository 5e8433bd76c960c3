# Bit-accurate model of one cca_radio partition

from collections import deque
from dataclasses import dataclass

import numpy as np

LAG = 32
WINDOW = 32
ED_BLOCK = 128
FILL_MAX = 127
RUN_MAX = 255
CORR_BITS = 22
POWER_BITS = 21
SEQ_MODULO = 4096
ACTIVITY_PERIOD = 8192


@dataclass
class Config:
    enable: int = 1
    sub_mask: int = 0xFFFF
    pd_threshold: int = 128
    pd_dwell: int = 16
    pd_min_power: int = 256
    ed_threshold: int = 0x100000


@dataclass
class Detection:
    sub: int
    index: int
    corr_re: int
    corr_im: int
    line: int
    power: int
    sample: int = 0
    radio: int = 0
    transmission: object = None
    context: object = None


@dataclass
class EnergyChange:
    sub: int
    level: int
    index: int
    line: int
    sample: int = 0
    idle_ns: float = None


def requantize(x):
    return max(-128, min(127, (int(x) + 8) >> 4))


class Context:
    def __init__(self):
        self.fill = 0
        self.index = 0
        self.history = deque([(0, 0)] * 64, maxlen=64)
        self.corr_re = 0
        self.corr_im = 0
        self.power = 0
        self.delayed = 0
        self.run = 0
        self.energy = 0
        self.ed = 0
        self.samples = []
        self.last_ns = None

    def step(self, i, q, config):
        n = self.fill
        back_i, back_q = self.history[-LAG]
        if n >= LAG:
            self.corr_re += i * back_i + q * back_q
            self.corr_im += q * back_i - i * back_q
        if n >= 2 * LAG:
            old_i, old_q = self.history[-LAG]
            older_i, older_q = self.history[-2 * LAG]
            self.corr_re -= old_i * older_i + old_q * older_q
            self.corr_im -= old_q * older_i - old_i * older_q
        self.power += i * i + q * q
        if n >= WINDOW:
            old_i, old_q = self.history[-WINDOW]
            self.power -= old_i * old_i + old_q * old_q
            self.delayed += old_i * old_i + old_q * old_q
        if n >= WINDOW + LAG:
            older_i, older_q = self.history[-WINDOW - LAG]
            self.delayed -= older_i * older_i + older_q * older_q
        assert abs(self.corr_re) < 1 << (CORR_BITS - 1) and abs(self.corr_im) < 1 << (CORR_BITS - 1)
        assert 0 <= self.power < 1 << POWER_BITS and 0 <= self.delayed < 1 << POWER_BITS

        passed = (n >= 2 * LAG - 1 and self.power >= config.pd_min_power
                  and self.delayed >= config.pd_min_power
                  and 256 * (self.corr_re ** 2 + self.corr_im ** 2)
                  >= config.pd_threshold * self.power * self.delayed)
        # reported once, on the step from dwell - 1 to dwell, so a saturated run stays quiet
        detected = passed and self.run == max(config.pd_dwell, 1) - 1
        self.run = min(self.run + 1, RUN_MAX) if passed else 0

        self.energy += i * i + q * q
        energy_change = None
        if self.index % ED_BLOCK == ED_BLOCK - 1:
            level = int(self.energy >= config.ed_threshold)
            if level != self.ed:
                energy_change = level
            self.ed = level
            self.energy = 0

        index = self.index
        self.samples.append((i, q))
        self.history.append((i, q))
        self.fill = min(n + 1, FILL_MAX)
        self.index = (self.index + 1) & 0xFFFF
        return detected, index, energy_change


class RadioModel:
    """Sequence check, subchannel mask, contexts and counters of one radio."""

    def __init__(self, config=None, radio=0, core_ns=0.893, line_ns=3.125):
        self.config = config or Config()
        self.radio = radio
        self.core_ns = core_ns
        self.line_ns = line_ns
        self.detections = []
        self.energy_changes = []
        self.warnings = []
        self.clear_counters()
        self.reset()

    def clear_counters(self):
        self.samples = 0
        self.lost = 0
        self.repeat = 0
        self.detection_count = 0
        self.ed_count = 0

    def reset(self):
        self.contexts = [Context() for _ in range(16)]
        self.expected = None

    def set_sub_mask(self, mask):
        for sub in range(16):
            if not (mask >> sub) & 1:
                self.contexts[sub] = Context()
        self.config.sub_mask = mask

    def idle_clear(self, now_ns):
        """Energy-detect bits of subchannels that took no sample for an activity
        period. The period's phase is free, so the bit falls between one and
        two periods after the last sample; a case must not depend on which."""
        period_ns = ACTIVITY_PERIOD * self.core_ns
        for sub, context in enumerate(self.contexts):
            if context.ed and context.last_ns is not None and now_ns - context.last_ns >= 2 * period_ns + 100:
                context.ed = 0
                self.energy_changes.append(EnergyChange(sub, 0, context.index, -1, idle_ns=context.last_ns))

    def end_of_stream(self):
        self.idle_clear(float("inf"))
        return self

    def beat(self, beat):
        now_ns = beat.line * self.line_ns
        self.idle_clear(now_ns)
        if self.expected is not None:
            d = (beat.seq - self.expected) % SEQ_MODULO
            if 0 < d < SEQ_MODULO // 2:
                self.lost += 2 * d
            elif d >= SEQ_MODULO // 2:
                self.repeat += 1
        self.expected = (beat.seq + 1) % SEQ_MODULO
        if not (self.config.sub_mask >> beat.tag) & 1:
            return
        self.samples += 2
        context = self.contexts[beat.tag]
        if context.ed and now_ns - context.last_ns >= ACTIVITY_PERIOD * self.core_ns - 100:
            warning = "radio %d: subchannel %d resumes with energy detect set" % (self.radio, beat.tag)
            if warning not in self.warnings:
                self.warnings.append(warning)
        context.last_ns = now_ns
        for offset, (i12, q12) in enumerate(beat.samples):
            i, q = requantize(i12), requantize(q12)
            detected, index, change = context.step(i, q, self.config)
            if detected and self.config.enable:
                self.detections.append(Detection(beat.tag, index, context.corr_re,
                                                 context.corr_im, beat.line, context.power,
                                                 beat.first + offset, self.radio, None, context))
                self.detection_count += 1
            if change is not None:
                self.energy_changes.append(EnergyChange(beat.tag, change, index, beat.line,
                                                        beat.first + offset))
                if change:
                    self.ed_count += 1

    def run(self, beats):
        for beat in beats:
            self.beat(beat)
        return self


def context_sums(i12, q12):
    """Vectorized C, P and D of one context from reset; the loop model above
    is the reference and this one is checked against it."""
    i = np.clip((np.asarray(i12, dtype=np.int64) + 8) >> 4, -128, 127)
    q = np.clip((np.asarray(q12, dtype=np.int64) + 8) >> 4, -128, 127)
    length = len(i)
    a_re = np.zeros(length, dtype=np.int64)
    a_im = np.zeros(length, dtype=np.int64)
    a_re[LAG:] = i[LAG:] * i[:-LAG] + q[LAG:] * q[:-LAG]
    a_im[LAG:] = q[LAG:] * i[:-LAG] - i[LAG:] * q[:-LAG]
    p = i * i + q * q

    def window_sum(terms, span):
        total = np.cumsum(terms)
        total[span:] -= total[:-span]
        return total

    power = window_sum(p, WINDOW)
    delayed = np.zeros(length, dtype=np.int64)
    delayed[LAG:] = power[:-LAG]
    return window_sum(a_re, WINDOW), window_sum(a_im, WINDOW), power, delayed


def detections_vector(i12, q12, config):
    corr_re, corr_im, power, delayed = context_sums(i12, q12)
    n = np.arange(len(power))
    magnitude = corr_re.astype(object) ** 2 + corr_im.astype(object) ** 2
    bound = power.astype(object) * delayed.astype(object)
    passed = ((n >= 2 * LAG - 1) & (power >= config.pd_min_power) & (delayed >= config.pd_min_power)
              & (256 * magnitude >= config.pd_threshold * bound).astype(bool))
    dwell = max(config.pd_dwell, 1)
    found = []
    run = 0
    for index, ok in enumerate(passed):
        if ok and run == dwell - 1:
            found.append(index)
        run = min(run + 1, RUN_MAX) if ok else 0
    return found, corr_re, corr_im, power
