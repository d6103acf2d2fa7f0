// ============================================================================
// psf_egress.v  Egress delay line, answers and result queue
// ============================================================================

module psf_egress (
    input  wire        core_clk,
    input  wire        core_reset_n,

    input  wire        read_valid,
    input  wire [31:0] read_data,
    input  wire [3:0]  read_k,
    input  wire        read_sop,
    input  wire        read_eop,
    input  wire        read_mark,
    input  wire        word_config,

    input  wire        header_answer_valid,
    input  wire [31:0] header_answer_data,
    input  wire        hash_answer_valid,
    input  wire [31:0] hash_answer_data,
    input  wire        table_answer_valid,
    input  wire [31:0] table_answer_data,
    input  wire        merge_answer_valid,
    input  wire [31:0] merge_answer_data,

    input  wire        result_valid,
    input  wire        result_keep,
    input  wire        result_trigger,
    input  wire        result_error,

    output reg         egress_valid,
    output reg  [31:0] egress_data,
    output reg  [3:0]  egress_k,
    output reg         egress_sop,
    output reg         egress_eop,
    output reg         port_keep,
    output reg         port_trigger,
    output reg         port_error
);

    // ------------------------------------------------------------------------
    // Delay line, stages 2 to 12
    // ------------------------------------------------------------------------

    // Word record: configuration flag, mark, sop, eop, k, data
    localparam WIDTH = 40;

    reg [12:2]        stage_valid;
    reg [WIDTH-1:0]   stage_2;
    reg [7*WIDTH-1:0] stage_3_to_9;
    reg [WIDTH-1:0]   stage_10;
    reg [WIDTH-1:0]   stage_11;
    reg [WIDTH-1:0]   stage_12;

    wire [WIDTH-1:0] stage_9 = stage_3_to_9[6*WIDTH +: WIDTH];

    wire [31:0] data_into_2  = header_answer_valid  ? header_answer_data  : read_data;
    wire [31:0] data_into_10 = hash_answer_valid    ? hash_answer_data    : stage_9[31:0];
    wire [31:0] data_into_12 = table_answer_valid   ? table_answer_data   : stage_11[31:0];

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            stage_valid <= 11'b0;
        end else begin
            stage_valid <= {stage_valid[11:2], read_valid};
        end
    end

    always @(posedge core_clk) begin
        stage_2      <= {word_config, read_mark, read_sop, read_eop, read_k, data_into_2};
        stage_3_to_9 <= {stage_3_to_9[6*WIDTH-1:0], stage_2};
        stage_10     <= {stage_9[WIDTH-1:32], data_into_10};
        stage_11     <= stage_10;
        stage_12     <= {stage_11[WIDTH-1:32], data_into_12};
    end

    // ------------------------------------------------------------------------
    // Stage 12 word
    // ------------------------------------------------------------------------

    wire        valid_12  = stage_valid[12];
    wire        config_12 = stage_12[39];
    wire        mark_12   = stage_12[38];
    wire        sop_12    = stage_12[37];
    wire        eop_12    = stage_12[36];
    wire [3:0]  k_12      = stage_12[35:32];
    wire [31:0] data_12   = merge_answer_valid ? merge_answer_data : stage_12[31:0];

    wire end_12      = valid_12 & eop_12;
    wire data_end_12 = end_12 & ~config_12;

    // ------------------------------------------------------------------------
    // Result queue
    // ------------------------------------------------------------------------

    reg [23:0] result_queue;
    reg [3:0]  write_pointer;
    reg [3:0]  read_pointer;

    wire queue_empty = write_pointer == read_pointer;
    wire queue_full  = (write_pointer[3] != read_pointer[3]) & (write_pointer[2:0] == read_pointer[2:0]);

    // A result that arrives with its own end word skips the queue.
    wire result_direct = data_end_12 & queue_empty;
    wire result_push   = result_valid & ~result_direct;
    wire result_pop    = data_end_12 & ~queue_empty;

    wire [2:0] queue_head  = result_queue[3*read_pointer[2:0] +: 3];
    wire [2:0] result_next = queue_empty ? {result_keep, result_trigger, result_error} : queue_head;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
        end else begin
            write_pointer <= write_pointer + {3'b000, result_push};
            read_pointer  <= read_pointer + {3'b000, result_pop};

            assert (!(result_direct & ~result_valid)) else $error("data packet end word found no result");
            assert (!(result_push & queue_full & ~result_pop)) else $error("result queue overflow");
        end
    end

    // Entries are written at constant positions: Verilator misreads the
    // negative part-select offset that Yosys writes out for a variable one.
    integer entry;

    always @(posedge core_clk) begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            if (result_push & (write_pointer[2:0] == entry[2:0]))
                result_queue[3*entry +: 3] <= {result_keep, result_trigger, result_error};
        end
    end

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            egress_valid <= 1'b0;
            egress_data  <= 32'h0000_0000;
            egress_k     <= 4'b0000;
            egress_sop   <= 1'b0;
            egress_eop   <= 1'b0;
            port_keep    <= 1'b0;
            port_trigger <= 1'b0;
            port_error   <= 1'b0;
        end else begin
            egress_valid <= valid_12;
            egress_data  <= valid_12 ? data_12 : 32'h0000_0000;
            egress_k     <= valid_12 ? k_12 : 4'b0000;
            egress_sop   <= valid_12 & sop_12;
            egress_eop   <= end_12;
            port_keep    <= end_12 & (config_12 | result_next[2]);
            port_trigger <= data_end_12 & result_next[1];
            port_error   <= end_12 & (config_12 ? mark_12 : result_next[0]);
        end
    end

endmodule
