#!/usr/bin/env bash
# Readout chain unit testbench
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: tb/unit/run_readout.sh [--selftest] [-j N] [CASE ...]" >&2
  echo "  CASE is a name in tests/cases/readout/ (default: every case there)" >&2
  exit 2
}
selftest=0
jobs=4
cases=()
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) selftest=1 ;;
    -j) [ $# -ge 2 ] || usage; jobs=$2; shift ;;
    -*) usage ;;
    *) cases+=("$1") ;;
  esac
  shift
done

out=build/readout-tb
mkdir -p "$out"

fail() {
  echo "run_readout: FAIL: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"

sources=(rtl/cdc.sv rtl/clock_reset.sv rtl/eth_pkg.sv rtl/rgmii_rx.sv rtl/rgmii_tx.sv rtl/eth_rx.sv rtl/eth_request_fifo.sv
         rtl/eth_bridge.sv rtl/eth_tx.sv rtl/eth_mac.sv rtl/frame_fifo.sv rtl/event_builder.sv
         rtl/hyperram_phy.sv rtl/hyperram_queue.sv rtl/event_source.sv)
models=(sim/ecp5/DELAYF.v sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v sim/ecp5/EHXPLLL.sv sim/ecp5/DCCA.v)
for file in "${sources[@]}" "${models[@]}" tb/models/tb_hyperram.sv tb/unit/tb_readout.sv; do
  [ -f "$file" ] || fail "$file missing"
done

if [ ${#cases[@]} -eq 0 ]; then
  for file in tests/cases/readout/*.json; do
    [ -e "$file" ] && cases+=("$(basename "$file" .json)")
  done
fi
[ ${#cases[@]} -gt 0 ] || fail "no case in tests/cases/readout/"
for name in "${cases[@]}"; do
  [ -f "tests/cases/readout/$name.json" ] || fail "tests/cases/readout/$name.json missing"
done

# Build one variant of the bench
build() {
  local name=$1
  shift
  local obj=$out/obj_$name
  echo "run_readout: verilating the $name bench"
  rm -rf "$obj"
  mkdir -p "$obj"
  local start
  start=$(date +%s)
  verilator --binary --timing --timescale 1ps/1ps --top-module tb_readout "$@" \
    -Mdir "$obj" -o Vtb_readout -j 4 -CFLAGS -O1 -Wno-fatal \
    rtl/lint.vlt tb/verilator.vlt "${models[@]}" "${sources[@]}" tb/models/tb_hyperram.sv tb/unit/tb_readout.sv \
    >"$out/build_$name.log" 2>&1 || { tail -n 40 "$out/build_$name.log"; fail "build failed, see $out/build_$name.log"; }
  echo "run_readout: built the $name bench in $(( $(date +%s) - start )) s"
}

# Write the vectors of one case
write_vectors() {
  local name=$1
  PYTHONPATH=model python3 -m sectortrig.readout_case write "$name" --out "$out/cases/$name" \
    >"$out/write_$name.log" 2>&1 || { cat "$out/write_$name.log"; fail "vectors of $name failed"; }
  tail -n 1 "$out/write_$name.log" | sed 's/^/run_readout: /'
}

# Run a step in the background, leaving its exit status in a file
# A step that fails leaves no file, and wait -n below would lose the status otherwise.
background() {
  local status=$1
  shift
  rm -f "$status"
  ( "$@" && echo 0 > "$status" ) &
}
succeeded() {
  [ "$(cat "$1" 2>/dev/null)" = 0 ]
}

# A case that shortens the queue runs on its own build
slots_of() {
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("queue_slots", ""))' \
    "tests/cases/readout/$1.json"
}

# Start the builds, then write the vectors beside them, jobs at a time
background "$out/build_design.status" build design
variants=(design)
built=" "
for name in "${cases[@]}"; do
  slots=$(slots_of "$name")
  if [ -n "$slots" ] && [[ "$built" != *" $slots "* ]]; then
    background "$out/build_slots$slots.status" build "slots$slots" -GQUEUE_SLOTS="$slots"
    variants+=("slots$slots")
    built="$built$slots "
  fi
done
for name in "${cases[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  background "$out/write_$name.status" write_vectors "$name"
done
wait
for variant in "${variants[@]}"; do
  succeeded "$out/build_$variant.status" || fail "build of the $variant bench failed, see $out/build_$variant.log"
done
for name in "${cases[@]}"; do
  succeeded "$out/write_$name.status" || fail "vectors of $name failed, see $out/write_$name.log"
done

# Run one bench, then the model check, and print one result line
# The status is 0 only when the bench and the model check both pass.
run_one() {
  local label=$1 obj=$2 name=$3
  shift 3
  local dir=$out/runs/$label
  rm -rf "$dir"
  mkdir -p "$dir"
  local start status summary check_summary
  start=$(date +%s)
  # A plusarg given first wins, so the planted ones go ahead of the defaults
  stdbuf -oL "$obj/Vtb_readout" "$@" +case_dir="$out/cases/$name" +out_dir="$dir" +hram_log="$dir/hram.log" \
    +verilator+error+limit+1000000 >"$dir/sim.log" 2>&1
  status=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/sim.log" | tail -n 1)
  [ -n "$summary" ] || summary="no summary line"
  PYTHONPATH=model python3 -m sectortrig.readout_case check "$name" --sim "$dir" >"$dir/check.log" 2>&1
  local check_status=$?
  check_summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/check.log" | tail -n 1)
  [ -n "$check_summary" ] || check_summary="no summary line"
  echo "$label|$status|$summary|$check_status|$check_summary|$(( $(date +%s) - start ))"
}

failures_of() {
  awk -v name="$2" '$1 == "[tb_readout]" && $2 == "check" && $3 == name { print $5 }' "$1" | tail -n 1
}

# Runs: every case at the longest read delay, and the random case and the retraining after an
# hram reset also at the shortest
runs=()
for name in "${cases[@]}"; do
  variant=design
  slots=$(slots_of "$name")
  [ -n "$slots" ] && variant=slots$slots
  runs+=("${name}_max|$variant|$name|+hram_read_delay=max")
  case "$name" in
    random|reset_hram) runs+=("${name}_min|design|$name|+hram_read_delay=min") ;;
  esac
done

run_list() {
  local results=$1
  shift
  : >"$results"
  local running=0
  for entry in "$@"; do
    IFS='|' read -r label variant name plusargs <<<"$entry"
    # shellcheck disable=SC2086
    run_one "$label" "$out/obj_$variant" "$name" $plusargs >>"$results" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
  wait
}

if [ "$selftest" -eq 0 ]; then
  echo "run_readout: running ${#runs[@]} runs on $jobs jobs"
  run_list "$out/results.txt" "${runs[@]}"
  failed=0
  while IFS='|' read -r label status summary check_status check_summary seconds; do
    if [ "$status" -eq 0 ] && [ "$check_status" -eq 0 ]; then
      echo "run_readout:   PASS $label: bench $summary, model check $check_summary ($seconds s)"
    else
      echo "run_readout:   FAIL $label: bench exit $status, $summary, model check exit $check_status, $check_summary ($seconds s), see $out/runs/$label"
      grep -E 'FAIL|ERROR' "$out/runs/$label/sim.log" "$out/runs/$label/check.log" | head -n 8 | sed 's/^/run_readout:     /'
      failed=$((failed + 1))
    fi
  done <"$out/results.txt"
  [ "$failed" -eq 0 ] || fail "$failed of ${#runs[@]} runs failed"
  echo "run_readout: PASS, ${#runs[@]} runs"
  exit 0
fi

# Every planted fault must make its own check fail
build word_pointer -GPLANT_WORD_POINTER=1

faults=(
  "hram_protocol|margin|+bad=hram_protocol"
  "hram_protocol|margin|+hram_read_delay_ps=6000"
  "hram_model|margin|+bad=hram_refresh"
  "hram_model|margin|+bad=hram_setup"
  "hram_model|margin|+bad=hram_latency"
  "tx_preamble|margin|+bad=tx_preamble"
  "tx_gap|margin|+bad=tx_gap"
  "tx_error_free|margin|+bad=tx_error_free"
  "gray_count|margin|+bad=gray_count"
  "drain_complete|margin|+bad=drain_complete"
  "queue_trained|margin|+bad=queue_trained"
  "high_water|pause|+bad=high_water"
  "busy_high|pause|+bad=busy_high"
  "core_idle_in_reset|reset_core|+bad=core_idle_in_reset"
  "hram_idle_in_reset|reset_hram|+bad=hram_idle_in_reset"
  "sys_idle_in_reset|reset_sys|+bad=sys_idle_in_reset"
  "stimulus|margin|+case_dir=$out/cases/missing"
)

selftest_runs=()
index=0
for entry in "${faults[@]}"; do
  IFS='|' read -r check name plusargs <<<"$entry"
  selftest_runs+=("fault${index}_$check|design|$name|$plusargs")
  index=$((index + 1))
done
selftest_runs+=("word_pointer|word_pointer|margin|")
selftest_runs+=("reference_margin|design|margin|")
selftest_runs+=("reference_reset_publish|design|reset_publish|")
selftest_runs+=("reference_reset_hram_stored|design|reset_hram_stored|")
selftest_runs+=("reference_latency_write|design|latency_write|")

echo "run_readout: self-test, each planted fault must fail its check (${#selftest_runs[@]} runs on $jobs jobs)"
run_list "$out/selftest.txt" "${selftest_runs[@]}"

missed=0
index=0
for entry in "${faults[@]}"; do
  IFS='|' read -r check name plusargs <<<"$entry"
  label="fault${index}_$check"
  line=$(grep "^$label|" "$out/selftest.txt")
  IFS='|' read -r _ status summary _ _ _ <<<"$line"
  count=$(failures_of "$out/runs/$label/sim.log" "$check")
  if [ "${status:-0}" -ne 0 ] && [ -n "$count" ] && [ "$count" -gt 0 ]; then
    echo "run_readout:   caught  $plusargs: $check failed $count times ($summary)"
  else
    echo "run_readout:   MISSED  $plusargs: $check failures '${count:-none}', exit ${status:-none}, $summary"
    missed=$((missed + 1))
  fi
  index=$((index + 1))
done

# The frame FIFO that publishes a word pointer must fail the Gray-count checks
log=$out/runs/word_pointer/sim.log
count=$(failures_of "$log" gray_count)
assertions=$(grep -c 'more than one Gray bit' "$log")
line=$(grep "^word_pointer|" "$out/selftest.txt")
IFS='|' read -r _ status summary _ _ _ <<<"$line"
if [ "${status:-0}" -ne 0 ] && [ -n "$count" ] && [ "$count" -gt 0 ]; then
  echo "run_readout:   caught  planted word pointer: gray_count failed $count times, frame_fifo assertion $assertions times ($summary)"
else
  echo "run_readout:   MISSED  planted word pointer: gray_count failures '${count:-none}', frame_fifo assertion $assertions times, exit ${status:-none}"
  missed=$((missed + 1))
fi

# Planted faults in the model check, each on the reference run of its own case
for name in margin reset_publish reset_hram_stored latency_write; do
  line=$(grep "^reference_$name|" "$out/selftest.txt")
  IFS='|' read -r _ status summary check_status check_summary _ <<<"$line"
  if [ "${status:-1}" -ne 0 ] || [ "${check_status:-1}" -ne 0 ]; then
    echo "run_readout:   reference run of $name failed ($summary, model check $check_summary), its model-check faults are judged on it anyway"
  fi
done
for entry in margin:frame_bytes margin:queue_level margin:counters reset_publish:publish_reset \
             reset_hram_stored:queue_level reset_hram_stored:lost_flag reset_hram_stored:queue_lost \
             latency_write:latency_edge; do
  name=${entry%%:*}
  bad=${entry#*:}
  dir=$out/runs/reference_$name
  PYTHONPATH=model python3 -m sectortrig.readout_case check "$name" --sim "$dir" --bad "$bad" >"$dir/check_$bad.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "FAIL $bad" "$dir/check_$bad.log"; then
    echo "run_readout:   caught  model check of $name --bad $bad"
  else
    echo "run_readout:   MISSED  model check of $name --bad $bad, exit $status"
    missed=$((missed + 1))
  fi
done

[ "$missed" -eq 0 ] || fail "$missed planted faults were not caught"
echo "run_readout: self-test PASS, every planted fault was caught"
