// ============================================================================
// psf_merge.v  Group vector, rules, results and status counters
// ============================================================================

module psf_merge #(
    parameter TRIGGER_PATTERNS = 8
) (
    input  wire                          core_clk,
    input  wire                          core_reset_n,
    input  wire                          core_sync_reset_n,
    input  wire                          scan_en,

    input  wire                          eval_valid,
    input  wire                          eval_last,
    input  wire                          eval_error,
    input  wire [7:0]                    eval_header_any,
    input  wire [7:0]                    eval_header_all,

    input  wire [3:0]                    table_match,
    input  wire [5:0]                    table_group_0,
    input  wire [5:0]                    table_group_1,
    input  wire [5:0]                    table_group_2,
    input  wire [5:0]                    table_group_3,
    input  wire [TRIGGER_PATTERNS-1:0]   pattern_hit,

    input  wire                          decode_valid,
    input  wire                          decode_write,
    input  wire [15:0]                   decode_address,
    input  wire [31:0]                   decode_data,

    output wire                          result_valid,
    output wire                          result_keep,
    output wire                          result_trigger,
    output wire                          result_error,

    output wire                          answer_valid,
    output wire [31:0]                   answer_data
);

    // ------------------------------------------------------------------------
    // Evaluation, stages 10 to 12
    // ------------------------------------------------------------------------

    reg       final_10;
    reg       final_11;
    reg       final_12;
    reg       error_10;
    reg       error_11;
    reg       error_12;
    reg [7:0] header_any_10;
    reg [7:0] header_any_11;
    reg [7:0] header_any_12;
    reg [7:0] header_all_10;
    reg [7:0] header_all_11;
    reg [7:0] header_all_12;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            final_10 <= 1'b0;
            final_11 <= 1'b0;
            final_12 <= 1'b0;
            error_10 <= 1'b0;
            error_11 <= 1'b0;
            error_12 <= 1'b0;
        end else begin
            final_10 <= eval_valid & eval_last;
            final_11 <= final_10;
            final_12 <= final_11;
            error_10 <= eval_valid & eval_last & eval_error;
            error_11 <= error_10;
            error_12 <= error_11;
        end
    end

    always @(posedge core_clk) begin
        header_any_10 <= eval_header_any;
        header_any_11 <= header_any_10;
        header_any_12 <= header_any_11;
        header_all_10 <= eval_header_all;
        header_all_11 <= header_all_10;
        header_all_12 <= header_all_11;
    end

    // ------------------------------------------------------------------------
    // Command, stages 11 and 12
    // ------------------------------------------------------------------------

    // Column 4, beside this unit, decodes each command from its own queue
    // copy and registers it into stage 11, so no command crosses the die.
    reg        command_valid_12;
    reg        command_write_12;
    reg [15:0] command_address_12;
    reg [31:0] command_data_12;

    // The command valid decides the trigger group and group mask writes, so
    // it takes the synchronous reset.
    always @(posedge core_clk) begin
        if (!core_sync_reset_n)
            command_valid_12 <= 1'b0;
        else
            command_valid_12 <= decode_valid;
    end

    always @(posedge core_clk) begin
        command_write_12   <= decode_write;
        command_address_12 <= decode_address;
        command_data_12    <= decode_data;
    end

    // ------------------------------------------------------------------------
    // TRIGGER
    // ------------------------------------------------------------------------

    // Enables and groups are written at the end of stage 11, the same point
    // of the stream as the pattern words in the columns, and are read with
    // the hits at stage 12.
    wire       trigger_space = decode_valid & (decode_address[15:8] == 8'h02) & (decode_address[3:0] == 4'h8);
    wire [3:0] trigger_index = decode_address[7:4];

    wire [TRIGGER_PATTERNS-1:0]   pattern_enable;
    wire [6*TRIGGER_PATTERNS-1:0] pattern_group;

    genvar t;

    generate
        for (t = 0; t < TRIGGER_PATTERNS; t = t + 1) begin : g_trigger
            wire       trigger_write = trigger_space & (trigger_index == t) & decode_write;
            wire       group_clock;
            reg        enable;
            reg  [5:0] group;

            psf_clock_gate u_gate (
                .clock       (core_clk),
                .enable      (trigger_write),
                .test_enable (scan_en),
                .gated_clock (group_clock)
            );

            always @(posedge group_clock) begin
                group <= decode_data[5:0];
            end

            // The enable has a reset value, so it stays on the free clock:
            // behind the gate it would see no edge while the gate is shut.
            always @(posedge core_clk or negedge core_reset_n) begin
                if (!core_reset_n)
                    enable <= 1'b0;
                else if (trigger_write)
                    enable <= decode_data[8];
            end

            assign pattern_enable[t]       = enable;
            assign pattern_group[6*t +: 6] = group;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Register decode at stage 12
    // ------------------------------------------------------------------------

    wire [15:0] address        = command_address_12;
    wire [31:0] data           = command_data_12;
    wire [2:0]  rule_index     = address[5:3];
    wire        rule_space     = command_valid_12 & (address[15:6] == 10'h010);
    wire        control_select = command_valid_12 & (address == 16'h0000);
    wire        counter_select = command_valid_12 & (address[15:2] == 14'h0001);
    wire        mask_select    = rule_space & (address[2:1] == 2'b00);
    wire        rule_select    = rule_space & (address[2:0] == 3'd3);
    wire        trigger_select = command_valid_12 & (address[15:8] == 8'h02) & (address[3:0] == 4'h8) &
                                 (address[7:4] < TRIGGER_PATTERNS);
    wire        write          = command_write_12;

    // ------------------------------------------------------------------------
    // CONTROL
    // ------------------------------------------------------------------------

    reg table_enable;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            table_enable <= 1'b0;
        else if (control_select & write)
            table_enable <= data[0];
    end

    // ------------------------------------------------------------------------
    // Group slices
    // ------------------------------------------------------------------------

    // The 64 groups are held in eight slices of eight groups. Each slice
    // keeps its groups' vector bits and all eight rules' mask bits for them,
    // and answers each rule with two partial terms and the read byte. Held
    // as eight rule bands of 64 bits, every group, data and read bit ran
    // through all eight bands, and the unit's nets overflowed the east end's
    // vertical tracks (runs R029 and R032).
    localparam SOURCES = 4 + TRIGGER_PATTERNS;

    wire [SOURCES-1:0]   source_hit   = {pattern_hit & pattern_enable, table_match & {4{table_enable}}};
    wire [6*SOURCES-1:0] source_group = {pattern_group,
                                         table_group_3, table_group_2, table_group_1, table_group_0};

    // Mask writes of each half of the 64 groups, one bit a rule
    wire [7:0] mask_write_low;
    wire [7:0] mask_write_high;

    genvar r;
    genvar q;

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_write
            wire bank_write = mask_select & (rule_index == r) & write;
            assign mask_write_low[r]  = bank_write & ~address[0];
            assign mask_write_high[r] = bank_write &  address[0];
        end
    endgenerate

    wire [63:0] slice_any;
    wire [63:0] slice_all;
    wire [63:0] slice_read;

    genvar s;

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slice
            psf_merge_slice #(
                .SOURCES (SOURCES),
                .SLICE   (s)
            ) u_slice (
                .core_clk     (core_clk),
                .core_reset_n (core_reset_n),
                .scan_en      (scan_en),
                .source_hit   (source_hit),
                .source_group (source_group),
                .clear        (final_12),
                .mask_write   (s < 4 ? mask_write_low : mask_write_high),
                .write_data   (data[8*(s%4) +: 8]),
                .read_rule    (rule_index),
                .group_any    (slice_any[8*s +: 8]),
                .group_all    (slice_all[8*s +: 8]),
                .read_data    (slice_read[8*s +: 8])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Rules
    // ------------------------------------------------------------------------

    wire [7:0] rule_keep;
    wire [7:0] rule_trigger;
    wire [6:0] rule_field [0:7];

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_rule
            reg  [6:0] rule;
            wire [7:0] any_part;
            wire [7:0] all_part;

            // RULE has a reset value, so it stays on the free clock.
            always @(posedge core_clk or negedge core_reset_n) begin
                if (!core_reset_n)
                    rule <= 7'b0;
                else if (rule_select & (rule_index == r) & write)
                    rule <= data[6:0];
            end

            for (q = 0; q < 8; q = q + 1) begin : g_part
                assign any_part[q] = slice_any[8*q + r];
                assign all_part[q] = slice_all[8*q + r];
            end

            wire        enable      = rule[0];
            wire        keep        = rule[1];
            wire        trigger     = rule[2];
            wire [1:0]  combine     = rule[4:3];
            wire        group_all   = rule[5];
            wire        header_all  = rule[6];
            // Every masked group set, or any masked group set
            wire        group_term  = group_all ? (&all_part) : (|any_part);
            wire        header_term = header_all ? header_all_12[r] : header_any_12[r];
            reg         term;

            always @(*) begin
                case (combine)
                    2'd0:    term = group_term;
                    2'd1:    term = header_term;
                    2'd2:    term = group_term & header_term;
                    default: term = group_term | header_term;
                endcase
            end

            assign rule_keep[r]    = enable & term & keep;
            assign rule_trigger[r] = enable & term & trigger;
            assign rule_field[r]   = rule;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Result at stage 12
    // ------------------------------------------------------------------------

    assign result_valid   = final_12;
    assign result_keep    = final_12 & (|rule_keep);
    assign result_trigger = final_12 & (|rule_trigger);
    assign result_error   = error_12;

    // ------------------------------------------------------------------------
    // Status counters
    // ------------------------------------------------------------------------

    // Counters in address order: PACKETS, KEPT, TRIGGERED, ERRORS.
    wire [3:0]   counter_event = {result_error, result_trigger, result_keep, result_valid};
    wire [127:0] counter;

    genvar c;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_counter
            reg [31:0] count;

            always @(posedge core_clk or negedge core_reset_n) begin
                if (!core_reset_n)
                    count <= 32'b0;
                else if (counter_select & write & (address[1:0] == c))
                    count <= data;
                else if (counter_event[c])
                    count <= count + 32'd1;
            end

            assign counter[32*c +: 32] = count;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Answer at stage 12
    // ------------------------------------------------------------------------

    reg [31:0] current_value;
    reg [31:0] field_mask;
    integer    k;

    always @(*) begin
        current_value = 32'b0;
        if (mask_select)
            current_value = address[0] ? slice_read[63:32] : slice_read[31:0];
        if (rule_select)
            current_value = {25'b0, rule_field[rule_index]};
        if (control_select)
            current_value = {31'b0, table_enable};
        if (counter_select)
            current_value = counter[32*address[1:0] +: 32];
        for (k = 0; k < TRIGGER_PATTERNS; k = k + 1) begin
            if (trigger_select & (address[7:4] == k[3:0]))
                current_value = {23'b0, pattern_enable[k], 2'b0, pattern_group[6*k +: 6]};
        end
    end

    always @(*) begin
        field_mask = 32'hffffffff;
        if (control_select)
            field_mask = 32'h00000001;
        if (rule_select)
            field_mask = 32'h0000007f;
        if (trigger_select)
            field_mask = 32'h0000013f;
    end

    assign answer_valid = control_select | counter_select | mask_select | rule_select | trigger_select;
    assign answer_data  = write ? (data & field_mask) : current_value;

endmodule

// ============================================================================
// psf_merge_slice  Eight groups: vector bits, rule mask bits and partial terms
// ============================================================================

module psf_merge_slice #(
    parameter SOURCES = 10,
    parameter SLICE   = 0
) (
    input  wire                   core_clk,
    input  wire                   core_reset_n,
    input  wire                   scan_en,

    // Hits of this evaluation, each with its group number
    input  wire [SOURCES-1:0]     source_hit,
    input  wire [6*SOURCES-1:0]   source_group,
    input  wire                   clear,

    // Mask writes of this slice's half of the groups, one bit a rule, and
    // the byte of the data word that holds this slice's groups
    input  wire [7:0]             mask_write,
    input  wire [7:0]             write_data,
    input  wire [2:0]             read_rule,

    // Per rule: a masked group of this slice is set; every masked group of
    // this slice is set. And the read rule's mask bits of this slice.
    output wire [7:0]             group_any,
    output wire [7:0]             group_all,
    output wire [7:0]             read_data
);

    // Decoded by compare rather than by shift, so that an unknown group
    // number with no hit leaves the vector known.
    reg     [7:0] hit_groups;
    integer       j;
    integer       o;

    always @(*) begin
        for (j = 0; j < 8; j = j + 1) begin
            hit_groups[j] = 1'b0;
            for (o = 0; o < SOURCES; o = o + 1)
                hit_groups[j] = hit_groups[j] |
                                (source_hit[o] & (source_group[6*o +: 6] == 8*SLICE + j));
        end
    end

    reg  [7:0] group_vector;
    wire [7:0] packet_groups = group_vector | hit_groups;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            group_vector <= 8'b0;
        else if (clear)
            group_vector <= 8'b0;
        else
            group_vector <= packet_groups;
    end

    wire [7:0] mask_bits [0:7];

    genvar r;

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_rule
            wire       mask_clock;
            reg  [7:0] group_mask;

            psf_clock_gate u_gate (
                .clock       (core_clk),
                .enable      (mask_write[r]),
                .test_enable (scan_en),
                .gated_clock (mask_clock)
            );

            always @(posedge mask_clock) begin
                group_mask <= write_data;
            end

            assign group_any[r] = |(packet_groups & group_mask);
            assign group_all[r] = &(packet_groups | ~group_mask);
            assign mask_bits[r] = group_mask;
        end
    endgenerate

    assign read_data = mask_bits[read_rule];

endmodule
