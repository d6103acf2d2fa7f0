// ============================================================================
// psf_sync.v  Two-flop synchronizer per bit
// ============================================================================

module psf_sync #(
    parameter WIDTH = 1
) (
    input  wire             clock,
    input  wire             reset_n,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] first_stage;
    reg [WIDTH-1:0] second_stage;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first_stage  <= {WIDTH{1'b0}};
            second_stage <= {WIDTH{1'b0}};
        end else begin
            first_stage  <= data_in;
            second_stage <= first_stage;
        end
    end

    assign data_out = second_stage;

endmodule
