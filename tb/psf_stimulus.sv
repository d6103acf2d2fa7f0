// ============================================================================
// psf_stimulus.sv  Ingress traffic, configuration and test scenarios
// ============================================================================

package psf_stimulus_pkg;

  import psf_model_pkg::*;

  // ==========================================================================
  // Driver slots
  // ==========================================================================

  // Reset actions take effect 2 ns after a word clock edge, and a release
  // applies the next word at once so that it is sampled at the first edge.
  // ARM starts a stretch of traffic that stops at the round's reset point,
  // DISARM ends it, DRAIN waits for the buffer and pipeline to empty.
  typedef enum bit [3:0] {
    SLOT_WORD, SLOT_IDLE, ASSERT_WORD, ASSERT_CORE, ASSERT_BOTH,
    RELEASE_WORD, RELEASE_CORE, RELEASE_BOTH, ARM, DISARM, DRAIN, SLOW_CORE_CLOCK
  } slot_kind_t;

  typedef struct packed {
    slot_kind_t kind;
    bit         forced;
    bit [2:0]   round;
    bit [1:0]   reset;
    link_word_t word;
  } slot_t;

  typedef enum {RAW, PCIE, PCIE_DLLP, SATA, K28_5_FRAMED} framing_t;

  typedef struct packed {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
  } command_t;

  typedef struct packed {
    bit [127:0] bytes;
    bit [15:0]  care;
    bit [5:0]   group;
    bit [8:0]   index;
    int         length;
  } table_pattern_t;

  typedef struct packed {
    bit [95:0] bits;
    bit [95:0] care;
    bit [5:0]  group;
    bit        enable;
    int        length;
  } trigger_pattern_t;

  // ==========================================================================
  // Link words
  // ==========================================================================

  localparam bit [31:0] ALIGN      = 32'h7B4A_4ABC;
  localparam bit [31:0] SATA_SYNC  = 32'hB5B5_957C;
  localparam bit [31:0] SATA_HOLD  = 32'hD5D5_AA7C;
  localparam bit [31:0] SATA_HOLDA = 32'h9595_AA7C;
  localparam bit [31:0] SATA_X_RDY = 32'h5757_B57C;
  localparam bit [31:0] SATA_R_IP  = 32'h5555_B57C;
  localparam bit [31:0] SATA_SOF   = 32'h3737_B57C;
  localparam bit [31:0] SATA_EOF   = 32'hD5D5_B57C;
  localparam bit [31:0] K28_5_SOF  = 32'h1F16_18BC;
  localparam bit [31:0] K28_5_EOF  = 32'h7F7F_D5BC;
  localparam bit [7:0]  PCIE_STP   = 8'hFB;
  localparam bit [7:0]  PCIE_SDP   = 8'h5C;
  localparam bit [7:0]  PCIE_END   = 8'hFD;
  localparam bit [7:0]  PCIE_PAD   = 8'hF7;
  localparam bit [7:0]  K28_0      = 8'h1C;

  class psf_stimulus #(int TRIGGER_PATTERNS);

    slot_t            burst [$];
    string            faults [$];
    bit               unthrottled;

    bit [63:0]        random_state;
    byte unsigned     payload [$];
    link_word_t       packet [$];
    bit [7:0]         symbols [$];
    bit               symbol_k [$];
    command_t         commands [$];

    table_pattern_t   table_patterns [$];
    trigger_pattern_t triggers [TRIGGER_PATTERNS];
    bit [8:0]         hash_rows [HASH_ROWS];
    int               index_bits;
    int               cut_rule;

    function new(string test_name, int seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17);
      for (int i = 0; i < test_name.len(); i++)
        random_state = (random_state << 5) ^ (random_state >> 59) ^ 64'(test_name[i]);
      void'(random32());
      unthrottled = 0;
      index_bits  = 0;
      cut_rule    = 0;
      foreach (hash_rows[b])
        hash_rows[b] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Random source
    // ------------------------------------------------------------------------

    function bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    function int random_below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    // ------------------------------------------------------------------------
    // Slots and words
    // ------------------------------------------------------------------------

    function void add_slot(slot_kind_t kind, link_word_t w = '0, bit forced = 0, int round = 0,
                           int reset = 0);
      burst.push_back({kind, forced || unthrottled, 3'(round), 2'(reset), w});
    endfunction

    function void add_word(link_word_t w, bit forced = 0);
      add_slot(SLOT_WORD, w, forced);
    endfunction

    function void add_idle(int cycles);
      repeat (cycles)
        add_slot(SLOT_IDLE);
    endfunction

    function void add_drain();
      add_slot(DRAIN);
      add_idle(20);
    endfunction

    function link_word_t junk_word();
      link_word_t w;
      w           = '0;
      w.data      = random32();
      w.k         = 4'(random32());
      w.sop       = random32() & 1;
      w.eop       = random32() & 1;
      w.hdr_valid = random32() & 1;
      w.hdr_match = random32();
      return w;
    endfunction

    function link_word_t make_word(bit [31:0] data, bit [3:0] k = 4'b0000);
      link_word_t w;
      w           = '0;
      w.data      = data;
      w.k         = k;
      w.hdr_valid = random32() & 1;
      w.hdr_match = random32();
      return w;
    endfunction

    function link_word_t primitive_word(bit [31:0] data);
      return make_word(data, 4'b0001);
    endfunction

    // ------------------------------------------------------------------------
    // Packet framing
    // ------------------------------------------------------------------------

    function void add_symbol(bit [7:0] value, bit k);
      symbols.push_back(value);
      symbol_k.push_back(k);
    endfunction

    function void symbols_to_words(bit [7:0] pad);
      bit [31:0] data;
      bit [3:0]  k;
      while (symbols.size() % 4 != 0)
        add_symbol(pad, 1);
      while (symbols.size() > 0) begin
        for (int i = 0; i < 4; i++) begin
          data[8 * i +: 8] = symbols.pop_front();
          k[i]             = symbol_k.pop_front();
        end
        packet.push_back(make_word(data, k));
      end
    endfunction

    // Builds packet[] around payload[]; SATA-style frames carry whole words only.
    function void frame(framing_t framing);
      packet.delete();
      symbols.delete();
      symbol_k.delete();
      case (framing)
        RAW: begin
          foreach (payload[i])
            add_symbol(payload[i], 0);
          if (payload.size() == 0)
            add_symbol(K28_0, 1);
          symbols_to_words(K28_0);
        end
        PCIE, PCIE_DLLP: begin
          add_symbol(framing == PCIE ? PCIE_STP : PCIE_SDP, 1);
          foreach (payload[i])
            add_symbol(payload[i], 0);
          add_symbol(PCIE_END, 1);
          symbols_to_words(PCIE_PAD);
        end
        default: begin
          foreach (payload[i])
            add_symbol(payload[i], 0);
          symbols_to_words(K28_0);
          packet.push_front(primitive_word(framing == SATA ? SATA_SOF : K28_5_SOF));
          packet.push_back(primitive_word(framing == SATA ? SATA_EOF : K28_5_EOF));
        end
      endcase
      packet[0].sop = 1;
      packet[packet.size() - 1].eop = 1;
    endfunction

    function void set_header(bit hdr_valid, bit [31:0] hdr_match);
      packet[packet.size() - 1].hdr_valid = hdr_valid;
      packet[packet.size() - 1].hdr_match = hdr_match;
    endfunction

    function void insert_word(int index, link_word_t w);
      packet.insert(index, w);
    endfunction

    function void add_packet(int spacing = 0, bit forced = 0);
      foreach (packet[i]) begin
        add_word(packet[i], forced);
        if (i < packet.size() - 1)
          add_idle(spacing);
      end
    endfunction

    function void random_payload(int length);
      payload.delete();
      repeat (length)
        payload.push_back(8'(random32()));
    endfunction

    function void add_simple_packet(framing_t framing, int length, int patterns,
                                    bit hdr_valid = 1, int spacing = 0);
      random_payload(length);
      plant_patterns(patterns);
      frame(framing);
      set_header(hdr_valid, random32());
      add_packet(spacing);
    endfunction

    // ------------------------------------------------------------------------
    // Configuration packets
    // ------------------------------------------------------------------------

    function void write_register(bit [15:0] address, bit [31:0] data);
      commands.push_back({1'b1, address, data});
    endfunction

    function void read_register(bit [15:0] address);
      commands.push_back({1'b0, address, random32()});
    endfunction

    // A dangling command is a final command word with no data word.
    function void add_config(int spacing = 0, int hole_after = -1, bit dangling = 0,
                             bit hdr_valid = 1);
      link_word_t words [$];
      command_t   c;

      words.push_back(make_word({8'(random32()), 8'(random32()), 8'(random32()), K28_1}, 4'b0001));
      foreach (commands[i]) begin
        c = commands[i];
        words.push_back(make_word({c.write, 15'(random32()), c.address}));
        words.push_back(make_word(c.data));
      end
      if (dangling)
        words.push_back(make_word({1'b1, 15'(random32()), ADDR_CONTROL}));
      commands.delete();

      words[0].sop                      = 1;
      words[words.size() - 1].eop       = 1;
      words[words.size() - 1].hdr_valid = hdr_valid;
      foreach (words[i]) begin
        add_word(words[i]);
        if (i == hole_after)
          add_idle(3);
        else if (i < words.size() - 1)
          add_idle(spacing);
      end
    endfunction

    // Long command lists go out in packets of at most 'size' commands.
    function void add_commands(int size = 40);
      command_t all [$];
      all = commands;
      commands.delete();
      while (all.size() > 0) begin
        commands.push_back(all.pop_front());
        if (commands.size() == size || all.size() == 0)
          add_config();
      end
    endfunction

    // ------------------------------------------------------------------------
    // Pattern library and loader
    // ------------------------------------------------------------------------

    function bit [8:0] hash_index(bit [23:0] key);
      bit [8:0] index;
      index = 0;
      for (int b = 0; b < HASH_ROWS; b++)
        if (key[b])
          index ^= hash_rows[b];
      return index;
    endfunction

    function table_pattern_t random_table_pattern(bit [5:0] group);
      table_pattern_t p;
      p        = '0;
      p.length = 4 + random_below(13);
      p.group  = group;
      for (int j = 0; j < p.length; j++) begin
        p.bytes[8 * j +: 8] = 8'(random32());
        p.care[j]           = j < 3 || j == p.length - 1 || chance(80);
      end
      return p;
    endfunction

    function trigger_pattern_t make_trigger(bit [95:0] bits, bit [95:0] care, bit [5:0] group);
      trigger_pattern_t t;
      t.bits   = bits & care;
      t.care   = care;
      t.group  = group;
      t.enable = 1;
      t.length = 0;
      for (int b = 0; b < 96; b++)
        if (care[b])
          t.length = b / 8 + 1;
      return t;
    endfunction

    function bit [95:0] byte_care(int first, int count);
      bit [95:0] care;
      care = 0;
      for (int j = first; j < first + count; j++)
        care[8 * j +: 8] = 8'hFF;
      return care;
    endfunction

    function bit [95:0] random_bits96();
      return {random32(), random32(), random32()};
    endfunction

    // Table patterns take groups 0 upward. Trigger patterns take 48 upward,
    // except the last two, which take 62 and 63 whatever the pattern count.
    function void make_library(int patterns);
      bit [5:0] group;
      table_patterns.delete();
      for (int i = 0; i < patterns; i++)
        table_patterns.push_back(random_table_pattern(6'(i % 48)));
      for (int t = 0; t < TRIGGER_PATTERNS; t++) begin
        group       = t < TRIGGER_PATTERNS - 2 ? 6'(48 + t) : 6'(64 - TRIGGER_PATTERNS + t);
        triggers[t] = make_trigger(random_bits96(), trigger_shape(t), group);
      end
    endfunction

    // Care masks of the library. The scenarios embed patterns 0 to 4 by
    // number, so the shapes they rely on come first.
    function bit [95:0] trigger_shape(int t);
      case (t)
        0:       return byte_care(0, 12);
        1:       return byte_care(2, 6);
        2:       return 96'h0F_F0F0_0F00_FF0F;
        3:       return byte_care(0, 2);
        4:       return byte_care(0, 1);
        5:       return byte_care(0, 3) | byte_care(11, 1);
        6:       return byte_care(9, 3);
        7:       return byte_care(1, 1) | byte_care(5, 1);
        8:       return byte_care(4, 8);
        default: return (96'h1 << 95) | 96'h1;
      endcase
    endfunction

    function bit [31:0] slice_value(table_pattern_t p, int s, bit valid);
      bit [31:0] v;
      v = random32();
      for (int j = 0; j < 3; j++) begin
        v[8 * j +: 8] = p.bytes[8 * (3 * s + j) +: 8];
        v[24 + j]     = p.care[3 * s + j];
      end
      case (s)
        0: v[31:27] = p.bytes[124:120];
        1: begin
          v[29:27] = p.bytes[127:125];
          v[30]    = p.care[15];
        end
        3: v[31:27] = p.group[4:0];
        4: begin
          v[27] = p.group[5];
          v[28] = valid;
        end
        default: ;
      endcase
      return v;
    endfunction

    function void write_entry(int entry, table_pattern_t p, bit valid);
      for (int s = 0; s < TABLE_SLICES; s++)
        write_register(table_address(entry, s), slice_value(p, s, valid));
    endfunction

    // Hash rows are confined to 'bits' index bits, so only that part of the
    // table needs writing before the table is enabled.
    function void load_table(int bits);
      int        used [bit [8:0]];
      bit        clash;
      int        attempts;
      bit [31:0] mask;

      index_bits = bits;
      mask       = (1 << bits) - 1;
      attempts   = 0;
      do begin
        attempts++;
        used.delete();
        clash = 0;
        for (int b = 0; b < HASH_ROWS; b++)
          hash_rows[b] = 9'(random32() & mask);
        foreach (table_patterns[i]) begin
          table_patterns[i].index = hash_index(table_patterns[i].bytes[23:0]);
          if (used.exists(table_patterns[i].index))
            clash = 1;
          used[table_patterns[i].index] = i;
        end
      end while (clash && attempts < 5000);
      if (clash)
        faults.push_back("loader: no collision-free hash rows found");

      write_register(ADDR_CONTROL, 0);
      for (int b = 0; b < HASH_ROWS; b++)
        write_register(ADDR_HASH_ROW + 16'(b), (random32() & 32'hFFFF_FE00) | 32'(hash_rows[b]));
      for (int e = 0; e < (1 << bits); e++)
        if (used.exists(9'(e)))
          write_entry(e, table_patterns[used[9'(e)]], 1);
        else
          write_entry(e, random_table_pattern(6'(random32())), 0);
      write_register(ADDR_CONTROL, 1);
      add_commands();
    endfunction

    function bit entry_in_use(int entry);
      foreach (table_patterns[i])
        if (table_patterns[i].index == entry)
          return 1;
      return 0;
    endfunction

    function void write_trigger(int t);
      for (int part = 0; part < 3; part++) begin
        write_register(pattern_address(t, part), triggers[t].bits[32 * part +: 32]);
        write_register(care_address(t, part), triggers[t].care[32 * part +: 32]);
      end
      write_register(trigger_address(t), {23'(random32()), triggers[t].enable, 2'(random32()),
                                          triggers[t].group});
    endfunction

    function void load_triggers();
      for (int t = 0; t < TRIGGER_PATTERNS; t++)
        write_trigger(t);
      add_commands();
    endfunction

    function void write_rule(int r, bit enable, bit keep, bit trigger, bit [1:0] combine,
                             bit group_all, bit header_all, bit [63:0] group_mask,
                             bit [31:0] header_mask);
      write_register(group_mask_address(r, 0), group_mask[31:0]);
      write_register(group_mask_address(r, 1), group_mask[63:32]);
      write_register(header_mask_address(r), header_mask);
      write_register(rule_address(r), {25'(random32()), header_all, group_all, combine, trigger,
                                       keep, enable});
    endfunction

    // A spread of rule modes over the library's groups
    function void load_rules();
      write_rule(0, 1, 1, 0, 2'd0, 0, 0, 64'h0000_0000_FFFF_0000, 32'h0);
      write_rule(1, 1, 1, 1, 2'd2, 0, 1, 64'h0001_0000_0000_00FF, 32'h0000_0003);
      write_rule(2, 1, 0, 1, 2'd0, 0, 0, 64'h0003_0000_0000_0000, 32'h0);
      write_rule(3, 1, 1, 0, 2'd1, 0, 0, 64'h0, 32'h8000_0000);
      write_rule(4, 1, 0, 1, 2'd3, 1, 1, 64'h8000_0000_0000_0000, 32'hC000_0000);
      write_rule(5, 1, 1, 1, 2'd0, 1, 0, 64'h0000_0000_0000_0300, 32'h0);
      write_rule(6, 1, 1, 0, 2'd0, 0, 0, 64'h4000_0000_0000_0000, 32'h0);
      write_rule(7, 0, 1, 1, 2'd3, 0, 0, 64'hFFFF_FFFF_FFFF_FFFF, 32'hFFFF_FFFF);
      add_commands();
    endfunction

    function void setup_search(int bits, int patterns);
      make_library(patterns);
      load_table(bits);
      load_triggers();
      load_rules();
    endfunction

    // ------------------------------------------------------------------------
    // Payload content
    // ------------------------------------------------------------------------

    function void embed_table(int which, int offset);
      table_pattern_t p;
      p = table_patterns[which];
      for (int j = 0; j < p.length; j++)
        if (p.care[j] && offset + j < payload.size())
          payload[offset + j] = p.bytes[8 * j +: 8];
    endfunction

    function void embed_trigger(int t, int offset);
      for (int b = 0; b < 96; b++)
        if (triggers[t].care[b] && offset + b / 8 < payload.size())
          payload[offset + b / 8][b % 8] = triggers[t].bits[b];
    endfunction

    // Plants a few patterns, some with their last cared byte spoiled.
    function void plant_patterns(int count);
      int which;
      int offset;
      int span;
      for (int i = 0; i < count; i++) begin
        if (payload.size() == 0)
          return;
        if (chance(60) && table_patterns.size() > 0) begin
          which  = random_below(table_patterns.size());
          span   = table_patterns[which].length;
          offset = random_below(payload.size());
          embed_table(which, offset);
          if (chance(25) && offset + span - 1 < payload.size())
            payload[offset + span - 1] ^= 8'h5A;
        end else begin
          which  = random_below(TRIGGER_PATTERNS);
          offset = random_below(payload.size());
          embed_trigger(which, offset);
        end
      end
    endfunction

    function framing_t random_framing();
      case (random_below(6))
        0:       return RAW;
        1:       return PCIE_DLLP;
        2:       return SATA;
        3:       return K28_5_FRAMED;
        default: return PCIE;
      endcase
    endfunction

    function link_word_t random_fill();
      case (random_below(4))
        0:       return primitive_word(ALIGN);
        1:       return primitive_word(SATA_HOLD);
        2:       return primitive_word(SATA_HOLDA);
        default: return primitive_word(SATA_R_IP);
      endcase
    endfunction

    // A data packet with random framing, content, fill and header vector
    function void add_random_packet(int max_length = 64, int spacing = 0);
      framing_t framing;
      int       length;
      int       at;

      framing = random_framing();
      length  = random_below(max_length + 1);
      if (framing == SATA || framing == K28_5_FRAMED)
        length -= length % 4;
      random_payload(length);
      plant_patterns(random_below(4));
      frame(framing);
      set_header(chance(92), random32());

      // Fill inside the packet
      if (packet.size() > 2 && chance(30)) begin
        at = 1 + random_below(packet.size() - 1);
        if (chance(30)) begin
          insert_word(at, make_word(random32()));
          insert_word(at, primitive_word(CONT_WORD));
          insert_word(at, primitive_word(SATA_HOLD));
          insert_word(at + 3, primitive_word(SATA_HOLDA));
        end else begin
          insert_word(at, random_fill());
        end
      end
      add_packet(spacing);
    endfunction

    // Words between packets, all of them dropped
    function void add_random_gap();
      case (random_below(6))
        0: add_idle(random_below(4));
        1: add_word(primitive_word(ALIGN));
        2: begin
          add_word(primitive_word(SATA_SYNC));
          add_word(primitive_word(CONT_WORD));
          repeat (random_below(5))
            add_word(make_word(random32()));
          add_word(primitive_word(SATA_X_RDY));
        end
        3: add_word(make_word({K28_0, K28_0, K28_0, K28_5}, 4'b1111));
        4: add_word(make_word(random32()));
        default: ;
      endcase
    endfunction

    function void add_random_config();
      int t;
      int r;
      repeat (1 + random_below(6))
        case (random_below(8))
          0: read_register(16'(random32()));
          1: read_register(ADDR_PACKETS + 16'(random_below(4)));
          2: begin
            r = random_below(RULES);
            write_rule(r, chance(70), chance(50), chance(50), 2'(random32()), random32() & 1,
                       random32() & 1, {random32() & random32(), random32() & random32()},
                       random32() & random32());
          end
          3: begin
            t = random_below(TRIGGER_PATTERNS);
            triggers[t] = make_trigger(random_bits96(), random_bits96() & random_bits96()
                                       & random_bits96() & byte_care(0, 1 + random_below(12)),
                                       6'(random32()));
            triggers[t].enable = chance(80);
            write_trigger(t);
          end
          4: read_register(table_address(random_below(1 << index_bits), random_below(TABLE_SLICES)));
          5: write_register(ADDR_CONTROL, chance(85));
          6: write_register(table_address(random_below(1 << index_bits), random_below(TABLE_SLICES)),
                            random32());
          default: read_register(rule_address(random_below(RULES)));
        endcase
      add_config(random_below(3) == 0 ? 1 : 0, chance(20) ? random_below(6) : -1);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void add_power_up_release(bit with_access);
      add_idle(5);
      add_slot(RELEASE_WORD);
      add_idle(3);
      add_slot(RELEASE_CORE);
      add_recovery_traffic(with_access);
    endfunction

    // A short packet in the first word cycle after a reset ends, and a packet
    // whose start word is sampled at the last edge of the recovery bound.
    function void add_recovery_traffic(bit with_access);
      if (with_access) begin
        random_payload(8);
        frame(RAW);
        set_header(1, random32());
        add_packet(0, 1);
        add_idle(RECOVERY_EDGES - 3);
      end else begin
        add_idle(RECOVERY_EDGES - 2);
      end
      random_payload(12 + random_below(20));
      plant_patterns(2);
      frame(PCIE);
      set_header(1, random32());
      add_packet(0, 1);
    endfunction

    // Kind 0 word reset, 1 core reset, 2 both; a packet is offered while in reset.
    function void add_reset_sequence(int kind);
      int cycles;
      cycles = kind == 0 ? 10 : 8;
      add_slot(kind == 0 ? ASSERT_WORD : kind == 1 ? ASSERT_CORE : ASSERT_BOTH);
      random_payload(12);
      frame(RAW);

      // A core reset alone gets its packet at the end of the reset, so that
      // its words are still in the buffer at the release.
      if (kind == 1)
        add_idle(cycles - packet.size());
      add_packet(0, 1);
      if (kind != 1)
        add_idle(cycles - packet.size());
      add_slot(kind == 0 ? RELEASE_WORD : kind == 1 ? RELEASE_CORE : RELEASE_BOTH);
      add_recovery_traffic(1);
    endfunction

    // Traffic until the round's reset point, where the driver replaces the
    // rest of the stretch with the reset sequence of 'kind'. Round 3 sends
    // table writes to entries that hold no pattern. Round 4 sends one-command
    // packets that write HEADER_MASK of rule cut_rule, 20 word cycles apart,
    // so that each write has left the pipeline before the next one starts.
    function void add_reset_in_traffic(int round, int kind);
      add_slot(ARM, '0, 0, round, kind);
      repeat (300)
        if (round == 4) begin
          write_register(header_mask_address(cut_rule), random32());
          add_config();
          add_idle(20);
        end else if (round == 3) begin
          for (int e = 0; e < (1 << index_bits); e++)
            if (!entry_in_use(e) && chance(25))
              write_entry(e, random_table_pattern(6'(random32())), 0);
          add_config();
        end else begin
          add_simple_packet(round == 1 ? RAW : PCIE, round == 1 ? random_below(8) : 24 + random_below(40),
                            2, 1, round == 2 ? 6 : 0);
        end
      add_slot(DISARM);
    endfunction

    // The reset point was reached: the rest of the stretch gives way to the reset.
    function void cut_to_reset(int kind);
      slot_t rest [$];
      while (burst.size() > 0 && burst[0].kind != DISARM)
        void'(burst.pop_front());
      if (burst.size() > 0)
        void'(burst.pop_front());
      rest = burst;
      burst.delete();
      add_reset_sequence(kind);
      foreach (rest[i])
        burst.push_back(rest[i]);
    endfunction

    // ========================================================================
    // Scenarios
    // ========================================================================

    function void build(string test_name);
      case (test_name)
        "workload":   workload();
        "config":     config_access();
        "rules":      rules();
        "framing":    framing_cases();
        "backlog":    backlog();
        "overflow":   overflow();
        "word_reset": word_reset();
        "core_reset": core_reset();
        "power_up":   power_up();
        "random":     random_traffic();
        "test_mode":  test_mode_resets();
        default:      faults.push_back({"unknown test ", test_name});
      endcase
      add_drain();
    endfunction

    // Sustained traffic with the whole table loaded, then a saturated stretch
    function void workload();
      add_power_up_release(0);
      setup_search(9, 48);

      // Mixed traffic
      repeat (260) begin
        if (chance(4)) begin
          for (int c = 0; c < 4; c++)
            read_register(ADDR_PACKETS + 16'(c));
          add_config();
        end
        add_random_packet(72);
        add_random_gap();
      end

      // Saturated stretch of full payload words
      repeat (48)
        add_simple_packet(RAW, 64, 3);
    endfunction

    // Register map, answers, ordering against data packets
    function void config_access();
      table_pattern_t fresh;
      int             entry;
      bit [15:0]      unmapped [18];

      add_power_up_release(1);

      // Reset values
      read_register(ADDR_CONTROL);
      for (int c = 0; c < 4; c++)
        read_register(ADDR_PACKETS + 16'(c));
      for (int t = 0; t < TRIGGER_PATTERNS; t++)
        read_register(trigger_address(t));
      for (int r = 0; r < RULES; r++)
        read_register(rule_address(r));
      add_config();

      // Unmapped addresses
      unmapped = '{16'h0001, 16'h0003, 16'h0008, 16'h00FF, 16'h0118, 16'h0203, 16'h0207,
                   16'h0209, 16'h020F, 16'h0300, 16'h0404, 16'h0407, 16'h0440, 16'h8005,
                   16'h8007, 16'h9000, 16'hFFFF, 16'h7FFF};
      foreach (unmapped[i])
        if (i % 2 == 0)
          read_register(unmapped[i]);
        else
          write_register(unmapped[i], random32());
      add_config();

      // Field widths and two commands to one register
      write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
      write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
      write_register(ADDR_HASH_ROW, 32'hFFFF_FFFF);
      read_register(ADDR_HASH_ROW);
      write_register(rule_address(2), 32'hFFFF_FFFF);
      write_register(rule_address(2), 32'hFFFF_FF80);
      for (int part = 0; part < 3; part++) begin
        write_register(pattern_address(TRIGGER_PATTERNS - 1, part), 32'hFFFF_FFFF);
        write_register(care_address(TRIGGER_PATTERNS - 1, part), 32'h0);
      end
      write_register(trigger_address(TRIGGER_PATTERNS - 1), 32'hFFFF_FFFF);
      read_register(trigger_address(TRIGGER_PATTERNS - 1));
      write_register(trigger_address(TRIGGER_PATTERNS - 1), 32'h0000_0000);
      add_config();

      setup_search(5, 10);
      unmapped_patterns();

      // Configuration words every other cycle with a three-cycle hole
      add_simple_packet(PCIE, 30, 2);
      read_register(ADDR_PACKETS);
      write_register(header_mask_address(3), 32'h0000_0100);
      read_register(header_mask_address(3));
      write_register(rule_address(3), 32'h0000_000B);
      read_register(ADDR_KEPT);
      add_config(1, 3);
      random_payload(30);
      frame(PCIE);
      set_header(1, 32'h0000_0100);
      add_packet();

      // Same at full rate, directly behind and ahead of search packets
      repeat (4) begin
        add_random_packet(40);
        for (int c = 0; c < 4; c++)
          read_register(ADDR_PACKETS + 16'(c));
        write_register(header_mask_address(3), random32());
        read_register(header_mask_address(3));
        add_config();
        add_random_packet(40);
      end

      // Every request length and spacing, each between a data packet whose
      // last word is part full and a short data packet at once behind it,
      // with RULE 3's header mask changed between the two
      for (int length = 1; length <= 12; length++)
        for (int spacing = 0; spacing < 4; spacing++) begin
          random_payload((5 * length + spacing) % 17);
          plant_patterns(1);
          frame(spacing % 2 ? PCIE : RAW);
          set_header(1, random32());
          add_packet();
          for (int c = 0; c < (length - 1) / 2; c++)
            case (c % 3)
              0:       write_register(header_mask_address(3), chance(50) ? 32'h8000_0000 : 32'h0000_0001);
              1:       read_register(ADDR_PACKETS);
              default: read_register(ADDR_KEPT);
            endcase
          add_config(spacing, spacing == 3 ? length / 2 : -1, (length - 1) % 2);
          random_payload(random_below(8));
          if (payload.size() >= 2)
            embed_trigger(3, 0);
          frame(length % 2 ? RAW : PCIE);
          set_header(1, chance(50) ? 32'h8000_0000 : 32'h0000_0001);
          add_packet();
        end

      // Counters: exact count, write, wrap
      repeat (5)
        add_random_packet(24);
      read_register(ADDR_PACKETS);
      write_register(ADDR_PACKETS, 32'hFFFF_FFFF);
      write_register(ADDR_KEPT, 32'h1234_5678);
      write_register(ADDR_ERRORS, 32'hFFFF_FFFE);
      add_config();
      add_simple_packet(RAW, 8, 0, 0);
      read_register(ADDR_PACKETS);
      read_register(ADDR_KEPT);
      read_register(ADDR_ERRORS);
      add_config();

      // Table write, then a lookup of that entry in the very next packet
      do begin
        fresh       = random_table_pattern(6'd40);
        fresh.index = hash_index(fresh.bytes[23:0]);
        entry       = fresh.index;
      end while (entry_in_use(entry));
      table_patterns.push_back(fresh);
      write_rule(7, 1, 1, 1, 2'd0, 0, 0, 64'h1 << 40, 32'h0);
      add_commands();
      repeat (2) begin
        random_payload(24 + random_below(8));
        embed_table(table_patterns.size() - 1, random_below(8));
        frame(PCIE);
        set_header(1, random32());
        add_packet();
        write_entry(entry, fresh, 1);
        read_register(table_address(entry, 4));
        add_config();
        add_packet();
        write_entry(entry, fresh, 0);
        add_config();
        add_packet();
      end

      // Table slices read back whole
      for (int e = 0; e < 6; e++)
        for (int s = 0; s < TABLE_SLICES; s++)
          read_register(table_address(e, s));
      read_register(table_address(300, 2));
      add_config();

      // A command word with no data word is not executed
      add_config(0, -1, 1);
      read_register(ADDR_CONTROL);
      add_config();

      // One-word configuration packet, and one ending with no header vector
      add_config();
      read_register(ADDR_PACKETS);
      add_config(0, -1, 0, 0);

      // Every register kind read back
      for (int b = 0; b < HASH_ROWS; b++)
        read_register(ADDR_HASH_ROW + 16'(b));
      for (int t = 0; t < TRIGGER_PATTERNS; t++) begin
        for (int part = 0; part < 3; part++) begin
          read_register(pattern_address(t, part));
          read_register(care_address(t, part));
        end
        read_register(trigger_address(t));
      end
      for (int r = 0; r < RULES; r++)
        for (int part = 0; part < 4; part++)
          read_register(ADDR_RULES + 16'(8 * r + part));
      add_commands(30);
    endfunction

    // Each pattern slot past the last one is written as an enabled pattern
    // with no care bits and a group that rule 0 keeps, so that a write landing
    // on a real pattern would hit every packet. The last real pattern is read
    // back with them.
    function void unmapped_patterns();
      for (int t = TRIGGER_PATTERNS; t < 16; t++) begin
        for (int part = 0; part < 3; part++) begin
          write_register(pattern_address(t, part), random32());
          write_register(care_address(t, part), 32'h0);
        end
        write_register(trigger_address(t), {23'(random32()), 1'b1, 2'(random32()),
                                            6'(16 + random_below(16))});
      end
      add_commands();
      for (int t = TRIGGER_PATTERNS - 1; t < 16; t++) begin
        for (int part = 0; part < 3; part++) begin
          read_register(pattern_address(t, part));
          read_register(care_address(t, part));
        end
        read_register(trigger_address(t));
      end
      add_commands();
      repeat (4)
        add_simple_packet(PCIE, 20 + random_below(20), 2);
    endfunction

    // Every rule mode on every rule slot, every trigger group, then all
    // rules at once
    function void rules();
      add_power_up_release(1);
      make_library(0);
      rule_modes();
      trigger_groups();

      // All rules at once
      for (int i = 0; i < RULES; i++)
        write_rule(i, 1, chance(50), chance(50), 2'(random32()), random32() & 1, random32() & 1,
                   (64'h1 << triggers[0].group) | (chance(50) ? 64'h1 << triggers[1].group : 64'h0),
                   chance(50) ? 32'h0000_0020 : 32'h4000_0000);
      add_config();
      repeat (40) begin
        random_payload(random_below(24));
        if (chance(50))
          embed_trigger(0, 0);
        if (chance(50))
          embed_trigger(1, random_below(4));
        frame(PCIE);
        set_header(chance(85), random32() | (chance(50) ? 32'h0000_0020 : 32'h0));
        add_packet();
      end
      for (int c = 0; c < 4; c++)
        read_register(ADDR_PACKETS + 16'(c));
      add_config();
    endfunction

    // Each rule slot in all 16 modes, with a mask of two groups (one in each
    // GROUP_MASK word) and two header bits, hit by none, either or both.
    function void rule_modes();
      bit [5:0]  group_a;
      bit [5:0]  group_b;
      bit [31:0] header_a;
      bit [31:0] header_b;
      bit [31:0] header;
      int        length;

      triggers[0] = make_trigger(96'h0000_B2A1, byte_care(0, 2), 6'd0);
      triggers[1] = make_trigger(96'h0000_D4C3, byte_care(0, 2), 6'd0);
      for (int t = 2; t < TRIGGER_PATTERNS; t++)
        triggers[t].enable = 0;
      load_triggers();

      for (int r = 0; r < RULES; r++) begin
        group_a  = 6'((7 * r + 3) % 32);
        group_b  = 6'(32 + (11 * r + 5) % 32);
        header_a = 32'h1 << ((3 * r + 5) % 16);
        header_b = 32'h1 << (16 + (5 * r + 2) % 16);
        triggers[0].group = group_a;
        triggers[1].group = group_b;
        write_trigger(0);
        write_trigger(1);
        if (r > 0)
          write_register(rule_address(r - 1), 0);

        for (int mode = 0; mode < 16; mode++) begin
          write_rule(r, 1, mode % 3 != 2, mode % 3 != 0, 2'(mode), mode[2], mode[3],
                     (64'h1 << group_a) | (64'h1 << group_b), header_a | header_b);
          add_config();
          for (int g = 0; g < 4; g++)
            for (int h = 0; h < 4; h++) begin
              length = 5 + random_below(8);
              random_payload(length);
              if (g == 1 || g == 3)
                embed_trigger(0, random_below(2));
              if (g == 2 || g == 3)
                embed_trigger(1, 3 + random_below(length - 4));
              header = random32() & ~(header_a | header_b);
              header |= (h == 1 || h == 3) ? header_a : 32'h0;
              header |= (h == 2 || h == 3) ? header_b : 32'h0;
              frame(chance(50) ? RAW : PCIE);
              set_header(!(g == 3 && h == 3 && mode % 4 == 1), header);
              add_packet();
            end
        end
      end
      write_register(rule_address(RULES - 1), 0);
      add_commands();
    endfunction

    // Every trigger pattern takes every group number over 64 rounds. A
    // GROUP_ALL rule over the round's groups, one for each pattern, keeps a
    // packet, and a rule over every other group triggers, so a hit that sets
    // no bit or a wrong bit changes the result. The groups of a round share
    // one parity, so a group number with one bit wrong always falls outside
    // the round's set.
    function void trigger_groups();
      bit [5:0]                  parity_groups [2][$];
      bit [63:0]                 groups;
      bit [TRIGGER_PATTERNS-1:0] present;
      int                        all_rule;
      int                        other_rule;
      int                        parity;

      for (int g = 0; g < 64; g++)
        parity_groups[^6'(g)].push_back(6'(g));
      for (int t = 0; t < TRIGGER_PATTERNS; t++)
        triggers[t] = make_trigger(random_bits96(), byte_care(0, 3), 6'(t));
      load_triggers();

      for (int round = 0; round < 64; round++) begin
        parity = round / 32;
        groups = 0;
        for (int t = 0; t < TRIGGER_PATTERNS; t++) begin
          triggers[t].group = parity_groups[parity][(round + 3 * t) % 32];
          groups[triggers[t].group] = 1;
          write_register(trigger_address(t), {23'(random32()), 1'b1, 2'(random32()), triggers[t].group});
        end
        if (round > 0) begin
          write_register(rule_address(all_rule), 0);
          write_register(rule_address(other_rule), 0);
        end
        all_rule   = round % RULES;
        other_rule = (round + 3) % RULES;
        write_rule(all_rule, 1, 1, 0, 2'd0, 1, random32() & 1, groups, random32());
        write_rule(other_rule, 1, 0, 1, 2'd0, 0, random32() & 1, ~groups, random32());
        add_config();

        // Every pattern, then some of them
        present = '1;
        repeat (2) begin
          random_payload(3 * TRIGGER_PATTERNS + random_below(6));
          for (int t = 0; t < TRIGGER_PATTERNS; t++)
            if (present[t])
              embed_trigger(t, 3 * t);
          frame(chance(50) ? RAW : PCIE);
          set_header(1, random32());
          add_packet();
          present = TRIGGER_PATTERNS'(random32());
          present[random_below(TRIGGER_PATTERNS)] = 0;
        end
      end
      write_register(rule_address(all_rule), 0);
      write_register(rule_address(other_rule), 0);
      add_commands();
    endfunction

    // Framing, pattern positions, fill inside frames
    function void framing_cases();
      trigger_pattern_t saved [TRIGGER_PATTERNS];
      bit [95:0]        bits;
      int               length;
      int               span;

      // Table pattern 9 cares for all 16 bytes and is kept by rule 0
      add_power_up_release(1);
      make_library(10);
      table_patterns[9].bytes  = {random32(), random32(), random32(), random32()};
      table_patterns[9].care   = '1;
      table_patterns[9].length = 16;
      table_patterns[9].group  = 6'd1;
      load_table(5);
      load_triggers();
      write_rule(0, 1, 1, 0, 2'd0, 0, 0, 64'h7, 32'h0);
      write_rule(1, 1, 0, 1, 2'd0, 0, 0, 64'h38, 32'h0);
      write_rule(2, 1, 1, 0, 2'd0, 0, 0, 64'h00FF_0000_0000_0000, 32'h0);
      write_rule(3, 1, 0, 1, 2'd0, 0, 0, 64'hFF00_0000_0000_0000, 32'h0);
      for (int r = 4; r < RULES; r++)
        write_rule(r, 0, 0, 0, 2'd0, 0, 0, 64'h0, 32'h0);
      add_commands();

      // Table and trigger patterns at every offset, first and last bytes included
      for (int which = 0; which < 3; which++) begin
        span = table_patterns[which].length;
        for (int offset = 0; offset <= 8; offset++) begin
          random_payload(span + offset + random_below(3));
          embed_table(which, offset);
          frame(offset % 2 ? PCIE : RAW);
          set_header(1, random32());
          add_packet();
        end
        random_payload(span);
        embed_table(which, 0);
        frame(PCIE);
        set_header(1, random32());
        add_packet();
        random_payload(span + 5);
        embed_table(which, 5);
        payload[5 + span - 1] ^= 8'hFF;
        frame(PCIE);
        set_header(1, random32());
        add_packet();
      end
      for (int t = 0; t < TRIGGER_PATTERNS; t++)
        for (int offset = 0; offset < 6; offset++) begin
          length = 12 + offset + random_below(2);
          random_payload(length);
          embed_trigger(t, offset);
          frame(offset % 3 == 0 ? PCIE_DLLP : PCIE);
          set_header(1, random32());
          add_packet();
          random_payload(16);
          embed_trigger(t, 16 - triggers[t].length + (offset % 2));
          frame(SATA);
          set_header(1, random32());
          add_packet();
        end

      // Each pattern slot alone with every bit cared, as a random pattern and
      // as its complement, hit at each of the four offsets and missed by one
      // bit. A compare bit stuck at either value in any slot then changes a
      // result.
      saved = triggers;
      foreach (triggers[t]) begin
        triggers[t].enable = 0;
        write_trigger(t);
      end
      add_commands();
      for (int t = 0; t < TRIGGER_PATTERNS; t++) begin
        bits = random_bits96();
        for (int polarity = 0; polarity < 2; polarity++) begin
          triggers[t] = make_trigger(polarity ? ~bits : bits, '1, saved[t].group);
          write_trigger(t);
          add_commands();
          for (int offset = 0; offset < 5; offset++) begin
            random_payload(16 + random_below(4));
            embed_trigger(t, offset % 4);
            if (offset == 4)
              payload[random_below(12)] ^= 8'h1 << random_below(8);
            frame(RAW);
            set_header(1, random32());
            add_packet();
          end
        end
        triggers[t].enable = 0;
        write_trigger(t);
      end
      triggers = saved;
      load_triggers();

      // After an idle gap, a packet of one to six dense words, then at once
      // one that starts with the whole table pattern at each offset of a word.
      // Every column's queue copy then takes the next packet's first word
      // while its head is evaluated, at each depth of the queue.
      for (int words = 1; words <= 6; words++)
        for (int offset = 0; offset < 4; offset++) begin
          add_idle(10);
          random_payload(4 * words - random_below(4));
          frame(RAW);
          set_header(1, random32());
          add_packet();
          random_payload(16 + offset + random_below(8));
          embed_table(9, offset);
          frame(RAW);
          set_header(1, random32());
          add_packet();
        end

      // Patterns across primitives inside SATA-style and K28.5-led frames
      for (int i = 0; i < 12; i++) begin
        random_payload(32);
        embed_table(i % 3, 2 + i);
        embed_trigger(0, 18);
        frame(i % 2 ? SATA : K28_5_FRAMED);
        insert_word(2 + i % 3, primitive_word(ALIGN));
        insert_word(6, primitive_word(SATA_HOLD));
        insert_word(6, primitive_word(SATA_HOLDA));
        set_header(1, random32());
        add_packet();
      end

      // HOLD, HOLD, CONT and scrambled filler inside a frame
      for (int i = 0; i < 6; i++) begin
        random_payload(40);
        embed_table(i % 3, 12 - i);
        embed_trigger(0, 13 - i);
        frame(SATA);
        insert_word(5, primitive_word(SATA_HOLD));
        insert_word(6, primitive_word(SATA_HOLD));
        insert_word(7, primitive_word(CONT_WORD));
        for (int f = 0; f < 20; f++)
          insert_word(8 + f, make_word(filler_word(f, i)));
        if (i % 2)
          insert_word(14, primitive_word(ALIGN));
        insert_word(28 + i % 2, primitive_word(i % 3 == 0 ? SATA_HOLDA : SATA_R_IP));
        set_header(1, random32());
        add_packet();
      end

      // Configuration packet while the link idles in CONT filler
      add_word(primitive_word(SATA_SYNC));
      add_word(primitive_word(SATA_SYNC));
      add_word(primitive_word(CONT_WORD));
      repeat (6)
        add_word(make_word(random32()));
      write_rule(4, 1, 1, 0, 2'd1, 0, 0, 64'h0, 32'h0000_0200);
      read_register(ADDR_PACKETS);
      add_config();
      repeat (5)
        add_word(make_word(random32()));
      add_word(primitive_word(SATA_X_RDY));
      random_payload(24);
      embed_trigger(3, 4);
      frame(SATA);
      set_header(1, 32'h0000_0200);
      add_packet();

      // Short and empty packets back to back, each behind a carried last word
      repeat (3)
        for (int n = 0; n <= 13; n++) begin
          random_payload(n);
          if (n >= 2)
            embed_trigger(3, n - 2);
          frame(n % 3 == 0 ? RAW : PCIE);
          set_header(n != 7, random32());
          add_packet();
          random_payload(4);
          frame(RAW);
          set_header(1, random32());
          add_packet();
          payload.delete();
          frame(n % 2 ? SATA : RAW);
          set_header(1, random32());
          add_packet();
        end
    endfunction

    // Filler after CONT: some words carry a whole table pattern, which must not hit.
    function bit [31:0] filler_word(int f, int i);
      table_pattern_t p;
      p = table_patterns[3 + i % 3];
      if (f >= 4 && f < 8)
        return p.bytes[32 * (f - 4) +: 32];
      return random32();
    endfunction

    // One- and two-word packets with their own header vectors behind a backlog
    function void backlog();
      add_power_up_release(1);
      add_slot(SLOW_CORE_CLOCK);
      make_library(6);
      load_table(5);
      load_triggers();
      write_rule(0, 1, 1, 0, 2'd1, 0, 0, 64'h0, 32'h0000_0001);
      write_rule(1, 1, 0, 1, 2'd1, 0, 1, 64'h0, 32'h0000_0006);
      write_rule(2, 1, 1, 1, 2'd2, 0, 0, 64'h1 << triggers[4].group, 32'h8000_0000);
      for (int r = 3; r < RULES; r++)
        write_register(rule_address(r), 0);
      add_commands();

      repeat (6) begin
        add_simple_packet(RAW, 96, 0);
        for (int i = 0; i < 24; i++) begin
          random_payload(i % 2 ? 4 : 7);
          if (chance(30))
            embed_trigger(4, 0);
          frame(i % 2 ? RAW : PCIE_DLLP);
          set_header(chance(90), random32());
          add_packet();
        end
      end
    endfunction

    // Overflow with a slow core clock, the truncation mark and lost end words
    function void overflow();
      add_power_up_release(1);
      add_slot(SLOW_CORE_CLOCK);
      setup_search(5, 10);

      // Lost end word: a start inside an open packet
      repeat (3) begin
        random_payload(20);
        plant_patterns(2);
        frame(PCIE);
        void'(packet.pop_back());
        add_packet();
        add_idle(2);
        add_random_packet(24);
      end

      // A configuration packet left open after a data word
      write_register(header_mask_address(3), 32'h0000_0400);
      add_config();
      burst[burst.size() - 1].word.eop = 0;
      add_random_packet(16);
      read_register(header_mask_address(3));
      add_config();

      // One left open after a command word: the mark takes the place of the
      // data word, so the write to CONTROL is not executed
      write_register(header_mask_address(3), 32'h0000_0800);
      add_config(0, -1, 1);
      burst[burst.size() - 1].word.eop = 0;
      add_random_packet(16);
      read_register(ADDR_CONTROL);
      read_register(header_mask_address(3));
      add_config();

      // Long requests at full rate, cut by the overflow mark
      for (int round = 0; round < 8; round++) begin
        unthrottled = 1;
        random_payload(4 * round + 1);
        frame(RAW);
        set_header(1, random32());
        add_packet();
        for (int c = 0; c < 40; c++)
          write_register(header_mask_address(7), random32());
        add_config();
        unthrottled = 0;
        add_drain();
        read_register(header_mask_address(7));
        add_config();
      end

      // Short packets at full rate behind a full buffer, so that end words
      // take the last entry and start words find no room
      repeat (3) begin
        unthrottled = 1;
        add_simple_packet(RAW, 96, 2);
        repeat (40)
          add_simple_packet(RAW, 1 + random_below(10), 1);
        unthrottled = 0;
        add_drain();
      end

      // Full-rate data, no throttle
      for (int round = 0; round < 30; round++) begin
        unthrottled = 1;
        add_random_packet(round % 3 ? 48 : 120);
        if (chance(30))
          add_random_gap();
        unthrottled = 0;
        if (round % 10 == 9)
          add_drain();
      end
      add_drain();
      read_register(ADDR_PACKETS);
      read_register(ADDR_ERRORS);
      add_config();
    endfunction

    // Word reset alone, three times, at different buffer states
    function void word_reset();
      add_power_up_release(1);
      setup_search(5, 10);
      for (int round = 0; round < 3; round++) begin
        add_reset_in_traffic(round, 0);
        repeat (6)
          add_random_packet(40);
      end
      read_register(ADDR_PACKETS);
      read_register(ADDR_ERRORS);
      add_config();
    endfunction

    // Core reset alone in mid-traffic, with table writes in flight, and
    // between the loads of a HEADER_MASK write's command and data words
    function void core_reset();
      add_power_up_release(1);
      setup_search(5, 10);
      for (int round = 0; round < 4; round += round == 1 ? 2 : 1) begin
        add_reset_in_traffic(round, 1);

        // Only entries written in flight may have changed
        if (round == 3) begin
          for (int e = 0; e < (1 << index_bits); e++)
            for (int s = 0; s < TABLE_SLICES; s++)
              read_register(table_address(e, s));
          add_commands(32);
          load_table(index_bits);
        end

        // Fields with a reset value read back reset, the others kept
        read_register(ADDR_CONTROL);
        read_register(ADDR_PACKETS);
        read_register(ADDR_ERRORS);
        read_register(ADDR_HASH_ROW + 16'd5);
        read_register(trigger_address(2));
        read_register(pattern_address(2, 1));
        read_register(rule_address(1));
        read_register(group_mask_address(1, 0));
        read_register(table_address(table_patterns[0].index, 4));
        add_config();
        repeat (4)
          add_random_packet(40);
        write_register(ADDR_CONTROL, 1);
        add_config();
        load_triggers();
        load_rules();
        repeat (6)
          add_random_packet(40);
      end

      // For each rule, a core reset that falls after the core edge that
      // loads a HEADER_MASK write's command word and before the edge that
      // would load its data word, then every mask read back: the data word
      // was in the buffer, so the write is not made and each mask keeps the
      // value written before.
      for (int r = 0; r < RULES; r++)
        write_register(header_mask_address(r), random32());
      add_config();
      for (int r = 0; r < RULES; r++) begin
        cut_rule = r;
        add_reset_in_traffic(4, 1);
        for (int m = 0; m < RULES; m++)
          read_register(header_mask_address(m));
        add_config();
      end
    endfunction

    // Power-up values, then both resets together in mid-traffic
    function void power_up();
      add_power_up_release(1);
      read_register(ADDR_CONTROL);
      for (int c = 0; c < 4; c++)
        read_register(ADDR_PACKETS + 16'(c));
      for (int t = 0; t < TRIGGER_PATTERNS; t++)
        read_register(trigger_address(t));
      for (int r = 0; r < RULES; r++)
        read_register(rule_address(r));
      add_config();
      setup_search(5, 10);

      for (int round = 0; round < 2; round++) begin
        add_reset_in_traffic(round, 2);
        read_register(ADDR_CONTROL);
        read_register(ADDR_PACKETS);
        read_register(table_address(table_patterns[1].index, 0));
        add_config();
        write_register(ADDR_CONTROL, 1);
        add_config();
        load_triggers();
        load_rules();
        repeat (5)
          add_random_packet(32);
      end
    endfunction

    // Test mode with scan off, where the reset pins act directly: power-up,
    // then a core reset alone, a word reset alone with a packet half read
    // out, and both together, each in mid-traffic
    function void test_mode_resets();
      int kinds [3]  = '{1, 0, 2};
      int rounds [3] = '{0, 2, 1};
      add_power_up_release(1);
      setup_search(5, 10);
      foreach (kinds[i]) begin
        add_reset_in_traffic(rounds[i], kinds[i]);
        read_register(ADDR_CONTROL);
        read_register(ADDR_PACKETS);
        read_register(rule_address(1));
        add_config();
        repeat (3)
          add_random_packet(40);
        write_register(ADDR_CONTROL, 1);
        add_config();
        load_triggers();
        load_rules();
        repeat (6)
          add_random_packet(40);
      end
    endfunction

    // Random traffic and configuration without resets
    function void random_traffic();
      add_power_up_release(1);
      setup_search(6, 16);
      repeat (220)
        case (random_below(10))
          0:       add_random_config();
          1:       add_random_gap();
          default: add_random_packet(64, chance(20) ? random_below(3) : 0);
        endcase
      for (int c = 0; c < 4; c++)
        read_register(ADDR_PACKETS + 16'(c));
      add_config();
    endfunction

  endclass

endpackage
