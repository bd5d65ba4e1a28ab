"""Block coder tests: round trips, stop rule and context words."""

import random

from .coder import (
    ArithmeticEncoder, PlaneScan, count_bins, decode_block, encode_block, initial_contexts,
    pack_contexts, unpack_contexts,
)
from .blocks import EMPTY_TOP, top_plane


def _random_block(generator):
    kind = generator.randrange(5)
    if kind == 0:
        return [generator.randrange(-32767, 32768) for _ in range(128)]
    if kind == 1:
        scale = generator.choice([1, 2, 5, 30, 400])
        return [int(generator.gauss(0, scale)) for _ in range(128)]
    if kind == 2:
        density = generator.random()
        return [generator.choice([-1, 1]) * (generator.random() < density) for _ in range(128)]
    if kind == 3:
        block = [0] * 128
        block[generator.randrange(128)] = generator.choice([-1, 1]) << generator.randrange(15)
        return block
    return [generator.choice([-1, 1]) * generator.randrange(1 << generator.randrange(1, 15)) for _ in range(128)]


def _random_contexts(generator):
    return [(generator.randrange(63), generator.randrange(2)) for _ in range(32)]


def test_round_trip_random_blocks():
    generator = random.Random(11)
    truncated = 0
    complete = 0
    contexts = initial_contexts()
    for trial in range(600):
        block = _random_block(generator)
        budget = generator.choice([1, 2, 7, 100, 500, 1024])
        cap = generator.choice([2, 3, 10, 40, 144, 255])
        if trial % 2:
            block = [value >> generator.randrange(16) for value in block]
            budget, cap = 1024, 255
        if trial % 5 == 0:
            contexts = _random_contexts(generator)
        data, stop, top, contexts_out, bins = encode_block(block, contexts, budget, cap)

        # Check the limits
        assert len(data) <= cap and len(bins) <= budget
        assert top == top_plane(block)
        assert stop == max(len(bins) - 1, 0)

        # Decode and compare bins, states and coefficients
        decoded, decoded_contexts, decoded_bins, finished = decode_block(data, stop, top, contexts)
        assert decoded_bins == bins, f"trial {trial}"
        assert decoded_contexts == contexts_out
        assert finished == (len(bins) == count_bins(block))
        if finished:
            assert decoded == block
            complete += 1
        else:
            truncated += 1
            for original, value in zip(block, decoded):
                assert abs(value) <= abs(original) and (value == 0 or (value < 0) == (original < 0))
        contexts = contexts_out
    print(f"  {complete} complete and {truncated} truncated blocks decoded")
    assert truncated > 100 and complete > 100


def test_empty_block():
    data, stop, top, contexts_out, bins = encode_block([0] * 128, initial_contexts(), 1024, 144)
    assert (data, stop, top, bins) == (b"", 0, EMPTY_TOP, [])
    assert contexts_out == initial_contexts()


def test_stop_rule_at_cap():
    # Code until the cap stops the block, then check the rule's bound before each bin
    generator = random.Random(5)
    block = [generator.randrange(-30000, 30000) for _ in range(128)]
    for cap in range(2, 40):
        data, stop, top, _, bins = encode_block(block, initial_contexts(), 1024, cap)
        encoder = ArithmeticEncoder(initial_contexts(), 1024, 255)
        shifts_before = []

        def code(context, value):
            shifts_before.append(encoder.shifts)
            return encoder.code(context, value)

        PlaneScan(top).run(code, block)
        assert len(bins) < 1024
        assert 9 + shifts_before[len(bins)] + 6 > 8 * cap
        assert all(9 + shifts + 6 <= 8 * cap for shifts in shifts_before[:len(bins)])
        assert len(data) == (9 + shifts_before[len(bins)] + 7) // 8 <= cap


def test_stop_between_significance_and_sign():
    # Cut every possible bin of a block and find cuts that leave a sign uncoded
    block = [0] * 128
    block[5] = -9
    block[6] = 3
    block[40] = -1
    _, _, top, _, full = encode_block(block, initial_contexts(), 1024, 255)
    sign_cuts = 0
    for budget in range(1, len(full) + 1):
        data, stop, top, _, bins = encode_block(block, initial_contexts(), budget, 255)
        decoded, _, decoded_bins, _ = decode_block(data, stop, top, initial_contexts())
        assert decoded_bins == bins
        signs = sum(1 for context, _ in bins if 16 <= context <= 24)
        assert sum(1 for value in decoded if value) == signs
        if bins[-1][0] < 16 and bins[-1][1] == 1:
            sign_cuts += 1
    assert sign_cuts == 3


def test_context_words():
    generator = random.Random(3)
    contexts = _random_contexts(generator)
    words = pack_contexts(contexts)
    assert len(words) == 8 and all(0 <= word < 1 << 32 for word in words)
    assert unpack_contexts(words) == contexts
    assert pack_contexts([(5, 1)] + [(0, 0)] * 31)[0] == 0x45
    assert pack_contexts([(0, 0)] * 7 + [(62, 1)] + [(0, 0)] * 24)[1] == 0x7E000000
