#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

usage="usage: scripts/scan_shift.sh --level partition|top --map CHAINS_TSV [--database ODB]
  [--partition-database ODB] [--case TCL] [--out DIR] [--seed N] [--timeout SECONDS]"

cd "$(dirname "$0")/.."
level=""
map=""
database=""
partition_database=""
case_file=""
out=""
seed=1
time_limit=1800
while [ $# -gt 0 ]; do
  case "$1" in
    --level) level=$2; shift 2 ;;
    --map) map=$2; shift 2 ;;
    --database) database=$2; shift 2 ;;
    --partition-database) partition_database=$2; shift 2 ;;
    --case) case_file=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --timeout) time_limit=$2; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) echo "$usage" >&2; echo "scan_shift: FAIL, unknown option $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

# pick the latest stage of a block
latest_database() {
  if [ -f "build/$1/final/$1.odb" ]; then
    echo "build/$1/final/$1.odb"
  else
    echo "build/$1/place/$1.odb"
  fi
}

case "$level" in
  partition) design=zfe_partition; top=0 ;;
  top) design=zfe; top=1 ;;
  *) echo "$usage" >&2; fail "--level must be partition or top" ;;
esac
database=${database:-$(latest_database $design)}
out=${out:-build/scan/$level}
mkdir -p "$out"
start=$(date +%s)

# check the tools and inputs
for tool in openroad yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "$map" ] || fail "no chain map given (--map)"
[ -f "$map" ] || fail "no chain map $map"
[ -f "$database" ] || fail "no database $database"
[ -z "$case_file" ] || [ -f "$case_file" ] || fail "no case $case_file"
if [ $top -eq 1 ]; then
  partition_database=${partition_database:-$(latest_database zfe_partition)}
  [ -f "$partition_database" ] || fail "no partition database $partition_database"
fi

# write the netlists
write_netlist() {
  local source=$1 netlist=$2 case_tcl=$3
  echo "scan_shift: writing $netlist from $source${case_tcl:+ with $case_tcl}"
  if ! env NETLIST_DATABASE="$source" NETLIST_OUT="$netlist" NETLIST_CASE="$case_tcl" \
      openroad -exit -no_init -threads 1 tests/scan_shift/netlist.tcl > "$netlist.log" 2>&1 \
      || ! grep -q "^netlist: .* written" "$netlist.log"; then
    tail -n 20 "$netlist.log"
    fail "netlist of $source not written"
  fi
  grep "^case:" "$netlist.log"
}
netlists=("$out/$design.v")
write_netlist "$database" "$out/$design.v" "$case_file"
if [ $top -eq 1 ]; then
  netlists+=("$out/zfe_partition.v")
  write_netlist "$partition_database" "$out/zfe_partition.v" ""
fi

# Build the cell models from the Liberty functions of the slow corner. Yosys
# has no model for the clock gate, whose Liberty view is a state table, so
# the testbench's own ICGx1 model is added.
cells=$(dirname "$out")/cells/asap7_cells.v
if [ ! -s $cells ]; then
  mkdir -p "$(dirname $cells)"
  liberty=""
  for vt in LVT RVT SLVT; do
    for kind in AO OA SIMPLE INVBUF SEQ; do
      file=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_2*.lib* 2> /dev/null | head -n 1)
      [ -n "$file" ] || fail "no $kind $vt Liberty in the platform"
      liberty="$liberty read_liberty -ignore_miss_func $file;"
    done
  done
  echo "scan_shift: building cell models in $cells"
  yosys -q -p "$liberty write_verilog -noattr $cells.$$" > "$cells.log" 2>&1 || { tail "$cells.log"; fail "cell models not built"; }
  mv "$cells.$$" $cells
fi

# Give every other clock gate of the netlists the ICGx1 model's behaviour
gates="$out/clock_gates.v"
: > "$gates"
for master in $(grep -ohE '^ ICGx[0-9A-Za-z]*_ASAP7_75t_[A-Z]+ ' "${netlists[@]}" | tr -d ' ' | sort -u); do
  if [ "$master" != ICGx1_ASAP7_75t_R ]; then
    sed "s/^module ICGx1_ASAP7_75t_R /module $master /" tb/cells/ICGx1_ASAP7_75t_R.sv >> "$gates"
  fi
done

# Give cells without function an empty model, and fail on any other missing model
stubs="$out/physical_cells.v"
: > "$stubs"
defined=$(grep -ohE '^module [A-Za-z0-9_]+' $cells tb/cells/ICGx1_ASAP7_75t_R.sv "$gates" tests/scan_shift/fakeram_256x64.sv "${netlists[@]}" | cut -d' ' -f2 | sort -u)
used=$(grep -ohE '^ [A-Za-z][A-Za-z0-9_]* ' "${netlists[@]}" | tr -d ' ' | grep -vxE 'input|output|inout|wire|assign' | sort -u)
for master in $(comm -23 <(echo "$used") <(echo "$defined")); do
  if [[ $master =~ ^(TAPCELL|FILLER|DECAP) ]]; then
    echo "module $master; endmodule" >> "$stubs"
  else
    fail "no simulation model for $master"
  fi
done

# Convert the chain map to lengths and inversion parities, in chain order
table="$out/chains.txt"
if ! awk -F'\t' '
    /^#/ || NF == 0 { next }
    !header {
      for (i = 1; i <= NF; i++) column[$i] = i
      if (!("chain" in column) || !("length" in column) || !("inversions" in column)) { print "no chain, length or inversions column" > "/dev/stderr"; exit 1 }
      header = 1
      next
    }
    {
      if ($column["chain"] != count) { print "chain " $column["chain"] " out of order, expected " count > "/dev/stderr"; exit 1 }
      print $column["length"], $column["inversions"] % 2
      count++
    }
    END { if (!header || count == 0) { print "no chains" > "/dev/stderr"; exit 1 } }' "$map" > "$table"; then
  fail "chain map $map unreadable"
fi
chains=$(wc -l < "$table")

# check the map against the netlist's scan ports
ports=$(awk -v module="$design" '
    $1 == "module" { inside = ($2 == module || $2 ~ "^" module "[ (]") }
    inside && $1 == "input" && $NF == "scan_in;" { bounds = $2; gsub(/\[|\]/, "", bounds); split(bounds, range, ":"); print range[1] + 1; exit }' "$out/$design.v")
[ -n "$ports" ] || fail "no scan_in bus in $out/$design.v"
[ "$ports" -eq "$chains" ] || fail "the chain map lists $chains chains and the netlist has $ports scan ports"
echo "scan_shift: $chains chains in $map, $(awk '{ total += $1 } END { print total }' "$table") flops"

# Note a database older than the package's chain counts
package_ports=$(awk -v top=$top '
    $3 == "PARTITIONS" { partitions = $5 + 0 }
    $3 == "PART_CHAINS" { part = $5 + 0 }
    $3 == "TOP_CHAINS" { own = $5 + 0 }
    END { print top ? partitions * part + own : part }' rtl/zfe_pkg.sv)
if [ "$package_ports" != "$chains" ]; then
  echo "scan_shift: note, zfe_pkg sets $package_ports scan ports for the $level and the database has $chains"
fi

# build the simulation
design_files=("$cells" tb/cells/ICGx1_ASAP7_75t_R.sv "$gates" tests/scan_shift/fakeram_256x64.sv "$stubs" "${netlists[@]}")
if [ $top -eq 1 ]; then
  design_files+=(tests/scan_shift/scan_shift_top.sv)
else
  design_files+=(rtl/zfe_reset_sync.sv rtl/zfe_clock_gate.sv rtl/zfe_test_clock.sv tests/scan_shift/scan_shift_partition.sv)
fi
design_files+=(tests/scan_shift/scan_shift_tb.sv)
echo "scan_shift: building the $level simulation"
build_start=$(date +%s)
if ! iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -Pscan_shift_tb.CHAINS="$chains" -Pscan_shift_tb.TOP=$top \
    "${design_files[@]}" > "$out/build.log" 2>&1; then
  tail -n 30 "$out/build.log"
  fail "build failed, log $out/build.log"
fi
if grep -qi "width mismatch\|unknown module\|implicit" "$out/build.log"; then
  grep -i "width mismatch\|unknown module\|implicit" "$out/build.log" | head
  fail "the netlists do not connect cleanly, log $out/build.log"
fi
echo "scan_shift: build took $(( $(date +%s) - build_start )) s"

# run it
run_start=$(date +%s)
timeout "$time_limit" vvp -n "$out/scan_shift.vvp" +chains="$table" +seed="$seed" 2>&1 | tee "$out/scan_shift.log"
status=${PIPESTATUS[0]}
echo "scan_shift: run took $(( $(date +%s) - run_start )) s, $(( $(date +%s) - start )) s in all"
[ "$status" -ne 124 ] || fail "time-out after $time_limit s"
if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$out/scan_shift.log"; then
  fail "$level, log $out/scan_shift.log"
fi
echo "scan_shift: PASS, $level"
