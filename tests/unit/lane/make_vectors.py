#!/usr/bin/env python3
"""Coder lane test vectors from the reference model"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.append(str(ROOT))

from model import codec  # noqa: E402
from model.packets import block_packets  # noqa: E402

RECORD_WORDS = 256
COEFFICIENT_BASE = 10
CONTEXT_IN_BASE = 74
CONTEXT_OUT_BASE = 82
PACKET_BASE = 90
DEFAULT_BUDGET = 1024
DEFAULT_CAP = 144


# Draw coefficients
def laplace(rng, scale, count=128):
    values = []
    for _ in range(count):
        magnitude = int(rng.expovariate(1.0 / scale)) if scale > 0 else 0
        values.append(min(magnitude, 32767) * rng.choice((1, -1)))
    return values


def sparse(rng, scale, density):
    return [laplace(rng, scale, 1)[0] if rng.random() < density else 0 for _ in range(128)]


def random_contexts(rng):
    return [(rng.randrange(63), rng.randrange(2)) for _ in range(29)] + [(0, 0)] * 3


def initial_contexts():
    return [(0, 0)] * 32


# Put a block's packets on the lane's 32-bit stream, the first byte in bits 31:24
def packet_words(data, position, frame, precinct, top, stop):
    words = []
    for packet in block_packets(0, frame, precinct, position, data, top, stop):
        words.append(packet.header())
        padded = packet.payload + bytes(-len(packet.payload) % 4)
        for start in range(0, len(padded), 4):
            words.append(int.from_bytes(padded[start:start + 4], "big"))
    return words


class Block:
    def __init__(self, coefficients, contexts_in, position, precinct, frame, first, sequence):
        self.coefficients = coefficients
        self.sequence = sequence
        self.contexts_in = contexts_in
        self.position = position
        self.precinct = precinct
        self.frame = frame
        self.first = first
        self.slot = 0
        self.rank = 0

    def encode(self, budget, cap):
        data, stop, top, contexts_out, bins = codec.encode_block(self.coefficients, self.contexts_in, budget, cap)
        self.data = data
        self.stop = stop
        self.top = top
        self.contexts_out = contexts_out
        self.bins = bins
        self.packet_words = packet_words(data, self.position, self.frame, self.precinct, top, stop)


class Group:
    def __init__(self, name, blocks, budget=DEFAULT_BUDGET, cap=DEFAULT_CAP, ready_mode=0, write_mode=0,
                 measure=False, grant_delay=3, scoreboard_delay=0, reset_after=0, rng=None):
        self.name = name
        self.blocks = blocks
        self.budget = budget
        self.cap = cap
        self.ready_mode = ready_mode
        self.write_mode = write_mode
        self.measure = measure
        self.reset_after = reset_after
        self.grant_delay = grant_delay
        self.scoreboard_delay = scoreboard_delay
        slots = list(range(4))
        (rng or random).shuffle(slots)
        for rank, block in enumerate(blocks):
            block.slot = slots[rank]
            block.rank = rank
        # Chain blocks at one position within the group; a first block waits but loads nothing
        for block in blocks:
            predecessor = self.predecessor(block)
            if predecessor is not None:
                block.sequence = (predecessor.sequence + 1) % 64
                if not block.first:
                    block.contexts_in = predecessor.contexts_out
            block.encode(budget, cap)

    def predecessor(self, block):
        for other in reversed(self.blocks[:block.rank]):
            if other.position == block.position:
                return other
        return None


def record_words(group, group_id, block):
    words = [0] * RECORD_WORDS
    words[0] = block.slot | (block.position << 2) | (block.precinct << 6) | (block.frame << 12)
    words[0] |= (int(block.first) << 13) | (block.top << 14) | (block.sequence << 18)
    words[1] = group.budget | (group.cap << 16)
    words[2] = block.stop
    words[3] = len(block.packet_words)
    words[4] = group_id | (block.rank << 16) | (len(group.blocks) << 20) | (group.ready_mode << 24)
    words[4] |= (group.write_mode << 26) | (int(group.measure) << 27)
    words[7] = group.reset_after
    words[5] = group.grant_delay | (group.scoreboard_delay << 8)
    words[5] |= int(group.predecessor(block) is None) << 24
    words[6] = len(block.bins)
    for word in range(64):
        low = block.coefficients[2 * word] & 0xFFFF
        high = block.coefficients[2 * word + 1] & 0xFFFF
        words[COEFFICIENT_BASE + word] = low | (high << 16)
    words[CONTEXT_IN_BASE:CONTEXT_IN_BASE + 8] = codec.pack_contexts(block.contexts_in)
    words[CONTEXT_OUT_BASE:CONTEXT_OUT_BASE + 8] = codec.pack_contexts(block.contexts_out)
    assert len(block.packet_words) <= RECORD_WORDS - PACKET_BASE
    words[PACKET_BASE:PACKET_BASE + len(block.packet_words)] = block.packet_words
    return words


def new_block(rng, coefficients, first=False, position=None, precinct=None, frame=None):
    position = rng.randrange(16) if position is None else position
    frame = rng.randrange(2) if frame is None else frame
    sequence = rng.randrange(64)
    if first:
        # A first block is precinct 0, or follows a dropped block
        precinct = rng.choice((0, rng.randrange(64))) if precinct is None else precinct
        return Block(coefficients, initial_contexts(), position, precinct, frame, True, sequence)
    precinct = rng.randrange(1, 64) if precinct is None else precinct
    return Block(coefficients, random_contexts(rng), position, precinct, frame, False, sequence)


def distinct_positions(rng, count):
    return rng.sample(range(16), count)


def random_coefficients(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return laplace(rng, rng.choice((0.3, 1, 3, 10, 40, 200, 2000)))
    if kind == 1:
        return sparse(rng, rng.choice((5, 50, 5000)), rng.choice((0.02, 0.1, 0.3)))
    if kind == 2:
        return [rng.randrange(-32767, 32768) for _ in range(128)]
    return [rng.choice((0, 1, -1)) for _ in range(128)]


# Build the scenarios
def build_groups(seed):
    rng = random.Random(seed)
    groups = []

    def add(name, coefficient_sets, firsts=None, **options):
        positions = distinct_positions(rng, len(coefficient_sets))
        firsts = firsts or [False] * len(coefficient_sets)
        blocks = [new_block(rng, coefficients, first, position)
                  for coefficients, first, position in zip(coefficient_sets, firsts, positions)]
        groups.append(Group(name, blocks, rng=rng, **options))

    add("smoke", [laplace(rng, 3)])

    for _ in range(16):
        count = rng.randrange(1, 5)
        add("random", [random_coefficients(rng) for _ in range(count)],
            firsts=[rng.random() < 0.25 for _ in range(count)], write_mode=rng.randrange(2))

    zero = [0] * 128
    add("all-zero", [zero, zero, laplace(rng, 20), zero], firsts=[True, False, False, False])

    add("edges", [[0] * 127 + [1], [-1] + [0] * 127, [32767, -32767] * 64, [(-1) ** i * (i + 1) for i in range(128)]])

    add("budget saturated", [laplace(rng, 3000) for _ in range(4)], measure=True, grant_delay=0)
    add("budget saturated, high planes", [laplace(rng, 30000) for _ in range(4)], measure=True, grant_delay=0)
    add("one-bit plane", [[rng.choice((1, -1)) for _ in range(128)] for _ in range(2)])

    for cap in (2, 3, 10, 40, 255):
        add(f"byte cap {cap}", [laplace(rng, 3000), laplace(rng, 50)], cap=cap)

    for budget in (1, 2, 3, 500):
        add(f"budget {budget}", [laplace(rng, 300), laplace(rng, 3)], budget=budget)

    # Find budgets and caps that stop a block between a significance bin of 1 and its sign
    cut_groups = 0
    for attempt in range(200):
        if cut_groups == 3:
            break
        coefficients = laplace(rng, rng.choice((5, 50)))
        probe = new_block(rng, coefficients)
        probe.encode(DEFAULT_BUDGET, DEFAULT_CAP)
        cuts = [number for number, (context, value) in enumerate(probe.bins[:-1])
                if context < 16 and value == 1]
        if cuts:
            budget = rng.choice(cuts) + 1
            add("sign cut by budget", [coefficients], budget=budget)
            cut_groups += 1
    for attempt in range(400):
        coefficients = laplace(rng, 40)
        cap = rng.randrange(4, 60)
        probe = new_block(rng, coefficients)
        probe.encode(DEFAULT_BUDGET, cap)
        last_context, last_value = probe.bins[-1]
        if probe.stop < 1023 and last_context < 16 and last_value == 1:
            add("sign cut by byte cap", [coefficients], cap=cap)
            break

    for mode in (1, 2):
        for _ in range(2):
            add(f"ready mode {mode}", [random_coefficients(rng) for _ in range(4)], ready_mode=mode,
                write_mode=rng.randrange(2))

    # Chain one position through three precincts, so that a block waits on the lane's own save
    position = rng.randrange(16)
    frame = rng.randrange(2)
    chain = [Block(laplace(rng, 30), initial_contexts(), position, 0, frame, True, 21),
             Block(laplace(rng, 30), None, position, 1, frame, False, 0),
             Block(laplace(rng, 30), None, position, 2, frame, False, 0),
             new_block(rng, laplace(rng, 10), position=(position + 1) % 16)]
    groups.append(Group("own save chain", chain, rng=rng))
    position = rng.randrange(16)
    wrap = [Block(laplace(rng, 30), random_contexts(rng), position, 62, 1, False, 62),
            Block(laplace(rng, 30), None, position, 63, 1, False, 0),
            Block(laplace(rng, 30), None, position, 0, 1, False, 0),
            Block(laplace(rng, 30), initial_contexts(), position, 0, 0, True, 0)]
    groups.append(Group("precinct and sequence wrap", wrap, rng=rng))

    add("scoreboard late", [laplace(rng, 30), laplace(rng, 30)], scoreboard_delay=300)
    add("scoreboard late, first blocks", [laplace(rng, 30), [0] * 128], firsts=[True, True], scoreboard_delay=150)
    add("slow store", [laplace(rng, 100) for _ in range(3)], grant_delay=40)

    # Reset the lane in the middle of coding and packet output, then code as usual
    add("reset while coding", [laplace(rng, 300) for _ in range(3)], reset_after=700, ready_mode=1)
    add("after reset", [laplace(rng, 300), laplace(rng, 30)])
    add("reset while waiting", [laplace(rng, 30)], reset_after=100, scoreboard_delay=400)
    add("after reset", [laplace(rng, 30), laplace(rng, 300)], write_mode=1)

    # Look for output with runs of 0xFF, which exercise the carry resolution
    found = 0
    for attempt in range(3000):
        if found == 3:
            break
        coefficients = laplace(rng, rng.choice((2, 20, 200)))
        probe = new_block(rng, coefficients)
        probe.encode(300, DEFAULT_CAP)
        if b"\xff\xff" in probe.data:
            add("0xFF run", [coefficients], budget=300)
            found += 1
    print(f"make_vectors: {found} blocks with runs of 0xFF after {attempt + 1} tries", flush=True)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    groups = build_groups(arguments.seed)
    blocks = sum(len(group.blocks) for group in groups)
    repeats = 0
    for group in groups:
        for block in group.blocks:
            repeats += sum(1 for before, after in zip(block.bins, block.bins[1:]) if before[0] == after[0])
    print(f"make_vectors: {len(groups)} groups, {blocks} blocks, {repeats} bins in the context of the bin before",
          flush=True)

    lines = ["// Coder lane vectors, generated by tests/unit/lane/make_vectors.py", f"{blocks:08x}"]
    for group_id, group in enumerate(groups):
        print(f"make_vectors: group {group_id} {group.name}: "
              + ", ".join(f"top {block.top} stop {block.stop} bytes {len(block.data)}" for block in group.blocks),
              flush=True)
        for block in group.blocks:
            lines += [f"{word:08x}" for word in record_words(group, group_id, block)]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"make_vectors: wrote {arguments.output}", flush=True)


if __name__ == "__main__":
    main()
