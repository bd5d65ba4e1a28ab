"""Coding registers."""

from dataclasses import dataclass, field

from . import tables

COLUMNS = 1024


@dataclass
class Config:
    lines: int
    offset: int = 0
    gain: int = 1024
    recip: int = tables.DEFAULT_RECIP
    budget: int = 1024
    cap: int = 144
    table: list = field(default_factory=lambda: list(tables.DEFAULT_TABLE))

    @classmethod
    def default(cls, lines):
        return cls(lines=lines)

    def check(self):
        if not 2 <= self.lines <= 2047:
            raise ValueError(f"lines {self.lines} outside 2 to 2047")
        if not 1 <= self.budget <= 1024:
            raise ValueError(f"budget {self.budget} outside 1 to 1024")
        if not 2 <= self.cap <= 255:
            raise ValueError(f"cap {self.cap} outside 2 to 255")
        if len(self.table) != 33:
            raise ValueError("the square-root table needs 33 entries")
