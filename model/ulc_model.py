import math
from dataclasses import dataclass, field

PRACH_LENGTH = 139
HEAD_BINS = 11
FFT_SIZE = 256
SLOT_WORDS = 170
WINDOWS = 8
ROOTS = 8
RECORDS = 128
POWER_MAX = (1 << 26) - 1
LEVEL_MAX = 65535
COUNTER_MAX = 0xFFFF

# spacing and latency rules in clk_core cycles
HALF = 2
BLOCK_SPACING = 1024 * HALF
BLOCK_SPAN = 768 * HALF
SLOT_HOLD = 2304 * HALF
MATCH_WINDOW = 64 * HALF
OCCASION_SPACING = 960 * HALF
EGRESS_LATENCY = 4096
DONE_DELAY = 6
FRAME_DELAY = 8
FRAME_CYCLES = 256
OCCASION_CYCLES = 2048
FIRST_READ = 4087

# bench time base in picoseconds
CORE_HALF_PERIOD_PS = 3846
PCLK_PERIOD_PS = 20000
PCLK_FIRST_PS = 10000
PIN_DELAY_PS = 1000

# registers
ID = 0x000
STATUS = 0x004
ROOTS_LO = 0x010
ROOTS_HI = 0x014
WINDOW = 0x018
THRESHOLD = 0x01C
SRS_LENGTH = 0x020
SRS_KEEP = 0x024
COMMIT = 0x028
DROP_BLOCKS = (0x040, 0x044, 0x048, 0x04C)
DROP_REPORTS = (0x050, 0x054, 0x058, 0x05C)
LATE_BLOCKS = 0x060
DROP_OCCASIONS = 0x064
ID_VALUE = 0x554C4301

CONFIG_REGISTERS = {
    ROOTS_LO: (0x04030201, 0xFFFFFFFF),
    ROOTS_HI: (0x08070605, 0xFFFFFFFF),
    WINDOW: (0x0000001F, 0x0000001F),
    THRESHOLD: (0x00001000, 0x0000FFFF),
    SRS_LENGTH: (0x000000AA, 0x000000FF),
    SRS_KEEP: (0x00000100, 0x0000FFFF),
}

COUNTER_NAMES = {}
for _remote in range(4):
    COUNTER_NAMES[DROP_BLOCKS[_remote]] = f"drop_blocks{_remote}"
    COUNTER_NAMES[DROP_REPORTS[_remote]] = f"drop_reports{_remote}"
COUNTER_NAMES[LATE_BLOCKS] = "late_blocks"
COUNTER_NAMES[DROP_OCCASIONS] = "drop_occasions"


def round_half_up(value):
    return math.floor(value + 0.5)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap16(value):
    return signed(value, 16)


def pack_bin(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def unpack_bin(word):
    return signed(word >> 12, 12), signed(word, 12)


def bitrev8(index):
    return int(f"{index:08b}"[::-1], 2)


ZC_COS = tuple(round_half_up(2047 * math.cos(2 * math.pi * q / 139)) for q in range(139))
ZC_SIN = tuple(round_half_up(2047 * math.sin(2 * math.pi * q / 139)) for q in range(139))
TWIDDLE_COS = tuple(round_half_up(16384 * math.cos(2 * math.pi * m / 256)) for m in range(256))
TWIDDLE_SIN = tuple(round_half_up(16384 * math.sin(2 * math.pi * m / 256)) for m in range(256))
BITREV = tuple(bitrev8(i) for i in range(256))


# correlation

def root_phase(root, n):
    return (root * (n * (n + 1) // 2)) % 139


def products(bins, root):
    out = []
    for n, (bi, bq) in enumerate(bins):
        q = root_phase(root, n)
        c, s = ZC_COS[q], ZC_SIN[q]
        out.append(((bi * c - bq * s) >> 11, (bi * s + bq * c) >> 11))
    return out


def frame_input(prods):
    natural = [(0, 0)] * FFT_SIZE
    for n, value in enumerate(prods):
        natural[(n - HEAD_BINS) % FFT_SIZE] = value
    return [natural[BITREV[i]] for i in range(FFT_SIZE)]


def ifft_sdf(frame):
    xi = [value[0] for value in frame]
    xq = [value[1] for value in frame]
    for stage in range(1, 9):
        span = 1 << (stage - 1)
        shift = 1 if stage <= 5 else 0
        step = 128 // span
        for base in range(0, FFT_SIZE, 2 * span):
            for j in range(span):
                wi = TWIDDLE_COS[j * step]
                wq = TWIDDLE_SIN[j * step]
                top = base + j
                bottom = top + span
                bi = xi[bottom]
                bq = xq[bottom]
                ti = (bi * wi - bq * wq) >> 14
                tq = (bi * wq + bq * wi) >> 14
                ai = xi[top]
                aq = xq[top]
                xi[top] = (((ai + ti) >> shift) + 32768 & 0xFFFF) - 32768
                xq[top] = (((aq + tq) >> shift) + 32768 & 0xFFFF) - 32768
                xi[bottom] = (((ai - ti) >> shift) + 32768 & 0xFFFF) - 32768
                xq[bottom] = (((aq - tq) >> shift) + 32768 & 0xFFFF) - 32768
    return list(zip(xi, xq))


_CORRELATION_CACHE = {}


def correlation_output(bins, root):
    key = (tuple(bins), root)
    found = _CORRELATION_CACHE.get(key)
    if found is None:
        found = ifft_sdf(frame_input(products(bins, root)))
        _CORRELATION_CACHE[key] = found
    return found


def energy(bins):
    return sum(i * i + q * q for i, q in bins)


@dataclass(frozen=True)
class Record:
    detect: bool
    offset: int
    power: int
    peak: int
    value: tuple


def window_records(output, window_length, threshold):
    records = []
    for w in range(WINDOWS):
        best = -1
        offset = 0
        value = (0, 0)
        for t in range(w * window_length, (w + 1) * window_length):
            yi, yq = output[t]
            power = yi * yi + yq * yq
            if power > best:
                best, offset, value = power, t - w * window_length, (yi, yq)
        records.append(Record(best >= max(threshold, 1), offset, min(best >> 5, POWER_MAX), best, value))
    return records


@dataclass(frozen=True)
class Settings:
    roots: tuple = (1, 2, 3, 4, 5, 6, 7, 8)
    window: int = 31
    threshold: int = 0x1000
    srs_length: int = 170
    srs_keep: int = 0x100

    @property
    def window_length(self):
        return self.window + 1

    def registers(self):
        lo = sum(self.roots[i] << (8 * i) for i in range(4))
        hi = sum(self.roots[4 + i] << (8 * i) for i in range(4))
        return {ROOTS_LO: lo, ROOTS_HI: hi, WINDOW: self.window, THRESHOLD: self.threshold,
                SRS_LENGTH: self.srs_length, SRS_KEEP: self.srs_keep}

    @classmethod
    def from_registers(cls, registers):
        lo, hi = registers[ROOTS_LO], registers[ROOTS_HI]
        roots = tuple((lo >> (8 * i)) & 0xFF for i in range(4)) + tuple((hi >> (8 * i)) & 0xFF for i in range(4))
        return cls(roots, registers[WINDOW] & 0x1F, registers[THRESHOLD] & 0xFFFF,
                   registers[SRS_LENGTH] & 0xFF, registers[SRS_KEEP] & 0xFFFF)


DEFAULT_SETTINGS = Settings()


@dataclass
class Correlation:
    records: list
    detect: tuple
    strongest: tuple
    energies: tuple
    thresholds: tuple


_BLOCK_CACHE = {}


def correlate(bins0, bins1, settings, pipes=2):
    key = (tuple(bins0), tuple(bins1), settings, pipes)
    found = _BLOCK_CACHE.get(key)
    if found is None:
        found = _correlate(bins0, bins1, settings, pipes)
        _BLOCK_CACHE[key] = found
    return found


def _correlate(bins0, bins1, settings, pipes):
    roots_searched = ROOTS if pipes == 2 else ROOTS // 2
    records = [None] * RECORDS
    detect = []
    strongest = []
    energies = []
    thresholds = []
    for antenna, bins in enumerate((bins0, bins1)):
        block_energy = energy(bins)
        threshold = (block_energy * settings.threshold) >> 16
        best = None
        for j in range(roots_searched):
            output = correlation_output(bins, settings.roots[j])
            for w, record in enumerate(window_records(output, settings.window_length, threshold)):
                records[64 * antenna + 8 * j + w] = record
                if best is None or record.peak > best.peak:
                    best = record
        detect.append(any(r is not None and r.detect for r in records[64 * antenna:64 * antenna + 64]))
        strongest.append(best)
        energies.append(block_energy)
        thresholds.append(threshold)
    return Correlation(records, tuple(detect), tuple(strongest), tuple(energies), tuple(thresholds))


def report_word(remote, tag, index, record):
    antenna, rest = divmod(index, 64)
    root_index, window = divmod(rest, 8)
    return ((remote << 46) | (tag << 40) | (antenna << 39) | (root_index << 36) | (window << 33)
            | (record.offset << 28) | (record.power << 2))


# summaries, weights and combine

@dataclass(frozen=True)
class Summary:
    tag: int
    detect: int
    levels: tuple
    channels: tuple


def prach_summary(tag, correlation):
    channels = tuple(best.value for best in correlation.strongest)
    detect = int(correlation.detect[0]) | (int(correlation.detect[1]) << 1)
    return Summary(tag, detect, (0, 0), channels)


def srs_summary(tag, bins0, bins1):
    levels = tuple(min(energy(b) >> 15, LEVEL_MAX) for b in (bins0, bins1))
    return Summary(tag, 0, levels, (bins0[0], bins1[0]))


def kept(summary, srs_keep):
    if summary.tag & 0x20:
        return max(summary.levels) >= srs_keep
    return summary.detect != 0


# channels holds, for each remote, None or the two antennas' estimates
def weights(channels):
    largest = max((hi * hi + hq * hq for pair in channels if pair for hi, hq in pair), default=0)
    magnitude = math.isqrt(largest)
    scale = 2147418112 // magnitude if magnitude else 0
    out = []
    for pair in channels:
        if pair is None:
            out.append(((0, 0), (0, 0)))
        else:
            out.append(tuple(((hi * scale) >> 16, (-hq * scale) >> 16) for hi, hq in pair))
    return out


def combine(bins, remote_weights):
    ri = 0
    rq = 0
    for (bi, bq), (wi, wq) in zip(bins, remote_weights):
        ri += bi * wi - bq * wq
        rq += bi * wq + bq * wi
    return saturate((ri + (1 << 14)) >> 15, 12), saturate((rq + (1 << 14)) >> 15, 12)


# stimulus

@dataclass
class ApbAccess:
    cycle: int
    write: bool
    address: int
    data: int
    strobe: int = 0xF
    mask: int = 0xFFFFFFFF
    expect: str = "E0"


@dataclass
class Stimulus:
    resets: list = field(default_factory=list)
    apb_resets: list = field(default_factory=list)
    syncs: list = field(default_factory=list)
    west: list = field(default_factory=list)
    # (cycle, seed): pseudo-random bins and tags on the west ports while valid is low, which framing ignores
    idle: list = field(default_factory=list)
    ready: list = field(default_factory=list)
    apb: list = field(default_factory=list)
    end: int = 0


def edge_ps(cycle):
    return (2 * cycle + 1) * CORE_HALF_PERIOD_PS


def core_edge_at_or_after(ps):
    return max(0, -(-(ps - CORE_HALF_PERIOD_PS) // (2 * CORE_HALF_PERIOD_PS)))


def pclk_ps(index):
    return PCLK_FIRST_PS + PCLK_PERIOD_PS * index


def pclk_edge_after(ps):
    if ps < PCLK_FIRST_PS:
        return 0
    return (ps - PCLK_FIRST_PS) // PCLK_PERIOD_PS + 1


# event-level simulation

# cycle counts that the specification leaves open, at a nominal value and at
# the two ends that the generator's margins must cover
@dataclass(frozen=True)
class Timing:
    commit_load: int = 12
    port_open: int = 20
    summary_prach: int = 360
    summary_srs: int = 16
    reader_start: int = 360
    record_cycles: int = 4
    report_cycles: int = 4
    counter_wait: int = 4
    apb_release: int = 2
    slot_slack: int = 0
    lost_commits: frozenset = frozenset()


NOMINAL = Timing()
FAST = Timing(commit_load=3, port_open=4, summary_prach=0, summary_srs=2, reader_start=0,
              record_cycles=4, report_cycles=4, counter_wait=0, apb_release=1, slot_slack=-4)
SLOW = Timing(commit_load=150, port_open=250, summary_prach=800, summary_srs=120, reader_start=600,
              record_cycles=8, report_cycles=12, counter_wait=12, apb_release=3, slot_slack=4)

CUT_WINDOW = 200
# The number of an occasion that the top opens reaches a partition 3 to 7
# cycles after the top's completion event of the block that opened it, in
# the cycles of the bins that it meets (hop, turn, register, the copy on
# clk_core and the clk_half edge). Runs 4 cycles either side of the middle
# must frame every block alike.
OPEN_DELAY = 5
OPEN_SPREAD = 4
OPEN_PASSES = 6
RELEASE_WINDOW = 40
RELEASE_SYNC = 8
RELOAD_CYCLES = 40
MARGIN = 300


@dataclass(frozen=True)
class Commit:
    index: int
    settings: Settings
    first_tag: int
    done_cycle: int
    load_cycle: int
    cut: bool
    loaded: bool


QUEUE_LIMIT = 3


# Occasion numbers wrap at 32. The queue counts them forward from the top's
# last number, or from 16 before a commit's own number while the top has sent
# none since the reset.
class CommitQueue:
    def __init__(self):
        self.clear()

    def clear(self):
        self.waiting = []
        self.number = None
        self.skipped = 0

    def distance(self, tag, commit):
        base = self.number if self.number is not None else commit.first_tag - 16
        return (tag - base) % 32

    # false when the core discards the commit
    def load(self, commit):
        if len(self.waiting) >= QUEUE_LIMIT:
            return False
        named = self.distance(commit.first_tag, commit)
        kept = 0
        while kept < len(self.waiting) and self.distance(self.waiting[kept].first_tag, commit) < named:
            kept += 1
        self.waiting = self.waiting[:kept] + [commit]
        return True

    # The commits that a new number of the top removes, the latest due one
    # last, or None when the number is the same as before. A commit that is
    # not due itself is dropped once a later one is due.
    def follow(self, number):
        if number == self.number:
            return None
        due = [i for i, c in enumerate(self.waiting) if self.distance(c.first_tag, c) <= self.distance(number, c)]
        removed = self.waiting[:due[-1] + 1] if due else []
        self.skipped = len(removed) - len(due)
        self.waiting = self.waiting[len(removed):]
        self.number = number
        return removed


# What one partition has adopted from the shared queue, and its own count:
# the number of its previous block or the top's last number, whichever came
# later.
class PortCommits:
    def __init__(self):
        self.clear()

    def clear(self):
        self.count = None
        self.adopted = None

    def reaches(self, number, commit):
        base = self.count if self.count is not None else commit.first_tag - 16
        return (number - base) % 32 >= (commit.first_tag - base) % 32

    def adopt(self, commit):
        if commit is None or (self.adopted is not None and commit.index <= self.adopted):
            return None
        self.adopted = commit.index
        return commit

    # at a first bin, the latest waiting commit that the block reaches
    def take(self, number, waiting):
        reached = [c for c in waiting if self.reaches(number, c)]
        self.count = number
        return self.adopt(reached[-1] if reached else None)

    # at a new number of the top, the latest commit that falls due
    def follow(self, number, due):
        self.count = number
        return self.adopt(due[-1] if due else None)


@dataclass(eq=False)
class QueueStep:
    cycle: int
    kind: str
    payload: object
    waiting: tuple = ()
    due: tuple = None
    skipped: bool = False
    discarded: bool = False
    keep: int = None


@dataclass(eq=False)
class Block:
    port: int
    tag: int
    first: int
    settings: Settings
    length: int
    slot: object
    adopted: object = None
    bins: list = field(default_factory=list)
    last: int = None
    accepted: bool = False
    reasons: tuple = ()
    done: int = None
    late: bool = False
    key: tuple = None
    summary: Summary = None
    summary_cycle: int = None
    correlation: Correlation = None


@dataclass(eq=False)
class Occasion:
    key: tuple
    tag: int
    first_reference: int
    srs_keep: int
    blocks: list = field(default_factory=list)
    reference: int = None
    length: int = None
    state: str = "open"
    close: int = None
    weights: list = None
    east: list = None


@dataclass(eq=False)
class Report:
    cycle: int
    remote: int
    word: int
    block: Block


@dataclass
class Outcome:
    blocks: list
    occasions: list
    reports: list
    apb: list
    commits: list
    counters: dict
    hazards: list
    discarded: list = field(default_factory=list)


def register_refuses(address, value):
    if address in (ROOTS_LO, ROOTS_HI):
        return any(not 1 <= (value >> (8 * i)) & 0xFF <= 138 for i in range(4))
    if address == SRS_LENGTH:
        return not 1 <= value & 0xFF <= 170
    return False


def default_registers():
    return {offset: reset for offset, (reset, _) in CONFIG_REGISTERS.items()}


class Simulation:
    def __init__(self, stimulus, timing=NOMINAL, pipes=2):
        self.stimulus = stimulus
        self.timing = timing
        self.pipes = pipes
        self.hazards = []
        self.counter_events = []
        self.counter_reads = []
        self.commits = []
        self.openings = []

    def hazard(self, text):
        self.hazards.append(text)

    def count(self, cycle, name):
        self.counter_events.append((cycle, name))

    # resets

    # presetn pulses in clk_core edges: fall, and the release of the pclk domain
    def apb_reset_spans(self):
        spans = []
        for cycle, length in sorted(self.stimulus.apb_resets):
            fall = edge_ps(cycle) + PIN_DELAY_PS
            released = pclk_edge_after(fall + length * PCLK_PERIOD_PS) + self.timing.apb_release - 1
            spans.append((core_edge_at_or_after(fall), core_edge_at_or_after(pclk_ps(released))))
        return spans

    def reset_windows(self):
        windows = []
        syncs = sorted(self.stimulus.syncs)
        spans = self.apb_reset_spans()
        for number, (cycle, length) in enumerate(sorted(self.stimulus.resets)):
            # rst_n is low from time 0 until the first release
            start = 0 if number == 0 else cycle + 1
            release = cycle + length + 1
            for sync in syncs:
                if release - RELEASE_SYNC <= sync < release:
                    self.hazard(f"div_sync at {sync} meets the rst_n release at {release}")
            # a div_sync sampled during the reset does not count
            after = [s for s in syncs if s >= release]

            # The reload is requested from the pclk domain, so a presetn
            # that holds that domain at the release, or cuts the request,
            # delays it to the end of the presetn.
            ready = release + 2
            for fall, released in spans:
                if released < release:
                    continue
                if fall <= ready:
                    ready = max(ready, released + 2)
                elif fall <= ready + RELOAD_CYCLES:
                    self.hazard(f"presetn at {fall} meets the reload after the rst_n at {cycle}")

            opened = None
            if after:
                opened = max(ready, after[0] + 4) + self.timing.port_open
                opened += (opened - after[0]) % 2
            else:
                self.hazard(f"no div_sync after the rst_n at {cycle}")
            windows.append((start, release, opened))
        return windows

    # The pclk view of rst_n is asserted at once and released at least two
    # pclk edges after the pin, so a read registered in this span sees the
    # datapath in reset.
    def surely_in_reset(self, cycle):
        return any(start + 2 <= cycle < release for start, release, _ in self.windows)

    def datapath_state(self, cycle):
        for start, release, _ in self.windows:
            if start - 10 <= cycle < start:
                return "edge"
            if start <= cycle < release:
                return "reset"
            if release <= cycle < release + RELEASE_WINDOW:
                return "release"
        return "run"

    def last_reset_before(self, cycle):
        found = None
        for start, _, _ in self.windows:
            if start <= cycle:
                found = start
        return found

    def next_reset_after(self, cycle):
        for start, _, _ in self.windows:
            if start > cycle:
                return start
        return None

    def ready_at(self, cycle):
        value = 1
        for when, level in sorted(self.stimulus.ready):
            if when < cycle:
                value = level
        return value

    def ready_low_over(self, start, end):
        if self.ready_at(start):
            return False
        return not any(start <= when < end and level for when, level in self.stimulus.ready)

    def next_ready(self, cycle):
        if self.ready_at(cycle):
            return cycle
        for when, level in sorted(self.stimulus.ready):
            if when >= cycle and level:
                return when + 1
        return None

    # configuration port

    def run_apb(self):
        timing = self.timing
        registers = default_registers()
        apb_resets = []
        for cycle, length in sorted(self.stimulus.apb_resets):
            fall = edge_ps(cycle) + PIN_DELAY_PS
            rise = fall + length * PCLK_PERIOD_PS
            apb_resets.append((fall, pclk_edge_after(rise) + timing.apb_release - 1))
        applied = 0
        previous_done = 0
        pending_load = None
        results = []
        for number, access in enumerate(self.stimulus.apb):
            address = access.address
            start = max(pclk_edge_after(edge_ps(access.cycle)), previous_done)
            for fall, released in apb_resets:
                if fall <= pclk_ps(start) and start < released:
                    start = released
            done = start + 2
            # a counter read or commit that finds the datapath in reset is refused at once
            refused_at_once = self.datapath_state(core_edge_at_or_after(pclk_ps(done))) == "reset"
            if not access.write and address in COUNTER_NAMES and not refused_at_once:
                done += timing.counter_wait
            if access.write and address == COMMIT and pending_load is not None and not refused_at_once:
                done = max(done, pclk_edge_after(edge_ps(pending_load)) + 2)
            for fall, _ in apb_resets:
                if pclk_ps(start) - PCLK_PERIOD_PS < fall <= pclk_ps(done):
                    self.hazard(f"apb access at {access.cycle} is cut by presetn")
            while applied < len(apb_resets) and apb_resets[applied][0] <= pclk_ps(done):
                registers = default_registers()
                pending_load = None
                applied += 1
            previous_done = done
            done_ps = pclk_ps(done)
            done_cycle = core_edge_at_or_after(done_ps)
            start_cycle = core_edge_at_or_after(pclk_ps(start))
            if pending_load is not None and pending_load <= done_cycle:
                pending_load = None
            state = self.datapath_state(done_cycle)

            if access.write and address in CONFIG_REGISTERS:
                lanes = sum(0xFF << (8 * i) for i in range(4) if access.strobe >> i & 1)
                field_mask = CONFIG_REGISTERS[address][1]
                merged = ((registers[address] & ~lanes) | (access.data & lanes)) & field_mask
                if lanes != 0xFFFFFFFF and register_refuses(address, merged) != register_refuses(address, access.data & field_mask):
                    self.hazard(f"write at {access.cycle} is refused or not depending on its disabled lanes")
                if register_refuses(address, merged):
                    results.append(("E1", None))
                else:
                    registers[address] = merged
                    results.append(("E0", None))
            elif access.write and address == COMMIT:
                if state == "reset":
                    results.append(("E1", None))
                    continue
                if state != "run":
                    self.hazard(f"commit at {access.cycle} meets rst_n")
                cut = any(done_ps < fall <= done_ps + edge_ps(CUT_WINDOW) for fall, _ in apb_resets)
                index = len(self.commits)
                loaded = not (cut and index in timing.lost_commits)
                load = done_cycle + timing.commit_load
                self.commits.append(Commit(index, Settings.from_registers(registers), access.data & 0x1F,
                                           done_cycle, load, cut, loaded))
                pending_load = load if loaded else None
                results.append(("E0", None))
            elif access.write:
                results.append(("E1", None))
            elif address in CONFIG_REGISTERS:
                results.append(("E0", registers[address]))
            elif address == ID:
                results.append(("E0", ID_VALUE))
            elif address == STATUS and self.surely_in_reset(core_edge_at_or_after(pclk_ps(start + 1))):
                if access.mask & 1:
                    self.hazard(f"status read at {access.cycle} checks the pending bit during rst_n")
                results.append(("E0", 2))
            elif address == STATUS:
                busy = 1 if pending_load is not None and pending_load > done_cycle else 0
                results.append(("E0", busy | 4))
                if state != "run":
                    self.hazard(f"status read at {access.cycle} meets rst_n")
                if pending_load is not None and abs(pending_load - done_cycle) < MARGIN:
                    self.hazard(f"status read at {access.cycle} meets a commit load")
            elif address in COUNTER_NAMES:
                if state == "reset":
                    results.append(("E1", None))
                    continue
                if state == "edge":
                    self.hazard(f"counter read at {access.cycle} meets rst_n")
                self.counter_reads.append((number, address, start_cycle, done_cycle))
                results.append(("E0" if state == "run" else "EX", 0))
            else:
                if address == COMMIT:
                    self.hazard(f"read of the write-only COMMIT at {access.cycle}")
                results.append(("E1", None))
        return results

    def loads(self):
        return sorted(((c.load_cycle, c) for c in self.commits if c.loaded), key=lambda item: item[0])

    def held_commit_at(self, cycle):
        held = None
        for load, commit in self.loads():
            if load <= cycle:
                held = commit
        return held

    # the settings that an rst_n release reloads: the held commit, or the
    # defaults if no commit was written since the last presetn
    def reload_settings(self, cycle):
        written = [c for c in self.commits if c.done_cycle <= cycle]
        falls = [fall for fall, _ in self.apb_reset_spans() if fall <= cycle]
        if not written:
            return DEFAULT_SETTINGS
        latest = written[-1]
        if falls and 0 <= falls[-1] - latest.done_cycle < CUT_WINDOW:
            self.hazard(f"presetn at {falls[-1]} is too close to the commit at {latest.done_cycle} for a reload")
        if falls and falls[-1] > latest.done_cycle:
            return DEFAULT_SETTINGS
        if not latest.loaded or latest.load_cycle > cycle:
            self.hazard(f"reload at {cycle} meets the commit at {latest.done_cycle}")
        return latest.settings

    def control_events(self):
        events = []
        for start, release, opened in self.windows:
            events.append((start, 0, "reset", None))
            if opened is not None:
                events.append((opened, 1, "open", None))
        for load, commit in self.loads():
            events.append((load, 2, "load", commit))
        return events

    # shared commit queue

    # Every level takes each load and each new number of the top on the same
    # clk_half edge, so one queue stands for all of them. A load before a
    # number of the same cycle goes first.
    def queue_events(self, openings, delay=OPEN_DELAY):
        events = []
        for start, release, opened in self.windows:
            events.append((start, 0, "reset", None))
            if opened is not None:
                events.append((opened, 1, "open", self.reload_settings(opened)))
        for load, commit in self.loads():
            events.append((load, 2, "load", commit))
        for cycle, number, key in openings:
            arrival = cycle + delay
            if self.last_reset_before(arrival) == self.last_reset_before(cycle):
                events.append((arrival, 3, "number", (number, key)))
        events.sort(key=lambda item: (item[0], item[1]))
        return events

    @staticmethod
    def run_queue(events):
        queue = CommitQueue()
        is_open = False
        keep = DEFAULT_SETTINGS.srs_keep
        steps = []
        for cycle, _, kind, payload in events:
            step = QueueStep(cycle, kind, payload)
            if kind == "reset":
                queue.clear()
                is_open = False
            elif kind == "open":
                queue.clear()
                is_open = True
                keep = payload.srs_keep
            elif kind == "load":
                if not is_open:
                    continue
                step.discarded = not queue.load(payload)
            else:
                step.due = queue.follow(payload[0])
                if step.due:
                    keep = step.due[-1].settings.srs_keep
                step.skipped = queue.skipped > 0
            step.waiting = tuple(queue.waiting)
            step.keep = keep
            steps.append(step)
        return steps

    # what the order of two queue events can change
    @staticmethod
    def queue_view(steps):
        due = tuple((s.cycle, s.payload[0], tuple(c.index for c in s.due or ())) for s in steps if s.kind == "number")
        discarded = tuple(s.payload.index for s in steps if s.kind == "load" and s.discarded)
        return due, discarded

    # The RTL orders a load and a number by the clk_half edges that take
    # them, which the model only knows to within the spread of the number.
    # A pair that close whose order matters is a hazard.
    def queue_steps(self, openings, delay=OPEN_DELAY):
        events = self.queue_events(openings, delay)
        steps = self.run_queue(events)
        for step in steps:
            if step.skipped:
                self.hazard(f"the top's number {step.payload[0]} at {step.cycle} makes a later commit due but not an earlier one")
        view = self.queue_view(steps)
        for i, first in enumerate(events):
            for j in range(i + 1, len(events)):
                second = events[j]
                if second[0] - first[0] > OPEN_SPREAD:
                    break
                if {first[2], second[2]} != {"load", "number"}:
                    continue
                if any(e[2] in ("reset", "open") for e in events[i:j + 1]):
                    continue
                swapped = self.run_queue(events[:i] + [second] + events[i + 1:j] + [first] + events[j + 1:])
                settled = [s.waiting for s in swapped if s.cycle <= second[0]][-1:]
                if self.queue_view(swapped) != view or settled != [s.waiting for s in steps if s.cycle <= second[0]][-1:]:
                    load = first if first[2] == "load" else second
                    self.hazard(f"a commit load at {load[0]} meets the number of an occasion that the top opened")
        return steps

    # west ports

    def frame_port(self, port, steps):
        slack = self.timing.slot_slack
        events = [(step.cycle, 0, "step", step) for step in steps]
        for cycle, p, tag, bin0, bin1 in self.stimulus.west:
            if p == port:
                events.append((cycle, 1, "bin", (tag, unpack_bin(bin0), unpack_bin(bin1))))
        events.sort(key=lambda item: (item[0], item[1]))
        blocks = []
        is_open = False
        need_low = False
        settings = DEFAULT_SETTINGS
        commits = PortCommits()
        waiting = ()
        block = None
        last_end = None
        slots = [None, None, None]
        previous_bin = None
        discarded_end = None

        def release_slot(cycle):
            if block.slot is not None:
                slots[block.slot] = cycle

        for cycle, _, kind, payload in events:
            if kind == "step":
                step = payload
                waiting = step.waiting
                if step.kind == "reset":
                    if block is not None:
                        block.reasons = ("reset",)
                        blocks.append(block)
                    block = None
                    is_open = False
                    commits.clear()
                    last_end = None
                    slots = [None, None, None]
                elif step.kind == "open":
                    is_open = True
                    need_low = True
                    settings = step.payload
                    commits.clear()
                elif step.kind == "number" and step.due is not None:
                    # an open block keeps the settings of its first bin
                    adopted = commits.follow(step.payload[0], step.due)
                    if adopted is not None:
                        settings = adopted.settings
                continue

            tag, bin0, bin1 = payload
            prior = previous_bin
            follows_valid = prior == cycle - 2
            previous_bin = cycle
            if not is_open or (need_low and follows_valid):
                discarded_end = cycle
                continue
            need_low = False
            if block is not None and tag != block.tag:
                block.reasons = ("tag",)
                block.last = prior
                self.count(cycle, f"drop_blocks{port}")
                release_slot(cycle)
                blocks.append(block)
                block = None
            if block is None:
                adopted = commits.take(tag & 0x1F, waiting)
                if adopted is not None:
                    settings = adopted.settings
                length = settings.srs_length if tag & 0x20 else PRACH_LENGTH
                surely_free = [i for i, held in enumerate(slots) if held is None or held + 4 <= cycle]
                maybe_free = [i for i, held in enumerate(slots) if held is None or held - 4 <= cycle]
                if bool(surely_free) != bool(maybe_free):
                    self.hazard(f"port {port} first bin at {cycle} meets a slot release")
                free = [i for i, held in enumerate(slots) if held is None or held + slack <= cycle]
                slot = free[0] if free else None
                if slot is not None:
                    slots[slot] = math.inf
                block = Block(port, tag, cycle, settings, length, slot, adopted)
                if discarded_end is not None and cycle - discarded_end < BLOCK_SPACING + 8:
                    self.hazard(f"port {port} block at {cycle} follows discarded bins closely")
            block.bins.append((bin0, bin1))
            if len(block.bins) < block.length:
                continue
            block.last = cycle
            reasons = []
            if last_end is not None and cycle - last_end < BLOCK_SPACING:
                reasons.append("spacing")
            if cycle - block.first > BLOCK_SPAN:
                reasons.append("span")
            if block.slot is None:
                reasons.append("slot")
            last_end = cycle
            block.reasons = tuple(reasons)
            if reasons:
                self.count(cycle, f"drop_blocks{port}")
                release_slot(cycle)
            else:
                block.accepted = True
                slots[block.slot] = cycle + SLOT_HOLD
            blocks.append(block)
            block = None
        if block is not None:
            block.reasons = ("unfinished",)
            blocks.append(block)
        return blocks

    # partitions

    def run_partition(self, port, blocks):
        timing = self.timing
        reports = []
        epoch = None
        for block in blocks:
            if not block.accepted:
                continue
            done = block.last + DONE_DELAY
            if self.last_reset_before(done) != epoch:
                epoch = self.last_reset_before(done)
                pipe_free = 0
                reader_free = 0
                halves = [0, 0]
            next_reset = self.next_reset_after(block.last)
            if next_reset is None:
                next_reset = math.inf
            if next_reset <= done:
                block.accepted = False
                block.reasons = ("reset",)
                continue
            block.done = done
            bins0 = [b[0] for b in block.bins]
            bins1 = [b[1] for b in block.bins]
            if block.tag & 0x20:
                block.summary = srs_summary(block.tag, bins0, bins1)
                block.summary_cycle = done + timing.summary_srs
                continue

            start = max(block.last + FRAME_DELAY, pipe_free)
            end = start + OCCASION_CYCLES
            pipe_free = end
            if start >= next_reset:
                continue
            correlation = correlate(bins0, bins1, block.settings, self.pipes)
            block.correlation = correlation
            block.summary = prach_summary(block.tag, correlation)
            summary_cycle = end + timing.summary_prach
            block.summary_cycle = summary_cycle if summary_cycle < next_reset else None

            surely_free = [h for h in (0, 1) if halves[h] + 200 <= start]
            maybe_free = [h for h in (0, 1) if halves[h] - 200 <= start]
            if bool(surely_free) != bool(maybe_free):
                self.hazard(f"port {port} peak memory half frees close to the first frame at {start}")
            free = [h for h in (0, 1) if halves[h] <= start]
            if not free:
                self.count(start, f"drop_reports{port}")
                continue

            cycle = max(end + timing.reader_start, reader_free)
            read_start = cycle
            sent = []
            for index, record in enumerate(correlation.records):
                cycle += timing.record_cycles
                if record is None or not record.detect:
                    continue
                cycle = self.next_ready(cycle)
                if cycle is None:
                    cycle = math.inf
                    break
                sent.append(Report(cycle, port, report_word(port, block.tag, index, record), block))
                cycle += timing.report_cycles
            # Reports that wait for rpt_ready when rst_n falls are lost. A reader held by a low rpt_ready from
            # before its start until the reset therefore sends none of the block's reports, whatever its timing.
            held = self.ready_low_over(read_start - MARGIN, next_reset)
            if read_start - MARGIN < next_reset < cycle + MARGIN and not held:
                self.hazard(f"rst_n meets the report reader of port {port} (block at {block.last})")
            reports.extend(r for r in sent if r.cycle < next_reset)
            reader_free = cycle
            halves[free[0]] = cycle
        return reports

    # top

    def run_top(self, blocks):
        events = self.control_events()
        for block in blocks:
            if block.accepted:
                events.append((block.done, 3, "done", block))
        events.sort(key=lambda e: (e[0], e[1], e[3].port if e[2] == "done" else 0))
        occasions = []
        by_tag = {}
        previous_reference = None
        waiting = []

        def window_end(occasion):
            return occasion.first_reference + MATCH_WINDOW + DONE_DELAY

        def finalize(occasion):
            nonlocal previous_reference
            when = window_end(occasion)
            reference = max(b.last for b in occasion.blocks)
            setter = min((b for b in occasion.blocks if b.last == reference), key=lambda b: b.port)
            included = []
            for b in occasion.blocks:
                if b.length != setter.length:
                    b.late = True
                    self.count(when, "late_blocks")
                else:
                    included.append(b)
            occasion.blocks = included
            occasion.reference = reference
            occasion.length = setter.length
            if previous_reference is not None and reference - previous_reference < OCCASION_SPACING:
                occasion.state = "dropped"
                occasion.close = when
                self.count(when, "drop_occasions")
            else:
                occasion.state = "accepted"
                previous_reference = reference
                occasion.close = reference + EGRESS_LATENCY + 2 * occasion.length

        for cycle, _, kind, payload in events:
            for occasion in sorted(waiting, key=window_end):
                if window_end(occasion) < cycle or (window_end(occasion) == cycle and kind != "done"):
                    finalize(occasion)
                    waiting.remove(occasion)
            if kind == "reset":
                for occasion in occasions:
                    if occasion.state == "open" or (occasion.state == "accepted" and occasion.close > cycle):
                        if occasion.state == "accepted" and cycle > occasion.reference + FIRST_READ - MARGIN:
                            self.hazard(f"rst_n meets the readout of occasion {occasion.key}")
                        occasion.state = "lost"
                waiting = []
                by_tag = {}
                previous_reference = None
                continue
            if kind != "done":
                continue

            block = payload
            occasion = by_tag.get(block.tag)
            # The tag of a dropped occasion is free once its window closes,
            # so a block past the window opens a new occasion.
            if occasion is not None and occasion.state != "open" and cycle >= occasion.close:
                if occasion.state == "accepted" and cycle < occasion.first_reference + 8000:
                    self.hazard(f"tag {block.tag} comes back soon after its occasion at {occasion.first_reference}")
                occasion = None
            if occasion is None:
                occasion = Occasion((block.tag, block.last), block.tag, block.last, None)
                self.openings.append((cycle, block.tag & 0x1F, occasion.key))
                occasion.blocks.append(block)
                occasions.append(occasion)
                by_tag[block.tag] = occasion
                waiting.append(occasion)
                block.key = occasion.key
                continue
            block.key = occasion.key
            if occasion.state == "open" and block.last <= occasion.first_reference + MATCH_WINDOW:
                occasion.blocks.append(block)
                continue
            block.late = True
            self.count(cycle, "late_blocks")
            if block.last > occasion.first_reference + 1600:
                self.hazard(f"block of tag {block.tag} at {block.last} is late by more than 800 clk_half cycles")
        for occasion in sorted(waiting, key=window_end):
            finalize(occasion)
        return occasions

    # An occasion takes SRS_KEEP on the clk_half edge where the partitions
    # see its number, after any commit that the number makes due. One whose
    # number is never seen alone takes it with the next number.
    @staticmethod
    def top_keeps(steps, openings):
        found = {}
        for step in steps:
            if step.kind == "number":
                found[step.payload[1]] = step.keep
        keeps = {}
        following = None
        for cycle, number, key in reversed(openings):
            following = found.get(key, following)
            if following is not None:
                keeps[key] = following
        for cycle, number, key in openings:
            if key not in keeps:
                keeps[key] = next((s.keep for s in reversed(steps) if s.cycle <= cycle), DEFAULT_SETTINGS.srs_keep)
        return keeps

    def read_out(self, occasion):
        if occasion.close > self.stimulus.end:
            self.hazard(f"occasion {occasion.key} ends after the run")
        read = occasion.reference + FIRST_READ
        channels = [None] * 4
        ports = {}
        for block in occasion.blocks:
            ports[block.port] = block
            if block.last + SLOT_HOLD < occasion.close:
                self.hazard(f"slot of port {block.port} is freed before the readout of {occasion.key} ends")
            if block.summary_cycle is None or block.summary_cycle >= read:
                if block.summary_cycle is not None:
                    self.hazard(f"summary of port {block.port} arrives after the readout of {occasion.key} starts")
                continue
            if block.summary_cycle > read - MARGIN:
                self.hazard(f"summary of port {block.port} arrives close to the readout of {occasion.key}")
            if kept(block.summary, occasion.srs_keep):
                channels[block.port] = block.summary.channels
        occasion.weights = weights(channels)
        east = []
        for n in range(occasion.length):
            pair = []
            for antenna in (0, 1):
                bins = [ports[p].bins[n][antenna] if p in ports else (0, 0) for p in range(4)]
                pair.append(combine(bins, [w[antenna] for w in occasion.weights]))
            east.append(tuple(pair))
        occasion.east = east

    def counters_at(self, cycle):
        last_reset = self.last_reset_before(cycle)
        values = {name: 0 for name in COUNTER_NAMES.values()}
        for when, name in self.counter_events:
            if when <= cycle and (last_reset is None or when >= last_reset):
                values[name] = min(values[name] + 1, COUNTER_MAX)
        return values

    def frame_ports(self, steps):
        blocks = []
        for port in range(4):
            blocks.extend(self.frame_port(port, steps))
        return blocks

    # what a change in the arrival of the top's numbers could alter
    @staticmethod
    def framing(blocks):
        return [(b.port, b.tag, b.first, b.last, b.length, b.settings, b.reasons) for b in blocks]

    # Runs the ports and the top's SRS_KEEP again with the top's numbers
    # early, late, in the other order where two openings come within a turn
    # of each other, and without the first of such a pair, which the
    # partitions can miss.
    def check_openings(self, openings, blocks, keeps):
        kept = (self.hazards, self.counter_events)
        nominal = self.framing(blocks)
        variants = [(openings, OPEN_DELAY - OPEN_SPREAD), (openings, OPEN_DELAY + OPEN_SPREAD)]
        for index, ((first, number, key), (second, other, other_key)) in enumerate(zip(openings, openings[1:])):
            if second - first <= 4 and number != other:
                swapped = list(openings)
                swapped[index:index + 2] = [(first, other, other_key), (second, number, key)]
                variants.append((swapped, OPEN_DELAY))
                variants.append((openings[:index] + openings[index + 1:], OPEN_DELAY))
        for variant, delay in variants:
            self.hazards, self.counter_events = [], []
            steps = self.queue_steps(variant, delay)
            if self.framing(self.frame_ports(steps)) != nominal:
                kept[0].append("a first bin or commit load meets the number of an occasion that the top opened")
                break
            if self.top_keeps(steps, variant) != keeps:
                kept[0].append("the top's SRS_KEEP depends on the order of two openings or of an opening and a load")
                break
        self.hazards, self.counter_events = kept

    def run(self):
        self.windows = self.reset_windows()
        apb = self.run_apb()

        # The ports follow the numbers that the top opens, which depend on
        # the blocks of every port, so the passes repeat until they settle.
        before = list(self.hazards)
        openings = []
        for _ in range(OPEN_PASSES):
            self.hazards = list(before)
            self.counter_events = []
            self.openings = []
            steps = self.queue_steps(openings)
            blocks = self.frame_ports(steps)
            reports = []
            for port in range(4):
                reports.extend(self.run_partition(port, [b for b in blocks if b.port == port]))
            occasions = self.run_top(blocks)
            if self.openings == openings:
                break
            openings = self.openings
        else:
            self.hazard("the occasions that the top opens do not settle")
        keeps = self.top_keeps(steps, openings)
        for occasion in occasions:
            occasion.srs_keep = keeps.get(occasion.key, DEFAULT_SETTINGS.srs_keep)
            if occasion.state == "accepted":
                self.read_out(occasion)
        self.check_openings(openings, blocks, keeps)
        reports.sort(key=lambda r: (r.cycle, r.remote))
        for number, address, start, done in self.counter_reads:
            for when, name in self.counter_events:
                if start - 50 <= when <= done + 50:
                    self.hazard(f"counter {name} changes during the read at {start}")
            apb[number] = (apb[number][0], self.counters_at(done)[COUNTER_NAMES[address]])
        counters = self.counters_at(self.stimulus.end)
        discarded = [s.payload.index for s in steps if s.kind == "load" and s.discarded]
        return Outcome(blocks, occasions, reports, apb, self.commits, counters, self.hazards, discarded)


def simulate(stimulus, timing=NOMINAL, pipes=2):
    return Simulation(stimulus, timing, pipes).run()
