# Allocation, events and busy windows of cca_top

from dataclasses import dataclass, field

from model.streams import RX_PERIOD_NS

US = 1000.0

# slack on either side of a timing decision below which a case is refused
DECISION_MARGIN_NS = 300.0

# GROUP_WINDOW values above this many 0.1 us ticks act as this value
GROUP_WINDOW_LIMIT = 16

# A running job takes every detection of its radio for 40 ticks of 0.1 us from
# its first detection, so its bitmap closes between 3.9 and 4 us.
JOIN_NS = 4000.0

# Timer bounds in core cycles: a sweep visits every word in 256 cycles, and a
# load or a count reaches mac_busyN up to 8 cycles after the sweep's visit.
SWEEP_CYCLES = 256
TIMER_CYCLES = 8

# A detection reaches the top about 20 core cycles after its beat leaves the
# FIFO. 64 cycles and two rx_clk periods bound that with the FIFO crossing.
DETECT_CYCLES = 64

# det_ed reaches mac_busyN two core cycles after it changes, one more for the port
ED_CYCLES = 3


@dataclass
class TopConfig:
    pd_hold_us: int = 24
    job_deadline_us: int = 32
    group_window: int = 8
    num_engines: int = 2

    @property
    def window_ns(self):
        return min(self.group_window, GROUP_WINDOW_LIMIT) * 100.0


@dataclass
class Job:
    radio: int
    first_ns: float
    primary: int
    bitmap: int = 0
    engine: int = -1
    kind: int = -1
    end_ns: float = 0.0
    due_ns: float = 0.0
    transmission: object = None
    confirm_ns: float = None
    outcome: object = None
    detection: object = None
    end_from_ns: float = 0.0
    end_margin_ns: float = DECISION_MARGIN_NS
    edges: list = field(default_factory=list)


@dataclass
class TopResult:
    jobs: list = field(default_factory=list)
    events: list = field(default_factory=list)
    windows: list = field(default_factory=list)
    no_engine: int = 0
    confirmed: dict = field(default_factory=dict)
    unconfirmed: dict = field(default_factory=dict)
    warnings: list = field(default_factory=list)


def detection_ns(detection):
    return detection.line * RX_PERIOD_NS


def owning_transmission(detection, transmissions):
    # a detection belongs to a PPDU when it falls in that PPDU's L-STF
    for tx in transmissions:
        if tx.preamble and detection.sub in tx.subs and tx.start <= detection.sample < tx.start + 320:
            return tx
    return None


@dataclass
class Outcome:
    """What an engine makes of a job: kind 0 or 1 at end_ns, or None when
    its samples never arrive (the deadline then aborts it). due_ns bounds the
    event when it is not 1.5 us after the end, and margin_ns is the doubt in
    end_ns when it is smaller than DECISION_MARGIN_NS."""
    kind: int
    end_ns: float
    rate: int = 0
    length: int = 0
    txtime_us: int = 0
    due_ns: float = None
    margin_ns: float = None


class Allocator:
    """Grouping window, engines, joins and job ends, as an event-ordered walk.
    decoder(job) gives the job's Outcome or None."""

    def __init__(self, config, decoder, decode_ns):
        self.config = config
        self.decoder = decoder
        self.decode_ns = decode_ns

    def takes(self, job, now):
        """Whether a dispatched job surely runs and is young at now."""
        return (job.engine >= 0 and now < job.end_from_ns - job.end_margin_ns
                and now - job.first_ns < JOIN_NS - DECISION_MARGIN_NS)

    def run(self, detections, result):
        config = self.config
        engines_free = [0.0] * config.num_engines
        engines_margin = [DECISION_MARGIN_NS + self.decode_ns] * config.num_engines
        forming = {}
        running = []
        order = sorted(detections, key=lambda d: (detection_ns(d), d.radio))

        def close(job):
            dispatch = job.first_ns + config.window_ns
            for engine in range(config.num_engines):
                if abs(engines_free[engine] - dispatch) < engines_margin[engine]:
                    result.warnings.append(
                        f"radio {job.radio}: engine {engine} frees near a dispatch at {dispatch:.0f} ns")
            free = [e for e in range(config.num_engines) if engines_free[e] <= dispatch]
            result.jobs.append(job)
            if not free:
                job.kind = 2
                job.end_ns = dispatch
                job.due_ns = dispatch + 1 * US
                result.no_engine += 1
            else:
                job.engine = free[0]
                deadline = job.first_ns + config.job_deadline_us * US
                outcome = self.decoder(job)
                if job.transmission is None:
                    result.warnings.append(f"radio {job.radio}: job without a PPDU at {job.first_ns:.0f} ns")
                if outcome is not None and outcome.end_ns < deadline - DECISION_MARGIN_NS:
                    job.kind = outcome.kind
                    job.outcome = outcome
                    job.confirm_ns = outcome.end_ns
                    job.end_ns = outcome.end_ns
                    job.end_from_ns = outcome.end_ns
                    job.due_ns = outcome.end_ns + 1.5 * US if outcome.due_ns is None else outcome.due_ns
                    if outcome.margin_ns is not None:
                        job.end_margin_ns = outcome.margin_ns
                else:
                    # A deadline that has passed by the hand-over aborts the job in
                    # the cycle after it, so the engine frees at the dispatch.
                    # The microsecond tick's phase is free, so the abort comes up
                    # to 1 us before the deadline.
                    job.kind = 3
                    job.end_ns = max(deadline, dispatch)
                    job.end_from_ns = max(deadline - 1 * US, dispatch)
                    job.due_ns = job.end_ns + 1 * US
                engines_free[job.engine] = job.end_ns
                engines_margin[job.engine] = (DECISION_MARGIN_NS + self.decode_ns if job.outcome is None
                                              or job.outcome.margin_ns is None else job.outcome.margin_ns)
                running.append(job)
            # A detection near the window end lands in the group, in the hand-over
            # or in the young job, which only matters when the job does not take it.
            for now in job.edges:
                if not self.takes(job, now):
                    result.warnings.append(f"radio {job.radio}: detection near the window end at {now:.0f} ns")

        def near_window_end(job, now, radio):
            # With a window, a detection near its end still refuses the seed, so
            # that the cases keep theirs. With GROUP_WINDOW 0 the group closes in
            # the cycle after its first detection, and the next lines of the radio
            # meet the hand-over.
            if config.window_ns == 0 and job.radio == radio:
                job.edges.append(now)
            else:
                result.warnings.append(f"radio {job.radio}: detection near the window end at {now:.0f} ns")

        for detection in order:
            now = detection_ns(detection)
            radio = detection.radio
            for job in list(forming.values()):
                if now >= job.first_ns + config.window_ns:
                    if now - job.first_ns - config.window_ns < DECISION_MARGIN_NS:
                        near_window_end(job, now, radio)
                    close(job)
                    del forming[job.radio]
            if radio in forming:
                job = forming[radio]
                if config.window_ns - (now - job.first_ns) < DECISION_MARGIN_NS:
                    near_window_end(job, now, radio)
                job.bitmap |= 1 << detection.sub
                continue

            held = [j for j in running if j.radio == radio and j.end_ns > now and (j.bitmap >> detection.sub) & 1]
            for j in held:
                if j.end_ns - now < DECISION_MARGIN_NS:
                    result.warnings.append(f"radio {radio}: detection near a job end at {now:.0f} ns")

            # A running job takes every detection of its radio within 4 us of its
            # first, held or not.
            young = [j for j in running if j.radio == radio and j.engine >= 0 and j.end_ns + j.end_margin_ns > now
                     and now - j.first_ns < JOIN_NS + DECISION_MARGIN_NS and not (j.bitmap >> detection.sub) & 1]
            for j in young:
                if abs(now - j.first_ns - JOIN_NS) < DECISION_MARGIN_NS:
                    result.warnings.append(f"radio {radio}: detection near the end of a job's 4 us at {now:.0f} ns")
                elif now > j.end_from_ns - j.end_margin_ns:
                    result.warnings.append(f"radio {radio}: detection near a job end at {now:.0f} ns")
            taken = [j for j in running if j.radio == radio and j.engine >= 0 and now < j.end_ns
                     and now - j.first_ns < JOIN_NS]
            if taken:
                taken[0].bitmap |= 1 << detection.sub
                continue
            if held:
                continue
            job = Job(radio, now, detection.sub, 1 << detection.sub)
            job.transmission = detection.transmission
            job.detection = detection
            forming[radio] = job
        for job in list(forming.values()):
            close(job)
        return result


def allocate(detections, config, decoder, decode_ns):
    result = TopResult()
    Allocator(config, decoder, decode_ns).run(detections, result)
    for job in result.jobs:
        event = job.bitmap | job.primary << 16 | job.kind << 20
        if job.kind == 0:
            event |= job.outcome.rate << 22 | job.outcome.length << 26
        result.events.append((job.radio, job.due_ns, event, job.end_ns, job.detection.line))
        bucket = result.confirmed if job.kind == 0 else result.unconfirmed
        bucket[job.radio] = bucket.get(job.radio, 0) + 1
    result.events.sort(key=lambda e: (e[0], e[3]))
    return result


def busy_windows(detections, energy_intervals, result, config, core_ns=0.893):
    """Nominal busy intervals per radio and subchannel, widened by the timer
    bounds of the plan into (may, must) windows."""
    sweep = SWEEP_CYCLES * core_ns
    timer = TIMER_CYCLES * core_ns
    latency = DETECT_CYCLES * core_ns + 2 * RX_PERIOD_NS
    rise = latency + sweep + timer
    hold_ns = config.pd_hold_us * US
    segments = {}

    def add(radio, sub, start, end, may_start, must_start, must_end, may_end):
        segments.setdefault((radio, sub), []).append((start, end, may_start, must_start, must_end, may_end))

    confirmed = {}
    for job in result.jobs:
        if job.kind != 0:
            continue
        for sub in range(16):
            if (job.bitmap >> sub) & 1:
                confirmed.setdefault((job.radio, sub), []).append(job)

    for detection in detections:
        start = detection_ns(detection)
        end = start + hold_ns
        key = (detection.radio, detection.sub)
        jobs = [j for j in confirmed.get(key, []) if start < j.confirm_ns < end]
        if not jobs:
            add(*key, start, end, start, start + rise, end - 1 * US, end + latency + 2 * sweep + timer)
            continue
        job = jobs[0]
        txtime_end = job.first_ns + job.outcome.txtime_us * US
        if txtime_end > job.confirm_ns:
            # The confirmation clears the hold and loads the duration in one
            # visit, so busy runs on without a gap to the duration's end.
            add(*key, start, txtime_end, start, start + rise, txtime_end - 2 * US,
                txtime_end + latency + 1 * US + 3 * sweep + timer)
        else:
            # No duration is left, and the cleared hold falls at the result,
            # whose time the engine model only estimates.
            add(*key, start, job.confirm_ns, start, start + rise, job.confirm_ns - 1.2 * US,
                job.confirm_ns + 2.2 * US)

    # An interval ended by the activity rule may end up to one period late.
    ed_delay = latency + ED_CYCLES * core_ns
    for radio, sub, start, end, spread in energy_intervals:
        add(radio, sub, start, end, start, start + ed_delay, end, end + spread + ed_delay)

    windows = []
    for (radio, sub), parts in sorted(segments.items()):
        parts.sort()
        merged = []
        for part in parts:
            if merged and part[0] <= merged[-1][1]:
                last = merged[-1]
                if part[1] > last[1]:
                    merged[-1] = (last[0], part[1], last[2], last[3], part[4], part[5])
                continue
            merged.append(part)
        for start, end, may_start, must_start, must_end, may_end in merged:
            windows.append((radio, sub, max(0.0, may_start), must_start, must_end, may_end))
    result.windows = windows
    return windows
