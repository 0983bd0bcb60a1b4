"""Reference model of Haworthia-CFAR, exact at the voxel, range map and object streams."""

from dataclasses import dataclass, field

import numpy as np

PIXELS = 512
SLICES = 32
BEAT_VOXELS = 8
BEATS_PER_PIXEL = SLICES // BEAT_VOXELS
BEATS_PER_ROW = PIXELS * BEATS_PER_PIXEL
VOXEL_MAX = 4095
LABELS = 512
MAX_ROWS = 480

MODE_CA = 0
MODE_GO = 1
MODE_SO = 2

KIND_RECORD0 = 0b01
KIND_RECORD1 = 0b10
KIND_TRAILER = 0b11

# statistics field widths
STAT_WIDTHS = {
    "count": 18,
    "min_x": 9,
    "max_x": 9,
    "min_row": 9,
    "max_row": 9,
    "min_range": 13,
    "max_range": 13,
    "peak": 16,
    "peak_x": 9,
    "peak_row": 9,
    "sum_x": 27,
    "sum_row": 27,
    "sum_range": 31,
    "sum_peak": 34,
}


@dataclass(frozen=True)
class Config:
    rows: int
    mode: int = MODE_CA
    ref: int = 4
    guard: int = 1
    factor: int = 0x0400
    range_step: int = 0x100

    def __post_init__(self):
        if not 1 <= self.rows <= MAX_ROWS:
            raise ValueError(f"ROWS {self.rows} out of range")
        if self.mode not in (MODE_CA, MODE_GO, MODE_SO):
            raise ValueError(f"MODE {self.mode} out of range")
        if not 1 <= self.ref <= 8:
            raise ValueError(f"N {self.ref} out of range")
        if not 0 <= self.guard <= 4:
            raise ValueError(f"G {self.guard} out of range")
        if not 0 <= self.factor < 1 << 16:
            raise ValueError(f"FACTOR {self.factor:#x} out of range")
        if not 0 <= self.range_step < 1 << 13:
            raise ValueError(f"RANGE_STEP {self.range_step:#x} out of range")

    @property
    def cfar_register(self):
        return self.ref | self.guard << 4 | self.mode << 8


# 3x3 sums

def window_sums(voxels):
    """C(r, x, s) for a stack of shape (rows, 512, 32), zero outside the image."""
    v = np.asarray(voxels, dtype=np.int64)
    padded = np.zeros((v.shape[0] + 2, v.shape[1] + 2, v.shape[2]), dtype=np.int64)
    padded[1:-1, 1:-1] = v
    vertical = padded[:-2] + padded[1:-1] + padded[2:]
    return vertical[:, :-2] + vertical[:, 1:-1] + vertical[:, 2:]


# CFAR compare

def reference_windows(ref, guard):
    """Per slice: (lead_lo, lead_hi, lag_lo, lag_hi), clipped to 0..31, empty when lo > hi."""
    windows = []
    for s in range(SLICES):
        lead_lo = min(s + guard + 1, SLICES)
        lead_hi = min(s + guard + ref, SLICES - 1)
        lag_lo = max(s - guard - ref, 0)
        lag_hi = max(s - guard - 1, -1)
        windows.append((lead_lo, lead_hi, lag_lo, lag_hi))
    return windows


def noise_sums(sums, cfg):
    """W and n per cell after the mode's side choice, as int64 arrays shaped like sums."""
    c = np.asarray(sums, dtype=np.int64)
    prefix = np.zeros(c.shape[:-1] + (SLICES + 1,), dtype=np.int64)
    prefix[..., 1:] = np.cumsum(c, axis=-1)
    w_out = np.zeros_like(c)
    n_out = np.zeros_like(c)

    for s, (lead_lo, lead_hi, lag_lo, lag_hi) in enumerate(reference_windows(cfg.ref, cfg.guard)):
        n_lead = max(lead_hi - lead_lo + 1, 0)
        n_lag = max(lag_hi - lag_lo + 1, 0)
        w_lead = prefix[..., lead_hi + 1] - prefix[..., lead_lo] if n_lead else np.zeros(c.shape[:-1], np.int64)
        w_lag = prefix[..., lag_hi + 1] - prefix[..., lag_lo] if n_lag else np.zeros(c.shape[:-1], np.int64)

        if cfg.mode == MODE_CA or n_lead == 0 or n_lag == 0:
            w_out[..., s] = w_lead + w_lag
            n_out[..., s] = n_lead + n_lag
            continue

        # equal means give the same decision on either side, so ties take the leading one
        if cfg.mode == MODE_GO:
            take_lead = w_lead * n_lag >= w_lag * n_lead
        else:
            take_lead = w_lead * n_lag <= w_lag * n_lead
        w_out[..., s] = np.where(take_lead, w_lead, w_lag)
        n_out[..., s] = np.where(take_lead, n_lead, n_lag)
    return w_out, n_out


def cfar_detect(sums, cfg):
    c = np.asarray(sums, dtype=np.int64)
    w, n = noise_sums(c, cfg)
    return 256 * c * n > cfg.factor * w


# peak picker and range word

def range_words(sums, detected):
    """Range map words (rows, 512) as int64: [31] valid, [28:16] range, [15:0] C(p)."""
    c = np.asarray(sums, dtype=np.int64)
    masked = np.where(detected, c, -1)
    peak = np.argmax(masked, axis=-1)
    valid = np.any(detected, axis=-1)

    padded = np.zeros(c.shape[:-1] + (SLICES + 2,), dtype=np.int64)
    padded[..., 1:-1] = c
    take = lambda offset: np.take_along_axis(padded, (peak + 1 + offset)[..., None], axis=-1)[..., 0]
    c_peak = take(0)
    c_lo = take(-1)
    c_hi = take(1)

    up = c_hi > c_lo
    down = c_lo > c_hi
    safe_hi = np.where(up, c_peak + c_hi, 1)
    safe_lo = np.where(down, c_peak + c_lo, 1)
    rng = 256 * peak
    rng = np.where(up, rng + (256 * c_hi) // safe_hi, rng)
    rng = np.where(down, rng - (256 * c_lo) // safe_lo, rng)

    words = (1 << 31) | (rng << 16) | c_peak
    return np.where(valid, words, 0).astype(np.int64)


def word_fields(word):
    word = int(word)
    return bool(word >> 31 & 1), word >> 16 & 0x1FFF, word & 0xFFFF


# object statistics and records

@dataclass
class Stats:
    count: int
    min_x: int
    max_x: int
    min_row: int
    max_row: int
    min_range: int
    max_range: int
    peak: int
    peak_x: int
    peak_row: int
    sum_x: int
    sum_row: int
    sum_range: int
    sum_peak: int

    @classmethod
    def of_pixel(cls, row, x, rng, peak):
        return cls(1, x, x, row, row, rng, rng, peak, x, row, x, row, rng, peak)

    def add_pixel(self, row, x, rng, peak):
        self.count += 1
        self.min_x = min(self.min_x, x)
        self.max_x = max(self.max_x, x)
        self.min_row = min(self.min_row, row)
        self.max_row = max(self.max_row, row)
        self.min_range = min(self.min_range, rng)
        self.max_range = max(self.max_range, rng)
        # pixels come in raster order, so an equal peak keeps the earlier one
        if peak > self.peak:
            self.peak, self.peak_x, self.peak_row = peak, x, row
        self.sum_x += x
        self.sum_row += row
        self.sum_range += rng
        self.sum_peak += peak

    def merge(self, other):
        self.count += other.count
        self.min_x = min(self.min_x, other.min_x)
        self.max_x = max(self.max_x, other.max_x)
        self.min_row = min(self.min_row, other.min_row)
        self.max_row = max(self.max_row, other.max_row)
        self.min_range = min(self.min_range, other.min_range)
        self.max_range = max(self.max_range, other.max_range)
        if (other.peak, -other.peak_row, -other.peak_x) > (self.peak, -self.peak_row, -self.peak_x):
            self.peak, self.peak_x, self.peak_row = other.peak, other.peak_x, other.peak_row
        self.sum_x += other.sum_x
        self.sum_row += other.sum_row
        self.sum_range += other.sum_range
        self.sum_peak += other.sum_peak

    def check_widths(self):
        for name, width in STAT_WIDTHS.items():
            value = getattr(self, name)
            if not 0 <= value < 1 << width:
                raise OverflowError(f"{name} = {value} does not fit {width} bits")


def pack_fields(kind, fields):
    """Beat from (value, msb, lsb) triples under the kind bits 127:126."""
    beat = kind << 126
    for value, msb, lsb in fields:
        width = msb - lsb + 1
        if not 0 <= value < 1 << width:
            raise OverflowError(f"{value} does not fit bits {msb}:{lsb}")
        beat |= value << lsb
    return beat


def record_beats(stats):
    stats.check_widths()
    beat0 = pack_fields(KIND_RECORD0, [
        (stats.count, 125, 108),
        (stats.min_x, 107, 99),
        (stats.max_x, 98, 90),
        (stats.min_row, 89, 81),
        (stats.max_row, 80, 72),
        (stats.min_range, 71, 59),
        (stats.max_range, 58, 46),
        (stats.peak, 45, 30),
        (stats.peak_x, 29, 21),
        (stats.peak_row, 20, 12),
    ])
    beat1 = pack_fields(KIND_RECORD1, [
        (stats.sum_x, 125, 99),
        (stats.sum_row, 98, 72),
        (stats.sum_range, 71, 41),
        (stats.sum_peak, 40, 7),
    ])
    return beat0, beat1


def trailer_beat(objects, overflow, rows, frame_error=False, cut=False):
    return pack_fields(KIND_TRAILER, [
        (objects, 125, 108),
        (overflow, 107, 90),
        (int(cut), 89, 89),
        (int(overflow != 0), 88, 88),
        (int(frame_error), 87, 87),
        (rows, 86, 78),
    ])


def unpack_record(beat0, beat1):
    """Stats from the two beats of a record, for tests and reports."""
    get = lambda beat, msb, lsb: beat >> lsb & ((1 << (msb - lsb + 1)) - 1)
    if get(beat0, 127, 126) != KIND_RECORD0 or get(beat1, 127, 126) != KIND_RECORD1:
        raise ValueError("not an object record")
    return Stats(
        get(beat0, 125, 108), get(beat0, 107, 99), get(beat0, 98, 90), get(beat0, 89, 81),
        get(beat0, 80, 72), get(beat0, 71, 59), get(beat0, 58, 46), get(beat0, 45, 30),
        get(beat0, 29, 21), get(beat0, 20, 12), get(beat1, 125, 99), get(beat1, 98, 72),
        get(beat1, 71, 41), get(beat1, 40, 7))


# labeler

@dataclass
class LabelerTrace:
    """Counts that show which labeler cases a stack reaches."""
    labeled: int = 0
    allocated: int = 0
    unions: int = 0
    joins: dict = field(default_factory=lambda: {0: 0, 1: 0, 2: 0, 3: 0})
    extra_unions: int = 0
    max_live: int = 0
    max_find_steps: int = 0
    retired_per_row: list = field(default_factory=list)
    # (row, x, roots) of every pixel that joined three roots
    triple_joins: list = field(default_factory=list)
    # labels allocated again after being freed as losers of a union
    reused_losers: int = 0
    # label of every record in the order sent
    record_labels: list = field(default_factory=list)
    # stored labels of every row, kept on request
    label_rows: list = None


class Labeler:
    def __init__(self, rows, range_step, keep_labels=False):
        self.rows = rows
        self.range_step = range_step
        self.parent = list(range(LABELS))
        self.stats = [None] * LABELS
        self.free = [True] * LABELS
        self.prev_label = [-1] * PIXELS
        self.prev_range = [0] * PIXELS
        self.written_prev = set()
        self.overflow = 0
        self.records = []
        self.trace = LabelerTrace()
        self.lost_union = set()
        if keep_labels:
            self.trace.label_rows = []

    def find(self, label):
        steps = 0
        while self.parent[label] != label:
            label = self.parent[label]
            steps += 1
        self.trace.max_find_steps = max(self.trace.max_find_steps, steps)
        return label

    def emit(self, label):
        self.records.append(record_beats(self.stats[label]))
        self.trace.record_labels.append(label)

    def allocate(self):
        for label in range(LABELS):
            if self.free[label]:
                self.free[label] = False
                return label
        return None

    def run_row(self, row, words):
        cur_label = [-1] * PIXELS
        cur_range = [0] * PIXELS
        written = set()

        for x in range(PIXELS):
            valid, rng, peak = word_fields(words[x])
            if not valid:
                continue

            candidates = []
            if x > 0 and cur_label[x - 1] >= 0:
                candidates.append((cur_label[x - 1], cur_range[x - 1]))
            if row > 0:
                for nx in (x - 1, x, x + 1):
                    if 0 <= nx < PIXELS and self.prev_label[nx] >= 0:
                        candidates.append((self.prev_label[nx], self.prev_range[nx]))
            roots = sorted({self.find(label) for label, other in candidates
                            if abs(rng - other) <= self.range_step})

            if not roots:
                winner = self.allocate()
                if winner is None:
                    self.overflow += 1
                    continue
                if winner in self.lost_union:
                    self.trace.reused_losers += 1
                    self.lost_union.discard(winner)
                self.parent[winner] = winner
                self.stats[winner] = Stats.of_pixel(row, x, rng, peak)
                self.trace.allocated += 1
            else:
                winner = roots[0]
                for loser in roots[1:]:
                    self.parent[loser] = winner
                    self.stats[winner].merge(self.stats[loser])
                    self.stats[loser] = None
                    self.lost_union.add(loser)
                self.stats[winner].add_pixel(row, x, rng, peak)
                self.trace.unions += len(roots) - 1
                self.trace.extra_unions += max(len(roots) - 2, 0)
                if len(roots) == 3:
                    self.trace.triple_joins.append((row, x, tuple(roots)))
            self.trace.joins[len(roots)] += 1
            self.trace.labeled += 1
            cur_label[x] = winner
            cur_range[x] = rng
            written.add(winner)

        live = LABELS - sum(self.free)
        self.trace.max_live = max(self.trace.max_live, live)

        if self.trace.label_rows is not None:
            self.trace.label_rows.append(cur_label)

        retiring = sorted(label for label in self.written_prev - written if self.parent[label] == label)
        self.trace.retired_per_row.append(len(retiring))
        for label in retiring:
            self.emit(label)

        # free set for the next row: all labels but written(r) and T(r)
        for label in range(LABELS):
            self.free[label] = label not in written and label not in retiring

        if row == self.rows - 1:
            for label in sorted(written):
                if self.parent[label] == label:
                    self.emit(label)

        self.prev_label = cur_label
        self.prev_range = cur_range
        self.written_prev = written


@dataclass
class StackResult:
    range_words: np.ndarray
    records: list
    overflow: int
    frame_error: bool
    trace: LabelerTrace
    sums: np.ndarray = None
    detected: np.ndarray = None

    @property
    def objects(self):
        return len(self.records)

    def object_beats(self, rows):
        """(tlast, tdata) pairs of the stack's packet, trailer last."""
        beats = []
        for beat0, beat1 in self.records:
            beats.append((0, beat0))
            beats.append((0, beat1))
        beats.append((1, trailer_beat(self.objects, self.overflow, rows, self.frame_error)))
        return beats

    def range_beats(self):
        """(tuser, tlast, tdata) triples of the range map."""
        beats = []
        for row, words in enumerate(self.range_words):
            for x, word in enumerate(words):
                beats.append((int(row == 0 and x == 0), int(x == PIXELS - 1), int(word)))
        return beats


def run_stack(voxels, cfg, frame_error=False, keep=False):
    voxels = np.asarray(voxels)
    if voxels.shape != (cfg.rows, PIXELS, SLICES):
        raise ValueError(f"stack shape {voxels.shape}, expected ({cfg.rows}, {PIXELS}, {SLICES})")
    if voxels.min() < 0 or voxels.max() > VOXEL_MAX:
        raise ValueError("voxel out of 12-bit range")

    sums = window_sums(voxels)
    detected = cfar_detect(sums, cfg)
    words = range_words(sums, detected)

    labeler = Labeler(cfg.rows, cfg.range_step, keep_labels=keep)
    for row in range(cfg.rows):
        labeler.run_row(row, words[row].tolist())

    result = StackResult(words, labeler.records, labeler.overflow, frame_error, labeler.trace)
    if keep:
        result.sums = sums
        result.detected = detected
    return result


# input stream

@dataclass
class BeatStream:
    """Voxel beats as sent on s_axis: voxels (n, 8), tuser (n,), tlast (n,)."""
    voxels: np.ndarray
    tuser: np.ndarray
    tlast: np.ndarray

    def __len__(self):
        return len(self.tuser)

    @classmethod
    def concat(cls, parts):
        return cls(np.concatenate([p.voxels for p in parts]),
                   np.concatenate([p.tuser for p in parts]),
                   np.concatenate([p.tlast for p in parts]))

    def tdata(self, index):
        value = 0
        for j, voxel in enumerate(self.voxels[index].tolist()):
            value |= voxel << (12 * j)
        return value


def stack_beats(voxels):
    """A well-framed stack: TUSER on its first beat, TLAST on beat 3 of pixel 511."""
    voxels = np.asarray(voxels)
    rows = voxels.shape[0]
    flat = voxels.reshape(rows * BEATS_PER_ROW, BEAT_VOXELS).astype(np.int64)
    tuser = np.zeros(len(flat), dtype=bool)
    tuser[0] = True
    tlast = np.zeros(len(flat), dtype=bool)
    tlast[BEATS_PER_ROW - 1::BEATS_PER_ROW] = True
    return BeatStream(flat, tuser, tlast)


@dataclass
class Framing:
    """Stacks as the counters see them, with their framing_error flags."""
    stacks: list
    dropped: int
    leftover: int
    pending_error: bool


def frame_stream(stream, rows):
    """Apply the s_axis framing rules: the counters place every beat."""
    stack_len = rows * BEATS_PER_ROW
    expected_tlast = np.zeros(stack_len, dtype=bool)
    expected_tlast[BEATS_PER_ROW - 1::BEATS_PER_ROW] = True

    stacks = []
    dropped = 0
    error_next = False
    index = 0
    total = len(stream)
    while index < total:
        starts = np.flatnonzero(stream.tuser[index:])
        if len(starts) == 0:
            dropped += total - index
            error_next = True
            index = total
            break
        start = index + int(starts[0])
        if start > index:
            dropped += start - index
            error_next = True
        if start + stack_len > total:
            return Framing(stacks, dropped, total - start, error_next)
        end = start + stack_len
        error = error_next
        error |= bool(stream.tuser[start + 1:end].any())
        error |= bool((stream.tlast[start:end] != expected_tlast).any())
        voxels = stream.voxels[start:end].reshape(rows, PIXELS, SLICES)
        stacks.append((voxels, error))
        error_next = False
        index = end
    return Framing(stacks, dropped, 0, error_next)


@dataclass
class StreamResult:
    stacks: list
    range_beats: list
    object_beats: list
    framing: Framing


def run_stream(stream, cfg, keep=False):
    framing = frame_stream(stream, cfg.rows)
    results = []
    range_out = []
    object_out = []
    for voxels, error in framing.stacks:
        result = run_stack(voxels, cfg, frame_error=error, keep=keep)
        results.append(result)
        range_out.extend(result.range_beats())
        object_out.extend(result.object_beats(cfg.rows))
    return StreamResult(results, range_out, object_out, framing)


# Memory BIST: the command stream of one group and its signature
BIST_WORDS = 512
BC_EN = 1 << 0
BC_WE = 1 << 1
BC_RE = 1 << 2
BC_RE_B = 1 << 3
BC_CLEAR = 1 << 4
BC_VALUE_SHIFT = 5
BC_CHECKER_SHIFT = 6
BC_ADDR_SHIFT = 7
BIST_CMD_BITS = 16
BIST_DRAIN_COMMANDS = 7

# March C-: (descending, operations), each operation a kind and a value
MARCH_C_MINUS = [
    (False, [("w", 0)]),
    (False, [("r", 0), ("w", 1)]),
    (False, [("r", 1), ("w", 0)]),
    (True, [("r", 0), ("w", 1)]),
    (True, [("r", 1), ("w", 0)]),
    (False, [("rb", 0)]),
]


def bist_group_commands():
    """Commands with BC_EN set that one group's bus carries: clear, march with both backgrounds, drain."""
    commands = [BC_EN | BC_CLEAR]
    kinds = {"w": BC_WE, "r": BC_RE, "rb": BC_RE_B}
    for checker in (0, 1):
        for descending, operations in MARCH_C_MINUS:
            addresses = range(BIST_WORDS - 1, -1, -1) if descending else range(BIST_WORDS)
            for address in addresses:
                for kind, value in operations:
                    commands.append(BC_EN | kinds[kind] | value << BC_VALUE_SHIFT
                                    | checker << BC_CHECKER_SHIFT | address << BC_ADDR_SHIFT)
    commands += [BC_EN] * BIST_DRAIN_COMMANDS
    return commands


def bist_signature(commands):
    """CRC-16 (x^16 + x^12 + x^5 + 1) from zero over each command, low bit first."""
    signature = 0
    for command in commands:
        for i in range(BIST_CMD_BITS):
            feedback = ((signature >> 15) ^ (command >> i)) & 1
            signature = ((signature << 1) & 0xFFFF) ^ (0x1021 if feedback else 0)
    return signature


def bist_wrapper_pins(commands, two_port=False):
    """Words at a wrapper's BIST pins for each operation after the last clear, as the wrapper registers them."""
    words = []
    for command in commands:
        if command & BC_CLEAR:
            words = []
            continue
        write = (command & BC_WE) != 0
        read_a = (command & BC_RE) != 0
        read_b = (command & BC_RE_B) != 0
        if two_port:
            a_men, a_ren, b_men = write or read_a, read_a, read_b
        else:
            a_men, a_ren, b_men = write or read_a or read_b, read_a or read_b, False
        if not (a_men or b_men):
            continue
        address = (command >> BC_ADDR_SHIFT) & (BIST_WORDS - 1)
        value = (command >> BC_VALUE_SHIFT) & 1
        checker = (command >> BC_CHECKER_SHIFT) & 1
        even = value ^ (checker & address & 1)
        odd = value ^ (checker & ~address & 1)
        words.append((command & BC_EN) | a_men << 1 | write << 2 | a_ren << 3 | b_men << 4
                     | even << 5 | odd << 6 | address << 7)
    return words


def bist_wrapper_signature(two_port=False, commands=None):
    """Signature that a wrapper holds after one group's commands (one whole march unless given)."""
    if commands is None:
        commands = bist_group_commands()
    return bist_signature(bist_wrapper_pins(commands, two_port))
