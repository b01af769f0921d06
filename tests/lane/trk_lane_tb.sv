`timescale 1ns / 1ps

module trk_lane_tb;

    localparam int LATENCY = 4;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        issue_valid = 1'b0;
    logic [31:0] operand_a = '0;
    logic [31:0] operand_b = '0;
    logic [31:0] operand_c = '0;
    logic        negate_product = 1'b0;
    logic        negate_addend = 1'b0;
    logic [31:0] result;
    logic        result_valid;

    trk_lane dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .issue_valid   (issue_valid),
        .operand_a     (operand_a),
        .operand_b     (operand_b),
        .operand_c     (operand_c),
        .negate_product(negate_product),
        .negate_addend (negate_addend),
        .result        (result),
        .result_valid  (result_valid)
    );

    always #5 clk = ~clk;

    // EXPECTED RESULTS IN FLIGHT
    typedef struct {
        longint      cycle;
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;
        logic [1:0]  negate;
        logic [31:0] expected;
    } operation_t;

    operation_t in_flight[$];
    longint     cycle = 0;
    int         passed = 0;
    int         failed = 0;
    bit         done = 1'b0;

    // The cycle count is the number of rising edges seen. Stimulus and checks
    // both act on the falling edge, so a result loaded at the fourth edge after
    // issue is seen exactly LATENCY counts later.
    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(negedge clk) begin
        operation_t operation;
        if (rst_n && result_valid) begin
            if (in_flight.size() == 0) begin
                failed++;
                $display("MISMATCH result_valid in cycle %0d without an operation", cycle);
            end else begin
                operation = in_flight.pop_front();
                if (cycle - operation.cycle != LATENCY) begin
                    failed++;
                    $display("MISMATCH latency %0d for operation issued in cycle %0d", cycle - operation.cycle, operation.cycle);
                end else if (result !== operation.expected) begin
                    failed++;
                    if (failed <= 20) begin
                        $display("MISMATCH a=%08h b=%08h c=%08h negate=%b result=%08h expected=%08h",
                                 operation.a, operation.b, operation.c, operation.negate, result, operation.expected);
                    end
                end else begin
                    passed++;
                end
            end
        end
    end

    // STIMULUS
    initial begin
        string path;
        int    file;
        int    fields;
        int    flags;
        int    idle;
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;
        logic [31:0] expected;

        if (!$value$plusargs("vectors=%s", path)) begin
            $display("no +vectors= file given");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("cannot open %s", path);
            $finish;
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        forever begin
            fields = $fscanf(file, "%h %h %h %h %h\n", flags, a, b, c, expected);
            if (fields != 5) break;
            issue_valid = flags[2];
            negate_product = flags[1];
            negate_addend = flags[0];
            operand_a = a;
            operand_b = b;
            operand_c = c;
            if (flags[2]) begin
                in_flight.push_back('{cycle, a, b, c, 2'(flags), expected});
            end
            @(negedge clk);
        end
        $fclose(file);

        issue_valid = 1'b0;
        idle = 0;
        while (in_flight.size() != 0 && idle < 10) begin
            @(negedge clk);
            idle++;
        end
        if (in_flight.size() != 0) begin
            failed += in_flight.size();
            $display("MISMATCH %0d operations never returned a result", in_flight.size());
        end
        if (passed + failed == 0) begin
            failed = 1;
            $display("MISMATCH no operation was checked");
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "lane test failed");
        end
        $finish;
    end

endmodule
