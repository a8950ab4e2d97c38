#!/usr/bin/env bash
# Model-check the patch file's lookup, victim and fill protocol with Rumur.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$root/model/murphi
out=$root/build/murphi
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_TIMEOUT:-300}

mkdir -p "$out"
rm -f "$out/summary.txt"
for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "run_murphi: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done

failures=0

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or a pattern that the first error of a seeded fault must match.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local m=$out/$name.m
  cp "$source_dir/$model" "$m"

  local setting constant value
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i -E "s/^(  $constant: )[^;]*;/\1$value;/" "$m"
    if ! grep -qE "^  $constant: $value;" "$m"; then
      echo "$name: cannot set $constant in $model" | tee -a "$out/summary.txt"
      failures=$((failures + 1))
      return
    fi
  done

  if ! rumur --threads "$threads" --pack-state off --deadlock-detection stuttering \
       --colour off --output "$out/$name.c" "$m" > "$out/$name.rumur.log" 2>&1; then
    echo "$name: rumur failed, see $out/$name.rumur.log" | tee -a "$out/summary.txt"
    failures=$((failures + 1))
    return
  fi
  if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1; then
    echo "$name: gcc failed, see $out/$name.gcc.log" | tee -a "$out/summary.txt"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS status
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -oE '^[[:space:]]*[0-9]+ states' "$out/$name.log" | tail -1 | tr -dc '0-9')
  local first
  first=$(grep -A2 'error trace for the error' "$out/$name.log" | sed -n 3p | sed -E 's/^[[:space:]]+//')

  local verdict
  if [ "$status" -eq 124 ]; then
    verdict="FAIL time-out after ${limit} s"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      verdict="ok"
    else
      verdict="FAIL ${first:-exit status $status}"
    fi
  else
    if [ "$status" -ne 0 ] && grep -qE "$expect" <<< "$first"; then
      verdict="ok, fails as it should: $first"
    else
      verdict="FAIL the seeded fault was not caught (${first:-no error})"
    fi
  fi
  case $verdict in
    FAIL*) failures=$((failures + 1)) ;;
  esac
  printf '%-22s %10s states %5d s  %s\n' "$name" "${states:-?}" "$seconds" "$verdict" | tee -a "$out/summary.txt"
}

# MODELS
# Pipeline at two sizes: a window of two block rows with stripe ends, and a window of four block
# rows of one column, where input writes, fills and two fills of one pair meet on a bank.
check pipeline_window lookup_pipeline.m pass
check pipeline_banks lookup_pipeline.m pass \
  ENTRIES=2 MOST_BLOCKS=2 COLUMNS=1 WINDOW=4 TAG_ROWS=7 STRIPE_ENDS=false
check messages lookup_messages.m pass

# SEEDED FAULTS
check fault_claim lookup_pipeline.m 'pair stalls without end' FAULT=1
check fault_early_fill lookup_pipeline.m 'entry replaced before its last reader' FAULT=2
check fault_row_start lookup_pipeline.m 'sample read returns another block' \
  FAULT=3 ENTRIES=2 MOST_BLOCKS=2
check fault_no_wait lookup_pipeline.m 'entry replaced|sample read' FAULT=4
check fault_window lookup_pipeline.m 'overwrites a block row still needed' FAULT=5
check fault_no_flush lookup_pipeline.m 'sample read returns another block' \
  FAULT=6 ENTRIES=2 MOST_BLOCKS=2
check fault_tag_modulus lookup_pipeline.m 'sample read returns another block' \
  TAG_ROWS=2 ENTRIES=2 MOST_BLOCKS=2
check fault_msg_landing lookup_messages.m 'sample read returns another block' FAULT=1
check fault_msg_flush lookup_messages.m 'sample read returns another block' FAULT=2
check fault_msg_window lookup_messages.m 'sample read returns another block' FAULT=3
check fault_msg_no_wait lookup_messages.m 'sample read returns another block' FAULT=4
check fault_msg_owner lookup_messages.m 'bank|writer does not own' FAULT=5
check fault_msg_claim lookup_messages.m 'deadlock' FAULT=6

if [ "$failures" -ne 0 ]; then
  echo "run_murphi: $failures check(s) failed"
  exit 1
fi
echo "run_murphi: all checks passed"
