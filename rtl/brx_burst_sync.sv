// Burst sync and codeword delineation
module brx_burst_sync
  import brx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    lane_reset,
  input  logic                    enable,
  input  logic                    head_valid,
  input  logic                    head_closed,
  input  logic                    head_codec,
  input  logic [LENGTH_BITS-1:0]  head_length,
  output logic                    grant_pop,
  output logic                    armed,
  input  logic                    hit_valid,
  input  logic [5:0]              hit_offset,
  input  logic                    delay_valid,
  input  logic [LANE_BITS-1:0]    delay_data,
  input  logic                    delay_burst,
  input  logic [47:0]             lt_now,
  output logic                    mark_valid,
  output logic                    mark_codec,
  output logic [47:0]             mark_time,
  output logic                    item_valid,
  output logic                    item_parity,
  output logic [BLOCK25_BITS-1:0] item_data,
  output logic                    item_codec,
  output logic                    item_first,
  output logic                    item_last,
  output logic                    item_cw_first,
  output logic                    item_cw_last,
  output logic                    item_shortened,
  output logic                    abort,
  output logic                    event_mark,
  output logic                    event_miss,
  output logic                    event_trunc,
  output logic                    in_burst
);

  localparam int GEARBOX_BITS = 320;
  localparam int FILL_BITS = 9;
  localparam int REMAINING_BITS = LENGTH_BITS + 1;

  typedef enum logic [1:0] {
    HUNT = 2'd0,
    SYNC = 2'd1,
    DONE = 2'd2
  } state_t;

  state_t                    state;
  logic                      burst_codec;
  logic [GEARBOX_BITS-1:0]   gearbox;
  logic [FILL_BITS-1:0]      append_position;
  logic                      emit_ready;
  logic                      in_parity;
  logic [5:0]                block_index;
  logic [5:0]                parity_index;
  logic [REMAINING_BITS-1:0] remaining;
  logic                      cw_first;
  logic                      cw_last;
  logic                      cw_shortened;
  logic                      block_last;
  logic                      row_last;

  // decisions
  logic                      hit_accept;
  logic                      miss;
  logic                      word_end;
  logic                      emit;
  logic                      burst_final;
  logic                      truncate;
  logic                      append;

  // gearbox datapath
  logic [LANE_BITS-1:0]      lane_word;
  logic [LANE_BITS-1:0]      hit_word;
  logic [5:0]                hit_bits;
  logic [GEARBOX_BITS-1:0]   gearbox_shifted;
  logic [GEARBOX_BITS-1:0]   gearbox_placed;
  logic [GEARBOX_BITS-1:0]   gearbox_next;
  logic [FILL_BITS-1:0]      fill_next;
  logic                      in_parity_next;
  logic                      codec_next;
  logic [FILL_BITS-1:0]      size_next;
  logic [FILL_BITS:0]        spare_next;

  // Arm the search. The grant window is applied in the search's second
  // stage, where the head's open flag was computed from lt_time sampled at
  // the edge that loaded the word into the read register.
  assign armed = (state == HUNT) && enable && head_valid && !lane_reset && !grant_pop;

  // Decide per cycle
  assign hit_accept = (state == HUNT) && hit_valid && head_valid && !grant_pop && !lane_reset;
  assign miss = (state == HUNT) && !hit_accept && head_valid && head_closed && !grant_pop;
  assign word_end = delay_valid && !delay_burst;
  assign emit = (state == SYNC) && emit_ready;
  assign burst_final = emit && in_parity && row_last && cw_last;
  assign truncate = (state == SYNC) && word_end && !burst_final;
  assign append = (state == SYNC) && delay_valid && delay_burst && !burst_final;

  // burst state for STATUS
  assign in_burst = (state == SYNC) && !lane_reset;

  // Mask the lane word
  assign lane_word = (burst_codec == CODEC25)
                   ? delay_data
                   : {{(LANE_BITS - LANE10_BITS){1'b0}}, delay_data[LANE10_BITS-1:0]};

  // Align the hit word after the delimiter
  always_comb begin
    if (head_codec == CODEC25) begin
      hit_word = (delay_data >> 1) >> hit_offset;
      hit_bits = 6'(LANE_BITS - 1) - hit_offset;
    end else begin
      hit_word = ({{(LANE_BITS - LANE10_BITS){1'b0}}, delay_data[LANE10_BITS-1:0]} >> 1) >> hit_offset;
      hit_bits = 6'(LANE10_BITS - 1) - hit_offset;
    end
  end

  // Drop the emitted item
  always_comb begin
    if (!emit) begin
      gearbox_shifted = gearbox;
    end else if (burst_codec == CODEC10) begin
      gearbox_shifted = gearbox >> BLOCK10_BITS;
    end else if (in_parity) begin
      gearbox_shifted = gearbox >> PARITY_BITS;
    end else begin
      gearbox_shifted = gearbox >> BLOCK25_BITS;
    end
  end

  // The append position is registered so that only the barrel shift lies
  // between the delayed word and the gearbox.
  assign gearbox_placed = GEARBOX_BITS'(lane_word) << append_position;

  // Merge the new word
  always_comb begin
    if (hit_accept) begin
      gearbox_next = GEARBOX_BITS'(hit_word);
      fill_next = FILL_BITS'(hit_bits);
    end else if (append) begin
      gearbox_next = gearbox_shifted | gearbox_placed;
      fill_next = append_position + ((burst_codec == CODEC25) ? FILL_BITS'(LANE_BITS) : FILL_BITS'(LANE10_BITS));
    end else begin
      gearbox_next = gearbox_shifted;
      fill_next = append_position;
    end
  end

  // Find the next item size
  always_comb begin
    if (hit_accept) begin
      in_parity_next = 1'b0;
      codec_next = head_codec;
    end else if (emit && !in_parity) begin
      in_parity_next = block_last;
      codec_next = burst_codec;
    end else if (emit && in_parity) begin
      in_parity_next = !row_last;
      codec_next = burst_codec;
    end else begin
      in_parity_next = in_parity;
      codec_next = burst_codec;
    end
    if (codec_next == CODEC10) begin
      size_next = FILL_BITS'(BLOCK10_BITS);
    end else if (in_parity_next) begin
      size_next = FILL_BITS'(PARITY_BITS);
    end else begin
      size_next = FILL_BITS'(BLOCK25_BITS);
    end
  end

  assign spare_next = {1'b0, fill_next} - {1'b0, size_next};

  // Update state and fill
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HUNT;
      burst_codec <= CODEC10;
      append_position <= '0;
      emit_ready <= 1'b0;
    end else if (lane_reset || truncate || burst_final || (state == DONE) || ((state == HUNT) && !hit_accept)) begin
      append_position <= '0;
      emit_ready <= 1'b0;
      if (lane_reset || truncate) begin
        state <= HUNT;
      end else if (burst_final && word_end) begin
        state <= HUNT;
      end else if (burst_final) begin
        state <= DONE;
      end else if ((state == DONE) && word_end) begin
        state <= HUNT;
      end
    end else begin
      emit_ready <= !spare_next[FILL_BITS];
      append_position <= spare_next[FILL_BITS] ? fill_next : spare_next[FILL_BITS-1:0];
      if (hit_accept) begin
        state <= SYNC;
        burst_codec <= head_codec;
      end
    end
  end

  // The gearbox is not cleared, because the hit word that starts a burst
  // replaces all of it.
  always_ff @(posedge clk) begin
    gearbox <= gearbox_next;
  end

  // Count blocks and parity rows. The last-block and last-row flags are
  // kept one item ahead so no counter compare lies on the emit path.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_parity <= 1'b0;
      block_index <= '0;
      parity_index <= '0;
      remaining <= '0;
      block_last <= 1'b0;
      row_last <= 1'b0;
      cw_first <= 1'b0;
      cw_last <= 1'b0;
      cw_shortened <= 1'b0;
    end else if (hit_accept) begin
      in_parity <= 1'b0;
      block_index <= '0;
      parity_index <= '0;
      remaining <= {1'b0, head_length} + REMAINING_BITS'(1);
      block_last <= (head_length == '0);
      row_last <= 1'b0;
      cw_first <= 1'b1;
      if (head_codec == CODEC25) begin
        cw_last <= (head_length < LENGTH_BITS'(CW_BLOCKS25));
        cw_shortened <= (head_length < LENGTH_BITS'(CW_BLOCKS25 - 1));
      end else begin
        cw_last <= (head_length < LENGTH_BITS'(CW_BLOCKS10));
        cw_shortened <= (head_length < LENGTH_BITS'(CW_BLOCKS10 - 1));
      end
    end else if (emit && !truncate && !lane_reset) begin
      if (!in_parity) begin
        remaining <= remaining - REMAINING_BITS'(1);
        if (block_last) begin
          in_parity <= 1'b1;
          block_index <= '0;
          parity_index <= '0;
          row_last <= 1'b0;
        end else begin
          block_index <= block_index + 6'd1;
          if (burst_codec == CODEC25) begin
            block_last <= (block_index == 6'(CW_BLOCKS25 - 2)) || (remaining == REMAINING_BITS'(2));
          end else begin
            block_last <= (block_index == 6'(CW_BLOCKS10 - 2)) || (remaining == REMAINING_BITS'(2));
          end
        end
      end else if (!row_last) begin
        parity_index <= parity_index + 6'd1;
        if (burst_codec == CODEC25) begin
          row_last <= (parity_index == 6'(PARITY_ROWS25 - 2));
        end else begin
          row_last <= (parity_index == 6'(PARITY_ROWS10 - 2));
        end
      end else begin
        in_parity <= 1'b0;
        parity_index <= '0;
        block_last <= (remaining == REMAINING_BITS'(1));
        cw_first <= 1'b0;
        if (burst_codec == CODEC25) begin
          cw_last <= (remaining <= REMAINING_BITS'(CW_BLOCKS25));
          cw_shortened <= (remaining < REMAINING_BITS'(CW_BLOCKS25));
        end else begin
          cw_last <= (remaining <= REMAINING_BITS'(CW_BLOCKS10));
          cw_shortened <= (remaining < REMAINING_BITS'(CW_BLOCKS10));
        end
      end
    end
  end

  // Register the item. An item that is whole in the gearbox when the burst
  // is truncated still leaves, because it may be the last parity row of a
  // complete codeword. The packer drops it with the open codeword otherwise.
  always_ff @(posedge clk) begin
    if (rst) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= emit && !lane_reset;
    end
  end

  // Copy the item's bits and flags
  always_ff @(posedge clk) begin
    item_parity <= in_parity;
    item_codec <= burst_codec;
    item_first <= !in_parity && (block_index == '0);
    item_last <= in_parity ? row_last : block_last;
    item_cw_first <= cw_first;
    item_cw_last <= cw_last;
    item_shortened <= cw_shortened;
    if (!in_parity && (burst_codec == CODEC25)) begin
      item_data <= gearbox[BLOCK25_BITS-1:0];
    end else if (!in_parity) begin
      item_data <= BLOCK25_BITS'(gearbox[BLOCK10_BITS-1:0]);
    end else if (burst_codec == CODEC25) begin
      item_data <= BLOCK25_BITS'(gearbox[PARITY_BITS-1:0]);
    end else begin
      item_data <= BLOCK25_BITS'(gearbox[BLOCK10_BITS-1:2]);
    end
  end

  // Register the mark
  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= hit_accept;
    end
  end

  // Hold the mark's codec and time
  always_ff @(posedge clk) begin
    if (hit_accept) begin
      mark_codec <= head_codec;
      mark_time <= lt_now;
    end
  end

  // Retire grants and count events
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_pop <= 1'b0;
      abort <= 1'b0;
      event_mark <= 1'b0;
      event_miss <= 1'b0;
      event_trunc <= 1'b0;
    end else begin
      grant_pop <= miss || burst_final || truncate || (lane_reset && (state == SYNC));
      abort <= lane_reset || truncate;
      event_mark <= hit_accept;
      event_miss <= miss;
      event_trunc <= truncate || (lane_reset && (state == SYNC));
    end
  end

endmodule
