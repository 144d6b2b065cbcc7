// Delimiter search
module brx_delimiter_search
  import brx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,
  input  logic [DELIMITER_BITS-1:0] pattern10,
  input  logic [DELIMITER_BITS-1:0] pattern25,
  input  logic [3:0]                threshold10,
  input  logic [3:0]                threshold25,
  input  logic                      word_valid,
  input  logic [LANE_BITS-1:0]      word_data,
  input  logic                      word_burst,
  input  logic                      next_codec,
  input  logic                      armed,
  input  logic                      window_open,
  output logic                      hit_valid,
  output logic [5:0]                hit_offset,
  output logic                      delay_valid,
  output logic [LANE_BITS-1:0]      delay_data,
  output logic                      delay_burst
);

  localparam int HISTORY_BITS = DELIMITER_BITS - 1;
  localparam int STREAM_BITS = HISTORY_BITS + LANE_BITS;
  localparam int SLICES = 2;
  localparam int SLICE_BITS = DELIMITER_BITS / SLICES;
  localparam int TRIPLES = SLICE_BITS / 3;
  localparam int PATTERN_TRIPLES = DELIMITER_BITS / 3;
  localparam int COUNT_BITS = $clog2(SLICE_BITS + 1);
  localparam int COLUMN_BITS = 2 * TRIPLES;
  localparam int ADDER_LEVELS = adder_levels();
  localparam int KEPT_BITS = 4;
  localparam int SUM_BITS = KEPT_BITS + $clog2(SLICES);
  localparam int TREE_LEVELS = 6;
  localparam int TREE_LEAVES = 1 << TREE_LEVELS;

  // selected pattern
  logic [DELIMITER_BITS-1:0]  pattern;
  logic                       codec;

  // stage 1 (gated clock)
  logic                       stage_clk;
  logic [HISTORY_BITS-1:0]    history10;
  logic [HISTORY_BITS-1:0]    history25;
  logic [HISTORY_BITS-1:0]    history;
  logic [6:0]                 burst_bits10;
  logic [6:0]                 burst_bits25;
  logic [6:0]                 burst_bits;
  logic [KEPT_BITS-1:0]       slice_count [SEARCH_OFFSETS][SLICES];
  logic [SEARCH_OFFSETS-1:0]  tested;
  logic [3:0]                 threshold;
  logic [LANE_BITS-1:0]       stage_data;
  logic                       stage_burst;

  // stage 1 valid (free-running clock)
  logic                       stage_valid;

  // stage 1 inputs
  logic                       stage_enable;
  logic [HISTORY_BITS-1:0]    history10_next;
  logic [HISTORY_BITS-1:0]    history25_next;
  logic [6:0]                 burst_bits10_next;
  logic [6:0]                 burst_bits25_next;
  logic [STREAM_BITS-1:0]     stream;
  logic [STREAM_BITS-3:0]     stream_parity;
  logic [PATTERN_TRIPLES-1:0] pattern_parity;
  logic [TRIPLES-1:0]         triple_sum [SEARCH_OFFSETS][SLICES];
  logic [TRIPLES-1:0]         triple_carry [SEARCH_OFFSETS][SLICES];
  logic [COUNT_BITS-1:0]      slice_next [SEARCH_OFFSETS][SLICES];
  logic [SEARCH_OFFSETS-1:0]  slice_over;
  logic [SEARCH_OFFSETS-1:0]  tested_next;
  logic [6:0]                 burst_bits10_added;
  logic [6:0]                 burst_bits25_added;

  // stage 2 inputs
  logic [SUM_BITS-1:0]        mismatches [SEARCH_OFFSETS];
  logic [SEARCH_OFFSETS-1:0]  match;
  logic                       node_valid [TREE_LEVELS+1][TREE_LEAVES];
  logic [5:0]                 node_index [TREE_LEVELS+1][TREE_LEAVES];

  // Find a column height of the slice adder tree before a level. Column w
  // holds bits of weight 2^w. Each level feeds every column's bits, three at
  // a time, into full adders whose carries move one column up.
  function automatic int column_height(int level, int weight);
    int height;
    int below;
    if (level == 0) begin
      return (weight < 2) ? TRIPLES : 0;
    end
    height = column_height(level - 1, weight);
    below = (weight > 0) ? column_height(level - 1, weight - 1) : 0;
    return height - 2 * (height / 3) + below / 3;
  endfunction

  // Count levels until every column is down to two bits
  function automatic int adder_levels();
    int levels;
    int tallest;
    levels = 0;
    tallest = TRIPLES;
    while (tallest > 2) begin
      levels++;
      tallest = 0;
      for (int w = 0; w < COUNT_BITS; w++) begin
        if (column_height(levels, w) > tallest) begin
          tallest = column_height(levels, w);
        end
      end
    end
    return levels;
  endfunction

  // Gate stage 1 on words and codec changes
  assign stage_enable = word_valid | rst | (next_codec != codec);

  brx_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_enable),
    .test_enable(test_mode),
    .gclk       (stage_clk)
  );

  // Copy the head codec and select its pattern. Both load from the grant
  // queue's next head, so they change in the same cycle as the head codec
  // and stay off the head codec's fan-out.
  always_ff @(posedge clk) begin
    codec <= next_codec;
    pattern <= (next_codec == CODEC25) ? pattern25 : pattern10;
  end

  // Line up history and word
  assign stream = {word_data, history};

  // Share triple parities
  for (genvar i = 0; i < STREAM_BITS - 2; i++) begin : g_stream_parity
    assign stream_parity[i] = ^stream[i +: 3];
  end

  for (genvar t = 0; t < PATTERN_TRIPLES; t++) begin : g_pattern_parity
    assign pattern_parity[t] = ^pattern[3*t +: 3];
  end

  // Count mismatches per window slice
  for (genvar k = 0; k < SEARCH_OFFSETS; k++) begin : g_window
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic [COUNT_BITS-1:0] sum_row;
      logic [COUNT_BITS-1:0] carry_row;

      // The first adder level takes the mismatch bits three at a time. Its
      // sum is the parity of three stream bits and three pattern bits, which
      // every window shares, so only its carry needs the mismatch bits.
      for (genvar t = 0; t < TRIPLES; t++) begin : g_triple
        localparam int FIRST = s * SLICE_BITS + 3 * t;
        logic [2:0] mismatch;

        assign mismatch = stream[k + FIRST +: 3] ^ pattern[FIRST +: 3];
        assign triple_sum[k][s][t] = stream_parity[k + FIRST] ^ pattern_parity[FIRST / 3];
        assign triple_carry[k][s][t] = (mismatch[0] ^ mismatch[1]) ? mismatch[2] : mismatch[0];
      end

      // Reduce the columns with full adders. A column with n adders feeds
      // adder i from its bits i, i + n and i + 2n. The sums go to the bottom
      // of the column, then the bits left over, then the carries from below.
      for (genvar level = 0; level <= ADDER_LEVELS; level++) begin : g_level
        logic [COLUMN_BITS-1:0] column [COUNT_BITS];

        if (level == 0) begin : g_input
          for (genvar w = 0; w < COUNT_BITS; w++) begin : g_column
            assign column[w] = (w == 0) ? COLUMN_BITS'(triple_sum[k][s])
                             : (w == 1) ? COLUMN_BITS'(triple_carry[k][s])
                             : '0;
          end
        end else begin : g_adders
          logic [COLUMN_BITS-1:0] carry [COUNT_BITS];

          for (genvar w = 0; w < COUNT_BITS; w++) begin : g_column
            localparam int HEIGHT = column_height(level - 1, w);
            localparam int ADDERS = HEIGHT / 3;
            localparam int LEFT = HEIGHT - 3 * ADDERS;
            localparam logic [COLUMN_BITS-1:0] MASK = (COLUMN_BITS'(1) << ADDERS) - 1'b1;
            logic [COLUMN_BITS-1:0] previous;
            logic [COLUMN_BITS-1:0] first;
            logic [COLUMN_BITS-1:0] second;
            logic [COLUMN_BITS-1:0] third;
            logic [COLUMN_BITS-1:0] propagate;
            logic [COLUMN_BITS-1:0] sum;
            logic [COLUMN_BITS-1:0] carry_in;

            assign previous = g_level[level-1].column[w];
            assign first = previous & MASK;
            assign second = (previous >> ADDERS) & MASK;
            assign third = (previous >> (2 * ADDERS)) & MASK;
            assign propagate = first ^ second;
            assign sum = propagate ^ third;
            assign carry[w] = (propagate & third) | (~propagate & first);

            if (w == 0) begin : g_bottom
              assign carry_in = '0;
            end else begin : g_upper
              assign carry_in = carry[w-1];
            end

            assign column[w] = sum | ((previous >> (3 * ADDERS)) << ADDERS) | (carry_in << (ADDERS + LEFT));
          end
        end
      end

      // Add the last two rows
      for (genvar w = 0; w < COUNT_BITS; w++) begin : g_output
        assign sum_row[w] = g_level[ADDER_LEVELS].column[w][0];
        assign carry_row[w] = g_level[ADDER_LEVELS].column[w][1];
      end

      assign slice_next[k][s] = sum_row + carry_row;
    end
  end

  // A slice count above 15 exceeds every threshold, so the window is dropped
  // here and only the low four bits of each count are registered.
  always_comb begin
    for (int k = 0; k < SEARCH_OFFSETS; k++) begin
      slice_over[k] = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        slice_over[k] = slice_over[k] || (slice_next[k][s] >= COUNT_BITS'(1 << KEPT_BITS));
      end
    end
  end

  // Select windows inside the burst
  always_comb begin
    for (int k = 0; k < SEARCH_OFFSETS; k++) begin
      tested_next[k] = armed
                    && word_burst
                    && (burst_bits >= 7'(HISTORY_BITS - k))
                    && ((codec == CODEC25) || (k < LANE10_BITS))
                    && !slice_over[k];
    end
  end

  assign burst_bits10_added = burst_bits10 + 7'(LANE10_BITS);
  assign burst_bits25_added = burst_bits25 + 7'(LANE_BITS);

  // Step each codec's history and burst bit count
  // Each codec keeps its own, because the words at the start of a burst can
  // be read before its grant heads the queue. The pair for the next head
  // codec is selected ahead of the register, which keeps the selection off
  // the comparators.
  always_comb begin
    history10_next = history10;
    history25_next = history25;
    burst_bits10_next = burst_bits10;
    burst_bits25_next = burst_bits25;
    if (word_valid && !word_burst) begin
      burst_bits10_next = '0;
      burst_bits25_next = '0;
    end else if (word_valid) begin
      burst_bits10_next = (burst_bits10_added > 7'(DELIMITER_BITS)) ? 7'(DELIMITER_BITS) : burst_bits10_added;
      burst_bits25_next = (burst_bits25_added > 7'(DELIMITER_BITS)) ? 7'(DELIMITER_BITS) : burst_bits25_added;
    end
    if (word_valid) begin
      history10_next = {word_data[LANE10_BITS-1:0], history10[HISTORY_BITS-1:LANE10_BITS]};
      history25_next = {word_data, history25[HISTORY_BITS-1:LANE_BITS]};
    end
  end

  // Register stage 1 control. The word_valid terms are needed because
  // test_mode and codec changes can open the gate.
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      burst_bits10 <= '0;
      burst_bits25 <= '0;
      burst_bits <= '0;
      tested <= '0;
      stage_burst <= 1'b0;
    end else begin
      tested <= tested_next;
      stage_burst <= word_burst;
      burst_bits10 <= burst_bits10_next;
      burst_bits25 <= burst_bits25_next;
      burst_bits <= (next_codec == CODEC25) ? burst_bits25_next : burst_bits10_next;
    end
  end

  // History is kept across bursts. A window that reaches back before the
  // first burst word is never tested, because its burst bit count is too
  // small.
  always_ff @(posedge stage_clk) begin
    for (int k = 0; k < SEARCH_OFFSETS; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        slice_count[k][s] <= slice_next[k][s][KEPT_BITS-1:0];
      end
    end
    threshold <= (codec == CODEC25) ? threshold25 : threshold10;
    stage_data <= word_data;
    history10 <= history10_next;
    history25 <= history25_next;
    history <= (next_codec == CODEC25) ? history25_next : history10_next;
  end

  // Qualify stage 1 on the free-running clock
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= word_valid;
    end
  end

  // Sum slices and compare
  always_comb begin
    for (int k = 0; k < SEARCH_OFFSETS; k++) begin
      mismatches[k] = '0;
      for (int s = 0; s < SLICES; s++) begin
        mismatches[k] = mismatches[k] + SUM_BITS'(slice_count[k][s]);
      end
      match[k] = stage_valid && tested[k] && window_open && (mismatches[k] <= SUM_BITS'(threshold));
    end
  end

  // Find the lowest match in a tree
  always_comb begin
    for (int i = 0; i < TREE_LEAVES; i++) begin
      node_valid[0][i] = (i < SEARCH_OFFSETS) ? match[i % SEARCH_OFFSETS] : 1'b0;
      node_index[0][i] = '0;
    end
    for (int level = 1; level <= TREE_LEVELS; level++) begin
      for (int i = 0; i < TREE_LEAVES; i++) begin
        if (i < (TREE_LEAVES >> level)) begin
          node_valid[level][i] = node_valid[level-1][2*i] || node_valid[level-1][2*i+1];
          if (node_valid[level-1][2*i]) begin
            node_index[level][i] = node_index[level-1][2*i];
          end else begin
            node_index[level][i] = node_index[level-1][2*i+1] | 6'(1 << (level - 1));
          end
        end else begin
          node_valid[level][i] = 1'b0;
          node_index[level][i] = '0;
        end
      end
    end
  end

  // Register stage 2 control
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_valid <= 1'b0;
      delay_valid <= 1'b0;
      delay_burst <= 1'b0;
    end else begin
      hit_valid <= node_valid[TREE_LEVELS][0];
      delay_valid <= stage_valid;
      delay_burst <= stage_burst;
    end
  end

  // Register stage 2 data
  always_ff @(posedge clk) begin
    hit_offset <= node_index[TREE_LEVELS][0];
    delay_data <= stage_data;
  end

endmodule
