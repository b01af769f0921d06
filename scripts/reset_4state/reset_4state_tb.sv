`timescale 1ns/1ps

module reset_4state_tb;

    localparam real CORE_PERIOD  = 6.982;
    localparam real FAB_PERIOD   = 10.0;
    localparam real RESET_TIME   = 8 * FAB_PERIOD;
    localparam real RUN_TIME     = 50 * CORE_PERIOD;
    localparam real SETTLE_TIME  = 2 * FAB_PERIOD;
    localparam int  OUTPUTS      = 7;

    logic        core_clk   = 1'b0;
    logic        fab_clk    = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        fab_rst_n  = 1'b0;
    wire         dump_ready;
    wire         cmd_valid;
    wire  [7:0]  cmd_tag;
    wire  [63:0] cmd_data;
    wire         pkt_in_ready;
    wire         pkt_out_valid;
    wire         pkt_out_first;
    wire  [31:0] pkt_out_data;
    wire  [7:0]  scan_out;

    string       test;
    bit          checking = 1'b0;
    bit          unknown [OUTPUTS];
    realtime     first_unknown [OUTPUTS];
    string       name [OUTPUTS];
    int          passed = 0;
    int          failed = 0;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    // Phase offset so that the two clocks' edges do not line up
    initial begin
        #(FAB_PERIOD / 7);
        forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
    end

    // Functional mode, ports idle, both sinks ready
    trk dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .fab_clk      (fab_clk),
        .fab_rst_n    (fab_rst_n),
        .dump_valid   (1'b0),
        .dump_ready   (dump_ready),
        .dump_tag     (8'd0),
        .dump_data    (64'd0),
        .cmd_valid    (cmd_valid),
        .cmd_ready    (1'b1),
        .cmd_tag      (cmd_tag),
        .cmd_data     (cmd_data),
        .pkt_in_valid (1'b0),
        .pkt_in_ready (pkt_in_ready),
        .pkt_in_first (1'b0),
        .pkt_in_data  (32'd0),
        .pkt_out_valid(pkt_out_valid),
        .pkt_out_ready(1'b1),
        .pkt_out_first(pkt_out_first),
        .pkt_out_data (pkt_out_data),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    // X or Z on any bit of an output makes its reduction X
    function automatic bit is_unknown(input int index);
        case (index)
            0: return (^dump_ready) === 1'bx;
            1: return (^cmd_valid) === 1'bx;
            2: return (^cmd_tag) === 1'bx;
            3: return (^pkt_in_ready) === 1'bx;
            4: return (^pkt_out_valid) === 1'bx;
            5: return (^pkt_out_first) === 1'bx;
            default: return (^scan_out) === 1'bx;
        endcase
    endfunction

    task automatic sample;
        if (checking) begin
            for (int index = 0; index < OUTPUTS; index++) begin
                if (is_unknown(index) && !unknown[index]) begin
                    unknown[index] = 1'b1;
                    first_unknown[index] = $realtime;
                end
            end
        end
    endtask

    always @(negedge core_clk) sample();
    always @(negedge fab_clk) sample();

    // Both resets from power-up, released together away from any clock edge
    task automatic power_up;
        #(RESET_TIME + 0.3);
        core_rst_n = 1'b1;
        fab_rst_n  = 1'b1;
        #(RUN_TIME);
    endtask

    initial begin
        name[0] = "dump_ready";
        name[1] = "cmd_valid";
        name[2] = "cmd_tag";
        name[3] = "pkt_in_ready";
        name[4] = "pkt_out_valid";
        name[5] = "pkt_out_first";
        name[6] = "scan_out";
        for (int index = 0; index < OUTPUTS; index++) begin
            unknown[index] = 1'b0;
        end
        if (!$value$plusargs("test=%s", test)) begin
            test = "both";
        end

        // The window opens two fab_clk cycles into the reset under test and
        // stays open to the end, so it covers the reset and the run after it.
        // Icarus mis-handles a case statement on a string, hence the if chain.
        if (test == "both") begin
            #(SETTLE_TIME);
            checking = 1'b1;
            #(RESET_TIME - SETTLE_TIME + 0.3);
            core_rst_n = 1'b1;
            fab_rst_n  = 1'b1;
            #(RUN_TIME);
        end else if (test == "core") begin
            power_up();
            core_rst_n = 1'b0;
            #(SETTLE_TIME);
            checking = 1'b1;
            #(RESET_TIME - SETTLE_TIME);
            core_rst_n = 1'b1;
            #(RUN_TIME);
        end else if (test == "fab") begin
            power_up();
            fab_rst_n = 1'b0;
            #(SETTLE_TIME);
            checking = 1'b1;
            #(RESET_TIME - SETTLE_TIME);
            fab_rst_n = 1'b1;
            #(RUN_TIME);
        end else begin
            $display("FAIL %s: no such test", test);
            $display("0 passed, 1 failed");
            $finish;
        end

        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown[index]) begin
                failed++;
                $display("FAIL %s reset: %s unknown at %0.3f ns", test, name[index], first_unknown[index]);
            end else begin
                passed++;
                $display("PASS %s reset: %s known", test, name[index]);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
