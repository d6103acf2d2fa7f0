// ============================================================================
// psf_reset_sync.v  Reset synchronizer with test-mode bypass
// ============================================================================

module psf_reset_sync (
    input  wire clock,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_n_out
);

    reg first_stage;
    reg second_stage;

    always @(posedge clock or negedge reset_n_in) begin
        if (!reset_n_in) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // The pin bypasses both flops in test mode to give the tester direct
    // control of the reset.
    assign reset_n_out = test_mode ? reset_n_in : second_stage;

endmodule
