"""Slot and lane schedule."""

import argparse
import sys
import time
from dataclasses import dataclass, field

from .blocks import block_needs
from .config import COLUMNS

LINE_BLANKING = 64
FRAME_BLANKING_LINES = 4
SLOTS_PER_LANE = 4
BLOCK_OVERHEAD = 40
LOAD_CYCLES = 12
SAVE_CYCLES = 10
PIPELINE_CYCLES = 16
FIFO_WORDS = 256
SEGMENT_BYTES = 32
STAGED_BYTES = 2 * SEGMENT_BYTES
POSITIONS = 16


def pixel_cycle(pixel_time):
    """Return the core cycle of a pixel time, three pixels in every four cycles."""
    return (4 * pixel_time) // 3


@dataclass
class Block:
    frame: int
    precinct: int
    position: int
    open_cycle: int
    close_cycle: int
    bins: int
    data_bytes: int
    lane: int = -1
    start: int = -1
    end: int = -1
    dropped: bool = False

    def segments(self):
        if self.data_bytes == 0:
            return [0]
        full, rest = divmod(self.data_bytes, SEGMENT_BYTES)
        return [SEGMENT_BYTES] * full + ([rest] if rest else [])


@dataclass
class Packet:
    block: Block
    length: int
    last: bool

    def fifo_words(self):
        return 1 + (self.length + 3) // 4

    def port_words(self):
        return 2 + (self.length + 1) // 2


@dataclass
class Lane:
    index: int
    slots: int = 0
    closed: list = field(default_factory=list)
    block: Block = None
    progress: int = 0
    produced: int = 0
    held: int = 0
    segments_done: int = 0
    staged: list = field(default_factory=list)


class Timeline:
    """Pixel times of frames at the minimum blanking."""

    def __init__(self, lines, frames):
        self.lines = lines
        self.frames = frames
        self.line_period = COLUMNS + LINE_BLANKING
        self.frame_period = (lines + FRAME_BLANKING_LINES) * self.line_period - LINE_BLANKING

    def line_start(self, frame, line):
        return frame * self.frame_period + line * self.line_period

    def precincts(self):
        return (self.lines + 1) // 2

    def emit_start(self, frame, precinct):
        # Start the last precinct right after the frame's last pixel, as wavelet_v does
        if precinct < self.precincts() - 1:
            return self.line_start(frame, 2 * precinct + 2)
        return self.line_start(frame, self.lines - 1) + COLUMNS

    def at_frame_end(self, cycle):
        """Tell whether a cycle lies between the start of a frame's last two lines and the next frame."""
        frame, line = self.place(cycle)
        return line >= self.lines - 2

    def place(self, cycle):
        """Return (frame, line time within the frame) of a core cycle."""
        pixel_time = 3 * cycle / 4
        frame = int(pixel_time // self.frame_period)
        return frame, (pixel_time - frame * self.frame_period) / self.line_period

    def own_last_pixel(self, frame, precinct):
        line = min(2 * precinct + 1, self.lines - 1)
        return self.line_start(frame, line) + COLUMNS - 1


def make_blocks(timeline, workload):
    """Return every block with its open and close cycles and its size."""
    needs = block_needs()
    blocks = []
    for frame in range(timeline.frames):
        for precinct in range(timeline.precincts()):
            start = timeline.emit_start(frame, precinct)
            has_high = not (timeline.lines % 2 == 1 and precinct == timeline.precincts() - 1)
            for position in range(POSITIONS if has_high else 8):
                column_first = needs[position % 8][0]
                column_last = needs[position % 8][-1]
                bins, data_bytes = workload(frame, precinct, position)
                blocks.append(Block(
                    frame, precinct, position,
                    pixel_cycle(start + column_first) + PIPELINE_CYCLES,
                    pixel_cycle(start + column_last) + PIPELINE_CYCLES + 1,
                    bins, data_bytes,
                ))
    return blocks


def budget_workload(bins=1024, data_bytes=144):
    return lambda frame, precinct, position: (bins, data_bytes)


def noise_workload(lines, frames):
    """Return the bins and bytes of seeded noise frames coded with the reset registers."""
    from .codec import encode_frames
    from .config import Config
    from .frames import noise_frame

    packets = encode_frames([noise_frame(lines, 100 + index) for index in range(frames)], Config.default(lines))
    sizes = {}
    for packet in packets:
        key = (packet.frame_index, packet.precinct, packet.position)
        bins, data_bytes = sizes.get(key, (0, 0))
        bins = packet.stop + 1 if packet.last and packet.top != 15 else bins
        sizes[key] = (bins, data_bytes + packet.length)
    return lambda frame, precinct, position: sizes[(frame, precinct, position)]


class Schedule:
    def __init__(self, lanes, lines, frames, workload, overhead=BLOCK_OVERHEAD):
        self.overhead = overhead
        self.timeline = Timeline(lines, frames)
        self.lanes = [Lane(index) for index in range(lanes)]
        self.blocks = make_blocks(self.timeline, workload)
        self.saved = {}
        self.drop_queue = []
        self.drop_packets = []
        self.packer_turn = 0
        self.transfer = None
        self.fifo = []
        self.fifo_words = 0
        self.port_packet = None
        self.port_sent = 0
        self.precinct_done = {}
        self.peak_slots = 0
        self.peak_cycle = 0
        self.peak_frame_end = 0
        self.peak_fifo = 0
        self.drops = 0

    # Dispatch
    def open_block(self, block, cycle):
        lane = min(self.lanes, key=lambda candidate: (candidate.slots, candidate.index))
        if lane.slots == SLOTS_PER_LANE:
            block.dropped = True
            self.drops += 1
            self.drop_queue.append(block)
            self.drop_packets.append(Packet(block, 0, True))
            return
        lane.slots += 1
        block.lane = lane.index

    def close_block(self, block):
        if not block.dropped:
            self.lanes[block.lane].closed.append(block)

    def saved_before(self, block, cycle):
        if block.precinct == 0:
            return True
        done = self.saved.get((block.frame, block.precinct - 1, block.position))
        return done is not None and done <= cycle

    def write_drop_states(self, cycle):
        # Write a drop's initial states only once the block before it has saved
        while self.drop_queue and self.saved_before(self.drop_queue[0], cycle):
            block = self.drop_queue.pop(0)
            self.saved[(block.frame, block.precinct, block.position)] = cycle + SAVE_CYCLES

    # Lanes
    def step_lane(self, lane, cycle):
        if lane.block is None:
            if not lane.closed:
                return
            block = lane.closed[0]
            if not self.saved_before(block, cycle):
                return
            lane.closed.pop(0)
            lane.block = block
            lane.progress = 0
            lane.produced = 0
            lane.segments_done = 0
            block.start = cycle
            return

        block = lane.block
        duration = block.bins + self.overhead if block.bins else LOAD_CYCLES + SAVE_CYCLES
        segments = block.segments()

        # Stall while the two segment buffers are full
        produced = self.bytes_at(block, lane.progress + 1, duration)
        if lane.held + produced - lane.produced > STAGED_BYTES:
            return

        # Code one cycle and stage finished segments
        lane.progress += 1
        lane.held += produced - lane.produced
        lane.produced = produced
        while lane.segments_done < len(segments):
            last = lane.segments_done == len(segments) - 1
            if produced < sum(segments[:lane.segments_done + 1]) or (last and lane.progress < duration - SAVE_CYCLES):
                break
            lane.staged.append(Packet(block, segments[lane.segments_done], last))
            lane.segments_done += 1

        if lane.progress >= duration and lane.segments_done == len(segments):
            block.end = cycle
            self.saved[(block.frame, block.precinct, block.position)] = cycle
            lane.slots -= 1
            lane.block = None

    def bytes_at(self, block, progress, duration):
        # Spread the bytes over the bins and flush the rest after the last bin
        if progress >= duration - SAVE_CYCLES:
            return block.data_bytes
        coded = min(max(progress - LOAD_CYCLES, 0), block.bins)
        return (coded * block.data_bytes) // (block.bins + 1) if block.bins else 0

    # Packer and output port
    def step_packer(self, cycle):
        if self.transfer is None:
            streams = [lane.staged for lane in self.lanes] + [self.drop_packets]
            for offset in range(len(streams)):
                index = (self.packer_turn + offset) % len(streams)
                if streams[index]:
                    self.transfer = [streams[index].pop(0), 0, index]
                    self.packer_turn = (index + 1) % len(streams)
                    break
        if self.transfer is None or self.fifo_words >= FIFO_WORDS:
            return
        packet = self.transfer[0]
        self.transfer[1] += 1
        self.fifo_words += 1
        self.peak_fifo = max(self.peak_fifo, self.fifo_words)
        if self.transfer[1] == packet.fifo_words():
            if self.transfer[2] < len(self.lanes):
                self.lanes[self.transfer[2]].held -= packet.length
            self.fifo.append(packet)
            self.transfer = None

    def step_port(self, cycle):
        # Send one 16-bit word every two cycles, a whole packet at a time
        if cycle % 2:
            return
        if self.port_packet is None and self.fifo:
            self.port_packet = self.fifo.pop(0)
            self.port_sent = 0
        if self.port_packet is None:
            return
        packet = self.port_packet
        self.port_sent += 1
        if self.port_sent % 2 == 0 or self.port_sent == packet.port_words():
            self.fifo_words -= 1
        if self.port_sent == packet.port_words():
            key = (packet.block.frame, packet.block.precinct)
            self.precinct_done[key] = max(self.precinct_done.get(key, 0), cycle + 2)
            self.port_packet = None

    def run(self):
        events = {}
        for block in self.blocks:
            events.setdefault(block.open_cycle, []).append(("open", block))
            events.setdefault(block.close_cycle, []).append(("close", block))
        expected = {(block.frame, block.precinct) for block in self.blocks}
        cycle = 0
        last_event = max(events)
        while cycle <= last_event or not self.idle():
            for kind, block in sorted(events.get(cycle, []), key=lambda item: item[0] == "close"):
                if kind == "open":
                    self.open_block(block, cycle)
                else:
                    self.close_block(block)
            self.write_drop_states(cycle)
            for lane in self.lanes:
                self.step_lane(lane, cycle)
            in_use = sum(lane.slots for lane in self.lanes)
            if in_use > self.peak_slots:
                self.peak_slots = in_use
                self.peak_cycle = cycle
            if self.timeline.at_frame_end(cycle):
                self.peak_frame_end = max(self.peak_frame_end, in_use)
            self.step_packer(cycle)
            self.step_port(cycle)
            cycle += 1
            if cycle > last_event + 10_000_000:
                raise RuntimeError("schedule does not drain")
        if set(self.precinct_done) != expected:
            raise RuntimeError("some precincts sent no packet")
        return self.report()

    def idle(self):
        return (
            all(lane.block is None and not lane.closed and not lane.staged for lane in self.lanes)
            and not self.drop_packets and not self.drop_queue and self.transfer is None
            and not self.fifo and self.port_packet is None
        )

    def report(self):
        line_cycles = 4 * self.timeline.line_period / 3
        latencies = {}
        for (frame, precinct), done in self.precinct_done.items():
            last_pixel = pixel_cycle(self.timeline.own_last_pixel(frame, precinct))
            latencies[(frame, precinct)] = (done - last_pixel) / line_cycles
        worst = max(latencies, key=latencies.get)
        return {
            "peak_at": self.timeline.place(self.peak_cycle),
            "lanes": len(self.lanes),
            "lines": self.timeline.lines,
            "frames": self.timeline.frames,
            "blocks": len(self.blocks),
            "peak_slots": self.peak_slots,
            "peak_frame_end": self.peak_frame_end,
            "slots": SLOTS_PER_LANE * len(self.lanes),
            "drops": self.drops,
            "worst_latency": latencies[worst],
            "worst_precinct": worst,
            "peak_fifo_bytes": 4 * self.peak_fifo,
        }


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the slot and lane schedule at the minimum blanking.")
    parser.add_argument("--lanes", type=int, nargs="+", default=[4, 5, 6, 7])
    parser.add_argument("--lines", type=int, nargs="+", default=[8, 9, 16, 17, 64, 65])
    parser.add_argument("--frames", type=int, default=3)
    parser.add_argument("--workload", choices=["budget", "noise"], default="budget")
    parser.add_argument("--overhead", type=int, default=BLOCK_OVERHEAD, help="lane cycles a block takes beyond its bins")
    arguments = parser.parse_args(argv)

    print(
        "lanes  lines  blocks  peak slots  at frame/line  at frame ends  drops"
        "  worst latency (lines)  at frame/precinct  peak FIFO bytes"
    )
    for lines in arguments.lines:
        if arguments.workload == "budget":
            workload = budget_workload()
        else:
            workload = noise_workload(lines, arguments.frames)
        for lanes in arguments.lanes:
            start = time.time()
            result = Schedule(lanes, lines, arguments.frames, workload, arguments.overhead).run()
            print(
                f"{result['lanes']:5d}  {result['lines']:5d}  {result['blocks']:6d}  "
                f"{result['peak_slots']:4d} of {result['slots']:2d}  "
                f"{result['peak_at'][0]:7d}/{result['peak_at'][1]:5.2f}  {result['peak_frame_end']:13d}  "
                f"{result['drops']:5d}  "
                f"{result['worst_latency']:21.2f}  {str(result['worst_precinct']):>17s}  "
                f"{result['peak_fifo_bytes']:15d}   ({time.time() - start:.1f} s)",
                flush=True,
            )
    return 0


if __name__ == "__main__":
    sys.exit(main())
