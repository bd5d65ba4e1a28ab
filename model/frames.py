"""Seeded test frames."""

import math
import random

from .config import COLUMNS

FULL_SCALE = 4095


def _clip(value):
    return min(max(int(value), 0), FULL_SCALE)


class _Source:
    """Draws built only on random.random(), which keeps its sequence across Python versions."""

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def uniform(self):
        return self.generator.random()

    def integer(self, limit):
        return min(int(self.uniform() * limit), limit - 1)

    def normal(self):
        # Draw Box-Muller from two uniforms
        radius = math.sqrt(-2.0 * math.log(1.0 - self.uniform()))
        return radius * math.cos(2.0 * math.pi * self.uniform())

    def poisson(self, mean):
        # Multiply uniforms for small means, round a normal draw for large ones
        if mean < 30:
            limit = math.exp(-mean)
            count = 0
            product = self.uniform()
            while product > limit:
                count += 1
                product *= self.uniform()
            return count
        return max(0, int(math.floor(mean + math.sqrt(mean) * self.normal() + 0.5)))


def flat_field(lines, mean, seed, read_noise=4.0, columns=COLUMNS):
    """Return a flat field of the given mean in DN with shot and read noise."""
    source = _Source(seed)
    return [
        [_clip(source.poisson(mean) + math.floor(read_noise * source.normal() + 0.5)) for _ in range(columns)]
        for _ in range(lines)
    ]


def noise_frame(lines, seed, columns=COLUMNS):
    """Return uniform 12-bit noise, which codes every block to the bin budget."""
    source = _Source(seed)
    return [[source.integer(FULL_SCALE + 1) for _ in range(columns)] for _ in range(lines)]


def ramp_frame(lines, step_x=4, step_y=16, start=0, columns=COLUMNS):
    """Return a ramp that wraps at full scale."""
    return [[(start + step_x * x + step_y * y) % (FULL_SCALE + 1) for x in range(columns)] for y in range(lines)]
