#!/usr/bin/env bash
# Stage timer
set -u -o pipefail

if [ $# -lt 2 ]; then
  echo "usage: scripts/stage.sh NAME COMMAND [ARG ...]" >&2
  echo "  STAGE_LOG=FILE appends name, start, end, seconds and exit status of the stage" >&2
  exit 2
fi
name=$1
shift

# Show the progress of Python tools as it comes, not when their buffers fill
export PYTHONUNBUFFERED=1

# Run the command with its lines marked by the stage, keeping its exit status
# Stages of a parallel make write to one log, so every line names its stage.
start=$(date +%s)
echo "stage $name: start $(date -d "@$start" +%H:%M:%S)"
"$@" 2>&1 | sed -u "s/^/[$name] /"
status=${PIPESTATUS[0]}
end=$(date +%s)

# Report the time, and a failure with its exit status
verdict=passed
[ "$status" -eq 0 ] || verdict="FAILED (exit $status)"
echo "stage $name: end $(date -d "@$end" +%H:%M:%S), $((end - start)) s, $verdict"
if [ -n "${STAGE_LOG:-}" ]; then
  printf '%s %s %s %s %s\n' "$name" "$(date -d "@$start" +%H:%M:%S)" "$(date -d "@$end" +%H:%M:%S)" \
    "$((end - start))" "$status" >> "$STAGE_LOG" || { echo "stage $name: cannot write $STAGE_LOG"; exit 1; }
fi
exit "$status"
