#!/bin/sh
# Four-state reset check on a netlist
set -eu
build=${BUILD_DIR:-build/brx}
netlist=${1:-$build/final.v}
out=${2:-$build/xcheck}
cells=$build/sim
limit=${XCHECK_TIMEOUT:-1800}
start=$(date +%s)

fail() {
    echo "xcheck: FAIL, $*" >&2
    exit 1
}

# check inputs
for file in "$netlist" tests/xcheck/brx_xcheck_tb.v tests/models/icg_cells.v \
    model/fakeram_256x128.v model/fakeram_256x64.v model/fakeram7_64x28.v; do
    test -f "$file" || fail "missing $file"
done
mkdir -p "$out"
rm -f "$out/brx_xcheck.v" "$out/flops.txt" "$out/brx_xcheck_flops.v" "$out/xcheck.vvp" "$out/xcheck.log" "$out/xcheck.status"

# drop physical-only instances
# Tap cells have no pins and no model, and write_verilog keeps them.
sed -E '/^ +[A-Za-z0-9_]+ +[^ (]+ *\(\);$/d' "$netlist" > "$out/brx_xcheck.v"
grep -q '^module brx' "$out/brx_xcheck.v" || fail "$netlist has no module brx"
echo "xcheck: $(grep -c '_ASAP7_75t_' "$out/brx_xcheck.v") cell instances in $netlist"

# list the flip-flops
awk '$1 ~ /^(DFFHQN|SDFH)x[0-9]_ASAP7_75t_[A-Z]+$/ { print $2 }' "$out/brx_xcheck.v" > "$out/flops.txt"
count=$(wc -l < "$out/flops.txt")
test "$count" -gt 0 || fail "no flip-flops found in $netlist"
echo "xcheck: $count flip-flops"

# Write the reset-state split
# A counter that clears on reset can still hold an unknown through reset in
# four-state gate simulation, because the reset term reconverges with the
# flop's own unknown output. The testbench calls these tasks during reset to
# find each flop whose next state is the same for either value of its own
# output and whatever the unknown flops hold, and sets it at a common edge.
{
    cat <<'EOF'
// Reset-state split of the netlist flip-flops
`define XCHECK_SPLIT(index, flop) \
  if (flop .IQN === 1'bx && flop .D === 1'bx && flop .CLK === 1'b0) begin \
    tried = tried + 1; \
    flop .IQN = 1'b0; \
    #0 low = flop .D; \
    flop .IQN = 1'b1; \
    #0 high = flop .D; \
    flop .IQN = 1'bx; \
    #0 if (low !== 1'bx && low === high) begin \
      pending[index] = 1'b1; \
      state[index] = ~low; \
    end \
  end

`define XCHECK_SETTLE(index, flop) \
  if (pending[index] && flop .CLK === 1'b1) begin \
    flop .IQN = state[index]; \
    settled = settled + 1; \
  end

module brx_xcheck_flops;
EOF
    echo "  reg [$count-1:0] pending;"
    echo "  reg [$count-1:0] state;"
    echo "  reg low;"
    echo "  reg high;"
    echo "  integer tried;"
    echo "  integer settled;"
    echo
    echo "  // try both values of each unknown flop while its clock is low"
    echo "  task split;"
    echo "    begin"
    echo "      tried = 0;"
    echo "      pending = 0;"
    awk '{ printf "      `XCHECK_SPLIT(%d, brx_xcheck_tb.dut.%s )\n", NR - 1, $0 }' "$out/flops.txt"
    echo "    end"
    echo "  endtask"
    echo
    echo "  // set the flops whose clock has risen since"
    echo "  task settle;"
    echo "    begin"
    echo "      settled = 0;"
    awk '{ printf "      `XCHECK_SETTLE(%d, brx_xcheck_tb.dut.%s )\n", NR - 1, $0 }' "$out/flops.txt"
    echo "    end"
    echo "  endtask"
    echo
    echo "endmodule"
} > "$out/brx_xcheck_flops.v"

# build the cell models once
test -f "$cells/cells.v" || scripts/sim_cells.sh "$cells" || fail "no cell models in $cells"

# compile with Icarus
echo "xcheck: compiling"
iverilog -g2012 -o "$out/xcheck.vvp" -s brx_xcheck_tb \
    "$cells/cells.v" tests/models/icg_cells.v \
    model/fakeram_256x128.v model/fakeram_256x64.v model/fakeram7_64x28.v \
    "$out/brx_xcheck.v" "$out/brx_xcheck_flops.v" tests/xcheck/brx_xcheck_tb.v > "$out/compile.log" 2>&1 \
    || { tail -n 20 "$out/compile.log"; fail "compile failed, see $out/compile.log"; }
echo "xcheck: compiled in $(( $(date +%s) - start )) s"

# simulate under a time limit
echo "xcheck: simulating, limit $limit s"
{
    code=0
    timeout "$limit" stdbuf -oL vvp -n "$out/xcheck.vvp" 2>&1 || code=$?
    echo $code > "$out/xcheck.status"
} | tee "$out/xcheck.log"
status=$(cat "$out/xcheck.status")
test "$status" -ne 124 || fail "simulation ran past $limit s"
test "$status" -eq 0 || fail "simulation exited with $status"

# demand the pass line
! grep -q "^xcheck: FAIL" "$out/xcheck.log" || fail "$(grep -c '^xcheck: FAIL' "$out/xcheck.log") failures, see $out/xcheck.log"
grep -q "^xcheck: PASS" "$out/xcheck.log" || fail "no pass line in $out/xcheck.log"
echo "xcheck: PASS, $netlist in $(( $(date +%s) - start )) s"
