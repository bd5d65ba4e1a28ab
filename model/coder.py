"""Context modeling and arithmetic coding of one code block."""

from .blocks import BLOCK_SIZE, EMPTY_TOP, top_plane
from .tables import LPS_SHIFT, NEXT_LPS, NEXT_MPS, RLPS

CONTEXTS = 32
INITIAL_RANGE = 510
RANGE_BITS = 9
MAX_SHIFT = 6


def initial_contexts():
    return [(0, 0) for _ in range(CONTEXTS)]


def pack_contexts(contexts):
    """Return the eight 32-bit context store words of a block position."""
    words = []
    for w in range(8):
        word = 0
        for c in range(4 * w, 4 * w + 4):
            state, mps = contexts[c]
            word |= ((mps << 6) | state) << (8 * (c % 4))
        words.append(word)
    return words


def unpack_contexts(words):
    contexts = []
    for w in range(8):
        for slot in range(4):
            field = (words[w] >> (8 * slot)) & 0xFF
            contexts.append((field & 63, (field >> 6) & 1))
    return contexts


class StopCoding(Exception):
    pass


class ArithmeticEncoder:
    def __init__(self, contexts, budget, cap):
        self.states = [state for state, _ in contexts]
        self.mps = [mps for _, mps in contexts]
        self.budget = budget
        self.cap = cap
        self.range = INITIAL_RANGE
        self.low = 0
        self.shifts = 0
        self.bins = []

    def code(self, context, value):
        # Stop at the budget or before the bin that could pass the cap
        if len(self.bins) >= self.budget or RANGE_BITS + self.shifts + MAX_SHIFT > 8 * self.cap:
            raise StopCoding

        state = self.states[context]
        quarter = (self.range >> 6) & 3
        lps_range = RLPS[state][quarter]

        # Take the MPS or the LPS sub-interval
        if value == self.mps[context]:
            self.range -= lps_range
            shift = 1 if self.range < 256 else 0
            self.states[context] = NEXT_MPS[state]
        else:
            self.low += self.range - lps_range
            self.range = lps_range
            shift = LPS_SHIFT[state][quarter]
            if state == 0:
                self.mps[context] = 1 - self.mps[context]
            self.states[context] = NEXT_LPS[state]

        # Renormalize
        self.range <<= shift
        self.low <<= shift
        self.shifts += shift
        self.bins.append((context, value))
        return value

    def contexts(self):
        return list(zip(self.states, self.mps))

    def data(self):
        if not self.bins:
            return b""
        bits = RANGE_BITS + self.shifts
        count = (bits + 7) // 8
        return (self.low << (8 * count - bits)).to_bytes(count, "big")


class ArithmeticDecoder:
    def __init__(self, contexts, data, bin_count):
        self.states = [state for state, _ in contexts]
        self.mps = [mps for _, mps in contexts]
        self.value = int.from_bytes(data, "big")
        self.width = 8 * len(data)
        self.bin_count = bin_count
        self.range = INITIAL_RANGE
        self.low = 0
        self.shifts = 0
        self.bins = []

    def code(self, context, value=None):
        if len(self.bins) >= self.bin_count:
            raise StopCoding
        if RANGE_BITS + self.shifts > self.width:
            raise ValueError("block data ended before its stop point")

        state = self.states[context]
        quarter = (self.range >> 6) & 3
        lps_range = RLPS[state][quarter]
        window = self.value >> (self.width - RANGE_BITS - self.shifts)

        # Compare the code value with the MPS sub-interval
        if window - self.low < self.range - lps_range:
            decoded = self.mps[context]
            self.range -= lps_range
            shift = 1 if self.range < 256 else 0
            self.states[context] = NEXT_MPS[state]
        else:
            decoded = 1 - self.mps[context]
            self.low += self.range - lps_range
            self.range = lps_range
            shift = LPS_SHIFT[state][quarter]
            if state == 0:
                self.mps[context] = 1 - self.mps[context]
            self.states[context] = NEXT_LPS[state]

        # Renormalize
        self.range <<= shift
        self.low <<= shift
        self.shifts += shift
        self.bins.append((context, decoded))
        return decoded

    def contexts(self):
        return list(zip(self.states, self.mps))


class PlaneScan:
    """Bit-plane scan of one block, shared by the encoder and the decoder."""

    def __init__(self, top):
        self.top = top
        self.magnitude = [0] * BLOCK_SIZE
        self.negative = [False] * BLOCK_SIZE
        self.sign_known = [True] * BLOCK_SIZE
        self.lowest_plane = [top + 1] * BLOCK_SIZE
        self.finished = False

    def significant(self, n):
        return 0 <= n < BLOCK_SIZE and self.magnitude[n] != 0

    def sign_class(self, n):
        if not self.significant(n):
            return 0
        return 2 if self.negative[n] else 1

    def run(self, code, coefficients=None):
        """Code every bin through code(context, value) until it raises StopCoding."""
        try:
            for plane in range(self.top, -1, -1):
                for i in range(BLOCK_SIZE):
                    self.step(code, coefficients, plane, i)
            self.finished = True
        except StopCoding:
            pass

    def step(self, code, coefficients, plane, i):
        # Magnitudes hold m >> p for coefficients already coded in this plane and
        # m >> (p+1) for the rest, so one test gives both kinds of neighbour.
        magnitude = self.magnitude[i]
        bit = None if coefficients is None else (abs(coefficients[i]) >> plane) & 1

        # Code significance and sign
        if magnitude == 0:
            context = (
                8 * self.significant(i - 1)
                + 4 * self.significant(i + 1)
                + 2 * self.significant(i - 2)
                + self.significant(i + 2)
            )
            bit = code(context, bit)
            self.magnitude[i] = bit
            self.lowest_plane[i] = plane
            if bit:
                self.sign_known[i] = False
                sign = None if coefficients is None else int(coefficients[i] < 0)
                context = 16 + 3 * self.sign_class(i - 1) + self.sign_class(i + 1)
                self.negative[i] = bool(code(context, sign))
                self.sign_known[i] = True

        # Code refinement
        else:
            near = self.significant(i - 1) | self.significant(i + 1)
            context = 25 + 2 * (magnitude == 1) + near
            bit = code(context, bit)
            self.magnitude[i] = (magnitude << 1) | bit
            self.lowest_plane[i] = plane

    def coefficients(self):
        """Return the coefficients from the coded planes, zero where the sign was cut off."""
        values = []
        for i in range(BLOCK_SIZE):
            value = self.magnitude[i] << self.lowest_plane[i] if self.sign_known[i] else 0
            values.append(-value if self.negative[i] else value)
        return values


def encode_block(coefficients, contexts_in, budget, cap):
    """Code one block and return (bytes, stop point, top plane, contexts out, bins)."""
    if len(coefficients) != BLOCK_SIZE:
        raise ValueError(f"a block has {BLOCK_SIZE} coefficients, got {len(coefficients)}")
    top = top_plane(coefficients)
    if top == EMPTY_TOP:
        return b"", 0, EMPTY_TOP, list(contexts_in), []

    encoder = ArithmeticEncoder(contexts_in, budget, cap)
    PlaneScan(top).run(encoder.code, coefficients)
    return encoder.data(), len(encoder.bins) - 1, top, encoder.contexts(), encoder.bins


def decode_block(data, stop, top, contexts_in):
    """Decode one block and return (coefficients, contexts out, bins, coded to plane 0)."""
    if top == EMPTY_TOP:
        return [0] * BLOCK_SIZE, list(contexts_in), [], True

    decoder = ArithmeticDecoder(contexts_in, data, stop + 1)
    scan = PlaneScan(top)
    scan.run(decoder.code)
    if len(decoder.bins) != stop + 1:
        raise ValueError(f"block ended after {len(decoder.bins)} bins, header says {stop + 1}")
    return scan.coefficients(), decoder.contexts(), decoder.bins, scan.finished


def count_bins(coefficients):
    """Return the bins of a block coded to plane 0 with no budget or cap."""
    top = top_plane(coefficients)
    if top == EMPTY_TOP:
        return 0
    bins = []
    PlaneScan(top).run(lambda context, value: bins.append(value) or value, coefficients)
    return len(bins)
