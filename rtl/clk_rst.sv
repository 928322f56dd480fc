module clk_rst
  import dbf_pkg::*;
(
  input  logic                  clk_bf,
  input  logic                  pclk,
  input  logic                  scan_clk,
  input  logic                  scan_mode,
  input  logic                  rst_n,
  input  logic                  presetn,
  output logic                  clk_bf_gated,
  output logic                  clk_half,
  output logic                  clk_qtr,
  output logic                  pclk_root,
  output logic                  core_rst_n,
  output logic                  apb_rst_n,
  output logic [1:0]            phase,
  output logic [PARTS-1:0][1:0] part_phase,
  output logic                  cnv_clk,
  output logic                  beam_clk
);

  // root muxes, scan_clk in shift
  logic clk_bf_root;

  clock_mux mux_bf (
    .clk0(clk_bf),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk_out(clk_bf_root)
  );

  clock_mux mux_pclk (
    .clk0(pclk),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk_out(pclk_root)
  );

  // root gates on one net
  logic half_enable;
  logic qtr_enable;

  clock_gate g_bf (
    .clk(clk_bf_root),
    .enable(1'b1),
    .test_enable(scan_mode),
    .gated_clk(clk_bf_gated)
  );

  clock_gate g_half (
    .clk(clk_bf_root),
    .enable(half_enable),
    .test_enable(scan_mode),
    .gated_clk(clk_half)
  );

  clock_gate g_qtr (
    .clk(clk_bf_root),
    .enable(qtr_enable),
    .test_enable(scan_mode),
    .gated_clk(clk_qtr)
  );

  // counter reset
  // rst_n is sampled, not taken as an asynchronous clear, so that the core's reset asserts in
  // step with clk_bf as well. No register that drives a RAM or the APB handshake can then change
  // between clock edges while a clock still runs.
  logic counter_sync;
  logic counter_rst_n;

  sync_2ff u_counter_sync (
    .clk(clk_bf_gated),
    .rst_n(1'b1),
    .d(rst_n),
    .q(counter_sync)
  );

  assign counter_rst_n = counter_sync || scan_mode;

  // phase counter and its partition copies
  // The counter has a synchronous reset only, so that no enable of a divided gate can change
  // while the gate's latch is open. It holds 2 in reset, which keeps both divided gates closed.
  logic [1:0] phase_next;

  assign phase_next = counter_rst_n ? phase + 2'd1 : 2'd2;

  always_ff @(posedge clk_bf_gated) begin
    phase <= phase_next;
  end

  always_ff @(posedge clk_bf_gated) begin
    for (int p = 0; p < PARTS; p++) begin
      part_phase[p] <= phase_next;
    end
  end

  // gate enables from the phase before each passed edge
  assign half_enable = phase[0];
  assign qtr_enable = phase == 2'd3;

  // core reset, released at the edge that starts phase 3
  logic core_release;

  always_ff @(posedge clk_bf_gated) begin
    core_release <= counter_sync;
  end

  assign core_rst_n = core_release || scan_mode;

  // forwarded clocks
  always_ff @(posedge clk_bf_gated or negedge counter_rst_n) begin
    if (!counter_rst_n) begin
      cnv_clk <= 1'b0;
    end else begin
      cnv_clk <= phase[1] == phase[0];
    end
  end

  // beam_clk rises on the falling clk_bf edge in phases 1 and 3, half way through each beam
  // word, so that the framer's sampling edge sits inside the word's valid window at the port
  logic clk_bf_inverted;

  clock_inv u_beam_clk_inv (
    .clk(clk_bf_gated),
    .clk_n(clk_bf_inverted)
  );

  always_ff @(posedge clk_bf_inverted or negedge counter_rst_n) begin
    if (!counter_rst_n) begin
      beam_clk <= 1'b0;
    end else begin
      beam_clk <= phase[0];
    end
  end

  // apb reset, sampled like rst_n
  logic apb_sync;

  sync_2ff u_apb_sync (
    .clk(pclk_root),
    .rst_n(1'b1),
    .d(presetn),
    .q(apb_sync)
  );

  assign apb_rst_n = apb_sync || scan_mode;

endmodule
