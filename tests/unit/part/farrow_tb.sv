module farrow_tb;
  import dbf_pkg::*;

  localparam int LATENCY = 7;
  localparam int EXTREMES = 16 * 4096;
  localparam int RANDOM = 200000;
  localparam int CASES = EXTREMES + RANDOM;

  logic clk_bf = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk_bf = !clk_bf;

  initial #1 rst_n = 1'b0;

  logic [3:0][ELEM_W-1:0]   taps = '0;
  logic [MU_W-2:0]          delay_frac = '0;
  logic [1:0][FARROW_W-1:0] y6;

  farrow u_dut (
    .clk_bf(clk_bf),
    .rst_n(rst_n),
    .taps(taps),
    .delay_frac(delay_frac),
    .y6(y6)
  );

  function automatic longint formula(longint a, longint b, longint c, longint d, longint mu);
    longint k0 = 6 * b;
    longint k1 = -2 * a - 3 * b + 6 * c - d;
    longint k2 = 3 * a - 6 * b + 3 * c;
    longint k3 = -a + 3 * b - 3 * c + d;
    longint h2 = k2 + ((k3 * mu) >>> 12);
    longint h1 = k1 + ((h2 * mu) >>> 12);
    return k0 + ((h1 * mu) >>> 12);
  endfunction

  longint expect_i [CASES];
  longint expect_q [CASES];
  int     failures = 0;
  int     checks = 0;
  longint largest = 0;

  initial begin
    repeat (3) @(negedge clk_bf);
    rst_n = 1'b1;

    // inputs change and outputs are checked between rising edges
    for (int n = 0; n < CASES + LATENCY; n++) begin
      @(negedge clk_bf);

      // output of the case applied LATENCY edges ago
      if (n >= LATENCY) begin
        automatic int k = n - LATENCY;
        checks++;
        if (longint'($signed(y6[0])) != expect_i[k] || longint'($signed(y6[1])) != expect_q[k]) begin
          failures++;
          if (failures <= 10) begin
            $display("case %0d: y6 %0d %0d, formula %0d %0d", k, $signed(y6[0]), $signed(y6[1]),
                     expect_i[k], expect_q[k]);
          end
        end
      end

      // next case: every sign pattern of full-scale taps at every position, then random taps
      if (n < CASES) begin
        automatic logic [3:0][7:0] tap_i;
        automatic logic [3:0][7:0] tap_q;
        automatic logic [11:0] frac;
        if (n < EXTREMES) begin
          for (int j = 0; j < 4; j++) begin
            tap_i[j] = n[12+j] ? 8'h80 : 8'h7F;
            tap_q[j] = n[12+j] ? 8'h7F : 8'h80;
          end
          frac = n[11:0];
        end else begin
          for (int j = 0; j < 4; j++) begin
            tap_i[j] = 8'($urandom);
            tap_q[j] = 8'($urandom);
          end
          frac = 12'($urandom);
        end
        for (int j = 0; j < 4; j++) begin
          taps[j] = {tap_q[j], tap_i[j]};
        end
        delay_frac = frac;
        expect_i[n] = formula($signed(tap_i[0]), $signed(tap_i[1]), $signed(tap_i[2]), $signed(tap_i[3]),
                              4096 - longint'(frac));
        expect_q[n] = formula($signed(tap_q[0]), $signed(tap_q[1]), $signed(tap_q[2]), $signed(tap_q[3]),
                              4096 - longint'(frac));
        if (expect_i[n] > largest) largest = expect_i[n];
        if (-expect_i[n] > largest) largest = -expect_i[n];
      end
    end

    $display("largest |y6| %0d", largest);
    if (largest < 900) begin
      $display("the cases did not reach full scale");
      failures++;
    end
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "farrow_tb failed");
    end
    $finish;
  end

endmodule
