// Payload row packer
module brx_packer
  import brx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,

  input  logic                    item_valid [PORTS],
  input  logic                    item_parity [PORTS],
  input  logic [BLOCK25_BITS-1:0] item_data [PORTS],
  input  logic                    item_codec [PORTS],
  input  logic                    item_first [PORTS],
  input  logic                    item_last [PORTS],
  input  logic                    item_cw_first [PORTS],
  input  logic                    item_cw_last [PORTS],
  input  logic                    item_shortened [PORTS],
  input  logic                    abort [PORTS],
  output logic                    abort_out [PORTS],

  output logic                    row_valid,
  output logic [1:0]              row_port,
  output logic [5:0]              row_index,
  output logic [ROW_BITS-1:0]     row_data,
  output logic                    row_last,
  output logic                    row_codec,
  output logic                    row_cw_first,
  output logic                    row_cw_last,
  output logic                    row_shortened,
  input  logic                    row_ready,

  output logic                    parity_valid [PORTS],
  output logic [PARITY_BITS-1:0]  parity_data [PORTS],
  output logic [5:0]              parity_index [PORTS],
  output logic                    parity_last [PORTS],
  output logic                    parity_tail [PORTS],
  input  logic                    parity_pop [PORTS],
  output logic [3:0]              parity_depth_max
);

  localparam int SLICE_BITS = 64;
  localparam int ROW_SLICES = ROW_BITS / SLICE_BITS;
  localparam int BLOCK_SLICES = (BLOCK25_BITS + SLICE_BITS - 1) / SLICE_BITS;
  localparam int COARSE_BITS = BLOCK25_BITS + (ROW_SLICES - 1) * SLICE_BITS;
  localparam int COARSE_SLICES = (COARSE_BITS + SLICE_BITS - 1) / SLICE_BITS;
  localparam int WINDOW_SLICES = 2 * ROW_SLICES;
  localparam int FILL_BITS = $clog2(ROW_BITS);
  localparam int PAYLOAD_POINTER_BITS = $clog2(PAYLOAD_QUEUE_DEPTH);
  localparam int PARITY_POINTER_BITS = $clog2(PARITY_QUEUE_DEPTH);
  localparam int ROW_SLOTS = 2;

  // Fill offset steps modulo the row width
  localparam logic [FILL_BITS-1:0] STEP10 = FILL_BITS'(BLOCK10_BITS % ROW_BITS);
  localparam logic [FILL_BITS-1:0] STEP25 = FILL_BITS'(BLOCK25_BITS % ROW_BITS);
  localparam logic [FILL_BITS-1:0] LIMIT10 = FILL_BITS'(ROW_BITS - BLOCK10_BITS);

  // Bits kept from a 10G block
  localparam logic [BLOCK_SLICES*SLICE_BITS-1:0] KEEP10 = (BLOCK_SLICES*SLICE_BITS)'({BLOCK10_BITS{1'b1}});

  typedef struct packed {
    logic [BLOCK25_BITS-1:0] data;
    logic                    codec;
    logic                    first;
    logic                    last;
    logic                    cw_first;
    logic                    cw_last;
    logic                    shortened;
  } block_t;

  typedef struct packed {
    logic [PARITY_BITS-1:0] data;
    logic [5:0]             index;
    logic                   last;
    logic                   tail;
  } parity_t;

  typedef struct packed {
    logic [5:0] index;
    logic       last;
    logic       tail;
  } parity_tag_t;

  typedef struct packed {
    logic [1:0]          port;
    logic [5:0]          index;
    logic [ROW_BITS-1:0] data;
    logic                last;
    logic                codec;
    logic                cw_first;
    logic                cw_last;
    logic                shortened;
  } row_t;

  // aborts
  logic                            flush [PORTS];
  logic                            abort_wait [PORTS];

  // payload queues
  block_t                          payload_memory [PORTS][PAYLOAD_QUEUE_DEPTH];
  logic [PAYLOAD_POINTER_BITS-1:0] payload_write [PORTS];
  logic [PAYLOAD_POINTER_BITS-1:0] payload_read [PORTS];
  logic [PAYLOAD_POINTER_BITS:0]   payload_count [PORTS];
  logic                            payload_push [PORTS];
  logic                            payload_pop [PORTS];
  block_t                          payload_head [PORTS];

  // parity queues
  parity_t                         parity_memory [PORTS][PARITY_QUEUE_DEPTH];
  logic [PARITY_POINTER_BITS-1:0]  parity_write [PORTS];
  logic [PARITY_POINTER_BITS-1:0]  parity_read [PORTS];
  logic [PARITY_POINTER_BITS:0]    parity_count [PORTS];
  logic [5:0]                      parity_next_index [PORTS];
  logic [PARITY_POINTER_BITS-1:0]  parity_closed [PORTS];
  logic [PARITY_POINTER_BITS-1:0]  parity_closed_next [PORTS];
  logic [PARITY_POINTER_BITS:0]    parity_kept [PORTS];
  logic [PARITY_POINTER_BITS:0]    parity_kept_next [PORTS];
  logic                            parity_push [PORTS];
  logic                            parity_take [PORTS];
  logic                            parity_deeper;
  parity_tag_t                     parity_head [PORTS];

  // arbiter and per-port fill state
  logic [PORTS-1:0]                request;
  logic [1:0]                      last_grant;
  logic [1:0]                      pick;
  logic                            pick_valid;
  logic                            grant;
  block_t                          pick_block;
  logic [FILL_BITS-1:0]            pick_fill;
  logic                            pick_complete;
  logic                            pick_extra;
  logic [FILL_BITS-1:0]            fill [PORTS];
  logic [5:0]                      row_base [PORTS];

  // stage A
  logic                            a_valid;
  logic [1:0]                      a_port;
  logic [BLOCK25_BITS-1:0]         a_data;
  logic                            a_slice_codec [1:BLOCK_SLICES-1];
  logic [1:0]                      a_coarse [COARSE_SLICES];
  logic [5:0]                      a_fine;
  logic                            a_last;
  logic                            a_complete;
  logic                            a_extra;
  logic [5:0]                      a_row;
  logic                            a_codec;
  logic                            a_cw_first;
  logic                            a_cw_last;
  logic                            a_shortened;

  // stage B
  logic                            b_valid;
  logic [1:0]                      b_port;
  logic [COARSE_BITS-1:0]          b_data;
  logic [5:0]                      b_fine [WINDOW_SLICES];
  logic [1:0]                      b_slice_port [ROW_SLICES];
  logic                            b_slice_second [ROW_SLICES];
  logic                            b_slice_last [ROW_SLICES];
  logic                            b_slice_complete [ROW_SLICES];
  logic                            b_second;
  logic                            b_last;
  logic                            b_complete;
  logic                            b_extra;
  logic [5:0]                      b_row;
  logic                            b_codec;
  logic                            b_cw_first;
  logic                            b_cw_last;
  logic                            b_shortened;

  // aligner datapath
  logic [SLICE_BITS-1:0]           block_slice [BLOCK_SLICES];
  logic [SLICE_BITS-1:0]           spread [COARSE_SLICES + 3];
  logic [COARSE_BITS-1:0]          coarse;
  logic [WINDOW_SLICES*SLICE_BITS-1:0] b_wide;
  logic [WINDOW_SLICES*SLICE_BITS-1:0] window;
  logic [ROW_BITS-1:0]             row_next;
  logic [ROW_BITS-1:0]             partial_next;
  logic [ROW_BITS-1:0]             partial [PORTS];
  logic                            partial_enable [PORTS];
  logic                            partial_clock [PORTS];

  // row skid buffer
  row_t                            slot [ROW_SLOTS];
  logic                            slot_live [ROW_SLOTS];
  logic                            slot_write;
  logic                            slot_read;
  logic                            slot_read_data;
  logic [1:0]                      slot_count;
  logic [1:0]                      slot_count_next;
  logic                            row_push;
  logic                            row_pop;
  row_t                            row_in;

  // flow control
  logic                            stall;
  logic                            first_of_pair;
  logic                            hold;
  logic                            emit;

  // Stall while the skid buffer holds two rows, and hold A and B for the
  // second row of a pair. Both come from registers, so row_ready never
  // reaches the aligner.
  assign first_of_pair = b_valid & b_extra & ~b_second;
  assign hold = stall | first_of_pair;
  assign emit = b_valid & (b_second | b_complete | b_last);

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    block_t                         payload_item;
    parity_t                        parity_item;
    logic [PARITY_POINTER_BITS-1:0] parity_next_read;
    parity_tag_t                    parity_after_tag;
    parity_tag_t                    parity_item_tag;
    logic [ROW_BITS-1:0]            partial_row;

    // Register abort before it flushes anything. The burst sync sends at
    // most one item in the abort cycle and none in the next, so flushing a
    // cycle later drops the same items.
    always_ff @(posedge clk) begin
      if (rst) begin
        flush[p] <= 1'b0;
      end else begin
        flush[p] <= abort[p];
      end
    end

    // Pass the abort on once the parity rows of complete codewords have left.
    // The buffer releases the open codeword it holds unless that one is
    // complete, so a complete codeword must have all its rows in the buffer
    // by then.
    always_ff @(posedge clk) begin
      if (rst) begin
        abort_wait[p] <= 1'b0;
        abort_out[p] <= 1'b0;
      end else begin
        abort_wait[p] <= (flush[p] || abort_wait[p]) && (parity_kept_next[p] != '0);
        abort_out[p] <= (flush[p] || abort_wait[p]) && (parity_kept_next[p] == '0);
      end
    end

    // Sort items
    assign payload_push[p] = item_valid[p] & ~item_parity[p];
    assign parity_push[p] = item_valid[p] & item_parity[p];
    assign payload_pop[p] = grant & (pick == 2'(p));
    assign parity_take[p] = parity_pop[p] & parity_valid[p];

    // Queue payload blocks
    assign payload_item.data = item_data[p];
    assign payload_item.codec = item_codec[p];
    assign payload_item.first = item_first[p];
    assign payload_item.last = item_last[p];
    assign payload_item.cw_first = item_cw_first[p];
    assign payload_item.cw_last = item_cw_last[p];
    assign payload_item.shortened = item_shortened[p];

    always_ff @(posedge clk) begin
      if (payload_push[p]) begin
        payload_memory[p][payload_write[p]] <= payload_item;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || flush[p]) begin
        payload_write[p] <= '0;
        payload_read[p] <= '0;
        payload_count[p] <= '0;
      end else begin
        if (payload_push[p]) begin
          payload_write[p] <= payload_write[p] + 1'b1;
        end
        if (payload_pop[p]) begin
          payload_read[p] <= payload_read[p] + 1'b1;
        end
        if (payload_push[p] && !payload_pop[p]) begin
          payload_count[p] <= payload_count[p] + 1'b1;
        end else if (!payload_push[p] && payload_pop[p]) begin
          payload_count[p] <= payload_count[p] - 1'b1;
        end
      end
    end

    assign payload_head[p] = payload_memory[p][payload_read[p]];
    assign request[p] = (payload_count[p] != '0) & ~flush[p] & ~abort_wait[p];

    // Queue parity rows
    assign parity_item.data = item_data[p][PARITY_BITS-1:0];
    assign parity_item.index = parity_next_index[p];
    assign parity_item.last = item_last[p];

    // Mark a codeword's last two parity rows
    assign parity_item.tail = item_last[p]
                           || (parity_next_index[p] == (item_codec[p] ? 6'(PARITY_ROWS25 - 2) : 6'(PARITY_ROWS10 - 2)));

    always_ff @(posedge clk) begin
      if (parity_push[p]) begin
        parity_memory[p][parity_write[p]] <= parity_item;
      end
    end

    // Track the rows of complete codewords. parity_closed is the write
    // pointer behind the newest last row, or the read pointer once those rows
    // have left, and parity_kept counts the rows in front of it.
    always_comb begin
      if (parity_push[p] && item_last[p]) begin
        parity_closed_next[p] = parity_write[p] + 1'b1;
        parity_kept_next[p] = parity_take[p] ? parity_count[p] : parity_count[p] + 1'b1;
      end else if (parity_take[p] && parity_kept[p] == '0) begin
        parity_closed_next[p] = parity_next_read;
        parity_kept_next[p] = '0;
      end else begin
        parity_closed_next[p] = parity_closed[p];
        parity_kept_next[p] = parity_kept[p] - (PARITY_POINTER_BITS+1)'(parity_take[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        parity_closed[p] <= '0;
        parity_kept[p] <= '0;
      end else begin
        parity_closed[p] <= parity_closed_next[p];
        parity_kept[p] <= parity_kept_next[p];
      end
    end

    // Cut the queue back to the complete codewords on a flush. Their rows
    // drain as usual, and only the open codeword's rows are dropped.
    always_ff @(posedge clk) begin
      if (rst) begin
        parity_write[p] <= '0;
        parity_read[p] <= '0;
        parity_count[p] <= '0;
        parity_valid[p] <= 1'b0;
        parity_next_index[p] <= '0;
      end else if (flush[p]) begin
        parity_write[p] <= parity_closed_next[p];
        parity_count[p] <= parity_kept_next[p];
        parity_valid[p] <= (parity_kept_next[p] != '0);
        parity_next_index[p] <= '0;
        if (parity_take[p]) begin
          parity_read[p] <= parity_next_read;
        end
      end else begin
        if (parity_push[p]) begin
          parity_write[p] <= parity_write[p] + 1'b1;
        end
        if (parity_push[p] && item_last[p]) begin
          parity_next_index[p] <= '0;
        end else if (parity_push[p]) begin
          parity_next_index[p] <= parity_next_index[p] + 1'b1;
        end
        if (parity_take[p]) begin
          parity_read[p] <= parity_next_read;
        end
        if (parity_push[p] && !parity_take[p]) begin
          parity_count[p] <= parity_count[p] + 1'b1;
          parity_valid[p] <= 1'b1;
        end else if (!parity_push[p] && parity_take[p]) begin
          parity_count[p] <= parity_count[p] - 1'b1;
          parity_valid[p] <= parity_count[p] != 1;
        end
      end
    end

    // Keep the head's index and last flag in a register, as the buffer
    // decides on them. A pop reloads them from the entry behind, or from the
    // pushed item when the queue runs empty, so the pop only steers a small
    // multiplexer. The data is read from the queue by the read pointer.
    assign parity_next_read = parity_read[p] + 1'b1;
    assign parity_after_tag = {parity_memory[p][parity_next_read].index, parity_memory[p][parity_next_read].last,
                               parity_memory[p][parity_next_read].tail};
    assign parity_item_tag = {parity_item.index, parity_item.last, parity_item.tail};

    always_ff @(posedge clk) begin
      if (parity_take[p] && parity_count[p] != 1) begin
        parity_head[p] <= parity_after_tag;
      end else if (parity_push[p] && (!parity_valid[p] || parity_take[p])) begin
        parity_head[p] <= parity_item_tag;
      end
    end

    assign parity_data[p] = parity_memory[p][parity_read[p]].data;
    assign parity_index[p] = parity_head[p].index;
    assign parity_last[p] = parity_head[p].last;
    assign parity_tail[p] = parity_head[p].tail;

    // Check queue depths
    always_ff @(posedge clk) begin
      if (!rst && !flush[p]) begin
        assert (!(payload_push[p] && !payload_pop[p] && payload_count[p] == (PAYLOAD_POINTER_BITS+1)'(PAYLOAD_QUEUE_DEPTH)));
        assert (!(parity_push[p] && !parity_take[p] && parity_count[p] == (PARITY_POINTER_BITS+1)'(PARITY_QUEUE_DEPTH)));
      end
      if (!rst) begin
        assert (!(flush[p] && item_valid[p]));
      end
    end

    // Advance fill offset and row count at the grant
    always_ff @(posedge clk) begin
      if (rst || flush[p]) begin
        fill[p] <= '0;
        row_base[p] <= '0;
      end else if (payload_pop[p] && pick_block.last) begin
        fill[p] <= '0;
        row_base[p] <= '0;
      end else if (payload_pop[p]) begin
        fill[p] <= pick_fill + (pick_block.codec ? STEP25 : STEP10);
        row_base[p] <= row_base[p] + 6'(pick_complete);
      end
    end

    // Gate the partial row on its own blocks
    assign partial_enable[p] = rst | flush[p] | (~stall & b_valid & ~b_second & (b_port == 2'(p)));

    brx_clock_gate u_partial_gate (
      .clk        (clk),
      .enable     (partial_enable[p]),
      .test_enable(test_mode),
      .gclk       (partial_clock[p])
    );

    // Clear the partial row on reset and abort. Blocks are ORed into it, so it
    // must hold zeros above the fill offset.
    always_ff @(posedge partial_clock[p]) begin
      if (rst || flush[p]) begin
        partial_row <= '0;
      end else begin
        partial_row <= partial_next;
      end
    end

    assign partial[p] = partial_row;

  end

  // Track deepest parity queue. A count grows by at most one per cycle, so the
  // maximum steps by one and needs no comparison tree across the ports.
  always_comb begin
    parity_deeper = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (4'(parity_count[p]) > parity_depth_max) begin
        parity_deeper = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_depth_max <= '0;
    end else if (parity_deeper) begin
      parity_depth_max <= parity_depth_max + 1'b1;
    end
  end

  // Pick next port round robin
  always_comb begin
    pick = last_grant;
    pick_valid = 1'b0;
    for (int step = PORTS; step >= 1; step--) begin
      if (request[2'(last_grant + 2'(step))]) begin
        pick = 2'(last_grant + 2'(step));
        pick_valid = 1'b1;
      end
    end
  end

  assign grant = pick_valid & ~hold;
  assign pick_block = payload_head[pick];
  assign pick_fill = fill[pick];

  // Find the rows a block completes. A 25G block is wider than a row, so it
  // always completes one and spills into the next.
  assign pick_complete = pick_block.codec | (pick_fill >= LIMIT10);
  assign pick_extra = pick_block.last & (pick_block.codec | (pick_fill > LIMIT10));

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= '0;
    end else if (grant) begin
      last_grant <= pick;
    end
  end

  // Register the picked block (stage A)
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else if (!hold) begin
      a_valid <= pick_valid;
    end else if (flush[a_port]) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && pick_valid) begin
      a_port <= pick;
      a_data <= pick_block.data;
      a_fine <= pick_fill[5:0];
      a_last <= pick_block.last;
      a_complete <= pick_complete;
      a_extra <= pick_extra;
      a_row <= row_base[pick];
      a_codec <= pick_block.codec;
      a_cw_first <= pick_block.cw_first;
      a_cw_last <= pick_block.cw_last;
      a_shortened <= pick_block.shortened;
    end
  end

  // Clear the unused bits of a 10G block
  assign block_slice[0] = a_data[SLICE_BITS-1:0];
  for (genvar slice = 1; slice < BLOCK_SLICES; slice++) begin : g_block_slice
    localparam int WIDTH = (slice == BLOCK_SLICES - 1) ? BLOCK25_BITS - slice * SLICE_BITS : SLICE_BITS;
    logic [SLICE_BITS-1:0] raw;
    logic                  codec;

    // Copy the controls per 64-bit slice. They are kept because synthesis
    // would otherwise merge the copies into one register that drives the row.
    (* keep *)
    always_ff @(posedge clk) begin
      if (!hold && pick_valid) begin
        codec <= pick_block.codec;
      end
    end

    assign a_slice_codec[slice] = codec;
    assign raw = SLICE_BITS'(a_data[slice*SLICE_BITS +: WIDTH]);
    assign block_slice[slice] = a_slice_codec[slice] ? raw : raw & KEEP10[slice*SLICE_BITS +: SLICE_BITS];
  end

  // Shift by whole slices
  for (genvar index = 0; index < COARSE_SLICES + 3; index++) begin : g_spread
    if (index >= 3 && index < BLOCK_SLICES + 3) begin : g_block
      assign spread[index] = block_slice[index - 3];
    end else begin : g_zero
      assign spread[index] = '0;
    end
  end

  for (genvar slice = 0; slice < COARSE_SLICES; slice++) begin : g_coarse
    localparam int WIDTH = (slice == COARSE_SLICES - 1) ? COARSE_BITS - slice * SLICE_BITS : SLICE_BITS;
    logic [1:0] shift;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!hold && pick_valid) begin
        shift <= pick_fill[7:6];
      end
    end

    assign a_coarse[slice] = shift;

    always_comb begin
      case (a_coarse[slice])
        2'd0:    coarse[slice*SLICE_BITS +: WIDTH] = spread[slice + 3][WIDTH-1:0];
        2'd1:    coarse[slice*SLICE_BITS +: WIDTH] = spread[slice + 2][WIDTH-1:0];
        2'd2:    coarse[slice*SLICE_BITS +: WIDTH] = spread[slice + 1][WIDTH-1:0];
        default: coarse[slice*SLICE_BITS +: WIDTH] = spread[slice][WIDTH-1:0];
      endcase
    end
  end

  // Register the coarse-shifted block (stage B)
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_second <= 1'b0;
    end else if (!hold) begin
      b_valid <= a_valid & ~flush[a_port];
      b_second <= 1'b0;
    end else if (flush[b_port]) begin
      b_valid <= 1'b0;
      b_second <= 1'b0;
    end else if (!stall) begin
      b_second <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && a_valid) begin
      b_port <= a_port;
      b_data <= coarse;
      b_last <= a_last;
      b_complete <= a_complete;
      b_extra <= a_extra;
      b_row <= a_row;
      b_codec <= a_codec;
      b_cw_first <= a_cw_first;
      b_cw_last <= a_cw_last;
      b_shortened <= a_shortened;
    end
  end

  // Shift by the bit offset
  assign b_wide = (WINDOW_SLICES * SLICE_BITS)'(b_data);

  for (genvar slice = 0; slice < WINDOW_SLICES; slice++) begin : g_fine
    logic [2*SLICE_BITS-1:0] pair;
    logic [5:0]              shift;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!hold && a_valid) begin
        shift <= a_fine;
      end
    end

    assign b_fine[slice] = shift;

    if (slice == 0) begin : g_first
      assign pair = {b_wide[SLICE_BITS-1:0], {SLICE_BITS{1'b0}}};
    end else begin : g_next
      assign pair = b_wide[(slice-1)*SLICE_BITS +: 2*SLICE_BITS];
    end
    assign window[slice*SLICE_BITS +: SLICE_BITS] = SLICE_BITS'((pair << b_fine[slice]) >> SLICE_BITS);
  end

  // Merge into the partial row
  for (genvar slice = 0; slice < ROW_SLICES; slice++) begin : g_merge
    logic [SLICE_BITS-1:0] low;
    logic [SLICE_BITS-1:0] high;
    logic [SLICE_BITS-1:0] merged;
    logic [1:0]            port;
    logic                  second;
    logic                  last;
    logic                  complete;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        second <= 1'b0;
      end else if (!hold) begin
        second <= 1'b0;
      end else if (flush[b_port]) begin
        second <= 1'b0;
      end else if (!stall) begin
        second <= 1'b1;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!hold && a_valid) begin
        port <= a_port;
        last <= a_last;
        complete <= a_complete;
      end
    end

    assign b_slice_port[slice] = port;
    assign b_slice_second[slice] = second;
    assign b_slice_last[slice] = last;
    assign b_slice_complete[slice] = complete;

    assign low = window[slice*SLICE_BITS +: SLICE_BITS];
    assign high = window[ROW_BITS + slice*SLICE_BITS +: SLICE_BITS];
    assign merged = partial[b_slice_port[slice]][slice*SLICE_BITS +: SLICE_BITS] | low;
    assign row_next[slice*SLICE_BITS +: SLICE_BITS] = b_slice_second[slice] ? high : merged;

    always_comb begin
      if (b_slice_last[slice]) begin
        partial_next[slice*SLICE_BITS +: SLICE_BITS] = '0;
      end else if (b_slice_complete[slice]) begin
        partial_next[slice*SLICE_BITS +: SLICE_BITS] = high;
      end else begin
        partial_next[slice*SLICE_BITS +: SLICE_BITS] = merged;
      end
    end
  end

  // Collect a complete row (stage C)
  assign row_in.port = b_port;
  assign row_in.index = b_row + 6'(b_second);
  assign row_in.data = row_next;
  assign row_in.last = b_second | (b_last & ~b_extra);
  assign row_in.codec = b_codec;
  assign row_in.cw_first = b_cw_first;
  assign row_in.cw_last = b_cw_last;
  assign row_in.shortened = b_shortened;

  assign row_push = ~stall & emit & ~flush[b_port];

  // Write rows into the skid buffer
  always_ff @(posedge clk) begin
    if (row_push) begin
      slot[slot_write] <= row_in;
    end
  end

  // Present the oldest row. Rows of an aborted port stay in place as dead
  // slots and are dropped without an offer.
  assign row_valid = (slot_count != '0) & slot_live[slot_read];
  assign row_port = slot[slot_read].port;
  assign row_index = slot[slot_read].index;
  assign row_data = slot[slot_read_data].data;
  assign row_last = slot[slot_read].last;
  assign row_codec = slot[slot_read].codec;
  assign row_cw_first = slot[slot_read].cw_first;
  assign row_cw_last = slot[slot_read].cw_last;
  assign row_shortened = slot[slot_read].shortened;

  assign row_pop = (slot_count != '0) & (~slot_live[slot_read] | row_ready);
  assign slot_count_next = slot_count + 2'(row_push) - 2'(row_pop);

  // Steer the row data with a copy of the read pointer, so the 256-bit
  // multiplexer does not load the pointer that selects the control fields
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_read_data <= 1'b0;
    end else if (row_pop) begin
      slot_read_data <= ~slot_read_data;
    end
  end

  // Move the skid pointers. The stall is registered from the next count, so
  // row_ready only reaches these few flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_write <= 1'b0;
      slot_read <= 1'b0;
      slot_count <= '0;
      stall <= 1'b0;
      for (int i = 0; i < ROW_SLOTS; i++) begin
        slot_live[i] <= 1'b0;
      end
    end else begin
      if (row_push) begin
        slot_write <= ~slot_write;
      end
      if (row_pop) begin
        slot_read <= ~slot_read;
      end
      slot_count <= slot_count_next;
      stall <= (slot_count_next == 2'(ROW_SLOTS));
      for (int i = 0; i < ROW_SLOTS; i++) begin
        if (row_push && slot_write == 1'(i)) begin
          slot_live[i] <= 1'b1;
        end else if (flush[slot[i].port]) begin
          slot_live[i] <= 1'b0;
        end
      end
    end
  end

  // Check that a codeword starts on a row boundary
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(grant && pick_block.first && pick_fill != '0));
    end
  end

endmodule
