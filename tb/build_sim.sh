#!/usr/bin/env bash
# Build the Verilator testbench
set -eu -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# The default bench drives the host bus ports, and --eth builds one that reaches the registers
# through register request frames at the RGMII pins
host=(-DSECTOR_SIM_HOST -DSECTOR_SIM_SHORT)
obj=build/sim/obj
if [ "${1:-}" = "--eth" ]; then
  host=(-DSECTOR_SIM_SHORT)
  obj=build/sim/obj_eth
fi
mkdir -p "$obj"

if [ -n "${SECTOR_TB_SOURCES:-}" ]; then
  sources=(-f "$SECTOR_TB_SOURCES")
else
  for list in rtl/sources.f sim/ecp5/models.f; do
    [ -f "$list" ] || { echo "build_sim: $list missing" >&2; exit 1; }
    while read -r file; do
      case "$file" in ''|'#'*|'//'*|+*|-*) continue ;; esac
      [ -f "$file" ] || { echo "build_sim: $file listed in $list is missing" >&2; exit 1; }
    done < "$list"
  done
  sources=(-f rtl/sources.f -f sim/ecp5/models.f)
  [ -f rtl/lint.vlt ] && sources=(rtl/lint.vlt "${sources[@]}")
fi
tb_files=(tb/verilator.vlt tb/tb_case_pkg.sv tb/models/tb_master.sv tb/models/tb_backplane_board.sv
          tb/models/tb_cable.sv tb/models/tb_oscillator.sv tb/models/tb_hyperram.sv tb/tb_top.sv)

# Serialize builds of parallel case runs
exec 9>"$obj/.lock"
flock 9

# Skip the build when no source, list or option has changed since the last one
files=("${tb_files[@]}" tb/tb_hier.svh tb/build_sim.sh)
for ((i = 0; i < ${#sources[@]}; i++)); do
  if [ "${sources[$i]}" = "-f" ]; then
    i=$((i + 1))
    files+=("${sources[$i]}")
    while read -r file; do
      case "$file" in ''|'#'*|'//'*|+*|-*) continue ;; esac
      files+=("$file")
    done < "${sources[$i]}"
  else
    files+=("${sources[$i]}")
  fi
done
stamp=$( (echo "${sources[*]} ${host[*]}"; sha1sum "${files[@]}") | sha1sum | cut -d' ' -f1)
if [ -x "$obj/Vtb_top" ] && [ "$(cat "$obj/.stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "build_sim: up to date"
  exit 0
fi
rm -f "$obj/.stamp"
echo "build_sim: verilating $obj"
start=$(date +%s)
# Compile the C++ at -O1, because -Os, the default, takes about four times longer on the bench's
# largest files
verilator --binary --timing --timescale 1ps/1ps "${host[@]}" --top-module tb_top \
  -Itb -Mdir "$obj" -o Vtb_top --build-jobs 3 -O2 -CFLAGS -O1 \
  "${sources[@]}" "${tb_files[@]}" 2>&1 | tee "$obj/build.log"
echo "$stamp" > "$obj/.stamp"
echo "build_sim: built $obj in $(( $(date +%s) - start )) s"
