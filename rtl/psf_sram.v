// ============================================================================
// psf_sram.v  Dual-port 512x32 table SRAM macro wrapper
// ============================================================================

module psf_sram (
    input  wire        clock,

    input  wire        port0_select_n,
    input  wire        port0_write_n,
    input  wire [3:0]  port0_mask,
    input  wire [8:0]  port0_address,
    input  wire [31:0] port0_write_data,
    output wire [31:0] port0_read_data,

    input  wire        port1_select_n,
    input  wire [8:0]  port1_address,
    output wire [31:0] port1_read_data
);

    // Read data settles after the falling edge and is lost just after the
    // next rising edge, so the caller must capture it on that edge.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clock),
        .csb0   (port0_select_n),
        .web0   (port0_write_n),
        .wmask0 (port0_mask),
        .addr0  (port0_address),
        .din0   (port0_write_data),
        .dout0  (port0_read_data),
        .clk1   (clock),
        .csb1   (port1_select_n),
        .addr1  (port1_address),
        .dout1  (port1_read_data)
    );

endmodule
