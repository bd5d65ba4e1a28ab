#!/usr/bin/env python3
"""Front-end unit test vectors"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import codec  # noqa: E402
from model.blocks import block_needs  # noqa: E402
from model.config import COLUMNS, Config  # noqa: E402
from model.stabilizer import stabilize_pixel  # noqa: E402
from model.wavelet import VerticalWavelet  # noqa: E402

KIND_PIXEL = 0
KIND_START = 1
KIND_END = 2
KIND_ABORT = 3

LINE_PAIRS = COLUMNS // 2
LINE_GAP_PAIRS = 32
FRAME_GAP_PAIRS = 2176


def write_records(path, records):
    with open(path, "w") as handle:
        for record in records:
            handle.write(" ".join(str(int(field)) for field in record) + "\n")
    print(f"[vectors] {path.name}: {len(records)} records", flush=True)


# Stabilizer


def stabilizer_configs(rng):
    falling = sorted((rng.randrange(4096) for _ in range(33)), reverse=True)
    jagged = [rng.choice((0, 4095, rng.randrange(4096))) for _ in range(33)]
    return [
        Config(lines=2),
        Config(lines=2, offset=200, gain=1500, recip=30000),
        Config(lines=2, offset=4095, gain=4095, recip=65535),
        Config(lines=2, offset=0, gain=4095, recip=65535, table=falling),
        Config(lines=2, offset=37, gain=777, recip=12345, table=jagged),
        Config(lines=2, offset=0, gain=0, recip=65535),
        Config(lines=2, offset=0, gain=1024, recip=65535, table=[min(128 * k, 4095) for k in range(33)]),
    ]


def stabilizer_vectors(folder, rng):
    # Config records: 0 offset gain recip table[33]
    # Item records: 1 gap kind data line line_start line_end last_line expected
    records = []
    for config in stabilizer_configs(rng):
        records.append([0, config.offset, config.gain, config.recip] + list(config.table))
        values = list(range(4096)) + [rng.randrange(4096) for _ in range(600)]
        rng.shuffle(values)
        for count, value in enumerate(values):
            gap = rng.choice((0, 0, 0, 1, 2))
            line = rng.randrange(2048)
            flags = [rng.randrange(2) for _ in range(3)]
            if count % 257 == 5:
                kind = rng.choice((KIND_START, KIND_END, KIND_ABORT))
                records.append([1, gap, kind, value, line] + flags + [0])
                continue
            records.append([1, gap, KIND_PIXEL, value, line] + flags + [stabilize_pixel(value, config)])
    records.append([9])
    write_records(folder / "stabilizer.txt", records)


# Horizontal levels


def row_values(rng, kind):
    if kind == "low":
        return [rng.randint(-2048, 6143) for _ in range(COLUMNS)]
    if kind == "high":
        return [rng.randint(-4095, 4095) for _ in range(COLUMNS)]
    if kind == "extreme":
        return [rng.choice((-2048, 6143)) for _ in range(COLUMNS)]
    return [rng.randrange(4096) for _ in range(COLUMNS)]


def row_blocks(row, columns=COLUMNS):
    """Return the blocks of a row and, per block, how many leading coefficients the columns determine."""
    blocks = codec.blocks_of_precinct(row, None)
    needs = block_needs()
    counts = [sum(1 for need in block if need < columns) for block in needs]
    return blocks, counts


def pacing_gaps(rng, pattern):
    # Gaps between items: sensor-like pairs, three in four, or one a cycle
    if pattern == "burst":
        while True:
            yield 0
    if pattern == "paced":
        while True:
            yield 0
            yield 0
            yield 1
    phase = 0
    while True:
        yield 0
        yield 1 + (phase != 2)
        phase = (phase + 1) % 3


def wavelet_h_vectors(folder, rng):
    # Input records: gap kind data first last
    # Expected records: 0 block index data, or 1 kind
    inputs = []
    expected = []

    def send_event(kind, gap=0):
        inputs.append([gap, kind, 0, 0, 0])
        expected.append([1, kind])

    def send_row(row, columns, pattern, gap_before):
        gaps = pacing_gaps(rng, pattern)
        for column in range(columns):
            gap = gap_before if column == 0 else next(gaps)
            inputs.append([gap, 0, row[column] & 0xFFFF, int(column == 0), int(column == COLUMNS - 1)])
        blocks, counts = row_blocks(row, columns)
        for block, (coefficients, count) in enumerate(zip(blocks, counts)):
            for index in range(count):
                expected.append([0, block, index, coefficients[index] & 0xFFFF])

    send_event(KIND_START, 5)
    for pattern in ("sensor", "paced", "burst"):
        for kind in ("low", "high", "extreme", "sample"):
            send_row(row_values(rng, kind), COLUMNS, pattern, 40)

    # Abort rows at several columns, then start a new frame at once
    for columns in (1, 2, 3, 5, 17, 130, 511, 512, 700, 1000, 1023):
        send_row(row_values(rng, "low"), columns, rng.choice(("sensor", "burst")), 60)
        send_event(KIND_ABORT, rng.choice((0, 1, 3)))
        send_event(KIND_START, rng.choice((0, 2)))

    # Rows back to back at one column a cycle
    for _ in range(6):
        send_row(row_values(rng, rng.choice(("high", "extreme"))), COLUMNS, "burst", 0)
    send_event(KIND_START, 0)
    send_event(KIND_ABORT, 0)
    send_event(KIND_START, 0)
    send_row(row_values(rng, "low"), COLUMNS, "sensor", 3)

    inputs.append([-1, 0, 0, 0, 0])
    expected.append([9, 0])
    write_records(folder / "wavelet_h_in.txt", inputs)
    write_records(folder / "wavelet_h_expected.txt", expected)


# Vertical level


def sensor_pixel_gaps():
    # Pixels as the receiver sends them: a pair in two cycles every 8/3 cycles
    phase = 0
    while True:
        yield 0
        yield 1 + (phase != 2)
        phase = (phase + 1) % 3


def frame_samples(rng, lines, style):
    if style == "extreme":
        return [[rng.choice((0, 4095)) for _ in range(COLUMNS)] for _ in range(lines)]
    if style == "ramp":
        return [[(7 * x + 131 * y) % 4096 for x in range(COLUMNS)] for y in range(lines)]
    return [[rng.randrange(4096) for _ in range(COLUMNS)] for _ in range(lines)]


def wavelet_v_vectors(folder, rng):
    # Input records: gap kind data line line_start line_end last_line
    # Row records (low and high): 0 data first last, or 1 kind; a 2 record marks a flush row
    inputs = []
    low = []
    high = []
    line_gap_cycles = 86
    frame_gap_cycles = 5803

    def event(kind, gap):
        inputs.append([gap, kind, 0, 0, 0, 0, 0])
        if kind != KIND_END:
            low.append([1, kind])
            high.append([1, kind])

    def rows(records, row, flush):
        if flush:
            records.append([2, 0])
        for column, value in enumerate(row):
            records.append([0, value & 0xFFFF, int(column == 0), int(column == COLUMNS - 1)])

    def frame(samples, lines, frame_gap, abort_line=None, abort_column=0):
        event(KIND_START, frame_gap)
        gaps = sensor_pixel_gaps()
        stop_line = lines if abort_line is None else abort_line + 1
        for y in range(stop_line):
            count = COLUMNS if y != abort_line else abort_column
            for x in range(count):
                gap = line_gap_cycles if x == 0 and y > 0 else (2 if x == 0 else next(gaps))
                inputs.append([gap, KIND_PIXEL, samples[y][x], y, int(x == 0), int(x == COLUMNS - 1),
                               int(y == lines - 1)])

        # Expect the model's precincts
        if abort_line is None:
            precincts = codec.vertical(samples, lines)
            for number, (low_row, high_row) in enumerate(precincts):
                flush = number == len(precincts) - 1
                rows(low, low_row, flush)
                if high_row is not None:
                    rows(high, high_row, flush)
            event(KIND_END, 3)
        else:
            wavelet = VerticalWavelet(lines)
            for y in range(abort_line + 1):
                row = samples[y] if y < abort_line else samples[y][:abort_column] + [0] * (COLUMNS - abort_column)
                emitted = wavelet.push_line(row)
                if emitted is None:
                    continue
                count = COLUMNS if y < abort_line else abort_column
                rows(low, emitted[1][:count], False)
                rows(high, emitted[2][:count], False)
            event(KIND_ABORT, rng.choice((0, 1, 2)))

    # Heights of the design review, at the minimum blanking
    first = True
    for lines in (2, 3, 4, 5, 8, 13):
        for style in ("random", "extreme") if lines in (2, 3) else ("random",):
            frame(frame_samples(rng, lines, style), lines, 20 if first else frame_gap_cycles)
            first = False

    # Aborts in odd, even and first lines, and a start at once after
    frame(frame_samples(rng, 6, "random"), 6, frame_gap_cycles, abort_line=4, abort_column=514)
    frame(frame_samples(rng, 6, "random"), 6, 5, abort_line=3, abort_column=100)
    frame(frame_samples(rng, 6, "random"), 6, 5, abort_line=0, abort_column=1024)
    frame(frame_samples(rng, 6, "random"), 6, 5, abort_line=2, abort_column=2)

    # A frame after a previous frame's last pixel with almost no blanking
    frame(frame_samples(rng, 4, "ramp"), 4, frame_gap_cycles)
    frame(frame_samples(rng, 3, "random"), 3, 4)
    frame(frame_samples(rng, 5, "random"), 5, 6)

    # A frame aborted while the last precinct of the one before is sent
    frame(frame_samples(rng, 4, "random"), 4, 8, abort_line=0, abort_column=300)
    frame(frame_samples(rng, 2, "random"), 2, 3000)

    inputs.append([-1, 0, 0, 0, 0, 0, 0])
    low.append([9, 0])
    high.append([9, 0])
    write_records(folder / "wavelet_v_in.txt", inputs)
    write_records(folder / "wavelet_v_low.txt", low)
    write_records(folder / "wavelet_v_high.txt", high)


GENERATORS = {
    "stabilizer": stabilizer_vectors,
    "wavelet_h": wavelet_h_vectors,
    "wavelet_v": wavelet_v_vectors,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bench", choices=sorted(GENERATORS))
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)
    GENERATORS[arguments.bench](arguments.folder, random.Random(arguments.seed))


if __name__ == "__main__":
    main()
