# DP16KD model against the RTL of the RAMs that it replaces

import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "signoff"
BUILD = ROOT / "build" / "signoff" / "dp16kd"


def run(command, **options):
    print("$ " + " ".join(map(str, command)))
    return subprocess.run(command, capture_output=True, text=True, **options)


def test_model_matches_rtl():
    for tool in ("yosys", "yosys-config", "verilator"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    BUILD.mkdir(parents=True, exist_ok=True)
    datdir = pathlib.Path(run(["yosys-config", "--datdir"]).stdout.strip())

    # Map the three RAM shapes to DP16KD and rename the netlist
    script = (f"read_slang {CASES / 'rams.sv'} --top rams\n"
              "synth_ecp5 -nowidelut -top rams\n"
              "rename rams rams_netlist\n"
              f"write_verilog -noattr {BUILD / 'rams_netlist.v'}\n")
    (BUILD / "synth.ys").write_text(script)
    result = run(["yosys", "-q", str(BUILD / "synth.ys")], timeout=300)
    assert result.returncode == 0, result.stderr
    netlist = (BUILD / "rams_netlist.v").read_text()
    assert netlist.count("DATA_WIDTH_A(32'd18)") == 2 and netlist.count("DATA_WIDTH_A(32'd36)") == 1
    assert netlist.count("DATA_WIDTH_A(32'd9)") == 1

    # Build with the cell library minus its DP16KD black box, as tb/run_netlist.sh does
    library = (datdir / "ecp5" / "cells_sim.v").read_text()
    start = library.index("(* blackbox *)\nmodule DP16KD")
    end = library.index("endmodule", start) + len("endmodule")
    (BUILD / "cells_sim.v").write_text(library[:start] + library[end:])
    result = run(["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "--top-module", "rams_tb",
                  "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", f"-I{datdir / 'ecp5'}",
                  "-Mdir", str(BUILD / "obj"), "-o", "Vrams_tb", "--build-jobs", "2",
                  str(CASES / "rams.sv"), str(BUILD / "rams_netlist.v"), str(BUILD / "cells_sim.v"),
                  str(datdir / "simcells.v"), str(ROOT / "sim" / "ecp5" / "DP16KD.v"), str(CASES / "rams_tb.sv")],
                 timeout=900)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]

    # Run and compare every cycle
    result = run([str(BUILD / "obj" / "Vrams_tb")], timeout=300)
    print(result.stdout)
    assert "rams_tb: 19997 checks, 0 mismatches" in result.stdout
