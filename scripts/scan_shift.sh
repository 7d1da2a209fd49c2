#!/bin/bash
# Scan shift simulation in Icarus

set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: $0 --level NAME --netlist FILE --chains REPORT [--slice-netlist FILE --slice-chains REPORT] --out DIR [--kit KIT]"
  echo "A netlist given as .odb is first written out as Verilog by OpenROAD."
  exit 2
}

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

level=""
netlist=""
chains=""
slice_netlist=""
slice_chains=""
out=""
kit=build/kit/kit.tcl
while [ $# -gt 0 ]; do
  case "$1" in
    --level) level=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --slice-chains) slice_chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --kit) kit=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$level" ] && [ -n "$netlist" ] && [ -n "$chains" ] && [ -n "$out" ] || usage
if [ -n "$slice_netlist" ] && [ -z "$slice_chains" ]; then
  fail "--slice-netlist needs --slice-chains"
fi
mkdir -p "$out"

# Check every input before the long steps
for file in "$netlist" "$chains" "$kit" ${slice_netlist:+"$slice_netlist"} ${slice_chains:+"$slice_chains"}; do
  [ -s "$file" ] || fail "missing or empty input $file"
done
echo "scan_shift: $level from $netlist, chains from $chains"
[ -n "$slice_netlist" ] && echo "scan_shift: slice from $slice_netlist, chains from $slice_chains"

# Write a checkpoint out as Verilog
as_verilog() {
  local source=$1
  local name=$2
  if [[ "$source" != *.odb ]]; then
    echo "$source"
    return
  fi
  echo "scan_shift: writing $source as Verilog" >&2
  if ! ODB="$source" NETLIST="$out/$name.v" openroad -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl \
    > "$out/$name.write.log" 2>&1 || [ ! -s "$out/$name.v" ]; then
    echo "FAIL scan_shift: could not write $source as Verilog, log in $out/$name.write.log" >&2
    return 1
  fi
  echo "$out/$name.v"
}
netlist=$(as_verilog "$netlist" "$level") || exit 1
netlists=("$netlist")
if [ -n "$slice_netlist" ]; then
  slice_netlist=$(as_verilog "$slice_netlist" rte_slice) || exit 1
  netlists+=("$slice_netlist")
fi

# Build cell models from the kit's typical Liberty
#
# Yosys writes every combinational cell and flop from its Liberty function,
# but leaves out the clock gates, which Liberty describes by a state table,
# and the physical-only cells, so those come from the bench's own model.
echo "scan_shift: writing cell models from the kit's Liberty"
libraries=$(echo "source $kit; puts [join [lsearch -all -inline -not \$kit(libs,tt) *fakeram*] \"\\n\"]" | tclsh) \
  || fail "cannot read the Liberty list of $kit"
[ -n "$libraries" ] || fail "no typical Liberty in $kit"
script=""
for library in $libraries; do
  [ -s "$library" ] || fail "missing Liberty $library"
  script+="read_liberty -ignore_miss_func $library; "
done
TMPDIR=/tmp yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $out/cells.v" > /dev/null \
  || fail "yosys could not write the cell models, log in $out/cells.log"

# Wrap the clock gate model under each clock gate name, and give physical-only cells an empty model
masters=$(cat "${netlists[@]}" | awk '$1 ~ /_ASAP7_75t_/ {print $1}' | sort -u)
: > "$out/extra_cells.v"
for master in $masters; do
  case "$master" in
    ICG*)
      printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  scan_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' \
        "$master" >> "$out/extra_cells.v" ;;
    TAPCELL*|FILLER*|DECAP*)
      printf 'module %s;\nendmodule\n' "$master" >> "$out/extra_cells.v" ;;
  esac
done

# Read the scan width from the netlist's scan_in port
width=$(awk -v top="$level" '
  $1 == "module" { current = $2; sub(/\(.*/, "", current) }
  current == top && $1 == "input" && $NF ~ /^scan_in;?$/ {
    if (match($0, /\[[0-9]+:0\]/)) { print substr($0, RSTART + 1, RLENGTH - 4) + 1 } else { print 1 }
  }' "$netlist")
[ -n "$width" ] || fail "no scan_in port on module $level in $netlist"

# Turn a flop name of the report into a hierarchical reference
#
# The report keeps OpenROAD's escaped brackets, while the netlist writes
# each name as one escaped identifier.
chain_rows() {
  local report=$1
  local prefix=$2
  local offset=$3
  awk -v prefix="$prefix" -v offset="$offset" '
    $1 == "chain" && $5 == "flops" && $7 == "first" && $9 == "last" {
      first = $8; last = $10
      gsub(/\\/, "", first); gsub(/\\/, "", last)
      print $2 + offset, $6, $4, prefix "\\" first, prefix "\\" last
      next
    }
    NF > 0 { print "bad line " NR > "/dev/stderr"; exit 1 }' "$report"
}
rows=$(chain_rows "$chains" "dut." 0) || fail "unreadable chain report $chains"
[ -n "$rows" ] || fail "no chains in $chains"

# Add each slice copy's chains on the top ports that the copy drives
if [ -n "$slice_netlist" ]; then
  slice_count=$(grep -c '^chain ' "$slice_chains")
  instances=$(awk -v top="$level" '
    $1 == "module" { current = $2; sub(/\(.*/, "", current) }
    current == top && $1 == "rte_slice" { name = $2; sub(/^\\/, "", name); print name }' "$netlist")
  [ -n "$instances" ] || fail "no rte_slice instance in $netlist"
  for instance in $instances; do
    copy=${instance#u_slice}
    [[ "$copy" =~ ^[0-9]+$ ]] || fail "slice instance $instance is not named u_slice<N>"
    rows+=$'\n'$(chain_rows "$slice_chains" "dut.$instance." $((copy * slice_count))) || fail "unreadable chain report $slice_chains"
    echo "scan_shift: $instance carries ports $((copy * slice_count)) to $((copy * slice_count + slice_count - 1))"
  done
fi

# Require one chain on every scan port
ports=$(echo "$rows" | awk '{print $1}' | sort -n)
expected=$(seq 0 $((width - 1)))
if [ "$ports" != "$expected" ]; then
  echo "scan_shift: ports with chains: $(echo $ports)"
  fail "the chain reports do not give exactly one chain for each of the $width scan ports"
fi
count=$(echo "$rows" | wc -l)
echo "scan_shift: $count chains on $width scan ports"

# Write the scan width, then the chain table and probes for the bench
{
  echo "localparam int SCAN_WIDTH = $width;"
  echo "localparam int CHAINS = $count;"
} > "$out/scan_chains.svh"
{
  echo "task automatic load_chains();"
  echo "$rows" | awk '{printf "  chain_port[%d] = %d;\n  chain_length[%d] = %d;\n", NR - 1, $1, NR - 1, $2}'
  echo "endtask"
  echo
  echo "$rows" | awk '{printf "assign first_qn[%d] = %s .QN;\nassign last_qn[%d] = %s .QN;\n", NR - 1, $4, NR - 1, $5}'
} > "$out/scan_probes.svh"

# Compile
defines=(-DSCAN_DUT="$level")
if grep -q '^ *input hclk;' "$netlist"; then
  defines+=(-DSCAN_FABRIC_CLOCK)
fi
echo "scan_shift: compiling ${netlists[*]}"
if ! iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb -I "$out" "${defines[@]}" \
  tb/scan/scan_shift_tb.sv tb/scan/scan_clock_gate.sv tb/scan/fakeram_256x128.sv tb/scan/fakeram_256x64.sv \
  "$out/cells.v" "$out/extra_cells.v" "${netlists[@]}" > "$out/compile.log" 2>&1; then
  grep -i error "$out/compile.log" | head -20
  fail "iverilog could not compile $level, log in $out/compile.log"
fi

# Shift, and require the bench's own PASS line
echo "scan_shift: simulating"
vvp -n "$out/sim.vvp" | tee "$out/sim.log"
status=$?
if [ $status -ne 0 ] || ! grep -q '^scan_shift: PASS' "$out/sim.log"; then
  fail "$level, see $out/sim.log"
fi
echo "PASS scan_shift $level"
