`timescale 1ns / 1ps

module steer_tb;
  import dbf_pkg::*;

  localparam int POINTS = 6;
  localparam int SAMPLES = 2400;
  localparam int MIN_DWELL = BEAMS * JOB_PERIODS + 8;
  localparam longint DELAY_LOW = longint'(D_MIN);
  localparam longint DELAY_HIGH = longint'(D_MAX);

  // clocks from the design's own clock unit
  logic clk_bf = 1'b0;
  logic rst_n = 1'b0;
  logic clk_bf_gated;
  logic clk_half;
  logic clk_qtr;
  logic core_rst_n;
  logic [1:0] phase;

  // verilator lint_off UNUSEDSIGNAL
  logic pclk_root;
  logic apb_rst_n;
  logic [PARTS-1:0][1:0] part_phase;
  logic cnv_clk;
  logic beam_clk;
  // verilator lint_on UNUSEDSIGNAL

  always #3 clk_bf = !clk_bf;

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

  // stimulus state
  logic                       next_valid;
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
  logic [PARTS-1:0][RELOAD_DATA_W-1:0] reload_data;
  logic [PARTS-1:0][RELOAD_ADDR_W-1:0] reload_addr;
  logic [PARTS-1:0]           reload_valid;
  logic [PARTS-1:0][BEAMS-1:0] commit;
  logic [BEAMS-1:0]           running;
  logic [BEAMS-1:0]           range_set;
  logic [BEAMS-1:0]           dwell_set;
  logic [BEAMS-1:0]           phase_set;
  logic [15:0]                sample_count;
  logic [BEAMS-1:0][15:0]     start_sample;
  logic [BEAMS-1:0][7:0]      point;

  steer u_dut (
    .clk_half(clk_half),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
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
    .dwell_set(dwell_set),
    .phase_set(phase_set),
    .sample_count(sample_count),
    .start_sample(start_sample),
    .point(point)
  );

  // calibration table and trajectories of the test
  int cal_pos_x [ELEMENTS];
  int cal_pos_y [ELEMENTS];
  int cal_delay [ELEMENTS];
  int cal_gi [ELEMENTS];
  int cal_gq [ELEMENTS];
  logic [63:0] entry_word [BEAMS][POINTS];

  assign cal_x = 8'(cal_pos_x[cal_index]);
  assign cal_y = 8'(cal_pos_y[cal_index]);
  assign cal_offset = DELAY_W'(cal_delay[cal_index]);
  assign cal_gain_i = WEIGHT_W'(cal_gi[cal_index]);
  assign cal_gain_q = WEIGHT_W'(cal_gq[cal_index]);

  // reference arithmetic, written from the formulas
  int cos_table [1024];
  int sin_table [1024];

  function automatic longint field_signed(logic [63:0] word, int low, int width);
    longint value;
    value = longint'((word >> low) & ((64'd1 << width) - 1));
    if (value >= (64'sd1 <<< (width - 1))) begin
      value = value - (64'sd1 <<< width);
    end
    return value;
  endfunction

  function automatic longint field_unsigned(logic [63:0] word, int low, int width);
    return longint'((word >> low) & ((64'd1 << width) - 1));
  endfunction

  function automatic longint shift_floor(longint value, int bits);
    return value >>> bits;
  endfunction

  function automatic longint sat12(longint value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return value;
  endfunction

  typedef struct {
    longint delay;
    longint rate;
    longint weight_i;
    longint weight_q;
  } load_t;

  typedef struct {
    longint dwell;
    logic   last;
    logic   range_err;
    logic   dwell_err;
    logic   phase_err;
    load_t  load [ELEMENTS];
  } point_t;

  function automatic point_t steer_point(logic [63:0] word, longint rho, int beams);
    point_t result;
    longint sx = field_signed(word, 0, 14);
    longint sy = field_signed(word, 14, 14);
    longint rx = field_signed(word, 28, 8);
    longint ry = field_signed(word, 36, 8);
    longint taper = field_unsigned(word, 44, 8);
    longint dwell = field_unsigned(word, 52, 11);
    longint minimum = beams * JOB_PERIODS + 8;
    result.dwell = dwell < minimum ? minimum : dwell;
    result.last = word[63];
    result.dwell_err = dwell < minimum;
    result.range_err = 1'b0;
    result.phase_err = 1'b0;
    for (int g = 0; g < ELEMENTS; g++) begin
      longint geo = cal_pos_x[g] * sx + cal_pos_y[g] * sy;
      longint draw = cal_delay[g] + geo * 64;
      longint rate = cal_pos_x[g] * rx + cal_pos_y[g] * ry;
      longint dend = draw + rate * result.dwell;
      longint angle = shift_floor(rho * geo, 6) & 1023;
      longint c = cos_table[angle];
      longint s = sin_table[angle];
      longint t_i = shift_floor(cal_gi[g] * c + cal_gq[g] * s, 11);
      longint t_q = shift_floor(cal_gq[g] * c - cal_gi[g] * s, 11);
      longint drift = (rate < 0 ? -rate : rate) * result.dwell * rho;
      result.load[g].delay = draw < DELAY_LOW ? DELAY_LOW : draw > DELAY_HIGH ? DELAY_HIGH : draw;
      result.load[g].rate = rate;
      result.load[g].weight_i = sat12(shift_floor(t_i * taper, 7));
      result.load[g].weight_q = sat12(shift_floor(t_q * taper, 7));
      if (draw < DELAY_LOW || draw > DELAY_HIGH || dend < DELAY_LOW || dend > DELAY_HIGH) begin
        result.range_err = 1'b1;
      end
      if (drift > (64'sd1 <<< 18)) begin
        result.phase_err = 1'b1;
      end
    end
    return result;
  endfunction

  // checks
  int errors = 0;
  int checks = 0;

  task automatic fail(string text);
    errors++;
    $display("FAIL %0t: %s", $time, text);
  endtask

  // sample and cycle counts, from the tb's own view of the phases
  longint cycle = 0;
  int     samples_written = 0;

  always @(posedge clk_bf_gated) begin
    cycle <= cycle + 1;
    if (phase == 2'd3 && core_rst_n && next_valid) begin
      samples_written <= samples_written + 1;
    end
  end

  // converter valid pattern, one value per period
  int valid_percent = 100;

  always @(posedge clk_qtr or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= $urandom_range(99) < valid_percent;
    end
  end

  // shadows of the reload words, as a partition would hold them
  logic [15:0] shadow [BEAMS][ELEMENTS][5];
  logic        fresh [BEAMS][ELEMENTS][5];
  longint      last_commit_cycle [BEAMS];
  longint      last_word_cycle [BEAMS];
  longint      job_start_cycle;
  int          commit_sample [BEAMS];
  int          commits [BEAMS];
  int          point_index [BEAMS];
  point_t      pending [BEAMS];
  logic        off_seen [BEAMS];
  int          flag_jobs [BEAMS];
  point_t      job_point [BEAMS][64];
  int          job_entry [BEAMS][64];
  int          beams_on = BEAMS;
  logic        checking = 1'b1;
  int          flags_raised = 0;
  int          phase_flags = 0;

  initial begin
    for (int b = 0; b < BEAMS; b++) begin
      last_commit_cycle[b] = -1000;
      last_word_cycle[b] = -1000;
      commits[b] = 0;
      point_index[b] = 0;
      off_seen[b] = 1'b0;
      flag_jobs[b] = 0;
      for (int g = 0; g < ELEMENTS; g++) begin
        for (int f = 0; f < 5; f++) begin
          shadow[b][g][f] = '0;
          fresh[b][g][f] = 1'b0;
        end
      end
    end
  end

  // job start and length
  logic   job_busy_q = 1'b0;
  int     job_owner;
  longint busy_end_cycle = 0;

  always @(posedge clk_half) begin
    job_busy_q <= job_busy;
    if (job_busy && !job_busy_q) begin
      job_start_cycle = cycle;
      job_owner = int'(u_dut.job_beam);
      // a request four periods after the commit is granted at the next phase-2 edge
      if (checking && commits[job_owner] > 0 && busy_end_cycle <= last_commit_cycle[job_owner] + 16) begin
        checks++;
        if (cycle - last_commit_cycle[job_owner] != 21) begin
          fail($sformatf("job of beam %0d started %0d cycles after its commit on an idle engine",
                         job_owner, cycle - last_commit_cycle[job_owner]));
        end
      end
    end
    if (!job_busy && job_busy_q) begin
      busy_end_cycle = cycle;
      checks++;
      if (cycle - job_start_cycle > 4 * JOB_PERIODS) begin
        fail($sformatf("job of %0d clk_bf cycles, above J = %0d periods", cycle - job_start_cycle,
                       JOB_PERIODS));
      end
    end
  end

  // the bus, sampled where the partition captures it: at the clk_bf edge ending phase 0 or 2
  always @(posedge clk_bf_gated) begin
    if (core_rst_n && !phase[0]) begin
      logic [PARTS-1:0] off_parts;
      off_parts = '0;
      for (int p = 0; p < PARTS; p++) begin
        if (reload_valid[p]) begin
          int b;
          int j;
          int f;
          b = int'(reload_addr[p][7:6]);
          j = int'(reload_addr[p][5:3]);
          f = int'(reload_addr[p][2:0]);
          if (cycle - last_commit_cycle[b] < 16) begin
            fail($sformatf("word for beam %0d %0d cycles after its commit", b,
                           cycle - last_commit_cycle[b]));
          end
          if (f == int'(FIELD_BEAM_OFF)) begin
            off_parts[p] = 1'b1;
            off_seen[b] = 1'b1;
          end else if (f > int'(FIELD_W_Q) || j >= ELEMENTS_PER_PART) begin
            fail($sformatf("bad reload address %h on bus %0d", reload_addr[p], p));
          end else begin
            shadow[b][ELEMENTS_PER_PART * p + j][f] = reload_data[p];
            fresh[b][ELEMENTS_PER_PART * p + j][f] = 1'b1;
            last_word_cycle[b] = cycle;
          end
        end
      end
      if (off_parts != '0 && off_parts != '1) begin
        fail($sformatf("BEAM_OFF on buses %b only", off_parts));
      end
    end
  end

  // commits, at the clk_bf edge ending phase 2
  always @(posedge clk_bf_gated) begin
    if (core_rst_n) begin
      for (int b = 0; b < BEAMS; b++) begin
        logic seen;
        seen = commit[0][b];
        for (int p = 1; p < PARTS; p++) begin
          if (commit[p][b] != seen) begin
            fail($sformatf("commit of beam %0d differs between buses", b));
          end
        end
        // a commit launched on a phase-0 edge would be seen at the edge ending phase 0
        if (seen && phase == 2'd0) begin
          fail($sformatf("commit of beam %0d launched outside phase 2", b));
        end
        if (seen && checking && phase == 2'd2) begin
          checks++;
          if (!next_valid) begin
            fail($sformatf("commit of beam %0d before a period without a sample", b));
          end
          if (commits[b] > 0 && samples_written - commit_sample[b] != int'(pending[b].dwell)) begin
            fail($sformatf("beam %0d commit %0d samples after the last, dwell %0d", b,
                           samples_written - commit_sample[b], pending[b].dwell));
          end
          pending[b] = steer_point(entry_word[b][point_index[b]], longint'(carrier_ratio), beams_on);
          for (int g = 0; g < ELEMENTS; g++) begin
            logic [24:0] delay;
            logic [16:0] rate;
            delay = {shadow[b][g][1][8:0], shadow[b][g][0]};
            rate = {shadow[b][g][1][15], shadow[b][g][2]};
            for (int f = 0; f < 5; f++) begin
              if (!fresh[b][g][f]) begin
                fail($sformatf("beam %0d element %0d field %0d not sent before commit", b, g, f));
              end
              fresh[b][g][f] = 1'b0;
            end
            checks++;
            if (longint'(delay) != pending[b].load[g].delay
                || longint'($signed(rate)) != pending[b].load[g].rate
                || longint'($signed(shadow[b][g][3][11:0])) != pending[b].load[g].weight_i
                || longint'($signed(shadow[b][g][4][11:0])) != pending[b].load[g].weight_q
                || shadow[b][g][1][14:9] != 6'd0 || shadow[b][g][3][15:12] != 4'd0
                || shadow[b][g][4][15:12] != 4'd0) begin
              fail($sformatf("beam %0d entry %0d element %0d: D %h R %h W %h %h, expected %h %h %h %h",
                             b, point_index[b], g, delay, rate, shadow[b][g][3], shadow[b][g][4],
                             pending[b].load[g].delay, 17'(pending[b].load[g].rate),
                             12'(pending[b].load[g].weight_i), 12'(pending[b].load[g].weight_q)));
            end
          end
          if (commits[b] == 0) begin
            if (samples_written != 0) begin
              fail($sformatf("first commit of beam %0d at sample %0d, not 0", b, samples_written));
            end
          end
          commit_sample[b] = samples_written;
          commits[b]++;
          last_commit_cycle[b] = cycle;
          point_index[b] = pending[b].last ? 0 : point_index[b] + 1;
        end
      end
    end
  end

  // flags, one result for each job of a beam in the order the jobs ran
  always @(posedge clk_half) begin
    if (core_rst_n) begin
      for (int b = 0; b < BEAMS; b++) begin
        if (u_dut.flag_select[b] && checking) begin
          int k;
          point_t expected;
          k = flag_jobs[b];
          expected = steer_point(entry_word[b][job_entry[b][k]], longint'(carrier_ratio), beams_on);
          #1;
          checks++;
          if (range_set[b] != expected.range_err || dwell_set[b] != expected.dwell_err
              || phase_set[b] != expected.phase_err) begin
            fail($sformatf("beam %0d job %0d flags %b%b%b, expected %b%b%b", b, k, range_set[b],
                           dwell_set[b], phase_set[b], expected.range_err, expected.dwell_err,
                           expected.phase_err));
          end
          flag_jobs[b] = k + 1;
          flags_raised += int'(expected.range_err) + int'(expected.dwell_err) + int'(expected.phase_err);
          phase_flags += int'(expected.phase_err);
        end
      end
    end
  end

  // outputs of steer by the clk_half edge that launched them
  longint half_edges = 0;
  logic   watching = 1'b0;
  logic   busy_before = 1'b0;
  longint job_starts [$];
  longint job_ends [$];
  longint commit_edges [BEAMS][$];
  int     commit_samples [BEAMS][$];
  int     committed_points [BEAMS][$];
  int     point_wait [BEAMS] = '{default: 0};
  longint range_pulses [BEAMS][$];
  longint dwell_pulses [BEAMS][$];
  longint phase_pulses [BEAMS][$];

  always @(posedge clk_half) begin
    longint launched;
    launched = half_edges;
    half_edges++;
    if (watching) begin
      if (job_busy && !busy_before) begin
        job_starts.push_back(launched);
      end
      if (!job_busy && busy_before) begin
        job_ends.push_back(launched);
      end
      for (int b = 0; b < BEAMS; b++) begin
        // POINT follows a commit of beams 0 and 1 one edge late
        if (commit[0][b]) begin
          commit_edges[b].push_back(launched);
          commit_samples[b].push_back(int'(sample_count));
          point_wait[b] = 3;
        end else if (point_wait[b] != 0) begin
          point_wait[b]--;
          if (point_wait[b] == 0) begin
            committed_points[b].push_back(int'(point[b]));
          end
        end
        if (range_set[b]) begin
          range_pulses[b].push_back(launched);
        end
        if (dwell_set[b]) begin
          dwell_pulses[b].push_back(launched);
        end
        if (phase_set[b]) begin
          phase_pulses[b].push_back(launched);
        end
      end
    end
    busy_before = job_busy;
  end

  // trajectory RAM access as the register file drives it
  task automatic traj_access(input logic write, input int beam, input int entry,
                             input logic [63:0] data, output logic [63:0] read_back);
    @(posedge clk_bf_gated);
    traj_req <= 1'b1;
    traj_write <= write;
    traj_beam <= 2'(beam);
    traj_entry <= 8'(entry);
    traj_wdata <= data;
    do begin
      @(posedge clk_bf_gated);
    end while (!traj_done);
    read_back = traj_rdata;
    traj_req <= 1'b0;
    @(posedge clk_bf_gated);
  endtask

  function automatic logic [63:0] pack_entry(int sx, int sy, int rx, int ry, int taper, int dwell,
                                             logic last);
    return {last, 11'(dwell), 8'(taper), 8'(ry), 8'(rx), 14'(sy), 14'(sx)};
  endfunction

  // points raised by the request for the next point's job
  typedef enum {RAISE_RANGE, RAISE_PHASE, RAISE_NONE, RAISE_EDGE} raise_t;

  localparam int SLOPE = 10;
  localparam int STEEPEST = 48 * SLOPE;
  // threshold case: every element at x = 127 with rx = 43 gives |R| = 5461 = floor(2^18 / 48), so
  // the drift over a dwell raised to 48 is 262,128, on the limit but not past it, and one more
  // unit of rate would pass it
  localparam int EDGE_X = 127;
  localparam int EDGE_RX = 43;
  localparam int REQUEST_EDGES = 8;
  localparam int REPORT_EDGES = 8 * ELEMENTS_PER_PART + 26;
  localparam int MID_DELAY = 32'h0800000;
  localparam int FIRST_DWELL = 150;

  function automatic int min_dwell(int beams);
    return beams * JOB_PERIODS + 8;
  endfunction

  function automatic logic edges_match(longint seen [$], longint expected [$]);
    if (seen.size() != expected.size()) begin
      return 1'b0;
    end
    foreach (seen[k]) begin
      if (seen[k] != expected[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string edge_list(longint edges [$], longint origin);
    string text;
    text = "";
    foreach (edges[k]) begin
      text = {text, $sformatf(" %0d", edges[k] - origin)};
    end
    return text == "" ? " none" : text;
  endfunction

  task automatic raise_case(input logic request_first, input logic [BEAMS-1:0] late,
                            input raise_t kind);
    string       name;
    int          start_beams;
    int          request_beams;
    int          raised;
    int          entry_dwell;
    int          offset;
    int          ratio;
    int          base;
    int          point_commit;
    logic [63:0] flat;
    logic [63:0] sloped;
    logic [63:0] read_back;
    point_t      own;
    point_t      over_raised;
    longint      enable_edge;
    longint      commit_edge;
    longint      request_edge;
    longint      report_edge;
    longint      expected_dwell [$];
    longint      expected_range [$];
    longint      expected_phase [$];
    longint      judged [$];
    logic        raise_seen;
    string       order;
    string       intended;

    name = kind == RAISE_RANGE ? "RANGE_ERR" : kind == RAISE_PHASE ? "PHASE_ERR"
         : kind == RAISE_EDGE ? "threshold" : "control";
    start_beams = request_first ? 2 : 1;
    request_beams = start_beams + $countones(late);
    raised = min_dwell(request_beams);

    // the control's own short dwell makes its job's report visible
    entry_dwell = kind inside {RAISE_NONE, RAISE_EDGE} ? min_dwell(start_beams) - 8
                : min_dwell(start_beams);

    // limits crossed by the steepest element only at the raised dwell
    offset = MID_DELAY;
    ratio = 1;
    if (kind == RAISE_RANGE) begin
      offset = int'(D_MAX) - STEEPEST * raised + 1;
    end else if (kind == RAISE_PHASE) begin
      ratio = (1 << 18) / (STEEPEST * raised) + 1;
    end else if (kind == RAISE_NONE) begin
      offset = int'(D_MAX) - STEEPEST * raised;
      ratio = (1 << 18) / (STEEPEST * raised);
    end

    // stop every beam and reset the core
    @(negedge clk_bf);
    beam_enable = '0;
    valid_percent = 0;
    repeat (200) @(posedge clk_bf);
    checks++;
    if (job_busy) begin
      fail("job still busy after every beam was disabled");
    end
    rst_n = 1'b0;
    repeat (20) @(posedge clk_bf);
    rst_n = 1'b1;
    repeat (20) @(posedge clk_bf);

    // calibration on a plain grid, so that R = x * SLOPE and every Draw is the offset
    for (int g = 0; g < ELEMENTS; g++) begin
      cal_pos_x[g] = kind == RAISE_EDGE ? EDGE_X : 32 * (g % 4) - 48;
      cal_pos_y[g] = 32 * (g / 4) - 48;
      cal_delay[g] = offset;
      cal_gi[g] = 1024;
      cal_gq[g] = 0;
    end
    carrier_ratio = 16'(ratio);

    flat = pack_entry(0, 0, 0, 0, 128, MIN_DWELL, 1'b0);
    sloped = pack_entry(0, 0, kind == RAISE_EDGE ? EDGE_RX : SLOPE, 0, 128, entry_dwell, 1'b0);
    if (request_first) begin
      traj_access(1'b1, 0, 0, sloped, read_back);
      traj_access(1'b1, 0, 1, flat, read_back);
    end else begin
      traj_access(1'b1, 0, 0, pack_entry(0, 0, 0, 0, 128, FIRST_DWELL, 1'b0), read_back);
      traj_access(1'b1, 0, 1, sloped, read_back);
    end
    traj_access(1'b1, 0, 2, flat, read_back);
    for (int b = 0; b < BEAMS; b++) begin
      traj_access(1'b1, b, b == 0 ? 3 : 0, flat | (64'd1 << 63), read_back);
    end

    own = steer_point(sloped, longint'(ratio), start_beams);
    over_raised = steer_point(sloped, longint'(ratio), request_beams);
    checks++;
    if (own.range_err || own.phase_err || own.dwell_err != (kind inside {RAISE_NONE, RAISE_EDGE})
        || over_raised.dwell != longint'(raised) || !over_raised.dwell_err
        || over_raised.range_err != (kind == RAISE_RANGE)
        || over_raised.phase_err != (kind == RAISE_PHASE)) begin
      fail($sformatf("%s case: flags over dwell %0d and %0d do not differ as intended", name,
                     own.dwell, raised));
    end
    if (kind == RAISE_EDGE) begin
      checks++;
      if (raised != 48 || longint'(EDGE_X * EDGE_RX) * raised > (64'sd1 <<< 18)
          || longint'(EDGE_X * EDGE_RX + 1) * raised <= (64'sd1 <<< 18)) begin
        fail($sformatf("threshold case: |R| %0d over dwell %0d is not at the drift limit",
                       EDGE_X * EDGE_RX, raised));
      end
    end

    job_starts.delete();
    job_ends.delete();
    for (int b = 0; b < BEAMS; b++) begin
      commit_edges[b].delete();
      commit_samples[b].delete();
      committed_points[b].delete();
      range_pulses[b].delete();
      dwell_pulses[b].delete();
      phase_pulses[b].delete();
    end
    watching = 1'b1;
    base = samples_written;

    if (request_first) begin
      // beams 0 and 1 at once, so that beam 0's first job counts two and commits as it ends
      valid_percent = 100;
      repeat (40) @(posedge clk_bf);
      @(negedge clk_bf);
      beam_enable = 4'b0011;
      for (int k = 0; k < 400 && job_starts.size() == 0; k++) @(posedge clk_half);
      repeat (10) @(posedge clk_half);
      @(negedge clk_bf);
      enable_edge = half_edges + 1;
      beam_enable = 4'b0011 | late;
      point_commit = 0;
    end else begin
      // beam 0 alone until the job of its second point has reported
      @(negedge clk_bf);
      beam_enable = 4'b0001;
      for (int k = 0; k < 400 && job_ends.size() == 0; k++) @(posedge clk_half);
      valid_percent = 85;
      for (int k = 0; k < 400 && job_ends.size() < 2; k++) @(posedge clk_half);
      repeat (20) @(posedge clk_half);
      @(negedge clk_bf);
      enable_edge = half_edges + 1;
      beam_enable = 4'b0001 | late;
      point_commit = 1;
    end
    for (int k = 0; k < 2000 && commit_edges[0].size() < point_commit + 2; k++) @(posedge clk_half);
    repeat (100) @(posedge clk_half);
    watching = 1'b0;

    checks++;
    if (commit_edges[0].size() < point_commit + 2 || job_starts.size() <= point_commit
        || committed_points[0].size() < point_commit + 2) begin
      fail($sformatf("%s case: beam 0 made %0d commits in %0d jobs", name, commit_edges[0].size(),
                     job_starts.size()));
      return;
    end
    commit_edge = commit_edges[0][point_commit];
    request_edge = commit_edge + REQUEST_EDGES;
    report_edge = job_starts[point_commit] + REPORT_EDGES;

    // the point's job, and when the late beams were enabled
    checks++;
    if (request_first) begin
      if (commit_edge <= job_ends[0] || commit_edge > job_ends[0] + 2
          || enable_edge <= job_starts[0] || enable_edge >= request_edge) begin
        fail($sformatf("%s case: job %0d to %0d, first commit %0d, late beams at %0d", name,
                       job_starts[0], job_ends[0], commit_edge, enable_edge));
      end
    end else begin
      if (job_starts[1] != commit_edges[0][0] + REQUEST_EDGES + 2 || enable_edge <= report_edge
          || enable_edge >= commit_edge) begin
        fail($sformatf("%s case: first commit %0d, job at %0d, late beams at %0d, next commit %0d",
                       name, commit_edges[0][0], job_starts[1], enable_edge, commit_edge));
      end
    end

    // DWELL_ERR at the request, the raised flags at the later of the request and the report
    expected_dwell.push_back(request_edge);
    if (own.dwell_err) begin
      expected_dwell.push_back(report_edge);
    end
    expected_dwell.sort();
    if (over_raised.range_err) begin
      expected_range.push_back(request_edge > report_edge ? request_edge : report_edge);
    end
    if (over_raised.phase_err) begin
      expected_phase.push_back(request_edge > report_edge ? request_edge : report_edge);
    end
    checks++;
    if (!edges_match(dwell_pulses[0], expected_dwell)) begin
      fail($sformatf("%s case: DWELL_ERR of beam 0 at%s, expected at%s", name,
                     edge_list(dwell_pulses[0], commit_edge), edge_list(expected_dwell, commit_edge)));
    end
    checks++;
    if (!edges_match(range_pulses[0], expected_range)) begin
      fail($sformatf("%s case: RANGE_ERR of beam 0 at%s, expected at%s", name,
                     edge_list(range_pulses[0], commit_edge), edge_list(expected_range, commit_edge)));
    end
    checks++;
    if (!edges_match(phase_pulses[0], expected_phase)) begin
      fail($sformatf("%s case: PHASE_ERR of beam 0 at%s, expected at%s", name,
                     edge_list(phase_pulses[0], commit_edge), edge_list(expected_phase, commit_edge)));
    end
    for (int b = 1; b < BEAMS; b++) begin
      checks++;
      if (range_pulses[b].size() != 0 || dwell_pulses[b].size() != 0
          || phase_pulses[b].size() != 0) begin
        fail($sformatf("%s case: flags pulsed on beam %0d", name, b));
      end
    end

    // order of the request and the job's report, judged from the pulses
    if (kind == RAISE_RANGE) begin
      judged = range_pulses[0];
    end else if (kind == RAISE_PHASE) begin
      judged = phase_pulses[0];
    end else begin
      foreach (dwell_pulses[0][k]) begin
        if (dwell_pulses[0][k] != request_edge) begin
          judged.push_back(dwell_pulses[0][k]);
        end
      end
    end
    raise_seen = 1'b0;
    foreach (dwell_pulses[0][k]) begin
      if (dwell_pulses[0][k] == request_edge) begin
        raise_seen = 1'b1;
      end
    end
    if (!raise_seen || judged.size() == 0) begin
      order = "order not seen";
    end else if (judged[0] > request_edge) begin
      order = "request before the job's report";
    end else begin
      order = "job's report before the request";
    end
    if (request_first) begin
      intended = "request before the job's report";
    end else begin
      intended = "job's report before the request";
    end
    checks++;
    if (order != intended) begin
      fail($sformatf("%s case: %s, built for the %s", name, order, intended));
    end

    // commit times in samples, and POINT after each commit
    checks++;
    if (commit_samples[0][point_commit + 1] - commit_samples[0][point_commit] != raised
        || (!request_first && commit_samples[0][1] - commit_samples[0][0] != FIRST_DWELL)
        || (request_first && commit_edges[0][1] - commit_edge != 2 * raised)) begin
      fail($sformatf("%s case: beam 0 commits at samples %0d %0d %0d, raised dwell %0d", name,
                     commit_samples[0][0], commit_samples[0][1],
                     commit_samples[0].size() > 2 ? commit_samples[0][2] : -1, raised));
    end
    foreach (committed_points[0][k]) begin
      checks++;
      if (committed_points[0][k] != k) begin
        fail($sformatf("%s case: POINT %0d after commit %0d", name, committed_points[0][k], k));
      end
    end
    checks++;
    if (!running[0] || int'(start_sample[0]) != commit_samples[0][0]) begin
      fail($sformatf("%s case: RUNNING %b START_SAMPLE %0d, first commit at sample %0d", name,
                     running[0], start_sample[0], commit_samples[0][0]));
    end

    valid_percent = 0;
    repeat (20) @(posedge clk_bf);
    checks++;
    if (int'(sample_count) != samples_written - base) begin
      fail($sformatf("%s case: sample count %0d, %0d written", name, sample_count,
                     samples_written - base));
    end

    $display("%s case, dwell %0d raised to %0d, %s, clk_half edges from the commit to DWELL_ERR%s,",
             name, own.dwell, raised, order, edge_list(dwell_pulses[0], commit_edge));
    $display("  RANGE_ERR%s, PHASE_ERR%s", edge_list(range_pulses[0], commit_edge),
             edge_list(phase_pulses[0], commit_edge));
  endtask

  initial begin
    logic [63:0] read_back;
    int seed;
    for (int k = 0; k < 1024; k++) begin
      cos_table[k] = int'($floor(2047.0 * $cos(2.0 * 3.14159265358979323846 * k / 1024.0) + 0.5));
      sin_table[k] = int'($floor(2047.0 * $sin(2.0 * 3.14159265358979323846 * k / 1024.0) + 0.5));
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // calibration: positions on a 4 by 4 grid with some spread, offsets around mid range
    for (int g = 0; g < ELEMENTS; g++) begin
      cal_pos_x[g] = 32 * (g % 4) - 48 + int'($urandom_range(8)) - 4;
      cal_pos_y[g] = 32 * (g / 4) - 48 + int'($urandom_range(8)) - 4;
      cal_delay[g] = 32'h0800000 + int'($urandom_range(32'h200000));
      cal_gi[g] = int'($urandom_range(4095)) - 2048;
      cal_gq[g] = int'($urandom_range(4095)) - 2048;
    end
    // one element at the clamp edges of the delay offset
    cal_delay[3] = 25'h1FFFFFF;
    cal_delay[12] = 0;
    // with x = -64 the largest rate, a power-of-two ratio puts one drift exactly on the limit
    cal_pos_x[0] = -64;
    carrier_ratio = seed == 1 ? 16'd16 : 16'(10 + $urandom_range(30));

    // trajectories: slopes, rates, tapers and dwells, some below the minimum
    for (int b = 0; b < BEAMS; b++) begin
      for (int t = 0; t < POINTS; t++) begin
        int dwell;
        dwell = t == 1 ? 20 : t == 2 ? MIN_DWELL : MIN_DWELL + int'($urandom_range(150));
        entry_word[b][t] = pack_entry(int'($urandom_range(16383)) - 8192, int'($urandom_range(16383)) - 8192,
                                      int'($urandom_range(255)) - 128, int'($urandom_range(255)) - 128,
                                      int'($urandom_range(255)), dwell, t == POINTS - 1);
      end
      // a point with no rate, so that its drift stays below the limit
      entry_word[b][3][43:28] = '0;
      entry_word[b][3][27:0] = 28'(b * 100);
    end
    // R = x, with the dwell that puts the drift exactly at the limit or one sample above it
    begin
      int largest;
      int limit_dwell;
      largest = 0;
      for (int g = 0; g < ELEMENTS; g++) begin
        largest = cal_pos_x[g] < 0 ? (-cal_pos_x[g] > largest ? -cal_pos_x[g] : largest)
                                   : (cal_pos_x[g] > largest ? cal_pos_x[g] : largest);
      end
      limit_dwell = (1 << 18) / (largest * int'(carrier_ratio));
      for (int b = 0; b < BEAMS; b++) begin
        entry_word[b][4][43:28] = 16'h0001;
        entry_word[b][4][62:52] = 11'(limit_dwell + b % 2);
      end
    end
    for (int b = 0; b < BEAMS; b++) begin
      int entry;
      entry = 0;
      for (int k = 0; k < 64; k++) begin
        job_entry[b][k] = entry;
        entry = entry_word[b][entry][63] ? 0 : entry + 1;
      end
    end

    beam_enable = '0;
    traj_req = 1'b0;
    traj_write = 1'b0;
    traj_beam = '0;
    traj_entry = '0;
    traj_wdata = '0;
    valid_percent = 0;
    repeat (20) @(posedge clk_bf);
    rst_n = 1'b1;
    repeat (20) @(posedge clk_bf);

    for (int b = 0; b < BEAMS; b++) begin
      for (int t = 0; t < POINTS; t++) begin
        traj_access(1'b1, b, t, entry_word[b][t], read_back);
      end
    end
    for (int b = 0; b < BEAMS; b++) begin
      for (int t = 0; t < POINTS; t++) begin
        traj_access(1'b0, b, t, '0, read_back);
        checks++;
        if (read_back != entry_word[b][t]) begin
          fail($sformatf("trajectory beam %0d entry %0d reads %h, wrote %h", b, t, read_back,
                         entry_word[b][t]));
        end
      end
    end

    // all beams at once, jobs before the stream starts
    beam_enable = '1;
    repeat (600) @(posedge clk_bf);
    for (int b = 0; b < BEAMS; b++) begin
      checks++;
      if (running[b] || commits[b] != 0) begin
        fail($sformatf("beam %0d committed before any sample", b));
      end
    end
    valid_percent = 100;
    while (samples_written < SAMPLES / 2) @(posedge clk_bf);
    // gaps from here on
    valid_percent = 85;
    // an APB read of a running beam's RAM while jobs run
    traj_access(1'b0, 2, 1, '0, read_back);
    checks++;
    if (read_back != entry_word[2][1]) begin
      fail("trajectory read during the stream");
    end
    while (samples_written < SAMPLES) @(posedge clk_bf);

    for (int b = 0; b < BEAMS; b++) begin
      checks++;
      if (commits[b] < POINTS + 2) begin
        fail($sformatf("beam %0d made %0d commits", b, commits[b]));
      end
      if (!running[b] || start_sample[b] != 16'd0) begin
        fail($sformatf("beam %0d running %b start sample %0d", b, running[b], start_sample[b]));
      end
      if (int'(point[b]) != (point_index[b] + POINTS - 1) % POINTS) begin
        fail($sformatf("beam %0d POINT %0d", b, point[b]));
      end
    end
    checks++;
    if (int'(sample_count) != samples_written) begin
      fail($sformatf("sample count %0d, %0d written", sample_count, samples_written));
    end

    // disable beam 1: BEAM_OFF on every bus, four periods or more after its commit
    valid_percent = 100;
    @(posedge clk_bf);
    while (!commit[0][1]) @(posedge clk_bf);
    // later jobs see three beams, so only the stop itself is checked from here on
    checking = 1'b0;
    beam_enable[1] = 1'b0;
    repeat (200) @(posedge clk_bf);
    checks++;
    if (!off_seen[1] || running[1]) begin
      fail("beam 1 disable sent no BEAM_OFF or kept RUNNING");
    end
    repeat (100) @(posedge clk_bf);

    $display("jobs checked %0d %0d %0d %0d, flags expected %0d, of them PHASE_ERR %0d",
             flag_jobs[0], flag_jobs[1], flag_jobs[2], flag_jobs[3], flags_raised, phase_flags);
    checks++;
    if (flags_raised == 0 || phase_flags == 0 || flags_raised == 3 * (flag_jobs[0] + flag_jobs[1] + flag_jobs[2] + flag_jobs[3])) begin
      fail("the flag checks saw no variety");
    end

    // a point raised after its job reported, then one raised before
    raise_case(1'b0, 4'b1110, RAISE_RANGE);
    raise_case(1'b0, 4'b0110, RAISE_PHASE);
    raise_case(1'b0, 4'b0010, RAISE_NONE);
    raise_case(1'b1, 4'b1100, RAISE_RANGE);
    raise_case(1'b1, 4'b0100, RAISE_PHASE);
    raise_case(1'b1, 4'b1100, RAISE_NONE);
    raise_case(1'b0, 4'b0010, RAISE_EDGE);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("steer_tb failed");
    end
    $finish;
  end

endmodule
