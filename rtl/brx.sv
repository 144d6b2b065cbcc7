// Burst receiver top
module brx
  import brx_pkg::*;
(
  input  logic          core_clk,
  input  logic          cfg_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,

  input  logic          rx_clk0,
  input  logic          rx_clk1,
  input  logic          rx_clk2,
  input  logic          rx_clk3,
  input  logic          rx_rst_n0,
  input  logic          rx_rst_n1,
  input  logic          rx_rst_n2,
  input  logic          rx_rst_n3,
  input  logic [39:0]   rx_data0,
  input  logic [39:0]   rx_data1,
  input  logic [39:0]   rx_data2,
  input  logic [39:0]   rx_data3,
  input  logic          rx_valid0,
  input  logic          rx_valid1,
  input  logic          rx_valid2,
  input  logic          rx_valid3,

  input  logic          gr_valid,
  output logic          gr_ready,
  input  logic [63:0]   gr_desc,
  input  logic [47:0]   lt_time,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  output logic [1:0]    ho_valid,
  input  logic [1:0]    ho_ready,
  output logic [255:0]  ho_payload,
  output logic [63:0]   ho_parity,
  output logic [11:0]   ho_tag,

  output logic [3:0]    mk_valid,
  output logic [3:0]    mk_codec,
  output logic [191:0]  mk_time,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out
);

  // resets
  logic rst;
  logic cfg_rst;
  logic packer_rst;
  logic buffer_rst;
  logic handoff_rst;
  logic counters_rst;

  // local time
  logic [47:0] lt_now;

  // configuration
  logic [PORTS-1:0]          port_enable;
  logic [3:0]                threshold10;
  logic [3:0]                threshold25;
  logic [DELIMITER_BITS-1:0] pattern10;
  logic [DELIMITER_BITS-1:0] pattern25;

  // lane pins by port
  logic                 rx_clk [PORTS];
  logic                 rx_rst_n [PORTS];
  logic [LANE_BITS-1:0] rx_data [PORTS];
  logic                 rx_valid [PORTS];

  // lane words
  logic                 word_valid [PORTS];
  logic [LANE_BITS-1:0] word_data [PORTS];
  logic                 word_burst [PORTS];
  logic [PORTS-1:0]     lane_reset;
  logic [PORTS-1:0]     in_burst;

  // grants
  logic                   grant_take;
  logic [PORTS-1:0]       grant_push;
  logic [PORTS-1:0]       queue_full;
  logic                   head_valid [PORTS];
  logic                   head_codec [PORTS];
  logic [LENGTH_BITS-1:0] head_length [PORTS];
  logic                   head_open [PORTS];
  logic                   head_closed [PORTS];
  logic                   grant_pop [PORTS];

  // search
  logic                 armed [PORTS];
  logic                 next_codec [PORTS];
  logic                 hit_valid [PORTS];
  logic [5:0]           hit_offset [PORTS];
  logic                 delay_valid [PORTS];
  logic [LANE_BITS-1:0] delay_data [PORTS];
  logic                 delay_burst [PORTS];

  // marks
  logic [PORTS-1:0] mark_valid;
  logic [PORTS-1:0] mark_codec;
  logic [47:0]      unused_mark_time [PORTS];

  // items
  logic                    item_valid [PORTS];
  logic                    item_parity [PORTS];
  logic [BLOCK25_BITS-1:0] item_data [PORTS];
  logic                    item_codec [PORTS];
  logic                    item_first [PORTS];
  logic                    item_last [PORTS];
  logic                    item_cw_first [PORTS];
  logic                    item_cw_last [PORTS];
  logic                    item_shortened [PORTS];
  logic                    abort [PORTS];
  logic                    abort_out [PORTS];

  // rows
  logic                   row_valid;
  logic [1:0]             row_port;
  logic [5:0]             row_index;
  logic [ROW_BITS-1:0]    row_data;
  logic                   row_last;
  logic                   row_codec;
  logic                   row_cw_first;
  logic                   row_cw_last;
  logic                   row_shortened;
  logic                   row_ready;
  logic                   parity_valid [PORTS];
  logic [PARITY_BITS-1:0] parity_data [PORTS];
  logic [5:0]             parity_index [PORTS];
  logic                   parity_last [PORTS];
  logic                   parity_tail [PORTS];
  logic                   parity_pop [PORTS];
  logic [3:0]             parity_depth_max;

  // descriptors and reads
  logic                   desc_valid [2];
  logic [5:0]             desc_group [2];
  logic [5:0]             desc_rows [2];
  logic [1:0]             desc_port [2];
  logic                   desc_cw_first [2];
  logic                   desc_cw_last [2];
  logic                   desc_shortened [2];
  logic                   desc_take [2];
  logic [5:0]             link_group [2];
  logic [5:0]             link_next [2];
  logic                   read_valid [2];
  logic [8:0]             read_row [2];
  logic                   read_first [2];
  logic                   read_grant [2];
  logic                   data_valid;
  logic                   data_codec;
  logic [ROW_BITS-1:0]    data_payload;
  logic [PARITY_BITS-1:0] data_parity;
  logic                   free_valid;
  logic [5:0]             free_group;
  logic [6:0]             free_count;
  logic [1:0]             beat_valid;

  // events
  logic [PORTS-1:0]     event_mark;
  logic [PORTS-1:0]     event_miss;
  logic [PORTS-1:0]     event_trunc;
  logic                 drop [PORTS];
  logic [PORTS-1:0]     event_drop;
  logic [PORTS*64-1:0]  counts;

  logic unused_inputs;

  assign unused_inputs = ^{scan_en, scan_in, gr_desc[63:59]};

  // synchronize resets
  brx_reset_sync u_core_reset (
    .clk     (core_clk),
    .rst_n_in(core_rst_n),
    .rst     (rst)
  );

  brx_reset_sync u_cfg_reset (
    .clk     (cfg_clk),
    .rst_n_in(cfg_rst_n),
    .rst     (cfg_rst)
  );

  // Copy the core reset per unit. Each unit gets its own register and a small
  // reset tree, and every unit enters and leaves reset one cycle after rst.
  // The copies are kept, since synthesis would merge them back into one net.
  (* keep *)
  always_ff @(posedge core_clk) begin
    packer_rst <= rst;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    buffer_rst <= rst;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    handoff_rst <= rst;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    counters_rst <= rst;
  end

  // Register local time. The grant queues and this register stay on rst
  // itself, because a grant must be taken in the first cycle after the
  // synchronized release.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      lt_now <= '0;
    end else begin
      lt_now <= lt_time;
    end
  end

  // gather lane pins
  assign rx_clk[0] = rx_clk0;
  assign rx_clk[1] = rx_clk1;
  assign rx_clk[2] = rx_clk2;
  assign rx_clk[3] = rx_clk3;
  assign rx_rst_n[0] = rx_rst_n0;
  assign rx_rst_n[1] = rx_rst_n1;
  assign rx_rst_n[2] = rx_rst_n2;
  assign rx_rst_n[3] = rx_rst_n3;
  assign rx_data[0] = rx_data0;
  assign rx_data[1] = rx_data1;
  assign rx_data[2] = rx_data2;
  assign rx_data[3] = rx_data3;
  assign rx_valid[0] = rx_valid0;
  assign rx_valid[1] = rx_valid1;
  assign rx_valid[2] = rx_valid2;
  assign rx_valid[3] = rx_valid3;

  // Take grants from the pins. The valid and ready outputs are gated with rst
  // itself, so they follow the synchronized reset edges exactly. The units
  // behind ho_valid and mk_valid leave reset a cycle later with their valid
  // registers still clear.
  assign gr_ready = ~rst & ~|queue_full;
  assign grant_take = gr_valid & gr_ready;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant_push[p] = grant_take & (gr_desc[57:56] == 2'(p));
    end
  end

  // per-port front end
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic        lane_rst;
    logic        search_rst;
    logic        sync_rst;
    logic        mark_rst;
    logic        mark_valid_relay;
    logic        mark_codec_relay;
    logic [47:0] mark_time_relay;
    logic        mark_valid_east;
    logic        mark_codec_east;
    logic [47:0] mark_time_east;

    // Copy the core reset for the port's units
    (* keep *)
    always_ff @(posedge core_clk) begin
      lane_rst <= rst;
      search_rst <= rst;
      sync_rst <= rst;
      mark_rst <= rst;
    end

    brx_lane_capture u_lane (
      .rx_clk    (rx_clk[p]),
      .rx_rst_n  (rx_rst_n[p]),
      .rx_data   (rx_data[p]),
      .rx_valid  (rx_valid[p]),
      .core_clk  (core_clk),
      .rst       (lane_rst),
      .word_valid(word_valid[p]),
      .word_data (word_data[p]),
      .word_burst(word_burst[p]),
      .lane_reset(lane_reset[p])
    );

    brx_grant_queue u_grants (
      .clk        (core_clk),
      .rst        (rst),
      .push       (grant_push[p]),
      .push_start (gr_desc[19:0]),
      .push_end   (gr_desc[39:20]),
      .push_length(gr_desc[55:40]),
      .push_codec (gr_desc[58]),
      .lt_now     (lt_now[TIME_BITS-1:0]),
      .full       (queue_full[p]),
      .head_valid (head_valid[p]),
      .head_codec (head_codec[p]),
      .next_codec (next_codec[p]),
      .head_length(head_length[p]),
      .head_open  (head_open[p]),
      .head_closed(head_closed[p]),
      .pop        (grant_pop[p])
    );

    brx_delimiter_search u_search (
      .clk        (core_clk),
      .rst        (search_rst),
      .test_mode  (test_mode),
      .pattern10  (pattern10),
      .pattern25  (pattern25),
      .threshold10(threshold10),
      .threshold25(threshold25),
      .word_valid (word_valid[p]),
      .word_data  (word_data[p]),
      .word_burst (word_burst[p]),
      .next_codec (next_codec[p]),
      .armed      (armed[p]),
      .window_open(head_open[p]),
      .hit_valid  (hit_valid[p]),
      .hit_offset (hit_offset[p]),
      .delay_valid(delay_valid[p]),
      .delay_data (delay_data[p]),
      .delay_burst(delay_burst[p])
    );

    brx_burst_sync u_sync (
      .clk           (core_clk),
      .rst           (sync_rst),
      .lane_reset    (lane_reset[p]),
      .enable        (port_enable[p]),
      .head_valid    (head_valid[p]),
      .head_closed   (head_closed[p]),
      .head_codec    (head_codec[p]),
      .head_length   (head_length[p]),
      .grant_pop     (grant_pop[p]),
      .armed         (armed[p]),
      .hit_valid     (hit_valid[p]),
      .hit_offset    (hit_offset[p]),
      .delay_valid   (delay_valid[p]),
      .delay_data    (delay_data[p]),
      .delay_burst   (delay_burst[p]),
      .lt_now        (lt_now),
      .mark_valid    (mark_valid[p]),
      .mark_codec    (mark_codec[p]),
      .mark_time     (unused_mark_time[p]),
      .item_valid    (item_valid[p]),
      .item_parity   (item_parity[p]),
      .item_data     (item_data[p]),
      .item_codec    (item_codec[p]),
      .item_first    (item_first[p]),
      .item_last     (item_last[p]),
      .item_cw_first (item_cw_first[p]),
      .item_cw_last  (item_cw_last[p]),
      .item_shortened(item_shortened[p]),
      .abort         (abort[p]),
      .event_mark    (event_mark[p]),
      .event_miss    (event_miss[p]),
      .event_trunc   (event_trunc[p]),
      .in_burst      (in_burst[p])
    );

    // Relay the mark east. The time is taken from lt_now one edge after the
    // burst sync's mark edge, because the burst sync's own mark_time holds
    // lt_time from one edge earlier and mk_time must be lt_time sampled at
    // the mark edge (C+5).
    always_ff @(posedge core_clk) begin
      if (mark_rst) begin
        mark_valid_relay <= 1'b0;
        mark_codec_relay <= 1'b0;
        mark_time_relay <= '0;
        mark_valid_east <= 1'b0;
        mark_codec_east <= 1'b0;
        mark_time_east <= '0;
      end else begin
        mark_valid_relay <= mark_valid[p];
        mark_valid_east <= mark_valid_relay;
        if (mark_valid[p]) begin
          mark_codec_relay <= mark_codec[p];
          mark_time_relay <= lt_now;
        end
        if (mark_valid_relay) begin
          mark_codec_east <= mark_codec_relay;
          mark_time_east <= mark_time_relay;
        end
      end
    end

    // drive mark pins
    assign mk_valid[p] = mark_valid_east & ~rst;
    assign mk_codec[p] = mark_codec_east;
    assign mk_time[48*p +: 48] = mark_time_east;

  end

  // pack payload and parity rows
  brx_packer u_packer (
    .clk             (core_clk),
    .rst             (packer_rst),
    .test_mode       (test_mode),
    .item_valid      (item_valid),
    .item_parity     (item_parity),
    .item_data       (item_data),
    .item_codec      (item_codec),
    .item_first      (item_first),
    .item_last       (item_last),
    .item_cw_first   (item_cw_first),
    .item_cw_last    (item_cw_last),
    .item_shortened  (item_shortened),
    .abort           (abort),
    .abort_out       (abort_out),
    .row_valid       (row_valid),
    .row_port        (row_port),
    .row_index       (row_index),
    .row_data        (row_data),
    .row_last        (row_last),
    .row_codec       (row_codec),
    .row_cw_first    (row_cw_first),
    .row_cw_last     (row_cw_last),
    .row_shortened   (row_shortened),
    .row_ready       (row_ready),
    .parity_valid    (parity_valid),
    .parity_data     (parity_data),
    .parity_index    (parity_index),
    .parity_last     (parity_last),
    .parity_tail     (parity_tail),
    .parity_pop      (parity_pop),
    .parity_depth_max(parity_depth_max)
  );

  // buffer codewords
  brx_codeword_buffer u_buffer (
    .clk           (core_clk),
    .rst           (buffer_rst),
    .test_mode     (test_mode),
    .row_valid     (row_valid),
    .row_port      (row_port),
    .row_index     (row_index),
    .row_data      (row_data),
    .row_last      (row_last),
    .row_codec     (row_codec),
    .row_cw_first  (row_cw_first),
    .row_cw_last   (row_cw_last),
    .row_shortened (row_shortened),
    .row_ready     (row_ready),
    .parity_valid  (parity_valid),
    .parity_data   (parity_data),
    .parity_index  (parity_index),
    .parity_last   (parity_last),
    .parity_tail   (parity_tail),
    .parity_pop    (parity_pop),
    .abort         (abort_out),
    .desc_valid    (desc_valid),
    .desc_group    (desc_group),
    .desc_rows     (desc_rows),
    .desc_port     (desc_port),
    .desc_cw_first (desc_cw_first),
    .desc_cw_last  (desc_cw_last),
    .desc_shortened(desc_shortened),
    .desc_take     (desc_take),
    .link_group    (link_group),
    .link_next     (link_next),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .read_first    (read_first),
    .read_grant    (read_grant),
    .data_valid    (data_valid),
    .data_codec    (data_codec),
    .data_payload  (data_payload),
    .data_parity   (data_parity),
    .free_valid    (free_valid),
    .free_group    (free_group),
    .free_count    (free_count),
    .event_drop    (drop)
  );

  // hand codewords to the decoders
  brx_handoff u_handoff (
    .clk           (core_clk),
    .rst           (handoff_rst),
    .desc_valid    (desc_valid),
    .desc_group    (desc_group),
    .desc_rows     (desc_rows),
    .desc_port     (desc_port),
    .desc_cw_first (desc_cw_first),
    .desc_cw_last  (desc_cw_last),
    .desc_shortened(desc_shortened),
    .desc_take     (desc_take),
    .link_group    (link_group),
    .link_next     (link_next),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .read_first    (read_first),
    .read_grant    (read_grant),
    .data_valid    (data_valid),
    .data_codec    (data_codec),
    .data_payload  (data_payload),
    .data_parity   (data_parity),
    .free_valid    (free_valid),
    .free_group    (free_group),
    .ho_valid      (beat_valid),
    .ho_ready      (ho_ready),
    .ho_payload    (ho_payload),
    .ho_parity     (ho_parity),
    .ho_tag        (ho_tag)
  );

  // gate the beat valid bits
  assign ho_valid = beat_valid & {2{~rst}};

  // count events
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      event_drop[p] = drop[p];
    end
  end

  brx_counters u_counters (
    .clk        (core_clk),
    .rst        (counters_rst),
    .event_mark (event_mark),
    .event_miss (event_miss),
    .event_drop (event_drop),
    .event_trunc(event_trunc),
    .counts     (counts)
  );

  // registers on cfg_clk
  brx_regs u_regs (
    .clk             (cfg_clk),
    .rst             (cfg_rst),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .port_enable     (port_enable),
    .threshold10     (threshold10),
    .threshold25     (threshold25),
    .pattern10       (pattern10),
    .pattern25       (pattern25),
    .counts          (counts),
    .free_count      (free_count),
    .lane_reset      (lane_reset),
    .in_burst        (in_burst),
    .parity_depth_max(parity_depth_max)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
