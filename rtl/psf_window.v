// ============================================================================
// psf_window.v  Queue copy and window bytes for a column
// ============================================================================

module psf_window (
    input  wire         core_clk,
    input  wire         core_reset_n,

    input  wire         bus_push,
    input  wire [31:0]  bus_data,
    input  wire [2:0]   bus_count,
    input  wire         bus_last,
    input  wire [1:0]   bus_type,
    input  wire         bus_evaluate,

    output reg          column_valid,
    output reg  [151:0] column_data,
    output reg  [18:0]  column_present,

    output wire         command_valid,
    output reg          command_write,
    output reg  [15:0]  command_address,
    output wire [31:0]  command_data
);

    localparam DEPTH = 6;

    localparam [1:0] TYPE_DATA    = 2'd0;
    localparam [1:0] TYPE_COMMAND = 2'd2;
    localparam [1:0] TYPE_VALUE   = 2'd3;

    // ------------------------------------------------------------------------
    // Bus register at the column
    // ------------------------------------------------------------------------

    // The bus is registered again on arrival so that the long wire from the
    // west end gets a whole cycle. The window then follows the queue's own
    // window register by two cycles, at stage 11.
    reg        push;
    reg        evaluate;
    reg [31:0] push_data;
    reg [2:0]  push_count;
    reg        push_last;
    reg [1:0]  push_type;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            push     <= 1'b0;
            evaluate <= 1'b0;
        end else begin
            push     <= bus_push;
            evaluate <= bus_evaluate;
        end
    end

    always @(posedge core_clk) begin
        push_data   <= bus_data;
        push_count  <= bus_count;
        push_last   <= bus_last;
        push_type   <= bus_type;
    end

    // ------------------------------------------------------------------------
    // Queue copy, entry 0 is the head
    // ------------------------------------------------------------------------

    // record fields
    localparam WIDTH = 38;
    localparam COUNT = 32;
    localparam LAST  = 35;
    localparam TYPE  = 36;

    wire [DEPTH-1:0]       entry_valid;
    wire [WIDTH*DEPTH-1:0] entry_record;

    wire [WIDTH-1:0] push_record = {push_type, push_last, push_count, push_data};

    wire [3:0] entry_last;

    genvar j;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_entry
            assign entry_last[j] = entry_record[WIDTH*j + LAST];
        end
    endgenerate

    psf_queue #(
        .WIDTH (WIDTH),
        .DEPTH (DEPTH)
    ) u_queue (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .push         (push),
        .record       (push_record),
        .evaluate     (evaluate),
        .entry_valid  (entry_valid),
        .entry_record (entry_record)
    );

    // ------------------------------------------------------------------------
    // Window of the head's packet
    // ------------------------------------------------------------------------

    wire [1:0]   head_type = entry_record[TYPE +: 2];
    wire         head_data = entry_valid[0] & (head_type == TYPE_DATA);
    wire [4:0]   entry_in_packet;
    wire [151:0] window_next;
    wire [18:0]  present_next;

    assign entry_in_packet[0] = head_data;

    generate
        for (j = 1; j < 5; j = j + 1) begin : g_packet
            assign entry_in_packet[j] = entry_in_packet[j-1] & ~entry_last[j-1] & entry_valid[j];
        end

        for (j = 0; j < 19; j = j + 1) begin : g_window
            localparam integer ENTRY = j / 4;
            localparam integer BYTE  = j % 4;

            wire [2:0] count   = entry_record[WIDTH*ENTRY + COUNT +: 3];
            wire [7:0] value   = entry_record[WIDTH*ENTRY + 8*BYTE +: 8];
            wire       present = entry_in_packet[ENTRY] & (count > BYTE[2:0]);

            assign present_next[j]       = present;
            assign window_next[8*j +: 8] = value;
        end
    endgenerate

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            column_valid <= 1'b0;
        else
            column_valid <= evaluate & head_data;
    end

    // Every compare of the column qualifies a byte with its present bit and
    // reads the window only in the cycle after an evaluation, so absent bytes
    // are not cleared and the register loads in every cycle.
    always @(posedge core_clk) begin
        column_data    <= window_next;
        column_present <= present_next;
    end

    // ------------------------------------------------------------------------
    // Commands of the head, stage 10
    // ------------------------------------------------------------------------

    // An address word is kept until its data word reaches the head, as in
    // the evaluation queue, so the column sees every command two cycles
    // after the queue does.
    wire command_in = evaluate & entry_valid[0] & (head_type == TYPE_COMMAND);

    always @(posedge core_clk) begin
        if (command_in) begin
            command_write   <= entry_record[31];
            command_address <= entry_record[15:0];
        end
    end

    assign command_valid = evaluate & entry_valid[0] & (head_type == TYPE_VALUE);
    assign command_data  = entry_record[31:0];

endmodule
