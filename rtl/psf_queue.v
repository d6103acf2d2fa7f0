// ============================================================================
// psf_queue.v  Shift queue of records, entry 0 at the head
// ============================================================================

module psf_queue #(
    parameter WIDTH = 38,
    parameter DEPTH = 6
) (
    input  wire                   core_clk,
    input  wire                   core_reset_n,

    input  wire                   push,
    input  wire [WIDTH-1:0]       record,
    input  wire                   evaluate,

    output reg  [DEPTH-1:0]       entry_valid,
    output reg  [WIDTH*DEPTH-1:0] entry_record
);

    // ------------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------------

    wire [DEPTH:0] valid_above = {1'b0, entry_valid};

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            entry_valid <= {DEPTH{1'b0}};
        end else if (evaluate) begin
            entry_valid <= valid_above[DEPTH:1] | ({DEPTH{push}} & entry_valid);
        end else begin
            entry_valid <= entry_valid | ({DEPTH{push}} & {entry_valid[DEPTH-2:0], 1'b1});
        end
    end

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    wire [WIDTH*(DEPTH+1)-1:0] record_above = {{WIDTH{1'b0}}, entry_record};

    integer e;

    always @(posedge core_clk) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            if (evaluate & valid_above[e+1]) begin
                entry_record[WIDTH*e +: WIDTH] <= record_above[WIDTH*(e+1) +: WIDTH];
            end else if (evaluate | ~entry_valid[e]) begin
                entry_record[WIDTH*e +: WIDTH] <= record;
            end
        end
    end

endmodule
