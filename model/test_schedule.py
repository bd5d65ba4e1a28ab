"""Schedule model tests."""

from .schedule import Schedule, Timeline, budget_workload, pixel_cycle


def test_pace_and_timeline():
    assert [pixel_cycle(p) for p in range(7)] == [0, 1, 2, 4, 5, 6, 8]
    timeline = Timeline(8, 2)
    assert timeline.frame_period == 12 * 1088 - 64
    assert timeline.emit_start(0, 0) == 2 * 1088
    assert timeline.emit_start(0, 3) == 7 * 1088 + 1024
    assert Timeline(9, 1).emit_start(0, 4) == 8 * 1088 + 1024


def test_six_lanes_keep_up_at_budget():
    for lines in (8, 9):
        result = Schedule(6, lines, 2, budget_workload()).run()
        print(f"  6 lanes, {lines} lines: {result['peak_slots']} slots, {result['worst_latency']:.2f} line times")
        assert result["drops"] == 0
        assert result["peak_slots"] <= 24
        assert result["worst_latency"] <= 4.0


def test_four_lanes_drop_at_budget():
    result = Schedule(4, 8, 1, budget_workload()).run()
    assert result["drops"] > 0 and result["peak_slots"] == 16


def test_light_load_passes_straight_through():
    # Expect one line until the row closes, then two rounds of the eight blocks that close at its end
    result = Schedule(6, 4, 1, budget_workload(bins=100, data_bytes=20)).run()
    assert result["drops"] == 0
    assert 1.0 < result["worst_latency"] < 1.3
