#!/usr/bin/env bash
# Whole-design synthesis, redone only when its inputs change
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/syn
netlist=$out/sector_trigger_top.json
mkdir -p "$out"

# key the netlist to the content of every input and to the tool version
sources=$(grep -v '^#' rtl/sources.f)
key=$( { yosys -V; cat rtl/sources.f syn/synth.tcl $sources; } | sha256sum | cut -c1-16)
if [ -f "$netlist" ] && [ -f "$out/key" ] && [ "$(cat "$out/key")" = "$key" ]; then
  echo "synth: netlist is up to date ($key)"
else
  rm -f "$out/key" "$netlist"
  echo "synth: running yosys, log in $out/synth.log"
  yosys -q -l "$out/synth.log" -c syn/synth.tcl
  [ -s "$netlist" ] || { echo "synth: FAIL: no netlist written"; exit 1; }
  echo "$key" > "$out/key"
fi
python3 scripts/report_synth.py "$out/stat.txt"
