#!/bin/sh
# Scan shift simulation of a layout database
set -eu
build=${BUILD_DIR:-build/brx}
odb=${1:-$build/final.odb}
out=${SCAN_SIM_DIR:-$build/scan_sim}
cells=$build/sim
limit=${SCAN_SIM_TIMEOUT:-1800}
start=$(date +%s)

fail() {
    echo "scan_sim: FAIL, $*" >&2
    exit 1
}

# check inputs
report=$(dirname "$odb")/reports/5_scan_chains.rpt
test -f "$odb" || fail "missing database $odb"
test -f "$report" || fail "missing stitching report $report"
for file in tests/scan/brx_scan_tb.v tests/models/icg_cells.v model/fakeram_256x128.v model/fakeram_256x64.v model/fakeram7_64x28.v; do
    test -f "$file" || fail "missing $file"
done
mkdir -p "$out"
rm -f "$out/brx_scan.v" "$out/scan.vvp" "$out/scan.log" "$out/scan.status"

# read the chain lengths from the stitching report
chains=17
awk '$1 == "chain" { print $2, $4 }' "$report" > "$out/lengths"
test "$(wc -l < "$out/lengths")" -eq $chains || fail "$report does not list $chains chains"
chain=0
while [ $chain -lt $chains ]; do
    grep -q "^$chain [0-9][0-9]*\$" "$out/lengths" || fail "no length for chain $chain in $report"
    chain=$((chain + 1))
done
lengths=$(awk '{ printf " +length%s=%s", $1, $2 }' "$out/lengths")

# shift past the longest chain
# The bench matches the last 256 bits out against the pattern, so the margin
# covers that window and lets a chain up to 64 flops too long be measured.
margin=320
longest=$(awk '$2 > max { max = $2 } END { print max }' "$out/lengths")
shifts=$((longest + margin))
echo "scan_sim: $report, longest chain $longest, shifting $shifts bits"

# write the netlist from the database
# Tap and other physical-only cells have no pins and no model, so their
# instances are dropped from the netlist.
echo "scan_sim: writing the netlist of $odb"
printf '%s\n' "read_db $odb" "write_verilog $out/brx_placed.v" > "$out/write_netlist.tcl"
openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || { tail -n 20 "$out/write_netlist.log"; fail "openroad could not write the netlist"; }
test -s "$out/brx_placed.v" || fail "openroad wrote no netlist"
sed -E '/^ +[A-Za-z0-9_]+ +[^ (]+ *\(\);$/d' "$out/brx_placed.v" > "$out/brx_scan.v"
grep -Eq "^ *input \[$((chains - 1)):0\] scan_in;" "$out/brx_scan.v" \
    || fail "the netlist has no $chains-bit scan_in port"
echo "scan_sim: $(grep -c '^ *SDFH' "$out/brx_scan.v") scan flops in the netlist"

# build the cell models once
test -f "$cells/cells.v" || scripts/sim_cells.sh "$cells" || fail "no cell models in $cells"

# compile with Icarus
echo "scan_sim: compiling"
iverilog -o "$out/scan.vvp" -s brx_scan_tb -P brx_scan_tb.CHAINS=$chains \
    "$cells/cells.v" tests/models/icg_cells.v \
    model/fakeram_256x128.v model/fakeram_256x64.v model/fakeram7_64x28.v \
    "$out/brx_scan.v" tests/scan/brx_scan_tb.v > "$out/compile.log" 2>&1 \
    || { tail -n 20 "$out/compile.log"; fail "compile failed, see $out/compile.log"; }
echo "scan_sim: compiled in $(( $(date +%s) - start )) s"

# simulate under a time limit
echo "scan_sim: simulating, limit $limit s"
{
    code=0
    timeout "$limit" stdbuf -oL vvp -n "$out/scan.vvp" +shifts=$shifts $lengths 2>&1 || code=$?
    echo $code > "$out/scan.status"
} | tee "$out/scan.log"
status=$(cat "$out/scan.status")
test "$status" -ne 124 || fail "simulation ran past $limit s"
test "$status" -eq 0 || fail "simulation exited with $status"

# compare the lengths found with the report
wrong=0
while read -r chain length; do
    if ! grep -q "^scan: chain $chain .* length $length PASS" "$out/scan.log"; then
        echo "scan_sim: chain $chain did not shift through its $length flops"
        wrong=$((wrong + 1))
    fi
done < "$out/lengths"
test "$wrong" -eq 0 || fail "$wrong of $chains chains differ from $report"
grep -q "^scan: PASS, $chains chains shift" "$out/scan.log" || fail "no pass line in $out/scan.log"
echo "scan_sim: PASS, $chains chains match $report in $(( $(date +%s) - start )) s"
