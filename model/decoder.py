"""Packet stream decoder."""

from dataclasses import dataclass, field

from .blocks import BLOCK_SIZE, ROW_BLOCKS
from .coder import decode_block, initial_contexts
from .packets import SEGMENT_BYTES, parse_words, stream_words
from .wavelet import inverse_horizontal, inverse_vertical

POSITIONS = 16

# Blocks at one position may start out of precinct order by this much at most
REORDER_WINDOW = 4


@dataclass
class DecodedBlock:
    precinct: int
    position: int
    dropped: bool
    top: int = 15
    stop: int = 0
    data: bytes = b""
    coefficients: list = None
    complete: bool = False
    bins: list = field(default_factory=list)


def precinct_count(lines, position):
    """Return the precincts that carry blocks at a position."""
    return (lines + 1) // 2 if position < 8 else lines // 2


class FrameDecoder:
    """Blocks of one frame, assembled from their segments."""

    def __init__(self, frame_bit, lines):
        self.frame_bit = frame_bit
        self.lines = lines
        self.lowest_unopened = [0] * POSITIONS
        self.opened = [set() for _ in range(POSITIONS)]
        self.assembling = [dict() for _ in range(POSITIONS)]
        self.blocks = {}

    def _candidate(self, header):
        """Return the precinct a new block with this header would have."""
        position = header.position
        precinct = self.lowest_unopened[position]
        while precinct in self.opened[position] or precinct % 64 != header.precinct:
            precinct += 1
        return precinct

    def accepts(self, header):
        """Tell whether a packet of the same frame bit belongs to this frame."""
        position = header.position
        if header.precinct in self.assembling[position]:
            return True
        precinct = self._candidate(header)
        return (
            precinct < precinct_count(self.lines, position)
            and precinct - self.lowest_unopened[position] < REORDER_WINDOW
        )

    def add(self, header, payload):
        position = header.position
        if not self.accepts(header):
            raise ValueError(
                f"packet for precinct field {header.precinct} at position {position} "
                f"where precinct {self.lowest_unopened[position]} was due"
            )

        # Open a block at its first segment
        if header.precinct not in self.assembling[position]:
            precinct = self._candidate(header)
            self.opened[position].add(precinct)
            while self.lowest_unopened[position] in self.opened[position]:
                self.lowest_unopened[position] += 1
            self.assembling[position][header.precinct] = (precinct, [])
        precinct, segments = self.assembling[position][header.precinct]

        # Check the segment against the ones before it
        if not header.last and (header.length != SEGMENT_BYTES or header.stop != 0):
            raise ValueError(f"segment of {header.length} bytes with stop {header.stop} before the last one")
        if segments and segments[0][0].top != header.top:
            raise ValueError("segments of one block disagree on the top plane")
        segments.append((header, payload))
        if not header.last:
            return

        # Close the block
        del self.assembling[position][header.precinct]
        data = b"".join(payload for _, payload in segments)
        self.blocks[(precinct, position)] = DecodedBlock(
            precinct, position, header.dropped, header.top, header.stop, data
        )

    def decode(self):
        """Decode every closed block, position by position in precinct order."""
        for position in range(POSITIONS):
            contexts = initial_contexts()
            for precinct in range(len(self.opened[position])):
                block = self.blocks.get((precinct, position))
                if block is None:
                    raise ValueError(f"block {precinct}/{position} has no last segment")

                # Take the initial states after a drop
                if block.dropped:
                    contexts = initial_contexts()
                    continue

                block.coefficients, contexts, block.bins, block.complete = decode_block(
                    block.data, block.stop, block.top, contexts
                )

    def precincts(self):
        """Return the number of precincts of a whole frame."""
        return (self.lines + 1) // 2

    def whole(self):
        """Tell whether every block of the frame arrived and none was dropped."""
        for precinct in range(self.precincts()):
            for position in range(POSITIONS):
                if position >= 8 and precinct >= precinct_count(self.lines, position):
                    continue
                block = self.blocks.get((precinct, position))
                if block is None or block.dropped:
                    return False
        return True

    def exact(self):
        return self.whole() and all(block.complete for block in self.blocks.values())

    def samples(self):
        """Invert both wavelets from the decoded coefficients of a whole frame."""
        if not self.whole():
            raise ValueError("the frame has missing or dropped blocks")
        precincts = []
        for precinct in range(self.precincts()):
            rows = []
            for row in range(2):
                if row == 1 and precinct >= precinct_count(self.lines, 8):
                    rows.append(None)
                    continue
                bands = {"L3": [0] * 128, "H3": [0] * 128, "H2": [0] * 256, "H1": [0] * 512}
                for block_index, (band, start) in enumerate(ROW_BLOCKS):
                    block = self.blocks[(precinct, 8 * row + block_index)]
                    bands[band][start:start + BLOCK_SIZE] = block.coefficients
                rows.append(inverse_horizontal(bands))
            precincts.append((rows[0], rows[1]))
        return inverse_vertical(precincts)


def decode_words(words, lines):
    """Decode a stream of 16-bit output words into a list of FrameDecoder."""
    frames = []
    current = None
    for header, payload in parse_words(words):
        # Start a new frame exactly where the frame bit changes
        if current is None or header.frame_bit != current.frame_bit:
            current = FrameDecoder(header.frame_bit, lines)
            frames.append(current)
        current.add(header, payload)

    for frame in frames:
        frame.decode()
    return frames


def decode_packets(packets, lines):
    return decode_words(stream_words(packets), lines)
