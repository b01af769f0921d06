#!/usr/bin/env bash
set -euo pipefail

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
BUILD="${ROOT}/build/lane"
RTL="${LANE_RTL:-${ROOT}/rtl/trk_lane.sv}"
CELLS="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
COUNT="${LANE_VECTORS:-200000}"

mkdir -p "${BUILD}"

python3 "${ROOT}/tests/lane/test_fp32.py"
python3 "${ROOT}/tests/lane/gen_vectors.py" "${BUILD}/vectors.txt" --count "${COUNT}"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --build-jobs 2 -O2 \
    --Mdir "${BUILD}/obj" --top-module trk_lane_tb -o trk_lane_tb \
    "${ROOT}/tests/lane/trk_lane_tb.sv" "${RTL}" "${ROOT}/rtl/trk_clock_gate.sv" \
    "${CELLS}/sg13g2_udp.v" "${CELLS}/sg13g2_stdcell.v" \
    > "${BUILD}/verilator.log" 2>&1 || { tail -n 30 "${BUILD}/verilator.log"; exit 1; }

status=0
"${BUILD}/obj/trk_lane_tb" +vectors="${BUILD}/vectors.txt" > "${BUILD}/sim.log" 2>&1 || status=$?
grep -v '^- ' "${BUILD}/sim.log" | grep -v -E '^[0-9]+ passed, [0-9]+ failed$' || true

# The testbench summary closes the output, and a run without one fails.
summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "${BUILD}/sim.log" | tail -n 1 || true)"
if [[ -z "${summary}" ]]; then
    echo "0 passed, 1 failed"
    exit 1
fi
echo "${summary}"
[[ "${status}" -eq 0 && "${summary}" == *" 0 failed" ]]
