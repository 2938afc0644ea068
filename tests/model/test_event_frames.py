# Event frame expectation and check tests

import pytest

from sectortrig import frame as fr
from sectortrig import ring
from sectortrig.case import write_case
from sectortrig.check import Report
from sectortrig.event_frames import check_frames, predicted_frames, write_predicted_run


@pytest.fixture(scope="module")
def margin_case(tmp_path_factory):
    out = tmp_path_factory.mktemp("frames_margin")
    case, result = write_case("frames_margin", out)
    return case, result


def model_of(case, result):
    return predicted_frames(case.bins, result.bins, result.masks, result.codes, result.hits,
                            case.playout_delay, case.registers(), case.accepts(), case.events)


def test_margin_case_sends_at_36_and_drops_at_35(margin_case):
    model = model_of(*margin_case)
    fates = {event.number: (event.fate, event.margin) for event in model.events}
    assert fates[1] == (ring.SENT, 36)
    assert fates[2] == (ring.STALE, 35)
    assert model.dropped == 1 and 2 not in model.frames


def test_drop_is_flagged_once_and_the_clear_rebases_the_timestamp(margin_case):
    model = model_of(*margin_case)
    headers = {n: fr.parse_event_frame(data).header for n, data in model.frames.items()}
    assert headers[3].flags == fr.FLAG_DROPPED | 2 and headers[3].dropped == 1
    assert headers[4].flags == 0 and headers[4].dropped == 1

    # The clear lands in core bin 5804, so later timestamps count from bin 4096
    assert headers[4].timestamp == 6300 - 120 - 4096 and headers[0].timestamp == 2600 - 120


def write_run(sim_dir, case, model, change=None):
    sim_dir.mkdir(parents=True, exist_ok=True)
    write_predicted_run(sim_dir, case, model, change)


def run_check(case, result, sim_dir, bad=()):
    report = Report(case.name)
    registers = case.registers()
    check_frames(report, case.name, case.bins, case.accepts(), result.bins, result.masks,
                 result.codes, result.hits, case.playout_delay, registers, sim_dir, bad, (36, 35))
    return report


def test_check_passes_a_matching_run(margin_case, tmp_path):
    case, result = margin_case
    write_run(tmp_path, case, model_of(case, result))
    assert run_check(case, result, tmp_path).failures == {}


def test_check_fails_a_changed_code(margin_case, tmp_path):
    case, result = margin_case
    write_run(tmp_path, case, model_of(case, result), change=3)
    assert run_check(case, result, tmp_path).failures.get("frame_bytes") == 1


@pytest.mark.parametrize("bad", ["frame_bytes", "frame_counters", "frame_level", "frame_lost_flag"])
def test_check_fails_each_bad_expectation(margin_case, tmp_path, bad):
    case, result = margin_case
    write_run(tmp_path, case, model_of(case, result))
    assert bad in run_check(case, result, tmp_path, {bad}).failures


def test_check_fails_a_missing_frame_and_a_missing_file(margin_case, tmp_path):
    case, result = margin_case
    write_run(tmp_path, case, model_of(case, result))
    lines = (tmp_path / "frames.txt").read_text().splitlines()
    (tmp_path / "frames.txt").write_text("\n".join(lines[:-1]) + "\n")
    assert "frame_missing" in run_check(case, result, tmp_path).failures
    (tmp_path / "readout.txt").unlink()
    with pytest.raises(ValueError):
        run_check(case, result, tmp_path)


@pytest.mark.parametrize("taken", [False, True])
def test_hram_reset_excuses_only_a_frame_the_queue_had_taken(margin_case, tmp_path, taken):
    case, result = margin_case
    model = model_of(case, result)
    write_run(tmp_path, case, model)
    lines = (tmp_path / "frames.txt").read_text().splitlines()
    (tmp_path / "frames.txt").write_text("\n".join(lines[:-1]) + "\n")

    # Reset hram near the end, with or without the queue having taken every frame before it
    reset_bin = case.bins - 5
    log = [f"hram_reset {100_000 + reset_bin * 8000}", f"hram_release {100_000 + reset_bin * 8000 + 200_000}"]
    if taken:
        log.insert(0, f"released {reset_bin - 5} {len(model.frames)}")
    with open(tmp_path / "readout.txt", "a") as readout:
        readout.write("\n".join(log) + "\n")
    failures = run_check(case, result, tmp_path).failures
    assert ("frame_missing" in failures) != taken
