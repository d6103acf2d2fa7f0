// ============================================================================
// psf_read_port.sv  Legal output of the elastic buffer's read register
// ============================================================================

module psf_read_port (
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        core_sync_reset_n,

    input  wire        read_valid,
    input  wire [31:0] read_data,
    input  wire [3:0]  read_k,
    input  wire        read_sop,
    input  wire        read_eop,
    input  wire        read_mark,
    input  wire        read_hdr_valid
);

    // ------------------------------------------------------------------------
    // Power-up
    // ------------------------------------------------------------------------

    // Every trace starts with two cycles in reset, so that the synchronous
    // copy has cleared the read register too. The core reset may also be
    // asserted again at any later cycle, in mid-packet too.
    reg [1:0] start_cycle = 2'd0;

    always @(posedge core_clk) begin
        if (start_cycle != 2'd2) begin
            start_cycle <= start_cycle + 2'd1;
        end
    end

    // The reset synchronizer releases the core reset two edges after the pin
    // rises, so once low it stays low for at least two cycles. The read side
    // then reaches its synchronous reset before the pipeline leaves its own.
    reg [1:0] reset_cycles = 2'd0;

    always @(posedge core_clk) begin
        if (core_reset_n) begin
            reset_cycles <= 2'd0;
        end else if (reset_cycles != 2'd2) begin
            reset_cycles <= reset_cycles + 2'd1;
        end
    end

    always @(*) begin
        if (start_cycle != 2'd2) begin
            assume (!core_reset_n);
        end
        if (reset_cycles == 2'd1) begin
            assume (!core_reset_n);
        end
    end

    // ------------------------------------------------------------------------
    // Packet framing
    // ------------------------------------------------------------------------

    // The read side's own open-packet bit, cleared by the synchronous copy of
    // the core reset as the buffer's core_open is.
    reg read_open;

    always @(posedge core_clk) begin
        if (!core_sync_reset_n) begin
            read_open <= 1'b0;
        end else if (read_valid) begin
            read_open <= ~read_eop;
        end
    end

    // The read register is cleared by the same copy, one edge later.
    reg read_cleared = 1'b1;

    always @(posedge core_clk) begin
        read_cleared <= ~core_sync_reset_n;
    end

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    always @(*) begin
        if (read_cleared) begin
            assume (!read_valid);
        end

        // Start, end, mark and header valid are loaded together with
        // read_valid and are low without it.
        if (!read_valid) begin
            assume (!read_sop & !read_eop & !read_mark & !read_hdr_valid);
        end

        // The buffer reads out whole packets, and its own assertion holds a
        // word to be a start exactly when no packet is open.
        if (read_valid) begin
            assume (read_sop == !read_open);
        end

        // A truncation mark ends an open packet, and the read side clears its
        // data, K flags and header valid.
        if (read_mark) begin
            assume (read_eop & !read_sop);
            assume (read_data == 32'd0);
            assume (read_k == 4'd0);
            assume (!read_hdr_valid);
        end

        // Only an end word carries a header-match vector.
        if (read_hdr_valid) begin
            assume (read_eop);
        end
    end

endmodule
