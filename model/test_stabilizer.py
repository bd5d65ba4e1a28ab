"""Stabilizer tests."""

from .config import Config
from .stabilizer import stabilize, stabilize_pixel


def test_default_end_points():
    config = Config.default(2)
    assert stabilize_pixel(0, config) == 0
    assert stabilize_pixel(4095, config) == 240
    assert stabilize_pixel(128, config) == 32
    assert stabilize_pixel(20, config) == 4
    assert stabilize_pixel(3, config) == 0


def test_offset_and_gain_clamp():
    config = Config.default(2)
    config.offset = 200
    assert stabilize_pixel(100, config) == 0
    config.offset = 0
    config.gain = 4095
    assert stabilize_pixel(2000, config) == stabilize_pixel(4095, Config.default(2))
    config.gain = 512
    assert stabilize_pixel(256, config) == stabilize_pixel(128, Config.default(2))


def test_falling_table_interpolates_signed():
    config = Config.default(2)
    config.table = [100, 0] + [0] * 31
    config.recip = 65535
    assert stabilize_pixel(0, config) == 99
    assert stabilize_pixel(1, config) == 98
    assert stabilize_pixel(64, config) == 49
    assert stabilize_pixel(127, config) == 0


def test_frame_and_line_forms():
    config = Config.default(2)
    frame = [[0, 4095, 128], [128, 0, 4095]]
    assert stabilize(frame, config) == [[0, 240, 32], [32, 0, 240]]
    assert stabilize(frame[0], config) == [0, 240, 32]
