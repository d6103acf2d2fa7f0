// ============================================================================
// psf_trigger.v  Trigger pattern array checked at four offsets
// ============================================================================

module psf_trigger #(
    parameter TRIGGER_PATTERNS = 8
) (
    input  wire                          core_clk,
    input  wire                          core_reset_n,
    input  wire                          scan_en,

    input  wire                          eval_valid,
    input  wire [151:0]                  window_data,
    input  wire [18:0]                   window_present,

    input  wire                          command_valid,
    input  wire                          command_write,
    input  wire [15:0]                   command_address,
    input  wire [31:0]                   command_data,

    output reg  [TRIGGER_PATTERNS-1:0]   pattern_hit,
    output wire [6*TRIGGER_PATTERNS-1:0] pattern_group,

    output wire                          answer_valid,
    output wire [31:0]                   answer_data
);

    // ------------------------------------------------------------------------
    // Window and command, stages 10 and 11
    // ------------------------------------------------------------------------

    // Offset 3 reaches window byte 14, so the bytes above it are not kept.
    reg         valid_10;
    reg         valid_11;
    reg [119:0] window_10;
    reg [119:0] window_11;
    reg [14:0]  present_10;
    reg [14:0]  present_11;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            valid_10 <= 1'b0;
            valid_11 <= 1'b0;
        end else begin
            valid_10 <= eval_valid;
            valid_11 <= valid_10;
        end
    end

    always @(posedge core_clk) begin
        window_10  <= window_data[119:0];
        window_11  <= window_10;
        present_10 <= window_present[14:0];
        present_11 <= present_10;
    end

    reg        command_valid_10;
    reg        command_write_10;
    reg        command_write_11;
    reg [15:0] command_address_10;
    reg [31:0] command_data_10;
    reg [31:0] command_data_11;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            command_valid_10 <= 1'b0;
        end else begin
            command_valid_10 <= command_valid;
        end
    end

    always @(posedge core_clk) begin
        command_write_10   <= command_write;
        command_write_11   <= command_write_10;
        command_address_10 <= command_address;
        command_data_10    <= command_data;
        command_data_11    <= command_data_10;
    end

    // ------------------------------------------------------------------------
    // Register decode, registered into stage 11
    // ------------------------------------------------------------------------

    // The selects reach every pattern and care flop across the array, so they
    // are decoded at stage 10 and the buffer tree gets a whole cycle.
    wire [3:0] index_10 = command_address_10[7:4];
    wire [3:0] word_10  = command_address_10[3:0];

    reg        bank_select;
    reg [3:0]  pattern_index;
    reg [3:0]  word;
    reg        word_pattern;
    reg        word_care;
    reg        word_trigger;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            bank_select <= 1'b0;
        else
            bank_select <= command_valid_10 & (command_address_10[15:8] == 8'h02) & (index_10 < TRIGGER_PATTERNS);
    end

    always @(posedge core_clk) begin
        pattern_index <= index_10;
        word          <= word_10;
        word_pattern  <= (word_10[3:2] == 2'b00) & (word_10[1:0] != 2'b11);
        word_care     <= (word_10[3:2] == 2'b01) & (word_10[1:0] != 2'b11);
        word_trigger  <= word_10 == 4'h8;
    end

    wire word_select = word_pattern | word_care | word_trigger;

    // ------------------------------------------------------------------------
    // Window bits by offset
    // ------------------------------------------------------------------------

    wire [383:0] offset_bits;
    wire [383:0] offset_present;

    genvar o;
    genvar j;
    genvar t;

    generate
        for (o = 0; o < 4; o = o + 1) begin : g_offset
            assign offset_bits[96*o +: 96] = window_11[8*o +: 96];

            for (j = 0; j < 12; j = j + 1) begin : g_byte
                assign offset_present[96*o + 8*j +: 8] = {8{present_11[o+j]}};
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pattern banks and compares
    // ------------------------------------------------------------------------

    wire [TRIGGER_PATTERNS-1:0]    pattern_match;
    wire [32*TRIGGER_PATTERNS-1:0] pattern_value;
    wire [TRIGGER_PATTERNS-1:0]    pattern_select;

    generate
        for (t = 0; t < TRIGGER_PATTERNS; t = t + 1) begin : g_pattern
            wire bank_clock;

            assign pattern_select[t] = bank_select & (pattern_index == t);

            psf_clock_gate u_gate (
                .clock       (core_clk),
                .enable      (pattern_select[t] & command_write_11),
                .test_enable (scan_en),
                .gated_clock (bank_clock)
            );

            reg [95:0] pattern;
            reg [95:0] care;
            reg [5:0]  group;
            reg        enable;

            // Words are written at constant positions: Verilator misreads
            // the negative part-select offset that Yosys writes out for a
            // variable one.
            integer w;

            always @(posedge bank_clock) begin
                for (w = 0; w < 3; w = w + 1) begin
                    if (word_pattern & (word[1:0] == w[1:0]))
                        pattern[32*w +: 32] <= command_data_11;
                    if (word_care & (word[1:0] == w[1:0]))
                        care[32*w +: 32] <= command_data_11;
                end
                if (word_trigger)
                    group <= command_data_11[5:0];
            end

            // The enable has a reset value, so it stays on the free clock:
            // behind the gate it would see no edge while the gate is shut.
            always @(posedge core_clk or negedge core_reset_n) begin
                if (!core_reset_n)
                    enable <= 1'b0;
                else if (pattern_select[t] & command_write_11 & word_trigger)
                    enable <= command_data_11[8];
            end

            wire [3:0] offset_match;

            for (o = 0; o < 4; o = o + 1) begin : g_offset
                wire [95:0] equal     = ~(offset_bits[96*o +: 96] ^ pattern);
                wire [95:0] bit_match = ~care | (offset_present[96*o +: 96] & equal);

                assign offset_match[o] = present_11[o] & (&bit_match);
            end

            assign pattern_match[t]        = enable & (|offset_match);
            assign pattern_group[6*t +: 6] = group;

            // Register value for readback
            reg [31:0] value;

            always @(*) begin
                value = 32'b0;
                if (word_pattern)
                    value = pattern[32*word[1:0] +: 32];
                if (word_care)
                    value = care[32*word[1:0] +: 32];
                if (word_trigger)
                    value = {23'b0, enable, 2'b0, group};
            end

            assign pattern_value[32*t +: 32] = value & {32{pattern_select[t]}};
        end
    endgenerate

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            pattern_hit <= {TRIGGER_PATTERNS{1'b0}};
        else
            pattern_hit <= {TRIGGER_PATTERNS{valid_11}} & pattern_match;
    end

    // ------------------------------------------------------------------------
    // Answer at stage 11
    // ------------------------------------------------------------------------

    reg [31:0] current_value;
    integer    p;

    always @(*) begin
        current_value = 32'b0;
        for (p = 0; p < TRIGGER_PATTERNS; p = p + 1)
            current_value = current_value | pattern_value[32*p +: 32];
    end

    wire [31:0] written_value = word_trigger ? {23'b0, command_data_11[8], 2'b0, command_data_11[5:0]} : command_data_11;

    assign answer_valid = bank_select & word_select;
    assign answer_data  = command_write_11 ? written_value : current_value;

endmodule
