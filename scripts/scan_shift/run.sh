#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
    echo "scan shift: $1"
    echo "0 passed, 1 failed"
    exit 1
}

[[ $# -eq 2 ]] || fail "usage: scripts/scan_shift/run.sh NETLIST CHAINS"
netlist=$(realpath -e "$1") || fail "no netlist $1"
chains=$(realpath -e "$2") || fail "no chain listing $2"
for tool in iverilog vvp tclsh; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[[ -f $cells/sg13g2_stdcell.v && -d $srams ]] || fail "kit models not found under PDK_ROOT"

work=$root/build/dft/scan_shift/$(basename "$netlist" .v)
mkdir -p "$work"
start=$(date +%s)

# Run-time copy of the kit's cells. Icarus rejects parts of their specify
# blocks, and without them the timing checks' delayed inputs are undriven, so
# the blocks go and the cells read their pins directly. The flops switch Q in
# the same time step as their clock, so a flop behind a clock gate or tree
# buffer would take the value its predecessor has just launched: Q gets 0.1 ns.
sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/delayed_//g' \
    -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/buf (Q_N, int_fwire_IQN);/buf #0.1 (Q_N, int_fwire_IQN);/' \
    "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
delayed=$(grep -c 'buf #0.1 (Q, int_fwire_IQ)' "$work/sg13g2_stdcell.v")
[[ $delayed -ge 14 ]] || fail "only $delayed flop and latch outputs delayed in the kit model copy"

tclsh "$here/chains.tcl" "$chains" "$netlist" "$work/chain_table.svh" "$work/chain_order.svh" \
    > "$work/chains.log" 2>&1 || fail "chain listing unreadable: $(tail -n 3 "$work/chains.log")"

iverilog -g2012 -DFUNCTIONAL -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
    "$here/scan_shift_tb.sv" "$netlist" \
    "$cells/sg13g2_udp.v" "$work/sg13g2_stdcell.v" \
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/compile.log" 2>&1 || fail "compile failed: $(grep -m 3 -iE 'error|sorry' "$work/compile.log")"

timeout 3600 vvp -n "$work/scan_shift.vvp" > "$work/scan_shift.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|chain|membership)' "$work/scan_shift.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/scan_shift.log" | tail -n 1)

# vvp reports some run-time faults on the log and still exits with 0
grep -q 'VVP ERROR' "$work/scan_shift.log" && fail "vvp fault: $(grep -m 1 'VVP ERROR' "$work/scan_shift.log")"
[[ $status -eq 0 && -n $summary ]] || fail "simulation ended without a result (status $status, log $work/scan_shift.log)"
echo "scan shift: $(( $(date +%s) - start )) s, log $work/scan_shift.log"
echo "$summary"
[[ $summary == *" 0 failed" ]]
