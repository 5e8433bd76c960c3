#!/usr/bin/env python3
"""Statistical figures of the verification document (python3 model/sweeps.py margins|noise|decode|bursts|ppdus|all)."""

import contextlib
import io
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import cca_engine_model as engine  # noqa: E402
from model import cca_radio_model as radio  # noqa: E402
from model import gen_cases, ppdu  # noqa: E402

LEVEL = gen_cases.LEVEL
NOISE = gen_cases.NOISE
START = gen_cases.samples_at(2.0)
STF = 2 * len(ppdu.legacy_stf())
FULL_WINDOW = radio.LAG + radio.WINDOW - 1
US = 40.0

# seed prefixes, one per sweep
MARGINS, NOISE_ALONE, DECODE, BURSTS, PPDUS = 1, 2, 3, 4, 5


def samples_of(tx, noise, length, sub, seed):
    return ppdu.subchannel_samples(length, noise, [tx], sub, np.random.default_rng(seed + [sub]))


def first_in_stf(found, start=START):
    inside = [n for n in found if start <= n < start + STF]
    return inside[0] if inside else None


def power_squared_detections(i, q, config):
    # The compare against T P^2 is the model's compare with D replaced by P.
    original = radio.context_sums

    def sums(i12, q12):
        corr_re, corr_im, power, _ = original(i12, q12)
        return corr_re, corr_im, power, power

    radio.context_sums = sums
    try:
        return radio.detections_vector(i, q, config)[0]
    finally:
        radio.context_sums = original


def ratio(sums, first, last=None):
    # |C|^2 / (P D) as a float over samples first to last, for the figures only
    corr_re, corr_im, power, delayed = (part[first:last].astype(float) for part in sums)
    return (corr_re ** 2 + corr_im ** 2) / (power * delayed)


# detection margins

def margins(count=200):
    config = radio.Config()
    rows = []
    for point, snr in enumerate((0, 1, 2, 3, 4, 5, 6, 8, 10)):
        noise = ppdu.noise_rms_for(LEVEL, snr)
        medians, firsts = [], []
        for k in range(count):
            seed = [MARGINS, point, k]
            tx = ppdu.Transmission([0], START, LEVEL, symbols=0, seed=seed)
            i, q = samples_of(tx, noise, START + STF, 0, seed)
            found, *_ = radio.detections_vector(i, q, config)
            inside = np.sqrt(ratio(radio.context_sums(i, q), START + FULL_WINDOW, START + STF))
            medians.append(np.median(inside))
            first = first_in_stf(found)
            if first is not None:
                firsts.append((first - START) / US)
        mean_first = "%.2f" % np.mean(firsts) if firsts else "-"
        latest = "%.2f" % max(firsts) if firsts else "-"
        rows.append((snr, count, len(firsts) / count * 100, np.mean(medians), mean_first, latest))
    lines = ["Detection margins: %d preambles per point at %d LSB, detections within the L-STF" % (count, LEVEL),
             "SNR dB  preambles  detected %  mean median |C|/sqrt(PD)  mean first us  latest first us"]
    for row in rows:
        lines.append("%6d  %9d  %10.1f  %25.3f  %13s  %15s" % row)
    return lines


# noise alone

def noise_alone(milliseconds=40):
    length = int(milliseconds * 40000)
    rng = np.random.default_rng([NOISE_ALONE])
    i, q = ppdu.subchannel_samples(length, NOISE, [], 0, rng)

    # with PD_DWELL 1 every run of passing samples is reported once
    runs, *_ = radio.detections_vector(i, q, radio.Config(pd_dwell=1))
    detections, *_ = radio.detections_vector(i, q, radio.Config())
    largest = ratio(radio.context_sums(i, q), 2 * radio.LAG - 1).max()
    return ["Noise alone: %d ms of one subchannel at %.1f LSB per component" % (milliseconds, NOISE / math.sqrt(2)),
            "samples    passing runs  detections  largest |C|^2/(PD)  threshold",
            "%9d  %12d  %10d  %18.3f  %9.3f" % (length, len(runs), len(detections), largest,
                                                 radio.Config().pd_threshold / 256)]


# engine confirmation

def decode(count=60):
    config = radio.Config()
    rates = sorted(ppdu.RATE_BITS)
    rows = []
    for point, (snr, ppm) in enumerate([(s, p) for s in (4, 6, 8, 10) for p in (0.0, 40.0, -40.0)]):
        noise = ppdu.noise_rms_for(LEVEL, snr)
        tally = dict(missed=0, confirmed=0, rejected=0, wrong=0)
        doubtful = []
        for k in range(count):
            seed = [DECODE, point, k]
            choice = np.random.default_rng(seed)
            rate = rates[choice.integers(len(rates))]
            length = int(choice.integers(1, 4096))
            tx = ppdu.Transmission([0], START, LEVEL, rate, length, symbols=3, ppm=ppm, seed=seed)
            i, q = samples_of(tx, noise, tx.end, 0, seed)
            found, corr_re, corr_im, _ = radio.detections_vector(i, q, config)
            first = first_in_stf(found)
            if first is None:
                tally["missed"] += 1
                continue
            history = [(radio.requantize(a), radio.requantize(b)) for a, b in zip(i, q)]
            result = engine.decode(lambda n: history[n] if 0 <= n < len(history) else (0, 0),
                                   first & 0xFFFF, int(corr_re[first]), int(corr_im[first]))
            if result.lag >= 0 and 4 * engine.last_word(first & 0xFFFF, result.lag) + 3 >= len(history):
                raise RuntimeError("decode reads past the generated samples at %+.0f ppm, %d dB" % (ppm, snr))
            if result.ok and (result.rate, result.length) == (ppdu.rate_field(rate), length):
                tally["confirmed"] += 1
                continue
            tally["wrong" if result.ok else "rejected"] += 1
            doubtful.append((first - START) / US)
        earliest = "%.2f" % min(doubtful) if doubtful else "-"
        rows.append((snr, ppm, count, tally["missed"], tally["confirmed"], tally["rejected"], tally["wrong"],
                     earliest))
    lines = ["Engine model: %d preambles per point at %d LSB, first detection in the L-STF decoded" % (count, LEVEL),
             "SNR dB     ppm  preambles  missed  confirmed  rejected  wrong L-SIG  earliest failed first us"]
    for row in rows:
        lines.append("%6d  %+6.0f  %9d  %6d  %9d  %8d  %11d  %25s" % row)
    return lines


# burst ends

def ends_after(found, tx, spec):
    # detections after the end that no preamble's L-STF owns
    owned = [(t.start, t.start + STF) for t in spec.transmissions if t.preamble]
    return [n for n in found if n >= tx.last and not any(a <= n < b for a, b in owned)]


def case_ends(builder):
    with contextlib.redirect_stdout(io.StringIO()):
        case, data, seed = gen_cases.generate(builder)
    config = case.config
    rows = []
    for number, spec in enumerate(case.radios):
        for tx in spec.transmissions:
            for sub in tx.subs:
                i, q = data["streams"][number].samples[sub]
                if tx.last >= len(i) or spec.stops.get(sub, len(i)) <= tx.last:
                    continue
                found, *_ = radio.detections_vector(i, q, config)
                squared = power_squared_detections(i, q, config)
                db = 20 * math.log10(tx.level / spec.noise)
                rows.append((case.name, seed, number, sub, db, tx.last / US, len(ends_after(found, tx, spec)),
                             len(ends_after(squared, tx, spec))))
    return rows


def bursts(count=100):
    config = radio.Config()
    rows = []
    for point, db in enumerate((8, 10, 15, 20, 25)):
        level = NOISE * 10 ** (db / 20)
        after = after_squared = during = 0
        for k in range(count):
            seed = [BURSTS, point, k]
            tx = ppdu.Transmission([0], START, level, 6, 0, symbols=2, preamble=False, seed=seed)
            i, q = samples_of(tx, NOISE, tx.end + START, 0, seed)
            found, *_ = radio.detections_vector(i, q, config)
            squared = power_squared_detections(i, q, config)
            after += any(n >= tx.last for n in found)
            after_squared += any(n >= tx.last for n in squared)
            during += any(n < tx.last for n in found)
        rows.append((db, count, during, after, after_squared))
    lines = ["Burst ends: %d bursts per point, 8 us of OFDM data at %.1f LSB noise, ending abruptly" % (count, NOISE),
             "dB over noise  bursts  detected during  detected after end  after end with T P^2"]
    for row in rows:
        lines.append("%13d  %6d  %15d  %18d  %20d" % row)
    lines += ["", "Burst ends in the cases (detections after the end, not in a preamble's L-STF)",
              "case         seed  radio  sub  dB over noise  end us  T P D  T P^2"]
    for builder in (gen_cases.case_energy, gen_cases.case_reset):
        for row in case_ends(builder):
            lines.append("%-11s  %4d  %5d  %3d  %13.1f  %6.2f  %5d  %5d" % row)
    return lines


# spread of first detections over a 320 MHz PPDU

def ppdus(count=100, spread_us=0.7):
    config = radio.Config()
    rows = []
    for point, snr in enumerate((5, 6, 7, 8, 10)):
        noise = ppdu.noise_rms_for(LEVEL, snr)
        wide = incomplete = 0
        spreads = []
        for k in range(count):
            seed = [PPDUS, point, k]
            tx = ppdu.Transmission(range(16), START, LEVEL, symbols=0, seed=seed)
            firsts = []
            for sub in range(16):
                i, q = samples_of(tx, noise, START + STF, sub, seed)
                first = first_in_stf(radio.detections_vector(i, q, config)[0])
                if first is not None:
                    firsts.append(first / US)
            incomplete += len(firsts) < 16
            spread = max(firsts) - min(firsts) if firsts else 0.0
            spreads.append(spread)
            wide += spread > spread_us
        rows.append((snr, count, incomplete, wide / count * 100, np.mean(spreads), max(spreads)))
    lines = ["First detections of a 320 MHz PPDU: %d PPDUs per point at %d LSB, spread over the 16 subchannels"
             % (count, LEVEL),
             "SNR dB  PPDUs  missing a subchannel  spread > %.1f us %%  mean spread us  largest spread us" % spread_us]
    for row in rows:
        lines.append("%6d  %5d  %20d  %17.0f  %14.2f  %17.2f" % row)
    return lines


SWEEPS = dict(margins=margins, noise=noise_alone, decode=decode, bursts=bursts, ppdus=ppdus)


def main(arguments):
    if len(arguments) != 1 or arguments[0] not in list(SWEEPS) + ["all"]:
        sys.exit("usage: python3 model/sweeps.py %s|all" % "|".join(SWEEPS))
    names = list(SWEEPS) if arguments[0] == "all" else arguments

    # every table is computed before any is printed, so a failure prints none
    tables = []
    for name in names:
        try:
            tables.append(SWEEPS[name]())
        except Exception as error:
            sys.exit("sweep %s failed: %s: %s" % (name, type(error).__name__, error))
    print("\n\n".join("\n".join(table) for table in tables))


if __name__ == "__main__":
    main(sys.argv[1:])
