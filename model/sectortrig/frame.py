# Ethernet frames of the sector trigger

from dataclasses import dataclass, replace

import numpy as np

FRAME_BYTES = 1450
BIN_BYTES = 88
EVENT_BINS = 16
PRE_BINS = 8
CHANNELS = 128
PATCHES = 192

ETHERTYPE_EVENT = 0x88B5
ETHERTYPE_REGISTER = 0x88B6
ETHERTYPE_MAC_CONTROL = 0x8808
PAUSE_OPCODE = 0x0001
PAUSE_ADDRESS = bytes.fromhex("0180c2000001")
BROADCAST = bytes.fromhex("ffffffffffff")
FORMAT_VERSION = 1

PREAMBLE = bytes([0x55] * 7)
SFD = 0xD5
GAP_BYTES = 12
MIN_FRAME_BYTES = 64
MAX_OPERATIONS = 64
OPERATION_BYTES = 8
OP_READ = 0
OP_WRITE = 1
STATUS_OK = 0
STATUS_ERROR = 1

# PAUSE quanta are 512 bit times, 64 clocks of the 125 MHz sys clock at 1 Gb/s
PAUSE_QUANTUM_SYS_CLOCKS = 64

# event frame byte offsets
OFFSET_DEST = 0
OFFSET_SOURCE = 6
OFFSET_ETHERTYPE = 12
OFFSET_VERSION = 14
OFFSET_SECTOR = 15
OFFSET_EVENT = 16
OFFSET_TIMESTAMP = 20
OFFSET_EVENT_BIN = 26
OFFSET_LINK_MASK = 28
OFFSET_DROPPED = 30
OFFSET_QUEUE_LEVEL = 34
OFFSET_FLAGS = 36
OFFSET_BINS = 38
OFFSET_FCS = OFFSET_BINS + EVENT_BINS * BIN_BYTES

FLAG_DROPPED = 0x0001
FLAG_LOST = 0x0004


class FrameError(ValueError):
    pass


# CRC-32 table, reflected polynomial 0xEDB88320
def _crc_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ 0xEDB88320 if value & 1 else value >> 1
        table.append(value)
    return tuple(table)


CRC_TABLE = _crc_table()


def crc32(data):
    crc = 0xFFFFFFFF
    table = CRC_TABLE
    for byte in bytes(data):
        crc = table[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def append_fcs(body):
    return bytes(body) + crc32(body).to_bytes(4, "little")


def fcs_ok(frame):
    frame = bytes(frame)
    return len(frame) >= 4 and crc32(frame[:-4]).to_bytes(4, "little") == frame[-4:]


def pad_body(body):
    # Pad short frames with zeros to the 64-byte minimum including the FCS
    body = bytes(body)
    return body + bytes(max(0, MIN_FRAME_BYTES - 4 - len(body)))


def mac_bytes(address):
    if isinstance(address, str):
        address = bytes.fromhex(address.replace(":", "").replace("-", ""))
    address = bytes(address)
    if len(address) != 6:
        raise ValueError("MAC address must be 6 bytes")
    return address


# Event frame

@dataclass(frozen=True)
class EventHeader:
    sector: int
    event: int
    timestamp: int
    event_bin: int
    link_mask: int = 0
    dropped: int = 0
    queue_level: int = 0
    flags: int = 0


def pack_bins(codes, hits):
    codes = np.asarray(codes, dtype=np.uint8)
    hits = np.asarray(hits, dtype=bool)
    if codes.shape != (EVENT_BINS, CHANNELS) or hits.shape != (EVENT_BINS, PATCHES):
        raise ValueError("an event needs codes (16, 128) and hits (16, 192)")
    if codes.max(initial=0) > 15:
        raise ValueError("codes are 4 bits")

    # Put channel 2 i in the high nibble and patch 8 m in bit 7
    code_bytes = (codes[:, 0::2] << 4) | codes[:, 1::2]
    hit_bytes = np.packbits(hits, axis=1, bitorder="big")
    return np.concatenate([code_bytes, hit_bytes], axis=1).astype(np.uint8).tobytes()


def unpack_bins(data):
    records = np.frombuffer(bytes(data), dtype=np.uint8).reshape(EVENT_BINS, BIN_BYTES)
    codes = np.empty((EVENT_BINS, CHANNELS), dtype=np.uint8)
    codes[:, 0::2] = records[:, :64] >> 4
    codes[:, 1::2] = records[:, :64] & 0x0F
    hits = np.unpackbits(records[:, 64:], axis=1, bitorder="big").astype(bool)
    return codes, hits


def event_body(header, codes, hits, dest, source):
    body = bytearray()
    body += mac_bytes(dest)
    body += mac_bytes(source)
    body += ETHERTYPE_EVENT.to_bytes(2, "big")
    body += bytes([FORMAT_VERSION, header.sector & 0xFF])
    body += (header.event & 0xFFFFFFFF).to_bytes(4, "big")
    body += (header.timestamp & 0xFFFFFFFFFFFF).to_bytes(6, "big")
    body += (header.event_bin & 0x7FF).to_bytes(2, "big")
    body += (header.link_mask & 0xFFF).to_bytes(2, "big")
    body += (header.dropped & 0xFFFFFFFF).to_bytes(4, "big")
    body += min(header.queue_level, 0xFFFF).to_bytes(2, "big")
    body += (header.flags & 0xFFFF).to_bytes(2, "big")
    body += pack_bins(codes, hits)
    return bytes(body)


def build_event_frame(header, codes, hits, dest, source):
    return append_fcs(event_body(header, codes, hits, dest, source))


def set_queue_level(frame, level, lost=None):
    """The frame with the fields that the queue writes: the level and, when given, flag bit 2."""
    body = bytearray(frame[:OFFSET_FCS])
    body[OFFSET_QUEUE_LEVEL:OFFSET_QUEUE_LEVEL + 2] = min(level, 0xFFFF).to_bytes(2, "big")
    if lost is not None:
        flags = int.from_bytes(body[OFFSET_FLAGS:OFFSET_FLAGS + 2], "big") & ~FLAG_LOST
        body[OFFSET_FLAGS:OFFSET_FLAGS + 2] = (flags | (FLAG_LOST if lost else 0)).to_bytes(2, "big")
    return append_fcs(body)


@dataclass(frozen=True)
class EventFrame:
    dest: bytes
    source: bytes
    header: EventHeader
    codes: np.ndarray
    hits: np.ndarray


def parse_event_frame(frame):
    frame = bytes(frame)
    if len(frame) != FRAME_BYTES:
        raise FrameError(f"event frame of {len(frame)} bytes")
    if not fcs_ok(frame):
        raise FrameError("bad FCS")
    if int.from_bytes(frame[12:14], "big") != ETHERTYPE_EVENT:
        raise FrameError("not an event frame")
    if frame[OFFSET_VERSION] != FORMAT_VERSION:
        raise FrameError(f"format version {frame[OFFSET_VERSION]}")

    def field(offset, size):
        return int.from_bytes(frame[offset:offset + size], "big")

    header = EventHeader(
        sector=frame[OFFSET_SECTOR],
        event=field(OFFSET_EVENT, 4),
        timestamp=field(OFFSET_TIMESTAMP, 6),
        event_bin=field(OFFSET_EVENT_BIN, 2),
        link_mask=field(OFFSET_LINK_MASK, 2),
        dropped=field(OFFSET_DROPPED, 4),
        queue_level=field(OFFSET_QUEUE_LEVEL, 2),
        flags=field(OFFSET_FLAGS, 2),
    )
    codes, hits = unpack_bins(frame[OFFSET_BINS:OFFSET_FCS])
    return EventFrame(frame[0:6], frame[6:12], header, codes, hits)


# Transmit byte stream

def transmit_stream(frames):
    data = bytearray()
    enable = bytearray()
    for frame in frames:
        packet = PREAMBLE + bytes([SFD]) + bytes(frame)
        data += packet + bytes(GAP_BYTES)
        enable += bytes([1]) * len(packet) + bytes(GAP_BYTES)
    return np.frombuffer(bytes(data), dtype=np.uint8), np.frombuffer(bytes(enable), dtype=np.uint8).astype(bool)


def rgmii_nibbles(data, enable):
    # Send the low nibble on the rising edge, TX_EN on rising and TX_EN xor TX_ER on falling
    data = np.asarray(data, dtype=np.uint8)
    enable = np.asarray(enable, dtype=bool)
    return data & 0x0F, data >> 4, enable, enable.copy()


def receive_stream(data, enable):
    data = bytes(np.asarray(data, dtype=np.uint8))
    enable = np.asarray(enable, dtype=bool)
    frames = []
    position = 0
    last_end = None
    while position < len(data):
        if not enable[position]:
            position += 1
            continue
        start = position
        while position < len(data) and enable[position]:
            position += 1
        packet = data[start:position]

        # Check gap, preamble, SFD and FCS of every packet
        if last_end is not None and start - last_end < GAP_BYTES:
            raise FrameError(f"gap of {start - last_end} bytes before byte {start}")
        if packet[:7] != PREAMBLE or len(packet) < 8 or packet[7] != SFD:
            raise FrameError(f"bad preamble at byte {start}")
        frame = packet[8:]
        if len(frame) < MIN_FRAME_BYTES:
            raise FrameError(f"runt frame of {len(frame)} bytes at byte {start}")
        if not fcs_ok(frame):
            raise FrameError(f"bad FCS at byte {start}")
        frames.append(frame)
        last_end = position
    return frames


# Register requests and replies

@dataclass(frozen=True)
class Operation:
    op: int
    address: int
    data: int = 0
    status: int = STATUS_OK


@dataclass(frozen=True)
class RegisterFrame:
    dest: bytes
    source: bytes
    sequence: int
    operations: tuple


def register_body(dest, source, sequence, operations):
    if len(operations) > MAX_OPERATIONS:
        raise ValueError(f"at most {MAX_OPERATIONS} operations")
    body = bytearray()
    body += mac_bytes(dest) + mac_bytes(source)
    body += ETHERTYPE_REGISTER.to_bytes(2, "big")
    body += (sequence & 0xFFFF).to_bytes(2, "big")
    body += len(operations).to_bytes(2, "big")
    for operation in operations:
        body += bytes([operation.op & 0xFF, operation.status & 0xFF])
        body += (operation.address & 0xFFFF).to_bytes(2, "big")
        body += (operation.data & 0xFFFFFFFF).to_bytes(4, "big")
    return pad_body(body)


def build_request(dest, source, sequence, operations):
    operations = [replace(operation, status=STATUS_OK) for operation in operations]
    return append_fcs(register_body(dest, source, sequence, operations))


def parse_register_frame(frame):
    frame = bytes(frame)
    if len(frame) < MIN_FRAME_BYTES or not fcs_ok(frame):
        raise FrameError("short frame or bad FCS")
    if int.from_bytes(frame[12:14], "big") != ETHERTYPE_REGISTER:
        raise FrameError("not a register frame")
    sequence = int.from_bytes(frame[14:16], "big")
    count = int.from_bytes(frame[16:18], "big")
    if count > MAX_OPERATIONS:
        raise FrameError(f"{count} operations")
    if 18 + OPERATION_BYTES * count > len(frame) - 4:
        raise FrameError("frame shorter than its operation count")
    operations = []
    for index in range(count):
        field = frame[18 + OPERATION_BYTES * index:18 + OPERATION_BYTES * (index + 1)]
        operations.append(Operation(
            op=field[0], status=field[1],
            address=int.from_bytes(field[2:4], "big"),
            data=int.from_bytes(field[4:8], "big")))
    return RegisterFrame(frame[0:6], frame[6:12], sequence, tuple(operations))


def serve_request(frame, station, access):
    """Reply to a request, or None when the board must ignore it.

    access(write, address, data) returns (error, read_data) for one host bus transfer.
    """
    station = mac_bytes(station)
    try:
        request = parse_register_frame(frame)
    except FrameError:
        return None
    if request.dest not in (station, BROADCAST):
        return None

    # Execute in order, so a read sees the writes before it
    results = []
    for operation in request.operations:
        if operation.op == OP_WRITE:
            error, _ = access(True, operation.address, operation.data)
            results.append(replace(operation, status=STATUS_ERROR if error else STATUS_OK))
        elif operation.op == OP_READ:
            error, value = access(False, operation.address, 0)
            results.append(replace(operation, status=STATUS_ERROR if error else STATUS_OK,
                                   data=0 if error else value))
        else:
            results.append(replace(operation, status=STATUS_ERROR))
    return append_fcs(register_body(request.source, station, request.sequence, results))


# PAUSE frames

def build_pause(quanta, source, dest=PAUSE_ADDRESS, opcode=PAUSE_OPCODE):
    body = mac_bytes(dest) + mac_bytes(source)
    body += ETHERTYPE_MAC_CONTROL.to_bytes(2, "big")
    body += opcode.to_bytes(2, "big") + (quanta & 0xFFFF).to_bytes(2, "big")
    return append_fcs(pad_body(body))


def decode_pause(frame, station):
    """Pause quanta of a valid PAUSE frame for this station, or None."""
    frame = bytes(frame)
    if len(frame) < MIN_FRAME_BYTES or not fcs_ok(frame):
        return None
    if frame[0:6] not in (PAUSE_ADDRESS, mac_bytes(station)):
        return None
    if int.from_bytes(frame[12:14], "big") != ETHERTYPE_MAC_CONTROL:
        return None
    if int.from_bytes(frame[14:16], "big") != PAUSE_OPCODE:
        return None
    return int.from_bytes(frame[16:18], "big")


def pause_sys_clocks(quanta):
    return quanta * PAUSE_QUANTUM_SYS_CLOCKS
