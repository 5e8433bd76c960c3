# Allocation, events and busy windows of cca_top

from dataclasses import dataclass, field

from model.streams import RX_PERIOD_NS

US = 1000.0

# slack on either side of a timing decision below which a case is refused
DECISION_MARGIN_NS = 300.0

# GROUP_WINDOW values above this many 0.1 us ticks act as this value
GROUP_WINDOW_LIMIT = 16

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
    its samples never arrive (the deadline then aborts it)."""
    kind: int
    end_ns: float
    rate: int = 0
    length: int = 0
    txtime_us: int = 0


class Allocator:
    """Grouping window, engines and job ends, as an event-ordered walk.
    decoder(job) gives the job's Outcome or None."""

    def __init__(self, config, decoder, decode_ns):
        self.config = config
        self.decoder = decoder
        self.decode_ns = decode_ns

    def run(self, detections, result):
        config = self.config
        engines_free = [0.0] * config.num_engines
        forming = {}
        running = []
        order = sorted(detections, key=lambda d: (detection_ns(d), d.radio))

        def close(job):
            dispatch = job.first_ns + config.window_ns
            for engine in range(config.num_engines):
                if abs(engines_free[engine] - dispatch) < DECISION_MARGIN_NS + self.decode_ns:
                    result.warnings.append(
                        f"radio {job.radio}: engine {engine} frees near a dispatch at {dispatch:.0f} ns")
            free = [e for e in range(config.num_engines) if engines_free[e] <= dispatch]
            result.jobs.append(job)
            if not free:
                job.kind = 2
                job.end_ns = dispatch
                job.due_ns = dispatch + 1 * US
                result.no_engine += 1
                return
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
                job.due_ns = outcome.end_ns + 1.5 * US
            else:
                # A deadline that has passed by the hand-over aborts the job in
                # the cycle after it, so the engine frees at the dispatch.
                job.kind = 3
                job.end_ns = max(deadline, dispatch)
                job.due_ns = job.end_ns + 1 * US
            engines_free[job.engine] = job.end_ns
            running.append(job)

        for detection in order:
            now = detection_ns(detection)
            radio = detection.radio
            for job in list(forming.values()):
                if now >= job.first_ns + config.window_ns:
                    if now - job.first_ns - config.window_ns < DECISION_MARGIN_NS:
                        result.warnings.append(f"radio {job.radio}: detection near the window end at {now:.0f} ns")
                    close(job)
                    del forming[job.radio]
            if radio in forming:
                job = forming[radio]
                if config.window_ns - (now - job.first_ns) < DECISION_MARGIN_NS:
                    result.warnings.append(f"radio {radio}: detection near the window end at {now:.0f} ns")
                job.bitmap |= 1 << detection.sub
                continue
            held = [j for j in running if j.radio == radio and j.end_ns > now and (j.bitmap >> detection.sub) & 1]
            if held:
                for j in held:
                    if j.end_ns - now < DECISION_MARGIN_NS:
                        result.warnings.append(f"radio {radio}: detection near a job end at {now:.0f} ns")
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
