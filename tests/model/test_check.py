# Checker tests

import shutil

import numpy as np
import pytest

from sectortrig.case import write_case, write_model_outputs
from sectortrig.check import main as check_main
from sectortrig.taps import parse_tap


@pytest.fixture(scope="module")
def written(tmp_path_factory):
    root = tmp_path_factory.mktemp("cases")
    out = {}
    for name in ("night", "pull_board"):
        case, result = write_case(name, root / "case" / name)
        write_model_outputs(case, result, root / "sim" / name)
        out[name] = (root / "case" / name, root / "sim" / name)
    return out


def run_check(name, case_dir, sim_dir):
    return check_main([name, "--case-dir", str(case_dir), "--sim-dir", str(sim_dir)])


def copy_sim(source, target):
    shutil.copytree(source, target)
    return target


def edit_tap(sim_dir, edit):
    path = sim_dir / "tap.txt"
    lines = path.read_text().splitlines()
    edit(lines)
    path.write_text("\n".join(lines) + "\n")


def test_model_output_passes(written):
    for name, (case_dir, sim_dir) in written.items():
        assert run_check(name, case_dir, sim_dir) == 0


def test_corrupted_sum_fails(written, tmp_path, capsys):
    case_dir, sim_dir = written["night"]
    sim = copy_sim(sim_dir, tmp_path / "sim")

    def corrupt(lines):
        fields = lines[2500].split(" ")
        digit = fields[4][-1]
        fields[4] = fields[4][:-1] + ("0" if digit != "0" else "1")
        lines[2500] = " ".join(fields)

    edit_tap(sim, corrupt)
    assert run_check("night", case_dir, sim) == 1
    assert "sum19" in capsys.readouterr().out


def test_corrupted_hit_and_code_fail(written, tmp_path):
    case_dir, sim_dir = written["night"]
    for index in (5, 2):
        sim = copy_sim(sim_dir, tmp_path / f"sim{index}")

        def corrupt(lines, index=index):
            fields = lines[3000].split(" ")
            digit = int(fields[index][-1], 16)
            fields[index] = fields[index][:-1] + f"{digit ^ 1:x}"
            lines[3000] = " ".join(fields)

        edit_tap(sim, corrupt)
        assert run_check("night", case_dir, sim) == 1


def test_unparsable_line_and_missing_file_fail(written, tmp_path):
    case_dir, sim_dir = written["night"]
    sim = copy_sim(sim_dir, tmp_path / "bad")
    edit_tap(sim, lambda lines: lines.__setitem__(10, lines[10][:-3]))
    assert run_check("night", case_dir, sim) == 2

    sim = copy_sim(sim_dir, tmp_path / "missing")
    (sim / "pins.txt").unlink()
    assert run_check("night", case_dir, sim) == 2
    assert run_check("night", case_dir, tmp_path / "nothing") == 2


def test_mask_without_cause_fails(written, tmp_path):
    case_dir, sim_dir = written["night"]
    sim = copy_sim(sim_dir, tmp_path / "sim")
    tap = parse_tap(sim / "tap.txt")
    row = int(np.flatnonzero(tap["bins"] == 5000)[0])

    def mask_board(lines):
        fields = lines[row].split(" ")
        fields[1] = f"{int(fields[1], 16) | 2:03x}"
        lines[row] = " ".join(fields)

    edit_tap(sim, mask_board)
    assert run_check("night", case_dir, sim) == 1


def test_pulled_board_left_unmasked_fails(written, tmp_path):
    case_dir, sim_dir = written["pull_board"]
    sim = copy_sim(sim_dir, tmp_path / "sim")
    tap = parse_tap(sim / "tap.txt")
    row = int(np.flatnonzero(tap["bins"] == 5800)[0])

    def unmask(lines):
        fields = lines[row].split(" ")
        fields[1] = f"{int(fields[1], 16) & ~8:03x}"
        lines[row] = " ".join(fields)

    edit_tap(sim, unmask)
    assert run_check("pull_board", case_dir, sim) == 1


def test_threshold_511_case_catches_a_wrapping_compare():
    from sectortrig.case import Case
    from sectortrig.replay import replay
    from sectortrig.trigger import carry

    case = Case.load("threshold_511")
    bins, masks = case.predicted_timeline()
    result = replay(case.settings, case.link_codes(), bins, masks)
    top = np.flatnonzero(case.settings.threshold >> 4 == 511)
    assert len(top) == 96
    assert not result.hits[:, top].any()

    # A 9-bit compare wraps 511 + carry to 0 and would pass every nonzero sum
    fraction = case.settings.threshold[top] & 15
    wrapped = (511 + carry(bins[:, None], fraction[None, :])) % 512
    assert (result.sums[:, top] > wrapped).sum() > 100


def test_retraining_drift_never_masked_fails(tmp_path, capsys):
    case, result = write_case("drift_retrain", tmp_path / "case")
    write_model_outputs(case, result, tmp_path / "sim")
    assert run_check("drift_retrain", tmp_path / "case", tmp_path / "sim") == 0

    # Clear the mask of board 5 everywhere, as if it had never gone down
    def unmask(lines):
        for i, line in enumerate(lines):
            fields = line.split(" ")
            fields[1] = f"{int(fields[1], 16) & ~(1 << 5):03x}"
            lines[i] = " ".join(fields)

    edit_tap(tmp_path / "sim", unmask)
    capsys.readouterr()
    assert run_check("drift_retrain", tmp_path / "case", tmp_path / "sim") == 1
    assert "board 5 never masked" in capsys.readouterr().out


def test_drift_beyond_what_a_link_holds_is_refused():
    import json
    from sectortrig.case import CASE_SOURCE, Case

    spec = json.loads((CASE_SOURCE / "drift_hold.json").read_text())
    Case("drift_hold", spec)
    spec["drift"][0]["peak_ps"] = 801
    with pytest.raises(ValueError, match="exceeds"):
        Case("drift_hold", spec)
    spec["drift"][0].update(peak_ps=2500, retrain=True, shape="ramp")
    with pytest.raises(ValueError, match="beyond"):
        Case("drift_hold", spec)


def test_cable_read_after_a_core_release_fails(written, tmp_path, capsys):
    case_dir, sim_dir = written["night"]
    sim = copy_sim(sim_dir, tmp_path / "sim")

    # A core release at bin 3000 leaves every cable down until the mark of bin 4096
    with open(sim / "latency.txt", "a") as handle:
        handle.write("core_release_bin 3000\n")
    capsys.readouterr()
    assert run_check("night", case_dir, sim) == 1
    out = capsys.readouterr().out
    assert "cable 0 not masked" in out
    assert "codes:" in out


def test_link_downs_differing_or_missing_fail(written, tmp_path, capsys):
    case_dir, sim_dir = written["pull_board"]
    assert "register LINK_DOWNS_3 1" in (sim_dir / "readout.txt").read_text()
    for index, replacement in enumerate(("register LINK_DOWNS_3 0\n", "")):
        sim = copy_sim(sim_dir, tmp_path / f"sim{index}")
        path = sim / "readout.txt"
        path.write_text(path.read_text().replace("register LINK_DOWNS_3 1\n", replacement))
        capsys.readouterr()
        assert run_check("pull_board", case_dir, sim) == 1
        assert "LINK_DOWNS of board 3 reads" in capsys.readouterr().out


def test_stop_without_a_core_release_fails(tmp_path, capsys):
    case, result = write_case("reset_copy", tmp_path / "case")
    write_model_outputs(case, result, tmp_path / "sim")
    capsys.readouterr()
    assert run_check("reset_copy", tmp_path / "case", tmp_path / "sim") == 2
    assert "no core release logged" in capsys.readouterr().out


def test_accept_after_a_stop_away_from_a_mark_is_refused():
    import json
    from sectortrig.case import CASE_SOURCE, Case

    spec = json.loads((CASE_SOURCE / "relock_near_mark.json").read_text())
    assert {6204, 6216, 6232} <= set(Case("relock_near_mark", spec).accepts())
    spec["accepts_after_stop"] = [6400]
    with pytest.raises(ValueError, match="256 bins after a frame mark"):
        Case("relock_near_mark", spec).accepts()
