#!/usr/bin/env bash
# Trigger path unit testbench
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: tb/unit/run_trigger_path.sh [--selftest] [+seed=N] [+cases=a,b] [+plusarg ...]" >&2
  exit 2
}
selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
for arg in "$@"; do
  case "$arg" in +*) ;; *) usage ;; esac
done

out=build/unit/trigger_path
obj=$out/obj
mkdir -p "$obj"

fail() {
  echo "run_trigger_path: FAIL: $*"
  exit 1
}

# Take the trigger path files from the RTL list, packages first
wanted=(rtl/gen/geometry_pkg.sv rtl/trigger_path_pkg.sv rtl/channel_delay_clip.sv
        rtl/patch_slice.sv rtl/trigger_path.sv)
[ -f rtl/sources.f ] || fail "rtl/sources.f missing"
listed=$(grep -v -e '^\s*#' -e '^\s*//' rtl/sources.f)
sources=()
for file in "${wanted[@]}"; do
  [ -f "$file" ] || fail "$file missing"
  if ! grep -qx "$file" <<<"$listed"; then
    echo "run_trigger_path: note: $file is not listed in rtl/sources.f, compiled anyway"
  fi
  sources+=("$file")
done

# Build
echo "run_trigger_path: verilating"
start=$(date +%s)
verilator --binary --timing --timescale 1ps/1ps --top-module tb_trigger_path \
  -Mdir "$obj" -o Vtb_trigger_path -j 4 -CFLAGS -O1 \
  rtl/lint.vlt tb/verilator.vlt "${sources[@]}" tb/unit/tb_trigger_path.sv \
  >"$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; fail "build failed, see $out/build.log"; }
echo "run_trigger_path: built in $(( $(date +%s) - start )) s"

# Run once and judge the summary line
run() {
  local log=$1
  shift
  "$obj/Vtb_trigger_path" "$@" >"$log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  [ -n "$summary" ] || summary="no summary line"
  echo "$status|$summary"
}

if [ "$selftest" -eq 0 ]; then
  log=$out/run.log
  echo "run_trigger_path: running"
  "$obj/Vtb_trigger_path" "$@" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  [ -n "$summary" ] || fail "no summary line in $log"
  read -r passed _ failed _ <<<"$summary"
  [ "$status" -eq 0 ] || fail "simulation exited with $status ($summary)"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ] || fail "$summary"
  echo "run_trigger_path: PASS ($summary)"
  exit 0
fi

# Every planted fault must add failures to its own check
faults=(
  "codes|delay_0_15|+corrupt=codes"
  "sum7|delay_0_15|+corrupt=sum7"
  "sum19|delay_0_15|+corrupt=sum19"
  "hits|delay_0_15|+corrupt=hits"
  "trigger|patch_enable|+corrupt=trigger"
  "tag_step|delay_0_15|+corrupt=codes_bin"
  "latency|delay_0_15|+corrupt=hits_bin"
  "tag_step|delay_0_15|+corrupt=trigger_bin"
  "trigger_depth|none|+corrupt=trigger_depth"
  "reset_trigger|reset|+corrupt=reset_trigger"
  "bin_next|delay_0_15|+corrupt=bin_next"
  "no_hits|max_sums|+corrupt=no_hits"
  "max_sum|max_sums|+corrupt=max_sum"
  "carry_count|carry_sweep|+corrupt=carry_count"
  "armed_low|armed_low|+corrupt=trigger_zero"
  "enable_off|patch_enable|+corrupt=trigger_zero"
  "geometry|none|+corrupt=geometry"
  "hits|carry_sweep|+bad_carry"
  "codes|delay_0_15|+bad_delay_timing"
  "timing|armed_low,patch_enable|+corrupt=settings_lag"
)

# Failures of the checks whose names contain a word
failures_of() {
  awk -v word="$2" '$1 == "[tb_trigger_path]" && NF == 4 && index($2, word) && $4 ~ /^[0-9]+$/ \
    { total += $4 } END { print total + 0 }' "$1"
}

declare -A baseline
missed=0
echo "run_trigger_path: self-test, each planted fault must add failures to its check"
for entry in "${faults[@]}"; do
  IFS='|' read -r check cases plusargs <<<"$entry"
  if [ -z "${baseline[$cases]:-}" ]; then
    log=$out/selftest_base_${cases//,/_}.log
    result=$(run "$log" "+cases=$cases")
    grep -q "^\[tb_trigger_path\] check " "$log" || fail "no result table in $log"
    baseline[$cases]=$log
  fi
  log=$out/selftest_${plusargs//[^a-z0-9_]/_}_${cases//,/_}.log
  # shellcheck disable=SC2086
  result=$(run "$log" "+cases=$cases" $plusargs)
  status=${result%%|*}
  summary=${result#*|}
  before=$(failures_of "${baseline[$cases]}" "$check")
  after=$(failures_of "$log" "$check")
  if grep -q "^\[tb_trigger_path\] check " "$log" && [ "$status" -ne 0 ] && [ "$after" -gt "$before" ]; then
    echo "run_trigger_path:   caught  $plusargs on $cases: $check failures $before -> $after"
  else
    echo "run_trigger_path:   MISSED  $plusargs on $cases: $check failures $before -> $after, exit $status, $summary"
    missed=$((missed + 1))
  fi
done
[ "$missed" -eq 0 ] || fail "$missed planted faults were not caught"
echo "run_trigger_path: self-test PASS, every planted fault was caught"
