#!/usr/bin/env bash
# Run a list of testbench cases in parallel
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

list=tb/ci_cases.txt
jobs=4
while [ $# -gt 0 ]; do
  case "$1" in
    --full) list=tb/full_cases.txt ;;
    --list) list=$2; shift ;;
    -j) jobs=$2; shift ;;
    *) echo "usage: tb/run_cases.sh [--full] [--list FILE] [-j JOBS]" >&2; exit 2 ;;
  esac
  shift
done
[ -f "$list" ] || { echo "run_cases: $list missing"; exit 1; }

# Build both benches side by side before the runs, the Ethernet-host bench only when the list
# uses it. Its runs wait for it in tb/build_sim.sh, so the other runs can start first.
runs=build/sim/runs
mkdir -p "$runs"
eth_build=
if grep -q '^[^#].*+eth_host' "$list"; then
  echo "run_cases: building the Ethernet-host bench, log in $runs/build_eth.log"
  tb/build_sim.sh --eth > "$runs/build_eth.log" 2>&1 &
  eth_build=$!
fi
echo "run_cases: building the bench, log in $runs/build.log"
if ! tb/build_sim.sh > "$runs/build.log" 2>&1; then
  [ -z "$eth_build" ] || wait "$eth_build"
  echo "run_cases: FAIL: build failed, see $runs/build.log"
  exit 1
fi
tail -n 1 "$runs/build.log" | sed 's/^/run_cases: /'

# Give every line its own output directory, named after the case and its plusargs
# The Ethernet-host runs go first, because a register access through request frames makes
# each of them about twice as long as the other runs.
while read -r name args; do
  case "$name" in ''|'#'*) continue ;; esac
  tag=$name
  [ -n "$args" ] && tag="${name}$(echo "$args" | tr -cs 'a-z0-9' '_' | sed 's/_$//')"
  echo "$tag $name${args:+ $args}"
done < "$list" | awk '/ [+]eth_host( |$)/ { print; next } { rest[++n] = $0 } END { for (i = 1; i <= n; i++) print rest[i] }' \
  > "$runs/list"

echo "run_cases: $(wc -l < "$runs/list") runs from $list, $jobs at a time"
run_one() {
  tag=$1
  shift
  SECTOR_TB_TAG=$tag tb/run_case.sh "$@" > "build/sim/runs/$tag.log" 2>&1
  status=$?
  echo "run_cases: $(tail -1 "build/sim/runs/$tag.log")"
  return $status
}
export -f run_one
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$runs/list"
if [ -n "$eth_build" ] && ! wait "$eth_build"; then
  echo "run_cases: FAIL: Ethernet-host build failed, see $runs/build_eth.log"
  exit 1
fi
# Judge every run, holding the listed misses to their list
# A run in tb/known_misses.txt must still fail, so the list never hides a change.
misses=tb/known_misses.txt
[ -f "$misses" ] || { echo "run_cases: $misses missing"; exit 1; }
passed=0
failed=0
known=0
while read -r tag _; do
  listed=0
  grep -q "^$tag " "$misses" && listed=1
  if tail -1 "$runs/$tag.log" | grep -q ": PASS: "; then
    if [ $listed -eq 1 ]; then
      echo "run_cases: $tag passes but is listed in $misses"
      failed=$((failed + 1))
    else
      passed=$((passed + 1))
    fi
  elif [ $listed -eq 1 ]; then
    echo "run_cases: $tag is a known miss: $(grep "^$tag " "$misses" | cut -d' ' -f2-)"
    known=$((known + 1))
  else
    failed=$((failed + 1))
  fi
done < "$runs/list"
echo "run_cases: $known known misses"
echo "$passed passed, $((failed + known)) failed"
[ "$failed" -eq 0 ]
