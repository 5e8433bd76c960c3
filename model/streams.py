# Beat streams of one radio, one line per rx_clk cycle

from dataclasses import dataclass, field

import numpy as np

RX_PERIOD_NS = 3.125
SEQ_MODULO = 4096


@dataclass
class Beat:
    seq: int
    tag: int
    samples: tuple
    line: int = -1
    first: int = 0

    def word(self):
        (i0, q0), (i1, q1) = self.samples
        value = i0 & 0xFFF
        value |= (q0 & 0xFFF) << 12
        value |= (i1 & 0xFFF) << 24
        value |= (q1 & 0xFFF) << 36
        value |= (self.tag & 0xF) << 48
        value |= (self.seq % SEQ_MODULO) << 52
        return value


@dataclass
class Stream:
    lines: list = field(default_factory=list)
    delivered: list = field(default_factory=list)
    lost_beats: int = 0
    repeats: int = 0
    marks: dict = field(default_factory=dict)

    def hex_lines(self):
        out = []
        for entry in self.lines:
            if entry is None:
                out.append("0" * 17)
            else:
                out.append("1%016X" % entry.word())
        return out or ["0" * 17]

    @property
    def duration_ns(self):
        return len(self.lines) * RX_PERIOD_NS


def nominal_beats(samples, subs):
    """Round-robin beats: the k-th beat of every subchannel in tag order."""
    length = min(len(samples[s][0]) for s in subs) // 2
    for k in range(length):
        for sub in subs:
            i, q = samples[sub]
            pair = ((int(i[2 * k]), int(q[2 * k])), (int(i[2 * k + 1]), int(q[2 * k + 1])))
            yield sub, k, pair


def build_stream(samples, subs, pacing="full", faults=None, seed=0, first_seq=0, stops=None):
    """Faults map a nominal beat number to ("lost", count), ("repeat",) or
    ("gap", cycles); a gap is put before the beat, a repeat after it. Stops
    map a subchannel to the sample from which its beats are no longer sent
    (the slot stays idle and takes no sequence number)."""
    faults = faults or {}
    stops = stops or {}
    rng = np.random.default_rng(seed)
    stream = Stream()
    seq = first_seq
    skip = 0

    def place(beat):
        # half rate: one beat in every pair of cycles, early or late at random
        late = pacing == "half" and rng.integers(2)
        if late:
            stream.lines.append(None)
        beat.line = len(stream.lines)
        stream.lines.append(beat)
        if pacing == "half" and not late:
            stream.lines.append(None)

    for number, (sub, k, pair) in enumerate(nominal_beats(samples, subs)):
        if sub in stops and 2 * k >= stops[sub]:
            stream.lines.extend([None] * (2 if pacing == "half" else 1))
            continue
        fault = faults.get(number)
        if fault and fault[0] == "gap":
            stream.marks.setdefault("gap", []).append((number, len(stream.lines)))
            stream.lines.extend([None] * fault[1])
        if fault and fault[0] == "lost":
            skip = fault[1]
        if skip:
            skip -= 1
            seq += 1
            stream.lost_beats += 1
            continue
        beat = Beat(seq, sub, pair, first=2 * k)
        place(beat)
        stream.delivered.append(beat)
        if fault and fault[0] == "repeat":
            again = Beat(seq, sub, pair, first=2 * k)
            place(again)
            stream.delivered.append(again)
            stream.repeats += 1
        seq += 1
    return stream
