import dataclasses
import heapq
import math

import numpy as np

LANES = 8
WINDOW = 32
CHANNEL_BANKS = 6
EXTRINSIC_BANKS = 8
BANK_WORDS = 512
SLOTS = 6                   # extrinsic values per bank word
BEAT_VALUES = 8
DESCRIPTOR_BITS = 64
DESCRIPTOR_BEATS = DESCRIPTOR_BITS // BEAT_VALUES
DESCRIPTOR_THRESHOLD = 384       # reset value of DESC_THRESHOLD
THRESHOLD_FIELD = 0xFFF
CHANNEL_LIMIT = 7
EXTRINSIC_LIMIT = 15
INNER_START = 31
OUTER_START = -64
PIPELINE_DEPTH = 20         # largest lane pipeline depth D
MIN_ROWS = 2 * WINDOW + 4 + PIPELINE_DEPTH   # R > 2W - 1 + D + 4
MAX_ITERATIONS = 8
OUTPUT_WORD_BITS = 10       # fs_addr = {frame_number[5:0], word[9:0]}

# CYCLE BUDGET
INNER_EXTRA = WINDOW + PIPELINE_DEPTH + 8   # window, pipeline and channel prefetch
OUTER_EXTRA = WINDOW + PIPELINE_DEPTH
OUTER_STEPS_PER_CYCLE = 2
READ_CYCLES = 4             # lane or packer address register to data register
ITERATION_LIMIT = 36450 // LANES + 300
FRAME_LIMIT = 42000


class ModelError(Exception):
    pass


# FORMAT TABLE

@dataclasses.dataclass(frozen=True)
class Format:
    number: int
    modulation: str
    rows: int = 0
    columns: int = 0
    length: int = 0
    c0_row: str = ""        # puncturing pattern, 1 = sent, one character per step
    c1_row: str = ""

    @property
    def decoded(self):
        return self.rows > 0

    @property
    def period(self):
        return len(self.c0_row)

    @property
    def kept(self):
        return self.c0_row.count("1") + self.c1_row.count("1")

    @property
    def rate(self):
        common = math.gcd(self.period, self.kept)
        return f"{self.period // common}/{self.kept // common}"

    @property
    def pattern(self):
        """Sent flags of c0 and c1, shape (2, T)."""
        return np.array([[bit == "1" for bit in self.c0_row],
                         [bit == "1" for bit in self.c1_row]], dtype=bool)

    @property
    def tile_rows(self):
        return self.rows // LANES

    @property
    def tile_columns(self):
        return self.columns // LANES

    @property
    def positions(self):
        return self.rows * self.columns

    @property
    def segment(self):
        return self.positions // LANES

    @property
    def outer_segment(self):
        return self.segment // self.kept * self.period if self.kept else 0

    @property
    def info_bits(self):
        return LANES * self.outer_segment

    @property
    def pruned_total(self):
        return self.positions - self.length

    @property
    def words(self):
        return self.info_bits // 32

    @property
    def beats(self):
        return DESCRIPTOR_BEATS + -(-self.length // BEAT_VALUES)

    def pruned(self, lane):
        return self.pruned_total // LANES + (1 if lane < self.pruned_total % LANES else 0)


# The patterns are the project's own. Each one sends both bits of its first
# step, because the first inner position of lanes 1 to 7 falls on c0 of that
# step and the pruned positions fall on its c1.
PATTERNS = {
    "1/2": ("1", "1"),
    "2/3": ("11", "10"),
    "3/4": ("101", "110"),
    "5/6": ("10101", "11010"),
    "7/8": ("1000101", "1111010"),
}

DECODED_SHAPES = {
    1: ("QPSK", 88, 192, "1/2"),
    2: ("QPSK", 176, 96, "1/2"),
    3: ("QPSK", 88, 192, "2/3"),
    4: ("QPSK", 88, 192, "5/6"),
    5: ("QPSK", 352, 48, "2/3"),
    6: ("QPSK", 176, 96, "5/6"),
    7: ("8PSK", 128, 192, "1/2"),
    8: ("8PSK", 256, 96, "2/3"),
    9: ("8PSK", 128, 192, "3/4"),
    10: ("8PSK", 256, 96, "5/6"),
    11: ("8PSK", 128, 192, "7/8"),
    12: ("8PSK", 512, 48, "2/3"),
}

LENGTHS = {"QPSK": 16200, "8PSK": 24300}


def _build_formats():
    table = {}
    for number in range(1, 28):
        if number in DECODED_SHAPES:
            modulation, rows, columns, rate = DECODED_SHAPES[number]
            c0_row, c1_row = PATTERNS[rate]
            table[number] = Format(number, modulation, rows, columns, LENGTHS[modulation],
                                   c0_row, c1_row)
            continue
        if number <= 17:
            modulation = "16APSK"
        elif number <= 22:
            modulation = "32APSK"
        else:
            modulation = "64APSK"
        table[number] = Format(number, modulation)
    return table


FORMATS = _build_formats()
DECODED = [fmt for fmt in FORMATS.values() if fmt.decoded]


# DESIGN RULES

def pattern_violations(fmt):
    """Return the rules that a format's puncturing pattern breaks."""
    rows = fmt.c0_row + fmt.c1_row
    if not fmt.period or len(fmt.c1_row) != fmt.period or set(rows) - {"0", "1"}:
        return [f"pattern {fmt.c0_row}/{fmt.c1_row} is not two rows of 0 and 1 of equal length"]
    faults = []
    empty = np.flatnonzero(~fmt.pattern.any(axis=0))
    if len(empty):
        faults.append(f"pattern step {empty[0]} sends no coded bit")
    elif zero_output_cycle(fmt.pattern):
        faults.append(f"pattern {fmt.c0_row}/{fmt.c1_row} makes the code catastrophic")
    return faults


def shape_violations(fmt):
    """Return the list of design rules that a decoded format breaks."""
    faults = pattern_violations(fmt)
    if faults:
        return faults
    rows, columns = fmt.rows, fmt.columns
    if fmt.length > 24300:
        faults.append(f"N = {fmt.length} exceeds 24,300")
    if -(-fmt.length // BEAT_VALUES) > CHANNEL_BANKS * BANK_WORDS:
        faults.append("channel values do not fit six banks")
    if fmt.positions > 24576:
        faults.append(f"R x C = {fmt.positions} exceeds 24,576")
    if rows % LANES:
        faults.append(f"R = {rows} is not a multiple of 8")
    if columns % 48:
        faults.append(f"C = {columns} is not a multiple of 48")
    if -(-fmt.positions // 48) > BANK_WORDS:
        faults.append(f"an extrinsic bank needs {-(-fmt.positions // 48)} words")
    if rows < MIN_ROWS:
        faults.append(f"R = {rows} is below the read-modify-write bound {MIN_ROWS}")
    if fmt.pruned_total < 0:
        faults.append("N exceeds R x C")
    if fmt.positions % LANES or fmt.segment % fmt.kept:
        faults.append(f"R x C / 8 is not a multiple of B = {fmt.kept}")
    if fmt.segment % SLOTS:
        faults.append("R x C / 8 is not a whole number of words")
    if fmt.segment % WINDOW:
        faults.append("an inner segment is not a whole number of windows")
    if fmt.outer_segment % WINDOW:
        faults.append(f"K / 8 = {fmt.outer_segment} is not a multiple of 32")
    if fmt.words > 1 << OUTPUT_WORD_BITS:
        faults.append(f"{fmt.words} output words exceed the {OUTPUT_WORD_BITS}-bit word field")
    if fmt.tile_columns % fmt.kept:
        faults.append(f"B = {fmt.kept} does not divide TC = {fmt.tile_columns}")
    for lane in range(LANES):
        if fmt.pruned(lane) > rows:
            faults.append(f"p[{lane}] = {fmt.pruned(lane)} exceeds R")
    if not faults:
        lost = lost_steps(fmt)
        if len(lost):
            faults.append(f"{len(lost)} outer steps lose all their sent bits to pruning, "
                          f"the first at step {lost[0]}")
        elif zero_output_cycle(pruned_row_pattern(fmt)):
            faults.append("the code of the pruned rows is catastrophic")
    return faults


def lost_steps(fmt):
    """Outer steps whose every sent bit sits at a pruned position."""
    pruned = np.zeros(fmt.positions, dtype=bool)
    pruned[inner_positions(fmt)[pruned_mask(fmt)]] = True
    positions = coded_positions(fmt)
    kept = (positions >= 0) & ~pruned[np.maximum(positions, 0)]
    return np.flatnonzero(~kept.any(axis=1))


def pruned_row_pattern(fmt):
    """Sent and unpruned flags of the steps of the bottom row, shape (2, steps).

    The bottom p[l] rows all look alike, so their code is the punctured code
    with this pattern.
    """
    pruned = np.zeros(fmt.positions, dtype=bool)
    pruned[inner_positions(fmt)[pruned_mask(fmt)]] = True
    positions = coded_positions(fmt)
    row_start = (fmt.rows - 1) * fmt.columns
    in_row = np.any(positions >= row_start, axis=1)
    row = positions[in_row]
    return ((row >= 0) & ~pruned[np.maximum(row, 0)]).T


def zero_output_cycle(pattern):
    """True if the punctured encoder has a cycle of branches with no sent 1
    other than the all-zero self loop at state 0.

    Such a cycle lets two input sequences that differ in infinitely many bits
    give the same sent bits, so the code is catastrophic. The nodes are
    (state, step of the period), so every cycle is a whole number of periods,
    as in the T-step blocked state diagram.
    """
    period = pattern.shape[1]
    quiet = {}              # zero-output branches: node -> [(next node, input)]
    for state in range(4):
        for step in range(period):
            for u in range(2):
                branch = 2 * state + u
                sent = (pattern[0, step] & TRELLIS[branch, 2]) | (pattern[1, step] & TRELLIS[branch, 3])
                if not sent:
                    following = (int(TRELLIS[branch, 4]), (step + 1) % period)
                    quiet.setdefault((state, step), []).append((following, u))

    def reachable(node):
        found, stack = set(), [node]
        while stack:
            for following, _ in quiet.get(stack.pop(), []):
                if following not in found:
                    found.add(following)
                    stack.append(following)
        return found

    # A cycle with a 1 input is a 1-input branch whose end leads back to its start
    for node, edges in quiet.items():
        for following, u in edges:
            if u == 1 and (following == node or node in reachable(following)):
                return True
    return False


def free_distance(pattern):
    """Smallest number of sent 1 bits on a path that leaves state 0 and returns,
    over every phase of the pattern at which the path can leave."""
    period = pattern.shape[1]
    best = None
    for phase in range(period):
        heap = [(0, 0, phase, True)]
        done = set()
        while heap:
            weight, state, step, leaving = heapq.heappop(heap)
            if state == 0 and not leaving:
                best = weight if best is None else min(best, weight)
                break
            if (state, step) in done and not leaving:
                continue
            done.add((state, step))
            for u in ((1,) if leaving else (0, 1)):
                branch = 2 * state + u
                sent = (pattern[0, step] & TRELLIS[branch, 2]) + (pattern[1, step] & TRELLIS[branch, 3])
                heapq.heappush(heap, (weight + int(sent), int(TRELLIS[branch, 4]),
                                      (step + 1) % period, False))
    return best


def unobservable_steps(fmt):
    """Outer steps whose information bit the sent bits of its own window leave open.

    A sent bit counts as seen unless it is pruned or it is the first inner
    position of lanes 1 to 7, whose extrinsic value is always 0 because alpha
    starts at 0 there. The state at a window start counts as known, except at
    the start of an outer segment other than lane 0's.
    """
    seen = np.ones(fmt.positions, dtype=bool)
    seen[inner_positions(fmt)[pruned_mask(fmt)]] = False
    seen[inner_positions(fmt)[np.arange(1, LANES) * fmt.segment]] = False
    positions = coded_positions(fmt)
    open_steps = []
    for start in range(0, fmt.info_bits, WINDOW):
        state_known = start == 0 or start % fmt.outer_segment != 0

        def variable(step):
            if step >= start:
                return 1 << (step - start)
            if state_known or step < start - 2:
                return 0
            return 1 << (WINDOW + start - 1 - step)

        basis = {}
        for step in range(start, start + WINDOW):
            current, last, before = variable(step), variable(step - 1), variable(step - 2)
            for bit, row in ((0, current ^ last ^ before), (1, current ^ before)):
                position = positions[step, bit]
                if position < 0 or not seen[position]:
                    continue
                while row:
                    pivot = row.bit_length() - 1
                    if pivot not in basis:
                        basis[pivot] = row
                        break
                    row ^= basis[pivot]
        for offset in range(WINDOW):
            row = 1 << offset
            while row:
                pivot = row.bit_length() - 1
                if pivot not in basis:
                    break
                row ^= basis[pivot]
            if row:
                open_steps.append(start + offset)
    return np.array(open_steps, dtype=np.int64)


def noiseless_errors(fmt, seed, limits=(1, MAX_ITERATIONS)):
    """Wrong information bits of a random frame sent without noise, at each limit."""
    rng = np.random.RandomState(seed)
    info = rng.randint(0, 2, fmt.info_bits).astype(np.uint8)
    values = soft_values(encode(fmt, info), 0.0, rng)
    decoding = decoder(fmt).decode(loader(values), max(limits))
    return [int(np.sum(decoding.decisions[limit - 1] != info)) for limit in limits]


@dataclasses.dataclass
class Cycles:
    inner: int
    outer: int
    iteration: int
    load: int
    tail: int
    frame: int


def cycle_estimate(fmt):
    """Cycles of one frame at eight iterations, with dmd_valid and fs_ready held high.

    The packer reads one decision word in each step cycle of the last outer
    pass in which the lanes read nothing, and the rest after the pass. The
    last window of every lane ends with the pass, so at least eight words
    are left.
    """
    inner = fmt.segment + INNER_EXTRA
    steps = -(-fmt.outer_segment // OUTER_STEPS_PER_CYCLE)
    outer = steps + OUTER_EXTRA
    iteration = inner + outer
    free = steps - fmt.segment // SLOTS
    tail = max(fmt.words - free, LANES) + READ_CYCLES
    frame = fmt.beats + MAX_ITERATIONS * iteration + tail
    return Cycles(inner, outer, iteration, fmt.beats, tail, frame)


def cycle_violations(fmt):
    cycles = cycle_estimate(fmt)
    faults = []
    if cycles.iteration > ITERATION_LIMIT:
        faults.append(f"an iteration takes {cycles.iteration} cycles, over {ITERATION_LIMIT}")
    if cycles.frame > FRAME_LIMIT:
        faults.append(f"a frame takes {cycles.frame} cycles, over {FRAME_LIMIT}")
    return faults


def longest_format():
    """The decoded format with the most cycles per frame, the lowest number on a tie."""
    return max(DECODED, key=lambda fmt: (cycle_estimate(fmt).frame, -fmt.number))


def check_formats():
    """Raise ModelError if any decoded format breaks a design rule."""
    report = []
    for fmt in DECODED:
        for fault in shape_violations(fmt):
            report.append(f"format {fmt.number}: {fault}")
    if report:
        raise ModelError("format table breaks the design rules:\n  " + "\n  ".join(report))


# CODE AND FRAME

def inner_positions(fmt):
    """Row-major array index of every inner position q."""
    q = np.arange(fmt.positions)
    return (q % fmt.rows) * fmt.columns + q // fmt.rows


def pruned_mask(fmt):
    """True for the inner positions that carry no channel bit.

    They are the bottom p[l] rows of column TC - B + 1 of column tile l, the
    last column at rate 1/2. With B dividing TC they sit at phase 1 of the
    pattern.
    """
    mask = np.zeros((LANES, fmt.segment), dtype=bool)
    column_end = (fmt.tile_columns - fmt.kept + 2) * fmt.rows
    for lane in range(LANES):
        count = fmt.pruned(lane)
        if count:
            mask[lane, column_end - count:column_end] = True
    return mask.reshape(-1)


def sent_mask(fmt):
    """True for the sent coded bits, shape (K, 2) with c0 in column 0."""
    return np.tile(fmt.pattern.T, (fmt.info_bits // fmt.period, 1))


def coded_positions(fmt):
    """Array position of c0 and c1 of every outer step, -1 where punctured.

    The sent bits fill the array row by row in step order, c0 before c1.
    """
    sent = sent_mask(fmt)
    positions = np.full(sent.shape, -1, dtype=np.int64)
    positions[sent] = np.arange(np.count_nonzero(sent))
    return positions


def outer_encode(info):
    """Coded bits c0[0], c1[0], c0[1], ... of the (7,5) code from state 0."""
    u = np.asarray(info, dtype=np.uint8)
    u1 = np.concatenate(([0], u[:-1])).astype(np.uint8)
    u2 = np.concatenate(([0, 0], u[:-2])).astype(np.uint8)
    coded = np.empty(2 * len(u), dtype=np.uint8)
    coded[0::2] = u ^ u1 ^ u2
    coded[1::2] = u ^ u2
    return coded


def encode(fmt, info):
    """Channel bits y of a frame, N of them, from its K information bits."""
    info = np.asarray(info, dtype=np.uint8)
    if len(info) != fmt.info_bits:
        raise ModelError(f"format {fmt.number} takes {fmt.info_bits} bits")
    array = outer_encode(info).reshape(-1, 2)[sent_mask(fmt)]
    x = array[inner_positions(fmt)]
    pruned = pruned_mask(fmt)
    x[pruned] = 0
    y = np.bitwise_xor.accumulate(x)
    return y[~pruned]


def descriptor_bits(number):
    i = np.arange(DESCRIPTOR_BITS)
    value = number & i
    parity = np.zeros(DESCRIPTOR_BITS, dtype=np.uint8)
    while np.any(value):
        parity ^= (value & 1).astype(np.uint8)
        value >>= 1
    return parity


CODEBOOK = np.array([descriptor_bits(number) for number in range(1, 28)], dtype=np.uint8)


# CHANNEL

AMPLITUDE = 8               # soft value of a noiseless bit


def noise_sigma(fmt, ebn0_db):
    esn0 = 10.0 ** (ebn0_db / 10.0) * fmt.info_bits / fmt.length
    return float(np.sqrt(1.0 / (2.0 * esn0)))


def soft_values(bits, sigma, rng, amplitude=AMPLITUDE):
    """Six-bit soft values of bits sent as +1 (bit 0) and -1 (bit 1) in Gaussian noise."""
    bits = np.asarray(bits, dtype=np.int64)
    level = 1.0 - 2.0 * bits + sigma * rng.standard_normal(len(bits))
    return np.clip(np.rint(amplitude * level), -32, 31).astype(np.int64)


def pack_beats(values, sof_first=True):
    """Beats of eight soft values, value i in bits 6i+5:6i, sof in bit 48."""
    values = np.asarray(values, dtype=np.int64)
    if len(values) % BEAT_VALUES:
        raise ModelError("beats carry whole groups of eight values")
    fields = (values & 0x3F).reshape(-1, BEAT_VALUES)
    beats = []
    for index, group in enumerate(fields):
        word = 0
        for slot, field in enumerate(group):
            word |= int(field) << (6 * slot)
        if sof_first and index == 0:
            word |= 1 << 48
        beats.append(word)
    return beats


def unpack_beat(beat):
    """Return (sof, eight signed soft values) of one beat."""
    values = []
    for slot in range(BEAT_VALUES):
        field = (beat >> (6 * slot)) & 0x3F
        values.append(field - 64 if field & 0x20 else field)
    return bool((beat >> 48) & 1), values


# DESCRIPTOR DECISION

def descriptor_scores(values):
    """Correlation S[f] for f = 1 .. 27, as an array indexed f - 1."""
    values = np.asarray(values, dtype=np.int64)
    return np.where(CODEBOOK == 1, -values, values).sum(axis=1)


def descriptor_decision(values, threshold=DESCRIPTOR_THRESHOLD):
    """Return (format or 0 for a corrupt descriptor, best format, its score)."""
    scores = descriptor_scores(values)
    best = int(np.argmax(scores)) + 1
    score = int(scores[best - 1])
    return (best if score >= threshold else 0), best, score


def threshold_written(data):
    """DESC_THRESHOLD after a write of the 32-bit data; bits 31:12 saturate it."""
    return THRESHOLD_FIELD if data & ~THRESHOLD_FIELD else data


# ARITHMETIC

def boxplus(a, b):
    magnitude = np.minimum(np.abs(a), np.abs(b))
    return np.where((a < 0) != (b < 0), -magnitude, magnitude)


def scale(e):
    return np.sign(e) * ((3 * np.abs(e)) >> 2)


def sat15(e):
    return np.clip(e, -EXTRINSIC_LIMIT, EXTRINSIC_LIMIT)


def _bound(name, values, limit):
    worst = int(np.max(np.abs(values))) if np.size(values) else 0
    if worst > limit:
        raise ModelError(f"{name} reaches {worst}, beyond the bound {limit}")


# OUTER TRELLIS

def _trellis():
    branches = []
    for state in range(4):
        for u in range(2):
            last, before = state >> 1, state & 1
            c0 = u ^ last ^ before
            c1 = u ^ before
            branches.append((state, u, c0, c1, 2 * u + last))
    return np.array(branches, dtype=np.int64)


TRELLIS = _trellis()
BRANCH_STATE = TRELLIS[:, 0]
BRANCH_INPUT = TRELLIS[:, 1]
BRANCH_C0 = TRELLIS[:, 2]
BRANCH_C1 = TRELLIS[:, 3]
BRANCH_NEXT = TRELLIS[:, 4]
INCOMING = np.array([np.flatnonzero(BRANCH_NEXT == state) for state in range(4)])
COMPARE_LIMIT = 511         # modulo-1,024 compare is exact within this distance


# DECODER

@dataclasses.dataclass
class PassRecord:
    iteration: int
    name: str               # "inner" or "outer"
    extrinsic: np.ndarray   # row-major array of R x C values after the pass
    decisions: np.ndarray = None


@dataclasses.dataclass
class Decoding:
    fmt: Format
    decisions: list         # decision bits after each iteration 1 .. L
    passes: list            # PassRecord of each pass, when asked for

    def words(self, limit):
        return pack_words(self.decisions[limit - 1])


class Decoder:
    """Max-log-MAP decoder of one decoded format, eight lanes at a time."""

    def __init__(self, fmt):
        if not fmt.decoded:
            raise ModelError(f"format {fmt.number} is not decoded")
        self.fmt = fmt
        self.inner_index = inner_positions(fmt).reshape(LANES, fmt.segment)
        pruned = pruned_mask(fmt)
        self.null = pruned.reshape(LANES, fmt.segment)
        order = np.cumsum(~pruned) - 1
        self.channel_index = np.where(pruned, 0, order).reshape(LANES, fmt.segment)
        self.sent = sent_mask(fmt)

    # INNER PASS

    def inner_pass(self, channel, extrinsic, first):
        fmt = self.fmt
        length = fmt.segment
        ch = np.where(self.null, 0, channel[self.channel_index])
        if first:
            apriori = np.zeros_like(ch)
        else:
            apriori = extrinsic[self.inner_index]

        alpha = np.zeros((LANES, length + 1), dtype=np.int64)
        alpha[0, 0] = INNER_START
        for step in range(length):
            previous = alpha[:, step]
            update = ch[:, step] + boxplus(previous, apriori[:, step])
            alpha[:, step + 1] = np.where(self.null[:, step], previous, update)
        _bound("inner alpha", alpha[:, 1:], 22)

        windows = length // WINDOW
        alpha_w = alpha[:, :length].reshape(LANES, windows, WINDOW)
        ch_w = ch.reshape(LANES, windows, WINDOW)
        apriori_w = apriori.reshape(LANES, windows, WINDOW)
        null_w = self.null.reshape(LANES, windows, WINDOW)
        written = np.zeros((LANES, windows, WINDOW), dtype=np.int64)
        beta = np.zeros((LANES, windows), dtype=np.int64)
        for offset in range(WINDOW - 1, -1, -1):
            with_channel = ch_w[..., offset] + beta
            e = boxplus(alpha_w[..., offset], with_channel)
            _bound("inner ch + beta", with_channel, 22)
            _bound("inner e", e, 22)
            null = null_w[..., offset]
            written[..., offset] = np.where(null, 0, sat15(scale(e)))
            beta = np.where(null, beta, boxplus(apriori_w[..., offset], with_channel))
            _bound("inner beta", beta, EXTRINSIC_LIMIT)

        result = np.zeros(fmt.positions, dtype=np.int64)
        result[self.inner_index] = written.reshape(LANES, length)
        return result

    # OUTER PASS

    def outer_pass(self, extrinsic):
        fmt = self.fmt
        length = fmt.outer_segment
        # Depuncture: a punctured bit enters with the a-priori value 0
        apriori = np.zeros((fmt.info_bits, 2), dtype=np.int64)
        apriori[self.sent] = extrinsic
        a0 = apriori[:, 0].reshape(LANES, length)
        a1 = apriori[:, 1].reshape(LANES, length)
        # Branch metrics g of the eight branches, per lane and step
        g = (np.where(BRANCH_C0 == 0, 1, 0) * a0[..., None]
             + np.where(BRANCH_C1 == 0, 1, 0) * a1[..., None])

        # Forward recursion on exact integers, never normalized
        alpha = np.zeros((LANES, length + 1, 4), dtype=np.int64)
        alpha[0, 0] = (0, OUTER_START, OUTER_START, OUTER_START)
        for step in range(length):
            candidates = alpha[:, step, BRANCH_STATE] + g[:, step]
            alpha[:, step + 1] = candidates[:, INCOMING].max(axis=2)
        candidates = (alpha[:, :length, BRANCH_STATE] + g)[..., INCOMING]
        _bound("outer compare", candidates[..., 0] - candidates[..., 1], COMPARE_LIMIT)
        spread = alpha.max(axis=2) - alpha.min(axis=2)
        _bound("outer alpha spread", spread, 94)
        _bound("outer alpha spread after two steps", spread[:, 2:], 60)
        normalized_alpha = alpha[:, :length] - alpha[:, :length, :1]
        _bound("outer A", normalized_alpha, 94)

        windows = length // WINDOW
        alpha_w = normalized_alpha.reshape(LANES, windows, WINDOW, 4)
        g_w = g.reshape(LANES, windows, WINDOW, 8)
        a0_w = a0.reshape(LANES, windows, WINDOW)
        a1_w = a1.reshape(LANES, windows, WINDOW)
        e0 = np.zeros((LANES, windows, WINDOW), dtype=np.int64)
        e1 = np.zeros_like(e0)
        llr = np.zeros_like(e0)
        beta = np.zeros((LANES, windows, 4), dtype=np.int64)
        for offset in range(WINDOW - 1, -1, -1):
            normalized_beta = beta - beta[..., :1]
            _bound("outer B", normalized_beta, 60)
            start = alpha_w[..., offset, :][..., BRANCH_STATE]
            end = normalized_beta[..., BRANCH_NEXT]
            part0 = np.where(BRANCH_C0 == 0, 1, 0) * a0_w[..., offset, None]
            part1 = np.where(BRANCH_C1 == 0, 1, 0) * a1_w[..., offset, None]
            without_a0 = start + part1 + end
            without_a1 = start + part0 + end
            full = start + part0 + part1 + end
            _bound("outer m", np.stack((without_a0, without_a1, full)), 218)
            e0[..., offset] = (without_a0[..., BRANCH_C0 == 0].max(axis=-1)
                               - without_a0[..., BRANCH_C0 == 1].max(axis=-1))
            e1[..., offset] = (without_a1[..., BRANCH_C1 == 0].max(axis=-1)
                               - without_a1[..., BRANCH_C1 == 1].max(axis=-1))
            llr[..., offset] = (full[..., BRANCH_INPUT == 0].max(axis=-1)
                                - full[..., BRANCH_INPUT == 1].max(axis=-1))

            candidates = g_w[..., offset, :] + beta[..., BRANCH_NEXT]
            _bound("outer compare", candidates[..., 0::2] - candidates[..., 1::2], COMPARE_LIMIT)
            beta = candidates.reshape(LANES, windows, 4, 2).max(axis=-1)
        _bound("outer e", np.stack((e0, e1, llr)), 436)

        # Only the sent bits have a place in the banks
        written = np.stack((sat15(scale(e0)).reshape(-1), sat15(scale(e1)).reshape(-1)), axis=1)
        result = written[self.sent]
        decisions = (llr < 0).astype(np.uint8).reshape(-1)
        return result, decisions

    # ITERATIONS

    def decode(self, channel, limit=MAX_ITERATIONS, record=False):
        """Decode channel values (4-bit, N of them) for iteration limits 1 .. limit."""
        channel = np.asarray(channel, dtype=np.int64)
        if len(channel) != self.fmt.length:
            raise ModelError(f"format {self.fmt.number} takes {self.fmt.length} channel values")
        _bound("channel value", channel, CHANNEL_LIMIT)
        extrinsic = np.zeros(self.fmt.positions, dtype=np.int64)
        decisions = []
        passes = []
        for iteration in range(1, limit + 1):
            extrinsic = self.inner_pass(channel, extrinsic, first=(iteration == 1))
            if record:
                passes.append(PassRecord(iteration, "inner", extrinsic.copy()))
            inner_output = extrinsic
            extrinsic, bits = self.outer_pass(extrinsic)
            decisions.append(bits)
            if record:
                passes.append(PassRecord(iteration, "outer", extrinsic.copy(), bits))
        if record and passes:
            # The last outer pass writes decisions, so the banks keep the inner values
            passes[-1].extrinsic = inner_output.copy()
        return Decoding(self.fmt, decisions, passes)


_DECODERS = {}


def decoder(fmt):
    if fmt not in _DECODERS:
        _DECODERS[fmt] = Decoder(fmt)
    return _DECODERS[fmt]


# OUTPUT WORDS

def pack_words(bits):
    """Decoded bit t in bit t % 32 of word t / 32."""
    bits = np.asarray(bits, dtype=np.uint64).reshape(-1, 32)
    weights = np.uint64(1) << np.arange(32, dtype=np.uint64)
    return [int(word) for word in (bits * weights).sum(axis=1)]


def output_address(frame_number, word, word_bits=OUTPUT_WORD_BITS):
    """fs_addr of an output word: the frame number above a word field of word_bits."""
    if word >> word_bits:
        raise ModelError(f"word {word} does not fit {word_bits} bits")
    frame_bits = 16 - word_bits
    return ((frame_number % (1 << frame_bits)) << word_bits) | word


# FRAME HANDLING

@dataclasses.dataclass
class FrameResult:
    outcome: str            # "decoded", "dropped", "descriptor_error" or "partial"
    best_format: int        # format of the largest correlation
    score: int              # its correlation
    used_format: int        # format after the threshold and the override, 0 if none
    limit: int
    decoding: Decoding = None

    def words(self):
        return self.decoding.words(self.limit) if self.decoding else []


def loader(values):
    return np.clip(np.asarray(values, dtype=np.int64), -CHANNEL_LIMIT, CHANNEL_LIMIT)


def decide_format(descriptor, override=None, threshold=DESCRIPTOR_THRESHOLD):
    """Format that the frame is handled as.

    Without an override, 0 stands for a corrupt descriptor. An override
    replaces the decision even when the descriptor is corrupt, and an
    override of 0 or 28 .. 31 drops the frame.
    """
    decided, best, score = descriptor_decision(descriptor, threshold)
    if override is not None:
        decided = override
    return decided, best, score


def run_stream(beats, limit=MAX_ITERATIONS, override=None, record=False,
               threshold=DESCRIPTOR_THRESHOLD):
    """Frames that a stream of beats gives, in order.

    beats holds integers with dmd_sof in bit 48 and dmd_data in bits 47:0.
    override is None, or the format that OVERRIDE forces (0 and 28 .. 31 drop
    the frame). threshold is the DESC_THRESHOLD field. Every frame uses the
    same limit, override and threshold.
    """
    results = []
    frame = None
    for beat in beats:
        sof, values = unpack_beat(beat)
        if sof:
            if frame is not None and frame["state"] in ("descriptor", "load"):
                results.append(FrameResult("partial", 0, 0, frame.get("format", 0), limit))
            frame = {"state": "descriptor", "values": []}
        if frame is None or frame["state"] == "drop":
            continue
        frame["values"].extend(values)
        if frame["state"] == "descriptor" and len(frame["values"]) == DESCRIPTOR_BITS:
            decided, best, score = decide_format(frame["values"], override, threshold)
            frame["best"], frame["score"], frame["format"] = best, score, decided
            frame["values"] = []
            if decided == 0 and override is None:
                results.append(FrameResult("descriptor_error", best, score, 0, limit))
                frame["state"] = "drop"
            elif decided not in FORMATS or not FORMATS[decided].decoded:
                results.append(FrameResult("dropped", best, score, decided, limit))
                frame["state"] = "drop"
            else:
                frame["state"] = "load"
        elif frame["state"] == "load":
            fmt = FORMATS[frame["format"]]
            if len(frame["values"]) >= fmt.length:
                channel = loader(frame["values"][:fmt.length])
                decoding = decoder(fmt).decode(channel, limit, record)
                results.append(FrameResult("decoded", frame["best"], frame["score"],
                                           fmt.number, limit, decoding))
                frame["state"] = "drop"
    if frame is not None and frame["state"] in ("descriptor", "load"):
        results.append(FrameResult("partial", 0, 0, frame.get("format", 0), limit))
    return results


# BANK LAYOUT

def extrinsic_location(fmt):
    """Bank, address and slot of every row-major array position."""
    rows, columns = np.divmod(np.arange(fmt.positions), fmt.columns)
    tile_row = rows // fmt.tile_rows
    tile_column = columns // fmt.tile_columns
    bank = (tile_row + tile_column) % EXTRINSIC_BANKS
    words_per_row = fmt.tile_columns // SLOTS
    address = (tile_row * fmt.tile_rows * words_per_row
               + (rows % fmt.tile_rows) * words_per_row
               + (columns % fmt.tile_columns) // SLOTS)
    slot = (columns % fmt.tile_columns) % SLOTS
    return bank, address, slot


def extrinsic_banks(fmt, extrinsic):
    """Bank words (8 x 512, 30 bits used) that hold a row-major extrinsic array.

    Addresses that the format does not use are -1.
    """
    bank, address, slot = extrinsic_location(fmt)
    words = np.full((EXTRINSIC_BANKS, BANK_WORDS), -1, dtype=np.int64)
    words[bank, address] = 0
    fields = (np.asarray(extrinsic, dtype=np.int64) & 0x1F) << (5 * slot)
    np.add.at(words, (bank, address), fields)
    return words


def decision_words(fmt, decisions):
    """Bank, address and value of every decision word, in output word order."""
    bank, address, _ = extrinsic_location(fmt)
    positions = coded_positions(fmt)
    words = pack_words(decisions)
    result = []
    for index, value in enumerate(words):
        # The word that holds the first sent bit of the window's first step
        first_step = positions[index * WINDOW]
        position = first_step[first_step >= 0][0]
        result.append((int(bank[position]), int(address[position]), value))
    return result


def channel_banks(values):
    """Channel bank words (6 x 512) of a frame's 4-bit values in arrival order."""
    values = np.asarray(values, dtype=np.int64)
    words = np.zeros(CHANNEL_BANKS * BANK_WORDS, dtype=np.int64)
    for index, value in enumerate(values & 0xF):
        words[index // 8] |= int(value) << (4 * (index % 8))
    return words.reshape(CHANNEL_BANKS, BANK_WORDS)


def pass_dump(fmt, channel, limit=MAX_ITERATIONS):
    """Bank contents after every pass, for pass-by-pass comparison with the RTL.

    Call as ``pass_dump(FORMATS[7], loader(values), limit)``, where values are
    the frame's N data soft values. It returns a dict with ``channel`` (6 x 512
    channel bank words) and ``passes``, a list with one entry per pass in
    order. Each entry is a dict with ``iteration`` (1 .. limit), ``name``
    ("inner" or "outer") and ``banks`` (8 x 512 extrinsic bank words, 30 bits
    used, -1 where the format uses no word). After the last outer pass the
    banks hold the last inner pass's values with the decision words in place,
    and the entry also has ``decisions``, a list of (bank, address, word) in
    output word order.
    """
    decoding = decoder(fmt).decode(channel, limit, record=True)
    passes = []
    for record in decoding.passes:
        banks = extrinsic_banks(fmt, record.extrinsic)
        entry = {"iteration": record.iteration, "name": record.name, "banks": banks}
        if record.name == "outer" and record.iteration == limit:
            entry["decisions"] = decision_words(fmt, record.decisions)
            for bank, address, value in entry["decisions"]:
                banks[bank, address] = value
        passes.append(entry)
    return {"channel": channel_banks(channel), "passes": passes}
