// Scan shift test
`timescale 1ps/1ps
module brx_scan_tb;

  parameter CHAINS = 17;
  localparam MAX_SHIFTS = 16384;
  localparam WINDOW = 256;

  reg test_clock = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};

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
  wire [CHAINS-1:0] scan_out;

  integer shifts;
  integer shift;
  integer chain;
  integer delay;
  integer length;
  integer expected;
  integer mismatches;
  integer failures;
  reg inverted;
  reg [31:0] state [0:CHAINS-1];
  reg [31:0] random;
  reg bit_in;
  reg [MAX_SHIFTS-1:0] sent [0:CHAINS-1];
  reg [MAX_SHIFTS-1:0] received [0:CHAINS-1];
  reg [MAX_SHIFTS-1:0] pattern;
  reg [MAX_SHIFTS-1:0] response;
  reg [WINDOW-1:0] tail;
  reg [WINDOW-1:0] window;
  reg [8*8-1:0] clock_name;
  reg [8*64-1:0] length_arg;

  // test clock at 100 MHz
  always #5000 test_clock = ~test_clock;

  // every clock port on the test clock, resets released
  brx dut (
    .core_clk(test_clock), .cfg_clk(test_clock),
    .core_rst_n(1'b1), .cfg_rst_n(1'b1),
    .rx_clk0(test_clock), .rx_clk1(test_clock), .rx_clk2(test_clock), .rx_clk3(test_clock),
    .rx_rst_n0(1'b1), .rx_rst_n1(1'b1), .rx_rst_n2(1'b1), .rx_rst_n3(1'b1),
    .rx_data0(40'd0), .rx_data1(40'd0), .rx_data2(40'd0), .rx_data3(40'd0),
    .rx_valid0(1'b0), .rx_valid1(1'b0), .rx_valid2(1'b0), .rx_valid3(1'b0),
    .gr_valid(1'b0), .gr_ready(gr_ready), .gr_desc(64'd0), .lt_time(48'd0),
    .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready), .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready), .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b0), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready), .s_axi_araddr(12'd0),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b0), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .ho_valid(ho_valid), .ho_ready(2'b00), .ho_payload(ho_payload), .ho_parity(ho_parity), .ho_tag(ho_tag),
    .mk_valid(mk_valid), .mk_codec(mk_codec), .mk_time(mk_time),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // step a 32-bit xorshift generator
  function [31:0] xorshift;
    input [31:0] value;
    reg [31:0] mixed;
    begin
      mixed = value ^ (value << 13);
      mixed = mixed ^ (mixed >> 17);
      xorshift = mixed ^ (mixed << 5);
    end
  endfunction

  initial begin
    if (!$value$plusargs("shifts=%d", shifts))
      shifts = 7952;
    if (shifts > MAX_SHIFTS || shifts <= WINDOW) begin
      $display("scan: FAIL, %0d shifts is outside %0d to %0d", shifts, WINDOW + 1, MAX_SHIFTS);
      $finish;
    end

    // seed each chain apart
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
      sent[chain] = {MAX_SHIFTS{1'b0}};
      received[chain] = {MAX_SHIFTS{1'bx}};
    end

    // shift on the rising edge, sample and drive on the falling one
    // Each input flips on one shift in sixteen on average, because every flip
    // ripples down the whole chain and through its fan-out logic. This about
    // halves the run time against a dense pattern, and the match window below
    // still holds some sixteen flips.
    $display("scan: shifting %0d bits into %0d chains", shifts, CHAINS);
    for (shift = 0; shift < shifts; shift = shift + 1) begin
      @(negedge test_clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        received[chain][shift] = scan_out[chain];
        random = xorshift(state[chain]);
        state[chain] = random;
        bit_in = scan_in[chain] ^ (random[3:0] == 4'd0);
        sent[chain][shift] = bit_in;
        scan_in[chain] = bit_in;
      end
      if (shift % 1000 == 999)
        $display("scan: shift %0d of %0d", shift + 1, shifts);
    end

    // check every chain
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      pattern = sent[chain];
      response = received[chain];

      // find the delay whose window matches the last bits out
      tail = response[shifts-WINDOW +: WINDOW];
      length = -1;
      for (delay = 0; delay <= shifts - WINDOW && length < 0; delay = delay + 1) begin
        window = pattern[shifts-WINDOW-delay +: WINDOW];
        if (tail === window || tail === ~window)
          length = delay;
      end

      // compare every bit after the chain has filled
      mismatches = 0;
      if (length >= 0) begin
        inverted = length % 2;
        for (shift = length; shift < shifts; shift = shift + 1)
          if (response[shift] !== (pattern[shift-length] ^ inverted))
            mismatches = mismatches + 1;
      end

      if (chain < 4)
        $sformat(clock_name, "rx_clk%0d", chain);
      else if (chain == 4)
        clock_name = "cfg_clk";
      else
        clock_name = "core_clk";
      $sformat(length_arg, "length%0d=%%d", chain);
      if (!$value$plusargs(length_arg, expected))
        expected = -1;

      if (length < 0) begin
        failures = failures + 1;
        $display("scan: chain %0d %0s FAIL, pattern never came out", chain, clock_name);
      end else if (mismatches == shifts - length) begin
        failures = failures + 1;
        $display("scan: chain %0d %0s length %0d FAIL, every bit has the wrong polarity",
                 chain, clock_name, length);
      end else if (mismatches > 0) begin
        failures = failures + 1;
        $display("scan: chain %0d %0s length %0d FAIL, %0d of %0d bits wrong",
                 chain, clock_name, length, mismatches, shifts - length);
      end else if (expected >= 0 && length != expected) begin
        failures = failures + 1;
        $display("scan: chain %0d %0s length %0d FAIL, stitching report has %0d",
                 chain, clock_name, length, expected);
      end else begin
        $display("scan: chain %0d %0s length %0d PASS, %0d bits %0s",
                 chain, clock_name, length, shifts - length, inverted ? "inverted" : "true");
      end
    end

    if (failures == 0)
      $display("scan: PASS, %0d chains shift", CHAINS);
    else
      $display("scan: FAIL, %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
