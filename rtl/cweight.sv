module cweight
  import dbf_pkg::*;
(
  input  logic                              clk_bf,
  input  logic                              rst_n,
  input  logic [1:0]                        phase,
  input  logic [BEAMS-1:0]                  clk_weight,
  input  logic [BEAMS-1:0][2*WEIGHT_W-1:0]  shadow_weight,
  input  logic [1:0][FARROW_W-1:0]          y6,
  output logic [1:0][CONTRIB_W-1:0]         contrib
);

  localparam int PRODUCT_W = FARROW_W + WEIGHT_W;
  localparam int WEIGHT_SHIFT = 9;

  // running weight of each beam, copied when the point's first sample arrives
  logic [BEAMS-1:0][2*WEIGHT_W-1:0] weight;

  for (genvar b = 0; b < BEAMS; b++) begin : g_bank
    logic [2*WEIGHT_W-1:0] weight_bank;

    always_ff @(posedge clk_weight[b] or negedge rst_n) begin
      if (!rst_n) begin
        weight_bank <= '0;
      end else begin
        weight_bank <= shadow_weight[b];
      end
    end

    assign weight[b] = weight_bank;
  end

  // products for beam phase + 2
  logic [1:0] weight_beam;
  logic signed [WEIGHT_W-1:0] weight_i;
  logic signed [WEIGHT_W-1:0] weight_q;
  logic signed [FARROW_W-1:0] y_i;
  logic signed [FARROW_W-1:0] y_q;

  assign weight_beam = phase + 2'd2;
  assign weight_i = weight[weight_beam][WEIGHT_W-1:0];
  assign weight_q = weight[weight_beam][2*WEIGHT_W-1:WEIGHT_W];
  assign y_i = y6[0];
  assign y_q = y6[1];

  logic signed [PRODUCT_W-1:0] product_ii;
  logic signed [PRODUCT_W-1:0] product_qq;
  logic signed [PRODUCT_W-1:0] product_iq;
  logic signed [PRODUCT_W-1:0] product_qi;

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_iq <= '0;
      product_qi <= '0;
    end else begin
      product_ii <= y_i * weight_i;
      product_qq <= y_q * weight_q;
      product_iq <= y_i * weight_q;
      product_qi <= y_q * weight_i;
    end
  end

  // complex sums, floor by the arithmetic shift
  logic signed [PRODUCT_W:0] sum_i;
  logic signed [PRODUCT_W:0] sum_q;

  assign sum_i = (PRODUCT_W+1)'(product_ii) - (PRODUCT_W+1)'(product_qq);
  assign sum_q = (PRODUCT_W+1)'(product_iq) + (PRODUCT_W+1)'(product_qi);

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      contrib <= '0;
    end else begin
      contrib[0] <= CONTRIB_W'(sum_i >>> WEIGHT_SHIFT);
      contrib[1] <= CONTRIB_W'(sum_q >>> WEIGHT_SHIFT);
    end
  end

endmodule
