// ============================================================================
// psf_xcheck_tb.v  Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module psf_xcheck_tb;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  reg         core_clk;
  reg         word_clk;
  reg         core_rst_n;
  reg         word_rst_n;
  reg         ingress_valid;
  reg  [31:0] ingress_data;
  reg  [3:0]  ingress_k;
  reg         ingress_sop;
  reg         ingress_eop;
  reg         hdr_valid;
  reg  [31:0] hdr_match;

  wire        egress_valid;
  wire [31:0] egress_data;
  wire [3:0]  egress_k;
  wire        egress_sop;
  wire        egress_eop;
  wire        result_keep;
  wire        result_trigger;
  wire        result_error;
  wire [7:0]  scan_out;

  psf dut (
    .core_clk       (core_clk),
    .word_clk       (word_clk),
    .core_rst_n     (core_rst_n),
    .word_rst_n     (word_rst_n),
    .ingress_valid  (ingress_valid),
    .ingress_data   (ingress_data),
    .ingress_k      (ingress_k),
    .ingress_sop    (ingress_sop),
    .ingress_eop    (ingress_eop),
    .hdr_valid      (hdr_valid),
    .hdr_match      (hdr_match),
    .egress_valid   (egress_valid),
    .egress_data    (egress_data),
    .egress_k       (egress_k),
    .egress_sop     (egress_sop),
    .egress_eop     (egress_eop),
    .result_keep    (result_keep),
    .result_trigger (result_trigger),
    .result_error   (result_error),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    #5.001;
    forever begin
      core_clk = 1'b1;
      #6.944;
      core_clk = 1'b0;
      #6.944;
    end
  end

  initial begin
    word_clk = 1'b0;
    #2.000;
    forever begin
      word_clk = 1'b1;
      #6.666;
      word_clk = 1'b0;
      #6.668;
    end
  end

  // ==========================================================================
  // Control outputs after reset
  // ==========================================================================

  reg checking;
  reg skip_core_reset;
  integer unknown_cycles;
  integer checked_cycles;
  integer egress_words;

  always @(negedge core_clk)
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if (egress_valid === 1'b1)
        egress_words = egress_words + 1;
      // Icarus gives a wrong $isunknown on a concatenation, so the XOR
      // reduction is used: it is x when any bit is x or z.
      if ((^{egress_valid, egress_sop, egress_eop, result_keep, result_trigger, result_error}) === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5)
          $display("XCHECK unknown at %0.3f ns: valid %b sop %b eop %b keep %b trigger %b error %b",
                   $realtime, egress_valid, egress_sop, egress_eop, result_keep, result_trigger,
                   result_error);
      end
    end

  // ==========================================================================
  // Ingress words
  // ==========================================================================

  task send(input [31:0] data, input [3:0] k, input sop, input eop);
    begin
      @(posedge word_clk);
      #1;
      ingress_valid = 1'b1;
      ingress_data  = data;
      ingress_k     = k;
      ingress_sop   = sop;
      ingress_eop   = eop;
      hdr_valid     = eop;
      hdr_match     = 32'h8000_0001;
    end
  endtask

  task idle(input integer cycles);
    begin
      repeat (cycles) begin
        @(posedge word_clk);
        #1;
        ingress_valid = 1'b0;
        ingress_sop   = 1'b0;
        ingress_eop   = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // With +skip_core_reset the core reset pin never falls, which must make
  // the check fail.
  initial begin
    skip_core_reset = $test$plusargs("skip_core_reset");
    checking        = 1'b0;
    unknown_cycles  = 0;
    checked_cycles  = 0;
    egress_words    = 0;
    core_rst_n      = 1'b1;
    word_rst_n      = 1'b1;
    ingress_valid   = 1'b0;
    ingress_data    = 32'h0;
    ingress_k       = 4'h0;
    ingress_sop     = 1'b0;
    ingress_eop     = 1'b0;
    hdr_valid       = 1'b0;
    hdr_match       = 32'h0;

    // Both resets
    #0.5;
    core_rst_n = skip_core_reset;
    word_rst_n = 1'b0;
    idle(8);
    #1;
    word_rst_n = 1'b1;
    idle(3);
    #1;
    core_rst_n = 1'b1;
    idle(4);
    checking = 1'b1;

    // Traffic: data packets and a configuration read
    idle(24);
    send(32'h0403_0201, 4'b0000, 1'b1, 1'b0);
    send(32'h0807_0605, 4'b0000, 1'b0, 1'b0);
    send(32'h0C0B_0A09, 4'b0000, 1'b0, 1'b1);
    send(32'h0201_00FB, 4'b0001, 1'b1, 1'b0);
    send(32'hFD05_0403, 4'b1000, 1'b0, 1'b1);
    send(32'h0000_003C, 4'b0001, 1'b1, 1'b0);
    send(32'h0000_0004, 4'b0000, 1'b0, 1'b0);
    send(32'h0000_0000, 4'b0000, 1'b0, 1'b1);
    idle(40);

    if (unknown_cycles == 0 && egress_words == 0)
      $display("XCHECK FAIL: no egress word seen in %0d cycles", checked_cycles);
    else if (unknown_cycles == 0)
      $display("XCHECK PASS: %0d cycles, %0d egress words, no unknown control output",
               checked_cycles, egress_words);
    else
      $display("XCHECK FAIL: %0d of %0d cycles with an unknown control output",
               unknown_cycles, checked_cycles);
    $finish;
  end

endmodule
