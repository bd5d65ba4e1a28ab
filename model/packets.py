"""Segments, packet headers and output words."""

from dataclasses import dataclass

SEGMENT_BYTES = 32
DROP_STOP = 1023
EMPTY_TOP = 15


@dataclass
class Packet:
    frame_index: int
    frame_bit: int
    precinct: int
    position: int
    segment: int
    last: int
    length: int
    top: int
    stop: int
    payload: bytes

    @property
    def dropped(self):
        return self.length == 0 and self.last == 1 and self.top == EMPTY_TOP and self.stop == DROP_STOP

    def header(self):
        return (
            (self.position << 28)
            | (self.frame_bit << 27)
            | ((self.precinct % 64) << 21)
            | (self.last << 20)
            | (self.length << 14)
            | (self.top << 10)
            | self.stop
        )

    def words(self):
        """Return the 16-bit output words, two header words and then the payload."""
        header = self.header()
        words = [header >> 16, header & 0xFFFF]
        padded = self.payload + (b"\x00" if len(self.payload) % 2 else b"")
        for i in range(0, len(padded), 2):
            words.append((padded[i] << 8) | padded[i + 1])
        return words


def block_packets(frame_index, frame_bit, precinct, position, data, top, stop):
    """Cut a coded block into segment packets."""
    if not data:
        return [Packet(frame_index, frame_bit, precinct, position, 0, 1, 0, top, stop, b"")]
    packets = []
    starts = list(range(0, len(data), SEGMENT_BYTES))
    for segment, start in enumerate(starts):
        last = segment == len(starts) - 1
        payload = bytes(data[start:start + SEGMENT_BYTES])
        packets.append(Packet(
            frame_index, frame_bit, precinct, position, segment,
            int(last), len(payload), top, stop if last else 0, payload,
        ))
    return packets


def drop_packet(frame_index, frame_bit, precinct, position):
    return Packet(frame_index, frame_bit, precinct, position, 0, 1, 0, EMPTY_TOP, DROP_STOP, b"")


@dataclass
class Header:
    position: int
    frame_bit: int
    precinct: int
    last: int
    length: int
    top: int
    stop: int

    @classmethod
    def unpack(cls, value):
        return cls(
            position=(value >> 28) & 15,
            frame_bit=(value >> 27) & 1,
            precinct=(value >> 21) & 63,
            last=(value >> 20) & 1,
            length=(value >> 14) & 63,
            top=(value >> 10) & 15,
            stop=value & 1023,
        )

    @property
    def dropped(self):
        return self.length == 0 and self.last == 1 and self.top == EMPTY_TOP and self.stop == DROP_STOP


def stream_words(packets):
    words = []
    for packet in packets:
        words += packet.words()
    return words


def parse_words(words):
    """Split a stream of 16-bit words into (header, payload) pairs."""
    packets = []
    index = 0
    while index < len(words):
        if index + 2 > len(words):
            raise ValueError(f"stream ends inside a header at word {index}")
        header = Header.unpack((words[index] << 16) | words[index + 1])
        if header.length > SEGMENT_BYTES:
            raise ValueError(f"packet at word {index} has length {header.length}")
        payload_words = (header.length + 1) // 2
        body = words[index + 2:index + 2 + payload_words]
        if len(body) != payload_words:
            raise ValueError(f"stream ends inside the payload of the packet at word {index}")
        data = bytearray()
        for word in body:
            data += bytes([(word >> 8) & 0xFF, word & 0xFF])
        packets.append((header, bytes(data[:header.length])))
        index += 2 + payload_words
    return packets
