// ============================================================================
// psf_table.v  Hashed pattern table of five columns
// ============================================================================

// PATTERN_COLUMN holds the column of each trigger pattern, one octal digit
// per pattern with pattern 0 lowest, so that pattern t is in column t mod 5.
module psf_table #(
    parameter TRIGGER_PATTERNS = 6,
    parameter PATTERN_COLUMN   = 48'o0432104321243210
) (
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        core_sync_reset_n,
    input  wire        scan_en,

    input  wire        lookup_valid,
    input  wire [8:0]  lookup_address_0,
    input  wire [8:0]  lookup_address_1,
    input  wire [8:0]  lookup_address_2,
    input  wire [8:0]  lookup_address_3,

    input  wire        command_valid,
    input  wire        command_write,
    input  wire [15:0] command_address,
    input  wire [31:0] command_data,

    input  wire        bus_push,
    input  wire [31:0] bus_data,
    input  wire [2:0]  bus_count,
    input  wire        bus_last,
    input  wire [1:0]  bus_type,
    input  wire        bus_evaluate,

    output reg  [3:0]  table_match,
    output reg  [5:0]  table_group_0,
    output reg  [5:0]  table_group_1,
    output reg  [5:0]  table_group_2,
    output reg  [5:0]  table_group_3,

    output wire [TRIGGER_PATTERNS-1:0] pattern_hit,

    output wire        answer_valid,
    output wire [31:0] answer_data,

    output wire        decode_valid,
    output wire        decode_write,
    output wire [15:0] decode_address,
    output wire [31:0] decode_data
);

    // ------------------------------------------------------------------------
    // Table commands at stage 9
    // ------------------------------------------------------------------------

    wire [2:0] command_slice = command_address[2:0];
    wire [8:0] command_entry = command_address[11:3];
    wire       table_select  = command_valid & (command_address[15:12] == 4'b1000) & (command_slice <= 3'd4);
    wire [4:0] slice_select;

    genvar s;

    generate
        for (s = 0; s < 5; s = s + 1) begin : g_slice
            assign slice_select[s] = table_select & (command_slice == s);
        end
    endgenerate

    wire [4:0] read_select  = slice_select & {5{~command_write}};
    wire [4:0] write_select = slice_select & {5{command_write}};

    // A command's slot carries no lookup, so port 0 takes the entry then.
    wire [8:0] address_0 = lookup_valid ? lookup_address_0 : command_entry;
    wire [8:0] address_2 = lookup_valid ? lookup_address_2 : command_entry;

    // ------------------------------------------------------------------------
    // Columns, chained west to east
    // ------------------------------------------------------------------------

    wire [3:0]  chain_0;
    wire [3:0]  chain_1;
    wire [3:0]  chain_2;
    wire [3:0]  chain_3;
    wire [3:0]  chain_4;
    wire [3:0]  byte15_low;
    wire [19:0] spare_3;
    wire [19:0] spare_4;
    wire [32:0] answer_0;
    wire [32:0] answer_1;
    wire [32:0] answer_2;
    wire [32:0] answer_3;
    wire [32:0] answer_4;

    wire [TRIGGER_PATTERNS-1:0] pattern_hit_0;
    wire [TRIGGER_PATTERNS-1:0] pattern_hit_1;
    wire [TRIGGER_PATTERNS-1:0] pattern_hit_2;
    wire [TRIGGER_PATTERNS-1:0] pattern_hit_3;
    wire [TRIGGER_PATTERNS-1:0] pattern_hit_4;

    psf_column #(
        .SLICE            (0),
        .TRIGGER_PATTERNS (TRIGGER_PATTERNS),
        .PATTERN_COLUMN   (PATTERN_COLUMN)
    ) u_column_0 (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .core_sync_reset_n (core_sync_reset_n),
        .scan_en           (scan_en),
        .lookup_valid      (lookup_valid),
        .read_select       (read_select[0]),
        .write_select      (write_select[0]),
        .address_0         (address_0),
        .address_1         (lookup_address_1),
        .address_2         (address_2),
        .address_3         (lookup_address_3),
        .write_data        (command_data),
        .bus_push          (bus_push),
        .bus_data          (bus_data),
        .bus_count         (bus_count),
        .bus_last          (bus_last),
        .bus_type          (bus_type),
        .bus_evaluate      (bus_evaluate),
        .chain_in          (4'b1111),
        .byte15_in         (4'b0000),
        .chain_out         (chain_0),
        .byte15_out        (byte15_low),
        .spare_out         (),
        .pattern_hit       (pattern_hit_0),
        .answer_in         (33'b0),
        .answer_out        (answer_0),
        .decode_valid      (),
        .decode_write      (),
        .decode_address    (),
        .decode_data       ()
    );

    psf_column #(
        .SLICE            (1),
        .TRIGGER_PATTERNS (TRIGGER_PATTERNS),
        .PATTERN_COLUMN   (PATTERN_COLUMN)
    ) u_column_1 (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .core_sync_reset_n (core_sync_reset_n),
        .scan_en           (scan_en),
        .lookup_valid      (lookup_valid),
        .read_select       (read_select[1]),
        .write_select      (write_select[1]),
        .address_0         (address_0),
        .address_1         (lookup_address_1),
        .address_2         (address_2),
        .address_3         (lookup_address_3),
        .write_data        (command_data),
        .bus_push          (bus_push),
        .bus_data          (bus_data),
        .bus_count         (bus_count),
        .bus_last          (bus_last),
        .bus_type          (bus_type),
        .bus_evaluate      (bus_evaluate),
        .chain_in          (chain_0),
        .byte15_in         (byte15_low),
        .chain_out         (chain_1),
        .byte15_out        (),
        .spare_out         (),
        .pattern_hit       (pattern_hit_1),
        .answer_in         (answer_0),
        .answer_out        (answer_1),
        .decode_valid      (),
        .decode_write      (),
        .decode_address    (),
        .decode_data       ()
    );

    psf_column #(
        .SLICE            (2),
        .TRIGGER_PATTERNS (TRIGGER_PATTERNS),
        .PATTERN_COLUMN   (PATTERN_COLUMN)
    ) u_column_2 (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .core_sync_reset_n (core_sync_reset_n),
        .scan_en           (scan_en),
        .lookup_valid      (lookup_valid),
        .read_select       (read_select[2]),
        .write_select      (write_select[2]),
        .address_0         (address_0),
        .address_1         (lookup_address_1),
        .address_2         (address_2),
        .address_3         (lookup_address_3),
        .write_data        (command_data),
        .bus_push          (bus_push),
        .bus_data          (bus_data),
        .bus_count         (bus_count),
        .bus_last          (bus_last),
        .bus_type          (bus_type),
        .bus_evaluate      (bus_evaluate),
        .chain_in          (chain_1),
        .byte15_in         (4'b0000),
        .chain_out         (chain_2),
        .byte15_out        (),
        .spare_out         (),
        .pattern_hit       (pattern_hit_2),
        .answer_in         (answer_1),
        .answer_out        (answer_2),
        .decode_valid      (),
        .decode_write      (),
        .decode_address    (),
        .decode_data       ()
    );

    psf_column #(
        .SLICE            (3),
        .TRIGGER_PATTERNS (TRIGGER_PATTERNS),
        .PATTERN_COLUMN   (PATTERN_COLUMN)
    ) u_column_3 (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .core_sync_reset_n (core_sync_reset_n),
        .scan_en           (scan_en),
        .lookup_valid      (lookup_valid),
        .read_select       (read_select[3]),
        .write_select      (write_select[3]),
        .address_0         (address_0),
        .address_1         (lookup_address_1),
        .address_2         (address_2),
        .address_3         (lookup_address_3),
        .write_data        (command_data),
        .bus_push          (bus_push),
        .bus_data          (bus_data),
        .bus_count         (bus_count),
        .bus_last          (bus_last),
        .bus_type          (bus_type),
        .bus_evaluate      (bus_evaluate),
        .chain_in          (chain_2),
        .byte15_in         (4'b0000),
        .chain_out         (chain_3),
        .byte15_out        (),
        .spare_out         (spare_3),
        .pattern_hit       (pattern_hit_3),
        .answer_in         (answer_2),
        .answer_out        (answer_3),
        .decode_valid      (),
        .decode_write      (),
        .decode_address    (),
        .decode_data       ()
    );

    psf_column #(
        .SLICE            (4),
        .TRIGGER_PATTERNS (TRIGGER_PATTERNS),
        .PATTERN_COLUMN   (PATTERN_COLUMN)
    ) u_column_4 (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .core_sync_reset_n (core_sync_reset_n),
        .scan_en           (scan_en),
        .lookup_valid      (lookup_valid),
        .read_select       (read_select[4]),
        .write_select      (write_select[4]),
        .address_0         (address_0),
        .address_1         (lookup_address_1),
        .address_2         (address_2),
        .address_3         (lookup_address_3),
        .write_data        (command_data),
        .bus_push          (bus_push),
        .bus_data          (bus_data),
        .bus_count         (bus_count),
        .bus_last          (bus_last),
        .bus_type          (bus_type),
        .bus_evaluate      (bus_evaluate),
        .chain_in          (chain_3),
        .byte15_in         (4'b0000),
        .chain_out         (chain_4),
        .byte15_out        (),
        .spare_out         (spare_4),
        .pattern_hit       (pattern_hit_4),
        .answer_in         (answer_3),
        .answer_out        (answer_4),
        .decode_valid      (decode_valid),
        .decode_write      (decode_write),
        .decode_address    (decode_address),
        .decode_data       (decode_data)
    );

    // ------------------------------------------------------------------------
    // Lookup valid, stages 10 and 11
    // ------------------------------------------------------------------------

    reg lookup_valid_10;
    reg lookup_valid_11;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            lookup_valid_10 <= 1'b0;
            lookup_valid_11 <= 1'b0;
        end else begin
            lookup_valid_10 <= lookup_valid;
            lookup_valid_11 <= lookup_valid_10;

            assert (!(lookup_valid & table_select)) else $error("table command and lookup in one slot");
        end
    end

    // ------------------------------------------------------------------------
    // Hits at the east end
    // ------------------------------------------------------------------------

    // Slice 4 keeps the valid bit in spare bit 1 and group bit 5 in spare bit 0.
    wire [3:0] entry_valid = {spare_4[16], spare_4[11], spare_4[6], spare_4[1]};

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            table_match <= 4'b0000;
        else
            table_match <= {4{lookup_valid_11}} & chain_4 & entry_valid;
    end

    always @(posedge core_clk) begin
        table_group_0 <= {spare_4[0],  spare_3[4:0]};
        table_group_1 <= {spare_4[5],  spare_3[9:5]};
        table_group_2 <= {spare_4[10], spare_3[14:10]};
        table_group_3 <= {spare_4[15], spare_3[19:15]};
    end

    // ------------------------------------------------------------------------
    // Pattern hits and answer
    // ------------------------------------------------------------------------

    assign pattern_hit = pattern_hit_0 | pattern_hit_1 | pattern_hit_2 | pattern_hit_3 | pattern_hit_4;

    assign answer_valid = answer_4[32];
    assign answer_data  = answer_4[31:0];

endmodule
