#!/usr/bin/env bash
# Run one flow stage with its own log

set -o pipefail
level=$1
stage=$2
shift 2
logs=${BUILD_ROOT:-build}/$level/logs
log=$logs/$stage.log
mkdir -p "$logs"

echo "[$level] $stage"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "[$level] $stage failed, see $log"
  exit 1
fi
seconds=$(( $(date +%s) - start ))
echo "[$level] $stage done in $seconds s"
echo "$stage $seconds" >> "$logs/times.txt"
