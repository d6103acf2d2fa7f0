// ============================================================================
// psf_ebuf.v  Elastic buffer between the word and core clocks
// ============================================================================

module psf_ebuf (
    input  wire        word_clk,
    input  wire        word_sync_reset_n,
    input  wire        core_clk,
    input  wire        core_sync_reset_n,
    input  wire        scan_en,

    input  wire        ingress_valid,
    input  wire [31:0] ingress_data,
    input  wire [3:0]  ingress_k,
    input  wire        ingress_sop,
    input  wire        ingress_eop,
    input  wire        hdr_valid,
    input  wire [31:0] hdr_match,

    output reg         read_valid,
    output reg  [31:0] read_data,
    output reg  [3:0]  read_k,
    output reg         read_sop,
    output reg         read_eop,
    output reg         read_mark,
    output reg         read_hdr_valid,
    output reg  [31:0] read_hdr_match
);

    // Characters
    localparam [7:0]  K28_5     = 8'hBC;
    localparam [7:0]  K28_3     = 8'h7C;
    localparam [31:0] CONT_DATA = 32'h9999AA7C;
    localparam [3:0]  CONT_K    = 4'b0001;

    // Entry layout
    localparam ENTRIES      = 16;
    localparam ENTRY_WIDTH  = 72;
    localparam FIELD_K      = 32;
    localparam FIELD_SOP    = 36;
    localparam FIELD_EOP    = 37;
    localparam FIELD_MARK   = 38;
    localparam FIELD_HEADER = 39;
    localparam FIELD_MATCH  = 40;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    reg        port_valid;
    reg [31:0] port_data;
    reg [3:0]  port_k;
    reg        port_sop;
    reg        port_eop;
    reg        port_hdr_valid;
    reg [31:0] port_hdr_match;

    always @(posedge word_clk) begin
        if (!word_sync_reset_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= ingress_valid;
        end
    end

    always @(posedge word_clk) begin
        port_data      <= ingress_data;
        port_k         <= ingress_k;
        port_sop       <= ingress_sop;
        port_eop       <= ingress_eop;
        port_hdr_valid <= hdr_valid;
        port_hdr_match <= hdr_match;
    end

    // ------------------------------------------------------------------------
    // Word side handshake
    // ------------------------------------------------------------------------

    // Every register behind the store decision takes the synchronous copy of
    // the word reset. An asynchronous clear between edges could open an
    // entry's clock gate and step the write pointer apart.

    wire word_clear;
    reg  word_request;
    reg  word_response;
    reg  word_cleared;
    wire seen_core_request;
    wire seen_core_response;
    reg  core_request;
    reg  core_response;

    psf_sync #(
        .WIDTH (2)
    ) u_core_handshake_sync (
        .clock    (word_clk),
        .data_in  ({core_request, core_response}),
        .data_out ({seen_core_request, seen_core_response})
    );

    // The write pointer is cleared only while the core side ignores it, so its
    // synchronizer never samples a change of more than one bit.
    assign word_clear = seen_core_request | (word_request & seen_core_response);

    // Request and response change one cycle after the last pointer clear. The
    // other side then finds the cleared pointer settled when the bit arrives.
    always @(posedge word_clk) begin
        if (!word_sync_reset_n) begin
            word_request  <= 1'b1;
            word_response <= 1'b0;
            word_cleared  <= 1'b0;
        end else begin
            word_request  <= word_request & ~(word_cleared & seen_core_response);
            word_response <= seen_core_request & word_cleared;
            word_cleared  <= word_clear;
        end
    end

    wire word_active = word_sync_reset_n & ~word_request & ~word_response & ~seen_core_request & ~seen_core_response;

    // ------------------------------------------------------------------------
    // Free entries
    // ------------------------------------------------------------------------

    reg  [4:0] write_address;
    reg  [4:0] write_gray;
    reg  [4:0] read_gray;
    wire [4:0] seen_read_gray;
    wire [4:0] seen_read_address;

    psf_sync #(
        .WIDTH (5)
    ) u_read_gray_sync (
        .clock    (word_clk),
        .data_in  (read_gray),
        .data_out (seen_read_gray)
    );

    // Gray to binary
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_read_binary
            assign seen_read_address[bit_index] = ^seen_read_gray[4:bit_index];
        end
    endgenerate

    wire [4:0] occupied = write_address - seen_read_address;
    wire       two_free = (occupied <= 5'd14);

    // ------------------------------------------------------------------------
    // Fill drop
    // ------------------------------------------------------------------------

    reg word_open;
    reg word_cont;

    wire port_align     = port_k[0] & (port_data[7:0] == K28_5);
    wire port_primitive = port_align | (port_k[0] & (port_data[7:0] == K28_3));
    wire port_cont      = (port_k == CONT_K) & (port_data == CONT_DATA);

    // Fill table rows
    wire word_start = port_valid & port_sop;
    wire word_end   = port_valid & ~port_sop & word_open & port_eop;
    wire word_body  = port_valid & ~port_sop & word_open & ~port_eop & ~port_primitive & ~word_cont;

    wire store_word   = word_active & ((word_start & ~word_open & two_free) | word_end | (word_body & two_free));
    wire store_mark   = word_active & ((word_start & word_open) | (word_body & ~two_free));
    wire write_enable = store_word | store_mark;

    always @(posedge word_clk) begin
        if (!word_sync_reset_n) begin
            word_open <= 1'b0;
        end else if (!word_active) begin
            word_open <= 1'b0;
        end else if (store_mark) begin
            word_open <= 1'b0;
        end else if (store_word) begin
            word_open <= ~port_eop;
        end
    end

    always @(posedge word_clk) begin
        if (!word_sync_reset_n) begin
            word_cont <= 1'b0;
        end else if (word_start) begin
            word_cont <= 1'b0;
        end else if (port_valid & port_primitive) begin
            word_cont <= port_cont | (port_align & word_cont);
        end
    end

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------

    wire [4:0] write_next      = write_address + 5'd1;
    wire [4:0] write_gray_next = word_clear   ? 5'd0 :
                                 write_enable ? (write_next ^ (write_next >> 1)) :
                                                write_gray;

    // The pointers have no reset because the flush handshake clears them.
    always @(posedge word_clk) begin
        if (word_clear) begin
            write_address <= 5'd0;
        end else if (write_enable) begin
            write_address <= write_next;
        end
        write_gray <= write_gray_next;
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    wire [ENTRY_WIDTH-1:0]         write_word;
    wire [ENTRIES*ENTRY_WIDTH-1:0] storage;

    // A mark keeps the data and K flags of the word it replaces. The read side
    // clears them for every mark, as it must for its own mark anyway.
    assign write_word[31:0]                      = port_data;
    assign write_word[FIELD_SOP-1:FIELD_K]       = port_k;
    assign write_word[FIELD_SOP]                 = port_sop & ~store_mark;
    assign write_word[FIELD_EOP]                 = port_eop | store_mark;
    assign write_word[FIELD_MARK]                = store_mark;
    assign write_word[FIELD_HEADER]              = port_hdr_valid & port_eop & ~store_mark;
    assign write_word[ENTRY_WIDTH-1:FIELD_MATCH] = port_hdr_match;

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            wire                   entry_clock;
            reg  [ENTRY_WIDTH-1:0] contents;

            psf_clock_gate u_gate (
                .clock       (word_clk),
                .enable      (write_enable & (write_address[3:0] == entry)),
                .test_enable (scan_en),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                contents <= write_word;
            end

            assign storage[ENTRY_WIDTH*entry +: ENTRY_WIDTH] = contents;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Core side handshake
    // ------------------------------------------------------------------------

    wire core_clear;
    reg  core_cleared;
    wire seen_word_request;
    wire seen_word_response;

    psf_sync #(
        .WIDTH (2)
    ) u_word_handshake_sync (
        .clock    (core_clk),
        .data_in  ({word_request, word_response}),
        .data_out ({seen_word_request, seen_word_response})
    );

    // The read side takes the synchronous copy of the core reset for the same
    // reason: the read pointer and the read register must load together.
    assign core_clear = seen_word_request | (core_request & seen_word_response);

    always @(posedge core_clk) begin
        if (!core_sync_reset_n) begin
            core_request  <= 1'b1;
            core_response <= 1'b0;
            core_cleared  <= 1'b0;
        end else begin
            core_request  <= core_request & ~(core_cleared & seen_word_response);
            core_response <= seen_word_request & core_cleared;
            core_cleared  <= core_clear;
        end
    end

    wire core_active = core_sync_reset_n & ~core_request & ~core_response & ~seen_word_request & ~seen_word_response;

    // ------------------------------------------------------------------------
    // Read pointer
    // ------------------------------------------------------------------------

    reg  [4:0] read_address;
    wire [4:0] seen_write_gray;

    psf_sync #(
        .WIDTH (5)
    ) u_write_gray_sync (
        .clock    (core_clk),
        .data_in  (write_gray),
        .data_out (seen_write_gray)
    );

    wire read_load = core_active & (read_gray != seen_write_gray);

    wire [4:0] read_next      = read_address + 5'd1;
    wire [4:0] read_gray_next = core_clear ? 5'd0 :
                                read_load  ? (read_next ^ (read_next >> 1)) :
                                             read_gray;

    always @(posedge core_clk) begin
        if (core_clear) begin
            read_address <= 5'd0;
        end else if (read_load) begin
            read_address <= read_next;
        end
        read_gray <= read_gray_next;
    end

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    reg core_open;

    // Entry at the read pointer
    wire [ENTRY_WIDTH-1:0] entry_word   = storage[ENTRY_WIDTH*read_address[3:0] +: ENTRY_WIDTH];
    wire                   entry_sop    = entry_word[FIELD_SOP];
    wire                   entry_eop    = entry_word[FIELD_EOP];
    wire                   entry_mark   = entry_word[FIELD_MARK];
    wire                   entry_header = entry_word[FIELD_HEADER];

    // A packet that a word domain reset cuts off is ended here with a mark.
    wire mark_insert = core_sync_reset_n & seen_word_request & core_open;
    wire read_plain  = read_load & ~entry_mark;

    always @(posedge core_clk) begin
        if (!core_sync_reset_n) begin
            core_open <= 1'b0;
        end else if (mark_insert) begin
            core_open <= 1'b0;
        end else if (read_load) begin
            core_open <= ~entry_eop;
        end
    end

    always @(posedge core_clk) begin
        if (!core_sync_reset_n) begin
            read_valid     <= 1'b0;
            read_sop       <= 1'b0;
            read_eop       <= 1'b0;
            read_mark      <= 1'b0;
            read_hdr_valid <= 1'b0;
        end else begin
            read_valid     <= read_load | mark_insert;
            read_sop       <= read_load & entry_sop;
            read_eop       <= (read_load & entry_eop) | mark_insert;
            read_mark      <= (read_load & entry_mark) | mark_insert;
            read_hdr_valid <= read_load & entry_header;
        end
    end

    always @(posedge core_clk) begin
        if (read_load | mark_insert) begin
            read_data      <= read_plain ? entry_word[31:0] : 32'd0;
            read_k         <= read_plain ? entry_word[FIELD_SOP-1:FIELD_K] : 4'd0;
            read_hdr_match <= entry_word[ENTRY_WIDTH-1:FIELD_MATCH];
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    wire [4:0] write_gray_step = write_gray ^ write_gray_next;
    wire [4:0] read_gray_step  = read_gray ^ read_gray_next;

    always @(posedge word_clk) begin
        if (write_enable) begin
            assert (occupied <= 5'd15)
                else $error("psf_ebuf: write into an entry not yet freed");
            assert ((write_gray_step & (write_gray_step - 5'd1)) == 5'd0)
                else $error("psf_ebuf: write pointer moved by more than one Gray bit");
        end
        if (word_active & word_open) begin
            assert (occupied <= 5'd15)
                else $error("psf_ebuf: open packet without a reserved entry");
        end
    end

    always @(posedge core_clk) begin
        if (read_load) begin
            assert ((read_gray_step & (read_gray_step - 5'd1)) == 5'd0)
                else $error("psf_ebuf: read pointer moved by more than one Gray bit");
            assert (entry_sop == ~core_open)
                else $error("psf_ebuf: packet framing lost in the buffer");
        end
    end

endmodule
