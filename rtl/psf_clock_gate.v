// ============================================================================
// psf_clock_gate.v  Latch-based clock gate with scan enable
// ============================================================================

module psf_clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

    sky130_fd_sc_hd__sdlclkp_1 u_cell (
        .CLK  (clock),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gated_clock)
    );

endmodule
