// Grant queue
module brx_grant_queue
  import brx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   push,
  input  logic [TIME_BITS-1:0]   push_start,
  input  logic [TIME_BITS-1:0]   push_end,
  input  logic [LENGTH_BITS-1:0] push_length,
  input  logic                   push_codec,
  input  logic [TIME_BITS-1:0]   lt_now,
  output logic                   full,
  output logic                   head_valid,
  output logic                   head_codec,
  output logic                   next_codec,
  output logic [LENGTH_BITS-1:0] head_length,
  output logic                   head_open,
  output logic                   head_closed,
  input  logic                   pop
);

  localparam int INDEX_BITS = $clog2(GRANT_DEPTH);

  logic [TIME_BITS-1:0]   entry_start  [GRANT_DEPTH];
  logic [TIME_BITS-1:0]   entry_end    [GRANT_DEPTH];
  logic [LENGTH_BITS-1:0] entry_length [GRANT_DEPTH];
  logic                   entry_codec  [GRANT_DEPTH];

  logic [INDEX_BITS-1:0]  write_index;
  logic [INDEX_BITS-1:0]  read_index;
  logic [INDEX_BITS-1:0]  next_read_index;
  logic [INDEX_BITS:0]    count;
  logic [INDEX_BITS:0]    count_after_pop;

  logic [TIME_BITS-1:0]   since_start;
  logic [TIME_BITS-1:0]   since_end;
  logic                   after_start;
  logic                   after_end;

  assign full = (count == GRANT_DEPTH[INDEX_BITS:0]);

  // Store pushed grants
  always_ff @(posedge clk) begin
    if (push) begin
      entry_start[write_index] <= push_start;
      entry_end[write_index] <= push_end;
      entry_length[write_index] <= push_length;
    end
  end

  // The codecs keep their reset because the search steps its history by the
  // head codec even while the queue is empty.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < GRANT_DEPTH; i++) begin
        entry_codec[i] <= CODEC10;
      end
    end else if (push) begin
      entry_codec[write_index] <= push_codec;
    end
  end

  // Update pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      read_index <= next_read_index;
      count <= count_after_pop + {{INDEX_BITS{1'b0}}, push};
    end
  end

  assign next_read_index = read_index + {{(INDEX_BITS - 1){1'b0}}, pop};
  assign count_after_pop = count - {{INDEX_BITS{1'b0}}, pop};

  // Compare the next head with local time
  assign since_start = lt_now - entry_start[next_read_index];
  assign since_end = lt_now - entry_end[next_read_index];
  assign after_start = ~since_start[TIME_BITS-1];
  assign after_end = ~since_end[TIME_BITS-1];

  // Register the next head and its window flags. A grant pushed into an empty
  // queue shows at the head one cycle after it is stored, so no flag is ever
  // computed from the push pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_open <= 1'b0;
      head_closed <= 1'b0;
    end else begin
      head_valid <= (count_after_pop != '0);
      head_open <= (count_after_pop != '0) && after_start && !after_end;
      head_closed <= (count_after_pop != '0) && after_end;
    end
  end

  // Copy the head's codec and length. The search registers its pattern from
  // next_codec in the same cycle.
  assign next_codec = entry_codec[next_read_index];

  always_ff @(posedge clk) begin
    head_codec <= next_codec;
    head_length <= entry_length[next_read_index];
  end

endmodule
