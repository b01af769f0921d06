#!/usr/bin/env bash
# Front-end unit tests: dump buffer, ingest and NCO unit under Verilator.
set -uo pipefail

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
TESTS="${ROOT}/tests/frontend"
BUILD="${ROOT}/build/frontend"
RTL="${FRONTEND_RTL:-${ROOT}/rtl}"
CELLS="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SEED="${FRONTEND_SEED:-1}"

mkdir -p "${BUILD}"
passed=0
failed=0

count_results() {
    local log="$1"
    local name="$2"
    local pass
    local fail
    pass=$(grep -c '^RESULT .* PASS$' "${log}")
    fail=$(grep -c '^RESULT .* FAIL' "${log}")
    if [ "$((pass + fail))" -eq 0 ]; then
        echo "RESULT ${name} FAIL (no results)"
        fail=1
    fi
    passed=$((passed + pass))
    failed=$((failed + fail))
}

run_bench() {
    local name="$1"
    shift
    local top="trk_${name}_tb"
    local work="${BUILD}/${name}"
    mkdir -p "${work}"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --build-jobs 2 -O2 --assert \
        --Mdir "${work}/obj" --top-module "${top}" -o "${top}" \
        "${TESTS}/${top}.sv" "$@" "${RTL}/trk_clock_gate.sv" \
        "${CELLS}/sg13g2_udp.v" "${CELLS}/sg13g2_stdcell.v" \
        > "${work}/verilator.log" 2>&1; then
        tail -n 20 "${work}/verilator.log"
        echo "RESULT ${name}_build FAIL"
        failed=$((failed + 1))
        return
    fi
    timeout 600 "${work}/obj/${top}" +vectors_dir="${BUILD}" +vectors="${BUILD}/${VECTORS}" \
        +verilator+seed+"${SEED}" > "${work}/sim.log" 2>&1
    local status=$?
    grep -E '^(RESULT|[a-z_]+:)' "${work}/sim.log"
    if [ "${status}" -ne 0 ]; then
        echo "RESULT ${name}_run FAIL (exit ${status})"
        tail -n 5 "${work}/sim.log"
        failed=$((failed + 1))
    fi
    count_results "${work}/sim.log" "${name}"
}

if ! python3 "${TESTS}/gen_vectors.py" "${BUILD}" --seed "${SEED}"; then
    echo "RESULT vectors FAIL"
    failed=$((failed + 1))
fi

VECTORS=none run_bench dump_buffer "${RTL}/trk_dump_buffer.sv"
VECTORS=ingest_vectors.txt run_bench ingest "${RTL}/trk_ingest.sv"
VECTORS=rounding_vectors.txt run_bench nco "${RTL}/trk_nco.sv" "${ROOT}/rtl/trk_state_port.sv"

echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
