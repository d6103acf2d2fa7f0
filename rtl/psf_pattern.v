// ============================================================================
// psf_pattern.v  One trigger pattern checked at four offsets
// ============================================================================

module psf_pattern (
    input  wire         core_clk,
    input  wire         scan_en,

    input  wire         select,
    input  wire         write,
    input  wire         word_pattern,
    input  wire         word_care,
    input  wire [1:0]   word,
    input  wire [31:0]  write_data,

    input  wire [119:0] window_data,
    input  wire [14:0]  window_present,

    output wire         match,
    output reg  [31:0]  value
);

    // ------------------------------------------------------------------------
    // Pattern and care bank
    // ------------------------------------------------------------------------

    wire bank_clock;

    psf_clock_gate u_gate (
        .clock       (core_clk),
        .enable      (select & write),
        .test_enable (scan_en),
        .gated_clock (bank_clock)
    );

    reg [95:0] pattern;
    reg [95:0] care;

    // Words are written at constant positions: Verilator misreads the
    // negative part-select offset that Yosys writes out for a variable one.
    integer w;

    always @(posedge bank_clock) begin
        for (w = 0; w < 3; w = w + 1) begin
            if (word_pattern & (word == w[1:0]))
                pattern[32*w +: 32] <= write_data;
            if (word_care & (word == w[1:0]))
                care[32*w +: 32] <= write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Compares at four offsets
    // ------------------------------------------------------------------------

    wire [3:0] offset_match;

    genvar o;
    genvar j;

    generate
        for (o = 0; o < 4; o = o + 1) begin : g_offset
            wire [95:0] offset_bits = window_data[8*o +: 96];
            wire [95:0] offset_present;

            for (j = 0; j < 12; j = j + 1) begin : g_byte
                assign offset_present[8*j +: 8] = {8{window_present[o+j]}};
            end

            wire [95:0] equal     = ~(offset_bits ^ pattern);
            wire [95:0] bit_match = ~care | (offset_present & equal);

            assign offset_match[o] = window_present[o] & (&bit_match);
        end
    endgenerate

    assign match = |offset_match;

    // ------------------------------------------------------------------------
    // Register value for readback
    // ------------------------------------------------------------------------

    always @(*) begin
        value = 32'b0;
        if (select & word_pattern)
            value = pattern[32*word +: 32];
        if (select & word_care)
            value = care[32*word +: 32];
    end

endmodule
