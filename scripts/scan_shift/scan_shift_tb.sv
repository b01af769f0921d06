`timescale 1ns/1ps

module scan_shift_tb;

    `include "chain_table.svh"

    localparam real PERIOD = 40.0;
    localparam int CYCLES = 2 * LONGEST + 8;
    localparam int SNAPSHOTS = 16;

    logic             clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    logic             pattern  [CHAINS][CYCLES];
    logic             observed [CHAINS][CYCLES];
    int               order_errors [CHAINS];
    int               seed = 1;
    int               errors;
    int               unknowns;
    int               passed = 0;
    int               failed = 0;

    always #(PERIOD / 2) clock = ~clock;

    // Shift mode: one test clock on both clock ports, resets held inactive
    trk dut (
        .core_clk     (clock),
        .core_rst_n   (1'b1),
        .fab_clk      (clock),
        .fab_rst_n    (1'b1),
        .dump_valid   (1'b0),
        .dump_ready   (),
        .dump_tag     (8'd0),
        .dump_data    (64'd0),
        .cmd_valid    (),
        .cmd_ready    (1'b0),
        .cmd_tag      (),
        .cmd_data     (),
        .pkt_in_valid (1'b0),
        .pkt_in_ready (),
        .pkt_in_first (1'b0),
        .pkt_in_data  (32'd0),
        .pkt_out_valid(),
        .pkt_out_ready(1'b0),
        .pkt_out_first(),
        .pkt_out_data (),
        .scan_en      (1'b1),
        .scan_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    task automatic order_mismatch(input int chain, input int position, input int shift, input string name);
        if (order_errors[chain] < 3) begin
            $display("chain %0d flop %0d (%s) does not hold the bit driven in cycle %0d",
                     chain, position, name, length_of(chain) - 1 - position + shift);
        end
        order_errors[chain]++;
    endtask

    task automatic verdict(input bit pass, input string what);
        if (pass) begin
            passed++;
            $display("PASS %s", what);
        end else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    // Delay at which scan_out best repeats scan_in, for the failure message
    function automatic int best_delay(input int chain);
        int best = 0;
        int best_hits = -1;
        for (int delay = 1; delay < CYCLES; delay++) begin
            int hits = 0;
            for (int cycle = delay; cycle < CYCLES; cycle++) begin
                hits += (observed[chain][cycle] === pattern[chain][cycle - delay]) ? 1 : 0;
            end
            hits = hits * CYCLES / (CYCLES - delay);
            if (hits > best_hits) begin
                best_hits = hits;
                best = delay;
            end
        end
        return best;
    endfunction

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                pattern[chain][cycle] = $random(seed) & 1;
            end
            order_errors[chain] = 0;
        end

        // Sample scan_out, then drive the next bit, at every falling edge
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][cycle] = scan_out[chain];
                // A single snapshot misses two swapped flops that hold equal bits
                if (cycle >= length_of(chain) && cycle < length_of(chain) + SNAPSHOTS) begin
                    check_order(chain, cycle - length_of(chain));
                end
                scan_in[chain] = pattern[chain][cycle];
            end
        end

        verdict(MEMBERSHIP_PROBLEMS == 0, $sformatf("membership: every scan flop in exactly one chain (%0d problems)", MEMBERSHIP_PROBLEMS));
        if (MEMBERSHIP_PROBLEMS != 0) begin
            report_membership();
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors = 0;
            unknowns = 0;
            for (int cycle = length_of(chain); cycle < CYCLES; cycle++) begin
                errors += (observed[chain][cycle] !== pattern[chain][cycle - length_of(chain)]) ? 1 : 0;
                unknowns += (observed[chain][cycle] === 1'bx || observed[chain][cycle] === 1'bz) ? 1 : 0;
            end
            if (errors == 0) begin
                verdict(1, $sformatf("chain %0d shift: scan_out repeats scan_in after %0d cycles", chain, length_of(chain)));
            end else if (unknowns == CYCLES - length_of(chain)) begin
                verdict(0, $sformatf("chain %0d shift: scan_out stays unknown", chain));
            end else begin
                verdict(0, $sformatf("chain %0d shift: %0d of %0d bits wrong after %0d cycles (%0d unknown), best match after %0d",
                                     chain, errors, CYCLES - length_of(chain), length_of(chain), unknowns, best_delay(chain)));
            end
            verdict(order_errors[chain] == 0, $sformatf("chain %0d order: %0d flop samples off their listed place in %0d snapshots",
                                                         chain, order_errors[chain], SNAPSHOTS));
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    `include "chain_order.svh"

endmodule
