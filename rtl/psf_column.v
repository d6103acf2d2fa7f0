// ============================================================================
// psf_column.v  One table slice: two macros, capture, compares
// ============================================================================

module psf_column #(
    parameter SLICE = 0
) (
    input  wire         core_clk,
    input  wire         core_reset_n,

    input  wire         lookup_valid,
    input  wire         read_select,
    input  wire         write_select,
    input  wire [8:0]   address_0,
    input  wire [8:0]   address_1,
    input  wire [8:0]   address_2,
    input  wire [8:0]   address_3,
    input  wire [31:0]  write_data,

    input  wire         bus_push,
    input  wire [31:0]  bus_data,
    input  wire [2:0]   bus_count,
    input  wire         bus_last,
    input  wire [1:0]   bus_type,
    input  wire         bus_evaluate,

    input  wire [3:0]   chain_in,
    input  wire [3:0]   byte15_in,
    output wire [3:0]   chain_out,
    output wire [3:0]   byte15_out,
    output wire [19:0]  spare_out,
    output wire [31:0]  read_data
);

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    wire        select_a = lookup_valid | read_select | write_select;
    wire        select_b = lookup_valid | write_select;
    wire [31:0] read_0;
    wire [31:0] read_1;
    wire [31:0] read_2;
    wire [31:0] read_3;

    psf_sram u_copy_a (
        .clock            (core_clk),
        .port0_select_n   (~select_a),
        .port0_write_n    (~write_select),
        .port0_mask       (4'b1111),
        .port0_address    (address_0),
        .port0_write_data (write_data),
        .port0_read_data  (read_0),
        .port1_select_n   (~lookup_valid),
        .port1_address    (address_1),
        .port1_read_data  (read_1)
    );

    psf_sram u_copy_b (
        .clock            (core_clk),
        .port0_select_n   (~select_b),
        .port0_write_n    (~write_select),
        .port0_mask       (4'b1111),
        .port0_address    (address_2),
        .port0_write_data (write_data),
        .port0_read_data  (read_2),
        .port1_select_n   (~lookup_valid),
        .port1_address    (address_3),
        .port1_read_data  (read_3)
    );

    // ------------------------------------------------------------------------
    // Capture at the end of stage 10
    // ------------------------------------------------------------------------

    reg [127:0] capture;

    always @(posedge core_clk) begin
        capture <= {read_3, read_2, read_1, read_0};
    end

    assign read_data = capture[31:0];

    // ------------------------------------------------------------------------
    // Window copy
    // ------------------------------------------------------------------------

    wire [151:0] column_data;
    wire [18:0]  column_present;

    psf_window u_window (
        .core_clk       (core_clk),
        .core_reset_n   (core_reset_n),
        .bus_push       (bus_push),
        .bus_data       (bus_data),
        .bus_count      (bus_count),
        .bus_last       (bus_last),
        .bus_type       (bus_type),
        .bus_evaluate   (bus_evaluate),
        .column_data    (column_data),
        .column_present (column_present)
    );

    // ------------------------------------------------------------------------
    // Slice compares at stage 11
    // ------------------------------------------------------------------------

    wire [3:0] extra_match;

    genvar o;
    genvar j;

    generate
        for (o = 0; o < 4; o = o + 1) begin : g_offset
            wire [31:0] entry = capture[32*o +: 32];
            wire [2:0]  byte_match;

            for (j = 0; j < 3; j = j + 1) begin : g_byte
                localparam POSITION = o + 3*SLICE + j;

                wire [7:0] window_byte = column_data[8*POSITION +: 8];
                wire       equal       = window_byte == entry[8*j +: 8];

                assign byte_match[j] = ~entry[24+j] | (column_present[POSITION] & equal);
            end

            assign chain_out[o]        = chain_in[o] & (&byte_match) & extra_match[o];
            assign spare_out[5*o +: 5] = entry[31:27];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Byte 15 and position
    // ------------------------------------------------------------------------

    // Byte 15 is split between slices 0 and 1, so slice 0 passes the
    // equality of bits 4:0 east and slice 1 applies the care bit. Slice 0
    // also starts the chain with the position's own byte, so that no entry
    // hits past the end of the packet.
    generate
        if (SLICE == 0) begin : g_low
            for (o = 0; o < 4; o = o + 1) begin : g_offset
                wire [4:0] window_bits = column_data[8*(o+15) +: 5];

                assign byte15_out[o]  = window_bits == capture[32*o+27 +: 5];
                assign extra_match[o] = column_present[o];
            end
        end else if (SLICE == 1) begin : g_high
            for (o = 0; o < 4; o = o + 1) begin : g_offset
                wire [2:0] window_bits = column_data[8*(o+15)+5 +: 3];
                wire       equal       = byte15_in[o] & (window_bits == capture[32*o+27 +: 3]);

                assign byte15_out[o]  = 1'b0;
                assign extra_match[o] = ~capture[32*o+30] | (column_present[o+15] & equal);
            end
        end else begin : g_plain
            assign byte15_out  = 4'b0000;
            assign extra_match = 4'b1111;
        end
    endgenerate

endmodule
