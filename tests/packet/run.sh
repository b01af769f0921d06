#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

# another copy of the RTL, or a subset of the tests, on request
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/packet}
tests=${TESTS:-"config_commit config_refused boundary_timing handover handover_all handover_refused
    handover_truncated handover_cancel release malformed stray status_reply counter_saturate report
    report_drop report_expire handover_busy fab_reset_inbound core_reset_inbound fab_reset_outbound core_reset_outbound
    core_first_cycle overlapping_resets"}

sources="$rtl/trk_sync.sv $rtl/trk_reset_sync.sv $rtl/trk_clock_gate.sv $rtl/trk_fifo_clear.sv
    $rtl/trk_fifo_write.sv $rtl/trk_fifo_read.sv $rtl/trk_fabric_if.sv $rtl/trk_packet_parser.sv
    $rtl/trk_packet_commit.sv $rtl/trk_packet_status.sv $rtl/trk_packet_builder.sv $rtl/trk_packet.sv"

mkdir -p "$build"
if ! yosys -q -l "$build/slang.log" -p "read_slang --top trk_packet --top trk_fabric_if tests/packet/sg13g2_slgcp_1.sv $(echo $sources)" \
        > /dev/null 2>&1; then
    cat "$build/slang.log"
    echo "0 passed, 1 failed"
    exit 1
fi
if ! iverilog -g2012 -o "$build/icarus.vvp" tests/packet/sg13g2_slgcp_1.sv $sources \
        > "$build/icarus.log" 2>&1; then
    cat "$build/icarus.log"
    echo "0 passed, 1 failed"
    exit 1
fi
for top in trk_packet trk_fabric_if; do
    if ! verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module $top \
            tests/packet/sg13g2_slgcp_1.sv $sources > "$build/lint_$top.log" 2>&1; then
        cat "$build/lint_$top.log"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

if ! verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module trk_packet_tb \
        --Mdir "$build/obj" -o trk_packet_tb -Itests/packet \
        tests/packet/sg13g2_slgcp_1.sv $sources tests/packet/trk_packet_tb.sv \
        > "$build/build.log" 2>&1; then
    cat "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0
for test in $tests; do
    if timeout 300 "$build/obj/trk_packet_tb" "+test=$test" > "$build/$test.log" 2>&1 \
            && grep -q "^PASS $test\$" "$build/$test.log"; then
        echo "PASS $test"
        passed=$((passed + 1))
    else
        grep -m 5 -e "^ERROR" -e "^FAIL" "$build/$test.log"
        echo "FAIL $test"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
