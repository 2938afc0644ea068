# Readout unit vectors and frame check

import argparse
import json
import pathlib
import sys
from dataclasses import dataclass, field, replace

import numpy as np

from . import frame as fr
from . import ring

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASE_SOURCE = ROOT / "tests" / "cases" / "readout"
BUILD = ROOT / "build" / "readout-tb"

MARK = ring.RING_BINS
TIMESTAMP_MASK = ring.TIMESTAMP_MASK
SLOT_WORDS = 725
RECORD_WORDS = 720
QUEUE_SLOTS = 5785
MAC_SOURCE = bytes.fromhex("025354524700")
MAC_DEST = bytes.fromhex("0253545247ff")

# Schedule actions that the testbench carries out
ACTIONS = ("latency", "pause", "reset_core", "reset_core_publish", "reset_hram", "reset_sys", "clear_restarted")


class ReadoutCaseError(ValueError):
    pass


def hex_row(values, bits):
    """Hex digits of a row, element 0 in the lowest bits."""
    number = 0
    for index, value in enumerate(values):
        number |= int(value) << (bits * index)
    digits = (bits * len(values) + 3) // 4
    return f"{number:0{digits}x}"


# Stimulus of one case

class ReadoutCase:
    def __init__(self, name, spec):
        self.name = name
        self.spec = spec
        self.seed = int(spec["seed"])
        self.clocks = int(spec["clocks"])
        # A long case repeats its data every data_bins bins, so its files stay small
        self.bins = int(spec.get("data_bins", self.clocks))
        if not 0 < self.bins <= self.clocks or (self.bins < self.clocks and self.bins % MARK):
            raise ReadoutCaseError(f"{name}: data_bins must be a multiple of {MARK} up to the case length")
        self.busy_holds_accepts = bool(spec.get("busy_holds_accepts", False))
        self.accept_latency = int(spec.get("accept_latency", 120))
        self.codes_lag = int(spec.get("codes_lag", 24))
        self.hits_lag = int(spec.get("hits_lag", 28))
        if self.hits_lag < self.codes_lag:
            raise ReadoutCaseError(f"{name}: hits must not arrive before codes")
        # A ring row is read back from the clock after its write, so the model's lags are one
        # more than the lags at the unit's ports
        write_delay = int(spec.get("ring_write_delay", 1))
        self.ring_lag = self.codes_lag + write_delay
        self.ready_lag = self.hits_lag + write_delay
        self.high_water = int(spec.get("high_water", 5721))
        self.queue_slots = int(spec.get("queue_slots", QUEUE_SLOTS))
        self.sector = int(spec.get("sector", 3))
        self.first_accept = int(spec.get("first_accept", 10 * MARK))
        rng = np.random.default_rng(self.seed)
        self.codes, self.hits, self.mask = self._data(rng)
        self.accepts = self._accepts(rng)
        self.schedule = self._schedule()

    @classmethod
    def load(cls, name):
        path = CASE_SOURCE / f"{name}.json"
        if not path.exists():
            raise ReadoutCaseError(f"no case {path}")
        with open(path) as handle:
            return cls(name, json.load(handle))

    # Draw codes, hits and the link mask of every data bin
    def _data(self, rng):
        light = self.spec.get("light", {})
        codes = np.minimum(rng.poisson(float(light.get("mean_code", 0.7)), (self.bins, fr.CHANNELS)), 15)
        for start in rng.integers(0, self.bins - 8, int(light.get("showers", 0))):
            codes[start:start + 6] = np.maximum(codes[start:start + 6],
                                                rng.integers(4, 16, (min(6, self.bins - start), fr.CHANNELS)))
        hits = rng.random((self.bins, fr.PATCHES)) < float(light.get("hit_fraction", 0.03))
        mask = np.zeros(self.bins, dtype=np.int64)
        period = int(self.spec.get("mask_period", 3000))
        for start in range(0, self.bins, period):
            links = rng.choice(12, size=int(rng.integers(0, 3)), replace=False)
            mask[start:start + period] = int(sum(1 << int(link) for link in links))
        return codes.astype(np.uint8), hits, mask

    # Expand the accept rules into core clocks
    def _accepts(self, rng):
        clocks = []
        for rule in self.spec.get("accepts", []):
            kind, value = next(iter(rule.items()))
            if kind == "random":
                gaps = rng.exponential(float(value["mean_gap"]), int(value["count"]))
                # Scale the gaps of a rate run so that the mean rate is exactly the stated one
                if value.get("exact_mean", False):
                    gaps *= float(value["mean_gap"]) * len(gaps) / gaps.sum()
                gaps = np.maximum(int(value.get("min_gap", 1)), np.rint(gaps)).astype(np.int64)
                clocks += list(int(value["from"]) + np.cumsum(gaps))
            elif kind == "burst":
                clocks += [int(value["at"]) + int(value.get("gap", 1)) * index
                           for index in range(int(value.get("count", 16)))]
            elif kind == "at":
                clocks += [int(clock) for clock in value]
            else:
                raise ReadoutCaseError(f"{self.name}: unknown accept rule {kind}")
        clocks = sorted(set(clocks))
        if clocks and clocks[0] < self.first_accept:
            raise ReadoutCaseError(f"{self.name}: accept at clock {clocks[0]} before {self.first_accept}")
        if clocks and clocks[-1] >= self.clocks:
            raise ReadoutCaseError(f"{self.name}: accept at clock {clocks[-1]} after the case")
        return clocks

    def _schedule(self):
        entries = []
        for entry in self.spec.get("schedule", []):
            action = entry["action"]
            if action not in ACTIONS:
                raise ReadoutCaseError(f"{self.name}: unknown action {action}")
            entries.append((int(entry["clock"]), action, [str(a) for a in entry.get("args", [])]))
        return sorted(entries, key=lambda entry: entry[0])

    def latency_changes(self):
        changes = [(0, self.accept_latency)]
        changes += [(clock, int(args[0])) for clock, action, args in self.schedule if action == "latency"]
        return changes

    def settings(self):
        return ring.ReadoutSettings(accept_latency=self.accept_latency, ring_lag=self.ring_lag,
                                    ready_lag=self.ready_lag, sector=self.sector, dest=MAC_DEST,
                                    source=MAC_SOURCE)

    # Write the files that the testbench reads
    def write(self, out, preview=True):
        out = pathlib.Path(out)
        out.mkdir(parents=True, exist_ok=True)
        header = f"# readout case {self.name}: {self.spec.get('title', '')}"
        lines = [header,
                 f"clocks {self.clocks}", f"accept_latency {self.accept_latency}",
                 f"codes_lag {self.codes_lag}", f"hits_lag {self.hits_lag}",
                 f"high_water {self.high_water}", f"queue_slots {self.queue_slots}", f"sector {self.sector}",
                 f"data_bins {self.bins}", f"busy_holds_accepts {int(self.busy_holds_accepts)}",
                 f"mac_source {MAC_SOURCE.hex()}", f"mac_dest {MAC_DEST.hex()}"]
        (out / "settings.txt").write_text("\n".join(lines) + "\n")

        # One line per data bin, mask, codes and hits in hex
        with open(out / "data.txt", "w") as handle:
            handle.write(header + "\n")
            for b in range(self.bins):
                handle.write(f"{b} {int(self.mask[b]):03x} {hex_row(self.codes[b], 4)} "
                             f"{hex_row(self.hits[b], 1)}\n")
        (out / "accepts.txt").write_text("\n".join([header] + [str(c) for c in self.accepts]) + "\n")

        # PAUSE frames go out as bytes, the rest as plain actions
        lines = [header]
        for clock, action, args in self.schedule:
            if action == "pause":
                pause = fr.build_pause(int(args[0]), bytes.fromhex("020000000001"))
                lines.append(f"{clock} pause {pause.hex()}")
            else:
                # Every line has an argument, so the testbench reads three fields
                lines.append(" ".join([str(clock), action] + (args or ["-"])))
        (out / "schedule.txt").write_text("\n".join(lines) + "\n")

        # Frames and counters under an idle queue, for a first look
        if not preview:
            return None
        model = run_model(self, accepted=self.accepts, taken={}, resets=[], drain=True)
        with open(out / "expected_frames.txt", "w") as handle:
            handle.write(header + "\n")
            for number, data in model.frames:
                handle.write(f"{number} {data.hex()}\n")
        (out / "expected_counts.txt").write_text(
            f"{header}\nevents {model.next_event}\ndropped {model.dropped}\n"
            f"stale {model.counts[ring.STALE]}\noverflow {model.counts[ring.OVERFLOW]}\n")
        return model


# Core side of the readout with resets, latency changes and the restarted flag

class CaseReadout(ring.Readout):
    def __init__(self, case):
        super().__init__(case.settings(), case.codes, case.hits, case.mask)
        # An accept takes the latency of the clock before its own
        self.latency = case.accept_latency
        self.latency_before = case.accept_latency
        self.epoch = 0
        self.restarted = False
        self.in_reset = False
        self.lost = []
        # Only a long readout case repeats its data, a top-level case has no period
        bins = getattr(case, "bins", None)
        self.data_bins = bins if bins is not None and bins < case.clocks else None

    def _repeat(self, data_bin):
        return data_bin % self.data_bins if self.data_bins and data_bin >= 0 else data_bin

    def _data_row(self, data_bin):
        return super()._data_row(self._repeat(data_bin))

    def _mask_at(self, data_bin):
        return super()._mask_at(self._repeat(data_bin))

    def reset(self):
        self.lost += sorted(event.number for event in super().reset())

    def _start(self, event, clock, margin):
        super()._start(event, clock, margin)
        header = self.copy.header
        flags = header.flags | (2 if self.restarted else 0)
        self.copy.header = fr.EventHeader(
            sector=header.sector, event=header.event,
            timestamp=(event.event_bin - event.epoch) & TIMESTAMP_MASK,
            event_bin=header.event_bin, link_mask=header.link_mask, dropped=header.dropped,
            flags=flags)

    def step(self, accept=False, taken=0):
        if self.in_reset:
            # The ring is written in every cycle, reset or not
            clock = self.clock
            data_bin = clock - self.settings.ring_lag
            self.ring.write_codes(data_bin, self._data_row(data_bin)[0])
            data_bin = clock - self.settings.hits_lag
            self.ring.write_hits(data_bin, self._data_row(data_bin)[1])
            if taken > self.published:
                raise ReadoutCaseError(f"clock {clock}: {taken} frames taken with {self.published} published")
            self.published -= taken
            self.latency_before = self.latency
            self.clock += 1
            return
        count = len(self.events)
        settings = self.settings
        if settings.accept_latency != self.latency_before:
            self.settings = replace(settings, accept_latency=self.latency_before)
        super().step(accept, taken)
        self.latency_before = self.latency
        if len(self.events) > count:
            self.events[-1].epoch = self.epoch


@dataclass
class ModelRun:
    frames: list
    events: list
    next_event: int
    dropped: int
    counts: dict
    lost: list
    decisions: dict = field(default_factory=dict)


def run_model(case, accepted, taken, resets, restarted_changes=(), drain=False):
    """Run the core side over the case.

    accepted: core clocks of the accepts that the design took. taken: clock to number of frames
    that the frame FIFO gave back. resets: (assert clock, release clock) of core resets.
    restarted_changes: (clock, level) of the restarted input. drain: True takes every frame at
    once, a number takes one frame per that many clocks.
    """
    readout = CaseReadout(case)
    accepts = set(int(c) for c in accepted)
    latencies = dict(case.latency_changes())
    restarted = dict(restarted_changes)
    starts = {int(a) for a, _ in resets}
    releases = {int(r) for _, r in resets}
    serial = ring.SerialDrain(drain) if drain is not True and drain else None
    for clock in range(case.clocks):
        if clock in latencies:
            readout.latency = latencies[clock]
        if clock in restarted:
            readout.restarted = bool(restarted[clock])
        if clock in starts:
            readout.reset()
            readout.in_reset = True
        if clock in releases:
            readout.in_reset = False
            readout.epoch = clock // MARK * MARK
        if serial is not None:
            count = serial.step(clock, readout.published)
        elif drain:
            count = readout.published
        else:
            count = taken.get(clock, 0)
        readout.step(clock in accepts, count)
    decisions = {event.number: (event.fate, event.decision_clock, event.margin) for event in readout.events}
    return ModelRun(readout.frames, readout.events, readout.next_event, readout.dropped,
                    dict(readout.counts), readout.lost, decisions=decisions)


# Testbench outputs

def read_lines(path):
    path = pathlib.Path(path)
    if not path.exists():
        raise ReadoutCaseError(f"missing file {path}")
    return [line.split() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]


def taken_from_released(records, modulus=256):
    """Frames given back, from the released count that the writer sees.

    records are (clock, count) at every change of the count. A count seen in clock c is first
    used by the decision of clock c, so the model takes the frames back at the end of clock
    c - 1.
    """
    taken = {}
    previous = 0
    for clock, count in records:
        step = (count - previous) % modulus
        if step:
            taken[clock - 1] = taken.get(clock - 1, 0) + step
        previous = count
    return taken


def hram_burst_lines(frames, start_ps=1000, spacing_ps=20000):
    """Bus log of a queue that stores each frame in its own slot and reads it back at once."""
    lines = []
    for index, (_, data) in enumerate(frames):
        record = data[14:fr.OFFSET_FCS] + bytes(8)
        words = [int.from_bytes(record[2 * j:2 * j + 2], "big") for j in range(11)]
        address = SLOT_WORDS * index
        time = start_ps + index * spacing_ps
        lines.append(["W", str(address), "360", str(time), str(time + 4000)] + [f"{w:04x}" for w in words])
        lines.append(["W", str(address + 360), "360", str(time + 4100), str(time + 8000)])
        lines.append(["R", str(address), "720", str(time + 9000), str(time + 16000)])
    return lines


@dataclass
class HramRecord:
    slot: int
    event: int
    level: int
    start_ps: int
    expected: int = 0
    flagged: bool = False
    stored_ps: int = None


@dataclass
class QueueTraffic:
    records: list
    lost: list


def queue_levels(log_lines, hram_resets_ps=()):
    """Queue level and lost-record flag of every record stored in the HyperRAM, and the records
    lost at hram resets, by the rules of the specification (Queue) applied to the bus log.

    A store starts when CS# falls for the first write burst of a slot and a read-back finishes
    when CS# rises after the burst that reads the last word of a slot. A record whose second
    write burst ended before a reset is lost at that reset unless it is stored again after it,
    which is what happens when the reset came before its release from the frame FIFO.
    """
    items = []
    stores = {}
    for fields in log_lines:
        kind, address, words, start, end = fields[0], int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4])
        slot, offset = divmod(address, SLOT_WORDS)
        if kind == "W" and offset == 0:
            if len(fields) < 16:
                raise ReadoutCaseError(f"write of slot {slot} logged without its first words")
            first = [int(value, 16) for value in fields[5:16]]
            event = first[1] << 16 | first[2]
            stores.setdefault(event, []).append(start)
            items.append((start, 1, "store", slot, (event, first[10])))
        elif kind == "W" and offset + words == RECORD_WORDS:
            items.append((end, 1, "stored", slot, None))
        elif kind == "R" and offset + words >= RECORD_WORDS:
            items.append((end, 1, "read", slot, None))
    items += [(int(start), 0, "reset", None, None) for start in hram_resets_ps]
    items.sort(key=lambda item: (item[0], item[1]))

    queue = {}
    records = []
    lost = []
    pending = False
    for time, _, kind, slot, data in items:
        if kind == "reset":
            gone = [record.event for record in queue.values() if record.stored_ps is not None
                    and not any(start > time for start in stores[record.event])]
            lost += gone
            pending = pending or bool(gone)
            queue.clear()
        elif kind == "store":
            event, level = data
            record = HramRecord(slot, event, level, time, len(queue) + 1, pending)
            queue[slot] = record
            records.append(record)
        elif kind == "stored":
            record = queue.get(slot)
            if record is not None:
                record.stored_ps = time
                if record.flagged:
                    pending = False
        else:
            queue.pop(slot, None)
    return QueueTraffic(records, lost)


@dataclass
class CheckResult:
    passed: int = 0
    failed: int = 0
    lines: list = field(default_factory=list)

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            if sum(1 for line in self.lines if line.startswith(f"FAIL {name}:")) < 8:
                self.lines.append(f"FAIL {name}: {detail}")


def check_run(case, sim_dir, bad=()):
    """Compare the testbench's frames and counters with the model."""
    sim_dir = pathlib.Path(sim_dir)
    result = CheckResult()

    accepted = [int(fields[0]) for fields in read_lines(sim_dir / "accepted.txt")]
    released = [(int(fields[0]), int(fields[1])) for fields in read_lines(sim_dir / "released.txt")]
    taken = taken_from_released(released)
    resets = {"core": [], "hram": [], "sys": []}
    restarted = []
    publish_resets = []
    for fields in read_lines(sim_dir / "resets.txt"):
        domain = fields[0]
        if domain == "restarted":
            restarted.append((int(fields[1]), int(fields[2])))
            continue
        if domain == "publish_reset":
            publish_resets.append((int(fields[1]), int(fields[2])))
            continue
        resets[domain].append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4])))
    counters = {fields[0]: int(fields[1]) for fields in read_lines(sim_dir / "counters.txt")}
    packets = [(int(fields[0]), fields[1], fields[2] if len(fields) > 2 else "") for fields in
               read_lines(sim_dir / "frames.txt")]
    traffic = queue_levels(read_lines(sim_dir / "hram.log"), [r[2] for r in resets["hram"]])
    hram_records = traffic.records

    model = run_model(case, accepted, taken, [(r[0], r[1]) for r in resets["core"]], restarted)
    expected = {number: data for number, data in model.frames}
    overwritten = [event.number for event in model.events if event.fate == ring.SENT and event.corrupt]
    result.check("model_rows", not overwritten,
                 f"the model sends events {overwritten[:6]} with rows overwritten during the copy")
    print(f"readout check {case.name}: model sent {len(expected)} frames, dropped {model.dropped} "
          f"({model.counts[ring.STALE]} stale, {model.counts[ring.OVERFLOW]} overflow, "
          f"{model.counts[ring.RESET]} at a core reset)", flush=True)

    # Core resets placed after a copy's start: the model must have started a copy in the same
    # clock, and must lose it exactly when the reset comes up to its publish
    fates = {event.decision_clock: event.fate for event in model.events
             if event.fate in (ring.SENT, ring.RESET)}
    for start, asserted in publish_resets:
        offset = asserted - start
        wanted = ring.RESET if offset <= ring.PUBLISH_CLOCKS else ring.SENT
        if "publish_reset" in bad:
            wanted = ring.SENT if wanted == ring.RESET else ring.RESET
        result.check("publish_reset", fates.get(start) == wanted,
                     f"core reset {offset} clocks after the copy start at clock {start}: the model has "
                     f"{fates.get(start, 'no copy started there')}, the rule {wanted}")
    offsets = sorted(asserted - start for start, asserted in publish_resets)
    planned = sorted(int(args[0]) for _, action, args in case.schedule if action == "reset_core_publish")
    result.check("publish_reset", offsets == planned,
                 f"core resets at {offsets} clocks after a copy start, the case plans {planned}")

    # Every latency change of the case must meet an accept in its own clock and in the next
    changes = [clock for clock, action, _ in case.schedule if action == "latency"]
    if case.spec.get("accept_at_latency_change", False):
        taken_clocks = set(accepted) - (set(changes) if "latency_edge" in bad else set())
        missed = [clock for clock in changes if clock not in taken_clocks or clock + 1 not in taken_clocks]
        result.check("latency_edge", not missed,
                     f"no accept taken in the clock of the latency change or the next, at {missed}")

    # Split received packets into whole frames and frames cut by a sys reset
    sys_windows = [(r[2], r[3]) for r in resets["sys"]]
    frames = []
    cut = 0
    for start_ps, data_hex, note in packets:
        if note == "cut":
            cut += 1
        else:
            frames.append((start_ps, bytes.fromhex(data_hex)))
    result.check("cut_at_sys_reset", cut <= len(sys_windows),
                 f"{cut} frames cut by {len(sys_windows)} sys resets")

    if "frame_bytes" in bad and frames:
        start_ps, data = frames[len(frames) // 2]
        data = bytearray(data)
        data[700] ^= 0x10
        frames[len(frames) // 2] = (start_ps, bytes(data))

    # Every whole frame against the model frame of its event number
    levels = {}
    for record in hram_records:
        levels.setdefault(record.event, []).append(record)
    seen = {}
    previous = -1
    for start_ps, data in frames:
        if len(data) < fr.OFFSET_FCS + 4:
            result.check("frame_bytes", False, f"frame of {len(data)} bytes at {start_ps} ps")
            continue
        number = int.from_bytes(data[fr.OFFSET_EVENT:fr.OFFSET_EVENT + 4], "big")
        level = int.from_bytes(data[fr.OFFSET_QUEUE_LEVEL:fr.OFFSET_QUEUE_LEVEL + 2], "big")
        resent = number in seen and any(start - 15_000_000 <= seen[number] <= end
                                        for start, end in sys_windows)
        if number in seen:
            result.check("frame_once", resent and "frame_once" not in bad,
                         f"event {number} received twice, at {seen[number]} and {start_ps} ps")
        result.check("frame_order", number > previous or resent,
                     f"event {number} after event {previous}")
        seen[number] = start_ps
        previous = max(previous, number)
        if number not in expected:
            fate = model.decisions.get(number, ("never accepted",))[0]
            result.check("frame_bytes", False, f"event {number} sent, but the model has it {fate}")
            continue
        # The queue's fields by the rules of the specification, from the HyperRAM traffic
        written = levels.get(number, [])
        record = written[-1] if written else None
        if record is None:
            wanted = fr.set_queue_level(expected[number], level)
        else:
            wanted = fr.set_queue_level(expected[number], record.expected, record.flagged)
        if "queue_level" in bad:
            wanted = fr.set_queue_level(wanted, level + 1)
        if data == wanted:
            result.check("frame_bytes", True)
        else:
            first = next(index for index in range(min(len(data), len(wanted)))
                         if data[index] != wanted[index]) if data[:len(wanted)] != wanted[:len(data)] else min(len(data), len(wanted))
            result.check("frame_bytes", False,
                         f"event {number}: {len(data)} bytes, first difference at byte {first} "
                         f"(got {data[first:first + 8].hex()}, model {wanted[first:first + 8].hex()})")
        if record is None:
            result.check("queue_level", False, f"event {number} sent but never written to the HyperRAM")
            continue
        flags = int.from_bytes(data[fr.OFFSET_FLAGS:fr.OFFSET_FLAGS + 2], "big")
        want_level = record.expected + (1 if "queue_level" in bad else 0)
        result.check("queue_level", level == want_level and record.level == level,
                     f"event {number}: header level {level}, stored {record.level}, the rule gives "
                     f"{want_level}")
        want_flag = record.flagged != ("lost_flag" in bad)
        result.check("lost_flag", bool(flags & fr.FLAG_LOST) == want_flag,
                     f"event {number}: flag bit 2 is {int(bool(flags & fr.FLAG_LOST))}, the rule gives "
                     f"{int(want_flag)}")

    # Records that the queue never wrote are the ones it dropped, which only a shortened queue
    # may do
    never_written = [number for number in expected if number not in levels]
    small_queue = case.queue_slots < QUEUE_SLOTS
    result.check("queue_drops", small_queue or not never_written,
                 f"{len(never_written)} records never reached the HyperRAM, first events {never_written[:6]}")
    if small_queue:
        fullest = max((record.expected for record in hram_records), default=0)
        result.check("queue_full", fullest == case.queue_slots,
                     f"the queue held at most {fullest} of its {case.queue_slots} slots")

    # Every frame that the model sends must arrive, except the records lost at an hram reset
    # and any that the shortened queue dropped, and no lost record may arrive
    missing = [number for number in expected if number not in seen]
    lost = set(traffic.lost)
    excused = [number for number in missing if number in lost]
    hard = [number for number in missing if number not in lost
            and not (small_queue and number in never_written)]
    result.check("frames_complete", not hard,
                 f"{len(hard)} frames of the model never arrived, first events {hard[:6]}")
    arrived = sorted(number for number in lost if number in seen)
    result.check("queue_lost", not arrived, f"records {arrived[:6]} counted lost at an hram reset arrived")
    if excused:
        print(f"readout check {case.name}: {len(excused)} records stored before an hram reset were "
              f"lost: {excused[:10]}", flush=True)

    # Counters
    wanted_counters = {"events": model.next_event, "dropped": model.dropped,
                       "queue_dropped": len(never_written)}
    want_lost = (len(traffic.lost) + ("queue_lost" in bad)) % 65536
    result.check("queue_lost", counters.get("queue_lost") == want_lost,
                 f"lost record count {counters.get('queue_lost')}, the HyperRAM traffic gives {want_lost}")
    if "counters" in bad:
        wanted_counters["events"] += 1
    for name, value in wanted_counters.items():
        result.check("counters", counters.get(name) == value,
                     f"{name} {counters.get(name)} against {value} in the model")

    print(f"readout check {case.name}: {len(frames)} whole frames received, {cut} cut by a sys reset, "
          f"{len(missing)} missing ({len(excused)} at an hram reset, {len(never_written)} dropped by the "
          f"queue), {len(hram_records)} records written to the HyperRAM", flush=True)
    for line in result.lines:
        print(f"readout check {case.name}: {line}", flush=True)
    print(f"{result.passed} passed, {result.failed} failed", flush=True)
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m sectortrig.readout_case")
    sub = parser.add_subparsers(dest="command", required=True)
    write_parser = sub.add_parser("write", help="write the stimulus and expected frames of a case")
    write_parser.add_argument("name")
    write_parser.add_argument("--out")
    write_parser.add_argument("--no-preview", action="store_true",
                              help="skip the idle-queue frames, which take minutes on a long case")
    check_parser = sub.add_parser("check", help="compare a testbench run with the model")
    check_parser.add_argument("name")
    check_parser.add_argument("--sim", required=True)
    check_parser.add_argument("--bad", default="", help="comma-separated checks to plant a fault in")
    arguments = parser.parse_args(argv)

    try:
        case = ReadoutCase.load(arguments.name)
        if arguments.command == "write":
            out = arguments.out or BUILD / "cases" / arguments.name
            model = case.write(out, preview=not arguments.no_preview)
            if model is None:
                print(f"readout case {arguments.name}: {case.clocks} clocks, {len(case.accepts)} accepts, "
                      f"{case.bins} data bins, written to {out}", flush=True)
                return 0
            print(f"readout case {arguments.name}: {case.clocks} clocks, {len(case.accepts)} accepts, "
                  f"{len(model.frames)} frames and {model.dropped} drops with an idle queue, written to {out}",
                  flush=True)
            return 0
        bad = {name for name in arguments.bad.split(",") if name}
        result = check_run(case, arguments.sim, bad)
        return 0 if result.failed == 0 and result.passed > 0 else 1
    except ReadoutCaseError as error:
        print(f"readout case {arguments.name}: FAIL: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
