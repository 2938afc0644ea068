# Event frames of a top-level case

from dataclasses import dataclass, field

import numpy as np

from . import frame as fr
from . import ring
from .readout_case import CaseReadout, hram_burst_lines, queue_levels, taken_from_released

MARK = ring.RING_BINS
BIN_PS = 8000
TIMESTAMP_MASK = ring.TIMESTAMP_MASK
FLAG_RESTARTED = 0x0002

# Registers of the frame header
SECTOR_ID = 0x0014
MAC_DEST_HI = 0x0038
MAC_DEST_LO = 0x003C
MAC_SOURCE_HI = 0x0020
MAC_SOURCE_LO = 0x0024
ACCEPT_LATENCY = 0x1008
CONTROL = 0x1000
CLEAR_TIMESTAMP = 0x4
MAC_SOURCE_RESET = bytes.fromhex("025354524700")
MAC_DEST_RESET = bytes.fromhex("0253545247ff")

# Lags of the ring columns behind the core bin at the top level, less the playout delay,
# as the testbench measures them (core bin minus the bin of the codes and of the hits)
CODES_LAG = 8
HITS_LAG = 14


class FrameCheckError(ValueError):
    pass


def header_settings(registers):
    """Sector and addresses of the frame header after the case's register writes."""
    values = {}
    for address, data in registers:
        values[address] = data
    sector = values.get(SECTOR_ID, 0) & 0xFF

    def mac(high, low, reset):
        if high not in values and low not in values:
            return reset
        first = values.get(high, int.from_bytes(reset[:2], "big")) & 0xFFFF
        rest = values.get(low, int.from_bytes(reset[2:], "big")) & 0xFFFFFFFF
        return first.to_bytes(2, "big") + rest.to_bytes(4, "big")

    return (sector, mac(MAC_DEST_HI, MAC_DEST_LO, MAC_DEST_RESET),
            mac(MAC_SOURCE_HI, MAC_SOURCE_LO, MAC_SOURCE_RESET))


@dataclass
class ReadoutLog:
    """Contents of readout.txt."""
    first_bin: int = None
    start_ps: int = 100000
    core_phase_ps: int = 0
    core_offset: int = 0
    lags: tuple = None
    accepts: list = field(default_factory=list)
    unaligned: list = field(default_factory=list)
    released: list = field(default_factory=list)
    latency: list = field(default_factory=list)
    clears: list = field(default_factory=list)
    syncs: list = field(default_factory=list)
    core_resets: list = field(default_factory=list)
    hram_resets: list = field(default_factory=list)
    hram_releases: list = field(default_factory=list)
    sys_resets: list = field(default_factory=list)
    sys_releases: list = field(default_factory=list)
    hram_bursts: list = field(default_factory=list)
    registers: dict = field(default_factory=dict)
    counts: dict = field(default_factory=dict)

    def bin_ps(self, case_bin):
        """Time of the start of the core cycle of a case bin."""
        return self.start_ps + (self.first_bin + case_bin + self.core_offset) * BIN_PS + self.core_phase_ps


def read_readout_log(path):
    if not path.exists():
        raise FrameCheckError(f"missing file {path}")
    log = ReadoutLog()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if not parts or parts[0].startswith("#"):
            continue
        try:
            kind, values = parts[0], parts[1:]
            if kind == "register":
                log.registers[values[0]] = int(values[1])
            elif kind in ("first_bin", "start_ps", "core_phase_ps", "core_offset"):
                setattr(log, kind, int(values[0]))
            elif kind == "lags":
                log.lags = (int(values[0]), int(values[1]))
            elif kind == "accept":
                log.accepts.append(int(values[0]))
            elif kind == "accept_unaligned":
                log.unaligned.append(int(values[0]))
            elif kind == "released":
                log.released.append((int(values[0]), int(values[1])))
            elif kind == "latency":
                log.latency.append((int(values[0]), int(values[1])))
            elif kind == "clear_timestamp":
                log.clears.append(int(values[0]))
            elif kind == "core_sync":
                log.syncs.append(int(values[0]))
            elif kind == "core_reset":
                log.core_resets.append(int(values[0]))
            elif kind in ("hram_reset", "hram_release", "sys_reset", "sys_release"):
                getattr(log, kind + "s").append(int(values[0]))
            elif kind == "hram_burst":
                if values[0] not in ("R", "W") or any(int(value) < 0 for value in values[1:5]):
                    raise ValueError(kind)
                log.hram_bursts.append(values)
            elif kind in ("event_frames", "cut_frames", "unaligned_accepts"):
                log.counts[kind] = int(values[0])
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise FrameCheckError(f"{path}:{number}: cannot read '{line}'") from None
    if log.first_bin is None:
        raise FrameCheckError(f"{path}: no first_bin record")
    return log


@dataclass
class Captured:
    start_ps: int
    data: bytes
    note: str = ""


def read_frames(path):
    if not path.exists():
        raise FrameCheckError(f"missing file {path}")
    frames = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if not parts:
            continue
        try:
            frames.append(Captured(int(parts[0]), bytes.fromhex(parts[1]) if len(parts) > 1 else b"",
                                   parts[2] if len(parts) > 2 else ""))
        except ValueError:
            raise FrameCheckError(f"{path}:{number}: cannot read the frame record") from None
    return frames


class TopAdapter:
    """The fields of a readout case that CaseReadout reads, filled from a top-level case."""

    def __init__(self, settings, codes, hits, mask):
        self._settings = settings
        self.codes = codes
        self.hits = hits
        self.mask = mask
        self.accept_latency = settings.accept_latency

    def settings(self):
        return self._settings


@dataclass
class FrameModel:
    frames: dict
    finish: dict
    events: list
    next_event: int
    dropped: int
    counts: dict
    lost: list
    unknown_bins: dict


def expected_frames(case_bins, tap_bins, tap_masks, codes, hits, D, initial_latency, registers,
                    log, extra_clocks=4096, drain=False):
    """Run the core side of the readout over the case with the design's accepts and releases.

    codes and hits are the model's rows for tap_bins. The accepts, latency changes, timestamp
    clears, resets and released counts come from the testbench's record of the core cycles.
    """
    sector, dest, source = header_settings(registers)
    full_codes = np.zeros((case_bins, fr.CHANNELS), dtype=np.uint8)
    full_hits = np.zeros((case_bins, fr.PATCHES), dtype=bool)
    full_mask = np.zeros(case_bins, dtype=np.int64)
    known = np.zeros(case_bins, dtype=bool)
    inside = (tap_bins >= 0) & (tap_bins < case_bins)
    full_codes[tap_bins[inside]] = codes[inside]
    full_hits[tap_bins[inside]] = hits[inside]
    full_mask[tap_bins[inside]] = tap_masks[inside]
    known[tap_bins[inside]] = True

    codes_lag, hits_lag = log.lags if log.lags else (D + CODES_LAG, D + HITS_LAG)
    settings = ring.ReadoutSettings(accept_latency=initial_latency, ring_lag=codes_lag + 1,
                                    ready_lag=hits_lag + 1, sector=sector, dest=dest, source=source)
    readout = CaseReadout(TopAdapter(settings, full_codes, full_hits, full_mask))
    readout.restarted = True

    # Timestamp base: a core release counts marks from its first sync mark, a clear from zero
    syncs = [m - log.first_bin for m in log.syncs]
    before = [m for m in syncs if m <= 0]
    readout.epoch = (before[-1] - MARK) if before else 0
    epochs = {m: m - MARK for m in syncs if m > 0}
    restarted = {}
    for k in log.clears:
        epochs[k + 1] = k // MARK * MARK
        restarted[k + 1] = False
    resets = {}
    for m in log.core_resets:
        b = m - log.first_bin
        if b > 0:
            resets[b] = True
            restarted[b] = True
    releases = set(m for m in syncs if m > 0)
    latencies = dict(log.latency)
    taken = taken_from_released(log.released)
    accepts = set(log.accepts)
    last = max([0] + log.accepts + [c for c, _ in log.released])
    clocks = max(case_bins, last + extra_clocks)
    finish = {}
    for clock in range(clocks):
        if clock in latencies:
            readout.latency = latencies[clock]
        if clock in restarted:
            readout.restarted = restarted[clock]
        if clock in resets:
            readout.reset()
            readout.in_reset = True
        if clock in releases:
            readout.in_reset = False
        if clock in epochs:
            readout.epoch = epochs[clock]
        sent = len(readout.frames)
        readout.step(clock in accepts, readout.published if drain else taken.get(clock, 0))
        if len(readout.frames) > sent:
            finish[readout.frames[-1][0]] = clock

    # Bins of a sent event that the tap never showed cannot be predicted
    unknown = {}
    for event in readout.events:
        if event.fate == ring.SENT:
            rows = np.arange(event.event_bin - fr.PRE_BINS, event.event_bin - fr.PRE_BINS + fr.EVENT_BINS)
            bad = [int(r) for r in rows if not (0 <= r < case_bins and known[r])]
            if bad:
                unknown[event.number] = bad
    return FrameModel(dict(readout.frames), finish, readout.events, readout.next_event,
                      readout.dropped, dict(readout.counts), readout.lost, unknown)


RELEASE_SEEN_BINS = 4


def reset_windows(starts, ends):
    """Pair every reset with the first release after it."""
    return [(start, min([end for end in ends if end >= start], default=1 << 62)) for start in starts]


def predicted_frames(case_bins, bins, masks, codes, hits, D, registers, accepts, schedule=()):
    """Frames of a case before it runs: timestamps from case bin 0, scheduled writes taking
    effect 4 bins late and a queue that takes every frame at once."""
    values = dict(registers)
    log = ReadoutLog(first_bin=0, syncs=[MARK], lags=(D + CODES_LAG, D + HITS_LAG),
                     accepts=list(accepts))
    for start, action, args in schedule:
        if action == "write" and int(args[0], 16) == ACCEPT_LATENCY:
            log.latency.append((start + 4, int(args[1], 16) & 0x7FF))
        elif action == "write" and int(args[0], 16) == CONTROL and int(args[1], 16) & CLEAR_TIMESTAMP:
            log.clears.append(start + 4)
    return expected_frames(case_bins, np.asarray(bins), np.asarray(masks), codes, hits, D,
                           values.get(ACCEPT_LATENCY, 0) & 0x7FF, registers, log, drain=True)


def write_predicted_run(sim_dir, case, model, change=None):
    """readout.txt and frames.txt as a run that matches the predicted frames would write them.

    Scheduled writes take effect 4 bins late, as in predicted_frames. change names an event
    whose frame gets one code changed."""
    lines = ["first_bin 0", "start_ps 100000", "core_phase_ps 0", "core_offset 0",
             f"lags {case.playout_delay + CODES_LAG} {case.playout_delay + HITS_LAG}",
             f"core_sync {MARK}", f"latency 0 {case.accept_latency}"]
    for start, action, args in case.events:
        if action == "write" and int(args[0], 16) == ACCEPT_LATENCY:
            lines.append(f"latency {start + 4} {int(args[1], 16) & 0x7FF}")
        elif action == "write" and int(args[0], 16) == CONTROL and int(args[1], 16) & CLEAR_TIMESTAMP:
            lines.append(f"clear_timestamp {start + 4}")
    lines += [f"accept {n}" for n in case.accepts()]
    lines += [f"register EVENTS {model.next_event}", f"register EVENTS_DROPPED {model.dropped}",
              "register QUEUE_DROPPED 0", f"register ETH_TX_EVENTS {len(model.frames)}"]

    # Frames far apart, each alone in the queue, stored and read back before it is sent
    stored = [(number, fr.set_queue_level(model.frames[number], 1)) for number in sorted(model.frames)]
    lines += ["hram_burst " + " ".join(fields)
              for fields in hram_burst_lines(stored, 10_000_000_000 - 50_000_000, 100_000_000)]
    (sim_dir / "readout.txt").write_text("\n".join(lines) + "\n")

    frames = []
    for index, number in enumerate(sorted(model.frames)):
        data = fr.set_queue_level(model.frames[number], 1)
        if change == number:
            body = bytearray(data[:fr.OFFSET_FCS])
            body[fr.OFFSET_BINS + 7] ^= 0x01
            data = fr.append_fcs(bytes(body))
        frames.append(f"{10_000_000_000 + index * 100_000_000} {data.hex()}")
    (sim_dir / "frames.txt").write_text("\n".join(frames) + "\n")


def first_difference(got, want):
    for index in range(min(len(got), len(want))):
        if got[index] != want[index]:
            return index
    return min(len(got), len(want))


def check_frames(report, name, case_bins, accept_bins, tap_bins, tap_masks, codes, hits, D,
                 registers, sim_dir, bad=(), margins=()):
    """Compare every captured event frame and the readout counters with the model."""
    log = read_readout_log(sim_dir / "readout.txt")
    captured = read_frames(sim_dir / "frames.txt")
    values = {}
    for address, data in registers:
        values[address] = data
    initial_latency = values.get(ACCEPT_LATENCY, 0) & 0x7FF

    # Ring lags and accepts as the design saw them
    if log.lags != (D + CODES_LAG, D + HITS_LAG):
        report.fail("frame_timing", f"ring lags {log.lags}, expected {(D + CODES_LAG, D + HITS_LAG)}")
    if log.unaligned:
        report.fail("frame_accepts", f"{len(log.unaligned)} accepts taken before the core bin was "
                                     f"aligned, first at bin {log.unaligned[0]}", len(log.unaligned))
    wanted = sorted(int(b) for b in accept_bins)
    if sorted(log.accepts) != wanted:
        extra = sorted(set(log.accepts) - set(wanted))
        missing = sorted(set(wanted) - set(log.accepts))
        report.fail("frame_accepts", f"design took accepts {extra[:6]} not in accept.txt and missed "
                                     f"{missing[:6]}", max(1, len(extra) + len(missing)))

    model = expected_frames(case_bins, tap_bins, tap_masks, codes, hits, D, initial_latency,
                            registers, log)
    if "frame_bytes" in bad and model.frames:
        number = sorted(model.frames)[len(model.frames) // 2]
        data = bytearray(model.frames[number])
        data[fr.OFFSET_BINS + 100] ^= 0x10
        model.frames[number] = fr.append_fcs(bytes(data[:fr.OFFSET_FCS]))
    if "frame_counters" in bad:
        model.next_event += 1
    # Copy margins that the case must reach exactly, sent at the first and dropped at the second
    decided = {(event.fate, event.margin) for event in model.events}
    for fate, margin in zip((ring.SENT, ring.STALE), margins):
        if (fate, int(margin)) not in decided:
            report.fail("frame_margin", f"no event {fate} at a margin of exactly {margin} clocks, "
                                        f"margins seen {sorted(m for _, m in decided if m is not None)[:8]}")
    for number, rows in model.unknown_bins.items():
        report.fail("frame_unknown", f"event {number} reads bins {rows[:4]} that the tap never showed")
    corrupt = [event.number for event in model.events if event.fate == ring.SENT and event.corrupt]
    if corrupt:
        report.fail("frame_model", f"the model sends events {corrupt[:6]} with rows overwritten")

    # Sort the captured frames
    hram_windows = reset_windows(log.hram_resets, log.hram_releases)
    sys_windows = reset_windows(log.sys_resets, log.sys_releases)
    whole = []
    for item in captured:
        if item.note == "cut":
            continue
        if item.note == "bad" or not fr.fcs_ok(item.data):
            report.fail("frame_fcs", f"frame sent at {item.start_ps} ps has a bad FCS or preamble")
            continue
        if len(item.data) != fr.FRAME_BYTES:
            report.fail("frame_bytes", f"event frame of {len(item.data)} bytes at {item.start_ps} ps")
            continue
        whole.append(item)
    cut = sum(1 for item in captured if item.note == "cut")
    if cut > len(sys_windows):
        report.fail("frame_cut", f"{cut} frames cut by {len(sys_windows)} sys resets")

    # Compare every frame with the model's frame of its event number
    seen = {}
    previous = -1
    compared = 0
    level_records = []
    for item in whole:
        data = item.data
        number = int.from_bytes(data[fr.OFFSET_EVENT:fr.OFFSET_EVENT + 4], "big")
        level = int.from_bytes(data[fr.OFFSET_QUEUE_LEVEL:fr.OFFSET_QUEUE_LEVEL + 2], "big")
        resent = number in seen and any(seen[number] <= end and start <= item.start_ps for start, end in sys_windows)
        if number in seen and not resent:
            report.fail("frame_once", f"event {number} received twice")
            continue
        if number <= previous and not resent:
            report.fail("frame_order", f"event {number} after event {previous}")
        seen[number] = item.start_ps
        previous = max(previous, number)
        if number not in model.frames:
            fate = next((event.fate for event in model.events if event.number == number), "never accepted")
            report.fail("frame_bytes", f"event {number} sent, but the model has it {fate}")
            continue
        flags = int.from_bytes(data[fr.OFFSET_FLAGS:fr.OFFSET_FLAGS + 2], "big")
        want = fr.set_queue_level(model.frames[number], level, bool(flags & fr.FLAG_LOST))
        if data != want:
            index = first_difference(data, want)
            report.fail("frame_bytes", f"event {number} differs from byte {index} on (design "
                                       f"{data[index:index + 8].hex()}, model {want[index:index + 8].hex()})")
        else:
            compared += 1
        if not resent:
            level_records.append((item, number, level))

    # Every frame of the model arrives, except records that an hram reset took from the HyperRAM
    # A record can be lost only once the queue has taken it from the frame FIFO, so a frame
    # still waiting there when the hram reset ends must arrive. The writer sees a release a
    # few core clocks late, which RELEASE_SEEN_BINS allows for.
    release_ps = {}
    if "frame_hram_loss" not in bad:
        order = sorted(model.finish, key=lambda number: (model.finish[number], number))
        total = 0
        previous = 0
        index = 0
        for clock, count in log.released:
            total += (count - previous) % 256
            previous = count
            while index < len(order) and index < total:
                release_ps[order[index]] = log.bin_ps(clock)
                index += 1
    missing = []
    excused = []
    for number in sorted(model.frames):
        if number in seen or number in model.unknown_bins:
            continue
        publish_ps = log.bin_ps(model.finish[number] - 2)
        taken_ps = release_ps.get(number)
        if taken_ps is not None and any(publish_ps < start and taken_ps <= end + RELEASE_SEEN_BINS * BIN_PS
                                        for start, end in hram_windows):
            excused.append(number)
        else:
            missing.append(number)

    # Queue level and flag bit 2 by the rules of the specification, from the HyperRAM bursts
    traffic = queue_levels(log.hram_bursts, log.hram_resets)
    stored = {record.event: record for record in traffic.records}
    levels_checked = 0
    for item, number, level in level_records:
        record = stored.get(number)
        if record is None:
            report.fail("frame_level", f"event {number} sent, but no HyperRAM store of it was logged")
            continue
        want = record.expected + (1 if "frame_level" in bad else 0)
        if level != want or record.level != level:
            report.fail("frame_level", f"event {number}: queue level {level}, stored {record.level}, "
                                       f"the rule gives {want}")
        flags = int.from_bytes(item.data[fr.OFFSET_FLAGS:fr.OFFSET_FLAGS + 2], "big")
        if bool(flags & fr.FLAG_LOST) != (record.flagged != ("frame_lost_flag" in bad)):
            report.fail("frame_lost_flag", f"event {number}: flag bit 2 is {int(bool(flags & fr.FLAG_LOST))}, "
                                           f"the rule gives {int(record.flagged)}")
        levels_checked += 1

    if missing:
        report.fail("frame_missing", f"{len(missing)} frames of the model never arrived, first "
                                     f"events {missing[:6]}", len(missing))

    # Counters read through the host bus at the end
    wanted_registers = {"EVENTS": model.next_event, "EVENTS_DROPPED": model.dropped,
                        "QUEUE_DROPPED": 0}
    for register, value in wanted_registers.items():
        got = log.registers.get(register)
        if got != value:
            report.fail("frame_counters", f"{register} reads {got}, model {value}")
    if log.registers.get("ETH_TX_EVENTS") is None:
        report.fail("frame_counters", "ETH_TX_EVENTS was not read")

    restarted = sum(1 for item, _, _ in level_records
                    if int.from_bytes(item.data[fr.OFFSET_FLAGS:fr.OFFSET_FLAGS + 2], "big") & FLAG_RESTARTED)
    flagged = sum(1 for item, _, _ in level_records
                  if int.from_bytes(item.data[fr.OFFSET_FLAGS:fr.OFFSET_FLAGS + 2], "big") & fr.FLAG_DROPPED)
    print(f"check {name}: frames: {len(whole)} whole event frames, {compared} equal to the model "
          f"byte for byte, {cut} cut, {len(excused)} lost at an hram reset, {len(missing)} missing; "
          f"model {model.next_event} accepts, {len(model.frames)} sent, {model.dropped} dropped "
          f"({model.counts.get(ring.STALE, 0)} stale, {model.counts.get(ring.OVERFLOW, 0)} overflow); "
          f"{levels_checked} queue levels checked exactly, {len(traffic.lost)} records lost at an hram reset, {restarted} frames flagged restarted, "
          f"{flagged} flagged dropped; registers {log.registers}", flush=True)
    return model
