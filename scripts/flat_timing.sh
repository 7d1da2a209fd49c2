#!/bin/bash
# Flat timing against the top's own timing from the slice views

set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: $0 --top-netlist FILE --slice-netlist FILE --top-spef FILE --slice-spef FILE"
  echo "          --slice-lib-slow FILE --slice-lib-fast FILE --out DIR [--sdc FILE] [--kit KIT] [--threads N] [--no-spef]"
  echo "          [--ideal-clocks] [--top NAME] [--block NAME]"
  echo "--no-spef accepts a missing SPEF and --ideal-clocks times netlists from before the clock tree, both as trials only."
  exit 2
}

fail() {
  echo "FAIL flat_timing: $*"
  exit 1
}

top=rte_top
block=rte_slice
top_netlist=""
slice_netlist=""
top_spef=""
slice_spef=""
slice_lib_slow=""
slice_lib_fast=""
sdc=constraints/rte_top.func.sdc
kit=build/kit/kit.tcl
out=""
threads=3
no_spef=0
ideal_clocks=0
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --block) block=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --slice-spef) slice_spef=$2; shift 2 ;;
    --slice-lib-slow) slice_lib_slow=$2; shift 2 ;;
    --slice-lib-fast) slice_lib_fast=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --kit) kit=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --no-spef) no_spef=1; shift ;;
    --ideal-clocks) ideal_clocks=1; shift ;;
    *) usage ;;
  esac
done
[ -n "$top_netlist" ] && [ -n "$slice_netlist" ] && [ -n "$out" ] || usage
mkdir -p "$out"

# Check the inputs that every run reads
for file in "$top_netlist" "$slice_netlist" "$sdc" "$kit"; do
  [ -s "$file" ] || fail "missing or empty input $file"
done

# Require every pin that the top connects on a copy to be a port of the block
#
# OpenSTA drops a connection to a port that the block's netlist lacks without
# a word, so netlists of two different RTL versions would link and time.
ports=$(awk -v block="$block" '
  $1 == "module" && ($2 == block || $2 ~ "^" block "\\(") { inside = 1 }
  inside {
    line = $0
    sub(/^ *module [^ (]*/, "", line)
    gsub(/[(),;]/, " ", line)
    count = split(line, words, " ")
    for (i = 1; i <= count; i++) print words[i]
    if ($0 ~ /;/) exit
  }' "$slice_netlist" | sort -u)
[ -n "$ports" ] || fail "no module $block in $slice_netlist"
pins=$(awk -v block="$block" '
  $1 == block { inside = 1 }
  inside {
    line = $0
    while (match(line, /\.[A-Za-z_][A-Za-z0-9_]*\(/)) {
      print substr(line, RSTART + 1, RLENGTH - 2)
      line = substr(line, RSTART + RLENGTH)
    }
    if ($0 ~ /\);/) inside = 0
  }' "$top_netlist" | sort -u)
[ -n "$pins" ] || fail "no instance of $block in $top_netlist"
unknown=$(comm -13 <(echo "$ports") <(echo "$pins"))
if [ -n "$unknown" ]; then
  fail "$top_netlist connects pins that $block in $slice_netlist lacks: $(echo $unknown)"
fi
echo "flat_timing: the top connects $(echo "$pins" | wc -l) of the $(echo "$ports" | wc -l) ports of $block"

# Flag missing parasitics before the long runs
for spef in "$top_spef" "$slice_spef"; do
  if [ -z "$spef" ] || [ ! -s "$spef" ]; then
    if [ $no_spef -eq 1 ]; then
      echo "flat_timing: SPEF MISSING: '$spef'; trial run with --no-spef, which can never pass the final check"
    else
      echo "flat_timing: SPEF MISSING: '$spef'"
    fi
  fi
done

# Time one view at one corner, and keep its summary
run() {
  local view=$1
  local corner=$2
  local block_lib=$3
  local name=${view}_$corner
  echo "flat_timing: $view run at corner $corner, log in $out/$name.log"
  FLAT_VIEW=$view CORNER=$corner TOP=$top BLOCK=$block KIT="$kit" SDC="$sdc" NO_SPEF=$no_spef IDEAL_CLOCKS=$ideal_clocks \
    TOP_NETLIST="$top_netlist" BLOCK_NETLIST="$slice_netlist" TOP_SPEF="$top_spef" BLOCK_SPEF="$slice_spef" \
    BLOCK_LIB="$block_lib" SUMMARY="$out/$name.txt" \
    sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$out/$name.log" 2>&1
  local status=$?
  grep -E '^(flat_timing|FAIL|PASS)' "$out/$name.log"
  return $status
}

# Time setup and hold at the slow corner, then at the fast one
failed=0
rm -f "$out"/flat_*.txt "$out"/views_*.txt
for corner in ss ff; do
  run flat $corner "" || failed=1
  if [ $corner = ss ]; then
    library=$slice_lib_slow
  else
    library=$slice_lib_fast
  fi
  run views $corner "$library" || failed=1
done

# Set the flat figures beside the views' figures
compare() {
  local corner=$1
  local flat=$out/flat_$corner.txt
  local views=$out/views_$corner.txt
  if [ ! -s "$flat" ] || [ ! -s "$views" ]; then
    echo "flat_timing: no figures to compare at corner $corner"
    return 1
  fi
  awk -v corner="$corner" '
    function line(key, flat, views) {
      if (flat == "-" || views == "-" || flat == "" || views == "") {
        printf "%-34s %10s %10s %10s\n", key, flat, views, "-"
      } else {
        printf "%-34s %10.1f %10.1f %+10.1f\n", key, flat, views, flat - views
      }
    }
    FNR == NR && $1 == "clock" { flat["clock " $2 " setup"] = $4; flat["clock " $2 " hold"] = $6; next }
    FNR == NR && $1 == "port" { flat[$2 " " $3 " setup"] = $5; flat[$2 " " $3 " hold"] = $7; next }
    FNR == NR { next }
    $1 == "clock" { views["clock " $2 " setup"] = $4; views["clock " $2 " hold"] = $6; order[++count] = "clock " $2 " setup"; order[++count] = "clock " $2 " hold" }
    $1 == "port" { views[$2 " " $3 " setup"] = $5; views[$2 " " $3 " hold"] = $7; order[++count] = $2 " " $3 " setup"; order[++count] = $2 " " $3 " hold" }
    END {
      printf "\nflat_timing: corner %s, worst slack in ps\n", corner
      printf "%-34s %10s %10s %10s\n", "path", "flat", "views", "difference"
      for (i = 1; i <= count; i++) {
        line(order[i], flat[order[i]], views[order[i]])
      }
    }' "$flat" "$views" | tee "$out/compare_$corner.txt"
}
compare ss || failed=1
compare ff || failed=1

# Judge
if [ $failed -ne 0 ]; then
  fail "see the lines above and the logs in $out"
fi
if [ $no_spef -eq 1 ] || [ $ideal_clocks -eq 1 ]; then
  echo "flat_timing: trial passed, with --no-spef or --ideal-clocks, which never stands for the final check"
  exit 0
fi
echo "PASS flat_timing"
