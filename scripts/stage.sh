#!/usr/bin/env bash
# Stage timer
set -u -o pipefail

if [ $# -lt 2 ]; then
  echo "usage: scripts/stage.sh NAME COMMAND [ARG ...]" >&2
  echo "  STAGE_LOG=FILE appends name, start, end, seconds, CPU seconds and exit status" >&2
  exit 2
fi
name=$1
shift

# Show the progress of Python tools as it comes, not when their buffers fill
export PYTHONUNBUFFERED=1

# Keep the stage out of the job pool of a calling make -j. Verilator's build otherwise joins
# that pool, and its compiles then hold back the start of other stages.
unset MAKEFLAGS MFLAGS

# Run the command with its lines marked by the stage, keeping its exit status
# Stages of a parallel make write to one log, so every line names its stage.
start=$(date +%s)
echo "stage $name: start $(date -d "@$start" +%H:%M:%S)"
"$@" 2>&1 | sed -u "s/^/[$name] /"
status=${PIPESTATUS[0]}
end=$(date +%s)

# Add up the CPU time of the command and everything it waited for
# The builtin writes to a file because in a subshell it would count the subshell only.
times_file=$(mktemp)
times > "$times_file"
cpu=$(awk 'NR == 2 { for (i = 1; i <= 2; i++) { split($i, part, "m"); total += part[1] * 60 + part[2] } }
  END { printf "%d", total + 0.5 }' "$times_file")
rm -f "$times_file"

# Report the time, and a failure with its exit status
verdict=passed
[ "$status" -eq 0 ] || verdict="FAILED (exit $status)"
echo "stage $name: end $(date -d "@$end" +%H:%M:%S), $((end - start)) s, CPU $cpu s, $verdict"
if [ -n "${STAGE_LOG:-}" ]; then
  printf '%s %s %s %s %s %s\n' "$name" "$(date -d "@$start" +%H:%M:%S)" "$(date -d "@$end" +%H:%M:%S)" \
    "$((end - start))" "$cpu" "$status" >> "$STAGE_LOG" || { echo "stage $name: cannot write $STAGE_LOG"; exit 1; }
fi
exit "$status"
