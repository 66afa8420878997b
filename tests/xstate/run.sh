#!/bin/bash
# Four-state bench run

set -u -o pipefail

# Run name, file list and the bench's plusargs
name=$1
list=$2
shift 2
log=$XSTATE_DIR/$name.log

# A pattern here turns the run into a negative check, which passes only if the bench fails with an error
# line that matches it
expect=${XSTATE_EXPECT:-}

# Refuse a run without a simulator command or with a missing source
if [ -z "${XSTATE_SIMULATE:-}" ]; then
  echo "FAIL  $name: no simulator command in XSTATE_SIMULATE"
  exit 1
fi
while read -r file; do
  [ -z "$file" ] && continue
  if [ ! -f "$file" ]; then
    echo "FAIL  $name: $file is missing"
    exit 1
  fi
done < "$list"

# Run and show the bench's progress
echo "run   $name"
start=$(date +%s.%N)
$XSTATE_SIMULATE "$list" "$@" < /dev/null 2>&1 | tee "$log" | grep --line-buffered -v ' warning: ' | sed 's/^/      /'
status=${PIPESTATUS[0]}
seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
verdict=$(grep -E '^XSTATE (PASS|FAIL)$' "$log" | tail -1)

# Judge the run
if [ -z "$expect" ]; then
  if [ "$status" -eq 0 ] && [ "$verdict" = "XSTATE PASS" ]; then
    echo "PASS  $name  $seconds s"
    exit 0
  fi
  echo "FAIL  $name  $seconds s  exit $status, ${verdict:-no closing line}  $log"
  exit 1
fi
found=$(grep -m 1 -E "^ERROR at .*: .*$expect" "$log")
if [ "$status" -ne 0 ] && [ "$verdict" = "XSTATE FAIL" ] && [ -n "$found" ]; then
  echo "PASS  $name  $seconds s  the bench failed as it must: ${found#ERROR at }"
  exit 0
fi
echo "FAIL  $name  $seconds s  expected a failure with an error on '$expect': exit $status, ${verdict:-no closing line}  $log"
exit 1
