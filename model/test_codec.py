"""Frame coder tests: packets, order, drops and aborts."""

from .codec import AbortedFrame, encode_frames, precinct_blocks
from .coder import initial_contexts
from .config import Config
from .frames import flat_field, noise_frame, ramp_frame
from .packets import Packet, block_packets, drop_packet, parse_words, stream_words


def test_header_and_words():
    packet = Packet(0, 1, 65, 9, 0, 1, 3, 7, 1000, b"\x01\x02\x03")
    header = (9 << 28) | (1 << 27) | (1 << 21) | (1 << 20) | (3 << 14) | (7 << 10) | 1000
    assert packet.header() == header
    assert packet.words() == [header >> 16, header & 0xFFFF, 0x0102, 0x0300]
    parsed = parse_words(packet.words())
    assert len(parsed) == 1 and parsed[0][1] == b"\x01\x02\x03"
    assert (parsed[0][0].precinct, parsed[0][0].stop, parsed[0][0].top) == (1, 1000, 7)


def test_segments():
    packets = block_packets(0, 0, 3, 5, bytes(range(70)), 11, 900)
    assert [packet.length for packet in packets] == [32, 32, 6]
    assert [packet.last for packet in packets] == [0, 0, 1]
    assert [packet.stop for packet in packets] == [0, 0, 900]
    assert all(packet.top == 11 for packet in packets)
    assert b"".join(packet.payload for packet in packets) == bytes(range(70))
    assert len(block_packets(0, 0, 3, 5, bytes(64), 2, 9)) == 2

    empty = block_packets(0, 0, 3, 5, b"", 15, 0)[0]
    assert (empty.length, empty.last, empty.top, empty.stop, empty.dropped) == (0, 1, 15, 0, False)
    drop = drop_packet(0, 0, 3, 5)
    assert (drop.length, drop.last, drop.top, drop.stop, drop.dropped) == (0, 1, 15, 1023, True)
    assert len(drop.words()) == 2


def test_canonical_order_and_frame_bits():
    config = Config.default(6)
    frames = [flat_field(6, 300, seed) for seed in range(3)]
    packets = encode_frames(frames, config, first_frame_bit=1)
    keys = [(p.frame_index, p.precinct, p.position, p.segment) for p in packets]
    assert keys == sorted(keys)
    assert [p.frame_bit for p in packets if p.precinct == 0 and p.position == 0 and p.segment == 0] == [1, 0, 1]
    assert {(p.precinct, p.position) for p in packets if p.last} == {(k, j) for k in range(3) for j in range(16)}


def test_frame_bit_only_at_frames_with_packets():
    # Frames 1 and 3 send nothing, frame 4 only drop packets from precinct 0 cut at column 20
    config = Config.default(4)
    frames = [
        flat_field(4, 300, 10),
        AbortedFrame(flat_field(4, 300, 11), 1, 500),
        flat_field(4, 300, 12),
        [],
        AbortedFrame(flat_field(4, 300, 13), 2, 20),
        flat_field(4, 300, 14),
    ]
    packets = encode_frames(frames, config, first_frame_bit=1)
    bits = {}
    for packet in packets:
        bits.setdefault(packet.frame_index, set()).add(packet.frame_bit)
    assert bits == {0: {1}, 2: {0}, 4: {1}, 5: {0}}
    assert all(p.dropped for p in packets if p.frame_index == 4)


def test_odd_height_last_precinct():
    config = Config.default(7)
    packets = encode_frames([ramp_frame(7)], config)
    last = {(p.precinct, p.position) for p in packets if p.last}
    assert last == {(k, j) for k in range(3) for j in range(16)} | {(3, j) for j in range(8)}


def test_precinct_field_wraps():
    config = Config.default(130)
    packets = encode_frames([flat_field(130, 50, 1)], config)
    late = [p for p in packets if p.precinct == 64]
    assert len({p.position for p in late}) == 16
    assert all((p.header() >> 21) & 63 == 0 for p in late)


def test_drops_restart_contexts():
    config = Config.default(8)
    trace = []
    packets = encode_frames([noise_frame(8, 3)], config, drops={(0, 1, 3)}, trace=trace)
    dropped = [p for p in packets if p.dropped]
    assert [(p.precinct, p.position) for p in dropped] == [(1, 3)]
    by_block = {(t.precinct, t.position): t for t in trace}
    assert (1, 3) not in by_block
    assert by_block[(2, 3)].contexts_in == initial_contexts()
    assert by_block[(2, 4)].contexts_in == by_block[(1, 4)].contexts_out
    assert by_block[(1, 4)].contexts_in != initial_contexts()


def test_abort_mid_line():
    # Cut line 4 after 300 columns: precinct 1 is being emitted
    config = Config.default(8)
    frame = noise_frame(8, 5)
    packets = encode_frames([AbortedFrame(frame, 4, 300)], config)
    whole = encode_frames([frame], config)
    assert {(p.precinct, p.position) for p in packets if p.precinct == 0} == {(0, j) for j in range(16)}
    later = {(p.precinct, p.position): p for p in packets if p.precinct > 0}
    assert sorted(key for key, p in later.items() if p.dropped) == [(1, j) for j in (0, 1, 2, 5, 8, 9, 10, 13)]
    assert sorted(key for key, p in later.items() if not p.dropped) == [(1, 4), (1, 12)]

    # Check that the closed blocks equal those of the whole frame
    for position in (4, 12):
        assert [p for p in packets if (p.precinct, p.position) == (1, position)] == [
            p for p in whole if (p.precinct, p.position) == (1, position)
        ]


def test_abort_ignores_missing_columns():
    config = Config.default(8)
    frame = noise_frame(8, 6)
    other = [list(row) for row in frame]
    other[6][700:] = [4095 - value for value in other[6][700:]]
    first = encode_frames([AbortedFrame(frame, 6, 700)], config)
    second = encode_frames([AbortedFrame(other, 6, 700)], config)
    assert first == second
    cut = encode_frames([frame[:5]], config)
    assert {(p.precinct, p.position) for p in cut if p.last} == {(k, j) for k in range(2) for j in range(16)}
    assert not any(p.dropped for p in cut)


def test_extra_lines_ignored():
    config = Config.default(4)
    frame = ramp_frame(6)
    assert encode_frames([frame], config) == encode_frames([frame[:4]], config)


def test_words_of_stream():
    config = Config.default(4)
    packets = encode_frames([flat_field(4, 900, 2)], config)
    words = stream_words(packets)
    assert len(words) == sum(2 + (p.length + 1) // 2 for p in packets)
    assert all(0 <= word < 65536 for word in words)
    assert [header.length for header, _ in parse_words(words)] == [p.length for p in packets]


def test_whole_frame_in_a_few_seconds():
    import time
    config = Config.default(16)
    start = time.time()
    packets = encode_frames([noise_frame(16, 1)], config)
    elapsed = time.time() - start
    print(f"  16-line noise frame: {len(packets)} packets in {elapsed:.2f} s")
    assert elapsed < 5.0
    assert len(precinct_blocks(noise_frame(16, 1), config)) == 8
