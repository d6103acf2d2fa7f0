// ============================================================================
// psf_header.v  Rules' header terms and configuration decode
// ============================================================================

module psf_header #(
    parameter TRIGGER_PATTERNS = 8
) (
    input  wire        core_clk,
    input  wire        core_sync_reset_n,
    input  wire        scan_en,

    input  wire        read_valid,
    input  wire [31:0] read_data,
    input  wire [3:0]  read_k,
    input  wire        read_sop,
    input  wire        read_eop,
    input  wire        read_mark,
    input  wire        read_hdr_valid,
    input  wire [31:0] read_hdr_match,

    output wire        word_config,
    output wire [1:0]  word_type,
    output wire [7:0]  header_any,
    output wire [7:0]  header_all,
    output wire        answer_valid,
    output wire [31:0] answer_data
);

    localparam [1:0] TYPE_DATA    = 2'd0;
    localparam [1:0] TYPE_START   = 2'd1;
    localparam [1:0] TYPE_COMMAND = 2'd2;
    localparam [1:0] TYPE_VALUE   = 2'd3;

    localparam [16:0] PATTERN_END = 17'h00200 + 17'd16 * TRIGGER_PATTERNS[16:0];

    // ------------------------------------------------------------------------
    // Configuration packet tracking
    // ------------------------------------------------------------------------

    reg in_config;
    reg expect_value;

    wire config_start = read_sop & read_k[0] & (read_data[7:0] == 8'h3C);
    wire config_body  = read_valid & ~read_sop & in_config;

    // Both flops decide the header mask writes, so they take the synchronous
    // reset, as the buffer's read register does.
    always @(posedge core_clk) begin
        if (!core_sync_reset_n) begin
            in_config    <= 1'b0;
            expect_value <= 1'b0;
        end else if (read_valid) begin
            if (read_sop) begin
                in_config    <= config_start & ~read_eop;
                expect_value <= 1'b0;
            end else if (in_config) begin
                in_config    <= ~read_eop;
                expect_value <= ~expect_value;
            end
        end
    end

    // A truncation mark is typed as a command word, so that the command it
    // cut short is never executed.
    assign word_type = (read_valid & config_start)               ? TYPE_START   :
                       (config_body & expect_value & ~read_mark) ? TYPE_VALUE   :
                       config_body                               ? TYPE_COMMAND :
                                                                   TYPE_DATA;

    assign word_config = read_valid & (read_sop ? config_start : in_config);

    // ------------------------------------------------------------------------
    // Command register
    // ------------------------------------------------------------------------

    reg        command_write;
    reg [15:0] command_address;

    wire command_word = word_type == TYPE_COMMAND;
    wire value_word   = word_type == TYPE_VALUE;

    always @(posedge core_clk) begin
        if (command_word) begin
            command_write   <= read_data[31];
            command_address <= read_data[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire [15:0] address = read_data[15:0];

    wire control_register = address == 16'h0000;
    wire counter_register = address[15:2] == 14'h0001;
    wire hash_register    = (address[15:5] == 11'h008) & (address[4:0] < 5'd24);
    wire pattern_register = ({1'b0, address} >= 17'h00200) & ({1'b0, address} < PATTERN_END) &
                            (address[3:0] <= 4'd8) & (address[1:0] != 2'd3);
    wire rule_register    = (address[15:6] == 10'h010) & ~address[2];
    wire table_register   = (address[15:12] == 4'h8) & (address[2:0] <= 3'd4);

    wire unmapped = ~(control_register | counter_register | hash_register |
                      pattern_register | rule_register | table_register);

    // ------------------------------------------------------------------------
    // Header masks
    // ------------------------------------------------------------------------

    reg  [255:0] header_mask;
    wire         mask_clock;

    wire       mask_target = (command_address[15:6] == 10'h010) & (command_address[2:0] == 3'd2);
    wire [2:0] mask_rule   = command_address[5:3];
    // The read register takes the synchronous reset, so it still loads a
    // word at the first core edge after core_rst_n falls. That word was in
    // the buffer, whose contents the reset discards: the synchronous copy,
    // low from that edge on, keeps it from writing a mask.
    wire       mask_write  = core_sync_reset_n & value_word & command_write & mask_target;
    wire [7:0] mask_select = mask_write ? (8'b0000_0001 << mask_rule) : 8'b0000_0000;

    psf_clock_gate u_mask_gate (
        .clock       (core_clk),
        .enable      (mask_write),
        .test_enable (scan_en),
        .gated_clock (mask_clock)
    );

    integer r;

    always @(posedge mask_clock) begin
        for (r = 0; r < 8; r = r + 1) begin
            if (mask_select[r]) begin
                header_mask[32*r +: 32] <= read_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Header terms
    // ------------------------------------------------------------------------

    wire [31:0] header_vector = read_hdr_valid ? read_hdr_match : 32'h0000_0000;

    genvar g;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_rule
            wire [31:0] mask    = header_mask[32*g +: 32];
            wire [31:0] matched = header_vector & mask;

            assign header_any[g] = |matched;
            assign header_all[g] = matched == mask;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Answers
    // ------------------------------------------------------------------------

    wire [31:0] mask_value   = header_mask[32*mask_rule +: 32];
    wire [31:0] mask_answer  = command_write ? read_data : mask_value;
    wire [31:0] command_echo = {read_data[31], 1'b0, unmapped, 13'b0, address};

    assign answer_valid = command_word | value_word;
    assign answer_data  = command_word ? command_echo :
                          mask_target  ? mask_answer  :
                                         32'h0000_0000;

endmodule
