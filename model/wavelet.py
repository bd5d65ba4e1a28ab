"""5/3 lifting wavelet."""

from .config import COLUMNS


def lift(samples):
    """Return the low-pass and high-pass halves of one 5/3 level."""
    size = len(samples)
    highs = []
    for i in range(size // 2):
        right = samples[2 * i + 2] if 2 * i + 2 < size else samples[size - 2]
        highs.append(samples[2 * i + 1] - ((samples[2 * i] + right) >> 1))

    lows = []
    for i in range((size + 1) // 2):
        before = highs[max(i - 1, 0)]
        after = highs[min(i, len(highs) - 1)]
        lows.append(samples[2 * i] + ((before + after + 2) >> 2))
    return lows, highs


def unlift(lows, highs):
    """Invert lift exactly."""
    size = len(lows) + len(highs)
    samples = [0] * size
    for i in range(len(lows)):
        before = highs[max(i - 1, 0)]
        after = highs[min(i, len(highs) - 1)]
        samples[2 * i] = lows[i] - ((before + after + 2) >> 2)
    for i in range(len(highs)):
        right = samples[2 * i + 2] if 2 * i + 2 < size else samples[size - 2]
        samples[2 * i + 1] = highs[i] + ((samples[2 * i] + right) >> 1)
    return samples


def lift_needs(needs):
    """Follow lift with the last input column each output depends on."""
    size = len(needs)
    highs = []
    for i in range(size // 2):
        right = needs[2 * i + 2] if 2 * i + 2 < size else needs[size - 2]
        highs.append(max(needs[2 * i + 1], needs[2 * i], right))

    lows = []
    for i in range((size + 1) // 2):
        before = highs[max(i - 1, 0)]
        after = highs[min(i, len(highs) - 1)]
        lows.append(max(needs[2 * i], before, after))
    return lows, highs


def _word(value):
    if not -32768 <= value <= 32767:
        raise OverflowError(f"line buffer word {value} exceeds 16 bits")
    return value


class VerticalWavelet:
    """Line-buffer form of the vertical level, one line at a time."""

    def __init__(self, lines):
        self.lines = lines
        self.line = 0
        self.even = None
        self.odd = None

    def push_line(self, samples):
        """Take line y and return (k, L row, H row) if it emits precinct k."""
        y = self.line
        last = y == self.lines - 1
        emitted = None

        # Start the frame
        if y == 0:
            self.even = [_word(4 * x + 2) for x in samples]
            self.odd = [_word(x) for x in samples]

        # Close the last odd line while x[2K] is still stored
        elif y % 2 == 1 and last:
            self.odd = [_word(x - stored) for x, stored in zip(samples, self.odd)]

        # Keep the odd partial sum
        elif y % 2 == 1:
            self.odd = [_word(2 * x - stored) for x, stored in zip(samples, self.odd)]

        # Predict, update and emit precinct k
        else:
            k = y // 2 - 1
            highs = [(stored - x + 1) >> 1 for x, stored in zip(samples, self.odd)]
            lows = [
                (stored + h + (h if k == 0 else 0)) >> 2
                for stored, h in zip(self.even, highs)
            ]
            emitted = (k, lows, highs)
            self.even = [_word(4 * x + h + 2) for x, h in zip(samples, highs)]
            self.odd = [_word(h) for h in highs] if last else [_word(x) for x in samples]

        self.line += 1
        return emitted

    def finish(self):
        """Emit the last precinct from the buffers after the last line."""
        if self.line != self.lines:
            raise RuntimeError(f"finish after {self.line} of {self.lines} lines")
        last = (self.lines - 1) // 2 if self.lines % 2 else self.lines // 2 - 1
        lows = [
            (stored_even + stored_odd + (stored_odd if last == 0 else 0)) >> 2
            for stored_even, stored_odd in zip(self.even, self.odd)
        ]
        highs = list(self.odd) if self.lines % 2 == 0 else None
        return (last, lows, highs)


def vertical(samples_frame, lines=None):
    """Return the precincts of a frame as (L row, H row or None) by the line-buffer rules."""
    lines = len(samples_frame) if lines is None else lines
    wavelet = VerticalWavelet(lines)
    precincts = []
    for row in samples_frame[:lines]:
        emitted = wavelet.push_line(list(row))
        if emitted is not None:
            precincts.append((emitted[1], emitted[2]))
    _, lows, highs = wavelet.finish()
    precincts.append((lows, highs))
    return precincts


def vertical_direct(samples_frame):
    """Return the same precincts by lifting each column directly."""
    columns = len(samples_frame[0])
    low_columns = []
    high_columns = []
    for x in range(columns):
        lows, highs = lift([row[x] for row in samples_frame])
        low_columns.append(lows)
        high_columns.append(highs)

    precincts = []
    for k in range(len(low_columns[0])):
        low_row = [column[k] for column in low_columns]
        high_row = [column[k] for column in high_columns] if k < len(high_columns[0]) else None
        precincts.append((low_row, high_row))
    return precincts


def inverse_vertical(precincts):
    """Rebuild the frame's samples from its precincts."""
    columns = len(precincts[0][0])
    high_rows = [high for _, high in precincts if high is not None]
    lines = len(precincts) + len(high_rows)
    frame = [[0] * columns for _ in range(lines)]
    for x in range(columns):
        column = unlift([low[x] for low, _ in precincts], [high[x] for high in high_rows])
        for y in range(lines):
            frame[y][x] = column[y]
    return frame


def horizontal(row):
    """Return the bands L3, H3, H2 and H1 of one row."""
    level_1_low, level_1_high = lift(row)
    level_2_low, level_2_high = lift(level_1_low)
    level_3_low, level_3_high = lift(level_2_low)
    return {"L3": level_3_low, "H3": level_3_high, "H2": level_2_high, "H1": level_1_high}


def inverse_horizontal(bands):
    level_2_low = unlift(bands["L3"], bands["H3"])
    level_1_low = unlift(level_2_low, bands["H2"])
    return unlift(level_1_low, bands["H1"])


def band_needs():
    """Return, for each band, the last row column that each coefficient needs."""
    level_1_low, level_1_high = lift_needs(list(range(COLUMNS)))
    level_2_low, level_2_high = lift_needs(level_1_low)
    level_3_low, level_3_high = lift_needs(level_2_low)
    return {"L3": level_3_low, "H3": level_3_high, "H2": level_2_high, "H1": level_1_high}
