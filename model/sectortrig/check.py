# Design output checker

import argparse
import pathlib
import sys

import numpy as np

from .case import (CASE_BUILD, CHANNEL, CONTROL, LIMITS_7, LIMITS_19, LINK_MASK, LOOP_GAIN,
                   LOOP_GATE, MARK, PLAYOUT_DELAY, ROOT, SETPOINT_7, SETPOINT_19, THRESHOLD,
                   link_downs, second_mark, next_mark)
from .geometry import NUM_CHANNELS, NUM_LINKS, NUM_LOCAL, NUM_PATCHES
from . import frame as fr
from . import ring
from .event_frames import FrameCheckError, check_frames, read_frames, read_readout_log
from .loop import LoopSettings
from .replay import CoreSettings, replay, segments
from .taps import TapError, parse_pins, parse_tap

SIM_BUILD = ROOT / "build" / "sim"
MASK_LIMIT = 125
# The simulation PLL locks 10 us (1,250 bins) after the master clock returns, and the core
# reset ends a few bins later
RELOCK_BINS = 1300
LINK_NAMES = [f"board {k}" for k in range(8)] + [f"cable {c}" for c in range(4)]
# Core registers that a schedule may write without changing the model
HARMLESS_WRITES = {0x000C, 0x1008}
# Pin offsets move sampling points only, so a case that keeps its links up may write them
PIN_OFFSETS = (0x1400, 0x1900)
# A cable takes no frame mark within this many bins of a core release, because the clock restart
# of its bank takes 120 core cycles and the bank stays in reset until it has passed
CABLE_RESTART_BINS = 100
CABLE_LINKS = slice(8, 12)


class CaseError(ValueError):
    pass


def read_records(path, fields=None):
    if not path.exists():
        raise CaseError(f"missing file {path}")
    records = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split(" ")
        if fields is not None and len(parts) != fields:
            raise CaseError(f"{path}:{number}: expected {fields} fields")
        records.append((number, parts))
    return records


def parse_hex(path, number, text, digits=None):
    try:
        if digits is not None and len(text) != digits:
            raise ValueError
        return int(text, 16)
    except ValueError:
        raise CaseError(f"{path}:{number}: '{text}' is not a valid hex field") from None


def parse_decimal(path, number, text):
    if not text.lstrip("-").isdigit():
        raise CaseError(f"{path}:{number}: '{text}' is not decimal")
    return int(text)


def read_case(case_dir):
    """Stimulus, settings and schedule of a written case."""
    case = {}
    path = case_dir / "case.txt"
    values = {}
    for number, parts in read_records(path, 2):
        values[parts[0]] = parse_decimal(path, number, parts[1])
    try:
        case["bins"] = values["bins"]
        case["margins"] = [values[key] for key in ("margin_sent", "margin_dropped") if key in values]
        case["reset_lost"] = values.get("reset_lost")
        case["latency"] = ([values[f"bp_latency_{k}"] for k in range(8)]
                           + [values[f"cable_latency_{c}"] for c in range(4)])
    except KeyError as missing:
        raise CaseError(f"{path}: missing key {missing}") from None
    bins = case["bins"]

    # Link words of every link bin
    codes = np.zeros((bins, NUM_CHANNELS), dtype=np.uint8)
    present = np.zeros((bins, NUM_LINKS), dtype=bool)
    seen = np.zeros(bins, dtype=bool)
    path = case_dir / "backplane.txt"
    for number, parts in read_records(path, 10):
        n = parse_decimal(path, number, parts[0])
        if not 0 <= n < bins:
            raise CaseError(f"{path}:{number}: bin {n} outside the case")
        for k in range(8):
            word = parts[1 + k]
            parse_hex(path, number, word, 12)
            codes[n, 12 * k:12 * k + 12] = [int(ch, 16) for ch in word[::-1]]
        flags = parse_hex(path, number, parts[9], 2)
        present[n, :8] = [(flags >> k) & 1 for k in range(8)]
        seen[n] = True
    if not seen.all():
        raise CaseError(f"{path}: bins missing")
    seen[:] = False
    path = case_dir / "cable.txt"
    for number, parts in read_records(path, 6):
        n = parse_decimal(path, number, parts[0])
        if not 0 <= n < bins:
            raise CaseError(f"{path}:{number}: bin {n} outside the case")
        for c in range(4):
            word = parts[1 + c]
            parse_hex(path, number, word, 8)
            codes[n, 96 + 8 * c:104 + 8 * c] = [int(ch, 16) for ch in word[::-1]]
        flags = parse_hex(path, number, parts[5], 1)
        present[n, 8:] = [(flags >> c) & 1 for c in range(4)]
        seen[n] = True
    if not seen.all():
        raise CaseError(f"{path}: bins missing")
    case["codes"] = codes
    case["present"] = present

    path = case_dir / "accept.txt"
    case["accepts"] = [parse_decimal(path, n, p[0]) for n, p in read_records(path, 1)]
    path = case_dir / "registers.txt"
    case["registers"] = [(parse_hex(path, n, p[0]), parse_hex(path, n, p[1]))
                         for n, p in read_records(path, 2)]
    path = case_dir / "schedule.txt"
    schedule = []
    for number, parts in read_records(path):
        if len(parts) < 2:
            raise CaseError(f"{path}:{number}: expected 'n action'")
        schedule.append((parse_decimal(path, number, parts[0]), parts[1], parts[2:], number))
    case["schedule"] = schedule
    return case


def core_settings(case):
    """Settings after registers.txt, and the bin at which the schedule enables the loop."""
    registers = {}
    for address, data in case["registers"]:
        registers[address] = data
    delay = np.zeros(NUM_CHANNELS, dtype=np.int64)
    clip = np.zeros(NUM_CHANNELS, dtype=np.int64)
    channel_mask = np.zeros(NUM_CHANNELS, dtype=bool)
    for c in range(NUM_CHANNELS):
        value = registers.get(CHANNEL + 4 * c, 0)
        delay[c], clip[c], channel_mask[c] = value & 15, (value >> 4) & 15, (value >> 8) & 1
    threshold = np.zeros(NUM_PATCHES, dtype=np.int64)
    enable = np.zeros(NUM_PATCHES, dtype=bool)
    for p in range(NUM_PATCHES):
        value = registers.get(THRESHOLD + 4 * p, 0)
        threshold[p], enable[p] = value & 0x1FFF, (value >> 16) & 1
    limits_7 = registers.get(LIMITS_7, 0)
    limits_19 = registers.get(LIMITS_19, 0)
    loop = LoopSettings(gate=registers.get(LOOP_GATE, 10) & 31,
                        gain=registers.get(LOOP_GAIN, 0) & 15,
                        setpoint_7=registers.get(SETPOINT_7, 0),
                        setpoint_19=registers.get(SETPOINT_19, 0),
                        limits_7=(limits_7 & 511, (limits_7 >> 16) & 511),
                        limits_19=(limits_19 & 511, (limits_19 >> 16) & 511))
    if PLAYOUT_DELAY not in registers:
        raise CaseError("registers.txt never writes PLAYOUT_DELAY")
    control = registers.get(CONTROL, 0)
    enable_bin = 0 if control >> 4 & 1 else None
    switches = [(0, True)] if enable_bin is not None else []
    for n, action, args, number in case["schedule"]:
        if action != "write":
            continue
        if len(args) != 2:
            raise CaseError(f"schedule.txt:{number}: write needs address and data")
        address, data = int(args[0], 16), int(args[1], 16)
        if address == CONTROL:
            on = bool(data >> 4 & 1)
            if on and enable_bin is None:
                enable_bin = n
            if on != (switches[-1][1] if switches else False):
                switches.append((n, on))
        elif address not in HARMLESS_WRITES and not PIN_OFFSETS[0] <= address < PIN_OFFSETS[1]:
            raise CaseError(f"schedule.txt:{number}: write to {address:04x} is not modelled")
    settings = CoreSettings(registers[PLAYOUT_DELAY] & 511, delay, clip, channel_mask, threshold,
                            enable, loop, enable_bin,
                            switches if any(not on for _, on in switches) else None)
    return settings, registers.get(LINK_MASK, 0) & 0xFFF


def drift_windows(case, D):
    """Bins in which a link that drifts beyond its eye may be down, one window per link."""
    windows = {}
    for n, action, args, number in case["schedule"]:
        if action not in ("drift_ramp", "drift_sine"):
            continue
        if len(args) != 5:
            raise CaseError(f"schedule.txt:{number}: {action} needs link, peak, bins, outcome and eye")
        link, bins, retrain = int(args[0]), int(args[2]), int(args[3])
        if not 0 <= link < NUM_LINKS or link in windows:
            raise CaseError(f"schedule.txt:{number}: bad or second drift of link {link}")
        if retrain:
            windows[link] = (max(0, n - D - 16), second_mark(n + bins))
    return windows


def link_windows(case, D, host_mask, releases=()):
    """Bins in which each link may be masked, must be masked, and may be missing.

    releases are the case bins in which core resets ended."""
    bins = case["bins"]
    latency = case["latency"]
    allowed = np.zeros((bins, NUM_LINKS), dtype=bool)
    required = np.zeros((bins, NUM_LINKS), dtype=bool)
    gap = np.zeros(bins, dtype=bool)
    allowed[:2 * MARK] = True
    for link in range(NUM_LINKS):
        if host_mask >> link & 1:
            allowed[:, link] = True
            required[:, link] = True
    pulls = {}
    for n, action, args, number in case["schedule"]:
        if action in ("pull_board", "pull_cable", "return_board", "return_cable", "move_mark"):
            if not args:
                raise CaseError(f"schedule.txt:{number}: {action} needs a link")
            link = int(args[0]) + (8 if action.endswith("cable") else 0)
        if action in ("pull_board", "pull_cable"):
            pulls[link] = n
        elif action in ("return_board", "return_cable"):
            if link not in pulls:
                raise CaseError(f"schedule.txt:{number}: return without a pull")
            first = pulls.pop(link)
            back = n - latency[link]
            allowed[max(0, first - latency[link] - D - 16):second_mark(back), link] = True
            required[max(0, first + MASK_LIMIT - D):max(0, next_mark(back)), link] = True
        elif action == "stop_master":
            end = n + int(args[0])
            allowed[max(0, n - D - 64):second_mark(end + case["relock_bins"])] = True
            gap[max(0, n - D - 64):second_mark(end + case["relock_bins"])] = True
        elif action == "move_mark":
            mark = next_mark(n - latency[link])
            allowed[max(0, mark - D - 16):second_mark(mark), link] = True
            required[mark + MASK_LIMIT:mark + MARK, link] = True
    for link, first in pulls.items():
        allowed[max(0, first - latency[link] - D - 16):, link] = True
        required[max(0, first + MASK_LIMIT - D):, link] = True
    for link, (start, stop) in drift_windows(case, D).items():
        allowed[start:stop, link] = True

    # The core reset takes every cable down, so a cable reads as masked in every bin that the core
    # reads before the cable can have retrained and taken a frame mark
    for release in releases:
        stop = next_mark(release + CABLE_RESTART_BINS) - D
        allowed[max(0, release - D - 16):max(0, stop), CABLE_LINKS] = True
        required[max(0, release - D - 16):max(0, stop), CABLE_LINKS] = True
    return allowed, required, gap


def core_releases(case, latency_records):
    """Case bins of the core releases that the testbench logged, one after every stop."""
    releases = []
    for number, parts in latency_records:
        if parts[0] == "core_release_bin":
            if len(parts) != 2 or not parts[1].lstrip("-").isdigit():
                raise CaseError(f"latency.txt:{number}: cannot read '{' '.join(parts)}'")
            releases.append(int(parts[1]))
    for n, action, args, number in case["schedule"]:
        if action == "stop_master":
            end = n + int(args[0])
            if not any(n < release < end + MARK for release in releases) and end + MARK < case["bins"]:
                raise CaseError(f"schedule.txt:{number}: no core release logged within {MARK} bins "
                                f"after the master clock stop")
    return releases


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = {}
        self.examples = []

    def fail(self, kind, message, count=1):
        self.failures[kind] = self.failures.get(kind, 0) + count
        if len(self.examples) < 20:
            self.examples.append(f"{kind}: {message}")

    def compare(self, kind, bins, got, want, describe):
        if len(bins) == 0:
            return
        bad = np.flatnonzero((np.asarray(got) != np.asarray(want)).reshape(len(bins), -1).any(axis=1))
        if len(bad):
            first = bad[0]
            self.fail(kind, f"{len(bad)} bins differ, first at bin {bins[first]}: "
                            f"{describe(first)}", len(bad))


def check_case(name, case_dir=None, sim_dir=None, relock_bins=RELOCK_BINS, bad_frames=()):
    case_dir = pathlib.Path(case_dir) if case_dir else CASE_BUILD / name
    sim_dir = pathlib.Path(sim_dir) if sim_dir else SIM_BUILD / name
    report = Report(name)
    print(f"check {name}: reading {case_dir} and {sim_dir}", flush=True)

    case = read_case(case_dir)
    case["relock_bins"] = relock_bins
    settings, host_mask = core_settings(case)
    D = settings.playout_delay
    tap = parse_tap(sim_dir / "tap.txt")
    pin_bins, pin_trigger = parse_pins(sim_dir / "pins.txt")
    latency_records = read_records(sim_dir / "latency.txt")
    if not latency_records or any(len(parts) < 2 for _, parts in latency_records):
        raise TapError(f"{sim_dir / 'latency.txt'}: expected 'event value' records")

    bins = tap["bins"]
    masks = tap["masks"]
    print(f"check {name}: {len(bins)} tap bins from {bins[0]} to {bins[-1]}", flush=True)
    if np.any(np.diff(bins) <= 0):
        raise TapError("tap bins are not strictly increasing")
    if bins[-1] >= case["bins"]:
        raise TapError(f"tap bin {bins[-1]} lies beyond the case")

    # Check the tap coverage and the mask timeline against the link rules
    releases = core_releases(case, latency_records)
    allowed, required, gap = link_windows(case, D, host_mask, releases)
    if bins[0] > 2 * MARK:
        report.fail("coverage", f"first tap bin {bins[0]} is after bin {2 * MARK}")
    if bins[-1] < case["bins"] - 256:
        report.fail("coverage", f"last tap bin {bins[-1]} ends more than 256 bins early")
    missing = np.ones(case["bins"], dtype=bool)
    missing[bins] = False
    missing[:bins[0]] = False
    missing[bins[-1]:] = False
    unexplained = np.flatnonzero(missing & ~gap)
    if len(unexplained):
        report.fail("coverage", f"{len(unexplained)} bins missing without a relock, "
                                f"first {unexplained[0]}", len(unexplained))
    mask_bits = ((masks[:, None] >> np.arange(NUM_LINKS)) & 1).astype(bool)
    for link in range(NUM_LINKS):
        stray = np.flatnonzero(mask_bits[:, link] & ~allowed[bins, link])
        if len(stray):
            report.fail("mask", f"{LINK_NAMES[link]} masked without cause in {len(stray)} bins, "
                                f"first {bins[stray[0]]}", len(stray))
        late = np.flatnonzero(~mask_bits[:, link] & required[bins, link])
        if len(late):
            report.fail("mask", f"{LINK_NAMES[link]} not masked in {len(late)} bins where it must "
                                f"be, first {bins[late[0]]}", len(late))
        for start, stop in segments(bins):
            column = mask_bits[start:stop, link]
            rises = np.flatnonzero(column[:-1] & ~column[1:]) + 1 + start
            odd = [int(bins[i]) for i in rises if bins[i] % MARK and not gap[bins[i]]]
            if odd:
                report.fail("mask", f"{LINK_NAMES[link]} unmasked away from a frame mark at "
                                    f"bin {odd[0]}", len(odd))

    # A link that drifts beyond its eye must show its retraining as a masked stretch
    for link, (start, stop) in drift_windows(case, D).items():
        inside = (bins >= start) & (bins < stop)
        if not (mask_bits[:, link] & inside).any():
            report.fail("drift", f"{LINK_NAMES[link]} never masked in bins {start}..{stop - 1} "
                                 f"although its drift exceeds its eye")

    # Recompute every tapped bin with the design's masks, adding the masks that the link rules
    # require, so that a link read where it must be masked shows in the codes and frames as well
    needed = (required[bins].astype(np.int64) << np.arange(NUM_LINKS)).sum(axis=1)
    model_masks = masks | needed
    result = replay(settings, case["codes"], bins, model_masks)
    report.compare("codes", bins, tap["codes"], result.codes,
                   lambda i: f"channels {np.flatnonzero(tap['codes'][i] != result.codes[i])[:8]}")
    report.compare("sum7", bins, tap["sums"][:, :NUM_LOCAL], result.sums[:, :NUM_LOCAL],
                   lambda i: f"patches {np.flatnonzero(tap['sums'][i, :NUM_LOCAL] != result.sums[i, :NUM_LOCAL])[:8]}")
    report.compare("sum19", bins, tap["sums"][:, NUM_LOCAL:], result.sums[:, NUM_LOCAL:],
                   lambda i: f"patches {NUM_LOCAL + np.flatnonzero(tap['sums'][i, NUM_LOCAL:] != result.sums[i, NUM_LOCAL:])[:8]}")
    report.compare("hits", bins, tap["hits"], result.hits,
                   lambda i: f"patches {np.flatnonzero(tap['hits'][i] != result.hits[i])[:8]}")

    # Check the trigger bits, which stay zero until the board is armed
    armed_bins = []
    for start, stop in segments(bins):
        trigger = tap["trigger"][start:stop]
        want = result.trigger[start:stop]
        fired = np.flatnonzero(trigger)
        armed = int(fired[0]) if len(fired) else stop - start
        armed_bins.append(int(bins[start + armed]) if armed < stop - start else None)
        report.compare("trig", bins[start + armed:stop], trigger[armed:], want[armed:],
                       lambda i: f"design {trigger[armed + i]}, model {want[armed + i]}")
        if armed == stop - start and stop - start >= MARK and want[-MARK // 2:].any():
            report.fail("trig", f"never armed in bins {bins[start]}..{bins[stop - 1]}")

    # Compare the trigger pins with the tap
    common, tap_index, pin_index = np.intersect1d(bins, pin_bins, return_indices=True)
    if len(common) < len(bins) // 2:
        report.fail("pins", f"only {len(common)} of {len(bins)} tap bins appear in pins.txt")
    bad = np.flatnonzero(pin_trigger[pin_index] != tap["trigger"][tap_index])
    if len(bad):
        report.fail("pins", f"{len(bad)} bins differ from the tap, first {common[bad[0]]}", len(bad))

    # Compare the event frames captured at the RGMII pins
    model = check_frames(report, name, case["bins"], case["accepts"], bins, model_masks, result.codes,
                         result.hits, D, case["registers"], sim_dir, bad_frames, case["margins"])

    # A case that stops the core during a copy must see the reset take that copy and the
    # accepts behind it, exactly as many as it names
    if case["reset_lost"] is not None:
        lost = [event for event in model.events if event.fate == "reset"]
        copying = [event.number for event in lost if event.margin is not None]
        print(f"check {name}: core resets took events {[event.number for event in lost]}, "
              f"{len(copying)} of them in their copy", flush=True)
        if len(lost) != case["reset_lost"] + ("frame_reset" in bad_frames) or len(copying) != 1:
            report.fail("frame_reset", f"core resets took {len(lost)} events ({len(copying)} in their "
                                       f"copy), the case expects {case['reset_lost']} with one copy")

        # The design must have been writing that copy into the frame FIFO as well
        words = [int(parts[1]) for _, parts in latency_records if parts[0] == "core_reset_frame_words"]
        if not any(words):
            report.fail("frame_reset", f"no core reset met a copy in the frame FIFO (words written {words})")

    check_losses(report, name, sim_dir, model, bad_frames)
    check_link_downs(report, name, case, sim_dir, bad_frames)

    changes = len(result.loop.events)
    status = "FAIL" if report.failures else "PASS"
    failures = ", ".join(f"{k} {v}" for k, v in sorted(report.failures.items())) or "none"
    for line in report.examples:
        print(f"check {name}: {line}")
    print(f"check {name}: {status}: {len(bins)} bins, {len(segments(bins))} core segments, "
          f"armed from {armed_bins}, {len(result.loop.gates)} gates, {changes} save/restore bins, "
          f"hits {int(tap['hits'].sum())}, mismatches: {failures}", flush=True)
    return 0 if not report.failures else 1


def check_losses(report, name, sim_dir, model, bad=()):
    """Dropped and lost event counts as the registers show them at the end of a case.

    bad names checks whose expectation is moved by one, to show that they fail."""
    log = read_readout_log(sim_dir / "readout.txt")
    frames = [item for item in read_frames(sim_dir / "frames.txt")
              if not item.note and len(item.data) == fr.FRAME_BYTES and fr.fcs_ok(item.data)]

    # Every event that is not sent counts as dropped, those of a core reset included
    unsent = sum(1 for event in model.events if event.fate != ring.SENT) + ("readout_dropped" in bad)
    dropped = log.registers.get("EVENTS_DROPPED")
    if dropped != unsent:
        report.fail("readout_dropped", f"EVENTS_DROPPED reads {dropped}, {unsent} of "
                                       f"{len(model.events)} events were not sent")

    # Records lost from the HyperRAM queue are the sent events whose frame never arrived
    arrived = {int.from_bytes(item.data[fr.OFFSET_EVENT:fr.OFFSET_EVENT + 4], "big") for item in frames}
    lost = sorted(number for number in model.frames
                  if number not in arrived and number not in model.unknown_bins)
    counted = log.registers.get("QUEUE_LOST")
    if counted != (len(lost) + ("queue_lost" in bad)) % 65536:
        report.fail("queue_lost", f"QUEUE_LOST reads {counted}, {len(lost)} records never arrived "
                                  f"(events {lost[:6]})")
    print(f"check {name}: losses: EVENTS_DROPPED {dropped} for {unsent} events not sent, "
          f"QUEUE_LOST {counted} for {len(lost)} records that never arrived", flush=True)


def check_link_downs(report, name, case, sim_dir, bad=()):
    """LINK_DOWNS of every link as read at the end of the case."""
    log = read_readout_log(sim_dir / "readout.txt")
    resets = [m - log.first_bin for m in log.core_resets]
    want = link_downs([(n, action, args) for n, action, args, _ in case["schedule"]], resets)
    if "link_downs" in bad:
        want[NUM_LINKS - 1] += 1
    got = [log.registers.get(f"LINK_DOWNS_{link}") for link in range(NUM_LINKS)]
    for link in range(NUM_LINKS):
        if got[link] != want[link]:
            report.fail("link_downs", f"LINK_DOWNS of {LINK_NAMES[link]} reads {got[link]}, the case "
                                      f"takes it down {want[link]} times after the last core reset")
    print(f"check {name}: LINK_DOWNS {got}, expected {want}", flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the design's tap against the model.")
    parser.add_argument("name")
    parser.add_argument("--case-dir", help="default build/cases/NAME")
    parser.add_argument("--sim-dir", help="default build/sim/NAME")
    parser.add_argument("--relock-bins", type=int, default=RELOCK_BINS,
                        help="bins after a master clock stop before the core may sync again")
    parser.add_argument("--bad", default="",
                        help="deliberately bad frame expectations: frame_bytes, frame_counters, frame_level, "
                             "frame_lost_flag, frame_hram_loss, frame_reset, readout_dropped, queue_lost, "
                             "link_downs")
    args = parser.parse_args(argv)
    bad = {item for item in args.bad.split(",") if item}
    try:
        return check_case(args.name, args.case_dir, args.sim_dir, args.relock_bins, bad)
    except (CaseError, TapError, FrameCheckError, OSError, ValueError) as error:
        print(f"check {args.name}: FAIL: {error}", flush=True)
        return 2


if __name__ == "__main__":
    sys.exit(main())
