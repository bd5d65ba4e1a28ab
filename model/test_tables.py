"""Table tests."""

import os
import tempfile

from . import tables

RTL_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl")


def test_lps_range_renormalizes_in_one_step():
    for state in range(tables.STATES):
        for quarter in range(4):
            lps_range = tables.RLPS[state][quarter]
            assert 6 <= lps_range <= 128 + 32 * quarter
            assert 256 <= lps_range << tables.LPS_SHIFT[state][quarter] <= 510
            for full_range in range(256 + 64 * quarter, 320 + 64 * quarter):
                remainder = full_range - lps_range
                assert remainder >= 128
                assert 256 <= (remainder << (1 if remainder < 256 else 0)) <= 510


def test_state_transitions():
    assert tables.NEXT_MPS[0] == 1 and tables.NEXT_MPS[62] == 62
    assert tables.NEXT_LPS[0] == 0 and tables.NEXT_LPS[1] == 0
    for state in range(tables.STATES):
        assert 0 <= tables.NEXT_LPS[state] < state or state < 2
        assert 0 <= tables.NEXT_MPS[state] <= tables.LAST_STATE
    assert max(max(row) for row in tables.LPS_SHIFT) == 6


def test_default_stabilizer_table():
    table = tables.DEFAULT_TABLE
    assert len(table) == 33 and table[0] == 0 and table[32] == 4095
    assert all(table[k] < table[k + 1] for k in range(32))
    assert tables.DEFAULT_RECIP == 3849


def test_generated_includes_match():
    with tempfile.TemporaryDirectory() as folder:
        tables.write_includes(folder)
        for name in ("coder_tables.svh", "stabilizer_defaults.svh"):
            with open(os.path.join(folder, name)) as fresh, open(os.path.join(RTL_FOLDER, name)) as kept:
                assert fresh.read() == kept.read(), f"rtl/{name} is not the output of model/tables.py"
