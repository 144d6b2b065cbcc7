// Four-state reset check
`timescale 1ps/1ps
module brx_xcheck_tb;

  localparam [65:0] PATTERN10 = {2'b10, 32'h6E0F2B71, 32'hD45A9C3B};
  localparam [65:0] PATTERN25 = {2'b01, 32'h1F94C72A, 32'h8B3E61D5};
  localparam LINE_BITS = 4096;
  localparam CHECK_LIMIT = 1000;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg [3:0] rx_clk = 4'b0;
  reg core_rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg [3:0] rx_rst_n = 4'b0;

  reg [159:0] rx_data = 160'd0;
  reg [3:0] rx_valid = 4'b0;
  reg gr_valid = 1'b0;
  reg [63:0] gr_desc = 64'd0;
  reg [47:0] lt_time = 48'h0123_4567_0000;

  wire gr_ready;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [1:0] s_axi_bresp;
  wire [1:0] s_axi_rresp;
  wire [31:0] s_axi_rdata;
  wire [1:0] ho_valid;
  wire [255:0] ho_payload;
  wire [63:0] ho_parity;
  wire [11:0] ho_tag;
  wire [3:0] mk_valid;
  wire [3:0] mk_codec;
  wire [191:0] mk_time;
  wire [16:0] scan_out;

  integer cycle;
  integer errors;
  integer failures;
  integer checked;
  integer released_at;
  integer lane;
  integer index;
  integer round;
  reg checking;
  reg burst_go;

  // clocks: core 888.889 ps, cfg at half rate, lanes at 1551.515 ps with own phases
  // While clocks_held is 1, each clock stops once it is low.
  reg clocks_held = 1'b0;

  always #444 if (!clocks_held || core_clk) core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;
  always #776 if (!clocks_held || rx_clk[0]) rx_clk[0] = ~rx_clk[0];
  initial #173 forever #775 if (!clocks_held || rx_clk[1]) rx_clk[1] = ~rx_clk[1];
  initial #411 forever #777 if (!clocks_held || rx_clk[2]) rx_clk[2] = ~rx_clk[2];
  initial #620 forever #776 if (!clocks_held || rx_clk[3]) rx_clk[3] = ~rx_clk[3];

  brx dut (
    .core_clk(core_clk), .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n), .cfg_rst_n(cfg_rst_n),
    .rx_clk0(rx_clk[0]), .rx_clk1(rx_clk[1]), .rx_clk2(rx_clk[2]), .rx_clk3(rx_clk[3]),
    .rx_rst_n0(rx_rst_n[0]), .rx_rst_n1(rx_rst_n[1]), .rx_rst_n2(rx_rst_n[2]), .rx_rst_n3(rx_rst_n[3]),
    .rx_data0(rx_data[39:0]), .rx_data1(rx_data[79:40]), .rx_data2(rx_data[119:80]), .rx_data3(rx_data[159:120]),
    .rx_valid0(rx_valid[0]), .rx_valid1(rx_valid[1]), .rx_valid2(rx_valid[2]), .rx_valid3(rx_valid[3]),
    .gr_valid(gr_valid), .gr_ready(gr_ready), .gr_desc(gr_desc), .lt_time(lt_time),
    .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready), .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready), .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b1), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready), .s_axi_araddr(12'd0),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b1), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .ho_valid(ho_valid), .ho_ready(2'b11), .ho_payload(ho_payload), .ho_parity(ho_parity), .ho_tag(ho_tag),
    .mk_valid(mk_valid), .mk_codec(mk_codec), .mk_time(mk_time),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(17'd0), .scan_out(scan_out)
  );

  brx_xcheck_flops flops ();

  // bursts: codec and payload blocks per lane
  // Lanes 0 and 2 carry 10G and lanes 1 and 3 25G, so that both codecs and
  // both hand-off bits are seen. Each burst is one shortened codeword.
  reg [3:0] lane_codec = 4'b1010;
  integer lane_blocks [0:3];
  integer lane_preamble [0:3];
  reg [LINE_BITS-1:0] line_bits [0:3];
  integer line_words [0:3];
  integer word_index [0:3];

  // Build a burst: preamble, delimiter, payload blocks and parity
  // The preamble alternates 0 and 1, which no window of either reset-value
  // delimiter matches, so the search can only stop on the delimiter itself.
  task build_burst(input integer which);
    integer width;
    integer position;
    integer body;
    integer seed;
    integer i;
    reg [65:0] pattern;
    reg [31:0] noise;
    begin
      width = lane_codec[which] ? 40 : 16;
      pattern = lane_codec[which] ? PATTERN25 : PATTERN10;
      body = lane_codec[which] ? lane_blocks[which] * 257 + 2688 : (lane_blocks[which] + 4) * 66;
      seed = 17 + which;
      line_bits[which] = {LINE_BITS{1'b0}};
      for (position = 0; position < lane_preamble[which]; position = position + 1)
        line_bits[which][position] = position % 2;
      for (i = 0; i < 66; i = i + 1)
        line_bits[which][position + i] = pattern[i];
      position = position + 66;

      // random body, then fill the last word and one more
      line_words[which] = (position + body + width - 1) / width + 1;
      for (i = position; i < line_words[which] * width; i = i + 1) begin
        if ((i - position) % 32 == 0)
          noise = $random(seed);
        line_bits[which][i] = noise[(i - position) % 32];
      end
    end
  endtask

  function [39:0] lane_word(input integer which, input integer word);
    begin
      if (lane_codec[which])
        lane_word = line_bits[which][word * 40 +: 40];
      else
        lane_word = {24'd0, line_bits[which][word * 16 +: 16]};
    end
  endfunction

  // Drive each lane on its falling edge
  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : g_lane
      always @(negedge rx_clk[port]) begin
        if (burst_go && word_index[port] < line_words[port]) begin
          rx_valid[port] <= 1'b1;
          rx_data[40 * port +: 40] <= lane_word(port, word_index[port]);
          word_index[port] <= word_index[port] + 1;
        end else begin
          rx_valid[port] <= 1'b0;
          rx_data[40 * port +: 40] <= 40'd0;
        end
      end

      // Release the lane reset after 37 lane cycles, past its minimum of 16
      initial begin
        repeat (37) @(posedge rx_clk[port]);
        @(negedge rx_clk[port]);
        rx_rst_n[port] = 1'b1;
        $display("xcheck: lane %0d reset released at %0t ps", port, $time);
      end
    end
  endgenerate

  // Release the core reset after 64 core cycles and the cfg reset after 32 cfg cycles
  // Each is four times its minimum, so that the outputs are checked for 56
  // core cycles in reset.
  initial begin
    repeat (64) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("xcheck: core reset released at %0t ps", $time);
  end

  initial begin
    repeat (32) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    $display("xcheck: cfg reset released at %0t ps", $time);
  end

  // Count local time and keep the values sampled at the last three rising edges
  reg [47:0] lt_sampled [0:2];

  always @(negedge core_clk)
    lt_time <= lt_time + 48'd1;

  integer core_edges = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    lt_sampled[2] <= lt_sampled[1];
    lt_sampled[1] <= lt_sampled[0];
    lt_sampled[0] <= lt_time;
  end

  // control outputs as one vector
  // scan_out is left out. Outside shift it shows the last flop of its chain,
  // and the design leaves data registers without reset.
  wire [11:0] control = {gr_ready, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                         s_axi_rvalid, ho_valid, mk_valid};

  // First unknown time of each output, in the order of the vector, then mk_codec
  integer first_unknown [0:12];
  integer mark_count [0:3];
  integer rs_beats;
  integer ldpc_beats;
  integer expect_rs;
  integer expect_ldpc;
  integer p;
  reg [47:0] mark_time;
  reg [12:0] unknown;

  wire arrived = rs_beats >= expect_rs && ldpc_beats >= expect_ldpc && mark_count[0] > 0 && mark_count[1] > 0
                 && mark_count[2] > 0 && mark_count[3] > 0;

  // name the control outputs that are unknown
  task report_unknown;
    begin
      errors = errors + 1;
      if (errors < 10)
        $display("xcheck: unknown control output %0sat %0t ps: gr_ready %b awready %b wready %b bvalid %b arready %b rvalid %b ho_valid %b mk_valid %b mk_codec %b",
                 core_rst_n ? "" : "in reset ", $time, gr_ready, s_axi_awready, s_axi_wready,
                 s_axi_bvalid, s_axi_arready, s_axi_rvalid, ho_valid, mk_valid, mk_codec);
    end
  endtask

  // Check the outputs and count marks and beats on every falling core edge
  always @(negedge core_clk) begin
    if (checking) begin
      checked = checked + 1;
      unknown = 13'd0;
      for (p = 0; p < 12; p = p + 1)
        unknown[12 - p] = (control[11 - p] === 1'bx) || (control[11 - p] === 1'bz);
      unknown[0] = (^mk_codec === 1'bx);
      for (p = 0; p < 4; p = p + 1) begin
        mark_time = mk_time[48 * p +: 48];
        if (mk_valid[p] === 1'b1 && ^mark_time === 1'bx) begin
          unknown[0] = 1'b1;
          if (errors < 10)
            $display("xcheck: unknown mark time on port %0d at %0t ps: %h", p, $time, mark_time);
        end
      end
      if (unknown != 13'd0) begin
        for (p = 0; p < 13; p = p + 1)
          if (unknown[12 - p] && first_unknown[p] < 0)
            first_unknown[p] = $time;
        report_unknown;
      end

      // count marks and check their codec and time
      for (p = 0; p < 4; p = p + 1) begin
        if (mk_valid[p] === 1'b1) begin
          mark_count[p] = mark_count[p] + 1;
          mark_time = mk_time[48 * p +: 48];
          $display("xcheck: mark on port %0d at %0t ps, codec %b, time %h", p, $time, mk_codec[p], mark_time);
          if (mk_codec[p] !== lane_codec[p]) begin
            failures = failures + 1;
            $display("xcheck: FAIL, mark on port %0d carries codec %b, the grant's is %b", p, mk_codec[p], lane_codec[p]);
          end
          if (mark_time !== lt_sampled[2]) begin
            failures = failures + 1;
            $display("xcheck: FAIL, mark on port %0d carries time %h, lt_time three edges before is %h",
                     p, mark_time, lt_sampled[2]);
          end
        end
      end

      // count beats
      if (ho_valid[0] === 1'b1) begin
        if (rs_beats == 0)
          $display("xcheck: first RS beat at %0t ps", $time);
        rs_beats = rs_beats + 1;
      end
      if (ho_valid[1] === 1'b1) begin
        if (ldpc_beats == 0)
          $display("xcheck: first LDPC beat at %0t ps", $time);
        ldpc_beats = ldpc_beats + 1;
      end
    end
  end

  // Start checking once every domain has seen its reset
  // The AXI outputs need two cfg_clk edges and the marks a further two
  // core_clk edges through the copied resets, so 8 core cycles cover all.
  initial begin
    checking = 1'b0;
    wait (core_edges >= 8);
    checking = 1'b1;
  end

  // Offer a grant until gr_ready takes it, at most 64 cycles
  task send_grant(input integer which);
    integer waited;
    reg [19:0] start;
    begin
      @(negedge core_clk);
      start = lt_time[19:0] - 20'd16;
      gr_desc = {5'd0, lane_codec[which], which[1:0], lane_blocks[which][15:0] - 16'd1, start + 20'd8192, start};
      gr_valid = 1'b1;
      waited = 0;
      while (gr_ready !== 1'b1 && waited < 64) begin
        @(negedge core_clk);
        waited = waited + 1;
      end
      if (gr_ready === 1'b1) begin
        $display("xcheck: grant for port %0d taken at %0t ps, descriptor %h", which, $time + 444, gr_desc);
      end else begin
        failures = failures + 1;
        $display("xcheck: FAIL, grant for port %0d not taken in 64 cycles, gr_ready %b", which, gr_ready);
      end
      @(negedge core_clk);
      gr_valid = 1'b0;
      gr_desc = 64'd0;
    end
  endtask

  function [16*8:1] output_name(input integer which);
    begin
      case (which)
        0: output_name = "gr_ready";
        1: output_name = "s_axi_awready";
        2: output_name = "s_axi_wready";
        3: output_name = "s_axi_bvalid";
        4: output_name = "s_axi_arready";
        5: output_name = "s_axi_rvalid";
        6: output_name = "ho_valid[1]";
        7: output_name = "ho_valid[0]";
        8: output_name = "mk_valid[3]";
        9: output_name = "mk_valid[2]";
        10: output_name = "mk_valid[1]";
        11: output_name = "mk_valid[0]";
        default: output_name = "mk_codec/time";
      endcase
    end
  endfunction

  initial begin
    errors = 0;
    failures = 0;
    checked = 0;
    burst_go = 1'b0;
    rs_beats = 0;
    ldpc_beats = 0;
    expect_rs = 0;
    expect_ldpc = 0;
    for (index = 0; index < 13; index = index + 1)
      first_unknown[index] = -1;

    // build the bursts and the beats they give
    lane_blocks[0] = 3;
    lane_blocks[1] = 2;
    lane_blocks[2] = 5;
    lane_blocks[3] = 1;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      lane_preamble[lane] = 5 * (lane_codec[lane] ? 40 : 16) + 7 * lane + 3;
      word_index[lane] = 0;
      build_burst(lane);
      mark_count[lane] = 0;
      if (lane_codec[lane])
        expect_ldpc = expect_ldpc + 57 * ((lane_blocks[lane] + 55) / 56);
      else
        expect_rs = expect_rs + 7 * ((lane_blocks[lane] + 26) / 27);
      $display("xcheck: lane %0d burst of %0d words, %0dG, %0d blocks", lane, line_words[lane],
               lane_codec[lane] ? 25 : 10, lane_blocks[lane]);
    end

    // Split the flops that the reset logic leaves unknown
    // Each round stops every clock low, finds the flops whose next state is
    // known whatever their own and the other unknown flops' values, raises
    // all clocks together and sets those flops to it. The rounds run from
    // the tenth core edge, when every synchronized and copied reset has
    // acted and none has been released.
    wait (core_edges >= 10);
    clocks_held = 1'b1;
    for (round = 1; round <= 4 && (round == 1 || flops.settled > 0); round = round + 1) begin
      wait (core_clk === 1'b0 && rx_clk === 4'b0000);
      #1 flops.split;
      core_clk = 1'b1;
      rx_clk = 4'b1111;
      #1 flops.settle;
      $display("xcheck: split round %0d at %0t ps, %0d unknown flops tried, %0d set", round, $time,
               flops.tried, flops.settled);
    end
    clocks_held = 1'b0;

    // queue one grant per port as soon as the core leaves reset
    wait (core_rst_n === 1'b1);
    released_at = checked;
    for (lane = 0; lane < 4; lane = lane + 1)
      send_grant(lane);

    // start the bursts once every lane has left reset
    wait (cfg_rst_n === 1'b1 && rx_rst_n === 4'hf);
    repeat (16) @(posedge core_clk);
    burst_go = 1'b1;
    $display("xcheck: bursts start at %0t ps", $time);

    // Run until every mark and beat has arrived, then a little longer so
    // that a late or repeated one is seen
    for (cycle = 0; cycle < CHECK_LIMIT && !arrived; cycle = cycle + 1)
      @(negedge core_clk);
    repeat (100) @(negedge core_clk);
    $display("xcheck: %0d marks, %0d of %0d RS beats and %0d of %0d LDPC beats after %0d cycles",
             mark_count[0] + mark_count[1] + mark_count[2] + mark_count[3],
             rs_beats, expect_rs, ldpc_beats, expect_ldpc, checked - released_at);

    // name the outputs that were unknown
    for (index = 0; index < 13; index = index + 1)
      if (first_unknown[index] >= 0)
        $display("xcheck: %0s first unknown at %0d ps", output_name(index), first_unknown[index]);

    // judge the marks and beats
    for (lane = 0; lane < 4; lane = lane + 1)
      if (mark_count[lane] != 1) begin
        failures = failures + 1;
        $display("xcheck: FAIL, port %0d gave %0d marks, 1 expected", lane, mark_count[lane]);
      end
    if (rs_beats != expect_rs) begin
      failures = failures + 1;
      $display("xcheck: FAIL, %0d RS beats, %0d expected", rs_beats, expect_rs);
    end
    if (ldpc_beats != expect_ldpc) begin
      failures = failures + 1;
      $display("xcheck: FAIL, %0d LDPC beats, %0d expected", ldpc_beats, expect_ldpc);
    end

    if (errors > 0)
      $display("xcheck: FAIL, %0d cycles with an unknown control output", errors);
    if (errors == 0 && failures == 0)
      $display("xcheck: PASS, control outputs known in reset and for %0d cycles after it, a mark on every port and all %0d beats",
               checked - released_at, rs_beats + ldpc_beats);
    $finish;
  end

endmodule
