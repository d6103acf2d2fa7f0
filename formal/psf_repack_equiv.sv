// ============================================================================
// psf_repack_equiv.sv  Repack and its mutant seen through the queue
// ============================================================================

module psf_repack_equiv (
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
    input  wire [7:0]  header_any,
    input  wire [7:0]  header_all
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
    // Stage 1
    // ------------------------------------------------------------------------

    wire        word_config;
    wire [1:0]  word_type;
    wire        header_answer_valid;
    wire [31:0] header_answer_data;

    // The header terms enter both copies as free inputs. They come from masks
    // behind a clock gate, which the model cannot clock, and any value of
    // them is one that some mask setting gives.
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
        .header_any        (),
        .header_all        (),
        .answer_valid      (header_answer_valid),
        .answer_data       (header_answer_data)
    );

    // ------------------------------------------------------------------------
    // Copy with the design
    // ------------------------------------------------------------------------

    wire         dense_valid_design;
    wire [31:0]  dense_data_design;
    wire [2:0]   dense_count_design;
    wire         dense_last_design;
    wire [1:0]   dense_type_design;
    wire         dense_late_design;
    wire         dense_error_design;
    wire [7:0]   dense_header_any_design;
    wire [7:0]   dense_header_all_design;

    psf_repack u_repack_design (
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
        .dense_valid       (dense_valid_design),
        .dense_data        (dense_data_design),
        .dense_count       (dense_count_design),
        .dense_last        (dense_last_design),
        .dense_type        (dense_type_design),
        .dense_late        (dense_late_design),
        .dense_error       (dense_error_design),
        .dense_header_any  (dense_header_any_design),
        .dense_header_all  (dense_header_all_design)
    );

    wire         eval_valid_design;
    wire         eval_last_design;
    wire         eval_error_design;
    wire [7:0]   eval_header_any_design;
    wire [7:0]   eval_header_all_design;
    wire [47:0]  window_data_design;
    wire         command_valid_design;
    wire         command_write_design;
    wire [15:0]  command_address_design;
    wire [31:0]  command_data_design;
    wire         bus_push_design;
    wire [31:0]  bus_data_design;
    wire [2:0]   bus_count_design;
    wire         bus_last_design;
    wire [1:0]   bus_type_design;
    wire         bus_evaluate_design;

    psf_evq u_evq_design (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .core_sync_reset_n (core_sync_reset_n),
        .dense_valid       (dense_valid_design),
        .dense_data        (dense_data_design),
        .dense_count       (dense_count_design),
        .dense_last        (dense_last_design),
        .dense_type        (dense_type_design),
        .dense_late        (dense_late_design),
        .dense_error       (dense_error_design),
        .dense_header_any  (dense_header_any_design),
        .dense_header_all  (dense_header_all_design),
        .eval_valid        (eval_valid_design),
        .eval_last         (eval_last_design),
        .eval_error        (eval_error_design),
        .eval_header_any   (eval_header_any_design),
        .eval_header_all   (eval_header_all_design),
        .window_data       (window_data_design),
        .command_valid     (command_valid_design),
        .command_write     (command_write_design),
        .command_address   (command_address_design),
        .command_data      (command_data_design),
        .bus_push          (bus_push_design),
        .bus_data          (bus_data_design),
        .bus_count         (bus_count_design),
        .bus_last          (bus_last_design),
        .bus_type          (bus_type_design),
        .bus_evaluate      (bus_evaluate_design)
    );

    wire         column_valid_design;
    wire [151:0] column_data_design;
    wire [18:0]  column_present_design;
    wire         column_command_valid_design;
    wire         column_command_write_design;
    wire [15:0]  column_command_address_design;
    wire [31:0]  column_command_data_design;

    psf_window u_window_design (
        .core_clk        (core_clk),
        .core_reset_n    (core_reset_n),
        .bus_push        (bus_push_design),
        .bus_data        (bus_data_design),
        .bus_count       (bus_count_design),
        .bus_last        (bus_last_design),
        .bus_type        (bus_type_design),
        .bus_evaluate    (bus_evaluate_design),
        .column_valid    (column_valid_design),
        .column_data     (column_data_design),
        .column_present  (column_present_design),
        .command_valid   (column_command_valid_design),
        .command_write   (column_command_write_design),
        .command_address (column_command_address_design),
        .command_data    (column_command_data_design)
    );

    // ------------------------------------------------------------------------
    // Copy with the mutant
    // ------------------------------------------------------------------------

    wire         dense_valid_mutant;
    wire [31:0]  dense_data_mutant;
    wire [2:0]   dense_count_mutant;
    wire         dense_last_mutant;
    wire [1:0]   dense_type_mutant;
    wire         dense_late_mutant;
    wire         dense_error_mutant;
    wire [7:0]   dense_header_any_mutant;
    wire [7:0]   dense_header_all_mutant;

    psf_repack_mutant u_repack_mutant (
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
        .dense_valid       (dense_valid_mutant),
        .dense_data        (dense_data_mutant),
        .dense_count       (dense_count_mutant),
        .dense_last        (dense_last_mutant),
        .dense_type        (dense_type_mutant),
        .dense_late        (dense_late_mutant),
        .dense_error       (dense_error_mutant),
        .dense_header_any  (dense_header_any_mutant),
        .dense_header_all  (dense_header_all_mutant)
    );

    wire         eval_valid_mutant;
    wire         eval_last_mutant;
    wire         eval_error_mutant;
    wire [7:0]   eval_header_any_mutant;
    wire [7:0]   eval_header_all_mutant;
    wire [47:0]  window_data_mutant;
    wire         command_valid_mutant;
    wire         command_write_mutant;
    wire [15:0]  command_address_mutant;
    wire [31:0]  command_data_mutant;
    wire         bus_push_mutant;
    wire [31:0]  bus_data_mutant;
    wire [2:0]   bus_count_mutant;
    wire         bus_last_mutant;
    wire [1:0]   bus_type_mutant;
    wire         bus_evaluate_mutant;

    psf_evq u_evq_mutant (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .core_sync_reset_n (core_sync_reset_n),
        .dense_valid       (dense_valid_mutant),
        .dense_data        (dense_data_mutant),
        .dense_count       (dense_count_mutant),
        .dense_last        (dense_last_mutant),
        .dense_type        (dense_type_mutant),
        .dense_late        (dense_late_mutant),
        .dense_error       (dense_error_mutant),
        .dense_header_any  (dense_header_any_mutant),
        .dense_header_all  (dense_header_all_mutant),
        .eval_valid        (eval_valid_mutant),
        .eval_last         (eval_last_mutant),
        .eval_error        (eval_error_mutant),
        .eval_header_any   (eval_header_any_mutant),
        .eval_header_all   (eval_header_all_mutant),
        .window_data       (window_data_mutant),
        .command_valid     (command_valid_mutant),
        .command_write     (command_write_mutant),
        .command_address   (command_address_mutant),
        .command_data      (command_data_mutant),
        .bus_push          (bus_push_mutant),
        .bus_data          (bus_data_mutant),
        .bus_count         (bus_count_mutant),
        .bus_last          (bus_last_mutant),
        .bus_type          (bus_type_mutant),
        .bus_evaluate      (bus_evaluate_mutant)
    );

    wire         column_valid_mutant;
    wire [151:0] column_data_mutant;
    wire [18:0]  column_present_mutant;
    wire         column_command_valid_mutant;
    wire         column_command_write_mutant;
    wire [15:0]  column_command_address_mutant;
    wire [31:0]  column_command_data_mutant;

    psf_window u_window_mutant (
        .core_clk        (core_clk),
        .core_reset_n    (core_reset_n),
        .bus_push        (bus_push_mutant),
        .bus_data        (bus_data_mutant),
        .bus_count       (bus_count_mutant),
        .bus_last        (bus_last_mutant),
        .bus_type        (bus_type_mutant),
        .bus_evaluate    (bus_evaluate_mutant),
        .column_valid    (column_valid_mutant),
        .column_data     (column_data_mutant),
        .column_present  (column_present_mutant),
        .command_valid   (column_command_valid_mutant),
        .command_write   (column_command_write_mutant),
        .command_address (column_command_address_mutant),
        .command_data    (column_command_data_mutant)
    );

    // ------------------------------------------------------------------------
    // Observable outputs
    // ------------------------------------------------------------------------

    // bus_last itself is left out, since it only feeds the column copies.
    wire [155:0] design_outputs = {eval_valid_design, eval_last_design, eval_error_design,
                                   eval_header_any_design, eval_header_all_design,
                                   window_data_design,
                                   command_valid_design, command_write_design,
                                   command_address_design, command_data_design,
                                   bus_push_design, bus_data_design, bus_count_design,
                                   bus_type_design, bus_evaluate_design};
    wire [155:0] mutant_outputs = {eval_valid_mutant, eval_last_mutant, eval_error_mutant,
                                   eval_header_any_mutant, eval_header_all_mutant,
                                   window_data_mutant,
                                   command_valid_mutant, command_write_mutant,
                                   command_address_mutant, command_data_mutant,
                                   bus_push_mutant, bus_data_mutant, bus_count_mutant,
                                   bus_type_mutant, bus_evaluate_mutant};

    wire [221:0] column_outputs_design = {column_valid_design, column_data_design, column_present_design,
                                          column_command_valid_design, column_command_write_design,
                                          column_command_address_design, column_command_data_design};
    wire [221:0] column_outputs_mutant = {column_valid_mutant, column_data_mutant, column_present_mutant,
                                          column_command_valid_mutant, column_command_write_mutant,
                                          column_command_address_mutant, column_command_data_mutant};

    always @(*) begin
        assert (design_outputs == mutant_outputs);
        assert (column_outputs_design == column_outputs_mutant);
    end

    // ------------------------------------------------------------------------
    // Reachability
    // ------------------------------------------------------------------------

    // The mutated bit must reach both queues, or the proof would be empty.
    always @(posedge core_clk) begin
        if (core_reset_n) begin
            cover (bus_last_design != bus_last_mutant);
            cover ((u_window_design.entry_record[37:36] != 2'd0) & (u_window_design.entry_record[35] != u_window_mutant.entry_record[35]));
        end
    end

endmodule
