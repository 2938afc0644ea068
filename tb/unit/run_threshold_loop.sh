#!/usr/bin/env bash
# Threshold loop unit testbench
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: tb/unit/run_threshold_loop.sh [--selftest] [--dut FILE] [CASE ...]" >&2
  echo "  CASE is a name in tests/cases/loop/ (default: every case there)" >&2
  echo "  --dut FILE compiles FILE in place of rtl/threshold_loop*.sv" >&2
  exit 2
}
selftest=0
dut=""
cases=()
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) selftest=1 ;;
    --dut) [ $# -ge 2 ] || usage; dut=$2; shift ;;
    -*) usage ;;
    *) cases+=("$1") ;;
  esac
  shift
done

out=build/unit/threshold_loop
obj=$out/obj
mkdir -p "$obj"

fail() {
  echo "run_threshold_loop: FAIL: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"

# Collect the sources, packages first
sources=(rtl/gen/geometry_pkg.sv rtl/trigger_path_pkg.sv)
if [ -n "$dut" ]; then
  echo "run_threshold_loop: note: $dut compiled in place of rtl/threshold_loop.sv"
  sources+=("$dut")
else
  sources+=(rtl/threshold_loop.sv)
  for file in rtl/threshold_loop_*.sv; do
    [ -e "$file" ] && sources+=("$file")
  done
fi
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file missing"
done

# Collect the cases
if [ ${#cases[@]} -eq 0 ]; then
  for file in tests/cases/loop/*.json; do
    [ -e "$file" ] && cases+=("$(basename "$file" .json)")
  done
fi
[ ${#cases[@]} -gt 0 ] || fail "no case in tests/cases/loop/"
for name in "${cases[@]}"; do
  [ -f "tests/cases/loop/$name.json" ] || fail "tests/cases/loop/$name.json missing"
done

# Build
echo "run_threshold_loop: verilating ${sources[*]}"
rm -rf "$obj"
mkdir -p "$obj"
start=$(date +%s)
verilator --binary --timing --timescale 1ps/1ps --top-module tb_threshold_loop \
  -Mdir "$obj" -o Vtb_threshold_loop -j 2 -CFLAGS -O1 \
  rtl/lint.vlt tb/verilator.vlt "${sources[@]}" tb/unit/tb_threshold_loop.sv \
  >"$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; fail "build failed, see $out/build.log"; }
echo "run_threshold_loop: built in $(( $(date +%s) - start )) s"

# Write the vectors of one case
generate() {
  local name=$1 vectors=$2
  shift 2
  python3 tb/unit/threshold_loop_vectors.py "$@" "tests/cases/loop/$name.json" "$vectors" ||
    fail "vector generation failed for $name"
  [ -s "$vectors" ] || fail "$vectors is empty"
}

# Run one vector file, print the exit status and the summary line
simulate() {
  local vectors=$1 log=$2 show=$3
  shift 3
  local status
  if [ "$show" -eq 1 ]; then
    timeout 1800 "$obj/Vtb_threshold_loop" "+vectors=$vectors" "$@" 2>&1 | tee "$log" >&2
    status=${PIPESTATUS[0]}
  else
    timeout 1800 "$obj/Vtb_threshold_loop" "+vectors=$vectors" "$@" >"$log" 2>&1
    status=$?
  fi
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  [ -n "$summary" ] || summary="no summary line"
  echo "$status|$summary"
}

if [ "$selftest" -eq 0 ]; then
  failures=0
  for name in "${cases[@]}"; do
    echo "run_threshold_loop: case $name"
    generate "$name" "$out/$name.vec"
    result=$(simulate "$out/$name.vec" "$out/$name.log" 1)
    status=${result%%|*}
    summary=${result#*|}
    read -r passed _ failed _ <<<"$summary"
    assertions=$(grep -c '%Error: .*Assertion failed' "$out/$name.log")
    if [ "$assertions" -ne 0 ]; then
      echo "run_threshold_loop: case $name FAIL: $assertions assertion errors, $summary, exit $status"
      failures=$((failures + 1))
    elif [ "$summary" = "no summary line" ]; then
      echo "run_threshold_loop: case $name FAIL: no summary line, exit $status"
      failures=$((failures + 1))
    elif [ "$status" -ne 0 ] || [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
      echo "run_threshold_loop: case $name FAIL: $summary, exit $status"
      failures=$((failures + 1))
    else
      echo "run_threshold_loop: case $name PASS: $summary"
    fi
  done
  [ "$failures" -eq 0 ] || fail "$failures of ${#cases[@]} cases failed"
  echo "run_threshold_loop: PASS, ${#cases[@]} cases"
  exit 0
fi

# Failures of one check in a log's result table
failures_of() {
  awk -v name="$2" '$1 == "[tb_threshold_loop]" && NF == 4 && $2 == name && $4 ~ /^[0-9]+$/ \
    { total += $4 } END { print total + 0 }' "$1"
}

# Every planted fault must add failures to its own check. The main case is used because its
# steps are not all clamped, so a wrong gain shows.
name=${cases[0]}
for candidate in "${cases[@]}"; do
  [ "$candidate" = main ] && name=main
done
faults=("threshold|threshold" "hits|hits" "count|read_count" "read_threshold|read_threshold"
        "gain|threshold")
echo "run_threshold_loop: self-test on $name, each planted fault must add failures to its check"
generate "$name" "$out/selftest_base.vec" --quiet
base_log=$out/selftest_base.log
result=$(simulate "$out/selftest_base.vec" "$base_log" 0)
grep -q "^\[tb_threshold_loop\] check " "$base_log" || fail "no result table in $base_log"
echo "run_threshold_loop:   baseline ${result#*|}"
missed=0
for entry in "${faults[@]}"; do
  IFS='|' read -r fault check <<<"$entry"
  vectors=$out/selftest_$fault.vec
  log=$out/selftest_$fault.log
  generate "$name" "$vectors" --quiet --corrupt "$fault"
  result=$(simulate "$vectors" "$log" 0)
  status=${result%%|*}
  before=$(failures_of "$base_log" "$check")
  after=$(failures_of "$log" "$check")
  if grep -q "^\[tb_threshold_loop\] check " "$log" && [ "$status" -ne 0 ] && [ "$after" -gt "$before" ]; then
    echo "run_threshold_loop:   caught  $fault: $check failures $before -> $after"
  else
    echo "run_threshold_loop:   MISSED  $fault: $check failures $before -> $after, exit $status, ${result#*|}"
    missed=$((missed + 1))
  fi
  rm -f "$vectors"
done

# Reads faster than the register access allows must fire both sweep assertions of the loop.
# The error limit lets the run go on past the first one.
vectors=$out/selftest_sweep_reads.vec
log=$out/selftest_sweep_reads.log
generate "$name" "$vectors" --quiet --corrupt sweep_reads
result=$(simulate "$vectors" "$log" 0 +verilator+error+limit+1000000)
base_errors=$(grep -c '%Error: .*Assertion failed' "$base_log")
bound=$(grep -c 'register reads in one sweep' "$log")
late=$(grep -c 'load due while' "$log")
if [ "$base_errors" -eq 0 ] && [ "$bound" -gt 0 ] && [ "$late" -gt 0 ]; then
  echo "run_threshold_loop:   caught  sweep_reads: read bound fired $bound times, late load $late times"
else
  echo "run_threshold_loop:   MISSED  sweep_reads: read bound fired $bound times, late load $late times, $base_errors assertion errors in the baseline"
  missed=$((missed + 1))
fi
rm -f "$vectors"

[ "$missed" -eq 0 ] || fail "$missed planted faults were not caught"
echo "run_threshold_loop: self-test PASS, every planted fault was caught"
