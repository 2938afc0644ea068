# Case stimulus writer

import argparse
import json
import pathlib
import sys

import numpy as np

from .geometry import BOARD_CHANNELS, CABLE_LANES, NUM_CHANNELS, NUM_LOCAL, NUM_PATCHES
from .loop import LoopSettings
from .replay import CoreSettings, replay
from .stimulus import (draw_codes, expected_light, lid_factor, pixel_efficiency,
                       random_showers, star_at)
from .event_frames import predicted_frames, write_predicted_run
from .taps import format_tap
from .trigger import delay_clip, patch_sums

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASE_SOURCE = ROOT / "tests" / "cases"
CASE_BUILD = ROOT / "build" / "cases"
MARK = 2048
# Bins from a master clock stop to the end of the core reset, as the simulation PLL relocks
RELOCK_BINS = 1300

# Register addresses
CONTROL = 0x1000
PLAYOUT_DELAY = 0x1004
ACCEPT_LATENCY = 0x1008
LINK_MASK = 0x100C
LINK_DOWNS = 0x1080
CHANNEL = 0x1100
BOARD_PIN = 0x1400
CABLE_LANE = 0x1800
THRESHOLD = 0x2000
LOOP_GATE = 0x2800
LOOP_GAIN = 0x2804
SETPOINT_7 = 0x2808
SETPOINT_19 = 0x280C
LIMITS_7 = 0x2810
LIMITS_19 = 0x2814
SCRATCH = 0x000C

LINK_ACTIONS = ("pull_board", "return_board", "pull_cable", "return_cable", "stop_master",
                "move_mark")
HOST_ACTIONS = ("write", "read", "reset_sys", "reset_hram", "stop_rx_clock", "pause", "busy")

# Drift that a trained link holds without retraining, and the distances from its sampling point
# to the nearer edge (at least) and the farther edge (at most), backplane and cable, as the
# specification derives them
DRIFT_HOLD_PS = (800, 425)
DRIFT_EYE_PS = (1500, 975)
DRIFT_RETRAIN_PS = (2500, 1025)
DRIFT_SHAPES = ("ramp", "sine")

# Link test: control values, and the spacing that keeps every injected error its own count
LINK_TEST_CONTROL = 0x3
CLEAR_ERRORS = 0x8
SCAN_BINS = 512
ERROR_SPACING = 640
CLEAR_GUARD = 64
BOARD_PINS = 26
CABLE_PINS = 9


def prbs7_sequence():
    """One period of PRBS-7 (x^7 + x^6 + 1) from the all-ones state."""
    state = 0x7F
    sequence = np.zeros(127, dtype=np.uint8)
    for i in range(127):
        sequence[i] = state >> 6 & 1
        state = (state << 1 & 0x7F) | ((state >> 6 ^ state >> 5) & 1)
    return sequence


PRBS7 = prbs7_sequence()


def global_pin(link, pin):
    """Pin number of the link test sequence: board k pin i is 26 k + i, cable c lane l 208 + 9 c + l."""
    return BOARD_PINS * link + pin if link < 8 else 208 + CABLE_PINS * (link - 8) + pin


def prbs_bits(pin, t):
    """Bit t (counted from the first bit of case bin 0) of a pin's link test sequence."""
    return PRBS7[(np.asarray(t) + 17 * pin) % 127].astype(np.uint8)


def pin_register(link, pin):
    return BOARD_PIN + 4 * (32 * link + pin) if link < 8 else CABLE_LANE + 4 * (16 * (link - 8) + pin)


def link_test_codes(bins, errors):
    """Codes of every link in link test mode, with single bits of chosen pins inverted."""
    n = np.arange(bins)
    codes = np.zeros((bins, NUM_CHANNELS), dtype=np.uint8)
    for k in range(8):
        for j in range(BOARD_CHANNELS):
            high, low = global_pin(k, 2 * j), global_pin(k, 2 * j + 1)
            codes[:, 12 * k + j] = (prbs_bits(high, 2 * n) << 3 | prbs_bits(high, 2 * n + 1) << 2
                                    | prbs_bits(low, 2 * n) << 1 | prbs_bits(low, 2 * n + 1))
    for c in range(4):
        for lane in range(CABLE_LANES):
            pin = global_pin(8 + c, lane)
            codes[:, 96 + 8 * c + lane] = sum(prbs_bits(pin, 4 * n + i) << (3 - i) for i in range(4))

    # A backplane pin sends code bits 3, 2 (even pins) or 1, 0 (odd pins), a cable lane bits 3..0
    for error in errors:
        link, pin, at = int(error["link"]), int(error["pin"]), int(error["bin"])
        if link < 8:
            channel = 12 * link + pin // 2
            first = 3 if pin % 2 == 0 else 1
        else:
            channel = 96 + 8 * (link - 8) + pin
            first = 3
        for i in range(int(error.get("bits", 1))):
            codes[at, channel] ^= 1 << (first - i)
    return codes


def expected_counts(spec, read_bin):
    """Error count of every pin with an injected error, as read in read_bin.

    A pin counts the scan visits that found its error flag set. Errors further apart than a
    scan period are counted one by one, and bits inverted in one bin count once."""
    clears = [int(b) for b in spec.get("clears", []) if int(b) < read_bin]
    since = max(clears) if clears else None
    counts = {}
    for error in spec.get("errors", []):
        at = int(error["bin"])
        key = (int(error["link"]), int(error["pin"]))
        counts.setdefault(key, set())
        if (since is None or at > since) and at < read_bin:
            counts[key].add(at)
    return {key: len(value) for key, value in counts.items()}


def check_link_test(name, spec, bins):
    """Reject an error plan whose counts the scan period would leave open."""
    by_pin = {}
    for error in spec.get("errors", []):
        link, pin, at = int(error["link"]), int(error["pin"]), int(error["bin"])
        if not (0 <= link < 8 and 0 <= pin < 24) and not (8 <= link < 12 and 0 <= pin < 8):
            raise ValueError(f"{name}: error on link {link} pin {pin}, which is no data pin")
        if not 0 <= at < bins or int(error.get("bits", 1)) not in (1, 2):
            raise ValueError(f"{name}: error at bin {at} with {error.get('bits', 1)} bits")
        by_pin.setdefault((link, pin), []).append(at)
        for clear in spec.get("clears", []):
            if abs(at - int(clear)) < CLEAR_GUARD:
                raise ValueError(f"{name}: error at bin {at} within {CLEAR_GUARD} bins of a clear")
        for read in spec.get("reads", []):
            if 0 <= int(read["bin"]) - at < ERROR_SPACING:
                raise ValueError(f"{name}: error at bin {at} too close before a read")
    for key, times in by_pin.items():
        times.sort()
        if any(b - a < ERROR_SPACING for a, b in zip(times, times[1:])):
            raise ValueError(f"{name}: errors of link {key[0]} pin {key[1]} closer than "
                             f"{ERROR_SPACING} bins")


def expand_accepts(name, rules, rng):
    """Accept bins of a list of rules: explicit bins, random spacing or bursts."""
    bins = []
    for rule in rules:
        if not isinstance(rule, dict):
            bins.append(int(rule))
            continue
        kind, value = next(iter(rule.items()))
        if kind == "at":
            bins += [int(n) for n in value]
        elif kind == "random":
            gaps = rng.exponential(float(value["mean_gap"]), int(value["count"]))
            gaps = np.maximum(int(value.get("min_gap", 1)), np.rint(gaps)).astype(np.int64)
            bins += [int(n) for n in int(value["from"]) + np.cumsum(gaps)]
        elif kind == "burst":
            bins += [int(value["at"]) + int(value.get("gap", 1)) * i for i in range(int(value.get("count", 16)))]
        else:
            raise ValueError(f"{name}: unknown accept rule {kind}")
    return sorted(set(bins))


def next_mark(data_bin):
    """First frame mark at or after a bin."""
    return -(-int(data_bin) // MARK) * MARK


def second_mark(data_bin):
    """Second frame mark after a bin, the latest a retraining link may come up."""
    return (int(data_bin) // MARK + 2) * MARK


def link_downs(schedule, core_resets=()):
    """Down events that LINK_DOWNS of every link shows at the end of a schedule.

    A pull, a moved frame mark and a drift beyond the eye each take their link down once. A core
    reset takes every link down without a count and clears the counts, as CONTROL.clear_errors
    does, so only the events after the last of them count. schedule holds (bin, action, args)
    with the arguments as written into schedule.txt."""
    clears = [n for n, action, args in schedule
              if action == "write" and int(args[0], 16) == CONTROL and int(args[1], 16) & CLEAR_ERRORS]
    last = max(list(core_resets) + clears, default=-1)
    downs = [0] * 12
    for n, action, args in schedule:
        if n <= last:
            continue
        if action in ("pull_board", "pull_cable"):
            downs[int(args[0]) + (8 if action == "pull_cable" else 0)] += 1
        elif action == "move_mark" and int(args[1]) != 0:
            downs[int(args[0])] += 1
        elif action in ("drift_ramp", "drift_sine") and int(args[3]):
            downs[int(args[0])] += 1
    return downs


def patch_list(rule):
    if isinstance(rule, dict):
        stop = rule.get("stop", NUM_PATCHES)
        return list(range(rule.get("start", 0), stop, rule.get("step", 1)))
    return [int(p) for p in rule]


class Case:
    """A case as described by its JSON file."""

    def __init__(self, name, spec):
        self.name = name
        self.spec = spec
        self.bins = int(spec["bins"])
        self.seed = int(spec["seed"])
        self.playout_delay = int(spec.get("playout_delay", 16))
        self.accept_latency = int(spec.get("accept_latency", 120))
        self.bp_latency = [int(v) for v in spec["latency"]["backplane"]]
        self.cable_latency = [int(v) for v in spec["latency"]["cable"]]
        self.link_latency = self.bp_latency + self.cable_latency
        self.relock_bins = int(spec.get("relock_bins", 512))
        self.events = sorted(((int(e["bin"]), e["action"], [str(a) for a in e.get("args", [])])
                              for e in spec.get("events", [])), key=lambda e: e[0])
        for _, action, _ in self.events:
            if action not in LINK_ACTIONS + HOST_ACTIONS:
                raise ValueError(f"{name}: unknown action {action}")
        self.loop_spec = spec.get("loop")
        self.link_test = spec.get("link_test")
        if self.link_test:
            check_link_test(name, self.link_test, self.bins)
        self.offsets = spec.get("offsets", [])
        self.drifts = [self._check_drift(d) for d in spec.get("drift", [])]
        if len({d["link"] for d in self.drifts}) != len(self.drifts):
            raise ValueError(f"{name}: more than one drift for a link")
        self._rng = np.random.default_rng(self.seed)
        self._showers = []
        self.codes = self._link_codes()
        self._settings = self._build_settings()

    def _check_drift(self, entry):
        """Reject a drift whose outcome the receivers' figures leave open."""
        drift = {"bin": int(entry["bin"]), "link": int(entry["link"]), "shape": entry["shape"],
                 "peak_ps": int(entry["peak_ps"]), "bins": int(entry["bins"]),
                 "retrain": bool(entry["retrain"])}
        kind = 0 if drift["link"] < 8 else 1
        size = abs(drift["peak_ps"])
        if not 0 <= drift["link"] < 12 or drift["shape"] not in DRIFT_SHAPES or drift["bins"] <= 0:
            raise ValueError(f"{self.name}: bad drift {entry}")
        if drift["bin"] < 2 * MARK or drift["bin"] + drift["bins"] > self.bins - 300:
            raise ValueError(f"{self.name}: drift of link {drift['link']} outside bins "
                             f"{2 * MARK}..{self.bins - 300}")
        if drift["retrain"] and (drift["shape"] != "ramp" or size <= DRIFT_RETRAIN_PS[kind]):
            raise ValueError(f"{self.name}: a retraining drift must ramp beyond "
                             f"{DRIFT_RETRAIN_PS[kind]} ps")
        if not drift["retrain"] and size > DRIFT_HOLD_PS[kind]:
            raise ValueError(f"{self.name}: a drift of {size} ps exceeds the {DRIFT_HOLD_PS[kind]} ps "
                             f"that link {drift['link']} holds")
        return drift

    @classmethod
    def load(cls, name):
        path = CASE_SOURCE / f"{name}.json"
        with open(path) as handle:
            return cls(name, json.load(handle))

    # Build the channel, threshold and loop settings
    def _build_settings(self):
        rng = np.random.default_rng(self.seed + 1)
        channels = self.spec.get("channels", {})
        delay_rule = channels.get("delay", 0)
        if delay_rule == "spread":
            delay = (7 * np.arange(NUM_CHANNELS) + 3) % 16
        else:
            delay = np.full(NUM_CHANNELS, int(delay_rule))
        clip = np.full(NUM_CHANNELS, int(channels.get("clip", 15)))
        for channel, value in channels.get("clip_special", {}).items():
            clip[int(channel)] = int(value)
        channel_mask = np.zeros(NUM_CHANNELS, dtype=bool)
        channel_mask[[int(c) for c in channels.get("mask", [])]] = True

        rules = self.spec.get("thresholds", {})
        if "hit_fraction" in rules:
            # Place each threshold at a quantile of its own sums, as a settled loop would
            sums = patch_sums(delay_clip(self.codes, delay, clip, channel_mask))[MARK:]
            base = np.quantile(sums, 1.0 - float(rules["hit_fraction"]), axis=0)
        else:
            base = np.where(np.arange(NUM_PATCHES) < NUM_LOCAL, float(rules.get("7", 20.0)),
                            float(rules.get("19", 50.0)))
        spread = float(rules.get("spread", 0.0))
        threshold = np.round((base + rng.uniform(-spread, spread, NUM_PATCHES)) * 16).astype(np.int64)
        for entry in rules.get("set", []):
            threshold[patch_list(entry["patches"])] = int(entry["value"])
        threshold = np.clip(threshold, 0, 8191)
        enable = np.ones(NUM_PATCHES, dtype=bool)
        enable[patch_list(self.spec.get("disable", []))] = False

        loop = LoopSettings()
        enable_bin = None
        if self.loop_spec:
            loop = LoopSettings(gate=int(self.loop_spec["gate"]), gain=int(self.loop_spec["gain"]),
                                setpoint_7=int(self.loop_spec["setpoint_7"]),
                                setpoint_19=int(self.loop_spec["setpoint_19"]),
                                limits_7=tuple(self.loop_spec["limits_7"]),
                                limits_19=tuple(self.loop_spec["limits_19"]))
            enable_bin = int(self.loop_spec["enable_bin"])

            # Match the host thresholds to the loop start so the enable bin is not observable
            _, _, high = loop.per_patch()
            threshold = high << 4
            gate = 1 << loop.gate
            offset = enable_bin % gate
            if offset < 300 or gate - offset < 300:
                raise ValueError(f"{self.name}: loop enable bin {enable_bin} is near a gate end")
        self.host_link_mask = int(self.spec.get("link_mask", 0))
        return CoreSettings(self.playout_delay, delay, clip, channel_mask, threshold, enable,
                            loop, enable_bin)

    @property
    def settings(self):
        return self._settings

    def link_codes(self):
        return self.codes

    # Draw the light and the codes of every link bin
    def _link_codes(self):
        light_spec = self.spec.get("light", {})
        rng = self._rng
        efficiency = pixel_efficiency(rng, float(light_spec.get("spread", 0.15)))
        bins = np.arange(self.bins)
        showers = []
        shower_spec = light_spec.get("showers")
        if shower_spec:
            showers = random_showers(rng, int(shower_spec["first"]), int(shower_spec["last"]),
                                     int(shower_spec["number"]))
        stars = [star_at(int(s["q"]), int(s["r"]), float(s["rate"]), int(s.get("start", 0)),
                         s.get("stop")) for s in light_spec.get("stars", [])]
        lid = None
        if "lid" in light_spec:
            lid = lid_factor(bins, int(light_spec["lid"]["closed_until"]),
                             int(light_spec["lid"]["open_from"]))
        light = expected_light(bins, float(light_spec.get("night_sky", 0.3)), efficiency,
                               showers, stars, lid)
        codes = draw_codes(rng, light)
        self._showers = showers
        if self.link_test:
            codes = link_test_codes(self.bins, self.link_test.get("errors", []))

        # Absent links send nothing, which the pins see as zero
        present = self.presence()
        link_of_channel = np.concatenate([np.repeat(np.arange(8), BOARD_CHANNELS),
                                          8 + np.repeat(np.arange(4), CABLE_LANES)])
        codes[~present[:, link_of_channel]] = 0
        return codes

    def presence(self):
        """Presence of every link in every link bin (bins, 12)."""
        present = np.ones((self.bins, 12), dtype=bool)
        for start, action, args in self.events:
            if action in ("pull_board", "pull_cable", "return_board", "return_cable"):
                link = int(args[0]) + (8 if "cable" in action else 0)
                first = max(0, start - self.link_latency[link])
                present[first:, link] = action.startswith("return")
        return present

    def registers(self):
        s = self._settings
        writes = [(PLAYOUT_DELAY, self.playout_delay), (ACCEPT_LATENCY, self.accept_latency),
                  (LINK_MASK, self.host_link_mask)]
        for c in range(NUM_CHANNELS):
            writes.append((CHANNEL + 4 * c,
                           int(s.delay[c]) | int(s.clip[c]) << 4 | int(s.channel_mask[c]) << 8))
        for p in range(NUM_PATCHES):
            writes.append((THRESHOLD + 4 * p, int(s.threshold[p]) | int(s.enable[p]) << 16))
        loop = s.loop
        writes += [(LOOP_GATE, loop.gate), (LOOP_GAIN, loop.gain),
                   (SETPOINT_7, loop.setpoint_7), (SETPOINT_19, loop.setpoint_19),
                   (LIMITS_7, loop.limits_7[0] | loop.limits_7[1] << 16),
                   (LIMITS_19, loop.limits_19[0] | loop.limits_19[1] << 16)]
        for entry in self.offsets:
            if int(entry.get("bin", -1)) < 0:
                writes.append((pin_register(int(entry["link"]), int(entry["pin"])),
                               int(entry["offset"]) & 0x7F))
        for address, data in self.spec.get("sys_registers", {}).items():
            writes.append((int(address, 16), int(data, 16)))
        writes.append((CONTROL, LINK_TEST_CONTROL if self.link_test else 1))
        return writes

    def offset_at(self, link, pin, at):
        """Pin offset in effect after the writes scheduled before bin at."""
        value = 0
        for entry in self.offsets:
            if int(entry["link"]) == link and int(entry["pin"]) == pin and int(entry.get("bin", -1)) < at:
                value = int(entry["offset"])
        return value

    def link_test_schedule(self):
        """Clears and count reads of the link test."""
        spec = self.link_test
        events = []
        for at in spec.get("clears", []):
            events.append((int(at), "write", [f"{CONTROL:04x}", f"{LINK_TEST_CONTROL | CLEAR_ERRORS:08x}"]))
        for read in spec.get("reads", []):
            at = int(read["bin"])
            counts = expected_counts(spec, at)
            for link in read["links"]:
                pins = range(BOARD_PINS if int(link) < 8 else CABLE_PINS)
                for pin in read.get("pins", pins):
                    count = counts.get((int(link), int(pin)), 0)
                    value = count << 16 | self.offset_at(int(link), int(pin), at) & 0x7F
                    events.append((at, "read", [f"{pin_register(int(link), int(pin)):04x}",
                                                f"{value:08x}", "ffff007f"]))
        return events

    def offset_schedule(self):
        """Offset writes in the case, tap checks and read-backs."""
        events = []
        for entry in self.offsets:
            at = int(entry.get("bin", -1))
            link, pin, offset = int(entry["link"]), int(entry["pin"]), int(entry["offset"])
            if at >= 0:
                events.append((at, "write", [f"{pin_register(link, pin):04x}", f"{offset & 0x7F:08x}"]))
            check = int(entry["check"])
            events.append((check, "check_tap", [str(link), str(pin), str(offset)]))
            events.append((check, "read", [f"{pin_register(link, pin):04x}", f"{offset & 0x7F:08x}",
                                           "0000007f"]))
        for link in sorted({int(e["link"]) for e in self.offsets}):
            events.append((self.bins - 300, "read", [f"{LINK_DOWNS + 4 * link:04x}", "00000000",
                                                     "0000ffff"]))
        return events

    def drift_schedule(self):
        """Drift actions, and a read of every link's down count near the end."""
        events = []
        downs = [0] * 12
        for d in self.drifts:
            eye = DRIFT_EYE_PS[0 if d["link"] < 8 else 1]
            events.append((d["bin"], f"drift_{d['shape']}",
                           [str(d["link"]), str(d["peak_ps"]), str(d["bins"]), str(int(d["retrain"])),
                            str(eye)]))
            downs[d["link"]] = int(d["retrain"])
        if self.drifts:
            for link in range(12):
                events.append((self.bins - 300, "read", [f"{LINK_DOWNS + 4 * link:04x}",
                                                         f"{downs[link]:08x}", "0000ffff"]))
        return events

    def schedule(self):
        lines = []
        events = list(self.events) + self.drift_schedule()
        if self.link_test:
            events += self.link_test_schedule()
        events += self.offset_schedule()
        if self._settings.loop_enable_bin is not None:
            events.append((self._settings.loop_enable_bin, "write",
                           [f"{CONTROL:04x}", f"{0x11:08x}"]))
        for start, action, args in sorted(events, key=lambda e: e[0]):
            lines.append(" ".join([str(start), action] + args))
        lines.append(f"{self.bins - 1} end")
        return lines

    def accepts(self):
        rule = self.spec.get("accepts", [])
        if rule == "showers":
            bins = [s.bin + self.accept_latency for s in self._showers
                    if s.bin + self.accept_latency < self.bins - 64]
        else:
            bins = expand_accepts(self.name, rule, np.random.default_rng(self.seed + 2))
        if any(not 0 <= n < self.bins for n in bins):
            raise ValueError(f"{self.name}: accept outside the case")

        # Leave out accepts from a master clock stop until the core bin is aligned again,
        # whose core bin and event rows the design does not have
        stops = [start for start, action, _ in self.events if action == "stop_master"]
        windows = [(start - 256, next_mark(start + int(args[0]) + RELOCK_BINS) + 160)
                   for start, action, args in self.events if action == "stop_master"]
        bins = [n for n in bins if not any(low <= n < high for low, high in windows)]

        # Keep the accepts that a case places just before a stop on purpose, so that the core
        # reset meets a copy in progress and accepts still waiting
        kept = [int(n) for n in self.spec.get("accepts_before_stop", [])]
        for n in kept:
            if not any(start - 256 <= n < start - 8 for start in stops):
                raise ValueError(f"{self.name}: accept {n} is not in the 256 bins before a master "
                                 f"clock stop, or too close to it")

        # Keep the accepts that a case places in the first bins of the frame after a relock, so
        # that their events read the bins in which the links are still down
        ends = [start + int(args[0]) for start, action, args in self.events if action == "stop_master"]
        after = [int(n) for n in self.spec.get("accepts_after_stop", [])]
        for n in after:
            mark = n // MARK * MARK
            if n - mark >= 256 or not any(end < mark for end in ends):
                raise ValueError(f"{self.name}: accept {n} is not in the 256 bins after a frame mark "
                                 f"that follows a master clock stop")
        return sorted(set(bins) | set(kept) | set(after))

    # Predict the design's mask timeline for the expected tap
    def predicted_timeline(self):
        D = self.playout_delay
        masked = np.zeros((self.bins, 12), dtype=bool)
        processed = np.zeros(self.bins, dtype=bool)
        masked[:MARK] = True
        processed[MARK - D:] = True
        for link in range(12):
            if self.host_link_mask >> link & 1:
                masked[:, link] = True
        pulls = {}
        for start, action, args in self.events:
            if action in ("pull_board", "pull_cable"):
                pulls[int(args[0]) + (8 if "cable" in action else 0)] = start
            elif action in ("return_board", "return_cable"):
                link = int(args[0]) + (8 if "cable" in action else 0)
                first = pulls.pop(link)
                up = next_mark(start - self.link_latency[link] + 64)
                masked[max(0, first + 8 - D):up, link] = True
            elif action == "stop_master":
                sync = next_mark(start + int(args[0]) + 128)
                up = next_mark(start + int(args[0]) + 256)
                processed[max(0, start - D):sync - D] = False
                masked[max(0, start - D):up] = True
            elif action == "move_mark":
                link = int(args[0])
                mark = next_mark(start - self.link_latency[link])
                masked[max(0, mark + self.link_latency[link] + 8 - D):mark + MARK, link] = True
        for link, first in pulls.items():
            masked[max(0, first + 8 - D):, link] = True

        # Take a retraining link down at the end of its ramp, the latest it can go
        for d in self.drifts:
            if d["retrain"]:
                end = d["bin"] + d["bins"]
                masked[end - D:next_mark(end + 1600), d["link"]] = True
        processed[self.bins - 64:] = False
        bins = np.flatnonzero(processed)
        masks = (masked[bins].astype(np.int64) << np.arange(12)).sum(axis=1)
        return bins, masks

    def case_settings(self):
        lines = [f"bins {self.bins}", f"seed {self.seed}"]
        skew = self.spec.get("skew_ps", {})
        for k, value in enumerate(self.bp_latency):
            lines.append(f"bp_latency_{k} {value}")
        for c, value in enumerate(self.cable_latency):
            lines.append(f"cable_latency_{c} {value}")
        for k, value in enumerate(skew.get("backplane", [0] * 8)):
            lines.append(f"bp_skew_ps_{k} {int(value)}")
        for c, value in enumerate(skew.get("cable", [0] * 4)):
            lines.append(f"cable_skew_ps_{c} {int(value)}")
        lines.append(f"drift_ps {int(self.spec.get('drift_ps', 0))}")
        for key, value in zip(("margin_sent", "margin_dropped"), self.spec.get("expect_margins", [])):
            lines.append(f"{key} {int(value)}")
        if "expect_reset_lost" in self.spec:
            lines.append(f"reset_lost {int(self.spec['expect_reset_lost'])}")
        if "expect_relock_lead" in self.spec:
            low, high = (int(v) for v in self.spec["expect_relock_lead"])
            lines += [f"relock_lead_min {low}", f"relock_lead_max {high}"]
        stop = self.spec.get("expect_stop", {})
        if "acc_line" in stop:
            lines.append(f"stop_acc_line {int(stop['acc_line'])}")
        if "armed" in stop:
            lines.append(f"stop_armed {int(stop['armed'])}")
        return lines


def link_words(codes, present):
    """Lines of backplane.txt and cable.txt."""
    digits = "0123456789abcdef"
    backplane, cable = [], []
    present_bp = (present[:, :8].astype(np.int64) << np.arange(8)).sum(axis=1)
    present_cable = (present[:, 8:].astype(np.int64) << np.arange(4)).sum(axis=1)
    for n in range(codes.shape[0]):
        row = codes[n]
        words = ["".join(digits[v] for v in row[12 * k:12 * k + 12][::-1]) for k in range(8)]
        backplane.append(f"{n} {' '.join(words)} {present_bp[n]:02x}")
        words = ["".join(digits[v] for v in row[96 + 8 * c:104 + 8 * c][::-1]) for c in range(4)]
        cable.append(f"{n} {' '.join(words)} {present_cable[n]:x}")
    return backplane, cable


def write_case(name, out_dir=None):
    case = Case.load(name)
    out = pathlib.Path(out_dir) if out_dir else CASE_BUILD / name
    out.mkdir(parents=True, exist_ok=True)
    print(f"case {name}: {case.bins} bins, seed {case.seed}", flush=True)

    codes = case.link_codes()
    present = case.presence()
    backplane, cable = link_words(codes, present)
    header = [f"# case {name}: {case.spec.get('title', '')}"]
    files = {
        "case.txt": header + case.case_settings(),
        "backplane.txt": header + backplane,
        "cable.txt": header + cable,
        "accept.txt": header + [str(n) for n in case.accepts()],
        "registers.txt": header + [f"{a:04x} {d:08x}" for a, d in case.registers()],
        "schedule.txt": header + case.schedule(),
    }
    for file_name, lines in files.items():
        (out / file_name).write_text("\n".join(lines) + "\n")
        print(f"case {name}: wrote {file_name} ({len(lines) - 1} records)", flush=True)

    # Write the model's own tap under the predicted mask timeline
    bins, masks = case.predicted_timeline()
    result = replay(case.settings, codes, bins, masks)
    lines = format_tap(bins, masks, result.codes, result.sums, result.hits, result.trigger)
    (out / "expected_tap.txt").write_text("\n".join(header + lines) + "\n")

    # Write the model's event frames for the same timeline
    frames = predicted_frames(case.bins, bins, masks, result.codes, result.hits, case.playout_delay,
                              case.registers(), case.accepts(), case.events)
    frame_lines = [f"{number} {frames.frames[number].hex()}" for number in sorted(frames.frames)]
    (out / "expected_frames.txt").write_text("\n".join(header + frame_lines) + "\n")
    print(f"case {name}: wrote expected_frames.txt ({len(frame_lines)} frames of {frames.next_event} "
          f"accepts, {frames.dropped} dropped)", flush=True)
    hit_rate = result.hits.mean(axis=0)
    print(f"case {name}: wrote expected_tap.txt ({len(lines)} bins, mean hit fraction "
          f"7-patches {hit_rate[:NUM_LOCAL].mean():.4f}, 19-patches {hit_rate[NUM_LOCAL:].mean():.4f}, "
          f"{len(result.loop.gates)} gates, {len(result.loop.events)} save/restore bins)", flush=True)
    return case, result


def write_model_outputs(case, result, out_dir):
    """Design output files as the model predicts them, to check the checker."""
    out = pathlib.Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    lines = format_tap(result.bins, result.masks, result.codes, result.sums, result.hits,
                       result.trigger)
    (out / "tap.txt").write_text("\n".join(lines) + "\n")
    pins = [f"{int(b)} {int(t)}" for b, t in zip(result.bins, result.trigger)]
    (out / "pins.txt").write_text("\n".join(pins) + "\n")
    (out / "latency.txt").write_text("model_prediction 0\n")
    frames = predicted_frames(case.bins, result.bins, result.masks, result.codes, result.hits,
                              case.playout_delay, case.registers(), case.accepts(), case.events)
    write_predicted_run(out, case, frames)

    # Add the lost record count, which a queue that takes every frame at once never raises, and
    # the down counts
    schedule = [(int(n), action, args) for n, action, *args in
                (line.split() for line in case.schedule())]
    with open(out / "readout.txt", "a") as handle:
        handle.write("register QUEUE_LOST 0\n")
        for link, count in enumerate(link_downs(schedule)):
            handle.write(f"register LINK_DOWNS_{link} {count}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the stimulus files of a case.")
    parser.add_argument("name")
    parser.add_argument("--out", help="output directory (default build/cases/NAME)")
    parser.add_argument("--model-sim", help="also write the model's predicted design output here")
    args = parser.parse_args(argv)
    case, result = write_case(args.name, args.out)
    if args.model_sim:
        write_model_outputs(case, result, args.model_sim)
        print(f"case {args.name}: wrote the model's design output to {args.model_sim}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
