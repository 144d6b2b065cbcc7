// Lane capture and FIFO
module brx_lane_capture
  import brx_pkg::*;
(
  input  logic                 rx_clk,
  input  logic                 rx_rst_n,
  input  logic [LANE_BITS-1:0] rx_data,
  input  logic                 rx_valid,
  input  logic                 core_clk,
  input  logic                 rst,
  output logic                 word_valid,
  output logic [LANE_BITS-1:0] word_data,
  output logic                 word_burst,
  output logic                 lane_reset
);

  localparam int WORD_BITS = LANE_BITS + 1;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH) + 1;
  localparam int INDEX_BITS = $clog2(FIFO_DEPTH);

  // rx domain
  logic                    rx_rst;
  logic [LANE_BITS-1:0]    capture_data;
  logic                    capture_valid;
  logic [WORD_BITS-1:0]    fifo_memory [FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [3:0]              reset_line;
  logic                    write_clear;

  // core domain
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] write_binary_sync;
  logic [POINTER_BITS-1:0] read_binary;
  logic                    lane_reset_sync;
  logic                    read_hold;
  logic                    fifo_empty;
  logic [WORD_BITS-1:0]    read_word;

  // Synchronize the lane reset
  brx_reset_sync u_rx_reset (
    .clk     (rx_clk),
    .rst_n_in(rx_rst_n),
    .rst     (rx_rst)
  );

  // Capture the pins
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      capture_data <= '0;
      capture_valid <= 1'b0;
    end else begin
      capture_data <= rx_data;
      capture_valid <= rx_valid;
    end
  end

  // Record the last four cycles of reset
  // The line shifts the reset itself in, so it is known after four cycles in
  // reset from any start state.
  always_ff @(posedge rx_clk) begin
    reset_line <= {reset_line[2:0], rx_rst};
  end

  // The pointer is cleared only after four cycles in reset so the core side
  // has stopped reading before the pointer jumps.
  assign write_clear = rx_rst && (reset_line == 4'b1111);

  // Write every lane cycle. The memory is not cleared, since a word is only
  // read after the write pointer has passed it.
  always_ff @(posedge rx_clk) begin
    if (!rx_rst) begin
      fifo_memory[write_binary[INDEX_BITS-1:0]] <= {capture_valid, capture_data};
    end
  end

  // Advance the write pointer
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (!rx_rst) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Synchronize pointer and lane reset
  brx_sync #(
    .WIDTH(POINTER_BITS)
  ) u_pointer_sync (
    .clk(core_clk),
    .d  (write_gray),
    .q  (write_gray_sync)
  );

  brx_sync #(
    .WIDTH(1)
  ) u_reset_sync (
    .clk(core_clk),
    .d  (rx_rst),
    .q  (lane_reset_sync)
  );

  // Convert Gray to binary
  always_comb begin
    write_binary_sync[POINTER_BITS-1] = write_gray_sync[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      write_binary_sync[i] = write_binary_sync[i+1] ^ write_gray_sync[i];
    end
  end

  assign read_hold = rst || lane_reset_sync;
  assign fifo_empty = (read_binary == write_binary_sync);
  assign read_word = fifo_memory[read_binary[INDEX_BITS-1:0]];

  // Read one word per cycle
  always_ff @(posedge core_clk) begin
    if (read_hold) begin
      read_binary <= write_binary_sync;
      word_valid <= 1'b0;
      word_burst <= 1'b0;
    end else if (!fifo_empty) begin
      read_binary <= read_binary + 1'b1;
      word_valid <= 1'b1;
      word_burst <= read_word[LANE_BITS];
    end else begin
      word_valid <= 1'b0;
    end
  end

  // The data register loads only entries the write pointer has passed, never
  // one that the lane side may be writing.
  always_ff @(posedge core_clk) begin
    if (!read_hold && !fifo_empty) begin
      word_data <= read_word[LANE_BITS-1:0];
    end
  end

  // Register the core-side lane reset
  always_ff @(posedge core_clk) begin
    if (rst) begin
      lane_reset <= 1'b0;
    end else begin
      lane_reset <= lane_reset_sync;
    end
  end

endmodule
