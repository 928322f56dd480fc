module farrow
  import dbf_pkg::*;
(
  input  logic                            clk_bf,
  input  logic                            rst_n,
  input  logic [3:0][ELEM_W-1:0]          taps,
  input  logic [MU_W-2:0]                 delay_frac,
  output logic [1:0][FARROW_W-1:0]        y6
);

  // widths from the tap range of +-128: |k3| <= 1020, |k1|, |k2| <= 1530, |h2| <= 2550, |h1| <= 4080
  localparam int K3_W = SAMPLE_W + 3;
  localparam int K_W = SAMPLE_W + 4;
  localparam int H_W = SAMPLE_W + 5;
  localparam int FRAC_SHIFT = 12;
  localparam logic [MU_W-1:0] MU_ONE = MU_W'(1 << FRAC_SHIFT);
  localparam logic signed [K_W-1:0] TWO = 2;
  localparam logic signed [K_W-1:0] THREE = 3;
  localparam logic signed [K_W-1:0] SIX = 6;

  // position from x[m-1], 1 to 4096
  logic [MU_W-1:0] mu_coef;
  logic [MU_W-1:0] mu_term3;
  logic [MU_W-1:0] mu_h2;
  logic [MU_W-1:0] mu_term2;
  logic [MU_W-1:0] mu_h1;

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      mu_coef <= '0;
      mu_term3 <= '0;
      mu_h2 <= '0;
      mu_term2 <= '0;
      mu_h1 <= '0;
    end else begin
      mu_coef <= MU_ONE - MU_W'(delay_frac);
      mu_term3 <= mu_coef;
      mu_h2 <= mu_term3;
      mu_term2 <= mu_h2;
      mu_h1 <= mu_term2;
    end
  end

  // I in part 0, Q in part 1
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [SAMPLE_W-1:0] a;
    logic signed [SAMPLE_W-1:0] b;
    logic signed [SAMPLE_W-1:0] c;
    logic signed [SAMPLE_W-1:0] d;

    logic signed [K_W-1:0] a_wide;
    logic signed [K_W-1:0] b_wide;
    logic signed [K_W-1:0] c_wide;
    logic signed [K_W-1:0] d_wide;

    assign a = taps[0][part*SAMPLE_W +: SAMPLE_W];
    assign b = taps[1][part*SAMPLE_W +: SAMPLE_W];
    assign c = taps[2][part*SAMPLE_W +: SAMPLE_W];
    assign d = taps[3][part*SAMPLE_W +: SAMPLE_W];
    assign a_wide = K_W'(a);
    assign b_wide = K_W'(b);
    assign c_wide = K_W'(c);
    assign d_wide = K_W'(d);

    // coefficients, k0 = 6b is formed at the last stage
    logic signed [K3_W-1:0]     k3;
    logic signed [K_W-1:0]      k2;
    logic signed [K_W-1:0]      k1;
    logic signed [SAMPLE_W-1:0] b_coef;

    always_ff @(posedge clk_bf or negedge rst_n) begin
      if (!rst_n) begin
        k3 <= '0;
        k2 <= '0;
        k1 <= '0;
        b_coef <= '0;
      end else begin
        k3 <= K3_W'(THREE * (b_wide - c_wide) + d_wide - a_wide);
        k2 <= THREE * (a_wide + c_wide) - SIX * b_wide;
        k1 <= SIX * c_wide - TWO * a_wide - THREE * b_wide - d_wide;
        b_coef <= b;
      end
    end

    // h2 = k2 + ((k3 * mu) >>> 12)
    logic signed [K3_W+MU_W:0]  product3;
    logic signed [K3_W-1:0]     term3;
    logic signed [K_W-1:0]      k2_term3;
    logic signed [K_W-1:0]      k1_term3;
    logic signed [SAMPLE_W-1:0] b_term3;

    assign product3 = k3 * $signed({1'b0, mu_coef});

    always_ff @(posedge clk_bf or negedge rst_n) begin
      if (!rst_n) begin
        term3 <= '0;
        k2_term3 <= '0;
        k1_term3 <= '0;
        b_term3 <= '0;
      end else begin
        term3 <= K3_W'(product3 >>> FRAC_SHIFT);
        k2_term3 <= k2;
        k1_term3 <= k1;
        b_term3 <= b_coef;
      end
    end

    logic signed [H_W-1:0]      h2;
    logic signed [K_W-1:0]      k1_h2;
    logic signed [SAMPLE_W-1:0] b_h2;

    always_ff @(posedge clk_bf or negedge rst_n) begin
      if (!rst_n) begin
        h2 <= '0;
        k1_h2 <= '0;
        b_h2 <= '0;
      end else begin
        h2 <= H_W'(k2_term3) + H_W'(term3);
        k1_h2 <= k1_term3;
        b_h2 <= b_term3;
      end
    end

    // h1 = k1 + ((h2 * mu) >>> 12)
    logic signed [H_W+MU_W:0]   product2;
    logic signed [H_W-1:0]      term2;
    logic signed [K_W-1:0]      k1_term2;
    logic signed [SAMPLE_W-1:0] b_term2;

    assign product2 = h2 * $signed({1'b0, mu_h2});

    always_ff @(posedge clk_bf or negedge rst_n) begin
      if (!rst_n) begin
        term2 <= '0;
        k1_term2 <= '0;
        b_term2 <= '0;
      end else begin
        term2 <= H_W'(product2 >>> FRAC_SHIFT);
        k1_term2 <= k1_h2;
        b_term2 <= b_h2;
      end
    end

    logic signed [H_W-1:0]      h1;
    logic signed [SAMPLE_W-1:0] b_h1;

    always_ff @(posedge clk_bf or negedge rst_n) begin
      if (!rst_n) begin
        h1 <= '0;
        b_h1 <= '0;
      end else begin
        h1 <= H_W'(k1_term2) + term2;
        b_h1 <= b_term2;
      end
    end

    // y6 = 6b + ((h1 * mu) >>> 12)
    logic signed [H_W+MU_W:0]   product1;
    logic signed [H_W-1:0]      term1;
    logic signed [SAMPLE_W-1:0] b_term1;

    assign product1 = h1 * $signed({1'b0, mu_h1});

    always_ff @(posedge clk_bf or negedge rst_n) begin
      if (!rst_n) begin
        term1 <= '0;
        b_term1 <= '0;
      end else begin
        term1 <= H_W'(product1 >>> FRAC_SHIFT);
        b_term1 <= b_h1;
      end
    end

    always_ff @(posedge clk_bf or negedge rst_n) begin
      if (!rst_n) begin
        y6[part] <= '0;
      end else begin
        y6[part] <= FARROW_W'(H_W'(SIX) * H_W'(b_term1) + term1);
      end
    end
  end

endmodule
