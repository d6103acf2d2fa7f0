// ============================================================================
// psf_hash.v  Hash matrix and four H3 lookup hashes
// ============================================================================

module psf_hash (
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        scan_en,

    input  wire        eval_valid,
    input  wire [47:0] window_data,

    input  wire        command_valid,
    input  wire        command_write,
    input  wire [15:0] command_address,
    input  wire [31:0] command_data,

    output wire        lookup_valid,
    output wire [8:0]  lookup_address_0,
    output wire [8:0]  lookup_address_1,
    output wire [8:0]  lookup_address_2,
    output wire [8:0]  lookup_address_3,

    output wire        answer_valid,
    output wire [31:0] answer_data
);

    // ------------------------------------------------------------------------
    // HASH_ROW registers
    // ------------------------------------------------------------------------

    wire [4:0] row_index  = command_address[4:0];
    wire       row_select = command_valid & (command_address[15:5] == 11'h008) & (row_index[4:3] != 2'b11);
    wire       row_write  = row_select & command_write;
    wire       row_clock;

    psf_clock_gate u_row_gate (
        .clock       (core_clk),
        .enable      (row_write),
        .test_enable (scan_en),
        .gated_clock (row_clock)
    );

    reg [215:0] hash_row;
    integer     b;

    always @(posedge row_clock) begin
        for (b = 0; b < 24; b = b + 1) begin
            if (row_index == b[4:0])
                hash_row[9*b +: 9] <= command_data[8:0];
        end
    end

    // ------------------------------------------------------------------------
    // H3 trees
    // ------------------------------------------------------------------------

    // Offset o hashes window bytes o to o+2, byte o in the low key bits.
    reg [35:0] hash_index;
    integer    o;
    integer    k;

    always @(*) begin
        hash_index = 36'b0;
        for (o = 0; o < 4; o = o + 1) begin
            for (k = 0; k < 24; k = k + 1)
                hash_index[9*o +: 9] = hash_index[9*o +: 9] ^ (hash_row[9*k +: 9] & {9{window_data[8*o + k]}});
        end
    end

    assign lookup_valid     = eval_valid;
    assign lookup_address_0 = hash_index[8:0];
    assign lookup_address_1 = hash_index[17:9];
    assign lookup_address_2 = hash_index[26:18];
    assign lookup_address_3 = hash_index[35:27];

    // ------------------------------------------------------------------------
    // Answer
    // ------------------------------------------------------------------------

    wire [8:0] row_value = command_write ? command_data[8:0] : hash_row[9*row_index +: 9];

    assign answer_valid = row_select;
    assign answer_data  = {23'b0, row_value};

endmodule
