`timescale 1ns / 1ps

module output_tb;
  import dbf_pkg::*;

  logic clk_bf = 1'b0;
  logic rst_n = 1'b1;
  // the phase counter is unknown until the first clk_bf edge of the reset, which can pass one
  // divided pulse at power-up while every register is still held in reset
  logic armed = 1'b0;

  initial begin
    #0.1;
    rst_n = 1'b0;
    @(posedge clk_bf);
    #1;
    armed = 1'b1;
  end

  always #3.333 clk_bf = !clk_bf;

  logic                  clk_bf_gated;
  logic                  clk_half;
  logic                  clk_qtr;
  logic                  core_rst_n;
  logic [1:0]            phase;
  logic [PARTS-1:0][1:0] part_phase;
  logic                  cnv_clk;
  logic                  beam_clk;

  // verilator lint_off UNUSEDSIGNAL
  logic pclk_root;
  logic apb_rst_n;
  // verilator lint_on UNUSEDSIGNAL

  clk_rst u_clk_rst (
    .clk_bf(clk_bf),
    .pclk(1'b0),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .rst_n(rst_n),
    .presetn(1'b1),
    .clk_bf_gated(clk_bf_gated),
    .clk_half(clk_half),
    .clk_qtr(clk_qtr),
    .pclk_root(pclk_root),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .phase(phase),
    .part_phase(part_phase),
    .cnv_clk(cnv_clk),
    .beam_clk(beam_clk)
  );

  logic [PARTS-1:0][PART_W-1:0] part_i;
  logic [PARTS-1:0][PART_W-1:0] part_q;
  logic [PARTS-1:0][1:0]        part_beam;
  logic [PARTS-1:0]             part_valid;
  logic [1:0][PART_W-1:0]       beam_rounded;
  logic                         beam_rounded_valid;
  logic [63:0]                  beam_data;
  logic [1:0]                   beam_index;
  logic                         beam_valid;

  beam_sum u_beam_sum (
    .clk_bf(clk_bf_gated),
    .rst_n(core_rst_n),
    .part_i(part_i),
    .part_q(part_q),
    .part_beam(part_beam),
    .part_valid(part_valid),
    .beam_rounded(beam_rounded),
    .beam_valid(beam_rounded_valid)
  );

  beam_out u_beam_out (
    .clk_bf(clk_bf_gated),
    .clk_half(clk_half),
    .rst_n(core_rst_n),
    .phase(phase),
    .beam_rounded(beam_rounded),
    .beam_rounded_valid(beam_rounded_valid),
    .beam_data(beam_data),
    .beam_index(beam_index),
    .beam_valid(beam_valid)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(string text);
    errors++;
    $display("FAIL %0t: %s", $time, text);
  endtask

  // partial beams of sample P, a function of P, beam and partition
  function automatic logic period_valid(int period);
    return (period % 7) != 3 && period >= 0;
  endfunction

  function automatic int partial(int period, int beam, int part, int quadrature);
    int value;
    value = (period * 7919 + beam * 104729 + part * 1299709 + quadrature * 15485863) % 262144;
    if (period % 11 == 5) begin
      // all four partitions near the rails, so that the sum saturates
      return quadrature == 0 ? 131071 : -131072;
    end
    return value - 131072;
  endfunction

  function automatic logic [15:0] beam_value(int period, int beam, int quadrature);
    int sum;
    sum = 0;
    if (!period_valid(period)) begin
      return 16'd0;
    end
    for (int p = 0; p < PARTS; p++) begin
      sum += partial(period, beam, p, quadrature);
    end
    sum = (sum + 2) >>> 2;
    if (sum > 32767) return 16'h7FFF;
    if (sum < -32768) return 16'h8000;
    return 16'(sum);
  endfunction

  // edge numbering: edge 4Q + k starts phase k of period Q
  int  period_now = -100;
  int  edges = 0;
  logic started = 1'b0;

  // partition model: edge 4P + b + 15 launches the partial of beam b for sample P
  always @(posedge clk_bf_gated or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_i <= '0;
      part_q <= '0;
      part_beam <= '0;
      part_valid <= '0;
    end else begin
      int k;
      int b;
      int sample;
      int quarter;
      k = int'(phase) + 1;
      quarter = period_now + (k == 4 ? 1 : 0);
      k = k % 4;
      b = (k + 1) % 4;
      sample = (4 * quarter + k - b - 15) / 4;
      for (int p = 0; p < PARTS; p++) begin
        part_beam[p] <= 2'(b);
        part_valid[p] <= period_valid(sample);
        part_i[p] <= period_valid(sample) ? PART_W'(partial(sample, b, p, 0)) : '0;
        part_q[p] <= period_valid(sample) ? PART_W'(partial(sample, b, p, 1)) : '0;
      end
    end
  end

  always @(posedge clk_bf_gated) begin
    if (core_rst_n) begin
      if (phase == 2'd3) begin
        period_now <= period_now + 1;
      end
    end
  end

  // reset release and divided clocks
  always @(posedge core_rst_n) begin
    #0.5;
    checks++;
    if (phase != 2'd3) begin
      fail($sformatf("core released in phase %0d", phase));
    end
    period_now = -1;
    started = 1'b1;
  end

  always @(posedge clk_qtr) begin
    #0.5;
    checks++;
    if (armed && (core_rst_n !== 1'b1 || phase != 2'd0)) begin
      fail("clk_qtr edge outside phase 0 or during reset");
    end
  end

  always @(posedge clk_half) begin
    #0.5;
    checks++;
    if (armed && (core_rst_n !== 1'b1 || phase[0])) begin
      fail("clk_half edge outside phases 0 and 2 or during reset");
    end
  end

  // forwarded clocks and outputs in the middle of each clk_bf cycle
  always @(negedge clk_bf) begin
    if (!core_rst_n) begin
      if (cnv_clk || beam_clk || beam_valid || beam_index != '0 || beam_data != '0) begin
        fail("outputs or forwarded clocks not low in reset");
      end
    end else if (started) begin
      checks++;
      if (cnv_clk != (phase == 2'd0 || phase == 2'd1) || beam_clk != !phase[0]) begin
        fail($sformatf("forwarded clocks %b%b in phase %0d", cnv_clk, beam_clk, phase));
      end
    end
  end

  // beam words: edge 4P + 22 sends beams 0 and 1 of sample P, and 4P + 24 beams 2 and 3
  always @(negedge clk_bf) begin
    if (core_rst_n && started && (phase == 2'd0 || phase == 2'd2)) begin
      int sample;
      int low;
      logic [63:0] expected;
      low = phase == 2'd2 ? 0 : 2;
      sample = phase == 2'd2 ? period_now - 5 : period_now - 6;
      if (sample >= 0) begin
        expected = {beam_value(sample, low + 1, 1), beam_value(sample, low + 1, 0),
                    beam_value(sample, low, 1), beam_value(sample, low, 0)};
        checks++;
        if (beam_index != 2'(low) || beam_valid != period_valid(sample) || beam_data != expected) begin
          fail($sformatf("sample %0d beams %0d, %0d: index %0d valid %b data %h, expected %h", sample,
                         low, low + 1, beam_index, beam_valid, beam_data, expected));
        end
      end
    end
  end

  initial begin
    repeat (10) @(posedge clk_bf);
    #1.1;
    rst_n = 1'b1;
    repeat (400) @(posedge clk_bf);
    // a second reset in mid-stream, at another offset
    #2.3;
    rst_n = 1'b0;
    started = 1'b0;
    repeat (13) @(posedge clk_bf);
    rst_n = 1'b1;
    repeat (400) @(posedge clk_bf);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("output_tb failed");
    end
    $finish;
  end

endmodule
