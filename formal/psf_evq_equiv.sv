// ============================================================================
// psf_evq_equiv.sv  Queue and its mutant seen through the merge unit
// ============================================================================

module psf_evq_equiv (
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        core_sync_reset_n,

    input  wire        dense_valid,
    input  wire [31:0] dense_data,
    input  wire [2:0]  dense_count,
    input  wire        dense_last,
    input  wire [1:0]  dense_type,
    input  wire        dense_late,
    input  wire        dense_error,
    input  wire [7:0]  dense_header_any,
    input  wire [7:0]  dense_header_all,

    input  wire [3:0]  table_match,
    input  wire [23:0] table_group,
    input  wire [5:0]  pattern_hit,

    input  wire        decode_valid,
    input  wire        decode_write,
    input  wire [15:0] decode_address,
    input  wire [31:0] decode_data
);

    // Every input is free and shared by both copies. The dense stream need
    // not be legal, and the synchronous reset may take any value against the
    // asynchronous one, so the proof holds for more traces than the design
    // can make.

    // ------------------------------------------------------------------------
    // Copy with the design
    // ------------------------------------------------------------------------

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
        .dense_valid       (dense_valid),
        .dense_data        (dense_data),
        .dense_count       (dense_count),
        .dense_last        (dense_last),
        .dense_type        (dense_type),
        .dense_late        (dense_late),
        .dense_error       (dense_error),
        .dense_header_any  (dense_header_any),
        .dense_header_all  (dense_header_all),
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

    wire         result_valid_design;
    wire         result_keep_design;
    wire         result_trigger_design;
    wire         result_error_design;
    wire         answer_valid_design;
    wire [31:0]  answer_data_design;

    psf_merge #(
        .TRIGGER_PATTERNS (6)
    ) u_merge_design (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .core_sync_reset_n (core_sync_reset_n),
        .scan_en           (1'b0),
        .eval_valid        (eval_valid_design),
        .eval_last         (eval_last_design),
        .eval_error        (eval_error_design),
        .eval_header_any   (eval_header_any_design),
        .eval_header_all   (eval_header_all_design),
        .table_match       (table_match),
        .table_group_0     (table_group[5:0]),
        .table_group_1     (table_group[11:6]),
        .table_group_2     (table_group[17:12]),
        .table_group_3     (table_group[23:18]),
        .pattern_hit       (pattern_hit),
        .decode_valid      (decode_valid),
        .decode_write      (decode_write),
        .decode_address    (decode_address),
        .decode_data       (decode_data),
        .result_valid      (result_valid_design),
        .result_keep       (result_keep_design),
        .result_trigger    (result_trigger_design),
        .result_error      (result_error_design),
        .answer_valid      (answer_valid_design),
        .answer_data       (answer_data_design)
    );

    // ------------------------------------------------------------------------
    // Copy with the mutant
    // ------------------------------------------------------------------------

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

    psf_evq_mutant u_evq_mutant (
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

    wire         result_valid_mutant;
    wire         result_keep_mutant;
    wire         result_trigger_mutant;
    wire         result_error_mutant;
    wire         answer_valid_mutant;
    wire [31:0]  answer_data_mutant;

    psf_merge #(
        .TRIGGER_PATTERNS (6)
    ) u_merge_mutant (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .core_sync_reset_n (core_sync_reset_n),
        .scan_en           (1'b0),
        .eval_valid        (eval_valid_mutant),
        .eval_last         (eval_last_mutant),
        .eval_error        (eval_error_mutant),
        .eval_header_any   (eval_header_any_mutant),
        .eval_header_all   (eval_header_all_mutant),
        .table_match       (table_match),
        .table_group_0     (table_group[5:0]),
        .table_group_1     (table_group[11:6]),
        .table_group_2     (table_group[17:12]),
        .table_group_3     (table_group[23:18]),
        .pattern_hit       (pattern_hit),
        .decode_valid      (decode_valid),
        .decode_write      (decode_write),
        .decode_address    (decode_address),
        .decode_data       (decode_data),
        .result_valid      (result_valid_mutant),
        .result_keep       (result_keep_mutant),
        .result_trigger    (result_trigger_mutant),
        .result_error      (result_error_mutant),
        .answer_valid      (answer_valid_mutant),
        .answer_data       (answer_data_mutant)
    );

    // ------------------------------------------------------------------------
    // Observable outputs
    // ------------------------------------------------------------------------

    // eval_header_any itself is left out, since the mutant changes it between
    // packets. The merge unit is its only reader, so the merge outputs stand
    // for it.
    wire [148:0] queue_outputs_design = {eval_valid_design, eval_last_design, eval_error_design,
                                         eval_header_all_design, window_data_design,
                                         command_valid_design, command_write_design,
                                         command_address_design, command_data_design,
                                         bus_push_design, bus_data_design, bus_count_design,
                                         bus_last_design, bus_type_design, bus_evaluate_design};
    wire [148:0] queue_outputs_mutant = {eval_valid_mutant, eval_last_mutant, eval_error_mutant,
                                         eval_header_all_mutant, window_data_mutant,
                                         command_valid_mutant, command_write_mutant,
                                         command_address_mutant, command_data_mutant,
                                         bus_push_mutant, bus_data_mutant, bus_count_mutant,
                                         bus_last_mutant, bus_type_mutant, bus_evaluate_mutant};

    wire [36:0] merge_outputs_design = {result_valid_design, result_keep_design, result_trigger_design,
                                        result_error_design, answer_valid_design, answer_data_design};
    wire [36:0] merge_outputs_mutant = {result_valid_mutant, result_keep_mutant, result_trigger_mutant,
                                        result_error_mutant, answer_valid_mutant, answer_data_mutant};

    always @(*) begin
        assert (queue_outputs_design == queue_outputs_mutant);
        assert (merge_outputs_design == merge_outputs_mutant);
    end

    // ------------------------------------------------------------------------
    // Reachability
    // ------------------------------------------------------------------------

    // The mutant must change the register and its copy at stage 12, and a
    // rule on the header-any term must keep a packet, or the proof would be
    // empty. The last cover shows that the gate model writes one rule's mask
    // alone.
    always @(posedge core_clk) begin
        if (core_reset_n) begin
            cover (eval_header_any_design != eval_header_any_mutant);
            cover (u_merge_design.header_any_12 != u_merge_mutant.header_any_12);
            cover (result_keep_design & (u_merge_design.g_rule[0].rule[4:3] == 2'd1) &
                   ~u_merge_design.g_rule[0].rule[6] & (u_merge_design.rule_keep == 8'h01));
            cover (u_merge_design.g_slice[0].u_slice.g_rule[0].group_mask !=
                   u_merge_design.g_slice[0].u_slice.g_rule[1].group_mask);
        end
    end

endmodule
