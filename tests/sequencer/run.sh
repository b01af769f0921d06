#!/usr/bin/env bash
# Sequencer and datapath test against the reference model, for two and three lanes.
set -euo pipefail

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
BUILD="${ROOT}/build/sequencer"
CELLS="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAMS="${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
ROM="${SEQUENCER_ROM_RTL:-${ROOT}/rtl/trk_schedule_rom.sv}"
SEED="${RECIP_SEED_RTL:-${ROOT}/rtl/trk_recip_seed.sv}"
LANE_COUNTS="${SEQUENCER_LANES:-3 2}"
EPOCHS="${SEQUENCER_EPOCHS:-2}"

mkdir -p "${BUILD}"

fail() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

if [[ -z "${SEQUENCER_ROM_RTL:-}" ]]; then
    python3 "${ROOT}/tools/gen_schedule_rom.py" --check > "${BUILD}/rom_check.log" 2>&1 \
        || fail "$(tail -n 3 "${BUILD}/rom_check.log")"
fi
python3 "${ROOT}/tests/sequencer/gen_vectors.py" "${BUILD}/vectors.txt" --epochs "${EPOCHS}"

total_passed=0
total_failed=0
for lanes in ${LANE_COUNTS}; do
    obj="${BUILD}/obj_lanes${lanes}"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --build-jobs 2 -O2 --assert +define+FUNCTIONAL -GLANES="${lanes}" \
        --Mdir "${obj}" --top-module trk_sequencer_tb -o trk_sequencer_tb \
        "${ROOT}/tests/sequencer/trk_sequencer_tb.sv" \
        "${ROOT}/rtl/trk_sequencer.sv" "${ROOT}/rtl/trk_datapath.sv" "${ROOT}/rtl/trk_regfile.sv" \
        "${ROM}" "${SEED}" "${ROOT}/rtl/trk_lane.sv" "${ROOT}/rtl/trk_state_port.sv" \
        "${ROOT}/rtl/trk_sram_2p.sv" "${ROOT}/rtl/trk_sram_1p.sv" "${ROOT}/rtl/trk_clock_gate.sv" \
        "${SRAMS}/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "${SRAMS}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "${SRAMS}/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "${SRAMS}/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "${CELLS}/sg13g2_udp.v" "${CELLS}/sg13g2_stdcell.v" \
        > "${BUILD}/verilator_lanes${lanes}.log" 2>&1 \
        || fail "$(tail -n 30 "${BUILD}/verilator_lanes${lanes}.log")"

    log="${BUILD}/sim_lanes${lanes}.log"
    "${obj}/trk_sequencer_tb" +vectors="${BUILD}/vectors.txt" > "${log}" 2>&1 || true
    echo "LANES ${lanes}"
    grep -v '^- ' "${log}" | grep -v -E '^[0-9]+ passed, [0-9]+ failed$' || true
    summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "${log}" | tail -n 1 || true)"
    if [[ -z "${summary}" ]]; then
        summary="0 passed, 1 failed"
    fi
    total_passed=$((total_passed + ${summary%% passed*}))
    failed_part="${summary##*, }"
    total_failed=$((total_failed + ${failed_part%% failed}))
done

# The summary closes the output; a run without one has failed.
echo "${total_passed} passed, ${total_failed} failed"
[[ "${total_failed}" -eq 0 ]]
