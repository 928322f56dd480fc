module dbf_part
  import dbf_pkg::*;
(
  input  logic                     clk_bf,
  input  logic                     clk_qtr,
  input  logic                     rst_n,
  input  logic [1:0]               phase,
  input  logic [ELEM_BUS_W-1:0]    elem_data,
  input  logic                     elem_valid,
  input  logic [RELOAD_DATA_W-1:0] reload_data,
  input  logic [RELOAD_ADDR_W-1:0] reload_addr,
  input  logic                     reload_valid,
  input  logic [BEAMS-1:0]         commit,
  output logic [PART_W-1:0]        part_i,
  output logic [PART_W-1:0]        part_q,
  output logic [1:0]               part_beam,
  output logic                     part_valid,
  input  logic                     scan_en,
  input  logic [PART_CHAINS-1:0]   scan_in,
  output logic [PART_CHAINS-1:0]   scan_out,
  input  logic [SPARE_PORTS-1:0]   spare_in,
  output logic [SPARE_PORTS-1:0]   spare_out
);

  localparam int E = ELEMENTS_PER_PART;

  // chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  logic [PART_CHAINS-1:0] scan_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // Reserved ports for a metal-only change: spare_in is read by nothing, and each spare_out bit is
  // driven low by a tie cell of its own, which the layout places next to the port window.
  // verilator lint_off UNUSEDSIGNAL
  logic [SPARE_PORTS-1:0] spare_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign spare_unused = spare_in;

  for (genvar k = 0; k < SPARE_PORTS; k++) begin : g_spare_out
    tie_cell #(.VALUE(1'b0)) u_tie (.value(spare_out[k]));
  end

  // write side
  logic                             sample_valid;
  logic [INDEX_W-1:0]               write_index;
  logic [FILL_W-1:0]                fill;
  logic                             write_enable;
  logic [RAM_ADDR_W-1:0]            write_address;
  logic [E-1:0][RAM_DATA_W-1:0]     write_data;
  logic [RAM_DATA_W-1:0]            write_mask;

  part_write u_part_write (
    .clk_qtr(clk_qtr),
    .rst_n(rst_n),
    .elem_data(elem_data),
    .elem_valid(elem_valid),
    .sample_valid(sample_valid),
    .write_index(write_index),
    .fill(fill),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask)
  );

  // control, shadows and bank clocks
  logic [1:0]                                    phase_now;
  logic                                          step_commit;
  logic                                          step_fresh;
  logic                                          read_slot_live;
  logic                                          sum_valid;
  logic                                          window_update;
  logic [BEAMS-1:0][E-1:0][DELAY_W-1:0]          shadow_delay;
  logic [BEAMS-1:0][E-1:0][RATE_W-1:0]           shadow_rate;
  logic [BEAMS-1:0][E-1:0][2*WEIGHT_W-1:0]       shadow_weight;
  logic [BEAMS-1:0]                              clk_delay;
  logic [BEAMS-1:0]                              clk_rate;
  logic [BEAMS-1:0]                              clk_window;
  logic [BEAMS-1:0]                              clk_weight;

  part_ctrl u_part_ctrl (
    .clk_bf(clk_bf),
    .rst_n(rst_n),
    .phase(phase),
    .scan_en(scan_en),
    .elem_valid(elem_valid),
    .sample_valid(sample_valid),
    .reload_data(reload_data),
    .reload_addr(reload_addr),
    .reload_valid(reload_valid),
    .commit(commit),
    .window_update(window_update),
    .phase_now(phase_now),
    .step_commit(step_commit),
    .step_fresh(step_fresh),
    .read_slot_live(read_slot_live),
    .sum_valid(sum_valid),
    .shadow_delay(shadow_delay),
    .shadow_rate(shadow_rate),
    .shadow_weight(shadow_weight),
    .clk_delay(clk_delay),
    .clk_rate(clk_rate),
    .clk_window(clk_window),
    .clk_weight(clk_weight)
  );

  // delay step
  logic [E-1:0][DELAY_W-1:0]     step_delay;
  logic [E-1:0][DELAY_INT_W-1:0] read_delay_int;
  logic [E-1:0][1:0]             read_step;
  logic [E-1:0]                  read_refill;

  delay_acc u_delay_acc (
    .rst_n(rst_n),
    .phase(phase_now),
    .clk_delay(clk_delay),
    .clk_rate(clk_rate),
    .step_commit(step_commit),
    .step_fresh(step_fresh),
    .shadow_delay(shadow_delay),
    .shadow_rate(shadow_rate),
    .step_delay(step_delay),
    .read_delay_int(read_delay_int),
    .read_step(read_step),
    .read_refill(read_refill)
  );

  // window reads
  logic [E-1:0]                       read_enable;
  logic [E-1:0][RAM_ADDR_W-1:0]       read_address;
  logic [E-1:0][RAM_DATA_W-1:0]       read_data;
  logic [E-1:0][3:0][ELEM_W-1:0]      taps;

  window_reader u_window_reader (
    .clk_bf(clk_bf),
    .rst_n(rst_n),
    .phase(phase_now),
    .clk_window(clk_window),
    .read_slot_live(read_slot_live),
    .write_index(write_index),
    .fill(fill),
    .read_delay_int(read_delay_int),
    .read_step(read_step),
    .read_refill(read_refill),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .window_update(window_update),
    .taps(taps)
  );

  // one delay memory, interpolator and weight per element
  logic [E-1:0][1:0][CONTRIB_W-1:0] contrib;

  for (genvar e = 0; e < E; e++) begin : g_element
    logic [1:0][FARROW_W-1:0] y6;
    logic [BEAMS-1:0][2*WEIGHT_W-1:0] element_weight;

    ram_2p u_ram (
      .clk_write(clk_qtr),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data[e]),
      .write_mask(write_mask),
      .clk_read(clk_bf),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .phase(phase_now),
      .read_enable(read_enable[e]),
      .read_address(read_address[e]),
      .read_data(read_data[e])
    );

    farrow u_farrow (
      .clk_bf(clk_bf),
      .rst_n(rst_n),
      .taps(taps[e]),
      .delay_frac(step_delay[e][DELAY_FRAC_W-1:DELAY_FRAC_W-MU_W+1]),
      .y6(y6)
    );

    for (genvar b = 0; b < BEAMS; b++) begin : g_beam
      assign element_weight[b] = shadow_weight[b][e];
    end

    cweight u_cweight (
      .clk_bf(clk_bf),
      .rst_n(rst_n),
      .phase(phase_now),
      .clk_weight(clk_weight),
      .shadow_weight(element_weight),
      .y6(y6),
      .contrib(contrib[e])
    );
  end

  // element sum and port register
  elem_sum u_elem_sum (
    .clk_bf(clk_bf),
    .rst_n(rst_n),
    .phase(phase_now),
    .sum_valid(sum_valid),
    .contrib(contrib),
    .part_i(part_i),
    .part_q(part_q),
    .part_beam(part_beam),
    .part_valid(part_valid)
  );

endmodule
