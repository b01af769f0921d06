#!/usr/bin/env bash
# Build the top-level testbench under Verilator and run it: tb/run.sh [test ...]
set -euo pipefail

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
BUILD="${ROOT}/build/tb"
CELLS="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAMS="${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
THREADS="${TB_THREADS:-2}"

cd "${ROOT}"
mkdir -p "${BUILD}"

mapfile -t RTL < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
# TB_RTL_DIR supplies RTL files that are not in the tree yet, by name
if [[ -n "${TB_RTL_DIR:-}" ]]; then
    for i in "${!RTL[@]}"; do
        [[ -f "${RTL[$i]}" ]] || RTL[$i]="${TB_RTL_DIR}/$(basename "${RTL[$i]}")"
    done
fi
mapfile -t TESTS < <(python3 -c '
import json, sys
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry.split("=", 1)[1].split()[0])')
if [[ $# -gt 0 ]]; then
    TESTS=("$@")
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --build-jobs "${THREADS}" -O2 --timescale 1ns/1ps +define+FUNCTIONAL \
    --Mdir "${BUILD}/obj" --top-module trk_tb -o trk_tb \
    tb/trk_tb.sv "${RTL[@]}" \
    "${CELLS}/sg13g2_udp.v" "${CELLS}/sg13g2_stdcell.v" \
    "${SRAMS}/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "${SRAMS}/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "${SRAMS}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "${SRAMS}/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "${BUILD}/verilator.log" 2>&1 || { tail -n 40 "${BUILD}/verilator.log"; exit 1; }

failed=0
for test in "${TESTS[@]}"; do
    start=$(date +%s.%N)
    "${BUILD}/obj/trk_tb" "+test=${test}" +period_ns=6.982 > "${BUILD}/${test}.log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - ${start}" | bc)
    verdict="$(grep -v "^- " "${BUILD}/${test}.log" | tail -n 1)"
    printf '%-14s %6.1f s  %s\n' "${test}" "${seconds}" "${verdict}"
    if [[ "${verdict}" != "BENCH PASS" ]]; then
        grep -v -e '^BENCH' -e '^- ' "${BUILD}/${test}.log" | tail -n 3 | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done
[[ ${failed} -eq 0 ]]
