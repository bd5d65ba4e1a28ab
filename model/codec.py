"""Frame coder: pixels to packets."""

from dataclasses import dataclass

from .blocks import block_needs, blocks_of_precinct, top_plane
from .coder import decode_block, encode_block, initial_contexts, pack_contexts, unpack_contexts
from .config import COLUMNS, Config
from .packets import Packet, block_packets, drop_packet, stream_words
from .stabilizer import stabilize
from .wavelet import VerticalWavelet, horizontal, vertical

POSITIONS = 16


@dataclass
class AbortedFrame:
    """A frame aborted after `column` pixels of line `line` (lines before it complete)."""

    pixels: list
    line: int
    column: int = 0


def _rows(pixels, count):
    return [list(map(int, row)) for row in list(pixels)[:count]]


def precinct_blocks(pixels, config):
    """Return the coefficient blocks of every precinct of a whole frame."""
    samples = stabilize(_rows(pixels, config.lines), config)
    return [blocks_of_precinct(low, high) for low, high in vertical(samples, config.lines)]


def _aborted_precincts(frame, config):
    """Return (blocks, columns received) for each precinct an aborted frame emits."""
    if not 0 <= frame.line < config.lines or not 0 <= frame.column <= COLUMNS:
        raise ValueError(f"abort at line {frame.line} column {frame.column} is outside the frame")
    rows = _rows(frame.pixels, frame.line + (1 if frame.column else 0))
    wavelet = VerticalWavelet(config.lines)
    emitted = []

    # Emit the precincts of the whole lines
    for row in rows[:frame.line]:
        precinct = wavelet.push_line(stabilize(row, config))
        if precinct is not None:
            emitted.append((blocks_of_precinct(precinct[1], precinct[2]), COLUMNS))

    # Emit what the columns before the abort determine; the rest are zero and never used
    if frame.column:
        partial = rows[frame.line][:frame.column] + [0] * (COLUMNS - frame.column)
        precinct = wavelet.push_line(stabilize(partial, config))
        if precinct is not None:
            emitted.append((blocks_of_precinct(precinct[1], precinct[2]), frame.column))
    return emitted


def _block_state(position, columns):
    """Return 'closed', 'open' or 'unopened' for a block of a precinct cut after `columns`."""
    if columns >= COLUMNS:
        return "closed"
    needs = block_needs()[position % 8]
    if needs[-1] < columns:
        return "closed"
    if needs[0] < columns:
        return "open"
    return "unopened"


@dataclass
class BlockTrace:
    frame_index: int
    precinct: int
    position: int
    coefficients: list
    contexts_in: list
    contexts_out: list
    bins: list


def encode_frames(frames, config, first_frame_bit=0, drops=(), trace=None):
    """Code a list of frames and return their packets in canonical order.

    A frame is a 2-D integer array of config.lines rows of 1,024 pixels. A frame with
    fewer rows, or an AbortedFrame, is aborted; rows past config.lines are ignored.
    `drops` names blocks as (frame index, precinct, position) that the lanes dropped.
    If `trace` is a list, a BlockTrace of every coded block is appended to it.
    The frame bit inverts only at a frame that sends a packet, drop packets included,
    and `first_frame_bit` is the bit of the first such frame.
    """
    config.check()
    drops = set(drops)
    packets = []
    last_frame_bit = first_frame_bit ^ 1
    for frame_index, frame in enumerate(frames):
        frame_bit = last_frame_bit ^ 1
        frame_first_packet = len(packets)
        contexts = [initial_contexts() for _ in range(POSITIONS)]

        # Treat a frame that is cut short as aborted
        if not isinstance(frame, AbortedFrame) and len(frame) < config.lines:
            frame = AbortedFrame(frame, len(frame), 0)
        if isinstance(frame, AbortedFrame):
            emitted = _aborted_precincts(frame, config)
        else:
            emitted = [(blocks, COLUMNS) for blocks in precinct_blocks(frame, config)]

        for precinct, (blocks, columns) in enumerate(emitted):
            for position, coefficients in enumerate(blocks):
                state = _block_state(position, columns)
                if state == "unopened":
                    continue

                # Drop the block and leave the initial states for its position
                if state == "open" or (frame_index, precinct, position) in drops:
                    packets.append(drop_packet(frame_index, frame_bit, precinct, position))
                    contexts[position] = initial_contexts()
                    continue

                # Code the block from the states its position left
                contexts_in = contexts[position]
                data, stop, top, contexts[position], bins = encode_block(
                    coefficients, contexts_in, config.budget, config.cap
                )
                if trace is not None:
                    trace.append(BlockTrace(
                        frame_index, precinct, position, coefficients, contexts_in, contexts[position], bins
                    ))
                packets += block_packets(frame_index, frame_bit, precinct, position, data, top, stop)

        # Keep the bit of a frame that sent nothing for the next one
        if len(packets) > frame_first_packet:
            last_frame_bit = frame_bit
    return packets


__all__ = [
    "AbortedFrame", "BlockTrace", "Config", "Packet", "blocks_of_precinct", "decode_block",
    "encode_block", "encode_frames", "horizontal", "initial_contexts", "pack_contexts",
    "precinct_blocks", "stabilize", "stream_words", "top_plane", "unpack_contexts", "vertical",
]
