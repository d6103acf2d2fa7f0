// ============================================================================
// psf_scan_tb.v  Shift test through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module psf_scan_tb;

    localparam PERIOD     = 40.0;
    localparam CHAINS     = 8;
    localparam MAX_CYCLES = 4096;
    localparam TAIL       = 64;

    reg        core_clk;
    reg        word_clk;
    reg        scan_en;
    reg        test_mode;
    reg  [7:0] scan_in;
    wire [7:0] scan_out;

    psf dut (
        .core_clk       (core_clk),
        .word_clk       (word_clk),
        .core_rst_n     (1'b1),
        .word_rst_n     (1'b1),
        .ingress_valid  (1'b0),
        .ingress_data   (32'b0),
        .ingress_k      (4'b0),
        .ingress_sop    (1'b0),
        .ingress_eop    (1'b0),
        .hdr_valid      (1'b0),
        .hdr_match      (32'b0),
        .egress_valid   (),
        .egress_data    (),
        .egress_k       (),
        .egress_sop     (),
        .egress_eop     (),
        .result_keep    (),
        .result_trigger (),
        .result_error   (),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    initial begin
        core_clk = 1'b0;
        word_clk = 1'b0;
        forever begin
            #(PERIOD / 2);
            core_clk = ~core_clk;
            word_clk = ~word_clk;
        end
    end

    // ------------------------------------------------------------------------
    // Chain lengths
    // ------------------------------------------------------------------------
    integer length [0:CHAINS-1];
    integer given  [0:CHAINS-1];
    integer length_value;
    integer longest;
    integer chain;

    // Icarus reads a plusarg into a plain variable only.
    initial begin
        longest = 0;
        given[0] = $value$plusargs("length0=%d", length_value);
        length[0] = length_value;
        given[1] = $value$plusargs("length1=%d", length_value);
        length[1] = length_value;
        given[2] = $value$plusargs("length2=%d", length_value);
        length[2] = length_value;
        given[3] = $value$plusargs("length3=%d", length_value);
        length[3] = length_value;
        given[4] = $value$plusargs("length4=%d", length_value);
        length[4] = length_value;
        given[5] = $value$plusargs("length5=%d", length_value);
        length[5] = length_value;
        given[6] = $value$plusargs("length6=%d", length_value);
        length[6] = length_value;
        given[7] = $value$plusargs("length7=%d", length_value);
        length[7] = length_value;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!given[chain] || length[chain] < 1) begin
                $display("SCAN FAIL no length given for chain %0d", chain);
                $finish;
            end
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        if (longest + TAIL > MAX_CYCLES) begin
            $display("SCAN FAIL chains of %0d flops exceed the bench", longest);
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Each chain gets its own pseudo-random stream, so that a chain stitched
    // to the wrong port, shortened, lengthened or inverted shows a mismatch.
    reg [15:0] stream [0:CHAINS-1];
    reg [7:0]  shifted [1:MAX_CYCLES];
    integer    cycle;
    integer    mismatches [0:CHAINS-1];
    integer    first_miss [0:CHAINS-1];
    integer    failed;
    reg        expected;

    initial begin
        scan_en   = 1'b1;
        test_mode = 1'b1;
        scan_in   = 8'b0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            stream[chain]     = 16'hace1 + 16'h1357 * chain;
            mismatches[chain] = 0;
            first_miss[chain] = 0;
        end

        // New scan data lands at mid-cycle, clear of the clock edges.
        @(negedge core_clk);
        for (cycle = 1; cycle <= longest + TAIL; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                stream[chain] = {stream[chain][14:0],
                                 stream[chain][15] ^ stream[chain][13] ^ stream[chain][12] ^ stream[chain][10]};
                scan_in[chain] = stream[chain][0];
            end

            @(posedge core_clk);
            shifted[cycle] = scan_in;

            // After the edge of cycle k the last flop of a chain of length n
            // holds the bit shifted in at cycle k - n + 1.
            @(negedge core_clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = shifted[cycle - length[chain] + 1][chain];
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0) begin
                            first_miss[chain] = cycle;
                        end
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
            end
        end

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (mismatches[chain] != 0) begin
                failed = failed + 1;
                $display("SCAN FAIL chain %0d of %0d flops: %0d mismatches from cycle %0d",
                         chain, length[chain], mismatches[chain], first_miss[chain]);
            end else begin
                $display("SCAN pass chain %0d of %0d flops: %0d bits checked",
                         chain, length[chain], longest + TAIL - length[chain] + 1);
            end
        end
        if (failed != 0) begin
            $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("SCAN PASS all %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
