#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Each test must fail on a copy of the RTL with its bug planted.
# (test, file, original text, broken text)
BUGS = [
    ("config_commit", "trk_packet_commit.sv",
     "assign dequeue        = commit_count != 3'd0;",
     "assign dequeue        = table_count != 3'd0;"),
    ("config_refused", "trk_packet_commit.sv",
     "assign enqueue        = config_write && table_count != 3'd4;",
     "assign enqueue        = config_write && table_count != 3'd5;"),
    ("boundary_timing", "trk_packet.sv",
     ".hold                  (boundary || boundary_late),",
     ".hold                  (boundary_late),"),
    ("handover", "trk_packet_parser.sv",
     "end else if (cov_bank == 2'd2) begin",
     "end else if (cov_bank == 2'd1) begin"),
    ("handover_all", "trk_packet_parser.sv",
     "state_base   <= {1'b0, header_index[5:0], 1'b0} + {header_index[5:0], 2'b00};",
     "state_base   <= {1'b0, header_index[5:0], 1'b0} + {1'b0, header_index[4:0], 2'b00};"),
    ("handover_refused", "trk_packet_parser.sv",
     "accepted <= !header_refused;",
     "accepted <= 1'b1;"),
    ("handover_truncated", "trk_packet_parser.sv",
     "assign count_truncated = (decode_header || clear) && in_packet;",
     "assign count_truncated = clear && in_packet;"),
    ("handover_cancel", "trk_packet_commit.sv",
     "pending_track   <= (pending_track & ~(channel_select & {36{handover_open}})",
     "pending_track   <= (pending_track & ~(channel_select & {36{1'b0}})"),
    ("release", "trk_packet_commit.sv",
     "pending_release <= pending_release | (channel_select & tracked & {36{release_request}});",
     "pending_release <= pending_release;"),
    ("malformed", "trk_packet_parser.sv",
     "if (!reserved_clear) begin",
     "if (!reserved_clear && header_type == 4'd0) begin"),
    ("stray", "trk_packet_parser.sv",
     "dropping  <= !header_good;\n            stray_run <= 1'b0;",
     "dropping  <= !header_good;\n            stray_run <= stray_run;"),
    ("status_reply", "trk_packet_status.sv",
     "4'd5:    read_data = counter[2];",
     "4'd5:    read_data = counter[3];"),
    ("counter_saturate", "trk_packet_status.sv",
     "epochs_completed <= epochs_completed + {23'd0, epochs_completed != 24'hFF_FFFF};",
     "epochs_completed <= epochs_completed + 24'd1;"),
    ("report", "trk_packet_builder.sv",
     "REPORT_INFO:   push_word = {1'b0, 18'd0, {2{!present[2]}}, {2{!present[1]}},",
     "REPORT_INFO:   push_word = {1'b0, 18'd0, {2{present[2]}}, {2{!present[1]}},"),
    ("report_drop", "trk_packet_builder.sv",
     "assign take_report   = state == IDLE && report_waiting && (closed || fifo_free >= 5'd9);",
     "assign take_report   = state == IDLE && report_waiting;"),
    ("report_expire", "trk_packet_builder.sv",
     "assign expire_report = report_waiting && !take_report && epoch_begin;",
     "assign expire_report = report_waiting && !take_report && epoch_begin && closed;"),
    ("handover_busy", "trk_packet_parser.sv",
     "assign header_refused = tracked[action_channel] || busy[action_channel];",
     "assign header_refused = tracked[action_channel] || (busy[action_channel] && tracked[action_channel]);"),
    ("fab_reset_inbound", "trk_packet_parser.sv",
     "assign count_truncated = (decode_header || clear) && in_packet;",
     "assign count_truncated = decode_header && in_packet;"),
    ("core_reset_inbound", "trk_packet.sv",
     "assign cut_by_reset = clear_end && fab_cut_sync;",
     "assign cut_by_reset = clear_end && fab_cut_sync && !closed;"),
    ("core_reset_inbound", "trk_fabric_if.sv",
     "fab_cut <= remaining != 8'd0 || push || push_history != 2'b00;",
     "fab_cut <= remaining != 8'd0 || (push && push_history == 2'b11);"),
    ("fab_reset_outbound", "trk_packet_builder.sv",
     "assign drop_waiting  = (take_report && closed) || (take_status && closed) || expire_report;",
     "assign drop_waiting  = (take_status && closed) || expire_report;"),
    ("core_reset_outbound", "trk_packet.sv",
     ".pointer_clear     (remote_closed),\n        .push              (push),",
     ".pointer_clear     (closed),\n        .push              (push),"),
    ("core_reset_outbound", "trk_fifo_read.sv",
     "end else if (clear) begin\n            head_valid <= 1'b0;",
     "end else if (1'b0) begin\n            head_valid <= 1'b0;"),
    ("overlapping_resets", "trk_fifo_clear.sv",
     "acknowledge             <= remote_request_sync;",
     "acknowledge             <= remote_request_sync && !request;"),
    ("core_first_cycle", "trk_packet.sv",
     ".rst_n                 (rst_n),\n        .scan_en               (scan_en),\n        .epoch_done",
     ".rst_n                 (rst_n && !closed),\n        .scan_en               (scan_en),\n        .epoch_done"),
]


def main():
    caught = 0
    missed = 0
    chosen = sys.argv[1:]
    for number, (test, file_name, original, broken) in enumerate(BUGS):
        if chosen and test not in chosen:
            continue
        build = os.path.join(ROOT, "build", "packet", "broken", f"{number:02d}_{test}")
        rtl = os.path.join(build, "rtl")
        shutil.rmtree(build, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
        path = os.path.join(rtl, file_name)
        with open(path) as source:
            text = source.read()
        if text.count(original) != 1:
            print(f"MISSED {test}: the text to break is not found once in {file_name}")
            missed += 1
            continue
        with open(path, "w") as source:
            source.write(text.replace(original, broken))
        environment = dict(os.environ, RTL_DIR=rtl, BUILD_DIR=build, TESTS=test)
        result = subprocess.run([os.path.join(ROOT, "tests", "packet", "run.sh")], env=environment,
                                capture_output=True, text=True)
        lines = result.stdout.strip().splitlines()
        if result.returncode != 0 and lines and lines[-1] == "0 passed, 1 failed" \
                and f"FAIL {test}" in lines:
            print(f"CAUGHT {test} ({file_name})")
            caught += 1
        else:
            print(f"MISSED {test} ({file_name}): {lines[-1] if lines else 'no output'}")
            missed += 1
    print(f"{caught} caught, {missed} missed")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
