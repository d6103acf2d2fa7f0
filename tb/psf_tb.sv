// ============================================================================
// psf_tb.sv  Self-checking top-level testbench of the filter
// ============================================================================

// The pattern count must equal the RTL's TRIGGER_PATTERNS. The bench cannot
// set the design's parameter, and the config run fails on a mismatch.
module psf_tb #(
  parameter int TRIGGER_PATTERNS = 6
);

  import psf_model_pkg::*;
  import psf_stimulus_pkg::*;

  timeunit      1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int WORD_PERIOD_PS = 13334;
  localparam int ERROR_LIMIT    = 25;
  localparam int MARK_WINDOW    = 40;
  localparam int DRAIN_LIMIT    = 3000;
  localparam int THROTTLE_FLOOR = 2;

  string test_name;
  int    seed;
  real   period_ns;
  real   slowdown;
  int    core_period_ps;
  int    core_high_ps;
  int    slow_period_ps;
  int    word_high_ps;
  real   watchdog_us;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  bit        core_clk;
  bit        word_clk;
  bit        core_rst_n;
  bit        word_rst_n;
  bit        test_mode;

  bit        in_valid;
  bit [31:0] in_data;
  bit [3:0]  in_k;
  bit        in_sop;
  bit        in_eop;
  bit        in_hdr_valid;
  bit [31:0] in_hdr_match;

  logic        egress_valid;
  logic [31:0] egress_data;
  logic [3:0]  egress_k;
  logic        egress_sop;
  logic        egress_eop;
  logic        result_keep;
  logic        result_trigger;
  logic        result_error;
  logic [7:0]  scan_out;

  psf dut (
    .core_clk       (core_clk),
    .word_clk       (word_clk),
    .core_rst_n     (core_rst_n),
    .word_rst_n     (word_rst_n),
    .ingress_valid  (in_valid),
    .ingress_data   (in_data),
    .ingress_k      (in_k),
    .ingress_sop    (in_sop),
    .ingress_eop    (in_eop),
    .hdr_valid      (in_hdr_valid),
    .hdr_match      (in_hdr_match),
    .egress_valid   (egress_valid),
    .egress_data    (egress_data),
    .egress_k       (egress_k),
    .egress_sop     (egress_sop),
    .egress_eop     (egress_eop),
    .result_keep    (result_keep),
    .result_trigger (result_trigger),
    .result_error   (result_error),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Model, stimulus and errors
  // ==========================================================================

  psf_model #(TRIGGER_PATTERNS)    model;
  psf_stimulus #(TRIGGER_PATTERNS) stim;
  int                              core_cycle;
  realtime                         last_core_edge;
  int                              errors;
  bit                              finished;

  function automatic void error(string text);
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, core_cycle, text);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic void report_faults();
    while (model.faults.size() > 0)
      error(model.faults.pop_front());
    while (model.registers.faults.size() > 0)
      error(model.registers.faults.pop_front());
    while (stim.faults.size() > 0)
      error(stim.faults.pop_front());
  endfunction

  // ==========================================================================
  // Clock edges into the model
  // ==========================================================================

  function automatic link_word_t port_sample();
    link_word_t w;
    w           = '0;
    w.sop       = in_sop;
    w.eop       = in_eop;
    w.k         = in_k;
    w.data      = in_data;
    w.hdr_valid = in_hdr_valid;
    w.hdr_match = in_hdr_match;
    return w;
  endfunction

  always @(posedge word_clk)
    if (model != null)
      model.word_edge(in_valid, port_sample());

  always @(posedge core_clk)
    if (model != null) begin
      last_core_edge = $realtime;
      core_cycle++;
      model.core_edge(core_cycle);
    end

  // ==========================================================================
  // Egress checker
  // ==========================================================================

  bit mark_pending;
  int mark_deadline;
  bit optional_started;
  int words_checked;
  int packets_checked;
  int latency_seen_min;
  int latency_seen_max;
  int packet_words;
  bit seen_config;
  int run_cycles;
  int run_bytes;
  int uncertain_kept;
  int uncertain_dropped;
  int reset_marks;
  int optional_kept;
  int optional_dropped;
  int best_run_cycles;
  int best_run_bytes;

  always @(negedge core_clk)
    if (model != null && !finished)
      check_egress();

  // Asynchronous clear
  always @(negedge core_rst_n)
    if (model != null && !finished && core_cycle > 0) begin
      #0.1;
      if (!outputs_zero())
        error("egress or result output not cleared at once by core_rst_n");
    end

  function automatic egress_t egress_sample();
    egress_t e;
    e            = '0;
    e.sop        = egress_sop;
    e.eop        = egress_eop;
    e.k          = egress_k;
    e.data       = egress_data;
    e.data_known = '1;
    e.keep       = result_keep;
    e.trigger    = result_trigger;
    e.error      = result_error;
    return e;
  endfunction

  function automatic string show(egress_t e);
    return $sformatf("sop %0d eop %0d k %b data %08h keep %0d trigger %0d error %0d",
                     e.sop, e.eop, e.k, e.data, e.keep, e.trigger, e.error);
  endfunction

  function automatic bit outputs_zero();
    return egress_valid === 1'b0 && egress_data === 32'h0 && egress_k === 4'h0
           && egress_sop === 1'b0 && egress_eop === 1'b0 && result_keep === 1'b0
           && result_trigger === 1'b0 && result_error === 1'b0;
  endfunction

  function automatic bit mark_like(egress_t e);
    return !e.sop && e.eop && e.data == 0 && e.k == 0;
  endfunction

  function automatic bit raw_match(link_word_t w, egress_t e);
    return w.sop == e.sop && w.eop == e.eop && w.k == e.k && w.data == e.data;
  endfunction

  function automatic void check_egress();
    bit valid;

    report_faults();

    // Outputs in reset, after power-up, and results off the end word
    if (core_cycle == 0)
      return;
    if (!core_rst_n) begin
      if (!outputs_zero())
        error("egress or result output not 0 while core_rst_n is low");
      return;
    end
    valid = egress_valid === 1'b1;
    if (!valid && !outputs_zero())
      error($sformatf("egress fields not 0 while egress_valid is not 1 (valid %b sop %b eop %b k %b data %08h)",
                      egress_valid, egress_sop, egress_eop, egress_k, egress_data));
    if (!(valid && egress_eop === 1'b1) && (result_keep !== 1'b0 || result_trigger !== 1'b0
                                            || result_error !== 1'b0))
      error($sformatf("result not 0 off a valid end word (valid %b eop %b keep %b trigger %b error %b)",
                      egress_valid, egress_eop, result_keep, result_trigger, result_error));

    if (!valid)
      close_run();
    resolve(valid, egress_sample());
  endfunction

  // Throughput window: consecutive cycles with a data packet word on the egress port
  function automatic void close_run();
    if (run_cycles > best_run_cycles) begin
      best_run_cycles = run_cycles;
      best_run_bytes  = run_bytes;
    end
    run_cycles = 0;
    run_bytes  = 0;
  endfunction

  // Matches the egress port against the model's words in buffer order.
  function automatic void resolve(bit valid, egress_t seen);
    entry_t head;
    int     due;

    forever begin

      // Truncation mark owed after a word reset
      if (mark_pending) begin
        if (valid) begin
          mark_pending = 0;
          reset_marks++;
          if (mark_like(seen))
            accept_word(truncation_mark(), seen, -1, 1);
          else
            error($sformatf("word reset: expected the truncation mark, seen %s", show(seen)));
        end else if (core_cycle > mark_deadline) begin
          mark_pending = 0;
          model.abandon_packet();
          error("word reset: no truncation mark for the packet cut by the reset");
        end
        return;
      end

      if (model.expected.size() == 0) begin
        if (valid)
          error($sformatf("unexpected egress word %s", show(seen)));
        return;
      end
      head = model.expected[0];
      due  = head.load_cycle + LATENCY;

      case (head.timing)

        EPOCH_END: begin
          void'(model.expected.pop_front());
          if (model.in_packet) begin
            mark_pending  = 1;
            mark_deadline = core_cycle + MARK_WINDOW;
          end
        end

        UNCERTAIN: begin
          if (valid && core_cycle == due && raw_match(head.word, seen)) begin
            void'(model.expected.pop_front());
            uncertain_kept++;
            accept_word(head.word, seen, core_cycle - head.load_cycle, 0);
            return;
          end
          if (!valid && core_cycle < due)
            return;
          while (model.expected.size() > 0 && model.expected[0].timing == UNCERTAIN) begin
            void'(model.expected.pop_front());
            uncertain_dropped++;
          end
        end

        OPTIONAL: begin
          if (valid && (optional_started || raw_match(head.word, seen))) begin
            void'(model.expected.pop_front());
            optional_kept   += head.word.sop;
            optional_started = !head.word.eop;
            accept_word(head.word, seen, head.loose ? -1 : core_cycle - head.load_cycle, 0);
            return;
          end
          if (!valid && !optional_due())
            return;
          if (optional_started) begin
            error("a packet started in reset recovery was not completed");
            model.abandon_packet();
          end
          optional_started = 0;
          optional_dropped++;
          while (model.expected.size() > 0 && model.expected[0].timing == OPTIONAL)
            void'(model.expected.pop_front());
        end

        default: begin
          if (valid) begin
            void'(model.expected.pop_front());
            accept_word(head.word, seen, core_cycle - head.load_cycle, 0);
            return;
          end
          if (core_cycle <= due)
            return;
          void'(model.expected.pop_front());
          error($sformatf("missing egress word: loaded at cycle %0d, due at %0d, expected %s",
                          head.load_cycle, due, show(model.process(head.word))));
        end

      endcase
    end
  endfunction

  // The optional packet is given up once the next certain word is due.
  function automatic bit optional_due();
    foreach (model.expected[i])
      if (model.expected[i].timing != OPTIONAL)
        return core_cycle >= model.expected[i].load_cycle + LATENCY;
    return 0;
  endfunction

  function automatic void accept_word(link_word_t word, egress_t seen, int latency, bit reset_mark);
    egress_t want;
    bit      bad;
    string   label;

    if (word.sop) begin
      packet_words = 0;
      packets_checked++;
      seen_config = is_config_start(word);
    end
    want = model.process(word);

    bad = seen.sop != want.sop || seen.eop != want.eop || seen.k != want.k
          || ((seen.data ^ want.data) & want.data_known) != 0;
    if (want.eop)
      bad |= seen.keep != want.keep || seen.trigger != want.trigger || seen.error != want.error;
    label = reset_mark ? "reset mark" : $sformatf("packet %0d word %0d", packets_checked, packet_words);
    if (bad)
      error($sformatf("%s: expected %s (data known %08h), seen %s",
                      label, show(want), want.data_known, show(seen)));

    if (latency >= 0) begin
      if (latency != LATENCY)
        error($sformatf("%s: latency %0d cycles, expected %0d", label, latency, LATENCY));
      if (latency < latency_seen_min)
        latency_seen_min = latency;
      if (latency > latency_seen_max)
        latency_seen_max = latency;
    end

    if (seen_config) begin
      close_run();
    end else begin
      run_cycles++;
      run_bytes += model.payload_bytes(word);
    end
    packet_words++;
    words_checked++;
  endfunction

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  int armed_round;
  int armed_kind;
  int armed_words;
  int drain_waited;
  int mask_cuts;

  function automatic void apply(link_word_t w, bit valid);
    in_valid     = valid;
    in_data      = w.data;
    in_k         = w.k;
    in_sop       = w.sop;
    in_eop       = w.eop;
    in_hdr_valid = w.hdr_valid;
    in_hdr_match = w.hdr_match;
  endfunction

  // Entries certainly free when the word driven now reaches the buffer
  function automatic int room();
    return model.free_entries() - int'(model.port_valid);
  endfunction

  function automatic bit busy();
    return model.stored.size() > 0 || model.expected.size() > 0 || mark_pending || model.port_valid;
  endfunction

  function automatic bit is_action(slot_kind_t kind);
    return kind != SLOT_WORD && kind != SLOT_IDLE;
  endfunction

  task automatic run_driver();
    forever begin
      @(posedge word_clk);
      #1;
      drive_step();
      #1;
      reset_step();
    end
  endtask

  function automatic void drive_step();
    slot_t slot;

    // Markers
    while (stim.burst.size() > 0 && stim.burst[0].kind inside {ARM, DISARM}) begin
      slot = stim.burst.pop_front();
      if (slot.kind == ARM) begin
        armed_round = slot.round;
        armed_kind  = slot.reset;
        armed_words = 0;
      end else if (armed_round >= 0) begin
        armed_round = -1;
        error("reset point not reached before the traffic ran out");
      end
    end
    if (stim.burst.size() > 0 && stim.burst[0].kind == DRAIN) begin
      if (busy() && drain_waited < DRAIN_LIMIT) begin
        drain_waited++;
        apply(stim.junk_word(), 0);
        return;
      end
      if (busy())
        error($sformatf("drain: %0d words still expected", model.stored.size() + model.expected.size()));
      drain_waited = 0;
      void'(stim.burst.pop_front());
    end

    // Word or idle
    if (stim.burst.size() == 0 || is_action(stim.burst[0].kind)) begin
      apply(stim.junk_word(), 0);
      return;
    end
    if (stim.burst[0].kind == SLOT_WORD && !stim.burst[0].forced && room() < THROTTLE_FLOOR) begin
      apply(stim.junk_word(), 0);
      return;
    end
    slot = stim.burst.pop_front();
    if (slot.kind == SLOT_WORD)
      apply(slot.word, 1);
    else
      apply(stim.junk_word(), 0);

    // Reset point, after a word, or in round 4 after any slot
    if (armed_round >= 0 && (slot.kind == SLOT_WORD || armed_round == 4)) begin
      armed_words += slot.kind == SLOT_WORD;
      if (armed_words > 40 && reset_point(armed_round)) begin
        mask_cuts  += armed_round == 4;
        armed_round = -1;
        stim.cut_to_reset(armed_kind);
      end
    end
  endfunction

  function automatic void reset_step();
    slot_t slot;
    bit    released;

    released = 0;
    while (stim.burst.size() > 0 && is_action(stim.burst[0].kind)
           && !(stim.burst[0].kind inside {ARM, DISARM, DRAIN})) begin
      slot = stim.burst.pop_front();
      case (slot.kind)
        ASSERT_WORD: begin
          word_rst_n = 0;
          model.word_reset_assert(core_cycle);
        end
        SLOW_CORE_CLOCK: begin
          core_period_ps = slow_period_ps;
          core_high_ps   = 2 * (core_period_ps / 4);
        end
        ASSERT_CORE, ASSERT_BOTH: begin
          core_rst_n = 0;
          model.core_reset_assert();
          mark_pending     = 0;
          optional_started = 0;
          if (slot.kind == ASSERT_BOTH) begin
            word_rst_n = 0;
            model.word_reset_assert(core_cycle);
          end
        end
        default: begin
          if (core_period_ps > RECOVERY_CORE_PS)
            error("reset released with core_clk below 72 MHz, where no recovery bound holds");
          if (slot.kind != RELEASE_WORD) begin
            core_rst_n = 1;
            model.core_reset_release();
          end
          if (slot.kind != RELEASE_CORE) begin
            word_rst_n = 1;
            model.word_reset_release();
          end
          released = 1;
        end
      endcase
    end
    if (released && stim.burst.size() > 0 && stim.burst[0].kind == SLOT_WORD)
      apply(stim.burst.pop_front().word, 1);
  endfunction

  // Reset points: 0 read side inside a packet with words waiting, 1 read side
  // between packets with words waiting, 2 read side inside a packet with the
  // buffer empty, all with no configuration packet in flight; 3 a
  // configuration packet in the core pipeline; 4 a HEADER_MASK write cut
  // between the loads of its command word and its data word.
  function automatic bit reset_point(int round);
    if (round == 4)
      return mask_cut_point();
    if (round == 3)
      return model.read_config && model.read_open && model.expected.size() >= 8;
    if (model.config_in_flight() || model.expected.size() == 0)
      return 0;
    case (round)
      0:       return model.read_open && model.stored.size() >= 3 && model.expected.size() >= 4;
      1:       return !model.read_open && model.stored.size() >= 3 && model.expected.size() >= 4;
      default: return model.read_open && model.stored.size() == 0 && model.open;
    endcase
  endfunction

  // The last core edge loaded the command word of a HEADER_MASK write, the
  // next one loads its data word, and that edge comes at least 0.5 ns after
  // the reset falls, which is 1 ns from now.
  function automatic bit mask_cut_point();
    entry_t command_entry;
    if (model.expected.size() < 2 || model.stored.size() == 0)
      return 0;
    command_entry = model.expected[model.expected.size() - 1];
    return command_entry.load_cycle == core_cycle && !command_entry.word.sop
           && command_entry.word.data[31] && command_entry.word.data[15:6] == 10'h010
           && command_entry.word.data[2:0] == 3'd2
           && model.expected[model.expected.size() - 2].word.sop
           && is_config_start(model.expected[model.expected.size() - 2].word)
           && model.stored[0].word.eop && model.freed < model.written_seen[1]
           && last_core_edge + real'(core_period_ps) / 1000.0 - ($realtime + 1.0) >= 0.5;
  endfunction

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  function automatic int even_ps(real ps);
    return 2 * int'(ps / 2.0);
  endfunction

  task automatic run_core_clock();
    #(5.001);
    forever begin
      core_clk = 1;
      #(core_high_ps * 1ps);
      core_clk = 0;
      #((core_period_ps - core_high_ps) * 1ps);
    end
  endtask

  task automatic run_word_clock();
    #(2.000);
    forever begin
      word_clk = 1;
      #(word_high_ps * 1ps);
      word_clk = 0;
      #((WORD_PERIOD_PS - word_high_ps) * 1ps);
    end
  endtask

  task automatic watchdog();
    #(watchdog_us * 1us);
    error($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
    finish_run();
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  function automatic void require_case(string name, int count);
    $display("CASE %-30s %0d", name, count);
    if (count == 0)
      error($sformatf("case not reached: %s", name));
  endfunction

  function automatic void final_checks();
    case (test_name)
      "workload": begin
        require_case("table hits", model.registers.table_hits);
        require_case("trigger hits", model.registers.trigger_hits);
        require_case("kept packets", model.kept_packets);
        require_case("triggered packets", model.triggered_packets);
        if (best_run_cycles < 500)
          error($sformatf("throughput window only %0d cycles", best_run_cycles));
        $display("FIGURE bytes_per_cycle %0.3f", real'(best_run_bytes) / real'(best_run_cycles));
        $display("NOTE throughput window %0d cycles, %0d payload bytes", best_run_cycles, best_run_bytes);
      end
      "config": begin
        require_case("commands executed", model.commands_executed);
        require_case("commands past the last pattern", model.past_last_pattern);
      end
      "rules": begin
        require_case("kept packets", model.kept_packets);
        require_case("triggered packets", model.triggered_packets);
        require_case("error packets", model.error_packets);
      end
      "framing", "random": begin
        require_case("table hits", model.registers.table_hits);
        require_case("trigger hits", model.registers.trigger_hits);
      end
      "backlog": begin
        require_case("peak occupancy above 12", model.max_occupancy > 12);
        require_case("kept packets", model.kept_packets);
        require_case("triggered packets", model.triggered_packets);
      end
      "overflow": begin
        require_case("marks for overflow", model.marks_for_overflow);
        require_case("marks for a start in a packet", model.marks_for_start);
        require_case("starts dropped for room", model.starts_dropped);
        require_case("ends stored in the last entry", model.ends_at_last_entry);
        require_case("marks at a command word", model.marks_at_command);
        require_case("marks at a data word", model.marks_at_data);
      end
      "core_reset", "test_mode": begin
        require_case("table hits", model.registers.table_hits);
        require_case("egress words cut by a core reset", model.words_cut_by_reset);
        if (test_name == "core_reset") begin
          if (mask_cuts != RULES)
            error($sformatf("header mask writes cut by a core reset: %0d of %0d rules", mask_cuts, RULES));
          require_case("header mask writes cut by a core reset", mask_cuts);
          if (model.partial_mask_answers != 0)
            error($sformatf("%0d header mask answers partly unknown, where every mask is known",
                            model.partial_mask_answers));
        end
      end
      "word_reset", "power_up":
        require_case("table hits", model.registers.table_hits);
      default: ;
    endcase
    $display("NOTE reset outcomes: buffered words read %0d, discarded %0d, marks %0d, recovery packets kept %0d, dropped %0d",
             uncertain_kept, uncertain_dropped, reset_marks, optional_kept, optional_dropped);
    if (latency_seen_min == latency_seen_max)
      $display("FIGURE latency_cycles %0d", latency_seen_max);
    else
      error($sformatf("latency not fixed: %0d to %0d cycles", latency_seen_min, latency_seen_max));
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("SUMMARY test %s words %0d packets %0d data %0d config %0d kept %0d triggered %0d errored %0d",
             test_name, words_checked, packets_checked, model.data_packets, model.config_packets,
             model.kept_packets, model.triggered_packets, model.error_packets);
    $display("SUMMARY table hits %0d trigger hits %0d commands %0d (%0d answers partly unknown) peak occupancy %0d cycles %0d",
             model.registers.table_hits, model.registers.trigger_hits, model.commands_executed,
             model.partial_answers, model.max_occupancy, core_cycle);
    if (errors == 0 && words_checked == 0)
      error("no egress word was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 13.888;

    // Clock periods are even in picoseconds and the core edges sit on odd
    // picoseconds, so no core edge ever coincides with a word edge. The
    // backlog and overflow runs slow the core clock to build a backlog, but
    // only once the resets have settled at the given period.
    slowdown       = test_name == "overflow" ? 1.5 : test_name == "backlog" ? 1.25 : 1.0;
    core_period_ps = even_ps(period_ns * 1000.0);
    core_high_ps   = 2 * (core_period_ps / 4);
    slow_period_ps = even_ps(period_ns * 1000.0 * slowdown);
    word_high_ps   = 2 * (WORD_PERIOD_PS / 4);
    watchdog_us    = test_name == "workload" ? 600.0 : 300.0;
    test_mode      = test_name == "test_mode";

    core_cycle        = 0;
    errors            = 0;
    finished          = 0;
    mark_pending      = 0;
    optional_started  = 0;
    words_checked     = 0;
    packets_checked   = 0;
    packet_words      = 0;
    seen_config       = 0;
    latency_seen_min  = 1 << 30;
    latency_seen_max  = -1;
    run_cycles        = 0;
    run_bytes         = 0;
    uncertain_kept    = 0;
    uncertain_dropped = 0;
    reset_marks       = 0;
    optional_kept     = 0;
    optional_dropped  = 0;
    best_run_cycles   = 0;
    best_run_bytes    = 0;
    armed_round       = -1;
    armed_kind        = 0;
    armed_words       = 0;
    drain_waited      = 0;
    mask_cuts         = 0;
    last_core_edge    = 0;
    core_clk          = 0;
    word_clk          = 0;
    core_rst_n        = 1;
    word_rst_n        = 1;
    model             = new();
    stim              = new(test_name, seed);
    apply('0, 0);
    stim.build(test_name);

    $display("NOTE test %s seed %0d core period %0d ps (%0d ps after the resets) word period %0d ps, test_mode %0d, %0d slots",
             test_name, seed, core_period_ps, slow_period_ps, WORD_PERIOD_PS, test_mode, stim.burst.size());

    // Both resets fall before the first clock edge, whatever the flops hold.
    #0.5;
    core_rst_n = 0;
    word_rst_n = 0;

    fork
      run_core_clock();
      run_word_clock();
      run_driver();
      watchdog();
    join_none

    while (stim.burst.size() > 0)
      @(posedge word_clk);
    report_faults();
    final_checks();
    finish_run();
  end

endmodule
