#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
open_items=0
failures=()

# Own checks whose miss stands on the pending list, under a key without a colon
pending_key() {
  [ -f signoff/pending ] && grep -Eq "^$1[[:space:]]" signoff/pending
}

# Run one named step, log it, and count the outcome
step() {
  local name="$1"
  shift
  echo "ci: start $name"
  local start=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    if pending_key "$name"; then
      failed=$((failed + 1))
      failures+=("$name")
      echo "ci: FAIL $name passes but still stands on signoff/pending; remove its row"
      return
    fi
    passed=$((passed + 1))
    echo "ci: PASS $name ($((SECONDS - start)) s)"
  elif pending_key "$name"; then
    open_items=$((open_items + 1))
    echo "ci: OPEN $name ($((SECONDS - start)) s), on signoff/pending:"
    grep -E "^$name[[:space:]]" signoff/pending
    tail -n 10 "$OUT/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($((SECONDS - start)) s), last lines of $OUT/$name.log:"
    tail -n 25 "$OUT/$name.log"
  fi
}

# A signoff run passes on a clean verdict, or with every miss on the pending list
signoff_step() {
  local log="$1"
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] || return 1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' || return 1
}

# A bench run passes on BENCH PASS and no BENCH FAIL
bench_run() {
  local output
  output=$("$@" 2>&1)
  local status=$?
  echo "$output"
  [ $status -eq 0 ] || return 1
  grep -q '^BENCH PASS$' <<< "$output" || return 1
  ! grep -q '^BENCH FAIL' <<< "$output"
}

# Start the function checks beside the flow, on six cores beside its eight
echo "ci: function checks of both levels in the background"
(
  step function_top signoff_step "$OUT/function_top.out" signoff/rte_top.toml -j 6 \
    --only lock,design,bench,mutants,coverage --out "$OUT/signoff_top"

  # Run the bench's burst_slice run on the bench that signoff built for the top. A missing
  # build fails here, since the step cannot run.
  bench="$OUT/signoff_top/bench/obj/bench"
  if [ -x "$bench" ]; then
    step bench_burst_slice bench_run "$bench" +verilator+seed+1 +test=burst_slice +seed=1
  else
    failed=$((failed + 1))
    failures+=(bench_burst_slice)
    echo "ci: FAIL bench_burst_slice, no bench build at $bench"
  fi

  step function_slice signoff_step "$OUT/function_slice.out" signoff/rte_slice.toml -j 6 \
    --only lock,design,bench,coverage --out "$OUT/signoff_slice"
  echo "$passed $failed $open_items ${failures[*]:-}" > "$OUT/function.result"
) &
function_job=$!

# Flow through global placement of the slice, and synthesis of the top
step flow_slice make ci-flow THREADS="$THREADS"
step synth_top make synth-top THREADS="$THREADS"

# Floorplan and scan targets of the placed slice
step floorplan_slice openroad -python -no_splash -exit scripts/check_floorplan.py rte_slice build/rte_slice/place_global.odb

# Constraints of both levels before routing
step early_slice signoff_step "$OUT/early_slice.out" signoff/rte_slice.toml \
  --early build/rte_slice/place_global.odb --out "$OUT/early_slice"
step early_top signoff_step "$OUT/early_top.out" signoff/rte_top.toml \
  --early build/rte_top/synth/rte_top.v --out "$OUT/early_top"

# Four-state reset behaviour of the top
step four_state bash scripts/four_state.sh

# Formal proofs behind the slice's mutant survivors, on two cores
step formal_slice make formal-slice

# Collect the function checks
wait "$function_job"
function_passed=0
function_failed=1
function_open=0
function_failures=function_checks
if [ -s "$OUT/function.result" ]; then
  read -r function_passed function_failed function_open function_failures < "$OUT/function.result"
fi
passed=$((passed + function_passed))
failed=$((failed + function_failed))
open_items=$((open_items + function_open))
failures+=(${function_failures:-})

echo "ci: failed steps: ${failures[*]:-none}; open items on the pending list: $open_items"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
