// Burst receiver reference model
`timescale 1ns/1fs
package brx_model_pkg;

  // line and codeword geometry
  localparam int PORTS = 4;
  localparam int LANE_BITS = 40;
  localparam int LANE10_BITS = 16;
  localparam int DELIMITER_BITS = 66;
  localparam int ROW_BITS = 256;
  localparam int PARITY_BITS = 64;
  localparam int GROUP_ROWS = 8;
  localparam int GROUPS = 64;
  localparam int GUARANTEE = 12;
  localparam int FULL25_LINE_BITS = 56 * 257 + 42 * 64;
  localparam int NO_START = -1000;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PORT_ENABLE = 12'h004;
  localparam logic [11:0] REG_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_PATTERN10_0 = 12'h010;
  localparam logic [11:0] REG_PATTERN10_1 = 12'h014;
  localparam logic [11:0] REG_PATTERN10_2 = 12'h018;
  localparam logic [11:0] REG_PATTERN25_0 = 12'h020;
  localparam logic [11:0] REG_PATTERN25_1 = 12'h024;
  localparam logic [11:0] REG_PATTERN25_2 = 12'h028;
  localparam logic [11:0] REG_STATUS = 12'h030;
  localparam logic [11:0] REG_COUNT_BASE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4252_5802;
  localparam logic [65:0] PATTERN10_RESET = {2'b10, 32'h6E0F_2B71, 32'hD45A_9C3B};
  localparam logic [65:0] PATTERN25_RESET = {2'b01, 32'h1F94_C72A, 32'h8B3E_61D5};

  // counter index within a port's block
  localparam int COUNT_MARK = 0;
  localparam int COUNT_MISS = 1;
  localparam int COUNT_DROP = 2;
  localparam int COUNT_TRUNC = 3;

  typedef struct packed {
    logic [255:0] payload;
    logic [63:0] parity;
    logic [11:0] tag;
  } beat_t;

  // What the receiver may do with a codeword
  typedef enum int {
    FATE_REQUIRED,
    FATE_DROPPABLE,
    FATE_OPTIONAL,
    FATE_ABORTED,
    FATE_DROPPED
  } fate_t;

  typedef enum int {
    CW_PENDING,
    CW_DELIVERING,
    CW_DELIVERED,
    CW_SKIPPED
  } cw_state_t;

  // What takes a burst sync out of SYNC
  typedef enum int {
    END_OPEN,
    END_COMPLETE,
    END_TRUNCATED,
    END_LANE_RESET
  } burst_end_t;

  // Value that a read may return
  typedef enum int {
    READ_LOW,
    READ_HIGH,
    READ_EITHER
  } read_value_t;

  // Random source
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(longint unsigned seed);
    random_state = seed * 64'h2545_F491_4F6C_DD1D + 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0) begin
      random_state = 64'h1;
    end
    repeat (4) begin
      void'(random32());
    end
  endfunction

  function automatic int unsigned random32();
    longint unsigned mixed;
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    mixed = random_state * 64'h2545_F491_4F6C_DD1D;
    return mixed[63:32];
  endfunction

  // inclusive range
  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * (real'(random32()) / 4294967296.0);
  endfunction

  function automatic logic [65:0] random_bits66();
    logic [95:0] bits;
    bits = {random32(), random32(), random32()};
    return bits[65:0];
  endfunction

  function automatic logic [39:0] random_bits40();
    logic [63:0] bits;
    bits = {random32(), random32()};
    return bits[39:0];
  endfunction

  // Codec geometry
  function automatic int block_bits(bit codec);
    return codec ? 257 : 66;
  endfunction

  function automatic int codeword_blocks(bit codec);
    return codec ? 56 : 27;
  endfunction

  function automatic int parity_rows(bit codec);
    return codec ? 42 : 4;
  endfunction

  function automatic int beat_count(bit codec);
    return codec ? 57 : 7;
  endfunction

  function automatic int line_width(bit codec);
    return codec ? LANE_BITS : LANE10_BITS;
  endfunction

  function automatic int payload_rows(bit codec, int blocks);
    return codec ? blocks + 1 : (66 * blocks + ROW_BITS - 1) / ROW_BITS;
  endfunction

  function automatic int codeword_groups(bit codec, int blocks);
    int rows;
    rows = payload_rows(codec, blocks);
    if (parity_rows(codec) > rows) begin
      rows = parity_rows(codec);
    end
    return (rows + GROUP_ROWS - 1) / GROUP_ROWS;
  endfunction

  function automatic logic [11:0] make_tag(bit shortened, bit last, bit first, bit codec, int port, int beat);
    return {shortened, last, first, codec, 2'(port), 6'(beat)};
  endfunction

  // Flip exactly count distinct bits of a delimiter
  function automatic logic [65:0] error_mask(int count);
    logic [65:0] mask;
    int position;
    mask = '0;
    for (int i = 0; i < count; i++) begin
      do begin
        position = random_range(0, DELIMITER_BITS - 1);
      end while (mask[position]);
      mask[position] = 1'b1;
    end
    return mask;
  endfunction

  // Lowest window end in [from_end, to_end] within threshold of the pattern, or -1
  function automatic int earliest_match(ref bit line[$], input logic [65:0] pattern, input int threshold,
                                     input int from_end, input int to_end);
    logic [65:0] window;
    window = '0;
    for (int e = 0; e <= to_end && e < line.size(); e++) begin
      window = {line[e], window[65:1]};
      if (e >= DELIMITER_BITS - 1 && e >= from_end && $countones(window ^ pattern) <= threshold) begin
        return e;
      end
    end
    return -1;
  endfunction

  // Draw a pattern that stays far from its own small shifts, where preamble bits cannot help
  function automatic logic [65:0] random_pattern(int threshold);
    logic [65:0] pattern;
    bit close;
    int distance;
    do begin
      pattern = random_bits66();
      close = 1'b0;
      for (int shift = 1; shift <= 16; shift++) begin
        distance = $countones((pattern >> shift) ^ (pattern & ((66'h1 << (DELIMITER_BITS - shift)) - 1)));
        if (distance < 2 * threshold + 4) begin
          close = 1'b1;
        end
      end
    end while (close);
    return pattern;
  endfunction

  // Row groups under the guarantee rule, while nothing is returned
  class brx_pool;
    int held [PORTS];
    int free = GROUPS;

    // Grant port p one group, or refuse it
    function bit take(int p);
      int unused;
      unused = 0;
      for (int q = 0; q < PORTS; q++) begin
        if (q != p && held[q] < GUARANTEE) begin
          unused += GUARANTEE - held[q];
        end
      end
      if (held[p] < GUARANTEE || free > unused) begin
        held[p]++;
        free--;
        return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

  typedef class brx_burst;

  class brx_codeword;
    int port;
    bit codec;
    int index;
    int blocks;
    int rows;
    bit first;
    bit last;
    bit shortened;
    beat_t beat[$];
    int first_bit;
    int last_bit;
    int first_word;
    int last_word;
    fate_t fate = FATE_REQUIRED;
    cw_state_t state = CW_PENDING;
    bit voided;
    bit damaged;
    int bad_beats;
    int phase;
    int serial;
    brx_burst burst;
    realtime first_beat_time;
    realtime last_beat_time;
    realtime ready_low_time;
    bit ready_clear;

    function int groups();
      return codeword_groups(codec, blocks);
    endfunction

    function bit captured();
      return burst.captured_words > last_word;
    endfunction

    function realtime last_capture();
      return burst.capture[last_word];
    endfunction

    function realtime first_capture();
      return burst.capture[first_word];
    endfunction
  endclass

  class brx_grant;
    int port;
    bit codec;
    int length;
    logic [19:0] start;
    logic [19:0] stop;
    longint issue_edge;
    longint start_edge;
    longint stop_edge;
    longint burst_edge;
    longint taken_edge;
    longint must_take_edge = -1;
    bit taken;
    bit expect_miss;
    bit voided;
    brx_burst burst;

    function logic [63:0] descriptor();
      return {5'b0, codec, 2'(port), 16'(length - 1), stop, start};
    endfunction
  endclass

  class brx_burst;
    int port;
    bit codec;
    int length;
    int width;
    bit found;
    int errors;
    int threshold;
    logic [65:0] pattern;
    logic [39:0] word[$];
    int delimiter_end;
    int delimiter_word;
    int cut_word = -1;
    bit truncated;
    bit bad;
    bit voided;
    int phase;
    brx_codeword codeword[$];
    brx_grant grant;
    realtime start_time;
    realtime capture[];
    int captured_words;
    longint mark_edge = -1;
    realtime reset_time = -1.0;
    realtime release_time = -1.0;

    function new(int port, bit codec, int length, logic [65:0] pattern, int threshold);
      this.port = port;
      this.codec = codec;
      this.length = length;
      this.pattern = pattern;
      this.threshold = threshold;
      this.width = line_width(codec);
    endfunction

    // Build the line image. errors < 0 leaves no delimiter at all. A
    // delimiter_start of 0 or more places the delimiter's first bit at that
    // burst bit instead, and a negative one cuts that many delimiter bits off
    // the front, so no window lies wholly inside the burst. near_misses
    // starts the preamble with that many copies of the pattern, each with one
    // error more than the threshold and followed by one random bit, so that
    // their windows end at every offset in turn.
    function void build(int errors, int end_offset, int preamble_words, int trailer_words,
                        int delimiter_start = NO_START, int near_misses = 0);
      bit line[$];
      logic [65:0] delimiter;
      logic [65:0] near;
      int total_bits;
      int hit;
      int cut;
      int prefix;
      this.errors = errors;
      found = errors >= 0 && errors <= threshold;
      if (end_offset < 0) begin
        end_offset = random_range(0, width - 1);
      end
      prefix = near_misses * (DELIMITER_BITS + 1);
      delimiter_word = preamble_words + (codec ? 2 : 5) + (prefix + width - 1) / width;
      delimiter_end = delimiter_word * width + end_offset;
      cut = 0;
      if (delimiter_start != NO_START) begin
        cut = (delimiter_start < 0) ? -delimiter_start : 0;
        delimiter_end = delimiter_start + DELIMITER_BITS - 1;
        delimiter_word = delimiter_end / width;
        end_offset = delimiter_end % width;
        found = found && cut == 0;
      end

      // Draw preamble and delimiter until only the intended window matches
      bad = 1'b1;
      for (int attempt = 0; attempt < 64 && bad; attempt++) begin
        line.delete();
        for (int n = 0; n < near_misses; n++) begin
          near = pattern ^ error_mask(threshold + 1);
          for (int i = 0; i < DELIMITER_BITS; i++) begin
            line.push_back(near[i]);
          end
          push_random(line, 1);
        end
        push_random(line, delimiter_end - (DELIMITER_BITS - 1) + cut - prefix);
        delimiter = pattern ^ error_mask(errors < 0 ? 0 : errors);
        if (errors < 0) begin
          delimiter = random_bits66();
        end
        for (int i = cut; i < DELIMITER_BITS; i++) begin
          line.push_back(delimiter[i]);
        end
        if (found) begin
          bad = earliest_match(line, pattern, threshold, 0, delimiter_end) != delimiter_end;
        end else begin
          push_random(line, trailer_words * width + (width - 1 - end_offset));
          total_bits = line.size();
          bad = earliest_match(line, pattern, threshold, 0, total_bits - 1) != -1;
        end
      end

      // Append the codewords
      if (found) begin
        add_codewords(line);
        push_random(line, (width - line.size() % width) % width);
        push_random(line, trailer_words * width);
      end
      pack(line);
    endfunction

    function void push_random(ref bit line[$], input int count);
      logic [31:0] bits;
      for (int i = 0; i < count; i++) begin
        if (i % 32 == 0) begin
          bits = random32();
        end
        line.push_back(bits[i % 32]);
      end
    endfunction

    function void add_codewords(ref bit line[$]);
      int k;
      int count;
      int block;
      int quota;
      bit payload[$];
      logic [63:0] parity[$];
      logic [255:0] row;
      logic [63:0] parity_row;
      logic [31:0] bits;
      brx_codeword cw;
      k = codeword_blocks(codec);
      count = (length + k - 1) / k;
      block = block_bits(codec);
      for (int n = 0; n < count; n++) begin
        cw = new();
        cw.port = port;
        cw.codec = codec;
        cw.index = n;
        cw.burst = this;
        cw.blocks = (n < count - 1) ? k : length - k * (count - 1);
        cw.rows = payload_rows(codec, cw.blocks);
        cw.first = n == 0;
        cw.last = n == count - 1;
        cw.shortened = cw.blocks < k;
        cw.first_bit = line.size();

        // payload blocks
        payload.delete();
        quota = cw.blocks * block;
        for (int i = 0; i < quota; i++) begin
          if (i % 32 == 0) begin
            bits = random32();
          end
          payload.push_back(bits[i % 32]);
          line.push_back(bits[i % 32]);
        end

        // parity blocks or parity section
        parity.delete();
        for (int r = 0; r < parity_rows(codec); r++) begin
          parity_row = {random32(), random32()};
          parity.push_back(parity_row);
          if (!codec) begin
            bits = random32();
            line.push_back(bits[0]);
            line.push_back(bits[1]);
          end
          for (int i = 0; i < PARITY_BITS; i++) begin
            line.push_back(parity_row[i]);
          end
        end
        cw.last_bit = line.size() - 1;
        cw.first_word = cw.first_bit / width;
        cw.last_word = cw.last_bit / width;

        // expected beats
        for (int i = 0; i < beat_count(codec); i++) begin
          beat_t beat;
          row = '0;
          if (i < cw.rows) begin
            for (int j = 0; j < ROW_BITS; j++) begin
              if (ROW_BITS * i + j < payload.size()) begin
                row[j] = payload[ROW_BITS * i + j];
              end
            end
          end
          beat.payload = row;
          beat.parity = (i < parity_rows(codec)) ? parity[i] : '0;
          beat.tag = make_tag(cw.shortened, cw.last, cw.first, codec, port, i);
          cw.beat.push_back(beat);
        end
        codeword.push_back(cw);
      end
    endfunction

    function void pack(ref bit line[$]);
      logic [39:0] value;
      int words;
      words = (line.size() + width - 1) / width;
      word.delete();
      for (int w = 0; w < words; w++) begin
        value = random_bits40();
        for (int j = 0; j < width; j++) begin
          if (w * width + j < line.size()) begin
            value[j] = line[w * width + j];
          end
        end
        word.push_back(value);
      end
      capture = new[words];
    endfunction

    // Let burst-valid fall after the given number of payload blocks
    function void truncate_after_blocks(int blocks);
      int last_bit;
      last_bit = codeword[0].first_bit + blocks * block_bits(codec) - 1;
      truncate_at_word(last_bit / width + 1);
    endfunction

    // Let burst-valid fall at the given word. Only the codeword that is still
    // open there is aborted, and every codeword whose last word was sent
    // before it is handed off as if the burst had run on.
    function void truncate_at_word(int index);
      cut_word = index;
      truncated = 1'b1;
      foreach (codeword[i]) begin
        if (codeword[i].last_word >= cut_word) begin
          codeword[i].fate = FATE_ABORTED;
        end
      end
    endfunction

    function int words();
      return (cut_word >= 0) ? cut_word : word.size();
    endfunction

    // Window (after, by] of the core_clk edge at which STATUS bit 20+p falls for this burst, and its cause.
    // reset_time is the assertion of rx_rst_nN that cut the burst, if one did.
    function burst_end_t state_end(real core, real lane, output realtime after, output realtime by);
      burst_end_t cause;
      realtime written;
      int last;
      cause = END_OPEN;
      after = 1.0e15;
      by = 1.0e15;
      last = codeword[codeword.size() - 1].last_word;

      // complete at C+6 of the word that holds the last parity row's last bit
      if ((cut_word < 0 || cut_word > last) && captured_words > last) begin
        written = capture[last] + lane;
        after = written + 6.0 * core;
        by = written + 7.0 * core;
        cause = END_COMPLETE;
      end

      // truncated at C+5 of the first word with burst-valid 0, captured one lane cycle after the last one sent
      if (cut_word > 0 && cut_word <= last && captured_words >= cut_word) begin
        written = capture[cut_word - 1] + 2.0 * lane;
        after = written + 5.0 * core;
        by = written + 6.0 * core;
        cause = END_TRUNCATED;
      end

      // lane reset, at the edge at which STATUS bit 8+p rises
      if (reset_time >= 0.0 && reset_time + 2.0 * lane + 3.0 * core <= by) begin
        if (reset_time + lane + 2.0 * core < after) begin
          after = reset_time + lane + 2.0 * core;
        end
        by = reset_time + 2.0 * lane + 3.0 * core;
        cause = END_LANE_RESET;
      end
      return cause;
    endfunction

    // STATUS bit 20+p in a read taken at the core_clk edge at time t. mark_time is the edge at which
    // mk_valid[p] was sampled 1, or negative while the mark is still due.
    function read_value_t state_bit(realtime t, realtime mark_time, real core, real lane);
      realtime written;
      realtime after;
      realtime by;
      realtime margin;
      margin = 0.01 * core;
      if (!found || captured_words <= delimiter_word) begin
        return READ_LOW;
      end

      // The bit rises at the mark edge, three edges before mk_valid is sampled. A read taken at that edge
      // returns the old value.
      if (mark_time >= 0.0) begin
        if (t < mark_time - 3.0 * core + margin) begin
          return READ_LOW;
        end
      end else begin
        written = capture[delimiter_word] + lane;
        if (t < written + 5.0 * core + margin) begin
          return READ_LOW;
        end
        if (t < written + 6.0 * core + margin) begin
          return READ_EITHER;
        end
      end

      // fall
      void'(state_end(core, lane, after, by));
      if (t < after + margin) begin
        return READ_HIGH;
      end
      if (t > by + margin) begin
        return READ_LOW;
      end
      return READ_EITHER;
    endfunction
  endclass

endpackage
