// ============================================================================
// psf_evq_proof.sv  Evaluation queue with its real upstream units
// ============================================================================

module psf_evq_proof (
    input  wire        core_clk,
    input  wire        core_reset_n,

    input  wire        read_valid,
    input  wire [31:0] read_data,
    input  wire [3:0]  read_k,
    input  wire        read_sop,
    input  wire        read_eop,
    input  wire        read_mark,
    input  wire        read_hdr_valid,
    input  wire [31:0] read_hdr_match
);

    // ------------------------------------------------------------------------
    // Synchronous reset copy
    // ------------------------------------------------------------------------

    reg core_sync_reset_n;

    always @(posedge core_clk) begin
        core_sync_reset_n <= core_reset_n;
    end

    // ------------------------------------------------------------------------
    // Read register of the elastic buffer
    // ------------------------------------------------------------------------

    psf_read_port u_read_port (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .core_sync_reset_n (core_sync_reset_n),
        .read_valid        (read_valid),
        .read_data         (read_data),
        .read_k            (read_k),
        .read_sop          (read_sop),
        .read_eop          (read_eop),
        .read_mark         (read_mark),
        .read_hdr_valid    (read_hdr_valid)
    );

    // ------------------------------------------------------------------------
    // Stages 1 to 9
    // ------------------------------------------------------------------------

    wire        word_config;
    wire [1:0]  word_type;
    wire [7:0]  header_any;
    wire [7:0]  header_all;
    wire        header_answer_valid;
    wire [31:0] header_answer_data;

    psf_header #(
        .TRIGGER_PATTERNS (6)
    ) u_header (
        .core_clk          (core_clk),
        .core_sync_reset_n (core_sync_reset_n),
        .scan_en           (1'b0),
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

    wire eval_valid;
    wire eval_last;
    wire command_valid;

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
        .eval_error        (),
        .eval_header_any   (),
        .eval_header_all   (),
        .window_data       (),
        .command_valid     (command_valid),
        .command_write     (),
        .command_address   (),
        .command_data      (),
        .bus_push          (),
        .bus_data          (),
        .bus_count         (),
        .bus_last          (),
        .bus_type          (),
        .bus_evaluate      ()
    );

    // ------------------------------------------------------------------------
    // Reachability
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (core_reset_n) begin
            cover (dense_valid & dense_late & dense_last);
            cover (eval_valid & eval_last);
            cover (command_valid);
            cover (u_evq.entry_valid[5]);
        end
    end

endmodule
