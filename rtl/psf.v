// ============================================================================
// psf.v  Payload pattern-search filter, top level
// ============================================================================

module psf #(
    parameter TRIGGER_PATTERNS = 6
) (
    input  wire        core_clk,
    input  wire        word_clk,
    input  wire        core_rst_n,
    input  wire        word_rst_n,

    input  wire        ingress_valid,
    input  wire [31:0] ingress_data,
    input  wire [3:0]  ingress_k,
    input  wire        ingress_sop,
    input  wire        ingress_eop,

    input  wire        hdr_valid,
    input  wire [31:0] hdr_match,

    output wire        egress_valid,
    output wire [31:0] egress_data,
    output wire [3:0]  egress_k,
    output wire        egress_sop,
    output wire        egress_eop,

    output wire        result_keep,
    output wire        result_trigger,
    output wire        result_error,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire word_reset_n;
    wire core_reset_n;
    reg  word_sync_reset_n;
    reg  core_sync_reset_n;

    psf_reset_sync u_word_reset (
        .clock       (word_clk),
        .reset_n_in  (word_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (word_reset_n)
    );

    psf_reset_sync u_core_reset (
        .clock       (core_clk),
        .reset_n_in  (core_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n)
    );

    // Synchronous copies for every register behind a store decision: the
    // buffer's pointers and entries, the SRAM inputs and the configuration
    // fields without a reset. An asynchronous clear between edges could
    // otherwise complete a write in one element and cancel it in another.
    always @(posedge word_clk) begin
        word_sync_reset_n <= word_reset_n;
    end

    always @(posedge core_clk) begin
        core_sync_reset_n <= core_reset_n;
    end

    // ------------------------------------------------------------------------
    // Elastic buffer
    // ------------------------------------------------------------------------

    wire        read_valid;
    wire [31:0] read_data;
    wire [3:0]  read_k;
    wire        read_sop;
    wire        read_eop;
    wire        read_mark;
    wire        read_hdr_valid;
    wire [31:0] read_hdr_match;

    psf_ebuf u_ebuf (
        .word_clk          (word_clk),
        .word_sync_reset_n (word_sync_reset_n),
        .core_clk          (core_clk),
        .core_sync_reset_n (core_sync_reset_n),
        .scan_en           (scan_en),
        .ingress_valid     (ingress_valid),
        .ingress_data      (ingress_data),
        .ingress_k         (ingress_k),
        .ingress_sop       (ingress_sop),
        .ingress_eop       (ingress_eop),
        .hdr_valid         (hdr_valid),
        .hdr_match         (hdr_match),
        .read_valid        (read_valid),
        .read_data         (read_data),
        .read_k            (read_k),
        .read_sop          (read_sop),
        .read_eop          (read_eop),
        .read_mark         (read_mark),
        .read_hdr_valid    (read_hdr_valid),
        .read_hdr_match    (read_hdr_match)
    );

    // ------------------------------------------------------------------------
    // Stage 1: header terms and command decode
    // ------------------------------------------------------------------------

    wire        word_config;
    wire [1:0]  word_type;
    wire [7:0]  header_any;
    wire [7:0]  header_all;
    wire        header_answer_valid;
    wire [31:0] header_answer_data;

    psf_header #(
        .TRIGGER_PATTERNS (TRIGGER_PATTERNS)
    ) u_header (
        .core_clk          (core_clk),
        .core_sync_reset_n (core_sync_reset_n),
        .scan_en           (scan_en),
        .read_valid        (read_valid),
        .read_data         (read_data),
        .read_k            (read_k),
        .read_sop          (read_sop),
        .read_eop          (read_eop),
        .read_mark         (read_mark),
        .read_hdr_valid    (read_hdr_valid),
        .read_hdr_match    (read_hdr_match),
        .word_config       (word_config),
        .word_type         (word_type),
        .header_any        (header_any),
        .header_all        (header_all),
        .answer_valid      (header_answer_valid),
        .answer_data       (header_answer_data)
    );

    // ------------------------------------------------------------------------
    // Stage 2: repack
    // ------------------------------------------------------------------------

    wire        dense_valid;
    wire [31:0] dense_data;
    wire [2:0]  dense_count;
    wire        dense_last;
    wire [1:0]  dense_type;
    wire        dense_late;
    wire        dense_error;
    wire [7:0]  dense_header_any;
    wire [7:0]  dense_header_all;

    psf_repack u_repack (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .read_valid        (read_valid),
        .read_data         (read_data),
        .read_k            (read_k),
        .read_sop          (read_sop),
        .read_eop          (read_eop),
        .read_mark         (read_mark),
        .read_hdr_valid    (read_hdr_valid),
        .read_hdr_match    (read_hdr_match),
        .word_type         (word_type),
        .header_any        (header_any),
        .header_all        (header_all),
        .dense_valid       (dense_valid),
        .dense_data        (dense_data),
        .dense_count       (dense_count),
        .dense_last        (dense_last),
        .dense_type        (dense_type),
        .dense_late        (dense_late),
        .dense_error       (dense_error),
        .dense_header_any  (dense_header_any),
        .dense_header_all  (dense_header_all)
    );

    // ------------------------------------------------------------------------
    // Stages 3 to 9: evaluation queue and window register
    // ------------------------------------------------------------------------

    wire         eval_valid;
    wire         eval_last;
    wire         eval_error;
    wire [7:0]   eval_header_any;
    wire [7:0]   eval_header_all;
    wire [47:0]  window_data;
    wire         command_valid;
    wire         command_write;
    wire [15:0]  command_address;
    wire [31:0]  command_data;
    wire         bus_push;
    wire [31:0]  bus_data;
    wire [2:0]   bus_count;
    wire         bus_last;
    wire [1:0]   bus_type;
    wire         bus_evaluate;

    psf_evq u_evq (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .core_sync_reset_n (core_sync_reset_n),
        .dense_valid       (dense_valid),
        .dense_data        (dense_data),
        .dense_count       (dense_count),
        .dense_last        (dense_last),
        .dense_type        (dense_type),
        .dense_late        (dense_late),
        .dense_error       (dense_error),
        .dense_header_any  (dense_header_any),
        .dense_header_all  (dense_header_all),
        .eval_valid        (eval_valid),
        .eval_last         (eval_last),
        .eval_error        (eval_error),
        .eval_header_any   (eval_header_any),
        .eval_header_all   (eval_header_all),
        .window_data       (window_data),
        .command_valid     (command_valid),
        .command_write     (command_write),
        .command_address   (command_address),
        .command_data      (command_data),
        .bus_push          (bus_push),
        .bus_data          (bus_data),
        .bus_count         (bus_count),
        .bus_last          (bus_last),
        .bus_type          (bus_type),
        .bus_evaluate      (bus_evaluate)
    );

    // ------------------------------------------------------------------------
    // Stage 9: hash
    // ------------------------------------------------------------------------

    wire        lookup_valid;
    wire [8:0]  lookup_address_0;
    wire [8:0]  lookup_address_1;
    wire [8:0]  lookup_address_2;
    wire [8:0]  lookup_address_3;
    wire        hash_answer_valid;
    wire [31:0] hash_answer_data;

    psf_hash u_hash (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .scan_en           (scan_en),
        .eval_valid        (eval_valid),
        .window_data       (window_data),
        .command_valid     (command_valid),
        .command_write     (command_write),
        .command_address   (command_address),
        .command_data      (command_data),
        .lookup_valid      (lookup_valid),
        .lookup_address_0  (lookup_address_0),
        .lookup_address_1  (lookup_address_1),
        .lookup_address_2  (lookup_address_2),
        .lookup_address_3  (lookup_address_3),
        .answer_valid      (hash_answer_valid),
        .answer_data       (hash_answer_data)
    );

    // ------------------------------------------------------------------------
    // Stages 9 to 11: table and trigger patterns
    // ------------------------------------------------------------------------

    wire [3:0]  table_match;
    wire [5:0]  table_group_0;
    wire [5:0]  table_group_1;
    wire [5:0]  table_group_2;
    wire [5:0]  table_group_3;
    wire        table_answer_valid;
    wire [31:0] table_answer_data;
    wire        decode_valid;
    wire        decode_write;
    wire [15:0] decode_address;
    wire [31:0] decode_data;

    wire [TRIGGER_PATTERNS-1:0] pattern_hit;

    psf_table #(
        .TRIGGER_PATTERNS (TRIGGER_PATTERNS)
    ) u_table (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .core_sync_reset_n (core_sync_reset_n),
        .scan_en           (scan_en),
        .lookup_valid      (lookup_valid),
        .lookup_address_0  (lookup_address_0),
        .lookup_address_1  (lookup_address_1),
        .lookup_address_2  (lookup_address_2),
        .lookup_address_3  (lookup_address_3),
        .command_valid     (command_valid),
        .command_write     (command_write),
        .command_address   (command_address),
        .command_data      (command_data),
        .bus_push          (bus_push),
        .bus_data          (bus_data),
        .bus_count         (bus_count),
        .bus_last          (bus_last),
        .bus_type          (bus_type),
        .bus_evaluate      (bus_evaluate),
        .table_match       (table_match),
        .table_group_0     (table_group_0),
        .table_group_1     (table_group_1),
        .table_group_2     (table_group_2),
        .table_group_3     (table_group_3),
        .pattern_hit       (pattern_hit),
        .answer_valid      (table_answer_valid),
        .answer_data       (table_answer_data),
        .decode_valid      (decode_valid),
        .decode_write      (decode_write),
        .decode_address    (decode_address),
        .decode_data       (decode_data)
    );

    // ------------------------------------------------------------------------
    // Stage 12: merge and rules
    // ------------------------------------------------------------------------

    wire result_valid;
    wire result_keep_next;
    wire result_trigger_next;
    wire result_error_next;
    wire        merge_answer_valid;
    wire [31:0] merge_answer_data;

    psf_merge #(
        .TRIGGER_PATTERNS (TRIGGER_PATTERNS)
    ) u_merge (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .core_sync_reset_n (core_sync_reset_n),
        .scan_en           (scan_en),
        .eval_valid        (eval_valid),
        .eval_last         (eval_last),
        .eval_error        (eval_error),
        .eval_header_any   (eval_header_any),
        .eval_header_all   (eval_header_all),
        .table_match       (table_match),
        .table_group_0     (table_group_0),
        .table_group_1     (table_group_1),
        .table_group_2     (table_group_2),
        .table_group_3     (table_group_3),
        .pattern_hit       (pattern_hit),
        .decode_valid      (decode_valid),
        .decode_write      (decode_write),
        .decode_address    (decode_address),
        .decode_data       (decode_data),
        .result_valid      (result_valid),
        .result_keep       (result_keep_next),
        .result_trigger    (result_trigger_next),
        .result_error      (result_error_next),
        .answer_valid      (merge_answer_valid),
        .answer_data       (merge_answer_data)
    );

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------

    psf_egress u_egress (
        .core_clk              (core_clk),
        .core_reset_n          (core_reset_n),
        .read_valid            (read_valid),
        .read_data             (read_data),
        .read_k                (read_k),
        .read_sop              (read_sop),
        .read_eop              (read_eop),
        .read_mark             (read_mark),
        .word_config           (word_config),
        .header_answer_valid   (header_answer_valid),
        .header_answer_data    (header_answer_data),
        .hash_answer_valid     (hash_answer_valid),
        .hash_answer_data      (hash_answer_data),
        .table_answer_valid    (table_answer_valid),
        .table_answer_data     (table_answer_data),
        .merge_answer_valid    (merge_answer_valid),
        .merge_answer_data     (merge_answer_data),
        .result_valid          (result_valid),
        .result_keep           (result_keep_next),
        .result_trigger        (result_trigger_next),
        .result_error          (result_error_next),
        .egress_valid          (egress_valid),
        .egress_data           (egress_data),
        .egress_k              (egress_k),
        .egress_sop            (egress_sop),
        .egress_eop            (egress_eop),
        .port_keep             (result_keep),
        .port_trigger          (result_trigger),
        .port_error            (result_error)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The chains are stitched after placement; until then the outputs are low.
    assign scan_out = 8'b0;

endmodule
