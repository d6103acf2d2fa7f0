// ============================================================================
// psf_model.sv  Transaction-level reference model of the filter
// ============================================================================

package psf_model_pkg;

  // ==========================================================================
  // Sizes, codes and addresses
  // ==========================================================================

  localparam int RULES            = 8;
  localparam int HASH_ROWS        = 24;
  localparam int TABLE_ENTRIES    = 512;
  localparam int TABLE_SLICES     = 5;
  localparam int BUFFER_ENTRIES   = 16;
  localparam int LATENCY          = 12;
  localparam int RECOVERY_EDGES   = 16;
  localparam int RECOVERY_CORE_PS = 13889;

  // The write side enters a word reset at the first word edge after the pin
  // falls and raises its flush request at the second. The read side sees the
  // request through a two-stage synchronizer and stops at the third core
  // edge after it.
  localparam int WORD_RESET_READS = 3;

  localparam bit [7:0]  K28_1     = 8'h3C;
  localparam bit [7:0]  K28_3     = 8'h7C;
  localparam bit [7:0]  K28_5     = 8'hBC;
  localparam bit [31:0] CONT_WORD = 32'h9999_AA7C;

  localparam bit [15:0] ADDR_CONTROL   = 16'h0000;
  localparam bit [15:0] ADDR_PACKETS   = 16'h0004;
  localparam bit [15:0] ADDR_KEPT      = 16'h0005;
  localparam bit [15:0] ADDR_TRIGGERED = 16'h0006;
  localparam bit [15:0] ADDR_ERRORS    = 16'h0007;
  localparam bit [15:0] ADDR_HASH_ROW  = 16'h0100;
  localparam bit [15:0] ADDR_PATTERN   = 16'h0200;
  localparam bit [15:0] ADDR_RULES     = 16'h0400;
  localparam bit [15:0] ADDR_TABLE     = 16'h8000;

  function automatic bit [15:0] pattern_address(int t, int part);
    return ADDR_PATTERN + 16'(16 * t + part);
  endfunction

  function automatic bit [15:0] care_address(int t, int part);
    return ADDR_PATTERN + 16'(16 * t + 4 + part);
  endfunction

  function automatic bit [15:0] trigger_address(int t);
    return ADDR_PATTERN + 16'(16 * t + 8);
  endfunction

  function automatic bit [15:0] group_mask_address(int r, int part);
    return ADDR_RULES + 16'(8 * r + part);
  endfunction

  function automatic bit [15:0] header_mask_address(int r);
    return ADDR_RULES + 16'(8 * r + 2);
  endfunction

  function automatic bit [15:0] rule_address(int r);
    return ADDR_RULES + 16'(8 * r + 3);
  endfunction

  function automatic bit [15:0] table_address(int entry, int slice);
    return ADDR_TABLE + 16'(8 * entry + slice);
  endfunction

  // ==========================================================================
  // Words and expected egress
  // ==========================================================================

  typedef struct packed {
    bit        sop;
    bit        eop;
    bit [3:0]  k;
    bit [31:0] data;
    bit        hdr_valid;
    bit [31:0] hdr_match;
    bit        mark;
  } link_word_t;

  // EXACT words load at the cycle the crossing predicts. UNCERTAIN words were
  // in the buffer at a word reset and may be discarded as a tail. OPTIONAL
  // words belong to a packet that started inside a reset recovery window.
  typedef enum bit [1:0] {EXACT, UNCERTAIN, OPTIONAL, EPOCH_END} timing_t;

  typedef struct packed {
    link_word_t word;
    timing_t    timing;
    bit         loose;
    int         load_cycle;
  } entry_t;

  typedef struct packed {
    bit        sop;
    bit        eop;
    bit [3:0]  k;
    bit [31:0] data;
    bit [31:0] data_known;
    bit        keep;
    bit        trigger;
    bit        error;
  } egress_t;

  function automatic bit is_primitive(link_word_t w);
    return w.k[0] && (w.data[7:0] == K28_5 || w.data[7:0] == K28_3);
  endfunction

  function automatic bit is_align(link_word_t w);
    return w.k[0] && w.data[7:0] == K28_5;
  endfunction

  function automatic bit is_cont(link_word_t w);
    return w.k == 4'b0001 && w.data == CONT_WORD;
  endfunction

  function automatic bit is_config_start(link_word_t w);
    return w.k[0] && w.data[7:0] == K28_1;
  endfunction

  function automatic link_word_t truncation_mark();
    link_word_t w;
    w      = '0;
    w.eop  = 1'b1;
    w.mark = 1'b1;
    return w;
  endfunction

  // ==========================================================================
  // Register file, search and rules
  // ==========================================================================

  class psf_registers #(int TRIGGER_PATTERNS);

    bit [31:0] value [bit [15:0]];
    bit [31:0] known [bit [15:0]];
    string     faults [$];

    int        table_hits;
    int        trigger_hits;

    function new();
      table_hits   = 0;
      trigger_hits = 0;
    endfunction

    // Address decode
    function bit mapped(bit [15:0] address);
      if (address == ADDR_CONTROL)
        return 1;
      if (address >= ADDR_PACKETS && address <= ADDR_ERRORS)
        return 1;
      if (address >= ADDR_HASH_ROW && address < ADDR_HASH_ROW + HASH_ROWS)
        return 1;
      if (address >= ADDR_PATTERN && address < ADDR_PATTERN + 16 * TRIGGER_PATTERNS)
        return address[3:0] inside {4'h0, 4'h1, 4'h2, 4'h4, 4'h5, 4'h6, 4'h8};
      if (address >= ADDR_RULES && address < ADDR_RULES + 8 * RULES)
        return address[2] == 1'b0;
      if (address >= ADDR_TABLE && address < ADDR_TABLE + 8 * TABLE_ENTRIES)
        return address[2:0] < 3'(TABLE_SLICES);
      return 0;
    endfunction

    // Trigger pattern page beyond the last pattern
    function bit past_patterns(bit [15:0] address);
      return address >= ADDR_PATTERN + 16 * TRIGGER_PATTERNS && address < ADDR_PATTERN + 16'h100;
    endfunction

    function bit [31:0] field_mask(bit [15:0] address);
      if (address == ADDR_CONTROL)
        return 32'h0000_0001;
      if (address >= ADDR_HASH_ROW && address < ADDR_HASH_ROW + HASH_ROWS)
        return 32'h0000_01FF;
      if (address >= ADDR_PATTERN && address < ADDR_PATTERN + 16 * TRIGGER_PATTERNS && address[3:0] == 4'h8)
        return 32'h0000_013F;
      if (address >= ADDR_RULES && address < ADDR_RULES + 8 * RULES && address[1:0] == 2'd3)
        return 32'h0000_007F;
      return 32'hFFFF_FFFF;
    endfunction

    // Power-up and reset
    function void power_up();
      value.delete();
      known.delete();
      reset_values();
    endfunction

    function void reset_values();
      bit [15:0] address;
      set(ADDR_CONTROL, 0);
      for (int c = 0; c < 4; c++)
        set(ADDR_PACKETS + 16'(c), 0);
      for (int t = 0; t < TRIGGER_PATTERNS; t++) begin
        address = trigger_address(t);
        value[address] = (value.exists(address) ? value[address] : 0) & 32'h3F;
        known[address] = (known.exists(address) ? known[address] : 0) | 32'hFFFF_FFC0;
      end
      for (int r = 0; r < RULES; r++)
        set(rule_address(r), 0);
    endfunction

    function void set(bit [15:0] address, bit [31:0] data);
      value[address] = data & field_mask(address);
      known[address] = '1;
    endfunction

    // Configuration access
    function void read(bit [15:0] address, output bit [31:0] data, output bit [31:0] data_known);
      if (!mapped(address)) begin
        data       = 0;
        data_known = '1;
        return;
      end
      data       = value.exists(address) ? value[address] : 0;
      data_known = (known.exists(address) ? known[address] : 0) | ~field_mask(address);
      data       = data & field_mask(address);
    endfunction

    function void write(bit [15:0] address, bit [31:0] data);
      if (mapped(address))
        set(address, data);
    endfunction

    function void forget(bit [15:0] address);
      if (mapped(address))
        known[address] = 0;
    endfunction

    function bit [31:0] need(bit [15:0] address, bit [31:0] mask);
      bit [31:0] data;
      bit [31:0] data_known;
      read(address, data, data_known);
      if ((data_known & mask) != mask)
        faults.push_back($sformatf("model: register %04h used while unknown (known %08h)", address, data_known));
      return data;
    endfunction

    // Counters
    function void count(bit keep, bit trigger, bit error);
      set(ADDR_PACKETS, need(ADDR_PACKETS, '1) + 1);
      if (keep)
        set(ADDR_KEPT, need(ADDR_KEPT, '1) + 1);
      if (trigger)
        set(ADDR_TRIGGERED, need(ADDR_TRIGGERED, '1) + 1);
      if (error)
        set(ADDR_ERRORS, need(ADDR_ERRORS, '1) + 1);
    endfunction

    // Search over a packet's payload
    function bit [63:0] search(byte unsigned payload [$]);
      bit [63:0]  groups;
      int         n;
      bit         table_on;
      bit [8:0]   rows [HASH_ROWS];
      bit         trigger_on [TRIGGER_PATTERNS];
      bit [5:0]   trigger_group [TRIGGER_PATTERNS];
      bit [95:0]  trigger_bits [TRIGGER_PATTERNS];
      bit [95:0]  trigger_care [TRIGGER_PATTERNS];
      bit [127:0] window;
      bit [15:0]  present;
      bit [95:0]  present_bits;
      bit [23:0]  key;
      bit [8:0]   index;
      bit [5:0]   group;

      groups   = 0;
      n        = payload.size();
      table_on = need(ADDR_CONTROL, 1) & 1;
      if (n == 0)
        return groups;

      // Configuration in use
      if (table_on)
        for (int b = 0; b < HASH_ROWS; b++)
          rows[b] = need(ADDR_HASH_ROW + 16'(b), 32'h1FF);
      for (int t = 0; t < TRIGGER_PATTERNS; t++) begin
        trigger_on[t] = need(trigger_address(t), 32'h100) >> 8;
        if (trigger_on[t]) begin
          trigger_group[t] = need(trigger_address(t), 32'h3F);
          for (int part = 0; part < 3; part++) begin
            trigger_bits[t][32 * part +: 32] = need(pattern_address(t, part), '1);
            trigger_care[t][32 * part +: 32] = need(care_address(t, part), '1);
          end
        end
      end

      // Every position
      for (int i = 0; i < n; i++) begin
        window  = 0;
        present = 0;
        for (int j = 0; j < 16; j++)
          if (i + j < n) begin
            window[8 * j +: 8] = payload[i + j];
            present[j]         = 1;
          end
        for (int b = 0; b < 96; b++)
          present_bits[b] = present[b / 8];

        if (table_on) begin
          key   = window[23:0];
          index = 0;
          for (int b = 0; b < HASH_ROWS; b++)
            if (key[b])
              index ^= rows[b];
          if (table_hit(index, window, present, group)) begin
            groups[group] = 1;
            table_hits++;
          end
        end

        for (int t = 0; t < TRIGGER_PATTERNS; t++)
          if (trigger_on[t] && ((window[95:0] ^ trigger_bits[t]) & trigger_care[t]) == 0
              && (trigger_care[t] & ~present_bits) == 0) begin
            groups[trigger_group[t]] = 1;
            trigger_hits++;
          end
      end
      return groups;
    endfunction

    function bit table_hit(bit [8:0] index, bit [127:0] window, bit [15:0] present, output bit [5:0] group);
      bit [31:0]  slice [TABLE_SLICES];
      bit [127:0] pattern;
      bit [15:0]  care;

      group    = 0;
      slice[4] = need(table_address(int'(index), 4), 32'h1000_0000);
      if (!slice[4][28])
        return 0;
      for (int s = 0; s < TABLE_SLICES; s++)
        slice[s] = need(table_address(int'(index), s), '1);

      // Entry layout
      for (int s = 0; s < TABLE_SLICES; s++) begin
        pattern[24 * s +: 24] = slice[s][23:0];
        care[3 * s +: 3]      = slice[s][26:24];
      end
      pattern[124:120] = slice[0][31:27];
      pattern[127:125] = slice[1][29:27];
      care[15]         = slice[1][30];
      group            = {slice[4][27], slice[3][31:27]};

      for (int j = 0; j < 16; j++)
        if (care[j] && (!present[j] || window[8 * j +: 8] != pattern[8 * j +: 8]))
          return 0;
      return 1;
    endfunction

    // Rules
    function void judge(bit [63:0] groups, bit [31:0] header, output bit keep, output bit trigger);
      bit [31:0] rule;
      bit [63:0] group_mask;
      bit [31:0] header_mask;
      bit        group_term;
      bit        header_term;
      bit        fires;

      keep    = 0;
      trigger = 0;
      for (int r = 0; r < RULES; r++) begin
        rule = need(rule_address(r), 1);
        if (!rule[0])
          continue;
        rule        = need(rule_address(r), 32'h7F);
        group_mask  = 0;
        header_mask = 0;
        if (rule[4:3] != 2'd1)
          group_mask = {need(group_mask_address(r, 1), '1), need(group_mask_address(r, 0), '1)};
        if (rule[4:3] != 2'd0)
          header_mask = need(header_mask_address(r), '1);
        group_term  = rule[5] ? (groups & group_mask) == group_mask : (groups & group_mask) != 0;
        header_term = rule[6] ? (header & header_mask) == header_mask : (header & header_mask) != 0;
        case (rule[4:3])
          2'd0:    fires = group_term;
          2'd1:    fires = header_term;
          2'd2:    fires = group_term && header_term;
          default: fires = group_term || header_term;
        endcase
        if (fires) begin
          keep    |= rule[1];
          trigger |= rule[2];
        end
      end
    endfunction

  endclass

  // ==========================================================================
  // Buffer, crossing and egress stream
  // ==========================================================================

  class psf_model #(int TRIGGER_PATTERNS);

    psf_registers #(TRIGGER_PATTERNS) registers;
    string                            faults [$];

    // Write side
    bit          word_reset;
    bit          core_reset;
    bit          recovering;
    bit          recovery_loose;
    int          edges_since_release;
    bit          port_valid;
    bit          port_recovered;
    link_word_t  port_word;
    bit          open;
    bit          cont;
    bit          optional_open;

    // Occupancy and crossing
    int unsigned written;
    int unsigned freed;
    int unsigned freed_seen [2];
    int unsigned written_seen [2];
    int          discard_cycle;
    int          closing_edges;
    int          core_cycle_now;
    entry_t      stored [$];
    entry_t      expected [$];
    bit          read_open;
    bit          read_config;

    // Egress stream state
    bit          in_packet;
    bit          config_packet;
    int          position;
    bit [31:0]   command;
    byte unsigned payload [$];

    // Case counters
    int          marks_for_overflow;
    int          marks_for_start;
    int          starts_dropped;
    int          ends_at_last_entry;
    int          data_packets;
    int          config_packets;
    int          kept_packets;
    int          triggered_packets;
    int          error_packets;
    int          commands_executed;
    int          partial_answers;
    int          partial_mask_answers;
    int          max_occupancy;
    int          marks_at_command;
    int          marks_at_data;
    int          words_cut_by_reset;
    int          past_last_pattern;

    function new();
      registers = new();
      power_up();
    endfunction

    function void fault(string text);
      faults.push_back({"model: ", text});
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void power_up();
      registers.power_up();
      word_reset          = 1;
      core_reset          = 1;
      recovering          = 1;
      recovery_loose      = 1;
      edges_since_release = 0;
      port_valid          = 0;
      port_recovered      = 0;
      port_word           = '0;
      open                = 0;
      cont                = 0;
      optional_open       = 0;
      written             = 0;
      freed               = 0;
      freed_seen          = '{0, 0};
      written_seen        = '{0, 0};
      discard_cycle       = -1;
      closing_edges       = 0;
      core_cycle_now      = 0;
      read_open           = 0;
      read_config         = 0;
      in_packet           = 0;
      config_packet       = 0;
      position            = 0;
      command             = 0;
      marks_for_overflow  = 0;
      marks_for_start     = 0;
      starts_dropped      = 0;
      ends_at_last_entry  = 0;
      data_packets        = 0;
      config_packets      = 0;
      kept_packets        = 0;
      triggered_packets   = 0;
      error_packets       = 0;
      commands_executed   = 0;
      partial_answers     = 0;
      partial_mask_answers = 0;
      max_occupancy       = 0;
      marks_at_command    = 0;
      marks_at_data       = 0;
      words_cut_by_reset  = 0;
      past_last_pattern   = 0;
      stored.delete();
      expected.delete();
      payload.delete();
    endfunction

    function void close_write_side();
      recovering          = 1;
      edges_since_release = 0;
      port_valid          = 0;
      open                = 0;
      cont                = 0;
      optional_open       = 0;
    endfunction

    function void align_pointers();
      stored.delete();
      freed        = written;
      freed_seen   = '{written, written};
      written_seen = '{written, written};
      read_open    = 0;
      read_config  = 0;
    endfunction

    function void word_reset_assert(int cycle);
      word_reset     = 1;
      recovery_loose = core_reset;
      if (core_reset) begin
        close_write_side();
        return;
      end
      foreach (stored[i])
        stored[i].timing = UNCERTAIN;
      closing_edges = 1;
    endfunction

    // Word edges of a word reset's entry: the first still decides on the word
    // sampled before the pin fell, the second raises the flush request.
    function void word_reset_entry();
      if (closing_edges == 1) begin
        if (!core_reset)
          handle_word();
        foreach (stored[i])
          stored[i].timing = UNCERTAIN;
        close_write_side();
        closing_edges = 2;
      end else begin
        discard_cycle = core_cycle_now + WORD_RESET_READS;
        closing_edges = 0;
      end
    endfunction

    function void word_reset_release();
      word_reset          = 0;
      edges_since_release = 0;
    endfunction

    function void core_reset_assert();
      core_reset     = 1;
      recovery_loose = 1;
      forget_writes_in_flight();
      close_write_side();
      align_pointers();
      words_cut_by_reset += expected.size();
      expected.delete();
      discard_cycle = -1;
      closing_edges = 0;
      in_packet     = 0;
      config_packet = 0;
      payload.delete();
      registers.reset_values();
    endfunction

    // Writes read out of the buffer but not yet at the egress may or may not
    // have been made when the core pipeline is reset.
    function void forget_writes_in_flight();
      bit        in_config;
      int        at;
      bit [31:0] pending;
      link_word_t w;

      in_config = in_packet && config_packet;
      at        = position;
      pending   = command;
      foreach (expected[i]) begin
        w = expected[i].word;
        if (w.sop) begin
          in_config = is_config_start(w);
          at        = 0;
        end else begin
          at++;
        end
        if (in_config && at > 0 && !w.mark) begin
          if (at % 2 == 1)
            pending = w.data;
          else if (pending[31])
            registers.forget(pending[15:0]);
        end
        if (w.eop)
          in_config = 0;
      end
    endfunction

    function void core_reset_release();
      core_reset          = 0;
      edges_since_release = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Word clock edge: write the port register, then sample the ports
    // ------------------------------------------------------------------------

    function void word_edge(bit valid, link_word_t sample);
      if (closing_edges > 0)
        word_reset_entry();
      else if (!word_reset && !core_reset)
        handle_word();

      if (recovering && !word_reset && !core_reset)
        edges_since_release++;
      port_valid     = valid && !word_reset && !core_reset;
      port_word      = sample;
      port_recovered = !recovering || edges_since_release >= RECOVERY_EDGES;
      if (edges_since_release >= RECOVERY_EDGES)
        recovering = 0;

      freed_seen[1] = freed_seen[0];
      freed_seen[0] = freed;
    endfunction

    function int free_entries();
      return BUFFER_ENTRIES - int'(written - freed_seen[1]);
    endfunction

    function void handle_word();
      link_word_t w;
      timing_t    timing;
      int         free;

      if (!port_valid)
        return;
      w      = port_word;
      timing = (port_recovered && !optional_open) ? EXACT : OPTIONAL;
      free   = free_entries();

      // Start words
      if (w.sop) begin
        cont = 0;
        if (open) begin
          if (optional_open)
            fault("start word inside a packet that began during reset recovery");
          store(truncation_mark(), timing);
          open          = 0;
          optional_open = 0;
          marks_for_start++;
        end else if (free >= 2) begin
          store(w, timing);
          open          = !w.eop;
          optional_open = open && timing == OPTIONAL;
        end else begin
          starts_dropped++;
        end
        return;
      end

      // Fill drop and storage
      if (!open) begin
        if (is_primitive(w))
          cont = is_cont(w) ? 1'b1 : is_align(w) ? cont : 1'b0;
      end else if (w.eop) begin
        cont = 0;
        if (free == 1)
          ends_at_last_entry++;
        store(w, timing);
        open          = 0;
        optional_open = 0;
      end else if (is_primitive(w)) begin
        cont = is_cont(w) ? 1'b1 : is_align(w) ? cont : 1'b0;
      end else if (cont) begin
        return;
      end else if (free >= 2) begin
        store(w, timing);
      end else begin
        store(truncation_mark(), timing);
        open          = 0;
        optional_open = 0;
        marks_for_overflow++;
      end
    endfunction

    function void store(link_word_t w, timing_t timing);
      entry_t e;
      if (discard_cycle >= 0)
        fault("word stored while a word reset empties the buffer");
      e.word       = w;
      e.timing     = timing;
      e.loose      = timing == OPTIONAL && recovery_loose;
      e.load_cycle = -1;
      stored.push_back(e);
      written++;
      if (int'(written - freed) > max_occupancy)
        max_occupancy = int'(written - freed);
    endfunction

    // ------------------------------------------------------------------------
    // Core clock edge: load the read register, then sample the write pointer
    // ------------------------------------------------------------------------

    function void core_edge(int cycle);
      entry_t e;

      core_cycle_now = cycle;
      if (!core_reset) begin
        if (discard_cycle >= 0 && cycle >= discard_cycle) begin
          align_pointers();
          e            = '0;
          e.timing     = EPOCH_END;
          e.load_cycle = cycle;
          expected.push_back(e);
          discard_cycle = -1;
        end else if (freed < written_seen[1]) begin
          e = stored.pop_front();
          freed++;
          e.load_cycle = cycle;
          expected.push_back(e);
          if (e.word.sop)
            read_config = is_config_start(e.word);
          read_open = !e.word.eop;
        end
      end

      written_seen[1] = written_seen[0];
      written_seen[0] = written;
    endfunction

    function bit config_in_flight();
      if (read_config && read_open)
        return 1;
      if (in_packet && config_packet)
        return 1;
      foreach (stored[i])
        if (stored[i].word.sop && is_config_start(stored[i].word))
          return 1;
      foreach (expected[i])
        if (expected[i].word.sop && is_config_start(expected[i].word))
          return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Egress: the expected output for the next word in buffer order
    // ------------------------------------------------------------------------

    function egress_t process(link_word_t w);
      egress_t   out;
      bit [63:0] groups;
      bit [31:0] header;
      bit        keep;
      bit        trigger;

      out            = '0;
      out.sop        = w.sop;
      out.eop        = w.eop;
      out.k          = w.k;
      out.data       = w.data;
      out.data_known = '1;

      if (w.sop) begin
        if (in_packet)
          fault("start word inside an open packet at the egress");
        in_packet     = 1;
        config_packet = is_config_start(w);
        position      = 0;
        payload.delete();
      end else begin
        if (!in_packet)
          fault("word outside a packet at the egress");
        position++;
      end

      if (config_packet)
        answer(w, out);
      else if (!w.mark && !is_primitive(w))
        for (int i = 0; i < 4; i++)
          if (!w.k[i])
            payload.push_back(w.data[8 * i +: 8]);

      if (w.eop) begin
        if (config_packet) begin
          out.keep  = 1;
          out.error = w.mark;
          config_packets++;
        end else begin
          header    = w.hdr_valid ? w.hdr_match : 32'h0;
          out.error = !w.hdr_valid;
          groups    = registers.search(payload);
          registers.judge(groups, header, keep, trigger);
          out.keep    = keep;
          out.trigger = trigger;
          registers.count(keep, trigger, out.error);
          data_packets++;
          kept_packets      += keep;
          triggered_packets += trigger;
          error_packets     += out.error;
        end
        in_packet = 0;
      end
      return out;
    endfunction

    // A truncation mark leaves as it is, and a command whose data word it
    // replaces is not executed.
    function void answer(link_word_t w, inout egress_t out);
      bit [15:0] address;
      if (position == 0)
        return;
      if (w.mark) begin
        if (position % 2 == 1)
          marks_at_command++;
        else
          marks_at_data++;
        return;
      end
      if (position % 2 == 1) begin
        command  = w.data;
        address  = command[15:0];
        out.data = {command[31], 1'b0, !registers.mapped(address), 13'd0, address};
        return;
      end
      address = command[15:0];
      if (command[31])
        registers.write(address, w.data);
      registers.read(address, out.data, out.data_known);
      commands_executed++;
      past_last_pattern += registers.past_patterns(address);
      if (out.data_known != '1) begin
        partial_answers++;
        if (address[15:6] == 10'h010 && address[2:0] == 3'd2)
          partial_mask_answers++;
      end
    endfunction

    // A packet cut by a reset: drop its state without a result.
    function void abandon_packet();
      in_packet     = 0;
      config_packet = 0;
      payload.delete();
    endfunction

    function int payload_bytes(link_word_t w);
      int bytes;
      bytes = 0;
      if (w.mark || is_primitive(w))
        return 0;
      for (int i = 0; i < 4; i++)
        bytes += !w.k[i];
      return bytes;
    endfunction

  endclass

endpackage
