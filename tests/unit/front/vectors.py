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

    # Starts that meet the flush in each phase of its pacing
    for gap in range(1, 9):
        frame(frame_samples(rng, 2, "random"), 2, gap)

    # A frame aborted while the last precinct of the one before is sent
    frame(frame_samples(rng, 4, "random"), 4, 8, abort_line=0, abort_column=300)
    frame(frame_samples(rng, 2, "random"), 2, 3000)

    inputs.append([-1, 0, 0, 0, 0, 0, 0])
    low.append([9, 0])
    high.append([9, 0])
    write_records(folder / "wavelet_v_in.txt", inputs)
    write_records(folder / "wavelet_v_low.txt", low)
    write_records(folder / "wavelet_v_high.txt", high)


# Receiver


class Receiver:
    """The receiver's rules of the interface chapter, pair by pair, giving the stream and the status pulses."""

    def __init__(self, lines):
        self.lines = lines
        self.items = []
        self.framing = 0
        self.overflow = 0
        self.started = 0
        self.reset()

    def reset(self):
        self.state = "wait"
        self.in_line = False
        self.pairs = 0
        self.line_gap = LINE_GAP_PAIRS
        self.frame_gap = FRAME_GAP_PAIRS
        self.core = "idle"
        self.done_lines = 0

    def emit(self, kind, data=0, line=0, line_start=0, line_end=0):
        last = int(kind == KIND_PIXEL and line == self.lines - 1)
        if kind != KIND_PIXEL:
            line = 0
            self.items.append([0, kind, -1, -1, -1, -1, -1])
            return
        self.items.append([0, kind, data, line, line_start, line_end, last])

    def abort(self, framing=True):
        if self.core == "active":
            self.emit(KIND_ABORT)
        self.core = "idle"
        self.framing += int(framing)
        self.state = "wait"
        self.in_line = False
        self.pairs = 0

    def pair(self, rise, fall):
        (fval_rise, lval_rise, data_rise), (fval_fall, lval_fall, data_fall) = rise, fall
        fval_high = fval_rise and fval_fall
        fval_low = not fval_rise and not fval_fall
        lval_high = lval_rise and lval_fall
        lval_low = not lval_rise and not lval_fall
        unequal = fval_rise != fval_fall or lval_rise != lval_fall
        line_gap, frame_gap = self.line_gap, self.frame_gap
        self.line_gap = 0 if (lval_rise or lval_fall) else min(line_gap + 1, LINE_GAP_PAIRS)
        self.frame_gap = 0 if (fval_rise or fval_fall) else min(frame_gap + 1, FRAME_GAP_PAIRS)

        if self.state == "wait":
            if fval_low:
                self.state = "idle"
            return
        rise_of_frame = self.state == "idle" and fval_high
        if self.state == "idle" and not rise_of_frame:
            if unequal or lval_rise or lval_fall:
                self.framing += 1
                if unequal:
                    self.state = "wait"
            return

        fault = (unequal or (lval_rise and not fval_rise) or (lval_fall and not fval_fall)
                 or (self.in_line and lval_high and self.pairs == LINE_PAIRS)
                 or (self.in_line and lval_low and self.pairs != LINE_PAIRS))
        if fault:
            self.abort()
            return

        # Open the frame
        flagged = False
        if rise_of_frame:
            self.state = "frame"
            flagged = frame_gap < FRAME_GAP_PAIRS
            if self.core != "active":
                self.core = "active"
                self.done_lines = 0
                self.started += 1
                self.emit(KIND_START)

        # Pass a pair of the line
        if lval_high:
            line_start = not self.in_line
            if line_start and line_gap < LINE_GAP_PAIRS:
                flagged = True
            if not rise_of_frame and line_start and self.core == "done":
                flagged = True
            self.pairs = self.pairs + 1 if self.in_line else 1
            self.in_line = True
            line_end = self.pairs == LINE_PAIRS
            if self.core == "active":
                self.emit(KIND_PIXEL, data_rise, self.done_lines, int(line_start), 0)
                self.emit(KIND_PIXEL, data_fall, self.done_lines, 0, int(line_end))
                if line_end:
                    self.done_lines += 1
            self.framing += int(flagged)
            return
        self.framing += int(flagged)

        # Close the line, then the frame
        if self.in_line and self.core == "active" and self.done_lines == self.lines:
            self.emit(KIND_END)
            self.core = "done"
        self.in_line = False
        self.pairs = 0
        if self.state == "frame" and fval_low:
            self.state = "idle"
            if self.core == "active":
                self.emit(KIND_ABORT)
                self.framing += 1
            self.core = "idle"


class SensorScript:
    """Builds the sensor waveform pair by pair, with the receiver's expected stream beside it."""

    def __init__(self, rng, lines):
        self.rng = rng
        self.records = []
        self.receiver = Receiver(lines)
        self.set_lines(lines)

        # The receiver sends an abort as it leaves reset
        self.receiver.items.append([0, KIND_ABORT, -1, -1, -1, -1, -1])

    def set_lines(self, lines):
        self.receiver.lines = lines
        self.records.append([1, lines])

    def pair(self, rise, fall):
        self.records.append([0, int(rise[0]), int(rise[1]), rise[2], int(fall[0]), int(fall[1]), fall[2]])
        self.receiver.pair(rise, fall)

    def blank(self, count, fval):
        for _ in range(count):
            self.pair((fval, 0, self.rng.randrange(4096)), (fval, 0, self.rng.randrange(4096)))

    def line(self, pairs, pixels=None):
        for index in range(pairs):
            rise = pixels[2 * index] if pixels else self.rng.randrange(4096)
            fall = pixels[2 * index + 1] if pixels else self.rng.randrange(4096)
            self.pair((1, 1, rise), (1, 1, fall))

    def frame(self, line_pairs, line_gap=LINE_GAP_PAIRS, frame_gap=FRAME_GAP_PAIRS, rows=None):
        """Send one frame: blanking, fval up, its lines, fval down."""
        self.blank(frame_gap, 0)
        self.blank(4, 1)
        for number, pairs in enumerate(line_pairs):
            if number:
                self.blank(line_gap if not isinstance(line_gap, dict) else line_gap.get(number, LINE_GAP_PAIRS), 1)
            self.line(pairs, rows[number] if rows else None)
        self.blank(4, 1)

    def reset(self, pairs):
        self.records.append([2, pairs])
        receiver = self.receiver
        receiver.items.append([7])
        receiver.items.append([0, KIND_ABORT, -1, -1, -1, -1, -1])
        receiver.reset()

    def finish(self):
        self.records.append([9])
        receiver = self.receiver
        return receiver.items + [[8, receiver.framing, receiver.overflow, receiver.started], [9]]


def sensor_rx_vectors(folder, rng):
    # Sensor records: 0 rise fval lval data fall fval lval data, 1 lines, 2 reset pairs, 3 core period ps, 9 end
    # Expected records: 0 kind data line line_start line_end last_line (-1 for any), 7 skip pixels to an abort,
    # 8 framing overflow started, 9 end
    script = SensorScript(rng, 4)

    # Frames at the minimum blanking, the first right after reset
    script.blank(40, 0)
    script.frame([512] * 4, frame_gap=10)
    script.frame([512] * 4)
    script.set_lines(5)
    script.frame([512] * 5)

    # Short blanking is flagged and the frame coded
    script.set_lines(3)
    script.frame([512] * 3, line_gap={2: 31})
    script.frame([512] * 3, frame_gap=FRAME_GAP_PAIRS - 1)

    # Wrong line lengths abort the frame
    script.set_lines(4)
    script.frame([512, 512, 511, 512])
    script.frame([512, 513, 512, 512])
    script.set_lines(2)
    script.frame([512, 513])
    script.frame([512, 512])

    # An extra line, and fval falling early
    script.set_lines(3)
    script.frame([512] * 4)
    script.set_lines(4)
    script.frame([512] * 2)
    script.frame([512] * 4)

    # Unequal valids inside a pair
    script.set_lines(2)
    script.blank(FRAME_GAP_PAIRS, 0)
    script.blank(4, 1)
    script.line(512)
    script.blank(LINE_GAP_PAIRS, 1)
    script.pair((1, 0, 5), (1, 1, 6))
    script.line(511)
    script.blank(4, 1)
    script.frame([512] * 2)

    # lval outside fval, between frames and at the fall of fval
    script.blank(100, 0)
    script.pair((0, 1, 1), (0, 1, 2))
    script.frame([512] * 2)
    script.blank(FRAME_GAP_PAIRS, 0)
    script.blank(4, 1)
    script.line(512)
    script.blank(LINE_GAP_PAIRS, 1)
    script.line(300)
    script.pair((0, 1, 7), (0, 1, 8))
    script.frame([512] * 2)

    # fval rising on a falling edge, which skips the frame
    script.blank(FRAME_GAP_PAIRS, 0)
    script.pair((0, 0, 1), (1, 0, 2))
    script.blank(3, 1)
    script.line(512)
    script.blank(LINE_GAP_PAIRS, 1)
    script.line(512)
    script.blank(4, 1)
    script.frame([512] * 2)

    # Reset in mid-line, then a frame right after a reset in blanking
    script.set_lines(4)
    script.blank(FRAME_GAP_PAIRS, 0)
    script.blank(4, 1)
    script.line(512)
    script.blank(LINE_GAP_PAIRS, 1)
    script.line(200)
    script.reset(90)
    script.line(312)
    script.blank(LINE_GAP_PAIRS, 1)
    script.line(512)
    script.blank(4, 1)
    script.blank(300, 0)
    script.reset(90)
    script.blank(90 + 4, 0)
    script.frame([512] * 4, frame_gap=0)
    script.frame([512] * 4)

    # Overflow with the core clock slowed down
    script.set_lines(2)
    script.blank(FRAME_GAP_PAIRS, 0)
    script.records.append([3, 60000])
    script.records += [[0, 1, 0, 0, 1, 0, 0]] * 4
    receiver = script.receiver
    receiver.items += [[0, KIND_START, -1, -1, -1, -1, -1], [7], [0, KIND_ABORT, -1, -1, -1, -1, -1]]
    receiver.started += 1
    receiver.overflow += 1
    for number in range(2):
        if number:
            script.records += [[0, 1, 0, 0, 1, 0, 0]] * LINE_GAP_PAIRS
        script.records += [[0, 1, 1, rng.randrange(4096), 1, 1, rng.randrange(4096)] for _ in range(512)]
    script.records += [[0, 1, 0, 0, 1, 0, 0]] * 4
    script.records += [[0, 0, 0, 0, 0, 0, 0]] * 200
    script.records.append([3, 7500])
    receiver.frame_gap = 200
    script.frame([512] * 2, frame_gap=FRAME_GAP_PAIRS - 200)
    script.blank(50, 0)

    expected = script.finish()
    write_records(folder / "sensor_rx_in.txt", script.records)
    write_records(folder / "sensor_rx_expected.txt", expected)


# Front end from the sensor pads to the coefficients


def front_vectors(folder, rng):
    # Sensor records as for the receiver, plus 4 offset gain recip table[33] for the stabilizer
    # Coefficient records for each row stream: 0 block index data, or 1 kind
    config = Config(lines=2, offset=60, gain=1100)
    script = SensorScript(rng, 2)
    script.records.append([4, config.offset, config.gain, config.recip] + list(config.table))
    streams = ([], [])

    def expect_event(kind):
        for stream in streams:
            stream.append([1, kind])

    def expect_precinct(blocks, columns):
        needs = block_needs()
        for position, block in enumerate(blocks):
            count = sum(1 for need in needs[position % 8] if need < columns)
            for index in range(count):
                streams[position // 8].append([0, position % 8, index, block[index] & 0xFFFF])

    def pixels(lines, style="random"):
        if style == "dark":
            return [[rng.randrange(40, 120) for _ in range(COLUMNS)] for _ in range(lines)]
        if style == "bright":
            return [[rng.choice((0, 4095, rng.randrange(3000, 4096))) for _ in range(COLUMNS)] for _ in range(lines)]
        return [[rng.randrange(4096) for _ in range(COLUMNS)] for _ in range(lines)]

    def whole_frame(lines, style="random", frame_gap=FRAME_GAP_PAIRS, sent_lines=None):
        config.lines = lines
        script.set_lines(lines)
        rows = pixels(sent_lines or lines, style)
        script.frame([LINE_PAIRS] * len(rows), frame_gap=frame_gap, rows=rows)
        expect_event(KIND_START)
        for blocks in codec.precinct_blocks(rows, config):
            expect_precinct(blocks, COLUMNS)

    def aborted_frame(lines, line_pairs, abort_line, abort_column):
        config.lines = lines
        script.set_lines(lines)
        rows = pixels(len(line_pairs))
        script.frame(line_pairs, rows=[row[:2 * pairs] + [0] * 2 for row, pairs in zip(rows, line_pairs)])
        expect_event(KIND_START)
        frame = codec.AbortedFrame(rows, abort_line, abort_column)
        for blocks, columns in codec._aborted_precincts(frame, config):
            expect_precinct(blocks, columns)
        expect_event(KIND_ABORT)

    # Heights of the design review at the minimum blanking
    script.blank(40, 0)
    whole_frame(2, frame_gap=10)
    for lines in (3, 4, 5, 8, 13):
        whole_frame(lines, "bright" if lines == 3 else "random")

    # A line too short, in an odd and in an even line
    aborted_frame(4, [512, 512, 511, 512], 2, 1022)
    aborted_frame(6, [512, 512, 512, 512, 300, 512], 4, 600)

    # A line too long, after which the line still counts
    aborted_frame(4, [512, 513, 512, 512], 2, 0)

    # An extra line, and fval falling early
    whole_frame(3, sent_lines=4)
    aborted_frame(4, [512, 512], 2, 0)

    # Frames with almost no blanking between them
    whole_frame(4, "dark")
    whole_frame(3, frame_gap=2)
    whole_frame(2, frame_gap=2)
    script.blank(400, 0)

    script.records.append([9])
    write_records(folder / "front_in.txt", script.records)
    write_records(folder / "front_low.txt", streams[0] + [[9, 0]])
    write_records(folder / "front_high.txt", streams[1] + [[9, 0]])


GENERATORS = {
    "stabilizer": stabilizer_vectors,
    "wavelet_h": wavelet_h_vectors,
    "wavelet_v": wavelet_v_vectors,
    "sensor_rx": sensor_rx_vectors,
    "front": front_vectors,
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
