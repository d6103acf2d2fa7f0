// ============================================================================
// psf_repack.v  Payload byte compaction into dense words
// ============================================================================

module psf_repack (
    input  wire        core_clk,
    input  wire        core_reset_n,

    input  wire        read_valid,
    input  wire [31:0] read_data,
    input  wire [3:0]  read_k,
    input  wire        read_sop,
    input  wire        read_eop,
    input  wire        read_mark,
    input  wire        read_hdr_valid,
    input  wire [31:0] read_hdr_match,
    input  wire [1:0]  word_type,
    input  wire [7:0]  header_any,
    input  wire [7:0]  header_all,

    output reg         dense_valid,
    output reg  [31:0] dense_data,
    output reg  [2:0]  dense_count,
    output reg         dense_last,
    output reg  [1:0]  dense_type,
    output reg         dense_late,
    output reg         dense_error,
    output reg  [7:0]  dense_header_any,
    output reg  [7:0]  dense_header_all
);

    // ------------------------------------------------------------------------
    // Word classes
    // ------------------------------------------------------------------------

    wire primitive_word = read_k[0] & ((read_data[7:0] == 8'hBC) | (read_data[7:0] == 8'h7C));
    wire data_word      = read_valid & (word_type == 2'd0);
    wire config_word    = read_valid & (word_type != 2'd0);
    wire end_data       = data_word & read_eop;
    wire end_error      = read_mark | ~read_hdr_valid;

    wire [3:0] payload_mask = (data_word & ~primitive_word & ~read_mark) ? ~read_k : 4'b0000;

    // ------------------------------------------------------------------------
    // Carry state
    // ------------------------------------------------------------------------

    // carry_flush marks a carry that is already a whole dense word (a late
    // last word, or a word held behind one) and leaves in the next cycle.
    reg        carry_flush;
    reg [2:0]  carry_count;
    reg [31:0] carry_data;
    reg        carry_last;
    reg [1:0]  carry_type;
    reg        carry_error;
    reg [7:0]  carry_header_any;
    reg [7:0]  carry_header_all;

    // ------------------------------------------------------------------------
    // Byte placement
    // ------------------------------------------------------------------------

    // A flushing carry leaves this cycle, so the new word starts at byte 0.
    wire [2:0] base = carry_flush ? 3'd0 : carry_count;

    wire [2:0] rank_0 = base;
    wire [2:0] rank_1 = rank_0 + {2'b00, payload_mask[0]};
    wire [2:0] rank_2 = rank_1 + {2'b00, payload_mask[1]};
    wire [2:0] rank_3 = rank_2 + {2'b00, payload_mask[2]};
    wire [3:0] total  = {1'b0, rank_3} + {3'b000, payload_mask[3]};

    wire [63:0] merged;

    genvar i;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_merged
            localparam [2:0] POSITION = i;

            wire [7:0] placed_0 = (payload_mask[0] & (rank_0 == POSITION)) ? read_data[7:0]   : 8'h00;
            wire [7:0] placed_1 = (payload_mask[1] & (rank_1 == POSITION)) ? read_data[15:8]  : 8'h00;
            wire [7:0] placed_2 = (payload_mask[2] & (rank_2 == POSITION)) ? read_data[23:16] : 8'h00;
            wire [7:0] placed_3 = (payload_mask[3] & (rank_3 == POSITION)) ? read_data[31:24] : 8'h00;
            wire [7:0] placed   = placed_0 | placed_1 | placed_2 | placed_3;

            if (i < 4) begin : g_low
                assign merged[8*i +: 8] = (base > POSITION) ? carry_data[8*i +: 8] : placed;
            end else begin : g_high
                assign merged[8*i +: 8] = placed;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Dense word decision
    // ------------------------------------------------------------------------

    wire full        = total >= 4'd4;
    wire spill       = total > 4'd4;
    wire emit_merged = ~carry_flush & ~config_word & (full | end_data);
    wire keep_upper  = emit_merged & (spill | ~end_data);
    wire flush_next  = carry_flush ? (config_word | end_data) : (end_data & spill);

    // Taken modulo 8, so a total of eight bytes leaves four in the carry.
    wire [2:0] upper_count = total[2:0] - 3'd4;

    // ------------------------------------------------------------------------
    // Carry update
    // ------------------------------------------------------------------------

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            carry_flush <= 1'b0;
            carry_count <= 3'd0;
        end else begin
            carry_flush <= flush_next;

            if (keep_upper) begin
                carry_count <= upper_count;
            end else if (emit_merged | (config_word & ~carry_flush)) begin
                carry_count <= 3'd0;
            end else if (config_word) begin
                carry_count <= 3'd4;
            end else begin
                carry_count <= total[2:0];
            end

            // stream order
            assert (!(config_word & ~carry_flush & (carry_count != 3'd0))) else $error("configuration word behind open payload bytes");
            assert (!(carry_flush & read_valid & ~read_sop & (carry_type == 2'd0))) else $error("packet word behind a late last word");
        end
    end

    always @(posedge core_clk) begin
        if (keep_upper) begin
            carry_data <= merged[63:32];
        end else if (config_word) begin
            carry_data <= read_data;
        end else begin
            carry_data <= merged[31:0];
        end

        carry_last       <= end_data;
        carry_type       <= word_type;
        carry_error      <= end_error;
        carry_header_any <= header_any;
        carry_header_all <= header_all;
    end

    // ------------------------------------------------------------------------
    // Dense word register
    // ------------------------------------------------------------------------

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            dense_valid <= 1'b0;
        end else begin
            dense_valid <= carry_flush | config_word | emit_merged;
        end
    end

    always @(posedge core_clk) begin
        if (carry_flush) begin
            dense_data  <= carry_data;
            dense_count <= carry_count;
            dense_last  <= carry_last;
            dense_type  <= carry_type;
        end else if (config_word) begin
            dense_data  <= read_data;
            dense_count <= 3'd4;
            dense_last  <= 1'b0;
            dense_type  <= word_type;
        end else begin
            dense_data  <= merged[31:0];
            dense_count <= full ? 3'd4 : total[2:0];
            dense_last  <= end_data & ~spill;
            dense_type  <= 2'd0;
        end

        dense_error      <= carry_flush ? carry_error : end_error;
        dense_header_any <= carry_flush ? carry_header_any : header_any;
        dense_header_all <= carry_flush ? carry_header_all : header_all;
        dense_late       <= carry_flush;
    end

endmodule
