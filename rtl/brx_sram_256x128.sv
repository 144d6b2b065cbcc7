// Payload SRAM, 256 x 128
module brx_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;

  // Gate the macro clock between accesses
  // The macro's Liberty charges every clock edge whatever ce is. A disabled
  // macro keeps its word and its output, so the gate changes no function.
  brx_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(test_mode),
    .gclk       (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
