"""Decoder tests: exact frames, truncation, frame bits and context continuation."""

import random
from dataclasses import replace

from .codec import AbortedFrame, encode_frames
from .coder import decode_block, initial_contexts
from .config import Config
from .decoder import FrameDecoder, decode_packets, decode_words
from .frames import flat_field, noise_frame, ramp_frame
from .packets import parse_words, stream_words
from .stabilizer import stabilize


def _check_bins(frames, trace):
    # Compare every decoded block with the coder's own record
    decoded = {}
    for index, frame in enumerate(frames):
        for (precinct, position), block in frame.blocks.items():
            decoded[(index, precinct, position)] = block
    for record in trace:
        block = decoded[(record.frame_index, record.precinct, record.position)]
        assert block.bins == record.bins, f"block {record.frame_index}/{record.precinct}/{record.position}"
    return len(trace)


def test_exact_frames():
    # Lower the gain for the bright flat so that its L3 block fits the budget
    cases = [
        ("flat 100 DN", flat_field(16, 100, 1), 1024),
        ("flat 1200 DN", flat_field(16, 1200, 3), 1024),
        ("flat 3000 DN at gain 0.25", flat_field(16, 3000, 2), 256),
        ("ramp", ramp_frame(16, step_x=1, step_y=8), 1024),
        ("steep ramp at gain 0.25", ramp_frame(16, step_x=3, step_y=40), 256),
    ]
    for name, frame, gain in cases:
        config = Config.default(16)
        config.gain = gain
        config.cap = 255
        trace = []
        frames = decode_packets(encode_frames([frame], config, trace=trace), 16)
        assert len(frames) == 1 and frames[0].exact(), name
        _check_bins(frames, trace)
        assert frames[0].samples() == stabilize(frame, config), name
        print(f"  {name}: samples rebuilt exactly")


def test_exact_frame_heights():
    for lines in list(range(2, 13)) + [15, 17, 33]:
        config = Config.default(lines)
        frame = flat_field(lines, 100 + 25 * lines, lines)
        frames = decode_words(stream_words(encode_frames([frame], config)), lines)
        assert frames[0].exact(), f"{lines} lines"
        assert frames[0].samples() == stabilize(frame, config), f"{lines} lines"
    print("  heights 2 to 12, 15, 17 and 33 rebuilt exactly")


def test_bright_flat_cuts_only_low_band():
    # A bright flat's L3 coefficients all start in the top plane, which needs
    # 128 x (top + 2) bins, over the largest budget from about 1,270 DN.
    config = Config.default(8)
    trace = []
    frames = decode_packets(encode_frames([flat_field(8, 3000, 4)], config, trace=trace), 8)
    cut = sorted({position for (_, position), block in frames[0].blocks.items() if not block.complete})
    assert cut == [0]
    _check_bins(frames, trace)


def test_truncated_frames_decode_bins():
    for budget, cap in ((1024, 144), (300, 144), (1024, 40), (1, 2)):
        config = Config.default(8)
        config.budget = budget
        config.cap = cap
        trace = []
        frame = noise_frame(8, budget + cap)
        frames = decode_packets(encode_frames([frame], config, trace=trace), 8)
        assert frames[0].whole() and not frames[0].exact()
        count = _check_bins(frames, trace)
        samples = frames[0].samples()
        assert len(samples) == 8 and len(samples[0]) == 1024
        print(f"  budget {budget}, cap {cap}: {count} truncated blocks decode to the coded bins")


def test_second_frame_cut_short():
    config = Config.default(8)
    first = noise_frame(8, 21)
    second = noise_frame(8, 22)
    trace = []
    packets = encode_frames([first, AbortedFrame(second, 6, 600)], config, trace=trace)
    frames = decode_packets(packets, 8)
    assert [frame.frame_bit for frame in frames] == [0, 1]
    assert frames[0].exact() is False and frames[0].whole()
    assert not frames[1].whole()
    assert _check_bins(frames, trace) == len(trace)
    assert any(block.dropped for block in frames[1].blocks.values())

    # Show that the second frame needs the initial states, not those the first left
    record = next(r for r in trace if (r.frame_index, r.precinct, r.position) == (1, 0, 6))
    carried = next(r for r in trace if (r.frame_index, r.precinct, r.position) == (0, 3, 6)).contexts_out
    block = frames[1].blocks[(0, 6)]
    wrong_bins = _decode_quietly(block, carried)
    assert record.contexts_in == initial_contexts()
    assert wrong_bins != record.bins


def test_first_frame_cut_short():
    config = Config.default(8)
    trace = []
    packets = encode_frames([AbortedFrame(noise_frame(8, 31), 5, 900), flat_field(8, 500, 32)], config, trace=trace)
    frames = decode_packets(packets, 8)
    assert [frame.frame_bit for frame in frames] == [0, 1]
    _check_bins(frames, trace)
    assert frames[1].exact()


def test_frame_without_packets_keeps_frame_bit():
    # The middle frame is cut in line 1 and sends nothing, so frame 2 inverts frame 0's bit
    config = Config.default(8)
    trace = []
    frames_in = [AbortedFrame(noise_frame(8, 41), 5, 0), noise_frame(2, 42), noise_frame(8, 43)]
    packets = encode_frames(frames_in, config, trace=trace)
    assert not any(p.frame_index == 1 for p in packets)
    frames = decode_packets(packets, 8)
    assert [frame.frame_bit for frame in frames] == [0, 1]
    assert len(frames[1].blocks) == 64 and frames[1].whole()
    for record in trace:
        frame = frames[0] if record.frame_index == 0 else frames[1]
        assert frame.blocks[(record.precinct, record.position)].bins == record.bins


def test_frames_sharing_a_bit_merge():
    # Precincts 0 to 63 of a 130-line frame, a frame without packets, then a whole frame.
    # Under one frame bit the last frame's precinct 0 would pass for precinct 64 of the first.
    config = Config.default(130)
    trace = []
    frames_in = [AbortedFrame(flat_field(130, 100, 71), 129, 0), noise_frame(2, 72), flat_field(130, 100, 73)]
    packets = encode_frames(frames_in, config, trace=trace)
    frames = decode_packets(packets, 130)
    assert [frame.frame_bit for frame in frames] == [0, 1]
    assert frames[1].exact()
    for record in trace:
        frame = frames[0] if record.frame_index == 0 else frames[1]
        assert frame.blocks[(record.precinct, record.position)].bins == record.bins

    # Give the last frame's precinct 0 the first frame's bit
    shared = [p for p in packets if p.frame_index == 0]
    shared += [replace(p, frame_bit=0) for p in packets if p.frame_index == 2 and p.precinct == 0]
    merged = FrameDecoder(0, 130)
    for header, payload in parse_words(stream_words(shared)):
        merged.add(header, payload)
    assert (64, 0) in merged.blocks and (64, 0) not in frames[0].blocks

    # Decode it from the states that precinct 63 left
    record = next(r for r in trace if (r.frame_index, r.precinct, r.position) == (2, 0, 0))
    carried = next(r for r in trace if (r.frame_index, r.precinct, r.position) == (0, 63, 0)).contexts_out
    wrong_bins = _decode_quietly(merged.blocks[(64, 0)], carried)
    assert wrong_bins != record.bins
    if wrong_bins is None:
        print("  precinct 0 of the last frame does not decode from the first frame's states")
    else:
        first = next(i for i, (bin_wrong, bin_right) in enumerate(zip(wrong_bins, record.bins)) if bin_wrong != bin_right)
        print(f"  precinct 0 of the last frame decodes wrongly from bin {first} (context {record.bins[first][0]})")


def test_context_continuation_across_precincts():
    config = Config.default(8)
    trace = []
    packets = encode_frames([flat_field(8, 800, 51)], config, trace=trace)
    frames = decode_packets(packets, 8)
    changed = 0
    for record in trace:
        if record.precinct == 0:
            assert record.contexts_in == initial_contexts()
            continue
        previous = next(r for r in trace if (r.precinct, r.position) == (record.precinct - 1, record.position))
        assert record.contexts_in == previous.contexts_out
        block = frames[0].blocks[(record.precinct, record.position)]
        if block.bins and _decode_quietly(block, initial_contexts()) != record.bins:
            changed += 1
    print(f"  {changed} blocks decode wrongly from the initial states")
    assert changed > 20
    _check_bins(frames, trace)


def test_interleaved_stream():
    # Mix blocks while each position keeps its own order, as the packer may
    config = Config.default(8)
    trace = []
    packets = encode_frames([noise_frame(8, 61)], config, trace=trace)
    generator = random.Random(7)
    queues = {}
    for packet in packets:
        queues.setdefault(packet.position, []).append(packet)
    mixed = []
    while queues:
        position = generator.choice(sorted(queues))
        mixed.append(queues[position].pop(0))
        if not queues[position]:
            del queues[position]

    # Let the first segment of one block overtake the last one of the block before
    index = next(i for i, p in enumerate(mixed) if p.precinct == 2 and p.position == 7 and p.segment == 0)
    before = max(i for i, p in enumerate(mixed[:index]) if p.precinct == 1 and p.position == 7)
    mixed.insert(before, mixed.pop(index))
    frames = decode_packets(mixed, 8)
    assert len(frames) == 1
    _check_bins(frames, trace)


def _decode_quietly(block, contexts):
    try:
        return decode_block(block.data, block.stop, block.top, contexts)[2]
    except ValueError:
        return None
