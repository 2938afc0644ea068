# Readout unit vectors and frame check tests

import pytest

from sectortrig import frame as fr
from sectortrig import readout_case as rc
from sectortrig import ring

CASES = sorted(path.stem for path in rc.CASE_SOURCE.glob("*.json"))


def small_case(**changes):
    spec = {"seed": 5, "clocks": 26000, "accept_latency": 120, "codes_lag": 24, "hits_lag": 28,
            "sector": 7, "accepts": [{"at": [21000, 21500, 22000, 24000]}]}
    spec.update(changes)
    return rc.ReadoutCase("small", spec)


@pytest.mark.parametrize("name", CASES)
def test_committed_cases_load(name):
    case = rc.ReadoutCase.load(name)
    assert case.accepts and case.accepts[0] >= case.first_accept
    assert case.codes.shape == (case.clocks, fr.CHANNELS) and case.codes.max() <= 15
    assert (case.ring_lag, case.ready_lag) == (case.codes_lag + 1, case.hits_lag + 1)


def test_data_lines_carry_channel_0_and_patch_0_in_the_lowest_bits(tmp_path):
    case = small_case()
    case.write(tmp_path)
    lines = [line.split() for line in (tmp_path / "data.txt").read_text().splitlines()
             if not line.startswith("#")]
    assert len(lines) == case.clocks
    for b in (0, 1234, case.clocks - 1):
        number, mask, codes, hits = lines[b]
        assert int(number) == b and int(mask, 16) == case.mask[b]
        codes = int(codes, 16)
        hits = int(hits, 16)
        assert [(codes >> (4 * c)) & 15 for c in range(fr.CHANNELS)] == list(case.codes[b])
        assert [bool(hits >> p & 1) for p in range(fr.PATCHES)] == list(case.hits[b])


def test_margin_case_sends_at_36_and_drops_at_35():
    case = rc.ReadoutCase.load("margin")
    model = rc.run_model(case, case.accepts, {}, [], drain=True)
    fates = {event.accept_clock: (event.fate, event.margin) for event in model.events}
    assert fates[24036] == (ring.SENT, 36)
    assert fates[30035] == (ring.STALE, 35)
    assert fates[36000] == fates[40000] == (ring.SENT, 36)
    assert fates[46000] == fates[50000] == (ring.STALE, 35)
    number, data = model.frames[-2]
    header = fr.parse_event_frame(data).header
    assert header.dropped == 3 and header.flags == fr.FLAG_DROPPED


def test_outlive_case_overflows_the_accept_fifo():
    case = rc.ReadoutCase.load("outlive")
    model = rc.run_model(case, case.accepts, {}, [], drain=True)
    assert model.counts[ring.OVERFLOW] > 0

    # Frames given back one per 940 clocks, as a HyperRAM that only writes, leave events stale
    slow = rc.run_model(case, case.accepts, {}, [], drain=940)
    assert slow.counts[ring.STALE] > 0
    assert all(not event.corrupt for event in slow.events if event.fate == ring.SENT)


def test_core_reset_loses_the_waiting_events_and_keeps_the_numbers():
    case = small_case(accepts=[{"burst": {"at": 21000, "count": 5, "gap": 1}}, {"at": [24000]}])
    reset = (21060, 21080)
    model = rc.run_model(case, case.accepts, {}, [reset], restarted_changes=[(21080, 1)], drain=True)
    assert model.lost == [1, 2, 3, 4]
    assert [number for number, _ in model.frames] == [0, 5]
    header = fr.parse_event_frame(model.frames[1][1]).header
    assert header.event == 5 and header.dropped == 4
    assert header.flags == 2 | fr.FLAG_DROPPED
    assert model.counts[ring.RESET] == 4 and model.dropped == 4
    epoch = 21080 // 2048 * 2048
    assert header.timestamp == 24000 - 120 - epoch


def test_latency_change_applies_from_the_clock_after_its_own():
    case = small_case(accepts=[{"at": [21000, 21499, 21500, 21501, 24000]}],
                      schedule=[{"clock": 21500, "action": "latency", "args": [300]}])
    model = rc.run_model(case, case.accepts, {}, [], drain=True)
    bins = [event.event_bin for event in model.events]
    assert bins == [21000 - 120, 21499 - 120, 21500 - 120, 21501 - 300, 24000 - 300]


@pytest.mark.parametrize("offset", range(47, 56))
def test_core_reset_drops_a_record_up_to_its_publish(offset):
    case = small_case(accepts=[{"at": [21000, 24000]}])
    first = rc.run_model(case, case.accepts, {}, [], drain=True)
    start = first.decisions[0][1]
    reset = (start + offset, start + offset + 20)
    model = rc.run_model(case, case.accepts, {}, [reset], drain=True)
    lost = offset <= ring.PUBLISH_CLOCKS
    assert model.lost == ([0] if lost else [])
    assert [number for number, _ in model.frames] == ([1] if lost else [0, 1])
    header = fr.parse_event_frame(model.frames[-1][1]).header
    assert header.dropped == int(lost) and bool(header.flags & fr.FLAG_DROPPED) == lost


def test_released_count_wraps_and_moves_back_one_clock():
    records = [(100, 1), (150, 3), (400, 255), (401, 0), (500, 2)]
    taken = rc.taken_from_released(records)
    assert taken == {99: 1, 149: 2, 399: 252, 400: 1, 499: 2}


def test_taken_beyond_published_is_an_error():
    case = small_case()
    with pytest.raises(RuntimeError):
        rc.run_model(case, case.accepts, {21001: 1}, [])


def test_queue_levels_from_the_log():
    case = small_case()
    model = rc.run_model(case, case.accepts, {}, [], drain=True)
    frames = [(number, fr.set_queue_level(data, 1)) for number, data in model.frames]
    traffic = rc.queue_levels(rc.hram_burst_lines(frames))
    assert [record.event for record in traffic.records] == [number for number, _ in frames]
    assert all(record.level == 1 and record.expected == 1 for record in traffic.records)
    assert not traffic.lost and not any(record.flagged for record in traffic.records)

    # Two writes before the first read leave two records in the queue
    lines = rc.hram_burst_lines(frames)
    late_read = lines[2][:3] + [str(int(lines[2][3]) + 30000), str(int(lines[2][4]) + 30000)]
    lines = [lines[0], lines[1], lines[3], lines[4], late_read, lines[5]]
    records = rc.queue_levels(lines).records
    assert [record.expected for record in records] == [1, 2]


def test_hram_reset_loses_the_stored_records_and_flags_the_next():
    case = small_case()
    model = rc.run_model(case, case.accepts, {}, [], drain=True)
    frames = [(number, fr.set_queue_level(data, 1)) for number, data in model.frames]
    lines = rc.hram_burst_lines(frames)

    # Records 0 and 1 stored, record 2 cut in its second burst by the reset and stored again
    cut = lines[7][:3] + [str(int(lines[7][3]) + 20000), str(int(lines[7][4]) + 20000)]
    stored = [lines[0], lines[1], lines[3], lines[4], lines[6], cut]
    reset_ps = int(cut[3]) + 100
    again = [[field for field in line] for line in lines[6:9]]
    for line in again:
        line[3] = str(int(line[3]) + 200000)
        line[4] = str(int(line[4]) + 200000)
    traffic = rc.queue_levels(stored + again, [reset_ps])
    assert traffic.lost == [frames[0][0], frames[1][0]]
    assert [record.expected for record in traffic.records] == [1, 2, 3, 1]
    assert [record.flagged for record in traffic.records] == [False, False, False, True]


def fake_run(case, out, level=1, flip=None):
    """Testbench output files as a correct design would write them."""
    model = rc.run_model(case, case.accepts, {}, [], drain=True)
    frames = [(number, fr.set_queue_level(data, level)) for number, data in model.frames]
    lines = rc.hram_burst_lines(frames)
    (out / "hram.log").write_text("\n".join(" ".join(line) for line in lines) + "\n")
    (out / "accepted.txt").write_text("\n".join(str(c) for c in case.accepts) + "\n")
    released = [(clock + 1, index + 1) for index, (clock, _) in enumerate(
        (event.decision_clock + ring.PUBLISH_CLOCKS, event) for event in model.events if event.fate == ring.SENT)]
    (out / "released.txt").write_text("\n".join(f"{c} {n % 256}" for c, n in released) + "\n")
    (out / "resets.txt").write_text("")
    (out / "counters.txt").write_text(f"events {model.next_event}\ndropped {model.dropped}\nqueue_dropped 0\n"
                                      "queue_lost 0\n")
    packets = []
    for index, (number, data) in enumerate(frames):
        if flip is not None and index == flip[0]:
            data = bytearray(data)
            data[flip[1]] ^= 0x01
            data = bytes(data)
        packets.append(f"{1000 + 20000 * index} {data.hex()}")
    (out / "frames.txt").write_text("\n".join(packets) + "\n")


def test_check_passes_a_correct_run(tmp_path):
    case = small_case()
    fake_run(case, tmp_path)
    result = rc.check_run(case, tmp_path)
    assert result.failed == 0 and result.passed > 0, result.lines


@pytest.mark.parametrize("position", [0, 20, 34, 700, fr.OFFSET_FCS + 1])
def test_check_fails_a_changed_byte(tmp_path, position):
    case = small_case()
    fake_run(case, tmp_path, flip=(1, position))
    result = rc.check_run(case, tmp_path)
    assert result.failed > 0


@pytest.mark.parametrize("bad", ["frame_bytes", "queue_level", "counters", "queue_lost", "lost_flag"])
def test_check_fails_each_planted_fault(tmp_path, bad):
    case = small_case()
    fake_run(case, tmp_path)
    result = rc.check_run(case, tmp_path, bad={bad})
    assert any(line.startswith(f"FAIL {bad}") for line in result.lines), result.lines


def test_check_fails_a_missing_frame_and_a_missing_file(tmp_path):
    case = small_case()
    fake_run(case, tmp_path)
    lines = (tmp_path / "frames.txt").read_text().splitlines()
    (tmp_path / "frames.txt").write_text("\n".join(lines[1:]) + "\n")
    result = rc.check_run(case, tmp_path)
    assert any(line.startswith("FAIL frames_complete") for line in result.lines)
    (tmp_path / "hram.log").unlink()
    with pytest.raises(rc.ReadoutCaseError):
        rc.check_run(case, tmp_path)


def test_schedule_file_carries_pause_frames(tmp_path):
    case = small_case(schedule=[{"clock": 20000, "action": "pause", "args": [3000]}])
    case.write(tmp_path)
    line = [l for l in (tmp_path / "schedule.txt").read_text().splitlines() if "pause" in l][0]
    clock, action, data = line.split()
    assert int(clock) == 20000 and action == "pause"
    assert fr.decode_pause(bytes.fromhex(data), fr.PAUSE_ADDRESS) == 3000


def drop_record(out, index, counted):
    """Remove one record from the HyperRAM log and the frames, as a full queue would."""
    lines = (out / "hram.log").read_text().splitlines()
    (out / "hram.log").write_text("\n".join(lines[:3 * index] + lines[3 * index + 3:]) + "\n")
    frames = (out / "frames.txt").read_text().splitlines()
    (out / "frames.txt").write_text("\n".join(frames[:index] + frames[index + 1:]) + "\n")
    counters = (out / "counters.txt").read_text().replace("queue_dropped 0", f"queue_dropped {counted}")
    (out / "counters.txt").write_text(counters)


def test_check_takes_counted_drops_of_a_short_queue(tmp_path):
    case = small_case(queue_slots=1)
    fake_run(case, tmp_path)
    drop_record(tmp_path, 2, 1)
    result = rc.check_run(case, tmp_path)
    assert result.failed == 0, result.lines


@pytest.mark.parametrize("slots, counted, failing", [(1, 0, "counters"), (rc.QUEUE_SLOTS, 1, "queue_drops")])
def test_check_fails_uncounted_or_unexpected_drops(tmp_path, slots, counted, failing):
    case = small_case(queue_slots=slots)
    fake_run(case, tmp_path)
    drop_record(tmp_path, 2, counted)
    result = rc.check_run(case, tmp_path)
    assert any(line.startswith(f"FAIL {failing}") for line in result.lines), result.lines
