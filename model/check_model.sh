#!/bin/sh
# Murphi model check
#
# usage: check_model.sh SOURCE BUILD_DIR DEADLOCK_MODE [EXPECTED_ERROR]
# With EXPECTED_ERROR the check passes only if the verifier stops on exactly
# that error, which is how the earlier rules are shown to fail.

set -u

source=$1
build=$2
deadlock=$3
expected=${4:-}
threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}
name=$(basename "$source" .m)
log=$build/$name.log

mkdir -p "$build"

echo "model $name: generating the verifier"
if ! rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
    --output "$build/$name.c" "$source"; then
  echo "model $name: FAIL, rumur could not generate the verifier"
  exit 1
fi
if ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"; then
  echo "model $name: FAIL, the verifier did not compile"
  exit 1
fi

echo "model $name: exploring, limit $limit s"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed -e 's/^[[:space:]]*//' -e 's/\.$//')
echo "model $name: ${explored:-no state count}, ${elapsed} s wall"

# Classify the run
if [ "$status" -eq 124 ]; then
  echo "model $name: FAIL, timed out after $limit s"
  exit 1
fi
if [ -z "$expected" ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "model $name: PASS"
    exit 0
  fi
  grep -A 2 'error trace for the error' "$log" | sed -n 3p
  echo "model $name: FAIL, see $log"
  exit 1
fi
if [ "$status" -eq 1 ] && grep -A 2 'error trace for the error' "$log" | grep -qF "$expected"; then
  echo "model $name: PASS, the verifier reports: $expected"
  exit 0
fi
echo "model $name: FAIL, expected the error \"$expected\" (exit $status), see $log"
exit 1
