#!/usr/bin/env bash
# Full-device place and route, one process per seed
set -euo pipefail
cd "$(dirname "$0")/.."
netlist=build/syn/sector_trigger_top.json
lpf=constraints/sector_trigger.lpf
[ -f "$netlist" ] || { echo "pnr: $netlist is missing, run make synth"; exit 1; }
[ $# -gt 0 ] || { echo "usage: run_pnr.sh SEED..."; exit 1; }

# redo a seed only when its inputs changed
key=$(cat "$netlist" "$lpf" syn/carry_chains.py scripts/run_pnr.sh | sha256sum | cut -c1-16)
pids=()
for seed in "$@"; do
  out=build/pnr/seed$seed
  mkdir -p "$out"
  if [ -f "$out/key" ] && [ "$(cat "$out/key")" = "$key" ] && [ -f "$out/report.json" ]; then
    echo "pnr: seed $seed is up to date"
    continue
  fi
  rm -f "$out/key" "$out/report.json" "$out/routed.json" "$out/routed.sdf" "$out/top.config" "$out/top.bit"
  echo "pnr: seed $seed started, log in $out/nextpnr.log"
  (
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$netlist" --lpf "$lpf" \
      --pre-pack syn/carry_chains.py --placer static --router router1 --seed "$seed" --report "$out/report.json" --detailed-timing-report \
      --textcfg "$out/top.config" --write "$out/routed.json" --sdf "$out/routed.sdf" --log "$out/nextpnr.log" \
      > /dev/null 2>&1 || true
    [ -f "$out/report.json" ] && echo "$key" > "$out/key"
    echo "pnr: seed $seed finished"
  ) &
  pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid"; done

# summarize every seed, packing those that routed
# nextpnr-ecp5 reports no hold figure and holds no crossing to a bound, so both are checked on
# the routed delays that it writes.
status=0
for seed in "$@"; do
  out=build/pnr/seed$seed
  python3 scripts/pnr_summary.py --log "$out/nextpnr.log" --report "$out/report.json" \
    --routed "$out/routed.json" --seed "$seed" || status=1
  python3 scripts/check_hold.py "$out/routed.sdf" | tee "$out/hold.txt" || status=1
  python3 scripts/check_crossings.py "$out/routed.sdf" "$netlist" | tee "$out/crossings.txt" || status=1
  if [ -f "$out/top.config" ]; then
    ecppack --compress "$out/top.config" "$out/top.bit" && echo "pnr: seed $seed packed"
  fi
done
exit $status
