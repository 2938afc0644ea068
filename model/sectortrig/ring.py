# Event ring, accept FIFO and event builder

from collections import deque
from dataclasses import dataclass, field
from itertools import combinations

import numpy as np

from . import frame as fr

RING_BINS = 2048
ACCEPT_FIFO_EVENTS = 16
FRAME_FIFO_FRAMES = 25
FRAME_FIFO_WORDS = 1024
FRAME_WORDS = 40
CLOCKS_PER_BIN = 3
COPY_CLOCKS = fr.EVENT_BINS * CLOCKS_PER_BIN
COPY_MARGIN = 36

# The record of a copy that starts in clock S is published in clock S + 53, while the next copy
# may start from S + 48
PUBLISH_CLOCKS = COPY_CLOCKS + 5

# Bin k of a copy is read 3 k clocks after the start and overwritten k clocks after bin 0,
# so the last bin is the first to be lost and a start margin of 31 is the least that reads
# every bin intact.
CLEAN_MARGIN = 2 * (fr.EVENT_BINS - 1) + 1

TIMESTAMP_MASK = (1 << 48) - 1

SENT = "sent"
STALE = "stale"
OVERFLOW = "overflow"
RESET = "reset"
WAITING = "waiting"


@dataclass(frozen=True)
class ReadoutSettings:
    accept_latency: int
    ring_lag: int
    sector: int = 0
    dest: bytes = bytes.fromhex("02000000ffff")
    source: bytes = bytes.fromhex("020000000000")
    marks_base: int = 0
    first_event: int = 0
    copy_margin: int = COPY_MARGIN
    # Lag of the hits column when it is written later than the codes (None: ring_lag)
    ready_lag: int = None

    @property
    def hits_lag(self):
        return self.ring_lag if self.ready_lag is None else self.ready_lag


# Ring timing in core clocks

def write_clock(data_bin, ring_lag):
    return data_bin + ring_lag


def overwrite_clock(data_bin, ring_lag):
    return data_bin + RING_BINS + ring_lag


def copy_margin(event_bin, clock, ring_lag):
    return overwrite_clock(event_bin - fr.PRE_BINS, ring_lag) - clock


def first_ready_clock(event_bin, ring_lag):
    return write_clock(event_bin + fr.EVENT_BINS - fr.PRE_BINS - 1, ring_lag) + 1


def last_start_clock(event_bin, ring_lag, margin=COPY_MARGIN):
    return overwrite_clock(event_bin - fr.PRE_BINS, ring_lag) - margin


def timestamp_of(data_bin, marks_base):
    return ((marks_base << 11) + data_bin) & TIMESTAMP_MASK


class Ring:
    """Ring memory whose rows carry the data bin they hold, so stale reads can be seen."""

    EMPTY = -(1 << 62)

    def __init__(self, store_data=True):
        self.store_data = store_data
        self.codes = np.zeros((RING_BINS, fr.CHANNELS), dtype=np.uint8)
        self.hits = np.zeros((RING_BINS, fr.PATCHES), dtype=bool)
        self.tag = np.full(RING_BINS, self.EMPTY, dtype=np.int64)
        self.hits_tag = np.full(RING_BINS, self.EMPTY, dtype=np.int64)

    def write(self, data_bin, codes=None, hits=None):
        self.write_codes(data_bin, codes)
        self.write_hits(data_bin, hits)

    def write_codes(self, data_bin, codes=None):
        address = data_bin % RING_BINS
        self.tag[address] = data_bin
        if self.store_data:
            self.codes[address] = 0 if codes is None else codes

    def write_hits(self, data_bin, hits=None):
        address = data_bin % RING_BINS
        self.hits_tag[address] = data_bin
        if self.store_data:
            self.hits[address] = False if hits is None else hits

    def read(self, data_bin):
        address = data_bin % RING_BINS
        ok = int(self.tag[address]) == data_bin and int(self.hits_tag[address]) == data_bin
        return self.codes[address].copy(), self.hits[address].copy(), ok


@dataclass
class EventRecord:
    number: int
    accept_clock: int
    event_bin: int
    fate: str = WAITING
    decision_clock: int = None
    margin: int = None
    corrupt: bool = False


@dataclass
class Copy:
    event: EventRecord
    start: int
    header: fr.EventHeader
    codes: np.ndarray
    hits: np.ndarray
    bins_ok: list = field(default_factory=list)


class Readout:
    """Cycle model of the ring write, accept FIFO, event builder and frame FIFO."""

    def __init__(self, settings, codes=None, hits=None, link_mask=None):
        self.settings = settings
        self.source_codes = None if codes is None else np.asarray(codes, dtype=np.uint8)
        self.source_hits = None if hits is None else np.asarray(hits, dtype=bool)
        self.link_mask = None if link_mask is None else np.asarray(link_mask)
        self.ring = Ring(store_data=codes is not None or hits is not None)
        self.clock = 0
        self.next_event = settings.first_event
        self.accept_fifo = deque()
        self.copy = None
        self.publishing = None
        self.reserved = 0
        self.published = 0
        self.dropped = 0
        self.dropped_at_last_frame = 0
        self.counts = {STALE: 0, OVERFLOW: 0, RESET: 0, SENT: 0}
        self.events = []
        self.frames = []
        self.max_frame_fifo = 0
        self.max_accept_fifo = 0

    def room(self):
        return FRAME_FIFO_FRAMES - self.reserved - self.published

    def busy(self, queue_high=False):
        return self.room() < len(self.accept_fifo) or queue_high

    def _data_row(self, data_bin):
        codes = hits = None
        if self.source_codes is not None and 0 <= data_bin < len(self.source_codes):
            codes = self.source_codes[data_bin]
        if self.source_hits is not None and 0 <= data_bin < len(self.source_hits):
            hits = self.source_hits[data_bin]
        return codes, hits

    def _mask_at(self, data_bin):
        if self.link_mask is None or not 0 <= data_bin < len(self.link_mask):
            return 0
        return int(self.link_mask[data_bin])

    def _read_bin(self, copy, index):
        codes, hits, ok = self.ring.read(copy.event.event_bin - fr.PRE_BINS + index)
        copy.codes[index] = codes
        copy.hits[index] = hits
        copy.bins_ok.append(ok)

    def _drop(self, event, fate, clock, margin=None):
        event.fate = fate
        event.decision_clock = clock
        event.margin = margin
        self.dropped += 1
        self.counts[fate] += 1

    def _start(self, event, clock, margin):
        settings = self.settings
        event.decision_clock = clock
        event.margin = margin
        self.reserved += 1
        flags = fr.FLAG_DROPPED if self.dropped != self.dropped_at_last_frame else 0
        self.dropped_at_last_frame = self.dropped
        header = fr.EventHeader(
            sector=settings.sector,
            event=event.number,
            timestamp=timestamp_of(event.event_bin, settings.marks_base),
            event_bin=event.event_bin % RING_BINS,
            link_mask=self._mask_at(event.event_bin),
            dropped=self.dropped,
            flags=flags)
        self.copy = Copy(event, clock, header,
                         np.zeros((fr.EVENT_BINS, fr.CHANNELS), dtype=np.uint8),
                         np.zeros((fr.EVENT_BINS, fr.PATCHES), dtype=bool))
        self._read_bin(self.copy, 0)

    def _finish(self):
        self.publishing = self.copy
        self.copy = None

    def _publish(self):
        copy = self.publishing
        settings = self.settings
        copy.event.fate = SENT
        copy.event.corrupt = not all(copy.bins_ok)
        self.counts[SENT] += 1
        self.reserved -= 1
        self.published += 1
        data = fr.build_event_frame(copy.header, copy.codes, copy.hits, settings.dest, settings.source)
        self.frames.append((copy.event.number, data))
        self.publishing = None

    def reset(self):
        """Core reset: drop the waiting accepts and every record not yet published, and count them."""
        lost = []
        for copy in (self.publishing, self.copy):
            if copy is not None:
                lost.append(copy.event)
                self.reserved -= 1
        self.copy = self.publishing = None
        lost += [event for event, _ in self.accept_fifo]
        self.accept_fifo.clear()
        # A started event keeps its decision clock, so that its start can be found
        for event in lost:
            event.fate = RESET
            if event.decision_clock is None:
                event.decision_clock = self.clock
            self.dropped += 1
            self.counts[RESET] += 1
        return lost

    def step(self, accept=False, taken=0):
        clock = self.clock
        settings = self.settings

        # Write the newest codes and hits, each at its own lag
        data_bin = clock - settings.ring_lag
        codes, hits = self._data_row(data_bin)
        if settings.hits_lag == settings.ring_lag:
            self.ring.write(data_bin, codes, hits)
        else:
            self.ring.write_codes(data_bin, codes)
            data_bin = clock - settings.hits_lag
            self.ring.write_hits(data_bin, self._data_row(data_bin)[1])

        # Publish the record of the copy before
        if self.publishing is not None and clock - self.publishing.start == PUBLISH_CLOCKS:
            self._publish()

        # Advance the copy in progress
        if self.copy is not None:
            offset = clock - self.copy.start
            if offset == COPY_CLOCKS:
                self._finish()
            elif offset % CLOCKS_PER_BIN == 0:
                self._read_bin(self.copy, offset // CLOCKS_PER_BIN)

        # Decide on the head of the accept FIFO
        if self.copy is None and self.accept_fifo and self.accept_fifo[0][1] <= clock:
            event = self.accept_fifo[0][0]
            margin = copy_margin(event.event_bin, clock, settings.ring_lag)
            if margin < settings.copy_margin:
                self.accept_fifo.popleft()
                self._drop(event, STALE, clock, margin)
            elif clock >= first_ready_clock(event.event_bin, settings.hits_lag) and self.room() > 0:
                self.accept_fifo.popleft()
                self._start(event, clock, margin)

        # Release frames that the queue has taken
        if taken > self.published:
            raise RuntimeError(f"clock {clock}: {taken} frames taken, {self.published} published")
        self.published -= taken

        # Number and queue a new accept
        if accept:
            event = EventRecord(self.next_event, clock, clock - settings.accept_latency)
            self.next_event += 1
            self.events.append(event)
            if len(self.accept_fifo) >= ACCEPT_FIFO_EVENTS:
                self._drop(event, OVERFLOW, clock)
            else:
                self.accept_fifo.append((event, clock + 1))

        self.max_frame_fifo = max(self.max_frame_fifo, self.reserved + self.published)
        self.max_accept_fifo = max(self.max_accept_fifo, len(self.accept_fifo))
        self.clock += 1


class SerialDrain:
    """Queue side that takes one published frame at a time, each after a fixed number of clocks."""

    def __init__(self, clocks_per_frame=1):
        self.clocks_per_frame = clocks_per_frame
        self.busy_until = None
        self.taken = 0

    def step(self, clock, published):
        taken = 0
        if self.busy_until is not None and clock >= self.busy_until:
            self.busy_until = None
            taken = 1
        if self.busy_until is None and published - taken > 0:
            self.busy_until = clock + self.clocks_per_frame
        self.taken += taken
        return taken


@dataclass
class ReadoutResult:
    events: list
    frames: list
    busy: np.ndarray
    counts: dict
    dropped: int
    max_frame_fifo: int
    max_accept_fifo: int


def run_readout(settings, accept_clocks, clocks, codes=None, hits=None, link_mask=None,
                drain=None, taken_at=None, queue_high=None):
    """Run the readout for a number of core clocks.

    Accepts arrive at the core clocks in accept_clocks. Frames leave the frame FIFO either
    through drain (default: one per clock) or at the clocks listed in taken_at.
    queue_high, when given, is the synchronized high-water level per clock.
    """
    readout = Readout(settings, codes, hits, link_mask)
    accepts = set(int(clock) for clock in accept_clocks)
    if taken_at is None and drain is None:
        drain = SerialDrain(1)
    busy = np.zeros(clocks, dtype=bool)
    for clock in range(clocks):
        high = bool(queue_high[clock]) if queue_high is not None else False
        busy[clock] = readout.busy(high)
        if taken_at is not None:
            taken = taken_at.get(clock, 0)
        else:
            taken = drain.step(clock, readout.published)
        readout.step(clock in accepts, taken)
    return ReadoutResult(readout.events, readout.frames, busy, dict(readout.counts),
                         readout.dropped, readout.max_frame_fifo, readout.max_accept_fifo)


def expected_frame(settings, event, codes, hits, dropped=0, flags=0, link_mask=None):
    """Frame of an event read straight from the source arrays, for checking the copy."""
    rows = np.arange(event.event_bin - fr.PRE_BINS, event.event_bin - fr.PRE_BINS + fr.EVENT_BINS)
    event_codes = np.zeros((fr.EVENT_BINS, fr.CHANNELS), dtype=np.uint8)
    event_hits = np.zeros((fr.EVENT_BINS, fr.PATCHES), dtype=bool)
    for index, row in enumerate(rows):
        if codes is not None and 0 <= row < len(codes):
            event_codes[index] = codes[row]
        if hits is not None and 0 <= row < len(hits):
            event_hits[index] = hits[row]
    mask = 0
    if link_mask is not None and 0 <= event.event_bin < len(link_mask):
        mask = int(link_mask[event.event_bin])
    header = fr.EventHeader(
        sector=settings.sector, event=event.number,
        timestamp=timestamp_of(event.event_bin, settings.marks_base),
        event_bin=event.event_bin % RING_BINS, link_mask=mask, dropped=dropped, flags=flags)
    return fr.build_event_frame(header, event_codes, event_hits, settings.dest, settings.source)


# Gray-coded counts seen through a synchronizer

def gray(value):
    return value ^ (value >> 1)


def gray_decode(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


def synchronizer_readings(old_value, new_value):
    """Every value a synchronizer can capture while Gray code old_value changes to new_value.

    Each changed bit may be caught before or after its change, so every subset of the
    changed bits can be seen.
    """
    old_code = gray(old_value)
    changed = [bit for bit in range((old_code | gray(new_value)).bit_length())
               if (old_code ^ gray(new_value)) >> bit & 1]
    readings = set()
    for size in range(len(changed) + 1):
        for subset in combinations(changed, size):
            code = old_code
            for bit in subset:
                code ^= 1 << bit
            readings.add(gray_decode(code))
    return readings


def unwritten_readings(old_value, new_value):
    return synchronizer_readings(old_value, new_value) - {old_value, new_value}
