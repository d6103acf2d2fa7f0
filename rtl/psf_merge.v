// ============================================================================
// psf_merge.v  Group vector, rules, results and status counters
// ============================================================================

module psf_merge #(
    parameter TRIGGER_PATTERNS = 8
) (
    input  wire                          core_clk,
    input  wire                          core_reset_n,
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

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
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
    // Group hits of this evaluation
    // ------------------------------------------------------------------------

    wire [3:0]  table_hit   = table_match & {4{table_enable}};
    wire [23:0] table_group = {table_group_3, table_group_2, table_group_1, table_group_0};

    // Decoded by compare rather than by shift, so that an unknown group
    // number with no hit leaves the vector known.
    reg [63:0] hit_groups;
    integer    g;
    integer    o;
    integer    p;

    always @(*) begin
        for (g = 0; g < 64; g = g + 1) begin
            hit_groups[g] = 1'b0;
            for (o = 0; o < 4; o = o + 1)
                hit_groups[g] = hit_groups[g] | (table_hit[o] & (table_group[6*o +: 6] == g[5:0]));
            for (p = 0; p < TRIGGER_PATTERNS; p = p + 1)
                hit_groups[g] = hit_groups[g] | (pattern_hit[p] & pattern_enable[p] & (pattern_group[6*p +: 6] == g[5:0]));
        end
    end

    // ------------------------------------------------------------------------
    // Group vector
    // ------------------------------------------------------------------------

    reg  [63:0] group_vector;
    wire [63:0] packet_groups = group_vector | hit_groups;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            group_vector <= 64'b0;
        else if (final_12)
            group_vector <= 64'b0;
        else
            group_vector <= packet_groups;
    end

    // ------------------------------------------------------------------------
    // Rules
    // ------------------------------------------------------------------------

    wire [7:0]   rule_keep;
    wire [7:0]   rule_trigger;
    wire [255:0] rule_value;

    genvar r;

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_rule
            wire rule_clock;
            wire bank_select = rule_space & (rule_index == r);

            psf_clock_gate u_gate (
                .clock       (core_clk),
                .enable      (bank_select & write),
                .test_enable (scan_en),
                .gated_clock (rule_clock)
            );

            reg [63:0] group_mask;
            reg [6:0]  rule;

            // Halves are written at constant positions: Verilator misreads
            // the negative part-select offset that Yosys writes out for a
            // variable one.
            always @(posedge rule_clock) begin
                if (mask_select & ~address[0])
                    group_mask[31:0] <= data;
                if (mask_select & address[0])
                    group_mask[63:32] <= data;
            end

            // RULE has a reset value, so it stays on the free clock: behind
            // the gate it would see no edge while the gate is shut.
            always @(posedge core_clk or negedge core_reset_n) begin
                if (!core_reset_n)
                    rule <= 7'b0;
                else if (bank_select & write & rule_select)
                    rule <= data[6:0];
            end

            wire        enable      = rule[0];
            wire        keep        = rule[1];
            wire        trigger     = rule[2];
            wire [1:0]  combine     = rule[4:3];
            wire        group_all   = rule[5];
            wire        header_all  = rule[6];
            wire [63:0] masked      = packet_groups & group_mask;
            wire        group_term  = group_all ? (masked == group_mask) : (|masked);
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

            // Register value for readback
            reg [31:0] value;

            always @(*) begin
                value = 32'b0;
                if (mask_select)
                    value = group_mask[32*address[0] +: 32];
                if (rule_select)
                    value = {25'b0, rule};
            end

            assign rule_value[32*r +: 32] = value & {32{bank_select}};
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
        for (k = 0; k < 8; k = k + 1)
            current_value = current_value | rule_value[32*k +: 32];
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
