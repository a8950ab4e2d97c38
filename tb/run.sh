#!/bin/sh
# Usage: RUNS="test=a test=b,seed=2" tb/run.sh LOG_FOLDER COMMAND...
# Runs COMMAND once for each run from the project's root, with the run's plusargs and +period_ns=1 last.
# A run passes when it exits with 0, its last line of its own is BENCH PASS, and no line says BENCH FAIL
# or reports a failed assertion.
set -u
logs=$1
shift
mkdir -p "$logs"

failed=0
begin=$(date +%s.%N)
for run in $RUNS; do
  plusargs="+$(echo "$run" | sed 's/,/ +/g')"
  log="$logs/$run.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$@" $plusargs +period_ns=1 > "$log" 2>&1
  code=$?
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" \
     && ! grep -qi "assertion failed" "$log"; then
    verdict=pass
  else
    verdict="FAIL (exit $code): $(grep -m 1 -iE 'error|fail' "$log" | cut -c 1-160)"
    failed=$((failed + 1))
  fi
  printf '%-26s %6.2f s  %s\n' "$run" "$(echo "$end - $start" | bc)" "$verdict"
  grep "^FIGURE" "$log" | sed 's/^/                           /'
done
printf 'total %.2f s, %d failed\n' "$(echo "$(date +%s.%N) - $begin" | bc)" "$failed"
[ "$failed" -eq 0 ]
