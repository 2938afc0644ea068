# Threshold loop tests

import numpy as np
import pytest

from sectortrig.geometry import geometry
from sectortrig.loop import LoopSettings, ThresholdLoop, log_ratio, loop_step
from sectortrig.trigger import patch_sums, playout


def reference_log(x):
    exponent = x.bit_length() - 1
    return exponent << 8 | ((x << 8) >> exponent) & 255


def test_log_ratio_values_by_hand():
    table = {1: 0, 2: 256, 3: 384, 4: 512, 5: 576, 7: 704, 32: 1280, 33: 1288, 65: 1540,
             255: 2046, 256: 2048, 257: 2049, 511: 2303, 512: 2304, 1000: 2548,
             10001: 3384, (1 << 27) + 1: 6912}
    for x, value in table.items():
        assert log_ratio(x) == value, x
        assert reference_log(x) == value, x
    xs = np.arange(1, 70000)
    assert np.array_equal(log_ratio(xs), [reference_log(int(x)) for x in xs])


def test_log_ratio_rejects_zero():
    with pytest.raises(ValueError):
        log_ratio(0)


def settings(gain, low=0, high=511):
    return LoopSettings(gate=10, gain=gain, setpoint_7=32, setpoint_19=32,
                        limits_7=(low, high), limits_19=(low, high))


def one_step(count, gain, acc=100 << 12, saturated=False, low=0, high=511, setpoint=32):
    s = settings(gain, low, high)
    s.setpoint_7 = s.setpoint_19 = setpoint
    acc = np.full(192, acc, dtype=np.int64)
    result = loop_step(acc, np.full(192, count), np.full(192, saturated), s)
    return int(result[0]) - int(acc[0])


def test_steps_by_hand():
    assert one_step(31, 2) == 0
    assert one_step(32, 2) == 32
    assert one_step(0, 2) == -5120
    assert one_step(0, 0) == -8192
    assert one_step(10000, 2) == 8192
    assert one_step(0, 2, saturated=True) == 8192
    assert one_step(33, 8, setpoint=35) == -1
    assert one_step(33, 5, setpoint=35) == -4


def test_steps_clamp_at_the_limits():
    assert one_step(5000, 0, acc=(200 << 12) - 100, high=200) == 100
    assert one_step(0, 0, acc=(20 << 12) + 100, low=20) == -100
    assert one_step(0, 0, acc=20 << 12, low=20) == 0


def run_loop(sums, first_bin=0, gain=0, low=0, high=200, masks=None, enable_bin=None):
    loop = ThresholdLoop(settings(gain, low, high), np.full(192, high << 4))
    loop.enable_bin = enable_bin if enable_bin is not None else first_bin
    bins = first_bin + np.arange(sums.shape[0])
    if masks is None:
        masks = np.zeros(sums.shape[0], dtype=np.int64)
    thresholds = np.zeros(sums.shape, dtype=np.int64)
    hit = loop.process(sums, bins, masks, thresholds)
    return loop, hit, thresholds


def test_new_threshold_takes_effect_at_gate_end_plus_257():
    sums = np.zeros((3000, 192), dtype=np.int64)
    loop, _, thresholds = run_loop(sums)
    assert thresholds[1279, 0] == 200 << 4
    assert thresholds[1280, 0] == (200 << 4) - 32
    assert thresholds[2303, 0] == (200 << 4) - 32
    assert thresholds[2304, 0] == (200 << 4) - 64


def test_rising_edges_are_counted_per_gate():
    sums = np.zeros((2048, 192), dtype=np.int64)
    sums[::16, 3] = 300
    sums[1023, 4] = sums[1024, 4] = 300
    sums[1030:1033, 5] = 300
    loop, hit, _ = run_loop(sums, high=100)
    assert loop.gates[0].counts[3] == 64 and loop.gates[1].counts[3] == 64
    assert loop.gates[0].counts[4] == 1 and loop.gates[1].counts[4] == 0
    assert loop.gates[1].counts[5] == 1


def test_saturation_needs_64_hit_bins_inside_one_gate():
    sums = np.zeros((3072, 192), dtype=np.int64)
    sums[100:164, 0] = 300
    sums[100:163, 1] = 300
    sums[1024 - 40:1024 + 40, 2] = 300
    sums[2048:3072, 3] = 300
    loop, _, _ = run_loop(sums, high=100)
    first, second, third = loop.gates
    assert first.saturated[0] and not first.saturated[1]
    assert not first.saturated[2] and not second.saturated[2]
    assert third.saturated[3] and third.counts[3] == 1
    assert int(first.acc[0]) == (100 << 12)
    assert int(first.acc[1]) == (100 << 12) - 8192


def test_host_loop_start_and_enable_bin():
    sums = np.zeros((2048, 192), dtype=np.int64)
    loop, _, thresholds = run_loop(sums, enable_bin=1500, high=60)
    assert len(loop.gates) == 2
    assert loop.gates[0].acc is None and loop.gates[1].acc is not None


# Per-bin model written straight from the specification text
def reference(setting, start, sums, bins, masks, enable_bin, patch_links):
    gate = 1 << setting.gate
    setpoint, low, high = setting.per_patch()
    thr = [int(v) for v in start]
    acc = [v << 8 for v in thr]
    saved = [None] * 192
    counts, saturated, run, previous = [0] * 192, [False] * 192, [0] * 192, [False] * 192
    enabled, effect, previous_mask = False, None, 0xFFF
    out = np.zeros(sums.shape, dtype=bool)
    for i, b in enumerate(bins):
        b = int(b)
        if b % gate == 0:
            counts, saturated, run = [0] * 192, [False] * 192, [0] * 192
        if effect == b:
            thr = [a >> 8 for a in acc]
            effect = None
        if b == enable_bin:
            enabled = True
            acc = [int(h) << 12 for h in high]
            thr = [int(h) << 4 for h in high]
        mask = int(masks[i])
        for p in range(192):
            if not enabled:
                break
            before, now = patch_links[p] & previous_mask, patch_links[p] & mask
            if before == 0 and now != 0 and saved[p] is None:
                saved[p] = thr[p]
            if before & ~now and saved[p] is not None:
                thr[p] = saved[p]
                acc[p] = saved[p] << 8
            if now == 0:
                saved[p] = None
        previous_mask = mask
        for p in range(192):
            fraction = thr[p] & 15
            carry = 1 if ((b % 16) * fraction) % 16 + fraction >= 16 else 0
            hit = int(sums[i, p]) > (thr[p] >> 4) + carry
            out[i, p] = hit
            counts[p] += hit and not previous[p]
            run[p] = run[p] + 1 if hit else 0
            saturated[p] = saturated[p] or run[p] >= 64
            previous[p] = hit
        if (b + 1) % gate == 0 and enabled:
            for p in range(192):
                error = reference_log(counts[p] + 1) - reference_log(int(setpoint[p]))
                step = max(-8192, min(8192, (error * 16) >> setting.gain))
                if saturated[p]:
                    step = 8192
                acc[p] = max(int(low[p]) << 12, min(int(high[p]) << 12, acc[p] + step))
            effect = b + 257
    return out, thr, acc, saved


def night_sums(rng, bins, masks, mean=0.5):
    codes = np.minimum(rng.poisson(mean, size=(bins, 128)), 15)
    return patch_sums(playout(codes, masks))


def test_engine_matches_the_per_bin_reference():
    rng = np.random.default_rng(11)
    bins = 4200
    masks = np.zeros(bins, dtype=np.int64)
    masks[1300:2700] |= 1 << 2
    masks[2000:3100] |= 1 << 3
    masks[2500:2600] |= 1 << 9
    sums = night_sums(rng, bins, masks)
    setting = LoopSettings(gate=10, gain=1, setpoint_7=40, setpoint_19=40,
                           limits_7=(2, 9), limits_19=(6, 17))
    start = np.full(192, 5 << 4)
    first = 7000
    loop = ThresholdLoop(setting, start)
    loop.enable_bin = first + 300
    hit = loop.process(sums, first + np.arange(bins), masks)
    want, thr, acc, saved = reference(setting, start, sums, first + np.arange(bins), masks,
                                      first + 300, loop.patch_links)
    assert np.array_equal(hit, want)
    assert list(loop.threshold) == thr
    assert list(loop.acc) == acc
    assert [None if v < 0 else int(v) for v in loop.saved] == saved
    assert len(loop.events) >= 4


def test_save_and_restore_with_two_boards_pulled_in_turn():
    rng = np.random.default_rng(3)
    bins = 6144
    masks = np.zeros(bins, dtype=np.int64)
    masks[1500:3500] |= 1 << 2
    masks[2500:4500] |= 1 << 3
    sums = night_sums(rng, bins, masks, mean=0.9)
    setting = LoopSettings(gate=10, gain=1, setpoint_7=32, setpoint_19=32,
                           limits_7=(4, 20), limits_19=(10, 40))
    loop = ThresholdLoop(setting, np.zeros(192, dtype=np.int64))
    loop.enable_bin = 0
    thresholds = np.zeros(sums.shape, dtype=np.int64)
    loop.process(sums, np.arange(bins), masks, thresholds)

    g = geometry()
    both = [p for p in range(192)
            if g.patch_link_members[p, 2] and g.patch_link_members[p, 3]]
    assert both
    for p in both:
        fully_live = thresholds[1499, p]
        assert thresholds[3499, p] != fully_live
        assert thresholds[3500, p] == fully_live
        assert thresholds[4499, p] != fully_live
        assert thresholds[4500, p] == fully_live
    assert (loop.saved[both] < 0).all()


def test_disable_cancels_the_pending_load_and_enable_starts_again():
    sums = np.zeros((3000, 192), dtype=np.int64)
    enables = np.ones(3000, dtype=bool)
    enables[1100:1400] = False
    loop = ThresholdLoop(settings(0, high=200), np.full(192, 200 << 4))
    thresholds = np.zeros(sums.shape, dtype=np.int64)
    loop.process(sums, np.arange(3000), np.zeros(3000, dtype=np.int64), thresholds, enables=enables)
    assert thresholds[1099, 0] == 200 << 4
    assert thresholds[1280, 0] == 200 << 4
    assert thresholds[1400, 0] == 200 << 4
    assert loop.gates[0].acc is not None
    assert thresholds[2304, 0] == (200 << 4) - 32


def test_disable_freezes_saved_values_and_enable_drops_them():
    sums = np.zeros((600, 192), dtype=np.int64)
    masks = np.zeros(600, dtype=np.int64)
    masks[100:300] = 1 << 2
    enables = np.ones(600, dtype=bool)
    enables[200:400] = False
    loop = ThresholdLoop(settings(0, high=200), np.full(192, 200 << 4))
    loop.process(sums, np.arange(600), masks, enables=enables)
    saved = loop.patch_links & (1 << 2) != 0
    assert saved.any()
    assert (loop.saved < 0).all()
    assert [len(s) for _, s, _ in loop.events] == [int(saved.sum())]


def test_reset_cancels_a_load_not_yet_made_and_drops_the_step():
    for last, loaded in ((1023 + 251, False), (1023 + 252, True)):
        sums = np.zeros((last + 1, 192), dtype=np.int64)
        loop = ThresholdLoop(settings(0, high=200), np.full(192, 200 << 4))
        loop.enable_bin = 0
        loop.process(sums, np.arange(last + 1), np.zeros(last + 1, dtype=np.int64))
        assert loop.reset() is loaded
        want = (200 << 4) - 32 if loaded else 200 << 4
        assert int(loop.threshold[0]) == want
        assert int(loop.acc[0]) == want << 8


def test_reset_counts_bins_processed_only_for_thresholds():
    sums = np.zeros((1023 + 255 + 1, 192), dtype=np.int64)
    loop = ThresholdLoop(settings(0, high=200), np.full(192, 200 << 4))
    loop.enable_bin = 0
    loop.process(sums, np.arange(sums.shape[0]), np.zeros(sums.shape[0], dtype=np.int64))
    assert loop.reset(unseen=4) is False
    assert int(loop.threshold[0]) == 200 << 4


def test_relabelled_bins_keep_their_gate_until_its_end():
    bins = np.arange(10000, dtype=np.int64)
    bins[5000:] = 12288 + np.arange(5000)
    with pytest.raises(ValueError):
        ThresholdLoop(settings(0), np.zeros(192)).process(np.zeros((10000, 192)), bins,
                                                          np.zeros(10000, dtype=np.int64))
    setting = LoopSettings(gate=12, gain=0, setpoint_7=32, setpoint_19=32)
    loop = ThresholdLoop(setting, np.full(192, 100 << 4))
    sums = np.zeros((10000, 192), dtype=np.int64)
    sums[::32, 0] = 300
    sums[4990:5060, 1] = 300
    loop.process(sums, bins, np.zeros(10000, dtype=np.int64), relabel=True)
    assert [g.end_bin for g in loop.gates] == [4095, 16383]
    assert loop.gates[1].counts[0] == (9088 - 4096) // 32 + 1
    assert loop.gates[1].saturated[1]


def run_with_writes(loop, bins, masks, writes):
    """Process the bins, applying each host write (index, patch, value) before its bin."""
    sums = np.zeros((len(bins), 192), dtype=np.int64)
    thresholds = np.zeros(sums.shape, dtype=np.int64)
    start = 0
    for index, patch, value in sorted(writes) + [(len(bins), None, None)]:
        if index > start:
            span = slice(start, index)
            loop.process(sums[span], bins[span], masks[span], thresholds[span], relabel=True)
        if patch is not None:
            loop.host_write(patch, value)
        start = index
    return thresholds


def test_timestamp_clear_before_a_gate_end_leaves_writes_and_restores_on_their_side():
    # A clear at 6141 makes 6143 a gate end, one at 10236 removes the end at 10239
    bins = np.arange(12600, dtype=np.int64)
    bins[6141:] += 2048
    bins[10236:] += 2048
    assert (bins[6143] + 1) % 4096 == 0 and (bins[10239] + 1) % 4096 != 0
    masks = np.zeros(len(bins), dtype=np.int64)
    masks[5500:6142] = 1 << 2
    setting = LoopSettings(gate=12, gain=0, setpoint_7=32, setpoint_19=32)
    loop = ThresholdLoop(setting, np.zeros(192, dtype=np.int64))
    loop.enable_bin = 0
    pulled = [p for p in range(192) if loop.patch_links[p] == 1 << 2]
    writes = [(5000, 0, 4000), (6140, 4, 1500), (6142, 1, 3000), (6143, 2, 2000),
              (6144, 3, 1000), (5800, pulled[0], 2000), (10238, 5, 2500)]
    thresholds = run_with_writes(loop, bins, masks, writes)
    assert [g.end_bin for g in loop.gates] == [4095, 8191, 16383]

    # Every write up to the new gate end is stepped with it, the one after replaces the step
    after = thresholds[6143 + 257]
    assert [int(after[p]) for p in (0, 4, 1, 2, 3)] == [3968, 1468, 2968, 1968, 1000]
    assert int(thresholds[6399, 2]) == 2000
    assert int(thresholds[6142, pulled[0]]) == 8144
    assert int(after[pulled[0]]) == 8112

    # No step follows the removed gate end
    assert int(thresholds[10239 + 257, 5]) == 2500
    assert int(thresholds[10239 + 257, 6]) == 8112
    assert int(thresholds[12287 + 257, 5]) == 2468
