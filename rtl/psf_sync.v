// ============================================================================
// psf_sync.v  Two-flop synchronizer per bit
// ============================================================================

module psf_sync #(
    parameter WIDTH = 1
) (
    input  wire             clock,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    // No reset: the stages follow their source within two edges, and the
    // logic that reads them is held in a synchronous reset for longer than
    // that, so no asynchronous clear reaches it between edges.
    reg [WIDTH-1:0] first_stage;
    reg [WIDTH-1:0] second_stage;

    always @(posedge clock) begin
        first_stage  <= data_in;
        second_stage <= first_stage;
    end

    assign data_out = second_stage;

endmodule
