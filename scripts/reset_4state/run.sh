#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
    echo "reset 4-state: $1"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[[ -d $srams ]] || fail "kit SRAM models not found under PDK_ROOT"

# RTL from design.json. A file named on the command line replaces the one of
# the same name.
mapfile -t sources < <(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[[ ${#sources[@]} -gt 0 ]] || fail "no RTL in design.json"
for index in "${!sources[@]}"; do
    sources[$index]=$root/${sources[$index]}
    for replacement in "$@"; do
        [[ -f $replacement ]] || fail "no file $replacement"
        if [[ $(basename "$replacement") == $(basename "${sources[$index]}") ]]; then
            sources[$index]=$(realpath "$replacement")
            echo "reset 4-state: $(basename "$replacement") from $replacement"
        fi
    done
done

work=$root/build/dft/reset_4state
mkdir -p "$work"
start=$(date +%s)

iverilog -g2012 -DFUNCTIONAL -o "$work/reset_4state.vvp" -s reset_4state_tb \
    "$here/reset_4state_tb.sv" "$here/sg13g2_slgcp_1.sv" "${sources[@]}" \
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/compile.log" 2>&1 || fail "compile failed: $(grep -m 3 -iE 'error|sorry: [^c]' "$work/compile.log")"

passed=0
failed=0
for test in both core fab; do
    timeout 600 vvp -n "$work/reset_4state.vvp" "+test=$test" > "$work/$test.log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL)' "$work/$test.log"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$test.log" | tail -n 1)
    # vvp reports some run-time faults on the log and still exits with 0
    if [[ $status -ne 0 || -z $summary ]] || grep -q 'VVP ERROR' "$work/$test.log"; then
        echo "FAIL $test reset: simulation ended without a result (status $status, log $work/$test.log)"
        failed=$((failed + 1))
        continue
    fi
    passed=$((passed + ${summary%% passed*}))
    failed=$((failed + $(echo "$summary" | sed 's/.* \([0-9]*\) failed/\1/')))

    # An RTL assertion that fires in or after reset fails the run too
    assertions=$(grep -c '^ERROR:' "$work/$test.log")
    if [[ $assertions -eq 0 ]]; then
        echo "PASS $test reset: no assertion fired"
        passed=$((passed + 1))
    else
        echo "FAIL $test reset: $assertions assertion messages, first $(grep -m 1 '^ERROR:' "$work/$test.log")"
        failed=$((failed + 1))
    fi
done
echo "reset 4-state: $(( $(date +%s) - start )) s, logs in $work"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
