#!/usr/bin/env python3
# Threshold loop unit vectors

import argparse
import json
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from sectortrig.geometry import NUM_CHANNELS, NUM_PATCHES, geometry  # noqa: E402
from sectortrig.loop import LoopSettings, ThresholdLoop  # noqa: E402
from sectortrig.trigger import ALL_LINKS, patch_sums, playout  # noqa: E402

# Alignment of the unit's ports, in data bins after hits_time
THRESHOLD_AHEAD = 4
CHANGE_AHEAD = 6
READ_LATENCY = 5
TIME_BITS = 28
INITIAL_WRITES = NUM_PATCHES
FRAME_BINS = 2048
CORRUPTIONS = ("threshold", "hits", "count", "read_threshold", "gain", "sweep_reads")
SWEEP_READS = 64


class CaseError(Exception):
    pass


def pack_hex(values, width):
    """One hex string per row, element p in bits p * width and up."""
    values = np.asarray(values, dtype=np.int64)
    rows, count = values.shape
    bits = ((values[:, :, None] >> np.arange(width)) & 1).reshape(rows, count * width)
    digits = -(-count * width // 4)
    bits = np.concatenate([bits, np.zeros((rows, digits * 4 - count * width), dtype=np.int64)],
                          axis=1)[:, ::-1].reshape(rows, digits, 4)
    nibbles = bits @ np.array([8, 4, 2, 1])
    text = np.frombuffer(b"0123456789abcdef", dtype=np.uint8)[nibbles]
    return [row.tobytes().decode() for row in text]


class Run:
    def __init__(self, index, spec, gate, reset_cycles):
        self.index = index
        self.start = int(spec["start"])
        self.cycles = int(spec["cycles"])
        self.gate = gate
        self.reset_cycles = int(spec.get("reset_cycles", reset_cycles))
        if self.cycles < 64:
            raise CaseError(f"run {index} is too short")
        if self.reset_cycles < 1:
            raise CaseError(f"run {index} needs at least one reset cycle")

        # Model bins reach the last threshold output, masks and enables the last input
        count = self.cycles + THRESHOLD_AHEAD
        self.bins = np.arange(self.start, self.start + count, dtype=np.int64)
        for jump in sorted(spec.get("jumps", []), key=lambda item: int(item["at"])):
            at, label = int(jump["at"]), int(jump["to"])
            if not 0 < at < self.cycles:
                raise CaseError(f"run {index}: jump at {at} is outside the run")
            if (label - int(self.bins[at])) % FRAME_BINS != 0:
                raise CaseError(f"run {index}: a jump must keep bits 10:0 of the label")
            self.bins[at:] = label + np.arange(count - at)
        self.end = int(self.bins[self.cycles - 1])
        self.mask = np.zeros(self.cycles + CHANGE_AHEAD, dtype=np.int64)
        self.enable = np.zeros(self.cycles + CHANGE_AHEAD, dtype=np.int64)

    def gate_end_index(self, number):
        ends = np.flatnonzero((self.bins + 1) % self.gate == 0)
        if not 0 <= number < len(ends):
            raise CaseError(f"run {self.index} has no gate end {number}")
        return int(ends[number])

    def gate_end_indices(self):
        return np.flatnonzero((self.bins[:self.cycles] + 1) % self.gate == 0)

    def position(self, spec, what):
        """Index in the run of the data bin that spec names."""
        if "gate" in spec:
            return self.gate_end_index(int(spec["gate"])) + int(spec.get("offset", 0))
        if "at" in spec:
            return int(spec["at"])
        raise CaseError(f"{what} needs 'at' or 'gate'")


def load_case(path):
    with open(path) as handle:
        return json.load(handle)


def build(case, corrupt=None, verbose=True):
    rng = np.random.default_rng(int(case["seed"]))
    loop_spec = case["loop"]
    settings = LoopSettings(gate=int(loop_spec["gate"]), gain=int(loop_spec["gain"]),
                            setpoint_7=int(loop_spec["setpoint_7"]),
                            setpoint_19=int(loop_spec["setpoint_19"]),
                            limits_7=tuple(loop_spec["limits_7"]),
                            limits_19=tuple(loop_spec["limits_19"]))
    if not 10 <= settings.gate <= 28:
        raise CaseError("gate k must be 10..28")
    gate = 1 << settings.gate
    reset_cycles = int(case.get("reset_cycles", 16))
    runs = [Run(i, spec, gate, reset_cycles) for i, spec in enumerate(case["runs"])]

    # Link masks of every run
    for pull in case.get("pulls", []):
        link = int(pull["link"])
        first_run, first_at = pull["from"]
        last_run, last_at = pull.get("to", [len(runs) - 1, runs[-1].cycles + CHANGE_AHEAD])
        for run in runs[first_run:last_run + 1]:
            low = first_at if run.index == first_run else 0
            high = last_at if run.index == last_run else len(run.mask)
            run.mask[low:high] |= 1 << link

    # Night-sky codes, quiet at the start of the first run
    light = case.get("light", {})
    low_rate, high_rate = light.get("rate", [0.8, 2.0])
    channel_rate = rng.uniform(low_rate, high_rate, NUM_CHANNELS)
    members = geometry().patch_members
    for run in runs:
        count = len(run.bins)
        rate = np.broadcast_to(channel_rate, (count, NUM_CHANNELS)).copy()
        for star in case.get("stars", []):
            if int(star["run"]) != run.index:
                continue
            channels = members[int(star["patch"])]
            channels = channels[channels < NUM_CHANNELS]
            rate[int(star["from"]):int(star["to"]), channels] = float(star["rate"])
        codes = np.minimum(rng.poisson(rate), 15)
        if run.index == 0:
            codes[:int(light.get("quiet_until", 400))] = 0
        run.sums = patch_sums(playout(codes, run.mask[:count]))

    # Host writes by the cycle that carries them
    writes = {}
    first = runs[0]
    initial = case.get("initial", {"low": 0, "high": 8191})
    initial_values = rng.integers(int(initial["low"]), int(initial["high"]) + 1, NUM_PATCHES)
    for patch in range(NUM_PATCHES):
        writes[(0, patch)] = (patch, int(initial_values[patch]))
    check_from = INITIAL_WRITES - 1 + CHANGE_AHEAD
    for spec in case.get("writes", []):
        run = runs[int(spec["run"])]
        cycle = run.position(spec, "write") - CHANGE_AHEAD
        if not 0 <= cycle < run.cycles + THRESHOLD_AHEAD - CHANGE_AHEAD:
            raise CaseError(f"write at bin {cycle + CHANGE_AHEAD} is outside run {run.index}")
        if (run.index, cycle) in writes:
            raise CaseError(f"two writes in cycle {cycle} of run {run.index}")
        value = int(spec["value"])
        if not 0 <= value < 8192:
            raise CaseError(f"write value {value} is not 9.4")
        writes[(run.index, cycle)] = (int(spec["patch"]), value)

    # Loop enable of every bin, off until the first switch
    switches = []
    if "enable" in case:
        switches.append(dict(case["enable"], on=1))
    switches += case.get("switches", [])
    timeline = []
    for spec in switches:
        run = runs[int(spec["run"])]
        at = run.position(spec, "switch")
        if not CHANGE_AHEAD <= at <= run.cycles - 1 + THRESHOLD_AHEAD:
            raise CaseError(f"loop switch at bin {at} is outside run {run.index}")
        timeline.append((run.index, at, int(spec["on"])))
    timeline.sort()
    for (index, at, on) in timeline:
        for run in runs[index:]:
            run.enable[at if run.index == index else 0:] = on

    # Keep the alignment of the model and the ports unambiguous at every run end
    for run in runs:
        ends = (run.bins + 1) % gate == 0
        if ends[run.cycles:].any():
            raise CaseError(f"run {run.index} ends within {CHANGE_AHEAD} bins before a gate end")
        # The unit decides the bins up to two past the last threshold output, the model only
        # up to that output, so nothing may change in those two bins.
        if run.mask[-1] != run.mask[-3] or run.mask[-2] != run.mask[-3]:
            raise CaseError(f"run {run.index} changes its mask after the last threshold output")

    # Drive the model through every run
    loop = ThresholdLoop(settings, np.zeros(NUM_PATCHES, dtype=np.int64))
    notes = []
    for run in runs:
        count = len(run.bins)
        # A reset before the load cycle cancels the load, one after it keeps the loaded step
        if run.index > 0:
            loaded = loop.reset(unseen=THRESHOLD_AHEAD)
            if loaded is False:
                notes.append(f"run {run.index}: step due after the reset cancelled by it")
            elif loaded:
                notes.append(f"run {run.index}: step loaded before the reset")

        # The loop has seen no mask before the first mask_ahead of the run
        model_mask = run.mask[:count].copy()
        model_mask[:CHANGE_AHEAD] = ALL_LINKS

        run.hits = np.zeros((count, NUM_PATCHES), dtype=bool)
        run.thresholds = np.zeros((count, NUM_PATCHES), dtype=np.int64)
        run.gate_counts = []
        gates_before = len(loop.gates)
        events_before = len(loop.events)
        cuts = sorted(cycle + CHANGE_AHEAD for (index, cycle) in writes if index == run.index)
        start = 0
        for stop in cuts + [count]:
            if stop > start:
                span = slice(start, stop)
                run.hits[span] = loop.process(run.sums[span], run.bins[span], model_mask[span],
                                              run.thresholds[span], enables=run.enable[span],
                                              relabel=True)
            if stop < count:
                patch, value = writes[(run.index, stop - CHANGE_AHEAD)]
                loop.host_write(patch, value)
            start = stop
        for record in loop.gates[gates_before:]:
            run.gate_counts.append(record.counts)
        for data_bin, saved, restored in loop.events[events_before:]:
            notes.append(f"run {run.index}: data bin {data_bin} saves {len(saved)} "
                         f"and restores {len(restored)} patches")

    # Reads of the scaler snapshot after every gate end
    reads_spec = case.get("reads", {"patches": [0, 191], "offsets": [300]})
    read_patches = [int(p) for p in reads_spec["patches"]]
    reads = {}
    for run in runs:
        ends = run.gate_end_indices()
        if len(ends) != len(run.gate_counts):
            raise CaseError(f"model has {len(run.gate_counts)} gate records for {len(ends)} "
                            f"gate ends in run {run.index}")
        for number, end in enumerate(ends):
            end = int(end)
            counts = run.gate_counts[number]
            following = int(ends[number + 1]) if number + 1 < len(ends) else end + gate
            for offset in reads_spec["offsets"]:
                offset = int(offset)
                base = end + (offset if offset > 0 else gate + offset)
                for j, patch in enumerate(read_patches):
                    cycle = base + j
                    if cycle + READ_LATENCY + THRESHOLD_AHEAD + 3 >= run.cycles:
                        continue
                    if cycle + READ_LATENCY >= following:
                        raise CaseError("reads overlap the next gate end")
                    window = run.thresholds[cycle + 3:cycle + 8, patch]
                    stable = int((window == window[0]).all())
                    reads[(run.index, cycle)] = (patch, int(counts[patch]),
                                                 int(run.thresholds[cycle + THRESHOLD_AHEAD, patch]),
                                                 stable)

    # Planted faults for the self-test
    gain_written = settings.gain
    corrupt_note = None
    if corrupt == "threshold":
        cycle = check_from - THRESHOLD_AHEAD + 20
        first.thresholds[cycle + THRESHOLD_AHEAD, 7] ^= 1
        corrupt_note = f"expected threshold of patch 7 in data bin {first.bins[cycle + 4]}"
    elif corrupt == "hits":
        cycle = check_from - THRESHOLD_AHEAD + 20
        first.hits[cycle + THRESHOLD_AHEAD, 9] ^= True
        corrupt_note = f"expected hit of patch 9 in data bin {first.bins[cycle + 4]}"
    elif corrupt in ("count", "read_threshold"):
        key = min(k for k in reads if k[0] == 0 and reads[k][3])
        patch, value, threshold, stable = reads[key]
        if corrupt == "count":
            value += 1
        else:
            threshold ^= 1
        reads[key] = (patch, value, threshold, stable)
        corrupt_note = f"expected {corrupt} of patch {patch} read in cycle {key[1]} of run 0"
    elif corrupt == "gain":
        gain_written = (settings.gain + 1) % 16
        corrupt_note = f"gain {gain_written} driven, model run with {settings.gain}"
    elif corrupt == "sweep_reads":
        # Read in every cycle of the sweep after a stepped gate end, far faster than the
        # register access can, so that the sweep overruns the load
        steps = [int(end) for end in first.gate_end_indices()
                 if end >= check_from and first.enable[end:end + 300].all()]
        if not steps:
            raise CaseError("run 0 has no stepped gate end for the planted reads")
        base = steps[0] + 8
        for j in range(SWEEP_READS):
            if (0, base + j) in reads:
                raise CaseError(f"planted read meets a read in cycle {base + j}")
            reads[(0, base + j)] = (j % NUM_PATCHES, 0, 0, 0)
        corrupt_note = f"{SWEEP_READS} reads in the sweep of the gate ending in cycle {steps[0]}"
    elif corrupt is not None:
        raise CaseError(f"unknown corruption {corrupt}")

    # Cycle records
    lines = []
    header = (settings.gate, gain_written, settings.setpoint_7, settings.setpoint_19,
              settings.limits_7[0], settings.limits_7[1], settings.limits_19[0],
              settings.limits_19[1])
    zero_sums = pack_hex(np.zeros((1, NUM_PATCHES), dtype=np.int64), 9)[0]
    zero_thresholds = pack_hex(np.zeros((1, NUM_PATCHES), dtype=np.int64), 13)[0]
    zero_hits = pack_hex(np.zeros((1, NUM_PATCHES), dtype=np.int64), 1)[0]
    time_mask = (1 << TIME_BITS) - 1
    for run in runs:
        # Reset cycles, with hits_time jumping to the run start
        enabled = int(run.enable[0])
        for i in range(run.reset_cycles):
            time = (run.start - run.reset_cycles + i) & time_mask
            lines.append(f"1 {enabled} 0 0 0 {time} {ALL_LINKS} 0 0 0 0 0 0 0 "
                         f"{zero_sums} {zero_thresholds} {zero_hits} {zero_hits}")

        count = run.cycles
        ahead = slice(THRESHOLD_AHEAD, THRESHOLD_AHEAD + count)
        sums = pack_hex(run.sums[ahead], 9)
        thresholds = pack_hex(run.thresholds[ahead], 13)
        hits_ahead = pack_hex(run.hits[ahead].astype(np.int64), 1)
        hits_now = pack_hex(run.hits[:count].astype(np.int64), 1)
        for i in range(count):
            data_bin = int(run.bins[i])
            enabled = int(run.enable[i + CHANGE_AHEAD])
            write, patch, value = 0, 0, 0
            if (run.index, i) in writes:
                write = 1
                patch, value = writes[(run.index, i)]
            read_valid, read_patch, read_count, read_threshold, read_check = 0, 0, 0, 0, 0
            if (run.index, i) in reads:
                read_valid = 1
                read_patch, read_count, read_threshold, read_check = reads[(run.index, i)]
            check = int(run.index > 0 or i + THRESHOLD_AHEAD >= check_from)
            feed = int(i < THRESHOLD_AHEAD)
            lines.append(f"0 {enabled} {write} {patch} {value} {data_bin & time_mask} "
                         f"{run.mask[i + CHANGE_AHEAD]} {read_valid} {read_patch} {read_count} "
                         f"{read_threshold} {read_check} {check} {feed} "
                         f"{sums[i]} {thresholds[i]} {hits_now[i]} {hits_ahead[i]}")

    summary = {
        "runs": len(runs),
        "cycles": len(lines),
        "gate_ends": sum(len(run.gate_end_indices()) for run in runs),
        "steps": sum(1 for record in loop.gates if record.acc is not None),
        "writes": len(writes),
        "reads": len(reads),
        "threshold_changes": sum(int((np.diff(run.thresholds, axis=0) != 0).sum()) for run in runs),
        "hit_fraction": float(np.mean([run.hits.mean() for run in runs])),
        "saturated_gates": int(sum(record.saturated.sum() for record in loop.gates)),
        "notes": notes,
        "corrupt": corrupt_note,
    }
    return header, lines, summary


def main():
    parser = argparse.ArgumentParser(description="Write threshold loop unit vectors from the model")
    parser.add_argument("case", help="case description (JSON)")
    parser.add_argument("output", help="vector file")
    parser.add_argument("--corrupt", choices=CORRUPTIONS, help="plant one wrong expectation")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    name = pathlib.Path(args.case).stem
    print(f"threshold_loop_vectors: {name}: running the model", flush=True)
    try:
        header, lines, summary = build(load_case(args.case), args.corrupt)
    except CaseError as error:
        print(f"threshold_loop_vectors: {name}: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write(f"{name} {len(lines)} " + " ".join(str(v) for v in header) + "\n")
        handle.write("\n".join(lines) + "\n")

    print(f"threshold_loop_vectors: {name}: {summary['cycles']} cycles in {summary['runs']} runs, "
          f"{summary['gate_ends']} gate ends, {summary['steps']} loop steps, "
          f"{summary['writes']} host writes, {summary['reads']} reads")
    print(f"threshold_loop_vectors: {name}: {summary['threshold_changes']} threshold changes, "
          f"hit fraction {summary['hit_fraction']:.4f}, "
          f"{summary['saturated_gates']} saturated patch gates")
    if not args.quiet:
        for note in summary["notes"]:
            print(f"threshold_loop_vectors: {name}: {note}")
    if summary["corrupt"]:
        print(f"threshold_loop_vectors: {name}: planted fault: {summary['corrupt']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
