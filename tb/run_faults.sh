#!/usr/bin/env bash
# Planted-fault check
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

table=tests/cases/faults/table.csv
jobs=2
part=all
while [ $# -gt 0 ]; do
  case "$1" in
    --table) table=$2; shift ;;
    -j) jobs=$2; shift ;;
    --netlist-only) part=netlist ;;
    --without-netlist) part=units ;;
    *) echo "usage: tb/run_faults.sh [--table FILE] [-j JOBS] [--netlist-only | --without-netlist]" >&2; exit 2 ;;
  esac
  shift
done

out=build/faults
[ "$part" = all ] || out=build/faults/$part
mkdir -p "$out"
plant=(python3 scripts/plant_faults.py --table "$table")

fail() {
  echo "run_faults: FAIL: $*"
  exit 1
}

# Read the table
[ -f "$table" ] || fail "$table missing"
"${plant[@]}" list > "$out/rows.txt" || fail "cannot read $table"
active=$(awk -F'\t' '$3 == "drawn" || $3 == "caught" || $3 == "missed"' "$out/rows.txt")
[ -n "$active" ] || fail "no row of $table is to be run"
count=$(wc -l <<<"$active")
[ "$count" -ge 3 ] || fail "$count rows to run, at least three are needed"
awk -F'\t' '$2 == "pins" || $2 == "flow"' <<<"$active" | grep -q . \
  || fail "no row to run plants a fault in the constraints or the flow settings"

# Keep the rows of one part after the rules above have seen the whole table
# Only the pins detector reads the synthesized netlist.
case "$part" in
  netlist) active=$(awk -F'\t' '$2 == "pins"' <<<"$active") ;;
  units) active=$(awk -F'\t' '$2 != "pins"' <<<"$active") ;;
esac
if [ -z "$active" ]; then
  echo "run_faults: no row of $table is in this part, the other part runs all $count"
  echo "0 passed, 0 failed"
  exit 0
fi
count=$(wc -l <<<"$active")
detectors=$(cut -f2 <<<"$active" | sort -u)
rows=rows
[ "$count" -eq 1 ] && rows=row
echo "run_faults: $count $rows from $table, detectors $(echo $detectors), $jobs at a time"
[ "$part" = netlist ] || awk -F'\t' '!($3 == "drawn" || $3 == "caught" || $3 == "missed") { print "run_faults: " $1 " not run, " $3 }' \
  "$out/rows.txt"

# Run every detector on an unplanted copy and every row on its planted copy
verdicts=$out/verdicts
rm -rf "$verdicts"
mkdir -p "$verdicts"
{
  for detector in $detectors; do echo "baseline $detector"; done
  cut -f1 <<<"$active" | sed 's/^/run /'
} > "$out/tasks.txt"

run_task() {
  local kind=$1 name=$2 status
  python3 scripts/plant_faults.py --table "$table" "$kind" "$name" > "$verdicts/$kind.$name" 2>&1
  status=$?
  echo "$status" > "$verdicts/$kind.$name.status"
  echo "run_faults: $(tail -n 1 "$verdicts/$kind.$name")"
}
export -f run_task
export verdicts table
start=$(date +%s)
xargs -P "$jobs" -L 1 bash -c 'run_task "$@"' _ < "$out/tasks.txt"
echo "run_faults: all runs finished in $(( $(date +%s) - start )) s"

# Judge the rows
passed=0
failed=0
for detector in $detectors; do
  status=$(cat "$verdicts/baseline.$detector.status" 2>/dev/null || echo missing)
  [ "$status" = 0 ] || echo "run_faults: $detector cannot judge, it does not pass on the unplanted copy"
done
while IFS=$'\t' read -r id detector state; do
  baseline=$(cat "$verdicts/baseline.$detector.status" 2>/dev/null || echo missing)
  status=$(cat "$verdicts/run.$id.status" 2>/dev/null || echo missing)
  verdict=$(tail -n 1 "$verdicts/run.$id" 2>/dev/null)
  if [ "$baseline" != 0 ]; then
    echo "run_faults: $id not judged, $detector fails without a fault"
    failed=$((failed + 1))
  elif [ "$status" = 0 ]; then
    echo "run_faults: $id caught ($state in the table)"
    passed=$((passed + 1))
  elif [ "$status" = 3 ]; then
    echo "run_faults: $id missed ($state in the table)"
    failed=$((failed + 1))
  else
    echo "run_faults: $id not judged: ${verdict:-no verdict}"
    failed=$((failed + 1))
  fi
done <<<"$active"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] || fail "$failed of $count planted faults were not caught, see build/faults/<id>.log"
echo "run_faults: PASS, every planted fault was caught"
