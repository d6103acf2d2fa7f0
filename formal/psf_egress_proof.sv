// ============================================================================
// psf_egress_proof.sv  Result queue with its real upstream units
// ============================================================================

module psf_egress_proof (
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

    input  wire [3:0]  table_match,
    input  wire [23:0] table_group,
    input  wire [5:0]  pattern_hit,

    input  wire        decode_valid,
    input  wire        decode_write,
    input  wire [15:0] decode_address,
    input  wire [31:0] decode_data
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

    wire         eval_valid;
    wire         eval_last;
    wire         eval_error;
    wire [7:0]   eval_header_any;
    wire [7:0]   eval_header_all;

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
        .window_data       (),
        .command_valid     (),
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
    // Stage 12 result
    // ------------------------------------------------------------------------

    // Table and pattern hits and column 4's command decode are left free,
    // since they set keep, trigger and registers but never the time of a
    // result.
    wire result_valid;
    wire result_keep;
    wire result_trigger;
    wire result_error;

    psf_merge #(
        .TRIGGER_PATTERNS (6)
    ) u_merge (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .core_sync_reset_n (core_sync_reset_n),
        .scan_en           (1'b0),
        .eval_valid        (eval_valid),
        .eval_last         (eval_last),
        .eval_error        (eval_error),
        .eval_header_any   (eval_header_any),
        .eval_header_all   (eval_header_all),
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
        .result_valid      (result_valid),
        .result_keep       (result_keep),
        .result_trigger    (result_trigger),
        .result_error      (result_error),
        .answer_valid      (),
        .answer_data       ()
    );

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------

    // Answers only replace data words, so every answer input is tied off.
    wire egress_valid;
    wire egress_eop;
    wire port_keep;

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
        .header_answer_valid   (1'b0),
        .header_answer_data    (32'd0),
        .hash_answer_valid     (1'b0),
        .hash_answer_data      (32'd0),
        .table_answer_valid    (1'b0),
        .table_answer_data     (32'd0),
        .merge_answer_valid    (1'b0),
        .merge_answer_data     (32'd0),
        .result_valid          (result_valid),
        .result_keep           (result_keep),
        .result_trigger        (result_trigger),
        .result_error          (result_error),
        .egress_valid          (egress_valid),
        .egress_data           (),
        .egress_k              (),
        .egress_sop            (),
        .egress_eop            (egress_eop),
        .port_keep             (port_keep),
        .port_trigger          (),
        .port_error            ()
    );

    // ------------------------------------------------------------------------
    // Results against end words
    // ------------------------------------------------------------------------

    // Data end words in the delay line, by stage
    wire [12:2] end_word;

    assign end_word[2]  = u_egress.stage_valid[2] & u_egress.stage_2[36] & ~u_egress.stage_2[39];
    assign end_word[10] = u_egress.stage_valid[10] & u_egress.stage_10[36] & ~u_egress.stage_10[39];
    assign end_word[11] = u_egress.stage_valid[11] & u_egress.stage_11[36] & ~u_egress.stage_11[39];
    assign end_word[12] = u_egress.stage_valid[12] & u_egress.stage_12[36] & ~u_egress.stage_12[39];

    genvar s;

    generate
        for (s = 3; s <= 9; s = s + 1) begin : g_end_word
            wire [39:0] record = u_egress.stage_3_to_9[40*(s-3) +: 40];

            assign end_word[s] = u_egress.stage_valid[s] & record[36] & ~record[39];
        end
    endgenerate

    // Counts of end words and last entries
    reg [4:0] ends_in_line;
    reg [4:0] ends_past_deadline;
    reg [4:0] queue_lasts;
    reg [3:0] queue_length;
    reg [3:0] queue_configs;
    reg [3:0] open_slots;
    integer   stage;
    integer   entry;

    always @(*) begin
        ends_in_line       = 5'd0;
        ends_past_deadline = 5'd0;
        for (stage = 2; stage <= 12; stage = stage + 1) begin
            ends_in_line = ends_in_line + {4'd0, end_word[stage]};
            if (stage >= 9)
                ends_past_deadline = ends_past_deadline + {4'd0, end_word[stage]};
        end

        queue_lasts   = 5'd0;
        queue_length  = 4'd0;
        queue_configs = 4'd0;
        open_slots    = 4'd0;
        for (entry = 0; entry < 6; entry = entry + 1) begin
            queue_lasts   = queue_lasts + {4'd0, u_evq.entry_valid[entry] & u_evq.entry_last[entry] & ~u_evq.entry_config[entry]};
            queue_length  = queue_length + {3'd0, u_evq.entry_valid[entry]};
            queue_configs = queue_configs + {3'd0, u_evq.entry_valid[entry] & u_evq.entry_config[entry]};
            open_slots    = open_slots + {3'd0, u_evq.slot_line[entry]};
        end
    end

    // Results in flight
    wire       dense_end   = dense_valid & dense_last & (dense_type == 2'd0);
    wire       carry_end   = u_repack.carry_flush & u_repack.carry_last;
    wire [4:0] queued      = {1'b0, u_egress.write_pointer - u_egress.read_pointer};
    wire [4:0] evaluated   = queued + {4'd0, u_merge.final_12} + {4'd0, u_merge.final_11} +
                             {4'd0, u_merge.final_10} + {4'd0, eval_valid & eval_last};
    wire [4:0] unevaluated = queue_lasts + {4'd0, dense_end} + {4'd0, carry_end};

    always @(*) begin
        if (core_reset_n) begin
            // one result for every end word
            assert (ends_in_line == evaluated + unevaluated);

            // The queue's credit counts the last words evaluated before their
            // deadline at stage 8, so it is the number of evaluated results
            // whose end words have not yet reached stage 9.
            assert ({1'b0, u_evq.deadline_credit} == evaluated - ends_past_deadline);
        end
    end

    // ------------------------------------------------------------------------
    // Queue and carry
    // ------------------------------------------------------------------------

    wire       data_open   = u_read_port.read_open & ~u_header.in_config;
    wire [3:0] length_next = queue_length + {3'd0, dense_valid} - {3'd0, u_evq.evaluate};

    always @(*) begin
        if (core_reset_n) begin
            // queue filled from the head
            assert (u_evq.entry_valid[5:1] == (u_evq.entry_valid[5:1] & u_evq.entry_valid[4:0]));

            // one slot for every configuration entry
            assert (queue_configs == open_slots);

            // carried bytes of an open data packet
            assert (!((u_repack.carry_count != 3'd0) & ~u_repack.carry_flush & ~data_open));

            // Carried bytes can spill into a late last word, which must find
            // at most four entries ahead of it to meet its deadline.
            assert (!((u_repack.carry_count != 3'd0) & (length_next > 4'd5)));
        end
    end

    // ------------------------------------------------------------------------
    // Reachability
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (core_reset_n) begin
            cover (u_egress.result_push);
            cover (u_egress.result_pop);
            cover (u_egress.result_direct);
            cover (u_egress.write_pointer[2:0] - u_egress.read_pointer[2:0] == 3'd2);
        end
    end

endmodule
