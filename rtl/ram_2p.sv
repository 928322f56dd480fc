module ram_2p
  import dbf_pkg::*;
(
  input  logic                  clk_write,
  input  logic                  write_enable,
  input  logic [RAM_ADDR_W-1:0] write_address,
  input  logic [RAM_DATA_W-1:0] write_data,
  input  logic [RAM_DATA_W-1:0] write_mask,
  input  logic                  clk_read,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            phase,
  input  logic                  read_enable,
  input  logic [RAM_ADDR_W-1:0] read_address,
  output logic [RAM_DATA_W-1:0] read_data
);

  logic [RAM_DATA_W-1:0] macro_b_dout;

  // verilator lint_off UNUSEDSIGNAL
  logic [RAM_DATA_W-1:0] macro_a_dout;
  // verilator lint_on UNUSEDSIGNAL

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk_write),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_a_dout),
    .A_BM(write_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0),
    .B_CLK(clk_read),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_address),
    .B_DIN('0),
    .B_DLY(1'b1),
    .B_DOUT(macro_b_dout),
    .B_BM('0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN('0),
    .B_BIST_BM('0)
  );

  // read data register at the macro pins, clocked only in the cycle after a read, because the
  // macro holds its output between reads
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable;
    end
  end

  clock_gate u_read_gate (
    .clk(clk_read),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_b_dout;
    end
  end

  // The write port is clocked at the clk_read edge that ends phase 3, and the rule holds in func
  // only. Capture holds the divided clock gates open, so both ports are clocked at every scan_clk
  // edge. The partition has no scan_mode pin, so a simulation of the whole top defines
  // DBF_TOP_SCAN_MODE and the check reads the top's pin by name. Without it, scan_en low is func.
`ifdef DBF_TOP_SCAN_MODE
  `define DBF_RAM_CAPTURE dbf_top.scan_mode
`else
  `define DBF_RAM_CAPTURE 1'b0
`endif

  always_ff @(posedge clk_read) begin
    if (!scan_en && read_enable && write_enable && phase == 2'd3) begin
      assert (`DBF_RAM_CAPTURE || read_address != write_address)
        else $error("ram_2p: read and write of word %0d at one edge", read_address);
    end
  end

`undef DBF_RAM_CAPTURE

endmodule
