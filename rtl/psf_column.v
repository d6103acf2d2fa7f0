// ============================================================================
// psf_column.v  Table slice, its trigger patterns and answers
// ============================================================================

module psf_column #(
    parameter SLICE            = 0,
    parameter TRIGGER_PATTERNS = 6,
    parameter PATTERN_COLUMN   = 48'o0432104321043210
) (
    input  wire         core_clk,
    input  wire         core_reset_n,
    input  wire         core_sync_reset_n,
    input  wire         scan_en,

    input  wire         lookup_valid,
    input  wire         read_select,
    input  wire         write_select,
    input  wire [8:0]   address_0,
    input  wire [8:0]   address_1,
    input  wire [8:0]   address_2,
    input  wire [8:0]   address_3,
    input  wire [31:0]  write_data,

    input  wire         bus_push,
    input  wire [31:0]  bus_data,
    input  wire [2:0]   bus_count,
    input  wire         bus_last,
    input  wire [1:0]   bus_type,
    input  wire         bus_evaluate,

    input  wire [3:0]   chain_in,
    input  wire [3:0]   byte15_in,
    output wire [3:0]   chain_out,
    output wire [3:0]   byte15_out,
    output wire [19:0]  spare_out,

    output wire [TRIGGER_PATTERNS-1:0] pattern_hit,

    input  wire [32:0]  answer_in,
    output wire [32:0]  answer_out,

    output reg          decode_valid,
    output wire         decode_write,
    output reg  [15:0]  decode_address,
    output wire [31:0]  decode_data
);

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    wire        select_a = lookup_valid | read_select | write_select;
    wire        select_b = lookup_valid | write_select;
    wire [31:0] read_0;
    wire [31:0] read_1;
    wire [31:0] read_2;
    wire [31:0] read_3;

    psf_sram u_copy_a (
        .clock            (core_clk),
        .port0_select_n   (~select_a),
        .port0_write_n    (~write_select),
        .port0_mask       (4'b1111),
        .port0_address    (address_0),
        .port0_write_data (write_data),
        .port0_read_data  (read_0),
        .port1_select_n   (~lookup_valid),
        .port1_address    (address_1),
        .port1_read_data  (read_1)
    );

    psf_sram u_copy_b (
        .clock            (core_clk),
        .port0_select_n   (~select_b),
        .port0_write_n    (~write_select),
        .port0_mask       (4'b1111),
        .port0_address    (address_2),
        .port0_write_data (write_data),
        .port0_read_data  (read_2),
        .port1_select_n   (~lookup_valid),
        .port1_address    (address_3),
        .port1_read_data  (read_3)
    );

    // ------------------------------------------------------------------------
    // Capture at the end of stage 10
    // ------------------------------------------------------------------------

    reg [127:0] capture;

    always @(posedge core_clk) begin
        capture <= {read_3, read_2, read_1, read_0};
    end

    // ------------------------------------------------------------------------
    // Window copy
    // ------------------------------------------------------------------------

    wire         column_valid;
    wire [151:0] column_data;
    wire [18:0]  column_present;
    wire         command_valid;
    wire         command_write;
    wire [15:0]  command_address;
    wire [31:0]  command_data;

    psf_window u_window (
        .core_clk        (core_clk),
        .core_reset_n    (core_reset_n),
        .bus_push        (bus_push),
        .bus_data        (bus_data),
        .bus_count       (bus_count),
        .bus_last        (bus_last),
        .bus_type        (bus_type),
        .bus_evaluate    (bus_evaluate),
        .column_valid    (column_valid),
        .column_data     (column_data),
        .column_present  (column_present),
        .command_valid   (command_valid),
        .command_write   (command_write),
        .command_address (command_address),
        .command_data    (command_data)
    );

    // ------------------------------------------------------------------------
    // Command decode, registered into stage 11
    // ------------------------------------------------------------------------

    wire [3:0] word_10       = command_address[3:0];
    wire       pattern_space = command_valid & (command_address[15:8] == 8'h02);

    reg        table_select;
    reg        write;
    reg [31:0] data;
    reg        word_pattern;
    reg        word_care;
    reg [1:0]  word;

    // The decode flops decide the pattern bank writes, so they take the
    // synchronous reset.
    always @(posedge core_clk) begin
        if (!core_sync_reset_n) begin
            table_select <= 1'b0;
            decode_valid <= 1'b0;
        end else begin
            table_select <= command_valid & (command_address[15:12] == 4'b1000) & (command_address[2:0] == SLICE);
            decode_valid <= command_valid;
        end
    end

    always @(posedge core_clk) begin
        write          <= command_write;
        data           <= command_data;
        decode_address <= command_address;
        word_pattern   <= (word_10[3:2] == 2'b00) & (word_10[1:0] != 2'b11);
        word_care      <= (word_10[3:2] == 2'b01) & (word_10[1:0] != 2'b11);
        word           <= word_10[1:0];
    end

    // The write bit is the last address word's, held whatever the valid,
    // and the merge unit qualifies every use of it with the valid.
    assign decode_write = write;
    assign decode_data  = data;

    // ------------------------------------------------------------------------
    // Trigger patterns of this column
    // ------------------------------------------------------------------------

    wire [TRIGGER_PATTERNS-1:0]    pattern_answer;
    wire [32*TRIGGER_PATTERNS-1:0] pattern_value;

    genvar t;

    generate
        for (t = 0; t < TRIGGER_PATTERNS; t = t + 1) begin : g_pattern
            if (PATTERN_COLUMN[3*t +: 3] == SLICE) begin : g_held
                reg  select;
                reg  hit;
                wire match;

                always @(posedge core_clk) begin
                    if (!core_sync_reset_n)
                        select <= 1'b0;
                    else
                        select <= pattern_space & (command_address[7:4] == t);
                end

                psf_pattern u_pattern (
                    .core_clk       (core_clk),
                    .scan_en        (scan_en),
                    .select         (select),
                    .write          (write),
                    .word_pattern   (word_pattern),
                    .word_care      (word_care),
                    .word           (word),
                    .write_data     (data),
                    .window_data    (column_data[119:0]),
                    .window_present (column_present[14:0]),
                    .match          (match),
                    .value          (pattern_value[32*t +: 32])
                );

                always @(posedge core_clk or negedge core_reset_n) begin
                    if (!core_reset_n)
                        hit <= 1'b0;
                    else
                        hit <= column_valid & match;
                end

                assign pattern_hit[t]    = hit;
                assign pattern_answer[t] = select & (word_pattern | word_care);
            end else begin : g_other
                assign pattern_hit[t]            = 1'b0;
                assign pattern_answer[t]         = 1'b0;
                assign pattern_value[32*t +: 32] = 32'b0;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Answer chain at stage 11
    // ------------------------------------------------------------------------

    // A table read answers with copy A's port 0 word, captured in this
    // command's own slot.
    reg [31:0] current_value;
    integer    p;

    always @(*) begin
        current_value = {32{table_select}} & capture[31:0];
        for (p = 0; p < TRIGGER_PATTERNS; p = p + 1)
            current_value = current_value | pattern_value[32*p +: 32];
    end

    wire        answer_valid = table_select | (|pattern_answer);
    wire [31:0] answer_data  = write ? data : current_value;

    assign answer_out = answer_in | {answer_valid, {32{answer_valid}} & answer_data};

    // ------------------------------------------------------------------------
    // Slice compares at stage 11
    // ------------------------------------------------------------------------

    wire [3:0] extra_match;

    genvar o;
    genvar j;

    generate
        for (o = 0; o < 4; o = o + 1) begin : g_offset
            wire [31:0] entry = capture[32*o +: 32];
            wire [2:0]  byte_match;

            for (j = 0; j < 3; j = j + 1) begin : g_byte
                localparam POSITION = o + 3*SLICE + j;

                wire [7:0] window_byte = column_data[8*POSITION +: 8];
                wire       equal       = window_byte == entry[8*j +: 8];

                assign byte_match[j] = ~entry[24+j] | (column_present[POSITION] & equal);
            end

            assign chain_out[o]        = chain_in[o] & (&byte_match) & extra_match[o];
            assign spare_out[5*o +: 5] = entry[31:27];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Byte 15 and position
    // ------------------------------------------------------------------------

    // Byte 15 is split between slices 0 and 1, so slice 0 passes the
    // equality of bits 4:0 east and slice 1 applies the care bit. Slice 0
    // also starts the chain with the position's own byte, so that no entry
    // hits past the end of the packet.
    generate
        if (SLICE == 0) begin : g_low
            for (o = 0; o < 4; o = o + 1) begin : g_offset
                wire [4:0] window_bits = column_data[8*(o+15) +: 5];

                assign byte15_out[o]  = window_bits == capture[32*o+27 +: 5];
                assign extra_match[o] = column_present[o];
            end
        end else if (SLICE == 1) begin : g_high
            for (o = 0; o < 4; o = o + 1) begin : g_offset
                wire [2:0] window_bits = column_data[8*(o+15)+5 +: 3];
                wire       equal       = byte15_in[o] & (window_bits == capture[32*o+27 +: 3]);

                assign byte15_out[o]  = 1'b0;
                assign extra_match[o] = ~capture[32*o+30] | (column_present[o+15] & equal);
            end
        end else begin : g_plain
            assign byte15_out  = 4'b0000;
            assign extra_match = 4'b1111;
        end
    endgenerate

endmodule
