#!/usr/bin/env bash
# Run one testbench case and check it against the model
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: tb/run_case.sh CASE [+plusarg ...]" >&2
  echo "  SECTOR_TB_TAG=name keeps the run in build/sim/name with its own copy of the stimulus" >&2
  echo "  SECTOR_TB_SOURCES=file.f replaces rtl/sources.f and sim/ecp5/models.f" >&2
  exit 2
}
[ $# -ge 1 ] || usage
name=$1
shift
plusargs=("$@")

fail() {
  echo "run_case ${tag:-$name}: FAIL: $*"
  exit 1
}

# +eth_host selects the bench that reaches the registers only through RGMII request frames
obj=build/sim/obj
build=()
for arg in "${plusargs[@]}"; do
  [ "$arg" = "+eth_host" ] && { obj=build/sim/obj_eth; build=(--eth); }
done
tag=${SECTOR_TB_TAG:-$name}
out=build/sim/$tag
cases=build/cases/$name
[ "$tag" = "$name" ] || cases=$out/case
mkdir -p "$obj" "$out"
export PYTHONPATH="$root/model${PYTHONPATH:+:$PYTHONPATH}"

# Generate the stimulus
[ -f "tests/cases/$name.json" ] || fail "tests/cases/$name.json not found"
echo "run_case $tag: generating the stimulus"
python3 -m sectortrig.case "$name" --out "$cases" || fail "stimulus generation failed"
for file in case.txt backplane.txt cable.txt accept.txt registers.txt schedule.txt; do
  [ -s "$cases/$file" ] || fail "$cases/$file missing"
done

# Build the bench once for all cases
"$root/tb/build_sim.sh" "${build[@]}" || fail "build failed"

# Run the case
rm -f "$out/tap.txt" "$out/pins.txt" "$out/latency.txt" "$out/frames.txt" "$out/readout.txt"
echo "run_case $tag: simulating"
set +e
"$obj/Vtb_top" +case="$name" +case_dir="$cases" +out_dir="$out" \
  +verilator+error+limit+1000000 +verilator+seed+1 "${plusargs[@]}" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
problems=()
[ -n "$summary" ] || problems+=("simulation ended without a summary (exit $status)")
[ -n "$summary" ] && [ "$status" -ne 0 ] && problems+=("testbench: $summary (exit $status)")
[ -z "$summary" ] || [ "$status" -ne 0 ] || grep -q " 0 failed$" <<< "$summary" \
  || problems+=("testbench reported failures but exited 0: $summary")
# Fail on an assertion error of the RTL, which leaves the summary and the exit status alone
assertions=$(grep -c '%Error' "$out/sim.log")
[ "$assertions" -eq 0 ] || problems+=("$assertions assertion errors in $out/sim.log")
for file in tap.txt pins.txt latency.txt readout.txt; do
  [ -s "$out/$file" ] || problems+=("$out/$file missing or empty")
done

# Compare with the model
if [ -s "$out/tap.txt" ]; then
  echo "run_case $tag: checking against the model"
  python3 -m sectortrig.check "$name" --case-dir "$cases" --sim-dir "$out" 2>&1 | tee "$out/check.log"
  check_status=${PIPESTATUS[0]}
  [ "$check_status" -eq 0 ] || problems+=("model check failed (exit $check_status)")
fi

[ ${#problems[@]} -eq 0 ] || fail "$(IFS=';'; echo "${problems[*]}")"
echo "run_case $tag: PASS: $summary"
