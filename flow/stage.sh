#!/bin/bash
# Stage runner

set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# Check the inputs, then hash them with the command and the lane count
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "$name: missing input $input" >&2
    exit 1
  fi
done
# OpenROAD's results depend on its thread count, so its stages hash that too
threads=""
case " $* " in
  *" openroad "*) threads="THREADS=${THREADS:-8}" ;;
esac
hash=$( { echo "$*" "LANES=${LANES:-}" $threads; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
record="$output.hash"
if [ -f "$output" ] && [ -f "$record" ] && [ "$(cat "$record")" = "$hash" ]; then
  echo "$name: up to date ($output)"
  exit 0
fi

# Run the stage with its own log, and keep the hash only on success
mkdir -p "$BUILD/logs"
log="$BUILD/logs/$name.log"
rm -f "$record"
echo "$name: running, log in $log"
start=$(date +%s)
export STAGE_HASH=$hash
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "$name: failed after $(( $(date +%s) - start )) s" >&2
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "$name: finished without writing $output" >&2
  exit 1
fi
echo "$hash" > "$record"
echo "$name: done in $(( $(date +%s) - start )) s"
echo "$name $(( $(date +%s) - start ))" >> "$BUILD/logs/runtimes.txt"
