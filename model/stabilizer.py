"""Stabilizer arithmetic."""


def stabilize_pixel(value, config):
    table = config.table

    # Subtract offset, apply gain
    offset_removed = max(value - config.offset, 0)
    gained = min((offset_removed * config.gain) >> 10, 4095)

    # Interpolate the square-root table
    segment = gained >> 7
    fraction = gained & 127
    transformed = table[segment] + (((table[segment + 1] - table[segment]) * fraction) >> 7)
    transformed = min(max(transformed, 0), 4095)

    # Quantize by the reciprocal step
    return min((transformed * config.recip) >> 16, 4095)


def stabilize(pixels, config):
    """Return the quantized samples of a frame or of one line of pixels."""
    rows = [list(map(int, row)) for row in pixels] if _is_2d(pixels) else [list(map(int, pixels))]
    lookup = {}
    result = []
    for row in rows:
        samples = []
        for value in row:
            if value not in lookup:
                lookup[value] = stabilize_pixel(value, config)
            samples.append(lookup[value])
        result.append(samples)
    return result if _is_2d(pixels) else result[0]


def _is_2d(pixels):
    first = pixels[0]
    return hasattr(first, "__len__")
