"""Code blocks of a precinct."""

from .wavelet import band_needs, horizontal

BLOCK_SIZE = 128
EMPTY_TOP = 15

# Band and first index of the eight blocks of a row
ROW_BLOCKS = [
    ("L3", 0), ("H3", 0),
    ("H2", 0), ("H2", 128),
    ("H1", 0), ("H1", 128), ("H1", 256), ("H1", 384),
]


def blocks_of_row(bands):
    return [list(bands[band][start:start + BLOCK_SIZE]) for band, start in ROW_BLOCKS]


def blocks_of_precinct(low_row, high_row):
    """Return the coefficient lists by position j, 16 of them, or 8 without an H row."""
    blocks = blocks_of_row(horizontal(low_row))
    if high_row is not None:
        blocks += blocks_of_row(horizontal(high_row))
    return blocks


def top_plane(coefficients):
    largest = max(abs(c) for c in coefficients)
    return largest.bit_length() - 1 if largest else EMPTY_TOP


def block_needs():
    """Return, for the eight blocks of a row, the last column each coefficient needs."""
    needs = band_needs()
    return [needs[band][start:start + BLOCK_SIZE] for band, start in ROW_BLOCKS]
