#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

# The slice's part runs beside the top's back end; the top's part then adds
# the slice's outcome to its own
PART="${1:-all}"
CORES="${CORES:-8}"

# A working run records each level's figures in runs/signoff.csv, and items
# on the pending list read as open. SIGNOFF_RELEASE=1 judges each level
# against the release bars instead, under which a listed item fails and the
# figures are compared with that record, which signoff will not write in the
# same run (SIGNOFF ERROR: "CI and releases compare figures with the record;
# write it in a run of your own")
RUN_FLAGS=--record
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  RUN_FLAGS=--release
fi
OUT=build/signoff_all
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
  echo "signoff: start $name at $(date -u +%H:%M)"
  local start=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: PASS $name ($((SECONDS - start)) s)"
    pending_key "$name" && echo "signoff: $name passes but still stands on signoff/pending; remove its row"
  elif pending_key "$name"; then
    open_items=$((open_items + 1))
    echo "signoff: OPEN $name ($((SECONDS - start)) s), on signoff/pending:"
    grep -E "^$name[[:space:]]" signoff/pending
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 12 "$OUT/$name.log"
}

# A level counts as signed off only on SIGNOFF PASS; OPEN means every miss is on the pending list
level() {
  local level="$1"
  local log="$OUT/level_$level.log"
  echo "signoff: start level $level at $(date -u +%H:%M)"
  local start=$SECONDS
  signoff run "signoff/$level.toml" -j "$CORES" $RUN_FLAGS --out "build/signoff/$level" > "$log" 2>&1
  local verdict
  verdict=$(tail -n 1 "$log")
  grep -E '^(FAIL|OPEN) ' "$log" | head -n 40
  case "$verdict" in
    "SIGNOFF PASS"*)
      passed=$((passed + 1))
      echo "signoff: PASS level $level ($((SECONDS - start)) s)" ;;
    "SIGNOFF OPEN"*)
      open_items=$((open_items + 1))
      echo "signoff: OPEN level $level ($((SECONDS - start)) s): $verdict" ;;
    *)
      failed=$((failed + 1))
      failures+=("level_$level")
      echo "signoff: FAIL level $level ($((SECONDS - start)) s): $verdict" ;;
  esac
}

# Sign-off of the slice first, since the top's levels check needs it
if [ "$PART" = slice ] || [ "$PART" = all ]; then
  level rte_slice
  echo "$passed $failed $open_items ${failures[*]:-}" > "$OUT/slice.result"
  [ "$PART" = slice ] && exit 0
fi
if [ "$PART" = top ]; then
  if [ ! -s "$OUT/slice.result" ]; then
    echo "signoff: no outcome of the slice's sign-off in $OUT/slice.result"
    exit 1
  fi
  read -r passed failed open_items slice_failures < "$OUT/slice.result"
  failures=(${slice_failures:-})
fi
# Project checks that signoff does not make, beside the top's level
#
# They read only the finished databases, so they run in a subshell of their
# own and hand back their counts through a file.
rm -f "$OUT/checks.result"
(
  passed=0
  failed=0
  open_items=0
  failures=()
  step four_state bash scripts/four_state.sh
  step scan_shift_slice make scan-shift-slice
  step scan_shift_top make scan-shift-top
  step flat_timing make flat-timing
  step correlation_slice python3 scripts/correlation.py build/rte_slice/reports/correlation_endpoints.tsv
  step correlation_top python3 scripts/correlation.py build/rte_top/reports/correlation_endpoints.tsv
  step slvt_slice python3 scripts/slvt_share.py build/rte_slice/final/rte_slice.v
  step slvt_top python3 scripts/slvt_share.py build/rte_top/final/rte_top.v
  step floorplan_slice openroad -python -no_splash -exit scripts/check_floorplan.py rte_slice build/rte_slice/final/rte_slice.odb
  step floorplan_top openroad -python -no_splash -exit scripts/check_floorplan.py rte_top build/rte_top/final/rte_top.odb
  echo "$passed $failed $open_items ${failures[*]:-}" > "$OUT/checks.result"
) > "$OUT/checks.out" 2>&1 &
checks_job=$!

level rte_top

# Collect the project checks
wait "$checks_job"
cat "$OUT/checks.out"
checks_passed=0
checks_failed=1
checks_open=0
checks_failures=project_checks
if [ -s "$OUT/checks.result" ]; then
  read -r checks_passed checks_failed checks_open checks_failures < "$OUT/checks.result"
fi
passed=$((passed + checks_passed))
failed=$((failed + checks_failed))
open_items=$((open_items + checks_open))
failures+=(${checks_failures:-})

echo "signoff: failed steps: ${failures[*]:-none}; open items on the pending list: $open_items"
echo "$passed passed, $failed failed, $open_items open"
[ "$failed" -eq 0 ] && [ "$open_items" -eq 0 ]
