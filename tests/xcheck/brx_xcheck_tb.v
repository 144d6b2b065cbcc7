// Four-state reset check
`timescale 1ps/1ps
module brx_xcheck_tb;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg [3:0] rx_clk = 4'b0;
  reg core_rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg [3:0] rx_rst_n = 4'b0;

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

  // clocks: core 888.889 ps, cfg at half rate, lanes at 1551.515 ps with own phases
  always #444 core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;
  always #776 rx_clk[0] = ~rx_clk[0];
  initial #173 forever #775 rx_clk[1] = ~rx_clk[1];
  initial #411 forever #777 rx_clk[2] = ~rx_clk[2];
  initial #620 forever #776 rx_clk[3] = ~rx_clk[3];

  brx dut (
    .core_clk(core_clk), .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n), .cfg_rst_n(cfg_rst_n),
    .rx_clk0(rx_clk[0]), .rx_clk1(rx_clk[1]), .rx_clk2(rx_clk[2]), .rx_clk3(rx_clk[3]),
    .rx_rst_n0(rx_rst_n[0]), .rx_rst_n1(rx_rst_n[1]), .rx_rst_n2(rx_rst_n[2]), .rx_rst_n3(rx_rst_n[3]),
    .rx_data0(40'd0), .rx_data1(40'd0), .rx_data2(40'd0), .rx_data3(40'd0),
    .rx_valid0(1'b0), .rx_valid1(1'b0), .rx_valid2(1'b0), .rx_valid3(1'b0),
    .gr_valid(1'b0), .gr_ready(gr_ready), .gr_desc(64'd0), .lt_time(48'd0),
    .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready), .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready), .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b1), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready), .s_axi_araddr(12'd0),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b1), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .ho_valid(ho_valid), .ho_ready(2'b11), .ho_payload(ho_payload), .ho_parity(ho_parity), .ho_tag(ho_tag),
    .mk_valid(mk_valid), .mk_codec(mk_codec), .mk_time(mk_time),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(17'd0), .scan_out(scan_out)
  );

  // control outputs as one vector
  // scan_out is left out. Outside shift it shows the last flop of its chain,
  // and the design leaves data registers without reset.
  wire [11:0] control = {gr_ready, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                         s_axi_rvalid, ho_valid, mk_valid};

  // name the control outputs that are unknown
  task report_unknown(input in_reset);
    begin
      errors = errors + 1;
      if (errors < 10)
        $display("xcheck: unknown control output %0sat %0t ps: gr_ready %b awready %b wready %b bvalid %b arready %b rvalid %b ho_valid %b mk_valid %b",
                 in_reset ? "in reset " : "", $time, gr_ready, s_axi_awready, s_axi_wready,
                 s_axi_bvalid, s_axi_arready, s_axi_rvalid, ho_valid, mk_valid);
    end
  endtask

  initial begin
    errors = 0;

    // hold every reset for 64 core cycles, longer than each minimum
    repeat (16) @(posedge core_clk);

    // check control outputs once the synchronized resets have acted
    for (cycle = 0; cycle < 48; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (^control === 1'bx)
        report_unknown(1'b1);
    end
    @(posedge core_clk);
    $display("xcheck: releasing resets at %0t ps", $time);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = 4'hf;

    // check control outputs on every falling core edge
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (^control === 1'bx)
        report_unknown(1'b0);
    end

    if (errors == 0)
      $display("xcheck: PASS, control outputs known in reset and for 200 cycles after it");
    else
      $display("xcheck: FAIL, %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
