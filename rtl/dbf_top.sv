module dbf_top
  import dbf_pkg::*;
(
  input  logic                   clk_bf,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [11:0]            paddr,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,
  input  logic                   scan_clk,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [CNV_W-1:0]       cnv_data,
  input  logic                   cnv_valid,
  output logic                   cnv_clk,
  output logic [63:0]            beam_data,
  output logic [1:0]             beam_index,
  output logic                   beam_valid,
  output logic                   beam_clk
);

  // clocks and resets
  logic                  clk_bf_gated;
  logic                  clk_half;
  logic                  clk_qtr;
  logic                  pclk_root;
  // the core reset also reaches the pclk domain as a level, through a synchronizer
  // verilator lint_off SYNCASYNCNET
  logic                  core_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic                  apb_rst_n;
  logic [1:0]            phase;
  logic [PARTS-1:0][1:0] part_phase;

  clk_rst u_clk_rst (
    .clk_bf(clk_bf),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .rst_n(rst_n),
    .presetn(presetn),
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

  // converter inputs
  logic [CNV_W-1:0] elem_data;
  logic [PARTS-1:0] elem_valid;
  logic             next_valid;

  cnv_in u_cnv_in (
    .clk_qtr(clk_qtr),
    .rst_n(core_rst_n),
    .cnv_data(cnv_data),
    .cnv_valid(cnv_valid),
    .elem_data(elem_data),
    .elem_valid(elem_valid),
    .next_valid(next_valid)
  );

  // register access
  logic        access_req;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_write;
  logic        access_ack;
  logic [31:0] access_rdata;

  apb_slave u_apb_slave (
    .pclk(pclk_root),
    .rst_n(apb_rst_n),
    .core_rst_n(core_rst_n),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .access_req(access_req),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_write(access_write),
    .access_ack(access_ack),
    .access_rdata(access_rdata)
  );

  logic [BEAMS-1:0]           beam_enable;
  logic [15:0]                carrier_ratio;
  logic [ELEMENT_INDEX_W-1:0] cal_index;
  logic [7:0]                 cal_x;
  logic [7:0]                 cal_y;
  logic [DELAY_W-1:0]         cal_offset;
  logic [WEIGHT_W-1:0]        cal_gain_i;
  logic [WEIGHT_W-1:0]        cal_gain_q;
  logic                       job_busy;
  logic                       traj_req;
  logic                       traj_write;
  logic [1:0]                 traj_beam;
  logic [7:0]                 traj_entry;
  logic [63:0]                traj_wdata;
  logic                       traj_done;
  logic [63:0]                traj_rdata;
  logic [BEAMS-1:0]           running;
  logic [BEAMS-1:0]           range_set;
  logic [BEAMS-1:0]           weight_set;
  logic [BEAMS-1:0]           dwell_set;
  logic [BEAMS-1:0]           phase_set;
  logic [15:0]                sample_count;
  logic [BEAMS-1:0][15:0]     start_sample;
  logic [BEAMS-1:0][7:0]      point;

  regs u_regs (
    .clk_bf(clk_bf_gated),
    .rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .scan_en(scan_en),
    .access_req(access_req),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_write(access_write),
    .access_ack(access_ack),
    .access_rdata(access_rdata),
    .beam_enable(beam_enable),
    .carrier_ratio(carrier_ratio),
    .cal_index(cal_index),
    .cal_x(cal_x),
    .cal_y(cal_y),
    .cal_offset(cal_offset),
    .cal_gain_i(cal_gain_i),
    .cal_gain_q(cal_gain_q),
    .job_busy(job_busy),
    .traj_req(traj_req),
    .traj_write(traj_write),
    .traj_beam(traj_beam),
    .traj_entry(traj_entry),
    .traj_wdata(traj_wdata),
    .traj_done(traj_done),
    .traj_rdata(traj_rdata),
    .running(running),
    .range_set(range_set),
    .weight_set(weight_set),
    .dwell_set(dwell_set),
    .phase_set(phase_set),
    .sample_count(sample_count),
    .start_sample(start_sample),
    .point(point)
  );

  // steering engine and reload buses
  logic [PARTS-1:0][RELOAD_DATA_W-1:0] reload_data;
  logic [PARTS-1:0][RELOAD_ADDR_W-1:0] reload_addr;
  logic [PARTS-1:0]                    reload_valid;
  logic [PARTS-1:0][BEAMS-1:0]         commit;

  steer u_steer (
    .clk_half(clk_half),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .next_valid(next_valid),
    .beam_enable(beam_enable),
    .carrier_ratio(carrier_ratio),
    .cal_index(cal_index),
    .cal_x(cal_x),
    .cal_y(cal_y),
    .cal_offset(cal_offset),
    .cal_gain_i(cal_gain_i),
    .cal_gain_q(cal_gain_q),
    .job_busy(job_busy),
    .traj_req(traj_req),
    .traj_write(traj_write),
    .traj_beam(traj_beam),
    .traj_entry(traj_entry),
    .traj_wdata(traj_wdata),
    .traj_done(traj_done),
    .traj_rdata(traj_rdata),
    .reload_data(reload_data),
    .reload_addr(reload_addr),
    .reload_valid(reload_valid),
    .commit(commit),
    .running(running),
    .range_set(range_set),
    .weight_set(weight_set),
    .dwell_set(dwell_set),
    .phase_set(phase_set),
    .sample_count(sample_count),
    .start_sample(start_sample),
    .point(point)
  );

  // partitions
  logic [PARTS-1:0][PART_W-1:0] part_i;
  logic [PARTS-1:0][PART_W-1:0] part_q;
  logic [PARTS-1:0][1:0]        part_beam;
  logic [PARTS-1:0]             part_valid;

  logic [PARTS*PART_CHAINS-1:0] part_scan_out;

  // Each partition's reserved inputs are tied low, each bit by a tie cell of its own that the layout
  // places next to the partition's port window; the reserved outputs are left open.
  logic [PARTS-1:0][SPARE_PORTS-1:0] part_spare_in;

  for (genvar p = 0; p < PARTS; p++) begin : g_spare_in
    for (genvar k = 0; k < SPARE_PORTS; k++) begin : g_bit
      tie_cell #(.VALUE(1'b0)) u_tie (.value(part_spare_in[p][k]));
    end
  end

  dbf_part u_part0 (
    .clk_bf(clk_bf_gated),
    .clk_qtr(clk_qtr),
    .rst_n(core_rst_n),
    .phase(part_phase[0]),
    .elem_data(elem_data[0*ELEM_BUS_W +: ELEM_BUS_W]),
    .elem_valid(elem_valid[0]),
    .reload_data(reload_data[0]),
    .reload_addr(reload_addr[0]),
    .reload_valid(reload_valid[0]),
    .commit(commit[0]),
    .part_i(part_i[0]),
    .part_q(part_q[0]),
    .part_beam(part_beam[0]),
    .part_valid(part_valid[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + 0*PART_CHAINS +: PART_CHAINS]),
    .scan_out(part_scan_out[0*PART_CHAINS +: PART_CHAINS]),
    .spare_in(part_spare_in[0]),
    .spare_out()
  );

  dbf_part u_part1 (
    .clk_bf(clk_bf_gated),
    .clk_qtr(clk_qtr),
    .rst_n(core_rst_n),
    .phase(part_phase[1]),
    .elem_data(elem_data[1*ELEM_BUS_W +: ELEM_BUS_W]),
    .elem_valid(elem_valid[1]),
    .reload_data(reload_data[1]),
    .reload_addr(reload_addr[1]),
    .reload_valid(reload_valid[1]),
    .commit(commit[1]),
    .part_i(part_i[1]),
    .part_q(part_q[1]),
    .part_beam(part_beam[1]),
    .part_valid(part_valid[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + 1*PART_CHAINS +: PART_CHAINS]),
    .scan_out(part_scan_out[1*PART_CHAINS +: PART_CHAINS]),
    .spare_in(part_spare_in[1]),
    .spare_out()
  );

  dbf_part u_part2 (
    .clk_bf(clk_bf_gated),
    .clk_qtr(clk_qtr),
    .rst_n(core_rst_n),
    .phase(part_phase[2]),
    .elem_data(elem_data[2*ELEM_BUS_W +: ELEM_BUS_W]),
    .elem_valid(elem_valid[2]),
    .reload_data(reload_data[2]),
    .reload_addr(reload_addr[2]),
    .reload_valid(reload_valid[2]),
    .commit(commit[2]),
    .part_i(part_i[2]),
    .part_q(part_q[2]),
    .part_beam(part_beam[2]),
    .part_valid(part_valid[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + 2*PART_CHAINS +: PART_CHAINS]),
    .scan_out(part_scan_out[2*PART_CHAINS +: PART_CHAINS]),
    .spare_in(part_spare_in[2]),
    .spare_out()
  );

  dbf_part u_part3 (
    .clk_bf(clk_bf_gated),
    .clk_qtr(clk_qtr),
    .rst_n(core_rst_n),
    .phase(part_phase[3]),
    .elem_data(elem_data[3*ELEM_BUS_W +: ELEM_BUS_W]),
    .elem_valid(elem_valid[3]),
    .reload_data(reload_data[3]),
    .reload_addr(reload_addr[3]),
    .reload_valid(reload_valid[3]),
    .commit(commit[3]),
    .part_i(part_i[3]),
    .part_q(part_q[3]),
    .part_beam(part_beam[3]),
    .part_valid(part_valid[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + 3*PART_CHAINS +: PART_CHAINS]),
    .scan_out(part_scan_out[3*PART_CHAINS +: PART_CHAINS]),
    .spare_in(part_spare_in[3]),
    .spare_out()
  );

  // beam sum and output
  logic [1:0][PART_W-1:0] beam_rounded;
  logic                   beam_rounded_valid;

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

  // the top's own chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  logic [TOP_CHAINS-1:0] scan_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_unused = scan_in[TOP_CHAINS-1:0];
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // The partitions' chains reach the scan outputs only in scan mode. In func their last flops toggle
  // with the data, and the route from the far partitions to the east edge would take most of a period.
  assign scan_out[SCAN_CHAINS-1:TOP_CHAINS] = part_scan_out & {(PARTS * PART_CHAINS){scan_mode}};

endmodule
