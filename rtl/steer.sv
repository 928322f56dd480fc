module steer
  import dbf_pkg::*;
(
  input  logic                                clk_half,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                next_valid,
  input  logic [BEAMS-1:0]                    beam_enable,
  input  logic [15:0]                         carrier_ratio,
  output logic [ELEMENT_INDEX_W-1:0]          cal_index,
  input  logic [7:0]                          cal_x,
  input  logic [7:0]                          cal_y,
  input  logic [DELAY_W-1:0]                  cal_offset,
  input  logic [WEIGHT_W-1:0]                 cal_gain_i,
  input  logic [WEIGHT_W-1:0]                 cal_gain_q,
  output logic                                job_busy,
  input  logic                                traj_req,
  input  logic                                traj_write,
  input  logic [1:0]                          traj_beam,
  input  logic [7:0]                          traj_entry,
  input  logic [63:0]                         traj_wdata,
  output logic                                traj_done,
  output logic [63:0]                         traj_rdata,
  output logic [PARTS-1:0][RELOAD_DATA_W-1:0] reload_data,
  output logic [PARTS-1:0][RELOAD_ADDR_W-1:0] reload_addr,
  output logic [PARTS-1:0]                    reload_valid,
  output logic [PARTS-1:0][BEAMS-1:0]         commit,
  output logic [BEAMS-1:0]                    running,
  output logic [BEAMS-1:0]                    range_set,
  output logic [BEAMS-1:0]                    weight_set,
  output logic [BEAMS-1:0]                    dwell_set,
  output logic [BEAMS-1:0]                    phase_set,
  output logic [15:0]                         sample_count,
  output logic [BEAMS-1:0][15:0]              start_sample,
  output logic [BEAMS-1:0][7:0]               point
);

  localparam int E = ELEMENTS_PER_PART;
  localparam int COUNT_W = ELEMENT_INDEX_W + 1;
  localparam int PAIRS = BEAMS * (BEAMS - 1) / 2;

  // W_Q of the last element leaves this many clk_half cycles after the job's start
  localparam int JOB_END = 2 * ELEMENTS + 9;

  localparam logic signed [30:0] DELAY_LOW = 31'(D_MIN);
  localparam logic signed [30:0] DELAY_HIGH = 31'(D_MAX);
  localparam logic [19:0] DRIFT_CAP = 20'h80000;
  localparam logic [19:0] DRIFT_LIMIT = 20'h40000;

  // A finished job counts its own beam, so a later request can raise its point to the minimum
  // dwell of two beams or more, one slot each.
  localparam int RAISES = BEAMS - 1;
  localparam int SLOT_W = $clog2(RAISES);

  function automatic int pair_index(int first, int second);
    return first * BEAMS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  function automatic int raised_dwell(int slot);
    return (slot + 2) * JOB_PERIODS + 8;
  endfunction

  typedef struct packed {
    logic       valid;
    logic [1:0] part;
    logic [2:0] element;
  } tag_t;

  // Which edge comes next is kept by a clk_half register of its own and not decoded from the
  // phase counter, because the counter's clk_bf paths into the operand selects would have one
  // clk_bf period only. The first clk_half edge after reset starts phase 0.
  logic last_phase0;
  logic edge_phase0;
  logic edge_phase2;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      last_phase0 <= 1'b0;
    end else begin
      last_phase0 <= edge_phase0;
    end
  end

  assign edge_phase0 = !last_phase0;
  assign edge_phase2 = last_phase0;

  // sample index, counted at the edge that writes the sample
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (edge_phase0 && next_valid) begin
      sample_count <= sample_count + 16'd1;
    end
  end

  // beam control
  logic [BEAMS-1:0]        enable_q;
  logic [BEAMS-1:0]        active;
  logic [BEAMS-1:0]        ready;
  logic [BEAMS-1:0]        requested;
  logic [BEAMS-1:0]        arriving;
  logic [BEAMS-1:0]        off_pending;
  logic [BEAMS-1:0]        commit_q;
  logic [BEAMS-1:0]        first_q;
  logic [PAIRS-1:0]        order;
  logic [BEAMS-1:0]        start_event;
  logic [BEAMS-1:0]        stop_event;
  logic [BEAMS-1:0]        timer_event;
  logic [BEAMS-1:0]        request_event;
  logic [BEAMS-1:0]        arrival;
  logic [BEAMS-1:0]        eligible;
  logic [BEAMS-1:0]        grant;
  logic [BEAMS-1:0]        finish_for;
  logic [BEAMS-1:0]        commit_now;
  logic [BEAMS-1:0]        off_send;
  logic [BEAMS-1:0]        left_zero;
  logic [BEAMS-1:0]        quiet;
  logic [BEAMS-1:0][BEAMS-1:0] ahead;
  logic [1:0]              grant_beam;
  logic [1:0]              off_beam;
  logic                    job_start;
  logic                    job_finish;
  logic                    job_abort;
  logic                    job_active;
  logic [1:0]              job_beam;
  logic                    words_idle;

  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      start_event[b] = enable_q[b] && !active[b] && !off_pending[b];
      stop_event[b] = active[b] && !enable_q[b];
      request_event[b] = start_event[b] || (timer_event[b] && !stop_event[b]);
      arrival[b] = edge_phase2 && (arriving[b] || request_event[b]) && !stop_event[b];
      finish_for[b] = job_finish && job_beam == 2'(b);
      commit_now[b] = edge_phase2 && active[b] && ready[b] && next_valid
                      && (!running[b] || left_zero[b]);
    end
  end

  // ahead[i][j]: a request of beam i is served before one of beam j
  always_comb begin
    for (int i = 0; i < BEAMS; i++) begin
      for (int j = 0; j < BEAMS; j++) begin
        if (i < j) begin
          ahead[i][j] = order[pair_index(i, j)];
        end else if (i > j) begin
          ahead[i][j] = !order[pair_index(j, i)];
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end
    for (int b = 0; b < BEAMS; b++) begin
      eligible[b] = requested[b];
      for (int j = 0; j < BEAMS; j++) begin
        if (requested[j] && ahead[j][b]) begin
          eligible[b] = 1'b0;
        end
      end
    end
  end

  // one job at a time, started on a phase-2 edge
  always_comb begin
    grant = '0;
    grant_beam = '0;
    job_start = 1'b0;
    if (edge_phase2 && !job_active) begin
      for (int b = BEAMS - 1; b >= 0; b--) begin
        if (eligible[b]) begin
          grant_beam = 2'(b);
        end
      end
      job_start = |eligible;
      grant[grant_beam] = job_start;
    end
  end

  // BEAM_OFF on every bus at once, at a phase-2 edge with no job word
  always_comb begin
    off_send = '0;
    off_beam = '0;
    for (int b = BEAMS - 1; b >= 0; b--) begin
      if (off_pending[b] && quiet[b]) begin
        off_beam = 2'(b);
      end
    end
    if (edge_phase2 && words_idle && |(off_pending & quiet)) begin
      off_send[off_beam] = 1'b1;
    end
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
      active <= '0;
      ready <= '0;
      requested <= '0;
      arriving <= '0;
      off_pending <= '0;
      running <= '0;
      commit_q <= '0;
      first_q <= '0;
      order <= '0;
    end else begin
      enable_q <= beam_enable;
      active <= (active | start_event) & ~stop_event;
      off_pending <= (off_pending | stop_event) & ~off_send;
      running <= (running | commit_now) & ~off_send;
      ready <= (ready | (finish_for & active)) & ~commit_now & ~stop_event;
      requested <= (requested & ~grant & ~stop_event) | arrival;
      if (edge_phase2) begin
        arriving <= '0;
      end else begin
        arriving <= (arriving | request_event) & ~stop_event;
      end
      commit_q <= commit_now;
      first_q <= commit_now & ~running;
      for (int i = 0; i < BEAMS; i++) begin
        for (int j = i + 1; j < BEAMS; j++) begin
          if (arrival[j]) begin
            order[pair_index(i, j)] <= 1'b1;
          end else if (arrival[i]) begin
            order[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // job engine
  logic [5:0]         job_cycle;
  logic [2:0]         job_beams;
  logic [15:0]        job_ratio;
  logic [2:0]         enabled_beams;
  logic [COUNT_W-1:0] element_count;
  logic               element_entry;
  logic [63:0]        job_word;
  logic [10:0]        job_dwell;
  logic               job_short;
  logic [19:0]        drift_rate;
  logic [15:0]        max_rate;
  logic               job_range;
  logic [RAISES-1:0]  job_raised_range;
  logic               job_weight;
  logic [10:0]        min_dwell;
  logic [BEAMS-1:0][63:0] ram_rdata;
  logic [BEAMS-1:0][7:0]  next_entry;
  logic [BEAMS-1:0][10:0] point_dwell;
  logic signed [27:0] rate_dwell;

  always_comb begin
    enabled_beams = '0;
    for (int b = 0; b < BEAMS; b++) begin
      enabled_beams = enabled_beams + 3'(enable_q[b]);
    end
  end

  assign job_busy = job_active;
  assign job_abort = job_active && !active[job_beam];
  assign job_finish = job_active && !job_abort && job_cycle == 6'(JOB_END - 1);
  assign min_dwell = 11'(job_beams) * 11'(JOB_PERIODS) + 11'd8;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_beam <= '0;
      job_cycle <= '0;
      job_beams <= '0;
      job_ratio <= '0;
    end else if (job_start) begin
      job_active <= 1'b1;
      job_beam <= grant_beam;
      job_cycle <= '0;
      job_beams <= enabled_beams;
      job_ratio <= carrier_ratio;
    end else if (job_abort || job_finish) begin
      job_active <= 1'b0;
    end else if (job_active) begin
      job_cycle <= job_cycle + 6'd1;
    end
  end

  // minimum dwell again at the request for the next point
  // Beams enabled after the point's own job started have their first jobs queued ahead of this
  // request, so the point runs at least the minimum for the beams enabled now.
  logic [10:0]            request_min;
  logic [BEAMS-1:0]       extend_now;
  logic [BEAMS-1:0][10:0] extend;

  assign request_min = 11'(enabled_beams) * 11'(JOB_PERIODS) + 11'd8;

  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      extend_now[b] = arrival[b] && running[b] && point_dwell[b] < request_min;
    end
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      extend <= '0;
    end else if (edge_phase2) begin
      for (int b = 0; b < BEAMS; b++) begin
        extend[b] <= extend_now[b] ? request_min - point_dwell[b] : 11'd0;
      end
    end
  end

  // entry fields
  logic signed [13:0] job_sx;
  logic signed [13:0] job_sy;
  logic signed [7:0]  job_rx;
  logic signed [7:0]  job_ry;
  logic [7:0]         job_taper;
  logic               job_last;

  assign job_sx = job_word[13:0];
  assign job_sy = job_word[27:14];
  assign job_rx = job_word[35:28];
  assign job_ry = job_word[43:36];
  assign job_taper = job_word[51:44];
  assign job_last = job_word[63];

  always_ff @(posedge clk_half) begin
    if (job_active && job_cycle == 6'd0) begin
      job_word <= ram_rdata[job_beam];
    end
    if (job_active && job_cycle == 6'd1) begin
      job_dwell <= job_word[62:52] < min_dwell ? min_dwell : job_word[62:52];
      job_short <= job_word[62:52] < min_dwell;
    end
  end

  // element order: one element of each partition in turn, so that every bus gets one element
  // every four periods
  logic [1:0] element_part;
  logic [2:0] element_index;

  assign element_part = element_count[1:0];
  assign element_index = 3'(element_count >> 2);
  assign cal_index = ELEMENT_INDEX_W'(element_part * E + element_index);
  assign element_entry = job_active && !job_abort && job_cycle[0]
                         && element_count != COUNT_W'(ELEMENTS);

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      element_count <= '0;
    end else if (job_start) begin
      element_count <= '0;
    end else if (element_entry) begin
      element_count <= element_count + COUNT_W'(1);
    end
  end

  // pipeline, one element per period
  // Stage registers load on phase-2 edges and the half-step registers between them on phase-0
  // edges, so that each multiplier serves an element twice per period.
  tag_t               element_tag;
  tag_t               stage1_tag;
  tag_t               stage2_tag;
  tag_t               stage3_tag;
  tag_t               stage4_tag;
  logic signed [7:0]  element_y;
  logic [DELAY_W-1:0] element_offset;
  logic signed [11:0] element_gain_i;
  logic signed [11:0] element_gain_q;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      element_tag <= '0;
      stage1_tag <= '0;
      stage2_tag <= '0;
      stage3_tag <= '0;
      stage4_tag <= '0;
    end else if (job_abort) begin
      element_tag <= '0;
      stage1_tag <= '0;
      stage2_tag <= '0;
      stage3_tag <= '0;
      stage4_tag <= '0;
    end else if (edge_phase2) begin
      element_tag.valid <= element_entry;
      element_tag.part <= element_part;
      element_tag.element <= element_index;
      stage1_tag <= element_tag;
      stage2_tag <= stage1_tag;
      stage3_tag <= stage2_tag;
      stage4_tag <= stage3_tag;
    end
  end

  always_ff @(posedge clk_half) begin
    if (element_entry) begin
      element_y <= cal_y;
      element_offset <= cal_offset;
      element_gain_i <= cal_gain_i;
      element_gain_q <= cal_gain_q;
    end
  end

  // geo and R, x products on phase 0 and y products on phase 2
  logic signed [7:0]  position;
  logic signed [13:0] slope;
  logic signed [7:0]  slope_rate;
  logic signed [21:0] geo_product;
  logic signed [15:0] rate_product;
  logic signed [21:0] geo_x;
  logic signed [15:0] rate_x;
  logic signed [22:0] stage1_geo;
  logic signed [16:0] stage1_rate;
  logic [DELAY_W-1:0] stage1_offset;
  logic signed [11:0] stage1_gain_i;
  logic signed [11:0] stage1_gain_q;

  // operands registered a cycle ahead, x and the x slopes after a phase-2 edge and y and the y
  // slopes after a phase-0 edge, so that no select sits in front of the multipliers
  always_ff @(posedge clk_half) begin
    if (element_entry) begin
      position <= cal_x;
    end else if (edge_phase0 && element_tag.valid) begin
      position <= element_y;
    end
    slope <= edge_phase2 ? job_sx : job_sy;
    slope_rate <= edge_phase2 ? job_rx : job_ry;
  end

  assign geo_product = position * slope;
  assign rate_product = position * slope_rate;

  always_ff @(posedge clk_half) begin
    if (edge_phase0 && element_tag.valid) begin
      geo_x <= geo_product;
      rate_x <= rate_product;
    end
    if (edge_phase2 && element_tag.valid) begin
      stage1_geo <= geo_x + geo_product;
      stage1_rate <= rate_x + rate_product;
      stage1_offset <= element_offset;
      stage1_gain_i <= element_gain_i;
      stage1_gain_q <= element_gain_q;
    end
  end

  // Draw, R times dwell and the carrier phase
  logic signed [29:0] draw_sum;
  logic signed [16:0] rate_operand;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0]        angle_product;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [29:0] half_draw;
  logic signed [27:0] half_rate_dwell;
  logic               drift_cycle;

  // the multiplier forms dwell times carrier ratio once per job, in the cycle before the
  // first element reaches it; the select is a register to keep the job counter's decode off
  // the multiplier path
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      drift_cycle <= 1'b0;
    end else begin
      drift_cycle <= job_active && !job_abort && job_cycle == 6'd1;
    end
  end

  assign rate_operand = drift_cycle ? $signed({1'b0, job_ratio}) : stage1_rate;
  assign rate_dwell = rate_operand * $signed({1'b0, job_dwell});
  assign draw_sum = $signed({5'd0, stage1_offset}) + (30'(stage1_geo) <<< 6);
  assign angle_product = job_ratio * stage1_geo[15:0];

  always_ff @(posedge clk_half) begin
    if (edge_phase0 && (stage1_tag.valid || drift_cycle)) begin
      half_draw <= draw_sum;
      half_rate_dwell <= rate_dwell;
    end
    if (job_active && job_cycle == 6'd3) begin
      drift_rate <= half_rate_dwell >= 28'sd524288 ? DRIFT_CAP : half_rate_dwell[19:0];
    end
  end

  // D, range, cosine on phase 2 and sine on phase 0 from one table
  logic [9:0]         trig_angle;
  logic signed [11:0] trig_value;
  logic signed [30:0] delay_end;
  logic [DELAY_W-1:0] delay_clamped;
  logic               draw_outside;
  logic               delay_outside;
  logic signed [23:0] raised_rate [RAISES];
  logic signed [30:0] raised_end [RAISES];
  logic [RAISES-1:0]  raised_outside;
  logic [RAISES-1:0]  stage2_raised_range;
  logic [DELAY_W-1:0] stage2_delay;
  logic               stage2_range;
  logic signed [11:0] trig_latest;
  logic signed [11:0] stage2_gain_i;
  logic signed [11:0] stage2_gain_q;
  logic               stage2_rate_sign;

  // SIN[k] equals COS[k - 256], which the table generator checks; the angle register holds
  // the carrier phase for C and then the phase less 256 for S
  always_ff @(posedge clk_half) begin
    if (edge_phase0 && stage1_tag.valid) begin
      trig_angle <= angle_product[15:6];
    end else if (edge_phase2 && stage1_tag.valid) begin
      trig_angle <= trig_angle - 10'd256;
    end
  end

  trig_table u_trig_table (
    .angle(trig_angle),
    .cosine(trig_value)
  );

  assign delay_end = 31'(half_draw) + 31'(half_rate_dwell);
  assign draw_outside = 31'(half_draw) < DELAY_LOW || 31'(half_draw) > DELAY_HIGH;
  assign delay_outside = draw_outside || delay_end < DELAY_LOW || delay_end > DELAY_HIGH;

  // Dend at each raised dwell, from the R that stage1_rate still holds at the phase-2 edge
  always_comb begin
    for (int k = 0; k < RAISES; k++) begin
      raised_rate[k] = stage1_rate * $signed(12'(raised_dwell(k)));
      raised_end[k] = 31'(half_draw) + 31'(raised_rate[k]);
      raised_outside[k] = draw_outside || raised_end[k] < DELAY_LOW || raised_end[k] > DELAY_HIGH;
    end
  end

  always_comb begin
    if (31'(half_draw) < DELAY_LOW) begin
      delay_clamped = D_MIN;
    end else if (31'(half_draw) > DELAY_HIGH) begin
      delay_clamped = D_MAX;
    end else begin
      delay_clamped = half_draw[DELAY_W-1:0];
    end
  end

  always_ff @(posedge clk_half) begin
    if (edge_phase2 && stage1_tag.valid) begin
      stage2_delay <= delay_clamped;
      stage2_range <= delay_outside;
      stage2_raised_range <= raised_outside;
      stage2_gain_i <= stage1_gain_i;
      stage2_gain_q <= stage1_gain_q;
      stage2_rate_sign <= stage1_rate[16];
    end
  end

  // rotation, products with C on phase 0 and with S on phase 2
  // One register takes every table value, C on phase 2 and S on phase 0, so that it holds the
  // operand each multiplier cycle needs and no select sits in front of the multipliers.
  logic signed [23:0] gain_i_product;
  logic signed [23:0] gain_q_product;
  logic signed [23:0] half_i_cos;
  logic signed [23:0] half_q_cos;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [24:0] rotate_i;
  logic signed [24:0] rotate_q;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [13:0] stage3_q;

  always_ff @(posedge clk_half) begin
    if ((edge_phase2 && stage1_tag.valid) || (edge_phase0 && stage2_tag.valid)) begin
      trig_latest <= trig_value;
    end
  end

  assign gain_i_product = stage2_gain_i * trig_latest;
  assign gain_q_product = stage2_gain_q * trig_latest;
  assign rotate_i = 25'(half_i_cos) + 25'(gain_q_product);
  assign rotate_q = 25'(half_q_cos) - 25'(gain_i_product);

  always_ff @(posedge clk_half) begin
    if (edge_phase0 && stage2_tag.valid) begin
      half_i_cos <= gain_i_product;
      half_q_cos <= gain_q_product;
    end
    if (edge_phase2 && stage2_tag.valid) begin
      stage3_q <= rotate_q[24:11];
    end
  end

  // taper, wI on phase 0 and wQ on phase 2, with the operand registered as for the rotation
  logic signed [13:0] taper_operand;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [21:0] taper_product;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [14:0] tapered;
  logic [11:0]        weight;
  logic               weight_limited;
  logic [11:0]        half_weight_i;
  logic [11:0]        stage4_weight_q;

  always_ff @(posedge clk_half) begin
    if (edge_phase2 && stage2_tag.valid) begin
      taper_operand <= rotate_i[24:11];
    end else if (edge_phase0 && stage3_tag.valid) begin
      taper_operand <= stage3_q;
    end
  end

  assign taper_product = taper_operand * $signed({1'b0, job_taper});
  assign tapered = taper_product[21:7];

  always_comb begin
    if (tapered > 15'sd2047) begin
      weight = 12'h7FF;
    end else if (tapered < -15'sd2048) begin
      weight = 12'h800;
    end else begin
      weight = tapered[11:0];
    end
  end

  assign weight_limited = tapered > 15'sd2047 || tapered < -15'sd2048;

  always_ff @(posedge clk_half) begin
    if (edge_phase0 && stage3_tag.valid) begin
      half_weight_i <= weight;
    end
    if (edge_phase2 && stage3_tag.valid) begin
      stage4_weight_q <= weight;
    end
  end

  // job flags
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      max_rate <= '0;
      job_range <= 1'b0;
      job_raised_range <= '0;
      job_weight <= 1'b0;
    end else if (job_start) begin
      max_rate <= '0;
      job_range <= 1'b0;
      job_raised_range <= '0;
      job_weight <= 1'b0;
    end else begin
      if (edge_phase0 && stage1_tag.valid) begin
        if (16'(stage1_rate[16] ? -stage1_rate : stage1_rate) > max_rate) begin
          max_rate <= 16'(stage1_rate[16] ? -stage1_rate : stage1_rate);
        end
      end
      if (edge_phase0 && stage2_tag.valid) begin
        job_range <= job_range | stage2_range;
        job_raised_range <= job_raised_range | stage2_raised_range;
      end
      if (stage3_tag.valid && weight_limited) begin
        job_weight <= 1'b1;
      end
    end
  end

  // carrier drift of the job, |R| max times dwell times ratio, bit-serially after its end
  // A second sum takes |R| max times ratio alone, which the raised dwells are judged by.
  logic [15:0]  serial_bits;
  logic [19:0]  serial_addend;
  logic [19:0]  serial_acc;
  logic [20:0]  serial_sum;
  logic [4:0]   serial_count;
  logic         serial_busy;
  logic [1:0]   flag_beam;
  logic         flag_range;
  logic         flag_weight;
  logic         flag_short;
  logic [BEAMS-1:0] flag_select;
  logic [15:0]  serial_ratio;
  logic [19:0]  ratio_acc;
  logic [20:0]  ratio_sum;
  logic [RAISES-1:0] flag_raised_range;
  logic [RAISES-1:0] raised_drift;

  assign serial_sum = {serial_acc, 1'b0} + (serial_bits[15] ? 21'(serial_addend) : 21'd0);
  assign ratio_sum = {ratio_acc, 1'b0} + (serial_bits[15] ? 21'(serial_ratio) : 21'd0);

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      serial_busy <= 1'b0;
      serial_count <= '0;
      serial_acc <= '0;
      serial_bits <= '0;
      serial_addend <= '0;
      serial_ratio <= '0;
      ratio_acc <= '0;
      flag_beam <= '0;
      flag_range <= 1'b0;
      flag_raised_range <= '0;
      flag_weight <= 1'b0;
      flag_short <= 1'b0;
    end else if (job_finish) begin
      serial_busy <= 1'b1;
      serial_count <= 5'd16;
      serial_acc <= '0;
      serial_bits <= max_rate;
      serial_addend <= drift_rate;
      serial_ratio <= job_ratio;
      ratio_acc <= '0;
      flag_beam <= job_beam;
      flag_range <= job_range;
      flag_raised_range <= job_raised_range;
      flag_weight <= job_weight;
      flag_short <= job_short;
    end else if (serial_count != 5'd0) begin
      serial_count <= serial_count - 5'd1;
      serial_bits <= serial_bits << 1;
      serial_acc <= serial_sum >= 21'(DRIFT_CAP) ? DRIFT_CAP : serial_sum[19:0];
      ratio_acc <= ratio_sum >= 21'(DRIFT_CAP) ? DRIFT_CAP : ratio_sum[19:0];
    end else begin
      serial_busy <= 1'b0;
    end
  end

  always_comb begin
    flag_select = '0;
    flag_select[flag_beam] = serial_busy && serial_count == 5'd0;
  end

  // drift over a raised dwell d exceeds the limit exactly when |R| max times ratio exceeds limit / d
  always_comb begin
    for (int k = 0; k < RAISES; k++) begin
      raised_drift[k] = ratio_acc > 20'(int'(DRIFT_LIMIT) / raised_dwell(k));
    end
  end

  // flags over a raised dwell
  // The request that raises a running point reports RANGE_ERR and PHASE_ERR over the raised dwell
  // from what the point's job left for each slot. A request that arrives before that job has
  // reported waits, and the flags go out with the job's own.
  logic [BEAMS-1:0][RAISES-1:0] beam_raised_range;
  logic [BEAMS-1:0][RAISES-1:0] beam_raised_drift;
  logic [BEAMS-1:0]             raise_known;
  logic [BEAMS-1:0]             raise_waiting;
  logic [BEAMS-1:0][SLOT_W-1:0] raise_slot;
  logic [SLOT_W-1:0]            request_slot;
  logic [BEAMS-1:0][RAISES-1:0] range_now;
  logic [BEAMS-1:0][RAISES-1:0] drift_now;
  logic [BEAMS-1:0][SLOT_W-1:0] slot_now;
  logic [BEAMS-1:0]             raise_report;
  logic [BEAMS-1:0]             raised_range_set;
  logic [BEAMS-1:0]             raised_drift_set;

  assign request_slot = SLOT_W'(enabled_beams - 3'd2);

  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      range_now[b] = flag_select[b] ? flag_raised_range : beam_raised_range[b];
      drift_now[b] = flag_select[b] ? raised_drift : beam_raised_drift[b];
      slot_now[b] = extend_now[b] ? request_slot : raise_slot[b];
      raise_report[b] = (extend_now[b] && (raise_known[b] || flag_select[b]))
                        || (raise_waiting[b] && flag_select[b]);
      raised_range_set[b] = 1'b0;
      raised_drift_set[b] = 1'b0;
      for (int k = 0; k < RAISES; k++) begin
        if (slot_now[b] == SLOT_W'(k)) begin
          raised_range_set[b] = raise_report[b] && range_now[b][k];
          raised_drift_set[b] = raise_report[b] && drift_now[b][k];
        end
      end
    end
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      beam_raised_range <= '0;
      beam_raised_drift <= '0;
      raise_known <= '0;
      raise_waiting <= '0;
      raise_slot <= '0;
    end else begin
      for (int b = 0; b < BEAMS; b++) begin
        if (flag_select[b]) begin
          beam_raised_range[b] <= flag_raised_range;
          beam_raised_drift[b] <= raised_drift;
        end
        if (grant[b]) begin
          raise_known[b] <= 1'b0;
        end else if (flag_select[b]) begin
          raise_known[b] <= 1'b1;
        end
        if (flag_select[b]) begin
          raise_waiting[b] <= 1'b0;
        end else if (extend_now[b] && !raise_known[b]) begin
          raise_waiting[b] <= 1'b1;
          raise_slot[b] <= request_slot;
        end
      end
    end
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      range_set <= '0;
      weight_set <= '0;
      dwell_set <= '0;
      phase_set <= '0;
    end else begin
      range_set <= (flag_range ? flag_select : '0) | raised_range_set;
      weight_set <= flag_weight ? flag_select : '0;
      dwell_set <= (flag_short ? flag_select : '0) | extend_now;
      phase_set <= (serial_acc > DRIFT_LIMIT ? flag_select : '0) | raised_drift_set;
    end
  end

  // per-beam banks, clocked on the edge that serves the beam
  logic [BEAMS-1:0] bank_clk;
  logic [BEAMS-1:0] bank_edge;

  for (genvar b = 0; b < BEAMS; b++) begin : g_bank
    // beams 0 and 1 see a commit one clk_half cycle after it is launched, so their request
    // timer starts one step shorter to request in the same period as beams 2 and 3
    localparam logic [2:0] TIMER_START = b < 2 ? 3'd3 : 3'd4;

    logic        commit_seen;
    logic        first_seen;
    logic        loading;
    logic [10:0] left;
    logic [7:0]  entry;
    logic [7:0]  running_point;
    logic [15:0] first_sample;
    logic [10:0] pending_dwell;
    logic        pending_last;
    logic [2:0]  timer;

    assign bank_edge[b] = b < 2 ? edge_phase0 : edge_phase2;
    assign commit_seen = b < 2 ? commit_q[b] : commit_now[b];
    assign first_seen = b < 2 ? first_q[b] : !running[b];
    assign loading = job_active && job_beam == 2'(b) && job_cycle >= 6'd2;
    assign next_entry[b] = entry;
    assign point_dwell[b] = pending_dwell;
    assign point[b] = running_point;
    assign start_sample[b] = first_sample;
    assign left_zero[b] = left == 11'd0;
    assign quiet[b] = timer == 3'd0;
    assign timer_event[b] = bank_edge[b] && timer == 3'd1 && !commit_seen && active[b];

    clock_gate u_bank_gate (
      .clk(clk_half),
      .enable(bank_edge[b]),
      .test_enable(scan_en),
      .gated_clk(bank_clk[b])
    );

    always_ff @(posedge bank_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        left <= '0;
        timer <= '0;
        running_point <= '0;
        entry <= '0;
        first_sample <= '0;
        pending_dwell <= '0;
        pending_last <= 1'b0;
      end else begin
        if (commit_seen) begin
          running_point <= entry;
          entry <= pending_last ? 8'd0 : entry + 8'd1;
          left <= pending_dwell - 11'd1;
          timer <= TIMER_START;
          if (first_seen) begin
            first_sample <= sample_count;
          end
        end else begin
          if (timer != 3'd0) begin
            timer <= timer - 3'd1;
          end
          if (!active[b]) begin
            entry <= '0;
            left <= '0;
          end else if (next_valid && left != 11'd0) begin
            left <= left - 11'd1 + extend[b];
          end else begin
            left <= left + extend[b];
          end
        end
        if (loading) begin
          pending_dwell <= job_dwell;
          pending_last <= job_last;
        end
      end
    end
  end

  // reload words
  logic [PARTS-1:0]                    word_valid;
  logic [PARTS-1:0][2:0]               word_field;
  logic [PARTS-1:0][2:0]               word_element;
  logic [PARTS-1:0][RELOAD_DATA_W-1:0] word_data;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      word_valid[p] = 1'b0;
      word_field[p] = FIELD_D_FRAC;
      word_element[p] = '0;
      word_data[p] = '0;
      if (edge_phase2) begin
        if (stage1_tag.valid && stage1_tag.part == 2'(p)) begin
          word_valid[p] = 1'b1;
          word_field[p] = FIELD_R_LOW;
          word_element[p] = stage1_tag.element;
          word_data[p] = stage1_rate[15:0];
        end else if (stage2_tag.valid && stage2_tag.part == 2'(p)) begin
          word_valid[p] = 1'b1;
          word_field[p] = FIELD_D_FRAC;
          word_element[p] = stage2_tag.element;
          word_data[p] = stage2_delay[15:0];
        end else if (stage3_tag.valid && stage3_tag.part == 2'(p)) begin
          word_valid[p] = 1'b1;
          word_field[p] = FIELD_W_I;
          word_element[p] = stage3_tag.element;
          word_data[p] = {4'd0, half_weight_i};
        end
      end else begin
        if (stage2_tag.valid && stage2_tag.part == 2'(p)) begin
          word_valid[p] = 1'b1;
          word_field[p] = FIELD_D_INT;
          word_element[p] = stage2_tag.element;
          word_data[p] = {stage2_rate_sign, 6'd0, stage2_delay[24:16]};
        end else if (stage4_tag.valid && stage4_tag.part == 2'(p)) begin
          word_valid[p] = 1'b1;
          word_field[p] = FIELD_W_Q;
          word_element[p] = stage4_tag.element;
          word_data[p] = {4'd0, stage4_weight_q};
        end
      end
    end
  end

  assign words_idle = !(|word_valid);

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      reload_valid <= '0;
      reload_addr <= '0;
      reload_data <= '0;
      commit <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        reload_valid[p] <= word_valid[p] || |off_send;
        if (|off_send) begin
          reload_addr[p] <= {off_beam, 3'd0, FIELD_BEAM_OFF};
          reload_data[p] <= '0;
        end else if (word_valid[p]) begin
          reload_addr[p] <= {job_beam, word_element[p], word_field[p]};
          reload_data[p] <= word_data[p];
        end
        commit[p] <= commit_now;
      end
    end
  end

  // trajectory RAMs, the job's read before an APB access
  typedef enum logic [1:0] {
    TRAJ_IDLE,
    TRAJ_ACCESS,
    TRAJ_DONE
  } traj_state_t;

  traj_state_t traj_state;
  logic        traj_serve;
  logic [1:0]  traj_owner;

  assign traj_serve = traj_state == TRAJ_IDLE && traj_req && !(job_start && grant_beam == traj_beam);

  for (genvar b = 0; b < BEAMS; b++) begin : g_traj
    logic       job_read;
    logic       apb_access;
    logic       ram_enable;
    logic       ram_write;
    logic [7:0] ram_address;

    assign job_read = job_start && grant_beam == 2'(b);
    assign apb_access = traj_serve && traj_beam == 2'(b);
    assign ram_enable = job_read || apb_access;
    assign ram_write = apb_access && traj_write;
    assign ram_address = job_read ? next_entry[b] : traj_entry;

    ram_1p u_ram (
      .clk(clk_half),
      .enable(ram_enable),
      .write_enable(ram_write),
      .address(ram_address),
      .write_data(traj_wdata),
      .read_data(ram_rdata[b])
    );
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      traj_state <= TRAJ_IDLE;
      traj_owner <= '0;
      traj_done <= 1'b0;
    end else begin
      case (traj_state)
        TRAJ_IDLE: begin
          if (traj_serve) begin
            traj_state <= TRAJ_ACCESS;
            traj_owner <= traj_beam;
          end
        end
        TRAJ_ACCESS: begin
          traj_state <= TRAJ_DONE;
          traj_done <= 1'b1;
        end
        default: begin
          traj_state <= TRAJ_IDLE;
          traj_done <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk_half) begin
    if (traj_state == TRAJ_ACCESS) begin
      traj_rdata <= ram_rdata[traj_owner];
    end
  end

endmodule
