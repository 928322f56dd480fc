module part_ctrl
  import dbf_pkg::*;
(
  input  logic                                                   clk_bf,
  input  logic                                                   rst_n,
  input  logic [1:0]                                             phase,
  input  logic                                                   scan_en,
  input  logic                                                   elem_valid,
  input  logic                                                   sample_valid,
  input  logic [RELOAD_DATA_W-1:0]                               reload_data,
  input  logic [RELOAD_ADDR_W-1:0]                               reload_addr,
  input  logic                                                   reload_valid,
  input  logic [BEAMS-1:0]                                       commit,
  input  logic                                                   window_update,
  output logic [1:0]                                             phase_now,
  output logic                                                   step_commit,
  output logic                                                   step_fresh,
  output logic                                                   read_slot_live,
  output logic                                                   sum_valid,
  output logic [BEAMS-1:0][ELEMENTS_PER_PART-1:0][DELAY_W-1:0]   shadow_delay,
  output logic [BEAMS-1:0][ELEMENTS_PER_PART-1:0][RATE_W-1:0]    shadow_rate,
  output logic [BEAMS-1:0][ELEMENTS_PER_PART-1:0][2*WEIGHT_W-1:0] shadow_weight,
  output logic [BEAMS-1:0]                                       clk_delay,
  output logic [BEAMS-1:0]                                       clk_rate,
  output logic [BEAMS-1:0]                                       clk_window,
  output logic [BEAMS-1:0]                                       clk_weight
);

  localparam int WEIGHT_STAGE = 9;
  localparam int SUM_STAGE = 14;

  // local copy of the phase, because the port arrives late in the cycle
  // the core leaves reset at the edge that starts phase 3, hence the reset value
  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      phase_now <= 2'd3;
    end else begin
      phase_now <= phase + 2'd1;
    end
  end

  // reload receiver, first registers
  logic [RELOAD_DATA_W-1:0] word_data;
  logic [RELOAD_ADDR_W-1:0] word_addr;
  logic                     word_valid;
  logic [BEAMS-1:0]         commit_word;

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_addr <= '0;
      word_valid <= 1'b0;
      commit_word <= '0;
    end else begin
      word_data <= reload_data;
      word_addr <= reload_addr;
      word_valid <= reload_valid;
      commit_word <= commit;
    end
  end

  // word decode, in phases 1 and 3 only
  logic [1:0] word_beam;
  logic [2:0] word_element;
  logic [2:0] word_field;
  logic       word_strobe;

  assign word_beam = word_addr[7:6];
  assign word_element = word_addr[5:3];
  assign word_field = word_addr[2:0];
  assign word_strobe = word_valid && phase_now[0];

  // shadow registers, a clock gate for each field of each beam and element
  // A reload word opens the gate of its own field alone, and BEAM_OFF opens none. The gates take
  // their enables from the reload receiver's registers, so they have a whole cycle to settle.
  for (genvar b = 0; b < BEAMS; b++) begin : g_shadow_beam
    for (genvar e = 0; e < ELEMENTS_PER_PART; e++) begin : g_shadow_element
      logic [4:0]              field_open;
      logic [4:0]              field_clk;
      logic [DELAY_FRAC_W-1:0] delay_frac;
      logic [DELAY_INT_W-1:0]  delay_int;
      logic                    rate_sign;
      logic [RATE_W-2:0]       rate_low;
      logic [WEIGHT_W-1:0]     weight_i;
      logic [WEIGHT_W-1:0]     weight_q;

      for (genvar f = 0; f < 5; f++) begin : g_field
        assign field_open[f] = word_strobe && word_beam == 2'(b) && word_element == 3'(e)
                               && word_field == 3'(f);

        clock_gate u_gate (
          .clk(clk_bf),
          .enable(field_open[f]),
          .test_enable(scan_en),
          .gated_clk(field_clk[f])
        );
      end

      always_ff @(posedge field_clk[FIELD_D_FRAC] or negedge rst_n) begin
        if (!rst_n) begin
          delay_frac <= '0;
        end else begin
          delay_frac <= word_data;
        end
      end

      always_ff @(posedge field_clk[FIELD_D_INT] or negedge rst_n) begin
        if (!rst_n) begin
          delay_int <= '0;
          rate_sign <= 1'b0;
        end else begin
          delay_int <= word_data[DELAY_INT_W-1:0];
          rate_sign <= word_data[15];
        end
      end

      always_ff @(posedge field_clk[FIELD_R_LOW] or negedge rst_n) begin
        if (!rst_n) begin
          rate_low <= '0;
        end else begin
          rate_low <= word_data;
        end
      end

      always_ff @(posedge field_clk[FIELD_W_I] or negedge rst_n) begin
        if (!rst_n) begin
          weight_i <= '0;
        end else begin
          weight_i <= word_data[WEIGHT_W-1:0];
        end
      end

      always_ff @(posedge field_clk[FIELD_W_Q] or negedge rst_n) begin
        if (!rst_n) begin
          weight_q <= '0;
        end else begin
          weight_q <= word_data[WEIGHT_W-1:0];
        end
      end

      assign shadow_delay[b][e] = {delay_int, delay_frac};
      assign shadow_rate[b][e] = {rate_sign, rate_low};
      assign shadow_weight[b][e] = {weight_q, weight_i};
    end
  end

  // beam activity for the coming period
  // a disable counts from the next sample, so the beams still to step in this period keep running
  logic [BEAMS-1:0] beam_off;
  logic [BEAMS-1:0] off_seen;
  logic [BEAMS-1:0] live;
  logic [BEAMS-1:0] fresh;
  logic [BEAMS-1:0] commit_period;
  logic [BEAMS-1:0] commit_now;
  logic [BEAMS-1:0] continuing;
  logic [BEAMS-1:0] live_next;
  logic [BEAMS-1:0] fresh_next;

  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      beam_off[b] = word_strobe && word_field == FIELD_BEAM_OFF && word_beam == 2'(b);
      commit_now[b] = commit_word[b] && phase_now == 2'd3;
      continuing[b] = live[b] && !off_seen[b] && !beam_off[b];
      live_next[b] = commit_now[b] || continuing[b];
      fresh_next[b] = commit_now[b] && !continuing[b];
    end
  end

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      off_seen <= '0;
      live <= '0;
      fresh <= '0;
      commit_period <= '0;
    end else if (phase_now == 2'd3) begin
      off_seen <= '0;
      live <= live_next;
      fresh <= fresh_next;
      commit_period <= commit_now;
    end else begin
      off_seen <= off_seen | beam_off;
    end
  end

  // step of the next beam, beam 0 from the values being registered for the coming period
  logic [1:0] step_beam;
  logic       step_valid;
  logic       step_live;

  assign step_beam = phase_now + 2'd1;

  always_comb begin
    if (phase_now == 2'd3) begin
      step_valid = elem_valid;
      step_live = live_next[0];
      step_commit = commit_now[0];
      step_fresh = fresh_next[0];
    end else begin
      step_valid = sample_valid;
      step_live = live[step_beam];
      step_commit = commit_period[step_beam];
      step_fresh = fresh[step_beam];
    end
  end

  // slot tags along the shared pipeline
  logic [SUM_STAGE:0]    slot_valid;
  logic [WEIGHT_STAGE:0] slot_first;
  logic                  slot_live;

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_first <= '0;
      slot_live <= 1'b0;
    end else begin
      slot_valid <= {slot_valid[SUM_STAGE-1:0], step_valid};
      slot_first <= {slot_first[WEIGHT_STAGE-1:0], step_valid && step_commit};
      slot_live <= step_live;
    end
  end

  assign read_slot_live = slot_valid[0] && slot_live;
  assign sum_valid = slot_valid[SUM_STAGE];

  // bank clock gates
  logic [BEAMS-1:0] delay_enable;
  logic [BEAMS-1:0] rate_enable;
  logic [BEAMS-1:0] window_enable;
  logic [BEAMS-1:0] weight_enable;

  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      delay_enable[b] = step_beam == 2'(b) && step_valid && step_live;
      rate_enable[b] = step_beam == 2'(b) && step_valid && step_commit;
      window_enable[b] = phase_now == 2'(b + 2) && window_update;
      weight_enable[b] = phase_now == 2'(b + WEIGHT_STAGE) && slot_first[WEIGHT_STAGE];
    end
  end

  for (genvar b = 0; b < BEAMS; b++) begin : g_bank
    clock_gate u_delay_gate (
      .clk(clk_bf),
      .enable(delay_enable[b]),
      .test_enable(scan_en),
      .gated_clk(clk_delay[b])
    );

    clock_gate u_rate_gate (
      .clk(clk_bf),
      .enable(rate_enable[b]),
      .test_enable(scan_en),
      .gated_clk(clk_rate[b])
    );

    clock_gate u_window_gate (
      .clk(clk_bf),
      .enable(window_enable[b]),
      .test_enable(scan_en),
      .gated_clk(clk_window[b])
    );

    clock_gate u_weight_gate (
      .clk(clk_bf),
      .enable(weight_enable[b]),
      .test_enable(scan_en),
      .gated_clk(clk_weight[b])
    );
  end

endmodule
