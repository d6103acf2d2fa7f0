// ============================================================================
// sky130_clock_gate.v  Port list of the kit's scan clock gate
// ============================================================================

(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);
endmodule
