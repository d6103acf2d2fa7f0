// ============================================================================
// psf_evq.v  Evaluation queue, window register and commands
// ============================================================================

module psf_evq (
    input  wire         core_clk,
    input  wire         core_reset_n,
    input  wire         core_sync_reset_n,

    input  wire         dense_valid,
    input  wire [31:0]  dense_data,
    input  wire [2:0]   dense_count,
    input  wire         dense_last,
    input  wire [1:0]   dense_type,
    input  wire         dense_late,
    input  wire         dense_error,
    input  wire [7:0]   dense_header_any,
    input  wire [7:0]   dense_header_all,

    output reg          eval_valid,
    output reg          eval_last,
    output reg          eval_error,
    output reg  [7:0]   eval_header_any,
    output reg  [7:0]   eval_header_all,
    output reg  [47:0]  window_data,

    output reg          command_valid,
    output reg          command_write,
    output reg  [15:0]  command_address,
    output reg  [31:0]  command_data,

    output reg          bus_push,
    output reg  [31:0]  bus_data,
    output reg  [2:0]   bus_count,
    output reg          bus_last,
    output reg  [1:0]   bus_type,
    output reg          bus_evaluate
);

    localparam DEPTH = 6;

    localparam [1:0] TYPE_DATA    = 2'd0;
    localparam [1:0] TYPE_COMMAND = 2'd2;
    localparam [1:0] TYPE_VALUE   = 2'd3;

    // ------------------------------------------------------------------------
    // Queue entries, entry 0 is the head
    // ------------------------------------------------------------------------

    // record fields
    localparam WIDTH      = 55;
    localparam COUNT      = 32;
    localparam LAST       = 35;
    localparam TYPE       = 36;
    localparam ERROR      = 38;
    localparam HEADER_ANY = 39;
    localparam HEADER_ALL = 47;

    wire [DEPTH-1:0]       entry_valid;
    wire [WIDTH*DEPTH-1:0] entry_record;

    wire [WIDTH-1:0] dense_record = {dense_header_all, dense_header_any, dense_error,
                                     dense_type, dense_last, dense_count, dense_data};

    wire [DEPTH-1:0] entry_last;
    wire [DEPTH-1:0] entry_config;

    genvar j;

    generate
        for (j = 0; j < DEPTH; j = j + 1) begin : g_entry
            assign entry_last[j]   = entry_record[WIDTH*j + LAST];
            assign entry_config[j] = entry_record[WIDTH*j + TYPE +: 2] != TYPE_DATA;
        end
    endgenerate

    wire [31:0] head_word       = entry_record[31:0];
    wire [1:0]  head_type       = entry_record[TYPE +: 2];
    wire        head_error      = entry_record[ERROR];
    wire [7:0]  head_header_any = entry_record[HEADER_ANY +: 8];
    wire [7:0]  head_header_all = entry_record[HEADER_ALL +: 8];

    // ------------------------------------------------------------------------
    // Configuration slots
    // ------------------------------------------------------------------------

    // A configuration word is evaluated at the end of its own stage 8. It
    // enters this line from the dense register at stage 2, or at stage 3
    // when repack held it, so it starts one place further along then.
    reg [5:0] slot_line;

    wire config_in = dense_valid & (dense_type != TYPE_DATA);

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            slot_line <= 6'b000000;
        end else begin
            slot_line <= {config_in & ~dense_late, slot_line[5] | (config_in & dense_late), slot_line[4:1]};
        end
    end

    // ------------------------------------------------------------------------
    // Evaluation rule
    // ------------------------------------------------------------------------

    wire packet_closed = |(entry_valid & (entry_last | entry_config));
    wire head_data     = entry_valid[0] & ~entry_config[0];
    wire eval_data     = head_data & (entry_valid[4] | packet_closed);
    wire eval_end      = eval_data & entry_last[0];
    wire eval_config   = slot_line[0] & entry_valid[0] & entry_config[0];
    wire evaluate      = eval_data | eval_config;

    // ------------------------------------------------------------------------
    // Queue update
    // ------------------------------------------------------------------------

    psf_queue #(
        .WIDTH (WIDTH),
        .DEPTH (DEPTH)
    ) u_queue (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .push         (dense_valid),
        .record       (dense_record),
        .evaluate     (evaluate),
        .entry_valid  (entry_valid),
        .entry_record (entry_record)
    );

    // ------------------------------------------------------------------------
    // Window of the head's packet
    // ------------------------------------------------------------------------

    // Only the hash reads the window, and its keys are bytes 0 to 5, the
    // head and the entry after it.
    wire [1:0]  entry_in_packet;
    wire [47:0] window_next;

    assign entry_in_packet[0] = head_data;
    assign entry_in_packet[1] = head_data & ~entry_last[0] & entry_valid[1];

    generate
        for (j = 0; j < 6; j = j + 1) begin : g_window
            localparam integer ENTRY = j / 4;
            localparam integer BYTE  = j % 4;

            wire [2:0] count   = entry_record[WIDTH*ENTRY + COUNT +: 3];
            wire [7:0] value   = entry_record[WIDTH*ENTRY + 8*BYTE +: 8];
            wire       present = entry_in_packet[ENTRY] & (count > BYTE[2:0]);

            assign window_next[8*j +: 8] = present ? value : 8'h00;
        end
    endgenerate

    always @(posedge core_clk) begin
        if (eval_data)
            window_data <= window_next;

        if (eval_end) begin
            eval_error      <= head_error;
            eval_header_any <= head_header_any;
            eval_header_all <= head_header_all;
        end
    end

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    reg        kept_write;
    reg [15:0] kept_address;

    wire command_in = eval_config & (head_type == TYPE_COMMAND);
    wire value_in   = eval_config & (head_type == TYPE_VALUE);

    always @(posedge core_clk) begin
        if (command_in) begin
            kept_write   <= head_word[31];
            kept_address <= head_word[15:0];
        end

        if (value_in) begin
            command_address <= kept_address;
            command_data    <= head_word;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 9 controls
    // ------------------------------------------------------------------------

    // These flops reach the macro pins through hash and table, so they take
    // the synchronous reset. Their inputs are only cleared by the
    // asynchronous one, which can cancel an access but never start one.
    always @(posedge core_clk) begin
        if (!core_sync_reset_n) begin
            eval_valid    <= 1'b0;
            eval_last     <= 1'b0;
            command_valid <= 1'b0;
            command_write <= 1'b0;
        end else begin
            eval_valid    <= eval_data;
            eval_last     <= eval_end;
            command_valid <= value_in;
            command_write <= value_in & kept_write;
        end
    end

    // ------------------------------------------------------------------------
    // Column bus
    // ------------------------------------------------------------------------

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            bus_push     <= 1'b0;
            bus_evaluate <= 1'b0;
        end else begin
            bus_push     <= dense_valid;
            bus_evaluate <= evaluate;
        end
    end

    always @(posedge core_clk) begin
        bus_data  <= dense_data;
        bus_count <= dense_count;
        bus_last  <= dense_last;
        bus_type  <= dense_type;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Each last dense word leaves a deadline at its end word's stage 8, in
    // the same way as a configuration slot. Lasts evaluated so far must
    // always cover the deadlines passed.
    reg [5:0] deadline_line;
    reg [3:0] deadline_credit;

    wire last_in       = dense_valid & dense_last & (dense_type == TYPE_DATA);
    wire deadline_miss = deadline_line[0] & ~eval_end & (deadline_credit == 4'd0);

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            deadline_line   <= 6'b000000;
            deadline_credit <= 4'd0;
        end else begin
            deadline_line   <= {last_in & ~dense_late, deadline_line[5] | (last_in & dense_late), deadline_line[4:1]};
            deadline_credit <= deadline_credit + {3'b000, eval_end} - {3'b000, deadline_line[0]};

            assert (!(dense_valid & ~evaluate & entry_valid[DEPTH-1])) else $error("evaluation queue overflow");
            assert (!(slot_line[0] & ~eval_config)) else $error("configuration slot passed with the word not at the head");
            assert (!(slot_line[5] & config_in & dense_late)) else $error("two configuration words in one slot");
            assert (!deadline_miss) else $error("last dense word missed the window register at stage 9");
            assert (!(command_valid & eval_valid)) else $error("command and evaluation in one slot");
        end
    end

endmodule
