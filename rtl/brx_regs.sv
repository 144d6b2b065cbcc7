// Register block
module brx_regs
  import brx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  input  logic [11:0]                 s_axi_awaddr,
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  input  logic [31:0]                 s_axi_wdata,
  input  logic [3:0]                  s_axi_wstrb,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  output logic [1:0]                  s_axi_bresp,
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  input  logic [11:0]                 s_axi_araddr,
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,
  output logic [31:0]                 s_axi_rdata,
  output logic [1:0]                  s_axi_rresp,

  output logic [PORTS-1:0]            port_enable,
  output logic [3:0]                  threshold10,
  output logic [3:0]                  threshold25,
  output logic [DELIMITER_BITS-1:0]   pattern10,
  output logic [DELIMITER_BITS-1:0]   pattern25,

  input  logic [PORTS*64-1:0]         counts,
  input  logic [6:0]                  free_count,
  input  logic [PORTS-1:0]            lane_reset,
  input  logic [PORTS-1:0]            in_burst,
  input  logic [3:0]                  parity_depth_max
);

  // word addresses
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_PORT_ENABLE = 10'h001;
  localparam logic [9:0] ADDR_THRESHOLD   = 10'h002;
  localparam logic [9:0] ADDR_PATTERN10_0 = 10'h004;
  localparam logic [9:0] ADDR_PATTERN10_1 = 10'h005;
  localparam logic [9:0] ADDR_PATTERN10_2 = 10'h006;
  localparam logic [9:0] ADDR_PATTERN25_0 = 10'h008;
  localparam logic [9:0] ADDR_PATTERN25_1 = 10'h009;
  localparam logic [9:0] ADDR_PATTERN25_2 = 10'h00A;
  localparam logic [9:0] ADDR_STATUS      = 10'h00C;
  localparam logic [5:0] ADDR_COUNT_PAGE  = 6'h04;

  // reset values
  localparam logic [31:0] BLOCK_ID = 32'h4252_5802;
  localparam logic [DELIMITER_BITS-1:0] PATTERN10_RESET = {2'b10, 32'h6E0F_2B71, 32'hD45A_9C3B};
  localparam logic [DELIMITER_BITS-1:0] PATTERN25_RESET = {2'b01, 32'h1F94_C72A, 32'h8B3E_61D5};

  logic        write_ready;
  logic        write_response;
  logic        write_take;
  logic [9:0]  write_word;
  logic [31:0] write_mask;
  logic [31:0] write_data;

  logic        read_ready;
  logic        read_response;
  logic        read_take;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic [31:0] read_data;

  logic        unused_address_bits;

  assign unused_address_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // write handshake
  assign write_take = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign write_word = s_axi_awaddr[11:2];
  assign write_data = s_axi_wdata;

  // AWREADY and WREADY pulse together one cycle after both valids are seen.
  // An idle-high AWREADY would complete the address handshake on its own while
  // WVALID is still 0, and the slave must take address and data together.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= ~write_ready & ~write_response & s_axi_awvalid & s_axi_wvalid;
      if (write_take) begin
        write_response <= 1'b1;
      end else if (s_axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // expand byte strobes
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_mask[8*b +: 8] = {8{s_axi_wstrb[b]}};
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable <= '1;
      threshold10 <= '0;
      threshold25 <= '0;
      pattern10 <= PATTERN10_RESET;
      pattern25 <= PATTERN25_RESET;
    end else if (write_take) begin
      case (write_word)
        ADDR_PORT_ENABLE: begin
          port_enable <= (port_enable & ~write_mask[PORTS-1:0]) | (write_data[PORTS-1:0] & write_mask[PORTS-1:0]);
        end
        ADDR_THRESHOLD: begin
          threshold10 <= (threshold10 & ~write_mask[3:0]) | (write_data[3:0] & write_mask[3:0]);
          threshold25 <= (threshold25 & ~write_mask[11:8]) | (write_data[11:8] & write_mask[11:8]);
        end
        ADDR_PATTERN10_0: begin
          pattern10[31:0] <= (pattern10[31:0] & ~write_mask) | (write_data & write_mask);
        end
        ADDR_PATTERN10_1: begin
          pattern10[63:32] <= (pattern10[63:32] & ~write_mask) | (write_data & write_mask);
        end
        ADDR_PATTERN10_2: begin
          pattern10[65:64] <= (pattern10[65:64] & ~write_mask[1:0]) | (write_data[1:0] & write_mask[1:0]);
        end
        ADDR_PATTERN25_0: begin
          pattern25[31:0] <= (pattern25[31:0] & ~write_mask) | (write_data & write_mask);
        end
        ADDR_PATTERN25_1: begin
          pattern25[63:32] <= (pattern25[63:32] & ~write_mask) | (write_data & write_mask);
        end
        ADDR_PATTERN25_2: begin
          pattern25[65:64] <= (pattern25[65:64] & ~write_mask[1:0]) | (write_data[1:0] & write_mask[1:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // read handshake
  assign read_take = read_ready & s_axi_arvalid;
  assign read_word = s_axi_araddr[11:2];

  // select read data
  // Counters and status are core_clk flops sampled here directly, which is a
  // timed path because cfg_clk is core_clk divided by two with aligned edges.
  always_comb begin
    read_value = '0;
    if (read_word[9:4] == ADDR_COUNT_PAGE) begin
      read_value[15:0] = counts[16*read_word[3:0] +: 16];
    end else begin
      case (read_word)
        ADDR_ID: begin
          read_value = BLOCK_ID;
        end
        ADDR_PORT_ENABLE: begin
          read_value[PORTS-1:0] = port_enable;
        end
        ADDR_THRESHOLD: begin
          read_value[3:0] = threshold10;
          read_value[11:8] = threshold25;
        end
        ADDR_PATTERN10_0: begin
          read_value = pattern10[31:0];
        end
        ADDR_PATTERN10_1: begin
          read_value = pattern10[63:32];
        end
        ADDR_PATTERN10_2: begin
          read_value[1:0] = pattern10[65:64];
        end
        ADDR_PATTERN25_0: begin
          read_value = pattern25[31:0];
        end
        ADDR_PATTERN25_1: begin
          read_value = pattern25[63:32];
        end
        ADDR_PATTERN25_2: begin
          read_value[1:0] = pattern25[65:64];
        end
        ADDR_STATUS: begin
          read_value[6:0] = free_count;
          read_value[11:8] = lane_reset;
          read_value[19:16] = parity_depth_max;
          read_value[23:20] = in_burst;
        end
        default: begin
        end
      endcase
    end
  end

  // read response
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
      read_data <= '0;
    end else if (read_take) begin
      read_ready <= 1'b0;
      read_response <= 1'b1;
      read_data <= read_value;
    end else if (read_response) begin
      read_ready <= s_axi_rready;
      read_response <= ~s_axi_rready;
    end else begin
      read_ready <= 1'b1;
    end
  end

  // gate handshakes in reset
  assign s_axi_awready = write_ready & ~rst;
  assign s_axi_wready = write_ready & ~rst;
  assign s_axi_bvalid = write_response & ~rst;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = read_ready & ~rst;
  assign s_axi_rvalid = read_response & ~rst;
  assign s_axi_rdata = read_data;
  assign s_axi_rresp = 2'b00;

endmodule
