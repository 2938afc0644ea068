#!/usr/bin/env bash
# Smoke test on the synthesized netlist
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: tb/run_netlist.sh [--netlist FILE --out DIR] [--bins N] [--case NAME] [+plusarg ...]" >&2
  echo "  --netlist FILE  simulate FILE instead of synthesizing syn/netlist_sim.tcl" >&2
  echo "  --out DIR       build and run in DIR under build/netlist (default build/netlist)" >&2
  echo "  --bins N        cut the case to its first N bins (default 3072)" >&2
  echo "  -j JOBS         build jobs (default 4)" >&2
  exit 2
}

name=night
bins=3072
netlist=""
out=build/netlist
jobs=4
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) [ $# -ge 2 ] || usage; netlist=$2; shift ;;
    --out) [ $# -ge 2 ] || usage; out=${2%/}; shift ;;
    --bins) [ $# -ge 2 ] || usage; bins=$2; shift ;;
    --case) [ $# -ge 2 ] || usage; name=$2; shift ;;
    -j) [ $# -ge 2 ] || usage; jobs=$2; shift ;;
    +*) plusargs+=("$1") ;;
    *) usage ;;
  esac
  shift
done
[[ "$bins" =~ ^[0-9]+$ ]] && [ "$bins" -ge 2560 ] || { echo "run_netlist: --bins must be 2560 or more" >&2; exit 2; }
[[ "$out" == build/netlist || "$out" == build/netlist/* ]] || { echo "run_netlist: --out must lie under build/netlist" >&2; exit 2; }
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || { echo "run_netlist: -j needs a number" >&2; exit 2; }

obj=$out/obj
cases=$out/case_$name
sim=$out/$name
mkdir -p "$out"
export TMPDIR=/tmp
export PYTHONPATH="$root/model${PYTHONPATH:+:$PYTHONPATH}"

fail() {
  echo "run_netlist: FAIL: $*"
  exit 1
}

elapsed() {
  echo $(( $(date +%s) - $1 ))
}

for tool in yosys yosys-config verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
datdir=$(yosys-config --datdir) || fail "yosys-config --datdir failed"
library=$datdir/ecp5/cells_sim.v
gates=$datdir/simcells.v
[ -f "$library" ] || fail "$library missing"
[ -f "$gates" ] || fail "$gates missing"

# Synthesize, unless the netlist is up to date with its inputs
if [ -z "$netlist" ]; then
  [ "$out" = build/netlist ] || fail "--out needs --netlist, the synthesis writes build/netlist"
  netlist=$out/sector_trigger_top.v
  sources=$(grep -v '^#' rtl/sources.f)
  key=$( { yosys -V; cat rtl/sources.f syn/netlist_sim.tcl $sources; } | sha256sum | cut -c1-16) \
    || fail "cannot key the synthesis"
  if [ -s "$netlist" ] && [ "$(cat "$out/key" 2>/dev/null)" = "$key" ]; then
    echo "run_netlist: netlist is up to date ($key)"
  else
    rm -f "$out/key" "$netlist"
    echo "run_netlist: synthesizing, log in $out/synth.log"
    start=$(date +%s)
    /usr/bin/time -f "%e s %M kB" -o "$out/synth.time" \
      yosys -q -l "$out/synth.log" -c syn/netlist_sim.tcl > /dev/null \
      || fail "synthesis failed, see $out/synth.log"
    [ -s "$netlist" ] || fail "synthesis wrote no netlist"
    echo "$key" > "$out/key"
    echo "run_netlist: synthesized in $(elapsed "$start") s ($(cat "$out/synth.time"))"
  fi
fi
[ -s "$netlist" ] || fail "$netlist missing or empty"

# Refuse a netlist with unmapped cells
# Tristate buffers stay as Yosys gates until place and route merges them into the pads, so
# they are simulated with the Yosys gate library.
unmapped=$(grep -oE '^\s*\\?\$[A-Za-z_]+' "$netlist" | tr -d ' \\' | sort -u | grep -vx '\$_TBUF_' | tr '\n' ' ')
[ -z "$unmapped" ] || fail "netlist has unmapped cells: $unmapped"
cells=$(grep -cE '^\s*(LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|DP16KD) ' "$netlist")
rams=$(grep -cE '^\s*DP16KD ' "$netlist")
echo "run_netlist: $netlist has $cells LUT4, FF, carry and RAM cells, $rams of them DP16KD"

# Rename the netlist's top level
# tb/netlist_top.sv takes the name sector_trigger_top, so that the testbench instantiates it
# unchanged, and drives the host bus through RGMII request frames.
grep -q '^module sector_trigger_top(' "$netlist" || fail "$netlist has no module sector_trigger_top"
sed 's/^module sector_trigger_top(/module sector_trigger_netlist(/' "$netlist" > "$out/sector_trigger_netlist.v" \
  || fail "cannot rename the netlist's top level"
netlist=$(realpath "$out/sector_trigger_netlist.v")

# Take DP16KD out of the cell library
# The library declares it as an empty black box, and sim/ecp5/DP16KD.v models it instead.
awk '/^\(\* blackbox \*\)$/ { held = $0; next }
     held != "" && /^module DP16KD/ { skip = 1; held = ""; next }
     held != "" { print held; held = "" }
     skip && /^endmodule/ { skip = 0; next }
     !skip' "$library" > "$out/cells_sim.v" || fail "cannot filter $library"
grep -q '^module DP16KD' "$out/cells_sim.v" && fail "DP16KD is still in the filtered cell library"
grep -q '^module DP16KD' "$library" || fail "$library has no DP16KD to replace"

# Generate the stimulus and cut it short
echo "run_netlist: generating $name, cut to $bins bins"
python3 -m sectortrig.case "$name" --out "$cases" > "$out/case.log" 2>&1 \
  || { cat "$out/case.log"; fail "stimulus generation failed"; }
for file in case.txt backplane.txt cable.txt accept.txt registers.txt schedule.txt; do
  [ -s "$cases/$file" ] || fail "$cases/$file missing"
done
total=$(awk '$1 == "bins" { print $2 }' "$cases/case.txt")
[ -n "$total" ] || fail "$cases/case.txt has no bins"
[ "$bins" -le "$total" ] || fail "$name has only $total bins"
grep -qvE '^[0-9]+ (end|write|read)( |$)|^#' "$cases/schedule.txt" \
  && fail "$name schedules link or clock actions, which a cut case cannot keep"
for file in backplane.txt cable.txt; do
  awk -v n="$bins" '/^#/ || $1 < n' "$cases/$file" > "$cases/$file.cut" && mv "$cases/$file.cut" "$cases/$file"
done
awk -v n="$bins" '/^#/ || $1 < n - 64' "$cases/accept.txt" > "$cases/accept.cut" && mv "$cases/accept.cut" "$cases/accept.txt"
awk -v n="$bins" '/^#/ { print; next } $2 == "end" { next } $1 < n - 160 { print } END { print n - 1, "end" }' \
  "$cases/schedule.txt" > "$cases/schedule.cut" && mv "$cases/schedule.cut" "$cases/schedule.txt"
sed -i "s/^bins .*/bins $bins/" "$cases/case.txt"
[ "$(grep -cv '^#' "$cases/backplane.txt")" -eq "$bins" ] || fail "cut backplane.txt has the wrong length"
[ "$(grep -cv '^#' "$cases/cable.txt")" -eq "$bins" ] || fail "cut cable.txt has the wrong length"

# Build the testbench around the netlist
# The testbench probes are taken from nets of the flattened top level, which the synthesis
# script keeps under their RTL names, and the readout probes from tb/netlist_top.sv, which
# renames the nets inside the frame FIFOs. The testbench drives the host bus ports of
# tb/netlist_top.sv, as in the RTL build with SECTOR_SIM_HOST.
tb_files=(tb/verilator.vlt tb/tb_case_pkg.sv tb/models/tb_master.sv tb/models/tb_backplane_board.sv
          tb/models/tb_cable.sv tb/models/tb_oscillator.sv tb/models/tb_hyperram.sv tb/netlist_top.sv tb/tb_top.sv)
probes=(-DSECTOR_SIM_HOST -DTB_HIER_SVH -DTB_CORE_CLK=dut.u_netlist.core_clk -DTB_CORE_RST=dut.u_netlist.core_rst[12]
        -DTB_CORE_RST_HELD=dut.u_netlist.core_rst_async
        -DTB_SYS_CLK=dut.u_netlist.sys_clk -DTB_SYS_RST=dut.u_netlist.sys_rst
        -DTB_CORE_ACK=dut.u_netlist.core_ack -DTB_TAP=dut.u_netlist -DTB_LINKS=dut.u_netlist -DTB_READOUT=dut)
library=$(realpath "$out/cells_sim.v")
# Compile the C++ without optimization. At -Os the build takes 60 to 85 minutes on four jobs
# against about 15 at -O0, and the run only 2 against 5 minutes.
verilator_args=(--binary --timing --timescale 1ps/1ps --top-module tb_top -CFLAGS -O0
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN
  -Itb -I"$datdir/ecp5" "${probes[@]}" -Mdir "$obj" -o Vtb_top
  "$netlist" "$library" "$gates" -f sim/ecp5/models.f sim/ecp5/DP16KD.v "${tb_files[@]}")
stamp=$( (verilator --version; echo "${verilator_args[*]}"
          sha1sum "$netlist" "$library" "$gates" "$datdir"/ecp5/*.vh sim/ecp5/* "${tb_files[@]}" tb/tb_hier.svh) \
        | sha1sum | cut -d' ' -f1)
if [ -x "$obj/Vtb_top" ] && [ "$(cat "$obj/.stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "run_netlist: testbench is up to date"
else
  rm -rf "$obj"
  mkdir -p "$obj"
  echo "run_netlist: verilating, log in $obj/build.log"
  start=$(date +%s)
  # Split the C++ into four groups per job. With one group per job the largest group holds
  # about 45 MB of C++ and keeps one core busy for over an hour.
  /usr/bin/time -f "%e s %M kB" -o "$out/build.time" verilator "${verilator_args[@]}" \
    --build-jobs "$jobs" --verilate-jobs "$jobs" --output-groups $((4 * jobs)) > "$obj/build.log" 2>&1 \
    || { tail -n 30 "$obj/build.log"; fail "build failed, see $obj/build.log"; }
  echo "$stamp" > "$obj/.stamp"
  echo "run_netlist: built in $(elapsed "$start") s ($(cat "$out/build.time"))"
fi

# Run the case
mkdir -p "$sim"
rm -f "$sim/tap.txt" "$sim/pins.txt" "$sim/latency.txt" "$sim/frames.txt" "$sim/readout.txt" "$sim/check.log"
echo "run_netlist: simulating $name, log in $sim/sim.log"
start=$(date +%s)
"$obj/Vtb_top" +case="$name" +case_dir="$cases" +out_dir="$sim" \
  +verilator+error+limit+1000000 +verilator+seed+1 "${plusargs[@]}" > "$sim/sim.log" 2>&1 &
pid=$!
trap 'kill "$pid" 2> /dev/null' EXIT
while kill -0 "$pid" 2> /dev/null; do
  sleep 60
  progress=$(grep -E '^\[tb\] (case bin|[0-9]+ (register_port_up_ns|core_up_ns|first_bin|waiting for the readout|[0-9]+ event frames))' "$sim/sim.log" | tail -n 1)
  echo "run_netlist: $(elapsed "$start") s ${progress:+: $progress}"
done
wait "$pid"
status=$?
trap - EXIT
echo "run_netlist: simulated in $(elapsed "$start") s, exit $status"

# Judge the testbench summary and its files
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$sim/sim.log" | tail -n 1)
problems=()
[ -n "$summary" ] || problems+=("simulation ended without a summary (exit $status)")
[ -n "$summary" ] && [ "$status" -ne 0 ] && problems+=("testbench: $summary (exit $status)")
[ -z "$summary" ] || [ "$status" -ne 0 ] || grep -q " 0 failed$" <<< "$summary" \
  || problems+=("testbench reported failures but exited 0: $summary")
host=$(grep -E '^\[host\] [0-9]+ posted writes, [0-9]+ failures' "$sim/sim.log" | tail -n 1)
[ -n "$host" ] || problems+=("the Ethernet host printed no summary")
grep -E '^\[host\] ' "$sim/sim.log"
grep -q '^\[host\] FAIL' "$sim/sim.log" && problems+=("the Ethernet host saw failed requests")
for file in tap.txt pins.txt latency.txt readout.txt; do
  [ -s "$sim/$file" ] || problems+=("$sim/$file missing or empty")
done
[ -f "$sim/frames.txt" ] || problems+=("$sim/frames.txt missing")
grep -E '^\[tb\] (register_setup|links_up_at_start|pin_tap|latency_limit|tap_continuity|readout_drained|tx_events_count|hram_model_errors|frame_fcs) ' "$sim/sim.log"
grep -E '^\[tb\] [0-9]+ (event_frames|readout_drain_bins) ' "$sim/sim.log"

# Compare the tap and the pins with the model
if [ -s "$sim/tap.txt" ]; then
  echo "run_netlist: checking against the model"
  python3 -m sectortrig.check "$name" --case-dir "$cases" --sim-dir "$sim" 2>&1 | tee "$sim/check.log"
  check_status=${PIPESTATUS[0]}
  [ "$check_status" -eq 0 ] || problems+=("model check failed (exit $check_status)")
  grep -q "^check $name: PASS: " "$sim/check.log" || problems+=("model check gave no PASS line")

  # Require at least one event frame equal to the model
  # A cut that holds no accepted event would pass the frame check without comparing a frame.
  compared=$(sed -nE "s/^check $name: frames: .*, ([0-9]+) equal to the model byte for byte.*/\1/p" "$sim/check.log")
  [ -n "$compared" ] || problems+=("model check printed no frame summary")
  [ -z "$compared" ] || [ "$compared" -ge 1 ] || problems+=("no event frame compared with the model")
fi

[ ${#problems[@]} -eq 0 ] || fail "$(IFS=';'; echo "${problems[*]}")"
echo "run_netlist: PASS: $summary"
