`timescale 1ns/1ps

module tb_dbf;

  localparam int ELEMENTS = 4 * dbf_pkg::ELEMENTS_PER_PART;
  localparam int LINE_ELEMENTS = 16;
  localparam int IN_BITS = 4 + 16 * LINE_ELEMENTS;
  localparam int MAX_LINES = 4096;
  localparam int MAX_OPS = 512;

  localparam logic [31:0] ID_VALUE = 32'h4442_4603;
  localparam logic [31:0] D_MIN = 32'h0002_0000;
  localparam logic [31:0] D_MAX = 32'h01FB_FFFF;
  localparam int JOB_PERIODS = ELEMENTS + 8;
  localparam int MIN_DWELL_FOUR = 4 * JOB_PERIODS + 8;
  localparam int LATENCY_CYCLES = 32;
  localparam int LATENCY_LIMIT = 40;
  localparam int LOW_WORD_CYCLES = 26;
  localparam int HIGH_WORD_CYCLES = 28;
  localparam int RESTART_CYCLES = 6;
  localparam int CLOCK_STOP_EDGES = 2;
  localparam int CORE_RESET_EDGES = 3;
  localparam int APB_RESET_EDGES = 2;
  localparam int IDLE_PCLK_CYCLES = 4;
  localparam int IDLE_BF_CYCLES = 6;
  localparam int APB_TIMEOUT = 64;
  localparam int THROUGHPUT_MIN = 2000;

  localparam real RESET_MIN_NS = 80.0;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 2.9;
  localparam real LAUNCH_NS = 1.5;
  localparam real DRIVE_NS = 1.0;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_RATIO = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_COUNT = 12'h010;
  localparam logic [11:0] A_START = 12'h014;
  localparam logic [11:0] A_POINT = 12'h024;
  localparam logic [11:0] A_TRAJ_ADDR = 12'h400;
  localparam logic [11:0] A_TRAJ_LO = 12'h404;
  localparam logic [11:0] A_TRAJ_HI = 12'h408;
  localparam logic [11:0] A_HOLE = 12'h800;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SETUP = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_STREAM = 8'h03;
  localparam logic [7:0] OP_READ_LINE = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_RACE = 8'h06;
  localparam logic [7:0] OP_RACE_AFTER = 8'h07;
  localparam int ACCESS_LINES = 8;
  localparam real EDGE_MARGIN_NS = 0.05;

  // ports
  logic clk_bf = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;
  logic [16*ELEMENTS-1:0] cnv_data = '0;
  logic cnv_valid = 1'b0;
  wire cnv_clk;
  wire [63:0] beam_data;
  wire [1:0] beam_index;
  wire beam_valid;
  wire beam_clk;

  dbf_top dut (
    .clk_bf(clk_bf),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cnv_data(cnv_data),
    .cnv_valid(cnv_valid),
    .cnv_clk(cnv_clk),
    .beam_data(beam_data),
    .beam_index(beam_index),
    .beam_valid(beam_valid),
    .beam_clk(beam_clk)
  );

  // run state
  string test_name = "";
  string case_dir = "tests/cases";
  string case_name = "";
  string reset_case = "short";
  real period_ns = 6.666;
  real deadline_ns = 0.0;
  real release_time = 0.0;

  // case data
  logic [IN_BITS-1:0] in_mem [MAX_LINES];
  logic [127:0] exp_mem [MAX_LINES];
  logic [127:0] cfg_mem [MAX_OPS];
  int in_count = 0;
  int exp_count = 0;
  int cfg_count = 0;
  int valid_count = 0;

  // converter model
  int stream_line = -1;
  bit stream_abort = 1'b0;
  int mark_line = -1;
  real mark_capture = -1.0;
  int samples_since_reset = 0;
  real capture_queue [$];
  real line_time [MAX_LINES];

  // race trials: offsets count clk_bf cycles from the trial's line to the first rising clk_bf
  // edge after the access phase of the timed access begins
  int race_trials = 0;
  int race_before = 0;
  int race_after = 0;
  bit race_before_seen = 1'b0;
  bit race_after_seen = 1'b0;
  bit race_placed [6];
  bit race_kept [6];
  int race_cycles = 0;
  int race_needed = 0;

  // framer model
  bit framer_on = 1'b0;
  bit compare_on = 1'b0;
  real launch_time = 0.0;
  bit have_low = 1'b0;
  logic [63:0] low_data = '0;
  logic low_valid = 1'b0;
  real low_time = 0.0;
  int out_count = 0;
  int mismatches = 0;
  bit measure_on = 1'b0;
  int word_count = 0;
  int first_valid_word = -1;
  int last_valid_word = -1;
  int valid_words = 0;
  bit latency_on = 1'b0;
  real first_change [4];

  // commits of beam 0, seen as the three muted samples that a jump starts
  bit commit_watch = 1'b0;
  bit beam0_seen = 1'b0;
  int zero_start = -1;
  int zero_run = 0;
  int commit_samples [$];
  int commit_runs [$];

  // clock monitor
  typedef enum logic [1:0] {CLOCKS_IDLE, CLOCKS_RESET, CLOCKS_WAIT, CLOCKS_RUN} clocks_t;
  clocks_t clocks = CLOCKS_IDLE;
  logic [1:0] phase_now = 2'd0;
  int restart_edges = 0;
  int restart_seen = -1;
  real beam_restart = -1.0;
  real bf_rise = 0.0;
  real bf_fall = 0.0;
  int reset_edges = 0;
  int apb_reset_edges = 0;

  // apb master
  bit apb_busy = 1'b0;
  bit apb_checks = 1'b0;
  logic [9:0] traj_addr_model = '0;
  logic [31:0] traj_staging_model = '0;
  logic [63:0] traj_model [int];

  // outcome in each cycle of the last read sweep under rst_n alone
  bit sweep_served [64];
  int sweep_cycles [64];

  bit run_failed = 1'b0;

  // the calling process runs on to its next wait after $finish, so the pass line checks the flag
  function automatic void fail(input string reason);
    if (!run_failed) $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, reason, $realtime);
    run_failed = 1'b1;
    $finish;
  endfunction

  function automatic int cycles_between(input real from_time, input real to_time);
    return $rtoi((to_time - from_time) / period_ns + 0.5);
  endfunction

  function automatic real edge_after(input real at, input real first_edge, input real period, input int count);
    real edges;
    edges = $floor((at - first_edge) / period) + 1.0;
    if (edges < 0.0) edges = 0.0;
    return first_edge + (edges + real'(count - 1)) * period;
  endfunction

  // both sides of the handshake are idle again at most four pclk cycles plus six clk_bf cycles
  // after the later reset is released, and an access whose setup phase begins then is served
  function automatic real idle_bound(input real released);
    return released + real'(IDLE_PCLK_CYCLES) * PCLK_PERIOD_NS + real'(IDLE_BF_CYCLES) * period_ns;
  endfunction

  function automatic void extend_deadline(input real duration_ns);
    if ($realtime + duration_ns > deadline_ns) deadline_ns = $realtime + duration_ns;
  endfunction

  function automatic logic [11:0] cal_address(input int element, input int field);
    return 12'h100 + 12'(16 * element) + 12'(4 * field);
  endfunction

  function automatic logic [31:0] cal_pattern(input int element, input int field);
    case (field)
      0: return {16'h0, 8'(3 * element - 20), 8'(100 - 9 * element)};
      1: return 32'h0010_0000 + 32'(element * 32'h1111);
      default: return {4'h0, 12'(100 + 50 * element), 4'h0, 12'(2047 - 60 * element)};
    endcase
  endfunction

  function automatic logic [63:0] traj_entry(input int sx, input int sy, input int rx, input int ry,
                                             input int taper, input int dwell, input bit last);
    logic [63:0] entry;
    entry = '0;
    entry[13:0] = 14'(sx);
    entry[27:14] = 14'(sy);
    entry[35:28] = 8'(rx);
    entry[43:36] = 8'(ry);
    entry[51:44] = 8'(taper);
    entry[62:52] = 11'(dwell);
    entry[63] = last;
    return entry;
  endfunction

  function automatic bit is_hex(input byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  function automatic int count_lines(input string path, input int digits);
    int fd;
    int count;
    int length;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    count = 0;
    while ($fgets(text, fd) > 0) begin
      if (text.len() > 0 && is_hex(text.getc(0))) begin
        length = 0;
        while (length < text.len() && is_hex(text.getc(length))) length++;
        if (length != digits)
          fail($sformatf("%s line %0d has %0d hex digits, expected %0d", path, count, length, digits));
        count++;
      end
    end
    $fclose(fd);
    return count;
  endfunction

  // reload run model: every position is zero, so D is the element's offset, R is zero and the
  // weight is the gain at taper 1.0
  int model_offset [ELEMENTS];
  int model_gain_i [ELEMENTS];
  int model_gain_q [ELEMENTS];
  int sum_i [MAX_LINES];
  int sum_q [MAX_LINES];
  bit recalibrated = 1'b0;

  // spec arithmetic for the latency and reload runs
  function automatic int farrow6(input int a, input int b, input int c, input int d, input int mu);
    int k0;
    int k1;
    int k2;
    int k3;
    int h1;
    int h2;
    k0 = 6 * b;
    k1 = -2 * a - 3 * b + 6 * c - d;
    k2 = 3 * a - 6 * b + 3 * c;
    k3 = -a + 3 * b - 3 * c + d;
    h2 = k2 + ((k3 * mu) >>> 12);
    h1 = k1 + ((h2 * mu) >>> 12);
    return k0 + ((h1 * mu) >>> 12);
  endfunction

  function automatic logic [15:0] sat16(input int value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  // adds the beam sums that an impulse of I 64 and Q -32 on every element gives in lines first to last
  function automatic void add_response(input int impulse, input int first, input int last);
    int whole;
    int mu;
    int base;
    int taps_i [4];
    int taps_q [4];
    int y_i;
    int y_q;
    int w_i;
    int w_q;
    for (int k = first; k <= last; k++) begin
      for (int g = 0; g < ELEMENTS; g++) begin
        whole = model_offset[g] >>> 16;
        mu = 4096 - ((model_offset[g] >>> 4) & 32'hFFF);
        base = k - whole - 2;
        for (int t = 0; t < 4; t++) begin
          taps_i[t] = (base + t == impulse) ? 64 : 0;
          taps_q[t] = (base + t == impulse) ? -32 : 0;
        end
        y_i = farrow6(taps_i[0], taps_i[1], taps_i[2], taps_i[3], mu);
        y_q = farrow6(taps_q[0], taps_q[1], taps_q[2], taps_q[3], mu);
        w_i = (model_gain_i[g] * 2047) >>> 11;
        w_q = (model_gain_q[g] * 2047) >>> 11;
        sum_i[k] += (y_i * w_i - y_q * w_q) >>> 9;
        sum_q[k] += (y_i * w_q + y_q * w_i) >>> 9;
      end
    end
  endfunction

  // clocks and watchdog
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("reset_case=%s", reset_case));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("tb_dbf: test %s, clk_bf period %0.3f ns, cases in %s", test_name, period_ns, case_dir);
    fork
      forever begin
        #(period_ns / 2.0);
        clk_bf = ~clk_bf;
      end
      begin
        #(PCLK_OFFSET_NS);
        forever begin
          pclk = ~pclk;
          #(PCLK_PERIOD_NS / 2.0);
        end
      end
      forever begin
        #(1000.0);
        if (deadline_ns > 0.0 && $realtime > deadline_ns) fail("watchdog: the run did not finish in time");
      end
    join_none
    extend_deadline(50000.0);

    // an opening reset with the monitors still off precedes every run, because a two-state start can
    // leave the core reset net low with no falling edge, and the clk_half and clk_qtr registers then
    // keep their start values through the first reset, their clocks being stopped during it
    #(1.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (RESTART_CYCLES) @(posedge clk_bf);

    run_test();
    if (!run_failed) $display("BENCH PASS");
    $finish;
  end

  // clock and reset monitor
  // beam_clk changes on falling clk_bf edges and cnv_clk on rising ones, so each is sampled on
  // the other edge
  always @(posedge clk_bf) begin
    bf_rise = $realtime;
    if (clocks == CLOCKS_RESET) reset_edges++;
    if (clocks == CLOCKS_WAIT) restart_edges++;
    if (clocks == CLOCKS_RUN) begin
      if (beam_clk !== phase_now[0])
        fail($sformatf("beam_clk %b at the end of phase %0d, expected %b", beam_clk, phase_now, phase_now[0]));
      phase_now = phase_now + 2'd1;
    end
  end

  always @(negedge clk_bf) begin
    bf_fall = $realtime;
    case (clocks)
      // rst_n is sampled, so the forwarded clocks stop at the second rising clk_bf edge after it
      // falls and the core clears its outputs at the third
      CLOCKS_RESET: begin
        if (reset_edges >= CLOCK_STOP_EDGES && (cnv_clk !== 1'b0 || beam_clk !== 1'b0))
          fail($sformatf("cnv_clk %b and beam_clk %b %0d clk_bf edges into rst_n, expected both low",
                         cnv_clk, beam_clk, reset_edges));
        if (reset_edges >= CORE_RESET_EDGES && (beam_valid !== 1'b0 || beam_index !== 2'b00 || beam_data !== '0))
          fail($sformatf("beam_valid, beam_index or beam_data not low %0d clk_bf edges into rst_n", reset_edges));
      end
      CLOCKS_WAIT: begin
        if (restart_edges > RESTART_CYCLES)
          fail($sformatf("cnv_clk still stopped %0d clk_bf cycles after rst_n rose", restart_edges));
      end
      CLOCKS_RUN: begin
        if (cnv_clk !== (phase_now <= 2'd1))
          fail($sformatf("cnv_clk %b in phase %0d", cnv_clk, phase_now));
      end
      default: ;
    endcase
    if (clocks == CLOCKS_RUN || clocks == CLOCKS_WAIT) begin
      if ($isunknown({beam_valid, beam_index, cnv_clk, beam_clk}))
        fail("beam_valid, beam_index, cnv_clk or beam_clk unknown after reset");
    end
  end

  // after rst_n the counter passes phase 3 before the first phase 0, so beam_clk restarts half a
  // clk_bf cycle ahead of cnv_clk
  always @(beam_clk) begin
    if (clocks == CLOCKS_WAIT || clocks == CLOCKS_RUN) begin
      if (bf_fall <= bf_rise || $realtime - bf_fall > period_ns / 4.0)
        fail($sformatf("beam_clk went to %b away from a falling clk_bf edge", beam_clk));
    end
    if (clocks == CLOCKS_WAIT) begin
      if (beam_clk !== 1'b1 || cnv_clk !== 1'b0 || beam_restart >= 0.0)
        fail($sformatf("after rst_n beam_clk went to %b with cnv_clk %b, expected its first rise ahead of cnv_clk",
                       beam_clk, cnv_clk));
      beam_restart = $realtime;
    end
  end

  always @(cnv_clk) begin
    if (clocks == CLOCKS_WAIT || clocks == CLOCKS_RUN) begin
      if (bf_rise < bf_fall || $realtime - bf_rise > period_ns / 4.0)
        fail($sformatf("cnv_clk went to %b away from a rising clk_bf edge", cnv_clk));
      launch_time = $realtime;
    end
    if (clocks == CLOCKS_WAIT) begin
      if (cnv_clk !== 1'b1) fail("cnv_clk fell before it restarted");
      if (beam_restart < 0.0) fail("cnv_clk restarted before beam_clk");
      if (cycles_between(beam_restart, $realtime + period_ns / 2.0) != 1)
        fail($sformatf("cnv_clk restarted %0.3f ns after beam_clk, expected half a clk_bf cycle", $realtime - beam_restart));
      if (restart_edges > RESTART_CYCLES)
        fail($sformatf("cnv_clk restarted %0d clk_bf cycles after rst_n rose, limit %0d", restart_edges, RESTART_CYCLES));
      restart_seen = restart_edges;
      clocks = CLOCKS_RUN;
      phase_now = 2'd0;
    end
  end

  // apb protocol monitor, with the slave in reset from the second rising pclk edge after presetn falls
  always @(posedge pclk) begin
    if (presetn !== 1'b1) apb_reset_edges++;
    else apb_reset_edges = 0;
  end

  always @(negedge pclk) begin
    if (apb_checks) begin
      if (presetn !== 1'b1) begin
        if (apb_reset_edges >= APB_RESET_EDGES && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== '0))
          fail($sformatf("pready, pslverr or prdata not low %0d pclk edges into presetn", apb_reset_edges));
      end else begin
        if ($isunknown({pready, pslverr})) fail("pready or pslverr unknown after reset");
        if (pready && !(psel && penable)) fail("PREADY high outside the access phase");
        if (pslverr && !pready) fail("PSLVERR high without PREADY");
      end
    end
  end

  // framer model, sampling on the rising edge of beam_clk
  // the word on the port left at the last clk_half edge, which is the last cnv_clk edge
  always @(posedge beam_clk) begin
    if (framer_on && rst_n === 1'b1) take_word();
  end

  function automatic void take_word();
    logic [1:0] index_expected;
    index_expected = (cnv_clk === 1'b1) ? 2'd2 : 2'd0;
    if (clocks == CLOCKS_RUN && cycles_between(launch_time, $realtime + period_ns / 2.0) != 2)
      fail($sformatf("beam_clk rose %0.3f ns after the word was launched, expected one and a half clk_bf cycles",
                     $realtime - launch_time));
    if ($isunknown({beam_valid, beam_index})) fail("beam_valid or beam_index unknown");
    if (beam_index !== index_expected)
      fail($sformatf("beam_index %0d on the word launched at phase %0d, expected %0d",
                     beam_index, index_expected == 2'd2 ? 0 : 2, index_expected));
    if (!beam_valid && beam_data !== '0)
      fail($sformatf("beam_data 0x%016h with beam_valid low, expected zero", beam_data));
    if (measure_on) begin
      word_count++;
      if (beam_valid) begin
        if (first_valid_word < 0) first_valid_word = word_count;
        last_valid_word = word_count;
        valid_words++;
      end
    end
    if (beam_index == 2'd0) begin
      have_low = 1'b1;
      low_data = beam_data;
      low_valid = beam_valid;
      low_time = launch_time;
    end else begin
      if (have_low) begin
        if (beam_valid !== low_valid) fail("beam_valid differs between the two words of one sample");
        if (beam_valid) take_sample({beam_data, low_data}, low_time, launch_time);
      end else if (beam_valid) begin
        fail("beam_valid high on a beam 2 and 3 word without its beam 0 and 1 word");
      end
      have_low = 1'b0;
    end
  endfunction

  function automatic void take_sample(input logic [127:0] sample, input real low_launch, input real high_launch);
    real capture;
    int low_cycles;
    int high_cycles;
    if (capture_queue.size() == 0) fail($sformatf("beam sample %0d with beam_valid high but no valid sample captured", out_count));
    capture = capture_queue.pop_front();
    low_cycles = cycles_between(capture, low_launch);
    high_cycles = cycles_between(capture, high_launch);
    if (low_cycles != LOW_WORD_CYCLES || high_cycles != HIGH_WORD_CYCLES)
      fail($sformatf("beam sample %0d launched %0d and %0d clk_bf cycles after its capture, expected %0d and %0d",
                     out_count, low_cycles, high_cycles, LOW_WORD_CYCLES, HIGH_WORD_CYCLES));
    if (compare_on) begin
      if (out_count >= exp_count) fail($sformatf("case %s: more than the %0d beam samples expected", case_name, exp_count));
      for (int beam = 0; beam < 4; beam++) begin
        if (sample[32*beam +: 32] !== exp_mem[out_count][32*beam +: 32])
          note_mismatch(beam, exp_mem[out_count][32*beam +: 32], sample[32*beam +: 32], beam < 2 ? low_launch : high_launch);
      end
    end
    if (latency_on) begin
      for (int beam = 0; beam < 4; beam++) begin
        if (first_change[beam] < 0.0 && sample[32*beam +: 32] != '0) first_change[beam] = beam < 2 ? low_launch : high_launch;
      end
    end
    if (commit_watch) begin
      if (sample[31:0] == '0) begin
        if (beam0_seen && zero_run == 0) zero_start = out_count;
        zero_run++;
      end else begin
        if (zero_start >= 0) begin
          commit_samples.push_back(zero_start);
          commit_runs.push_back(zero_run);
        end
        beam0_seen = 1'b1;
        zero_start = -1;
        zero_run = 0;
      end
    end
    out_count++;
  endfunction

  function automatic void note_mismatch(input int beam, input logic [31:0] expected, input logic [31:0] seen, input real launch);
    mismatches++;
    if (mismatches <= 6)
      $display("mismatch: case %s sample %0d beam %0d launched at %0.3f ns: expected I %0d Q %0d, seen I %0d Q %0d",
               case_name, out_count, beam, launch, $signed(expected[15:0]), $signed(expected[31:16]),
               $signed(seen[15:0]), $signed(seen[31:16]));
  endfunction

  // resets
  task automatic core_reset_assert();
    rst_n = 1'b0;
    clocks = CLOCKS_RESET;
    reset_edges = 0;
    stream_abort = 1'b1;
    compare_on = 1'b0;
    capture_queue.delete();
    have_low = 1'b0;
    samples_since_reset = 0;
    traj_addr_model = '0;
    traj_staging_model = '0;
  endtask

  task automatic apb_reset_assert();
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  // the converter holds its outputs while cnv_clk is stopped and drops cnv_valid halfway through rst_n
  task automatic pulse_reset(input bit core, input bit apb, input real length);
    if (core) core_reset_assert();
    if (apb) apb_reset_assert();
    #(length / 2.0);
    if (core) begin
      cnv_valid = 1'b0;
      cnv_data = '0;
    end
    #(length / 2.0);
    if (core) begin
      rst_n = 1'b1;
      restart_edges = 0;
      beam_restart = -1.0;
      clocks = CLOCKS_WAIT;
    end
    if (apb) presetn = 1'b1;
    release_time = $realtime;
  endtask

  // apb master
  task automatic apb_lock();
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
  endtask

  task automatic apb_unlock();
    apb_busy = 1'b0;
  endtask

  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output int cycles,
                              output bit aborted, output real access_start);
    string direction;
    direction = write ? "write" : "read";
    rdata = '0;
    error = 1'b0;
    cycles = 0;
    aborted = 1'b0;
    access_start = 0.0;
    @(posedge pclk);
    #(DRIVE_NS);
    if (presetn !== 1'b1) begin
      aborted = 1'b1;
    end else begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = addr;
      pwdata = write ? wdata : '0;
      @(posedge pclk);
      access_start = $realtime;
      #(DRIVE_NS);
      if (presetn !== 1'b1) begin
        aborted = 1'b1;
      end else begin
        penable = 1'b1;
        while (!aborted) begin
          @(negedge pclk);
          cycles++;
          if (presetn !== 1'b1) begin
            aborted = 1'b1;
          end else if (pready === 1'b1) begin
            break;
          end else if (cycles >= APB_TIMEOUT) begin
            fail($sformatf("APB %s of 0x%03h got no PREADY in %0d cycles, its setup phase began %0.3f ns after the last reset ended",
                           direction, addr, cycles, access_start - PCLK_PERIOD_NS - release_time));
          end
        end
        if (!aborted) begin
          rdata = prdata;
          error = pslverr;
          @(posedge pclk);
          #(DRIVE_NS);
        end
      end
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      paddr = '0;
      pwdata = '0;
    end
  endtask

  function automatic void note_access(input logic write, input logic [11:0] addr, input logic [31:0] data);
    if (write) begin
      if (addr == A_TRAJ_ADDR) traj_addr_model = data[9:0];
      if (addr == A_TRAJ_LO) traj_staging_model = data;
      if (addr == A_TRAJ_HI) begin
        traj_model[int'(traj_addr_model)] = {data, traj_staging_model};
        traj_addr_model[7:0] = traj_addr_model[7:0] + 8'd1;
      end
    end else if (addr == A_TRAJ_HI) begin
      traj_addr_model[7:0] = traj_addr_model[7:0] + 8'd1;
    end
  endfunction

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    int cycles;
    bit aborted;
    real start;
    apb_lock();
    apb_transfer(1'b1, addr, data, rdata, error, cycles, aborted, start);
    apb_unlock();
    if (aborted || error) fail($sformatf("APB write of 0x%08h to 0x%03h answered PSLVERR", data, addr));
    note_access(1'b1, addr, data);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    int cycles;
    bit aborted;
    real start;
    apb_lock();
    apb_transfer(1'b0, addr, '0, data, error, cycles, aborted, start);
    apb_unlock();
    if (aborted || error) fail($sformatf("APB read of 0x%03h answered PSLVERR", addr));
    if ($isunknown(data)) fail($sformatf("APB read of 0x%03h returned unknown bits 0x%08h", addr, data));
    note_access(1'b0, addr, '0);
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h", what, data, addr, expected, mask));
  endtask

  // the mapped read that follows a hole is begun as the hole was, after an access of its own, so
  // both must take the same access cycles
  task automatic apb_hole(input logic write, input logic [11:0] addr, input logic [11:0] neighbour,
                          input logic [31:0] expected);
    logic [31:0] rdata;
    logic [31:0] data;
    logic error;
    logic neighbour_error;
    int cycles;
    int mapped_cycles;
    bit aborted;
    real start;
    string direction;
    direction = write ? "write" : "read";
    apb_lock();
    apb_transfer(write, addr, ~expected, rdata, error, cycles, aborted, start);
    apb_transfer(1'b0, neighbour, '0, data, neighbour_error, mapped_cycles, aborted, start);
    apb_unlock();
    if (error !== 1'b1) fail($sformatf("APB %s of 0x%03h, outside the register map, ended with PSLVERR %b", direction, addr, error));
    if (!write && rdata !== '0) fail($sformatf("APB read of 0x%03h, outside the register map, returned 0x%08h", addr, rdata));
    if (aborted || neighbour_error !== 1'b0) fail($sformatf("APB read of 0x%03h answered PSLVERR", neighbour));
    if (data !== expected)
      fail($sformatf("0x%03h reads 0x%08h after a %s of 0x%08h to 0x%03h, expected 0x%08h", neighbour, data, direction, ~expected, addr, expected));
    if (cycles != mapped_cycles)
      fail($sformatf("APB %s of 0x%03h took %0d access cycles, the read of 0x%03h after it %0d", direction, addr, cycles, neighbour, mapped_cycles));
  endtask

  // a hole accessed from the first cycle after a reset ends with PSLVERR, whether the access is
  // refused or served, and it is accessed again until one access is served
  task automatic hole_after_reset(input bit core, input bit apb, input logic write, input logic [11:0] addr,
                                  input logic [11:0] neighbour, input logic [31:0] expected);
    logic [31:0] rdata;
    logic error;
    int cycles;
    int refused;
    bit aborted;
    real start;
    real idle;
    string kind;
    string direction;
    kind = core ? (apb ? "both resets" : "rst_n") : "presetn";
    direction = write ? "write" : "read";
    apb_lock();
    pulse_reset(core, apb, RESET_MIN_NS);
    idle = idle_bound(release_time);
    refused = 0;
    forever begin
      apb_transfer(write, addr, ~expected, rdata, error, cycles, aborted, start);
      if (aborted) fail($sformatf("%s of 0x%03h after %s aborted", direction, addr, kind));
      if (error !== 1'b1) fail($sformatf("%s of 0x%03h after %s ended with PSLVERR %b after %0d access cycles", direction, addr, kind, error, cycles));
      if (!write && rdata !== '0) fail($sformatf("read of 0x%03h after %s returned 0x%08h", addr, kind, rdata));
      if (cycles > 1) break;
      if (start - PCLK_PERIOD_NS > idle - 0.001)
        fail($sformatf("%s of 0x%03h begun %0.3f ns after %s ended refused, when both sides must be idle",
                       direction, addr, start - PCLK_PERIOD_NS - release_time, kind));
      refused++;
    end
    apb_unlock();
    $display("%s: %s of 0x%03h from the first cycle after %s: %0d refused, then PSLVERR after %0d access cycles",
             test_name, direction, addr, kind, refused, cycles);
    apb_expect(neighbour, expected, 32'hFFFF_FFFF, $sformatf("0x%03h after a %s of 0x%03h following %s", neighbour, direction, addr, kind));
  endtask

  task automatic write_entry(input int beam, input int entry, input logic [63:0] value);
    apb_write(A_TRAJ_ADDR, 32'(beam * 256 + entry));
    apb_write(A_TRAJ_LO, value[31:0]);
    apb_write(A_TRAJ_HI, value[63:32]);
  endtask

  task automatic wait_apb_ready(input real released);
    logic [31:0] rdata;
    logic error;
    int cycles;
    bit aborted;
    real start;
    forever begin
      apb_lock();
      apb_transfer(1'b0, A_ID, '0, rdata, error, cycles, aborted, start);
      apb_unlock();
      if (aborted) fail("APB read of ID aborted outside presetn");
      if (!error) begin
        if (rdata !== ID_VALUE) fail($sformatf("ID read 0x%08h after reset", rdata));
        break;
      end
      if (cycles != 1) fail($sformatf("PSLVERR after %0d access cycles, expected in the first", cycles));
      if (start - PCLK_PERIOD_NS > idle_bound(released) - 0.001)
        fail($sformatf("PSLVERR in an access begun %0.3f ns after the reset ended, when both sides must be idle",
                       start - PCLK_PERIOD_NS - released));
    end
  endtask

  // the reset runs access in the first cycle after release, the others once both sides must be idle
  task automatic start_run(input real length, input bit first_cycle);
    #(1.0);
    framer_on = 1'b1;
    apb_checks = 1'b1;
    pulse_reset(1'b1, 1'b1, length);
    if (!first_cycle) repeat (IDLE_PCLK_CYCLES) @(posedge pclk);
    wait_apb_ready(release_time);
  endtask

  // cases
  task automatic load_case(input string name);
    string base;
    base = {case_dir, "/", name};
    case_name = name;
    in_count = count_lines({base, ".in"}, IN_BITS / 4);
    exp_count = count_lines({base, ".exp"}, 32);
    cfg_count = count_lines({base, ".cfg"}, 32);
    if (in_count < 0 || exp_count < 0 || cfg_count < 0)
      fail($sformatf("case %s: %s.cfg, .in or .exp cannot be read", name, base));
    if (in_count > MAX_LINES || exp_count > MAX_LINES || cfg_count > MAX_OPS)
      fail($sformatf("case %s is longer than the bench holds", name));
    for (int i = 0; i < MAX_OPS; i++) cfg_mem[i] = '0;
    $readmemh({base, ".cfg"}, cfg_mem);
    $readmemh({base, ".in"}, in_mem);
    $readmemh({base, ".exp"}, exp_mem);
    valid_count = 0;
    for (int i = 0; i < in_count; i++) begin
      if (in_mem[i][IN_BITS-1 -: 4] > 4'd1) fail($sformatf("case %s line %0d: cnv_valid digit is not 0 or 1", name, i));
      if ((in_mem[i][16*LINE_ELEMENTS-1:0] >> (16 * ELEMENTS)) != '0)
        fail($sformatf("case %s line %0d: data for elements beyond the %0d of the design", name, i, ELEMENTS));
      valid_count += int'(in_mem[i][IN_BITS-4]);
    end
    if (exp_count != valid_count)
      fail($sformatf("case %s: %0d lines in .exp for %0d valid samples in .in", name, exp_count, valid_count));
    for (int i = 0; i < cfg_count && cfg_mem[i][127:120] != OP_END; i++) begin
      if (cfg_mem[i][127:120] > OP_RACE_AFTER) fail($sformatf("case %s: unknown op %0h in line %0d of .cfg", name, cfg_mem[i][127:120], i));
      if (cfg_mem[i][127:120] == OP_RACE && cfg_mem[i+1][127:120] != OP_RACE_AFTER)
        fail($sformatf("case %s: op 06 in line %0d of .cfg without its op 07", name, i));
    end
    race_trials = 0;
    race_before_seen = 1'b0;
    race_after_seen = 1'b0;
    race_cycles = 0;
    race_needed = 0;
    for (int k = 0; k < 6; k++) begin
      race_placed[k] = 1'b0;
      race_kept[k] = 1'b0;
    end
    extend_deadline(real'(cfg_count) * 2.0 * APB_TIMEOUT * PCLK_PERIOD_NS + real'(600 + 4 * in_count + 400) * period_ns);
  endtask

  task automatic arm_compare();
    out_count = 0;
    mismatches = 0;
    compare_on = 1'b1;
  endtask

  task automatic case_configure(input string name);
    load_case(name);
    for (int i = 0; i < cfg_count && cfg_mem[i][127:120] != OP_END; i++) begin
      if (cfg_mem[i][127:120] == OP_SETUP) apb_write(cfg_mem[i][75:64], cfg_mem[i][63:32]);
    end
    cnv_valid = 1'b0;
    cnv_data = '0;
    repeat (600) @(posedge clk_bf);
    arm_compare();
  endtask

  task automatic stream_lines();
    real launch_edge;
    logic valid;
    for (int i = 0; i < in_count; i++) begin
      @(posedge cnv_clk);
      if (stream_abort) break;
      launch_edge = $realtime;
      line_time[i] = launch_edge;
      stream_line = i;
      #(LAUNCH_NS);
      if (stream_abort) break;
      valid = in_mem[i][IN_BITS-4];
      cnv_valid = valid;
      cnv_data = in_mem[i][16*ELEMENTS-1:0];
      if (valid) begin
        capture_queue.push_back(launch_edge + 4.0 * period_ns);
        samples_since_reset++;
        if (i == mark_line) mark_capture = launch_edge + 4.0 * period_ns;
      end
    end
    if (!stream_abort) begin
      @(posedge cnv_clk);
      #(LAUNCH_NS);
      cnv_valid = 1'b0;
      cnv_data = '0;
    end
    stream_line = in_count;
  endtask

  // a sample in every period, the same on every element, with no beam values to compare
  task automatic steady_stream(input string name, input int lines);
    case_name = name;
    in_count = lines;
    cfg_count = 0;
    exp_count = 0;
    for (int i = 0; i < lines; i++) begin
      in_mem[i] = '0;
      in_mem[i][IN_BITS-4] = 1'b1;
      for (int g = 0; g < ELEMENTS; g++) in_mem[i][16*g +: 16] = 16'hE040;
    end
    compare_on = 1'b0;
    out_count = 0;
    stream_abort = 1'b0;
    stream_line = -1;
    extend_deadline(real'(4 * lines + 400) * period_ns);
  endtask

  // an op 03 write or op 04 read starts in the first pclk cycle after cnv_clk launches its line, and
  // the model counts on it being done in the core before line + ACCESS_LINES
  task automatic stream_writes();
    int line;
    logic [31:0] data;
    for (int i = 0; i < cfg_count && cfg_mem[i][127:120] != OP_END; i++) begin
      if (cfg_mem[i][127:120] inside {OP_STREAM, OP_READ_LINE, OP_RACE}) begin
        line = int'(cfg_mem[i][119:96]);
        wait (stream_line >= line || stream_abort);
        if (stream_abort) break;
        if (cfg_mem[i][127:120] == OP_STREAM) begin
          apb_write(cfg_mem[i][75:64], cfg_mem[i][63:32]);
        end else if (cfg_mem[i][127:120] == OP_READ_LINE) begin
          apb_read(cfg_mem[i][75:64], data);
          if ((data & cfg_mem[i][31:0]) !== (cfg_mem[i][63:32] & cfg_mem[i][31:0]))
            fail($sformatf("case %s line %0d: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h",
                           case_name, line, data, cfg_mem[i][75:64], cfg_mem[i][63:32], cfg_mem[i][31:0]));
        end else begin
          race_trial(line, cfg_mem[i][95:64], cfg_mem[i][63:32], int'(cfg_mem[i+1][119:96]), cfg_mem[i+1][63:32],
                     cfg_mem[i][31:0]);
          line = int'(cfg_mem[i+1][119:96]);
          i++;
        end
        if (stream_line >= line + ACCESS_LINES && !stream_abort)
          fail($sformatf("case %s: the access of line %0d of .cfg ended after line %0d of the stream", case_name, i, stream_line));
      end
    end
  endtask

  function automatic int distance(input int a, input int b);
    return a > b ? a - b : b - a;
  endfunction

  // one job report against one timed STATUS access. reads find the first offset that sees the
  // report, which is the pulse's second edge because a read returns the flags as they stand at its
  // edge, and W1C writes then go to the offsets around it. this counts on a read and a write begun
  // at one pclk edge being served at one clk_bf edge, so every timed access must take the same
  // access cycles, and race_summary checks that the writes change outcome at that offset.
  task automatic race_trial(input int line, input logic [31:0] clear, input logic [31:0] status_before, input int last_line,
                            input logic [31:0] status_after, input logic [31:0] mask);
    real reference;
    real latest;
    real setup_edge;
    real access;
    real bf_edge;
    int offset;
    int lowest;
    int highest;
    int low;
    int high;
    int wanted;
    int chosen;
    int best;
    real chosen_setup;
    bit write;
    int target;
    logic [31:0] rdata;
    logic [31:0] expected;
    logic error;
    int cycles;
    bit aborted;
    real start;
    int offsets [$];
    real setups [$];
    if (((status_before ^ status_after) & mask) == '0) fail($sformatf("case %s line %0d: race trial without a change to see", case_name, line));
    reference = line_time[line];
    latest = reference + 4.0 * period_ns * real'(last_line - line - ACCESS_LINES);

    // offsets that the next pclk edges give
    setup_edge = edge_after($realtime + PCLK_PERIOD_NS / 2.0, PCLK_OFFSET_NS, PCLK_PERIOD_NS, 1);
    while (setup_edge + PCLK_PERIOD_NS <= latest) begin
      access = setup_edge + PCLK_PERIOD_NS;
      bf_edge = edge_after(access, period_ns / 2.0, period_ns, 1);
      if (bf_edge - access >= EDGE_MARGIN_NS && access - (bf_edge - period_ns) >= EDGE_MARGIN_NS) begin
        offsets.push_back(cycles_between(reference, bf_edge));
        setups.push_back(setup_edge);
      end
      setup_edge += PCLK_PERIOD_NS;
    end
    if (offsets.size() == 0) fail($sformatf("case %s line %0d: no room for a race trial", case_name, line));
    lowest = offsets[0];
    highest = offsets[offsets.size() - 1];

    // choose the offset
    write = 1'b0;
    target = -1;
    chosen = -1;
    best = -1;
    if (race_before_seen && race_after_seen && race_after == race_before + 1) begin
      for (int k = 0; k < 6 && chosen < 0; k++) begin
        if (!race_placed[k]) begin
          foreach (offsets[n]) if (offsets[n] == race_after - 3 + k && chosen < 0) chosen = n;
          if (chosen >= 0) begin
            write = 1'b1;
            target = k;
          end
        end
      end
      low = race_before;
      high = race_after;
    end else begin
      low = race_before_seen ? race_before : lowest - 1;
      high = race_after_seen ? race_after : highest + 1;
    end
    // halve the open interval, or else repeat a read at its ends
    wanted = (low + high) / 2;
    foreach (offsets[n]) begin
      if (chosen < 0 && offsets[n] > low && offsets[n] < high) begin
        if (best < 0 || distance(offsets[n], wanted) < distance(offsets[best], wanted)) best = n;
      end
    end
    if (chosen < 0 && best < 0) begin
      foreach (offsets[n]) begin
        if (offsets[n] >= low && offsets[n] <= high) begin
          if (best < 0 || distance(offsets[n], wanted) < distance(offsets[best], wanted)) best = n;
        end
      end
    end
    if (chosen < 0) chosen = best < 0 ? 0 : best;
    offset = offsets[chosen];
    chosen_setup = setups[chosen];

    // timed access
    #(chosen_setup - PCLK_PERIOD_NS / 2.0 - $realtime);
    apb_lock();
    apb_transfer(write, A_STATUS, clear, rdata, error, cycles, aborted, start);
    apb_unlock();
    if (aborted || error) fail("timed STATUS access answered PSLVERR");
    if (start < chosen_setup + PCLK_PERIOD_NS - 0.01 || start > chosen_setup + PCLK_PERIOD_NS + 0.01)
      fail($sformatf("timed STATUS access began its access phase at %0.3f ns, planned for %0.3f ns", start, chosen_setup + PCLK_PERIOD_NS));
    if (race_trials == 0) race_cycles = cycles;
    if (cycles != race_cycles)
      fail($sformatf("timed STATUS %s at offset %0d took %0d access cycles, the first timed access %0d: a read and a write begun at one pclk edge must be served at one clk_bf edge",
                     write ? "W1C" : "read", offset, cycles, race_cycles));
    race_trials++;
    if (!write) begin
      if ((rdata & mask) === (status_before & mask)) begin
        if (race_after_seen && offset >= race_after)
          fail($sformatf("STATUS read at offset %0d misses the report that a read at offset %0d saw", offset, race_after));
        if (!race_before_seen || offset > race_before) race_before = offset;
        race_before_seen = 1'b1;
      end else if ((rdata & mask) === (status_after & mask)) begin
        if (race_before_seen && offset <= race_before)
          fail($sformatf("STATUS read at offset %0d sees the report that a read at offset %0d missed", offset, race_before));
        if (!race_after_seen || offset < race_after) race_after = offset;
        race_after_seen = 1'b1;
      end else begin
        fail($sformatf("STATUS read 0x%08h at offset %0d of line %0d, expected 0x%08h before the job's report or 0x%08h after it",
                       rdata, offset, line, status_before & mask, status_after & mask));
      end
    end

    // read once the report has settled; a W1C leaves every raced flag set or clears them all,
    // and race_summary decides which of the two it had to be
    wait (stream_line >= last_line || stream_abort);
    if (stream_abort) return;
    apb_read(A_STATUS, rdata);
    expected = write ? status_after & ~clear : status_after;
    if ((rdata & mask) !== (status_after & mask) && (rdata & mask) !== (expected & mask))
      fail($sformatf("STATUS 0x%08h at line %0d after a %s at offset %0d, expected 0x%08h%s",
                     rdata, last_line, write ? "W1C" : "read", offset, status_after & mask,
                     write ? $sformatf(" or 0x%08h", expected & mask) : ""));
    if (write) begin
      race_placed[target] = 1'b1;
      race_kept[target] = (rdata & clear & mask) == (status_after & clear & mask);
      race_needed = race_trials;
    end
  endtask

  // every offset around the report must have been tried. a W1C served at the pulse's second edge
  // or earlier leaves the flags set and a later one clears them, so the writes keep the flags up to
  // the first offset at which reads see the report and clear them after it
  task automatic race_summary();
    string outcomes;
    int kept;
    bit step;
    if (race_trials == 0) return;
    if (!(race_before_seen && race_after_seen && race_after == race_before + 1))
      fail($sformatf("case %s: %0d race trials did not find the first offset that sees the report", case_name, race_trials));
    outcomes = "";
    kept = 0;
    step = 1'b1;
    for (int k = 0; k < 6; k++) begin
      if (!race_placed[k]) fail($sformatf("case %s: no W1C placed at offset %0d of the race trials", case_name, race_after - 3 + k));
      outcomes = {outcomes, race_kept[k] ? " set" : " clear"};
      if (race_kept[k]) begin
        if (kept < k) step = 1'b0;
        kept++;
      end
    end
    $display("%s: reads see the report from offset %0d on; W1C at offsets %0d to %0d leaves the flags%s (%0d of %0d trials used, %0d access cycles each)",
             case_name, race_after, race_after - 3, race_after + 2, outcomes, race_needed, race_trials, race_cycles);
    if (step && kept != 4)
      fail($sformatf("case %s: W1C keeps the flags up to offset %0d and reads see the report from offset %0d, so a write is not served at the clk_bf edge of a read begun at its pclk edge, or the set pulse does not act at two edges",
                     case_name, race_after - 4 + kept, race_after));
    if (!step || kept != 4)
      fail($sformatf("case %s: W1C at offsets %0d to %0d leaves the flags%s, expected set up to offset %0d and clear after it",
                     case_name, race_after - 3, race_after + 2, outcomes, race_after));
  endtask

  task automatic case_stream();
    stream_abort = 1'b0;
    stream_line = -1;
    fork
      stream_lines();
      stream_writes();
    join
  endtask

  task automatic case_finish();
    logic [31:0] data;
    repeat (HIGH_WORD_CYCLES + 16) @(posedge clk_bf);
    if (mismatches > 0)
      fail($sformatf("case %s: %0d beam values in %0d samples differ from the model", case_name, mismatches, out_count));
    if (out_count != exp_count)
      fail($sformatf("case %s: %0d beam samples seen, %0d expected", case_name, out_count, exp_count));
    $display("case %s: %0d beam samples match", case_name, out_count);
    race_summary();
    for (int i = 0; i < cfg_count && cfg_mem[i][127:120] != OP_END; i++) begin
      if (cfg_mem[i][127:120] == OP_READ) begin
        apb_read(cfg_mem[i][75:64], data);
        if ((data & cfg_mem[i][31:0]) !== (cfg_mem[i][63:32] & cfg_mem[i][31:0]))
          fail($sformatf("case %s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h",
                         case_name, data, cfg_mem[i][75:64], cfg_mem[i][63:32], cfg_mem[i][31:0]));
      end
      if (cfg_mem[i][127:120] == OP_RESET) begin
        pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
        wait_apb_ready(release_time);
      end
    end
    apb_expect(A_COUNT, 32'(samples_since_reset) & 32'hFFFF, 32'hFFFF, "SAMPLE_COUNT after the stream");
  endtask

  task automatic test_case(input string name);
    start_run(200.0, 1'b0);
    case_configure(name);
    case_stream();
    case_finish();
  endtask

  task automatic test_workload();
    int span;
    int figure;
    start_run(200.0, 1'b0);
    case_configure("workload");
    word_count = 0;
    first_valid_word = -1;
    last_valid_word = -1;
    valid_words = 0;
    measure_on = 1'b1;
    $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
    case_stream();
    repeat (HIGH_WORD_CYCLES + 16) @(posedge clk_bf);
    measure_on = 1'b0;
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
    case_finish();
    if (valid_words == 0) fail("no valid beam word in the workload");
    span = last_valid_word - first_valid_word + 1;
    figure = (2 * valid_words * 1000 + span / 2) / span;
    $display("workload: %0d valid words in %0d clk_half cycles", valid_words, span);
    $display("FIGURE beam_samples_per_kcycle %0d", figure);
    if (figure < THROUGHPUT_MIN) fail($sformatf("throughput %0d beam samples per 1000 clk_half cycles, expected %0d", figure, THROUGHPUT_MIN));

    // disable and restart every beam here too, because the partition's bench runs only the workload
    start_run(200.0, 1'b0);
    case_configure("restart");
    case_stream();
    case_finish();
  endtask

  // impulse stream at D_min + 0.5 with unit gain and taper, zero from the beams outside the mask
  task automatic impulse_stream(input int count, input int impulse, input logic [3:0] beams);
    int taps_i [4];
    int taps_q [4];
    int y_i;
    int y_q;
    int c_i;
    int c_q;
    logic [31:0] word;
    case_name = "latency";
    in_count = count;
    cfg_count = 0;
    for (int i = 0; i < in_count; i++) begin
      in_mem[i] = '0;
      in_mem[i][IN_BITS-4] = 1'b1;
      if (i == impulse) for (int g = 0; g < ELEMENTS; g++) in_mem[i][16*g +: 16] = 16'hE040;
    end
    for (int k = 0; k < in_count; k++) begin
      for (int t = 0; t < 4; t++) begin
        taps_i[t] = (k - 4 + t == impulse) ? 64 : 0;
        taps_q[t] = (k - 4 + t == impulse) ? -32 : 0;
      end
      y_i = farrow6(taps_i[0], taps_i[1], taps_i[2], taps_i[3], 2048);
      y_q = farrow6(taps_q[0], taps_q[1], taps_q[2], taps_q[3], 2048);
      c_i = (y_i * 2046) >>> 9;
      c_q = (y_q * 2046) >>> 9;
      word = {sat16((ELEMENTS * c_q + 2) >>> 2), sat16((ELEMENTS * c_i + 2) >>> 2)};
      for (int b = 0; b < 4; b++) exp_mem[k][32*b +: 32] = beams[b] ? word : 32'h0;
    end
    exp_count = in_count;
    valid_count = in_count;
    extend_deadline(real'(600 + 4 * in_count + 400) * period_ns);
    repeat (600) @(posedge clk_bf);
    arm_compare();
    case_stream();
    case_finish();
  endtask

  // every beam at D_min + 0.5 with unit gain and taper, one impulse on every element
  task automatic test_latency();
    int worst;
    int latency [4];
    int first_sample;
    start_run(200.0, 1'b0);
    for (int g = 0; g < ELEMENTS; g++) begin
      apb_write(cal_address(g, 1), D_MIN + 32'h8000);
      apb_write(cal_address(g, 2), 32'h0000_07FF);
    end
    for (int b = 0; b < 4; b++) write_entry(b, 0, traj_entry(0, 0, 0, 0, 128, 256, 1'b1));
    apb_write(A_CTRL, 32'hF);

    for (int b = 0; b < 4; b++) first_change[b] = -1.0;
    mark_line = 48;
    latency_on = 1'b1;
    impulse_stream(80, 48, 4'hF);
    latency_on = 1'b0;
    worst = 0;
    for (int b = 0; b < 4; b++) begin
      if (first_change[b] < 0.0) fail($sformatf("beam %0d never changed after the impulse", b));
      latency[b] = cycles_between(mark_capture, first_change[b]);
      if (latency[b] > worst) worst = latency[b];
    end
    $display("latency: beams 0 to 3 at %0d, %0d, %0d and %0d clk_bf cycles", latency[0], latency[1], latency[2], latency[3]);
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) fail($sformatf("latency %0d cycles exceeds the limit of %0d", worst, LATENCY_LIMIT));
    if (worst != LATENCY_CYCLES) fail($sformatf("latency %0d cycles, the specification gives %0d", worst, LATENCY_CYCLES));
    apb_expect(A_STATUS, 32'h0000_000F, 32'hFFFF_FFFF, "STATUS after the latency stream");
    for (int b = 0; b < 4; b++) apb_expect(A_START + 12'(4 * b), 32'h0, 32'hFFFF, "START_SAMPLE of a beam enabled before the stream");

    // disabled beams send zero, and beams enabled again restart with a jump
    apb_write(A_CTRL, 32'h0);
    impulse_stream(40, 20, 4'h0);
    apb_expect(A_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS with every beam disabled");
    apb_write(A_CTRL, 32'h5);
    first_sample = samples_since_reset;
    impulse_stream(40, 20, 4'h5);
    apb_expect(A_STATUS, 32'h0000_0005, 32'hFFFF_FFFF, "STATUS with beams 0 and 2 enabled again");
    apb_expect(A_START, 32'(first_sample), 32'hFFFF, "START_SAMPLE 0 after it was enabled again");
    apb_expect(A_START + 12'h008, 32'(first_sample), 32'hFFFF, "START_SAMPLE 2 after it was enabled again");
  endtask

  // rst_n alone in mid-traffic, with a write during it and one in the first cycle after it
  task automatic test_reset_core();
    logic [31:0] rdata;
    logic error;
    int cycles;
    bit aborted;
    real start;
    bit follow_done;
    string outcome;
    int compared;
    logic [31:0] low_word;
    logic [31:0] high_word;
    int checked;
    start_run(200.0, 1'b0);
    case_configure(reset_case);
    follow_done = 1'b0;
    compared = 0;
    fork
      case_stream();
      begin
        wait (stream_line >= in_count / 2);
        @(posedge clk_bf);
        #(period_ns / 4.0);
        apb_lock();
        compared = out_count;
        if (mismatches > 0) fail($sformatf("case %s: %0d beam values differ before rst_n", reset_case, mismatches));
        fork
          pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
          // the write reaches the core after rst_n has cleared it, and the slave learns that only
          // through its synchronizer, so PSLVERR may come after the first access cycle
          begin
            @(posedge pclk);
            apb_transfer(1'b1, cal_address(0, 1), 32'h0012_3456, rdata, error, cycles, aborted, start);
            if (aborted || !error)
              fail($sformatf("write during rst_n: PSLVERR %b after %0d access cycles, expected PSLVERR", error, cycles));
          end
        join
        apb_transfer(1'b1, cal_address(1, 1), 32'h0065_4321, rdata, error, cycles, aborted, start);
        if (aborted) fail("write after rst_n aborted");
        if (error && cycles != 1) fail($sformatf("write after rst_n: PSLVERR after %0d access cycles, expected in the first", cycles));
        follow_done = !error;
        outcome = follow_done ? "served" : "answered PSLVERR";
        $display("reset_core: %0d samples matched before rst_n, write in the first cycle after it %s", compared, outcome);
        apb_unlock();
        wait_apb_ready(release_time);
      end
    join
    apb_expect(cal_address(0, 1), 32'h0, 32'hFFFF_FFFF, "CAL_OFFSET 0 written during rst_n");
    apb_expect(cal_address(1, 1), follow_done ? 32'h0065_4321 : 32'h0, 32'hFFFF_FFFF, "CAL_OFFSET 1 written after rst_n");
    apb_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after rst_n");
    apb_expect(A_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after rst_n");
    apb_expect(A_COUNT, 32'h0, 32'hFFFF_FFFF, "SAMPLE_COUNT after rst_n with cnv_valid high at its start");
    apb_expect(A_TRAJ_ADDR, 32'h0, 32'hFFFF_FFFF, "TRAJ_ADDR after rst_n");
    checked = 0;
    foreach (traj_model[key]) begin
      if (checked < 6) begin
        apb_write(A_TRAJ_ADDR, 32'(key));
        apb_read(A_TRAJ_LO, low_word);
        apb_read(A_TRAJ_HI, high_word);
        if ({high_word, low_word} !== traj_model[key])
          fail($sformatf("trajectory entry 0x%03h reads 0x%016h after rst_n, written 0x%016h", key, {high_word, low_word}, traj_model[key]));
        checked++;
      end
    end
    if (checked == 0) fail($sformatf("case %s writes no trajectory entry to check after rst_n", reset_case));
    hole_after_reset(1'b1, 1'b0, 1'b1, A_CTRL + 12'h2, A_CTRL, 32'h0);
    hole_after_reset(1'b1, 1'b0, 1'b0, A_ID + 12'h1, A_ID, ID_VALUE);
    case_configure(reset_case);
    case_stream();
    case_finish();
  endtask

  // presetn alone in mid-traffic, in the last access cycle but one of a write
  task automatic test_reset_apb();
    logic [31:0] rdata;
    logic [31:0] old_addr;
    logic error;
    int cycles;
    int normal_cycles;
    bit aborted;
    real start;
    bit follow_done;
    string outcome;
    start_run(200.0, 1'b0);
    case_configure(reset_case);
    fork
      case_stream();
      begin
        wait (stream_line >= in_count / 2);
        apb_lock();
        apb_transfer(1'b0, A_TRAJ_ADDR, '0, old_addr, error, cycles, aborted, start);
        if (aborted || error) fail("TRAJ_ADDR read before presetn answered PSLVERR");
        apb_transfer(1'b1, A_TRAJ_ADDR, old_addr, rdata, error, normal_cycles, aborted, start);
        if (aborted || error) fail("TRAJ_ADDR write before presetn answered PSLVERR");
        if (normal_cycles < 2) fail($sformatf("a write took %0d access cycles, too few to interrupt", normal_cycles));
        fork
          apb_transfer(1'b1, A_TRAJ_ADDR, 32'h0000_02A5, rdata, error, cycles, aborted, start);
          begin
            @(posedge pclk);
            repeat (normal_cycles - 1) @(posedge pclk);
            #(5.0);
            pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
          end
        join
        if (!aborted) fail("the write interrupted by presetn completed at the master");
        apb_transfer(1'b1, A_TRAJ_ADDR, 32'h0000_015A, rdata, error, cycles, aborted, start);
        if (aborted) fail("write after presetn aborted");
        if (error && cycles != 1) fail($sformatf("write after presetn: PSLVERR after %0d access cycles, expected in the first", cycles));
        follow_done = !error;
        apb_unlock();
        wait_apb_ready(release_time);
        apb_expect(A_TRAJ_ADDR, follow_done ? 32'h0000_015A : 32'h0000_02A5, 32'hFFFF_FFFF,
                   follow_done ? "TRAJ_ADDR written in the first cycle after presetn" : "TRAJ_ADDR written by the access that presetn interrupted");
        outcome = follow_done ? "served" : "answered PSLVERR";
        $display("reset_apb: interrupted write done in the core, write in the first cycle after presetn %s", outcome);
        apb_write(A_TRAJ_ADDR, old_addr);
      end
    join
    case_finish();
    apb_write(A_TRAJ_ADDR, 32'h0000_0155);
    hole_after_reset(1'b0, 1'b1, 1'b1, A_TRAJ_ADDR + 12'h2, A_TRAJ_ADDR, 32'h0000_0155);
    hole_after_reset(1'b0, 1'b1, 1'b0, 12'h040, A_ID, ID_VALUE);
    cut_write_trials();
  endtask

  // four beams at the four-beam minimum dwell keep a job running most of the time. in each trial a
  // CARRIER_RATIO write waits for a job to end and the next job starts, and a write of CARRIER_RATIO
  // or CAL_OFFSET is then cut by presetn 20 to 40 ns into its access phase, after its request has
  // reached the core. the access that follows from the first cycle after the idle bound must be
  // served as itself, at the latest when the cut write is done, and the cut write done as given.
  task automatic cut_write_trials();
    localparam int TRIALS = 16;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] follow_value;
    logic [11:0] cut_addr;
    logic [11:0] follow_addr;
    logic error;
    bit aborted;
    int cycles;
    int normal_cycles;
    int waited;
    real start;
    real offset;
    string follow;

    start_run(200.0, 1'b0);
    for (int g = 0; g < ELEMENTS; g++) begin
      apb_write(cal_address(g, 0), cal_pattern(g, 0));
      apb_write(cal_address(g, 1), cal_pattern(g, 1));
      apb_write(cal_address(g, 2), cal_pattern(g, 2));
    end
    apb_write(A_RATIO, 32'h0000_0140);
    for (int b = 0; b < 4; b++) write_entry(b, 0, traj_entry(30 * b, -20 * b, 0, 0, 128, MIN_DWELL_FOUR, 1'b1));
    steady_stream("cut write", 2400);
    extend_deadline(real'(TRIALS) * 200.0 * PCLK_PERIOD_NS);

    fork
      stream_lines();
      begin
        wait (stream_line >= 8);
        apb_write(A_CTRL, 32'hF);
        wait (stream_line >= 8 + 4 * JOB_PERIODS);
        // the last read before a trial returns neither ID, CTRL nor zero
        apb_lock();
        apb_transfer(1'b0, A_RATIO, '0, rdata, error, normal_cycles, aborted, start);
        if (aborted || error || rdata !== 32'h0000_0140)
          fail($sformatf("CARRIER_RATIO reads 0x%08h with PSLVERR %b before the cut writes", rdata, error));
        waited = 0;
        for (int trial = 0; trial < TRIALS; trial++) begin
          cut_addr = trial % 2 == 0 ? A_RATIO : cal_address(trial % ELEMENTS, 1);
          value = trial % 2 == 0 ? 32'h0000_0200 + 32'(trial * 32'h0111) : 32'h0003_0000 + 32'(trial * 32'h1357);
          offset = 20.0 + real'((trial * 13) % 21);
          case (trial % 4)
            0: begin follow = "read of ID"; follow_addr = A_ID; end
            1: begin follow = "read of CTRL"; follow_addr = A_CTRL; end
            2: begin follow = "read of 0x034"; follow_addr = 12'h034; end
            default: begin follow = "write of TRAJ_ADDR"; follow_addr = A_TRAJ_ADDR; end
          endcase
          follow_value = 32'h0000_0100 + 32'(trial * 37);

          apb_transfer(1'b1, A_RATIO, 32'h0000_0180 + 32'(trial), rdata, error, cycles, aborted, start);
          if (aborted || error) fail("CARRIER_RATIO write ahead of a cut write answered PSLVERR");
          fork
            apb_transfer(1'b1, cut_addr, value, rdata, error, cycles, aborted, start);
            begin
              @(posedge pclk);
              @(posedge pclk);
              #(offset);
              pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
            end
          join
          if (!aborted) fail($sformatf("trial %0d: the write of 0x%03h completed at the master before presetn", trial, cut_addr));

          // the first access cycle after both sides must be idle
          #(idle_bound(release_time) - $realtime);
          apb_transfer(follow_addr == A_TRAJ_ADDR, follow_addr, follow_value, rdata, error, cycles, aborted, start);
          if (aborted) fail($sformatf("trial %0d: %s after presetn aborted", trial, follow));
          if (follow_addr == A_ID && (error || rdata !== ID_VALUE))
            fail($sformatf("trial %0d: %s after a write cut by presetn returned 0x%08h with PSLVERR %b, expected 0x%08h",
                           trial, follow, rdata, error, ID_VALUE));
          if (follow_addr == A_CTRL && (error || rdata !== 32'hF))
            fail($sformatf("trial %0d: %s after a write cut by presetn returned 0x%08h with PSLVERR %b, expected 0x0000000f",
                           trial, follow, rdata, error));
          if (follow_addr == 12'h034 && (!error || rdata !== '0))
            fail($sformatf("trial %0d: %s after a write cut by presetn returned 0x%08h with PSLVERR %b, expected zero with PSLVERR",
                           trial, follow, rdata, error));
          if (follow_addr == A_TRAJ_ADDR && error)
            fail($sformatf("trial %0d: %s after a write cut by presetn answered PSLVERR", trial, follow));
          $display("reset_apb: trial %0d, presetn %0.0f ns into a write of 0x%03h, %s begun %0.3f ns after presetn rose served after %0d access cycles",
                   trial, offset, cut_addr, follow, start - PCLK_PERIOD_NS - release_time, cycles);
          if (cycles > normal_cycles + 1) waited++;
          apb_unlock();
          if (follow_addr == A_TRAJ_ADDR) begin
            note_access(1'b1, A_TRAJ_ADDR, follow_value);
            apb_expect(A_TRAJ_ADDR, follow_value, 32'hFFFF_FFFF, $sformatf("TRAJ_ADDR written after a write cut by presetn in trial %0d", trial));
          end
          apb_expect(cut_addr, value, 32'hFFFF_FFFF, $sformatf("0x%03h after its write was cut by presetn in trial %0d", cut_addr, trial));
          apb_lock();
        end
        apb_unlock();
        stream_abort = 1'b1;
      end
    join
    // the trials count only where the access after presetn met a cut write still waiting
    if (waited < TRIALS / 4)
      fail($sformatf("the access after presetn waited for a cut write in %0d of %0d trials", waited, TRIALS));
    $display("reset_apb: the access after presetn waited for the cut write in %0d of %0d trials, %0d access cycles without a wait",
             waited, TRIALS, normal_cycles);
    cnv_valid = 1'b0;
    cnv_data = '0;
    repeat (HIGH_WORD_CYCLES + 16) @(posedge clk_bf);
  endtask

  // a reset in each pclk cycle of a transfer, each followed by an access in the first cycle after it.
  // a read of a hole under rst_n is timed as the read of ID in the sweep before it, and must end
  // with PSLVERR after the same access cycles wherever that read took its acknowledge before rst_n
  task automatic reset_sweep(input bit core, input bit apb, input bit write, input int last_cycle, input bit hole);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] result;
    logic error;
    int cycles;
    int normal_cycles;
    bit aborted;
    real start;
    bit served;
    bit seen_served;
    bit kept;
    bit seen_kept;
    int acknowledged;
    logic [11:0] target;
    string kind;
    string outcome;
    kind = core ? (apb ? "both resets" : "rst_n") : "presetn";
    target = hole ? A_HOLE : (write ? A_TRAJ_ADDR : A_ID);
    seen_served = 1'b0;
    seen_kept = 1'b0;
    acknowledged = 0;
    for (int k = 0; k <= last_cycle; k++) begin
      apb_lock();
      apb_transfer(1'b0, A_TRAJ_ADDR, '0, old_value, error, cycles, aborted, start);
      if (aborted || error) fail("TRAJ_ADDR read ahead of a reset answered PSLVERR");
      value = (old_value + 32'h0A5 + 32'(37 * k)) & 32'h3FF;
      apb_transfer(write, write ? A_TRAJ_ADDR : A_ID, old_value, rdata, error, normal_cycles, aborted, start);
      if (aborted || error) fail("access ahead of a reset answered PSLVERR");
      fork
        apb_transfer(write, target, value, rdata, error, cycles, aborted, start);
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #(5.0);
          pulse_reset(core, apb, RESET_MIN_NS);
        end
      join
      served = !error && !aborted;
      if (!hole) begin
        sweep_served[k] = served;
        sweep_cycles[k] = cycles;
      end
      kept = 1'b0;
      if (hole) begin
        if (aborted || error !== 1'b1)
          fail($sformatf("%s in cycle %0d: read of 0x%03h ended with PSLVERR %b", kind, k, target, error));
        if (rdata !== '0) fail($sformatf("%s in cycle %0d: read of 0x%03h returned 0x%08h", kind, k, target, rdata));
        if (sweep_served[k] && k > 0) begin
          acknowledged++;
          if (cycles != sweep_cycles[k])
            fail($sformatf("%s in cycle %0d: read of 0x%03h took %0d access cycles, the read of ID served in that cycle %0d",
                           kind, k, target, cycles, sweep_cycles[k]));
        end
      end else if (k <= normal_cycles) begin
        if (apb) begin
          if (!aborted) fail($sformatf("%s in cycle %0d: the transfer completed at the master", kind, k));
        end else begin
          if (aborted) fail($sformatf("%s in cycle %0d: the transfer was aborted", kind, k));
          if (k == 0 && served) fail($sformatf("%s in the setup cycle: the access was served", kind));
          if (k == normal_cycles && !served) fail($sformatf("%s in the cycle with PREADY: PSLVERR", kind));
          if (seen_served && !served) fail($sformatf("%s in cycle %0d: PSLVERR where an earlier cycle was served", kind, k));
          if (served) seen_served = 1'b1;
          if (!write && served && rdata !== ID_VALUE) fail($sformatf("%s in cycle %0d: ID read 0x%08h", kind, k, rdata));
        end
      end

      apb_transfer(1'b0, A_TRAJ_ADDR, '0, result, error, cycles, aborted, start);
      if (aborted) fail($sformatf("read following %s aborted", kind));
      if (error && cycles != 1)
        fail($sformatf("read following %s: PSLVERR in access cycle %0d, expected in the first", kind, cycles));
      apb_unlock();
      if (error) begin
        wait_apb_ready(release_time);
        apb_read(A_TRAJ_ADDR, result);
      end
      if (core) begin
        if (result !== 32'h0) fail($sformatf("%s in cycle %0d: TRAJ_ADDR 0x%03h once it ended, expected 0", kind, k, result));
      end else begin
        kept = (result === value);
        if (!kept && result !== old_value)
          fail($sformatf("%s in cycle %0d: TRAJ_ADDR 0x%03h, expected 0x%03h or 0x%03h", kind, k, result, old_value, value));
        if (k == 0 && kept) fail($sformatf("%s in the setup cycle: the write was done", kind));
        if (k == normal_cycles && !kept) fail($sformatf("%s in the cycle with PREADY: the write was lost", kind));
        if (seen_kept && !kept) fail($sformatf("%s in cycle %0d: the write was lost where an earlier cycle kept it", kind, k));
        if (kept) seen_kept = 1'b1;
      end
      if (apb) outcome = core ? "cleared" : (kept ? "write done" : "write lost");
      else if (hole) outcome = sweep_served[k] ? "PSLVERR, acknowledged before rst_n" : "PSLVERR";
      else outcome = served ? "served" : "PSLVERR";
      $display("reset_both: %s in cycle %0d of a %0d-cycle %s: %s", kind, k, normal_cycles,
               hole ? "hole read" : (write ? "write" : " read"), outcome);
    end
    if (hole && acknowledged == 0) fail($sformatf("%s: no cycle of the sweep met an acknowledge taken before it", kind));
  endtask

  task automatic test_reset_both();
    logic [31:0] rdata;
    logic error;
    int cycles;
    bit aborted;
    real start;
    // both resets are asserted at their minimum length from the state that the opening reset left,
    // so reset from an unknown start is covered by the four-state reset check in tests/reset instead
    start_run(RESET_MIN_NS, 1'b1);
    apb_lock();
    apb_transfer(1'b1, A_TRAJ_ADDR, 32'h0, rdata, error, cycles, aborted, start);
    apb_unlock();
    if (aborted || error) fail("write after the first reset answered PSLVERR");
    extend_deadline(real'(5 * (cycles + 1) * 60) * PCLK_PERIOD_NS);
    reset_sweep(1'b1, 1'b0, 1'b1, cycles, 1'b0);
    reset_sweep(1'b1, 1'b0, 1'b0, cycles, 1'b0);
    reset_sweep(1'b1, 1'b0, 1'b0, cycles, 1'b1);
    reset_sweep(1'b0, 1'b1, 1'b1, cycles, 1'b0);
    reset_sweep(1'b1, 1'b1, 1'b1, cycles, 1'b0);
    hole_after_reset(1'b1, 1'b1, 1'b1, A_TRAJ_ADDR ^ 12'h800, A_TRAJ_ADDR, 32'h0);
    hole_after_reset(1'b1, 1'b1, 1'b0, A_HOLE, A_ID, ID_VALUE);
    case_configure(reset_case);
    case_stream();
    case_finish();
  endtask

  // beam 0 runs alone until three more beams are enabled shortly before its second point commits.
  // that point's own job saw one beam, but its request for the next point's job sees four, so the
  // point runs the four-beam minimum and sets DWELL_ERR. every jump mutes the beam for three
  // samples, which shows each commit of beam 0 at the output.
  localparam int DWELL_LONG = 150;
  localparam int DWELL_SHORT = 28;
  localparam int MUTED_SAMPLES = 3;

  // entries 0 and 2 run their own dwell, and entry 1 the four-beam minimum
  function automatic int check_beam0_commits(input int first);
    int dwells [3];
    int expected;
    int entry;
    dwells[0] = DWELL_LONG;
    dwells[1] = MIN_DWELL_FOUR;
    dwells[2] = DWELL_LONG;
    expected = first;
    entry = 0;
    foreach (commit_samples[k]) begin
      expected += dwells[entry];
      entry = (entry + 1) % 3;
      if (commit_samples[k] != expected)
        fail($sformatf("beam 0 committed entry %0d at sample %0d, %0d after its first point, expected %0d (commits at%s)",
                       entry, commit_samples[k], commit_samples[k] - first, expected - first, commit_list(first)));
      if (commit_runs[k] != MUTED_SAMPLES)
        fail($sformatf("beam 0 sent %0d zero samples from sample %0d, expected the %0d of a jump",
                       commit_runs[k], commit_samples[k], MUTED_SAMPLES));
    end
    return expected + dwells[entry];
  endfunction

  function automatic string commit_list(input int first);
    string text;
    text = "";
    foreach (commit_samples[k]) text = {text, $sformatf(" +%0d", commit_samples[k] - first)};
    return text;
  endfunction

  task automatic test_dwell_enable();
    localparam int FILL_LINES = 320;
    localparam int ENABLE_AT = 142;
    localparam int WATCHED = 800;
    logic [31:0] data;
    int first;
    int next_commit;

    start_run(200.0, 1'b0);
    for (int g = 0; g < ELEMENTS; g++) begin
      apb_write(cal_address(g, 0), 32'h0000_0001);
      apb_write(cal_address(g, 1), 32'((200 + 9 * g) << 16) + 32'h4000);
      apb_write(cal_address(g, 2), 32'h0000_07FF);
    end
    write_entry(0, 0, traj_entry(0, 0, 0, 0, 128, DWELL_LONG, 1'b0));
    write_entry(0, 1, traj_entry(4096, 0, 0, 0, 128, DWELL_SHORT, 1'b0));
    write_entry(0, 2, traj_entry(-4096, 0, 0, 0, 128, DWELL_LONG, 1'b1));
    for (int b = 1; b < 4; b++) write_entry(b, 0, traj_entry(0, 0, 0, 0, 128, DWELL_LONG, 1'b1));

    // the taps of every element are written before beam 0 starts
    steady_stream("dwell with beams enabled during a point", FILL_LINES + JOB_PERIODS + 40 + WATCHED);
    commit_samples.delete();
    commit_runs.delete();
    beam0_seen = 1'b0;
    zero_start = -1;
    zero_run = 0;
    commit_watch = 1'b1;
    first = -1;
    fork
      stream_lines();
      begin
        wait (stream_line >= FILL_LINES);
        apb_write(A_CTRL, 32'h1);
        wait (stream_line >= FILL_LINES + JOB_PERIODS + 12);
        apb_read(A_START, data);
        first = int'(data[15:0]);
        if (first < FILL_LINES || first > FILL_LINES + JOB_PERIODS + 8)
          fail($sformatf("START_SAMPLE 0 is %0d for BEAM_EN set at sample %0d", first, FILL_LINES));
        wait (stream_line >= first + ENABLE_AT);
        apb_write(A_CTRL, 32'hF);
        wait (stream_line >= first + 200);
        apb_expect(A_POINT, 32'h1, 32'hFF, "POINT 0 in its second point");
        wait (stream_line >= first + 300);
        void'(check_beam0_commits(first));
        apb_expect(A_POINT, 32'h2, 32'hFF, "POINT 0 in its third point");
        apb_expect(A_STATUS, 32'h0000_100F, 32'h00FF_FF0F,
                   "STATUS after beam 0's second point ran the four-beam minimum dwell");
      end
    join
    repeat (HIGH_WORD_CYCLES + 16) @(posedge clk_bf);
    commit_watch = 1'b0;
    next_commit = check_beam0_commits(first);
    if (commit_samples.size() < 5 || next_commit + MUTED_SAMPLES < in_count)
      fail($sformatf("%0d commits of beam 0 seen in the %0d samples after its first point, at%s",
                     commit_samples.size(), in_count - first, commit_list(first)));
    $display("dwell: beam 0 started at sample %0d, later commits at%s", first, commit_list(first));
  endtask

  // entry 1's own job sees beam 0 alone, and the request for entry 2's job sees four beams and
  // raises it to the four-beam minimum. RANGE_ERR and PHASE_ERR must then be judged over the
  // raised dwell. entries 0 and 2 start about four samples from entry 1's delay, which makes
  // every commit a jump.
  task automatic dwell_raise(input string what, input int position, input int offset, input int ratio,
                             input int rate, input int return_rate, input logic [31:0] raised_flag);
    localparam int FILL_LINES = 520;
    localparam int CHECK_AT = 120;
    localparam int ENABLE_AT = 140;
    localparam int WATCHED = 400;
    logic [31:0] data;
    int first;
    int next_commit;

    start_run(200.0, 1'b0);
    for (int g = 0; g < ELEMENTS; g++) begin
      apb_write(cal_address(g, 0), {24'h0, 8'(position)});
      apb_write(cal_address(g, 1), 32'(offset));
      apb_write(cal_address(g, 2), 32'h0000_07FF);
    end
    apb_write(A_RATIO, 32'(ratio));
    write_entry(0, 0, traj_entry(-4096 / position, 0, 0, 0, 128, DWELL_LONG, 1'b0));
    write_entry(0, 1, traj_entry(0, 0, rate, 0, 128, DWELL_SHORT, 1'b0));
    write_entry(0, 2, traj_entry(4096 / position, 0, return_rate, 0, 128, DWELL_LONG, 1'b1));
    for (int b = 1; b < 4; b++) write_entry(b, 0, traj_entry(0, 0, 0, 0, 128, DWELL_LONG, 1'b1));

    // near D_max the oldest tap is 509 samples old, and the stream fills the whole delay RAM
    // before beam 0 starts
    steady_stream(what, FILL_LINES + JOB_PERIODS + 40 + WATCHED);
    commit_samples.delete();
    commit_runs.delete();
    beam0_seen = 1'b0;
    zero_start = -1;
    zero_run = 0;
    commit_watch = 1'b1;
    first = -1;
    fork
      stream_lines();
      begin
        wait (stream_line >= FILL_LINES);
        apb_write(A_CTRL, 32'h1);
        wait (stream_line >= FILL_LINES + JOB_PERIODS + 12);
        apb_read(A_START, data);
        first = int'(data[15:0]);
        if (first < FILL_LINES || first > FILL_LINES + JOB_PERIODS + 8)
          fail($sformatf("%s: START_SAMPLE 0 is %0d for BEAM_EN set at sample %0d", what, first, FILL_LINES));

        // entry 1 reported over DWELL_SHORT alone
        wait (stream_line >= first + CHECK_AT);
        apb_expect(A_STATUS, 32'h0000_0001, 32'h00FF_FF0F,
                   $sformatf("%s: STATUS before the request that raises entry 1", what));

        // raised by the request for entry 2
        wait (stream_line >= first + ENABLE_AT);
        apb_write(A_CTRL, 32'hF);
        wait (stream_line >= first + 200);
        apb_expect(A_POINT, 32'h1, 32'hFF, $sformatf("%s: POINT 0 in its second point", what));
        wait (stream_line >= first + 300);
        void'(check_beam0_commits(first));
        apb_expect(A_POINT, 32'h2, 32'hFF, $sformatf("%s: POINT 0 in its third point", what));
        apb_expect(A_STATUS, 32'h0000_100F | raised_flag, 32'h00FF_FF0F,
                   $sformatf("%s: STATUS after entry 1 ran the four-beam minimum dwell", what));
      end
    join
    repeat (HIGH_WORD_CYCLES + 16) @(posedge clk_bf);
    commit_watch = 1'b0;
    next_commit = check_beam0_commits(first);
    if (commit_samples.size() < 3 || next_commit + MUTED_SAMPLES < in_count)
      fail($sformatf("%s: %0d commits of beam 0 seen in the %0d samples after its first point, at%s",
                     what, commit_samples.size(), in_count - first, commit_list(first)));
    $display("dwell: %s, beam 0 started at sample %0d, later commits at%s", what, first, commit_list(first));
  endtask

  // Dend over DWELL_SHORT lies 12 R inside D_max and over the four-beam minimum 48 R outside it.
  // drift over DWELL_SHORT is 140,000 and over the minimum 440,000, against a limit of 2^18.
  task automatic test_dwell_flags();
    dwell_raise("range over the raised dwell", 127, D_MAX - 40 * 127 * 127, 0, 127, -127, 32'h0000_0100);
    dwell_raise("phase over the raised dwell", 1, 200 << 16, 5000, 1, 0, 32'h0001_0000);
  endtask

  task automatic test_phase();
    start_run(200.0, 1'b0);
    case_configure("phase");
    case_stream();
    case_finish();
    for (int p = 0; p < 4; p++) begin
      @(posedge cnv_clk);
      repeat (p) @(posedge clk_bf);
      #(period_ns / 4.0);
      pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
      repeat (RESTART_CYCLES + 12) @(posedge clk_bf);
      if (clocks != CLOCKS_RUN) fail($sformatf("forwarded clocks not running after rst_n in phase %0d", p));
      $display("phase: rst_n asserted in phase %0d, clocks restarted at phase 0, %0d clk_bf edges after it rose", p, restart_seen);
    end
    wait_apb_ready(release_time);
    case_configure(reset_case);
    case_stream();
    case_finish();
  endtask

  // calibration of the reload run, written and copied into the model
  task automatic write_calibration(input int element, input int offset, input int gain_i, input int gain_q);
    apb_write(cal_address(element, 1), 32'(offset));
    apb_write(cal_address(element, 2), {4'h0, 12'(gain_q), 4'h0, 12'(gain_i)});
    model_offset[element] = offset;
    model_gain_i[element] = gain_i;
    model_gain_q[element] = gain_q;
  endtask

  // beam 0 alone, with its own D and W for every element; a calibration write of the element that
  // a job reads last lands in the first job and must wait for its end, and after a job cut short
  // by a disable the restarted beam must use the new calibration alone
  task automatic test_reload();
    localparam int ENABLE_LINE = 8;
    localparam int FIRST_IMPULSE = 70;
    localparam int SECOND_IMPULSE = 330;
    localparam int OFF_LINE = 400;
    localparam int ABORT_LINE = 420;
    localparam int THIRD_IMPULSE = 720;
    localparam int LINES = 780;
    localparam int DWELL = 256;
    localparam int LAST_READ = ELEMENTS - 1;
    localparam int CHANGED_OFFSET = 32'h0002_4C00;
    logic [31:0] rdata;
    logic error;
    int normal_cycles;
    int stalled_cycles;
    bit aborted;
    real start;
    logic [31:0] first_start;
    logic [31:0] second_start;
    int enable_line;
    int restart_line;

    test_case("enable");

    start_run(200.0, 1'b0);
    extend_deadline(real'(4 * LINES + 2000) * period_ns + 200000.0);
    for (int g = 0; g < ELEMENTS; g++)
      write_calibration(g, 32'h0002_0000 + g * 32'h0001_0000 + (g + 1) * 32'h1100, 1800 - 90 * g, 300 - 70 * g);
    write_entry(0, 0, traj_entry(0, 0, 0, 0, 128, DWELL, 1'b1));
    apb_lock();
    apb_transfer(1'b1, cal_address(LAST_READ, 1), 32'(model_offset[LAST_READ]), rdata, error, normal_cycles, aborted, start);
    apb_unlock();
    if (aborted || error) fail("calibration write with no job running answered PSLVERR");

    case_name = "reload";
    in_count = LINES;
    cfg_count = 0;
    for (int i = 0; i < LINES; i++) begin
      in_mem[i] = '0;
      in_mem[i][IN_BITS-4] = 1'b1;
      if (i == FIRST_IMPULSE || i == SECOND_IMPULSE || i == THIRD_IMPULSE)
        for (int g = 0; g < ELEMENTS; g++) in_mem[i][16*g +: 16] = 16'hE040;
      sum_i[i] = 0;
      sum_q[i] = 0;
    end
    add_response(FIRST_IMPULSE, FIRST_IMPULSE, FIRST_IMPULSE + 40);
    model_offset[LAST_READ] = CHANGED_OFFSET;
    add_response(SECOND_IMPULSE, SECOND_IMPULSE, SECOND_IMPULSE + 40);
    for (int i = 0; i < LINES; i++) exp_mem[i] = {96'h0, sat16((sum_q[i] + 2) >>> 2), sat16((sum_i[i] + 2) >>> 2)};
    exp_count = LINES;
    valid_count = LINES;
    recalibrated = 1'b0;
    arm_compare();

    fork
      case_stream();
      begin
        // first job, with a calibration write that it must not see
        wait (stream_line >= ENABLE_LINE);
        apb_write(A_CTRL, 32'h1);
        enable_line = stream_line;
        apb_lock();
        apb_transfer(1'b1, cal_address(LAST_READ, 1), CHANGED_OFFSET, rdata, error, stalled_cycles, aborted, start);
        apb_unlock();
        if (aborted || error) fail("calibration write during a job answered PSLVERR");
        if (stalled_cycles < normal_cycles + 4)
          fail($sformatf("calibration write during a job took %0d access cycles, %0d with no job, expected it to wait for the job",
                         stalled_cycles, normal_cycles));
        wait (stream_line >= FIRST_IMPULSE);
        apb_expect(A_STATUS, 32'h1, 32'hF, "RUNNING with beam 0 enabled");
        apb_read(A_START, first_start);
        if (first_start[15:0] < 16'(enable_line) || first_start[15:0] + 3 > 16'(FIRST_IMPULSE))
          fail($sformatf("START_SAMPLE 0 is %0d for BEAM_EN set at sample %0d, the run needs it before %0d",
                         first_start[15:0], enable_line, FIRST_IMPULSE - 3));

        // BEAM_OFF, then a job cut short by a disable
        wait (stream_line >= OFF_LINE);
        apb_write(A_CTRL, 32'h0);
        wait (stream_line >= ABORT_LINE);
        apb_write(A_CTRL, 32'h1);
        apb_write(A_CTRL, 32'h0);
        repeat (8 * JOB_PERIODS) @(posedge clk_bf);
        apb_expect(A_STATUS, 32'h0, 32'hF, "RUNNING after a job cut short by a disable");
        apb_expect(A_START, first_start, 32'hFFFF, "START_SAMPLE 0 after a job cut short by a disable");

        // new calibration, and a restart that must use it alone
        for (int g = 0; g < ELEMENTS; g++)
          write_calibration(g, 32'h0002_0000 + (ELEMENTS - 1 - g) * 32'h0001_0000 + (g + 3) * 32'h0800,
                            -600 - 40 * g, 1500 - 50 * g);
        apb_write(A_CTRL, 32'h1);
        restart_line = stream_line;
        recalibrated = 1'b1;
        wait (stream_line >= THIRD_IMPULSE - 8);
        apb_expect(A_STATUS, 32'h1, 32'hF, "RUNNING after the restart");
        apb_read(A_START, second_start);
        if (second_start[15:0] < 16'(restart_line) || second_start[15:0] + 3 > 16'(THIRD_IMPULSE))
          fail($sformatf("START_SAMPLE 0 is %0d for BEAM_EN set again at sample %0d, the run needs it before %0d",
                         second_start[15:0], restart_line, THIRD_IMPULSE - 3));
      end

      // the third impulse's samples are known once the new calibration is written
      begin
        wait (recalibrated || stream_abort);
        if (stream_line >= THIRD_IMPULSE - 8) fail("the restart came too late for the third impulse");
        add_response(THIRD_IMPULSE, THIRD_IMPULSE, THIRD_IMPULSE + 40);
        for (int i = THIRD_IMPULSE; i < LINES; i++) exp_mem[i] = {96'h0, sat16((sum_q[i] + 2) >>> 2), sat16((sum_i[i] + 2) >>> 2)};
      end
    join
    case_finish();
    $display("reload: calibration write took %0d access cycles during the first job and %0d with none, START_SAMPLE %0d and %0d",
             stalled_cycles, normal_cycles, first_start[15:0], second_start[15:0]);
  endtask

  // register map
  task automatic test_regs();
    logic [31:0] starts [4];
    int enable_line;
    int now_line;
    logic [63:0] entries [6];
    start_run(200.0, 1'b0);
    extend_deadline(200000.0);

    // reset values
    apb_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after reset");
    apb_expect(A_RATIO, 32'h0, 32'hFFFF_FFFF, "CARRIER_RATIO after reset");
    apb_expect(A_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
    apb_expect(A_COUNT, 32'h0, 32'hFFFF_FFFF, "SAMPLE_COUNT after reset");
    for (int b = 0; b < 4; b++) begin
      apb_expect(A_START + 12'(4 * b), 32'h0, 32'hFFFF_FFFF, "START_SAMPLE after reset");
      apb_expect(A_POINT + 12'(4 * b), 32'h0, 32'hFFFF_FFFF, "POINT after reset");
    end
    apb_expect(A_TRAJ_ADDR, 32'h0, 32'hFFFF_FFFF, "TRAJ_ADDR after reset");
    for (int f = 0; f < 3; f++) begin
      apb_expect(cal_address(0, f), 32'h0, 32'hFFFF_FFFF, "calibration after reset");
      apb_expect(cal_address(ELEMENTS - 1, f), 32'h0, 32'hFFFF_FFFF, "calibration after reset");
    end

    // field widths
    apb_write(A_CTRL, 32'hFFFF_FFF0);
    apb_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reserved bits");
    apb_write(A_RATIO, 32'hFFFF_FFFF);
    apb_expect(A_RATIO, 32'h0000_FFFF, 32'hFFFF_FFFF, "CARRIER_RATIO width");
    apb_write(A_TRAJ_ADDR, 32'hFFFF_FFFF);
    apb_expect(A_TRAJ_ADDR, 32'h0000_03FF, 32'hFFFF_FFFF, "TRAJ_ADDR width");
    apb_write(cal_address(0, 0), 32'hFFFF_FFFF);
    apb_write(cal_address(0, 1), 32'hFFFF_FFFF);
    apb_write(cal_address(0, 2), 32'hFFFF_FFFF);
    apb_expect(cal_address(0, 0), 32'h0000_FFFF, 32'hFFFF_FFFF, "CAL_POS width");
    apb_expect(cal_address(0, 1), 32'h01FF_FFFF, 32'hFFFF_FFFF, "CAL_OFFSET width");
    apb_expect(cal_address(0, 2), 32'h0FFF_0FFF, 32'hFFFF_FFFF, "CAL_GAIN width");

    // every calibration register holds its own value
    for (int g = 0; g < ELEMENTS; g++) begin
      for (int f = 0; f < 3; f++) apb_write(cal_address(g, f), cal_pattern(g, f));
    end

    // every class of hole, each write with the complement of the register that it could alias onto
    apb_write(A_TRAJ_LO, 32'h5A5A_0F0F);
    apb_hole(1'b0, 12'h001, A_ID, ID_VALUE);
    apb_hole(1'b1, 12'h006, A_CTRL, 32'h0);
    apb_hole(1'b1, 12'h009, A_RATIO, 32'h0000_FFFF);
    apb_hole(1'b0, 12'h00A, A_RATIO, 32'h0000_FFFF);
    apb_hole(1'b1, cal_address(0, 1) + 12'h3, cal_address(0, 1), cal_pattern(0, 1));
    apb_hole(1'b0, cal_address(0, 1) + 12'h2, cal_address(0, 1), cal_pattern(0, 1));
    apb_hole(1'b1, cal_address(ELEMENTS - 1, 2) + 12'h1, cal_address(ELEMENTS - 1, 2), cal_pattern(ELEMENTS - 1, 2));
    apb_hole(1'b1, A_TRAJ_ADDR + 12'h2, A_TRAJ_ADDR, 32'h0000_03FF);
    apb_hole(1'b1, A_TRAJ_LO + 12'h1, A_TRAJ_ADDR, 32'h0000_03FF);
    apb_hole(1'b1, A_TRAJ_HI + 12'h3, A_TRAJ_ADDR, 32'h0000_03FF);
    apb_hole(1'b0, A_TRAJ_HI + 12'h2, A_TRAJ_ADDR, 32'h0000_03FF);
    apb_hole(1'b1, 12'h034, A_CTRL, 32'h0);
    apb_hole(1'b0, 12'h034, A_ID, ID_VALUE);
    apb_hole(1'b1, 12'h038, A_RATIO, 32'h0000_FFFF);
    apb_hole(1'b0, 12'h040, A_ID, ID_VALUE);
    apb_hole(1'b1, 12'h044, A_CTRL, 32'h0);
    apb_hole(1'b1, 12'h088, A_RATIO, 32'h0000_FFFF);
    apb_hole(1'b1, 12'h0FC, A_CTRL, 32'h0);
    apb_hole(1'b0, 12'h0FC, A_ID, ID_VALUE);
    apb_hole(1'b1, cal_address(0, 3), cal_address(0, 2), cal_pattern(0, 2));
    apb_hole(1'b0, cal_address(3, 3), cal_address(3, 2), cal_pattern(3, 2));
    apb_hole(1'b1, cal_address(ELEMENTS - 1, 3), cal_address(ELEMENTS - 1, 2), cal_pattern(ELEMENTS - 1, 2));
    for (int g = ELEMENTS; g < 16; g++) begin
      apb_hole(1'b1, cal_address(g, g % 3), cal_address(g % 8, g % 3), cal_pattern(g % 8, g % 3));
      apb_hole(1'b0, cal_address(g, (g + 1) % 3), cal_address(g % 8, (g + 1) % 3), cal_pattern(g % 8, (g + 1) % 3));
    end
    apb_hole(1'b1, 12'h1FC, A_CTRL, 32'h0);
    apb_hole(1'b1, 12'h200, A_CTRL, 32'h0);
    apb_hole(1'b1, 12'h208, A_RATIO, 32'h0000_FFFF);
    apb_hole(1'b1, 12'h300, cal_address(0, 0), cal_pattern(0, 0));
    apb_hole(1'b0, 12'h304, cal_address(0, 1), cal_pattern(0, 1));
    apb_hole(1'b1, 12'h3FC, A_CTRL, 32'h0);
    apb_hole(1'b0, 12'h3FC, A_ID, ID_VALUE);
    apb_hole(1'b1, 12'h40C, A_TRAJ_ADDR, 32'h0000_03FF);
    apb_hole(1'b0, 12'h40C, A_TRAJ_ADDR, 32'h0000_03FF);
    for (int bit_index = 4; bit_index < 12; bit_index++) begin
      if (bit_index != 10) apb_hole(1'b1, A_TRAJ_ADDR ^ 12'(1 << bit_index), A_TRAJ_ADDR, 32'h0000_03FF);
    end
    apb_hole(1'b1, A_TRAJ_LO ^ 12'h100, A_TRAJ_ADDR, 32'h0000_03FF);
    apb_hole(1'b0, A_TRAJ_HI ^ 12'h100, A_TRAJ_ADDR, 32'h0000_03FF);
    apb_hole(1'b0, A_TRAJ_HI ^ 12'h800, A_TRAJ_ADDR, 32'h0000_03FF);
    apb_hole(1'b1, A_CTRL ^ 12'h800, A_CTRL, 32'h0);
    apb_hole(1'b0, A_HOLE, A_ID, ID_VALUE);
    apb_hole(1'b1, cal_address(0, 2) ^ 12'h800, cal_address(0, 2), cal_pattern(0, 2));
    apb_hole(1'b0, cal_address(0, 1) ^ 12'h800, cal_address(0, 1), cal_pattern(0, 1));
    apb_hole(1'b1, 12'hFFC, A_CTRL, 32'h0);
    apb_hole(1'b0, 12'hFFC, A_ID, ID_VALUE);

    // nothing that a hole could alias onto has changed, the staged TRAJ_LO included
    apb_write(A_TRAJ_HI, 32'hC3C3_3C3C);
    apb_write(A_TRAJ_ADDR, 32'h0000_03FF);
    apb_expect(A_TRAJ_LO, 32'h5A5A_0F0F, 32'hFFFF_FFFF, "TRAJ_LO staged across writes of holes");
    apb_expect(A_TRAJ_HI, 32'hC3C3_3C3C, 32'hFFFF_FFFF, "TRAJ_HI written after writes of holes");
    apb_write(A_TRAJ_ADDR, 32'h0000_03FF);
    for (int g = 0; g < ELEMENTS; g++) begin
      apb_expect(cal_address(g, 0), cal_pattern(g, 0), 32'hFFFF_FFFF, "CAL_POS readback");
      apb_expect(cal_address(g, 1), cal_pattern(g, 1), 32'hFFFF_FFFF, "CAL_OFFSET readback");
      apb_expect(cal_address(g, 2), cal_pattern(g, 2), 32'hFFFF_FFFF, "CAL_GAIN readback");
    end
    apb_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writes of holes");
    apb_expect(A_RATIO, 32'h0000_FFFF, 32'hFFFF_FFFF, "CARRIER_RATIO after writes of holes");
    apb_expect(A_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writes of holes");
    apb_expect(A_TRAJ_ADDR, 32'h0000_03FF, 32'hFFFF_FFFF, "TRAJ_ADDR after writes of holes");

    // read-only registers ignore writes
    apb_write(A_ID, 32'h0);
    apb_write(A_COUNT, 32'hFFFF_FFFF);
    apb_write(A_STATUS, 32'h0000_000F);
    for (int b = 0; b < 4; b++) begin
      apb_write(A_START + 12'(4 * b), 32'hFFFF_FFFF);
      apb_write(A_POINT + 12'(4 * b), 32'hFFFF_FFFF);
    end
    apb_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb_expect(A_COUNT, 32'h0, 32'hFFFF_FFFF, "SAMPLE_COUNT after a write");
    apb_expect(A_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write of RUNNING");
    for (int b = 0; b < 4; b++) begin
      apb_expect(A_START + 12'(4 * b), 32'h0, 32'hFFFF_FFFF, "START_SAMPLE after a write");
      apb_expect(A_POINT + 12'(4 * b), 32'h0, 32'hFFFF_FFFF, "POINT after a write");
    end

    // trajectory writes with staging and auto-increment across the entry wrap
    for (int i = 0; i < 6; i++) entries[i] = {32'h8000_0000 ^ 32'(i * 32'h0135_7913), 32'h2468_ACE0 + 32'(i * 32'h1021_0408)};
    apb_write(A_TRAJ_ADDR, 32'h0000_02FE);
    apb_write(A_TRAJ_LO, entries[0][31:0]);
    apb_write(A_TRAJ_HI, entries[0][63:32]);
    apb_write(A_TRAJ_LO, 32'hDEAD_BEEF);
    apb_write(A_TRAJ_LO, entries[1][31:0]);
    apb_write(A_TRAJ_HI, entries[1][63:32]);
    apb_write(A_TRAJ_LO, entries[2][31:0]);
    apb_write(A_TRAJ_HI, entries[2][63:32]);
    apb_expect(A_TRAJ_ADDR, 32'h0000_0201, 32'hFFFF_FFFF, "TRAJ_ADDR after three entries across the wrap");
    apb_write(A_TRAJ_ADDR, 32'h0000_01FE);
    apb_write(A_TRAJ_LO, entries[3][31:0]);
    apb_write(A_TRAJ_HI, entries[3][63:32]);
    apb_expect(A_TRAJ_ADDR, 32'h0000_01FF, 32'hFFFF_FFFF, "TRAJ_ADDR after an entry of beam 1");

    // readback with auto-increment
    apb_write(A_TRAJ_ADDR, 32'h0000_02FE);
    for (int i = 0; i < 3; i++) begin
      apb_expect(A_TRAJ_LO, entries[i][31:0], 32'hFFFF_FFFF, "TRAJ_LO readback");
      apb_expect(A_TRAJ_HI, entries[i][63:32], 32'hFFFF_FFFF, "TRAJ_HI readback");
    end
    apb_expect(A_TRAJ_ADDR, 32'h0000_0201, 32'hFFFF_FFFF, "TRAJ_ADDR after three reads");
    apb_write(A_TRAJ_ADDR, 32'h0000_01FE);
    apb_expect(A_TRAJ_LO, entries[3][31:0], 32'hFFFF_FFFF, "TRAJ_LO of beam 1");
    apb_expect(A_TRAJ_ADDR, 32'h0000_01FE, 32'hFFFF_FFFF, "TRAJ_ADDR after a read of TRAJ_LO");
    apb_expect(A_TRAJ_HI, entries[3][63:32], 32'hFFFF_FFFF, "TRAJ_HI of beam 1");
    apb_expect(A_TRAJ_ADDR, 32'h0000_01FF, 32'hFFFF_FFFF, "TRAJ_ADDR after a read of TRAJ_HI");

    // the staging register keeps a TRAJ_LO write across reads
    apb_write(A_TRAJ_ADDR, 32'h0000_02FF);
    apb_write(A_TRAJ_LO, entries[4][31:0]);
    apb_expect(A_TRAJ_LO, entries[1][31:0], 32'hFFFF_FFFF, "TRAJ_LO read with a write staged");
    apb_expect(A_TRAJ_HI, entries[1][63:32], 32'hFFFF_FFFF, "TRAJ_HI read with a write staged");
    apb_write(A_TRAJ_ADDR, 32'h0000_02FF);
    apb_write(A_TRAJ_HI, entries[4][63:32]);
    apb_write(A_TRAJ_ADDR, 32'h0000_02FF);
    apb_expect(A_TRAJ_LO, entries[4][31:0], 32'hFFFF_FFFF, "TRAJ_LO of an entry staged across reads");
    apb_expect(A_TRAJ_HI, entries[4][63:32], 32'hFFFF_FFFF, "TRAJ_HI of an entry staged across reads");

    // one flag for each beam: DWELL_ERR 0, RANGE_ERR 1, PHASE_ERR 2, and WEIGHT_ERR 3 from the
    // second point of beam 3, whose taper of 255 takes every element's wI past 2047
    write_entry(0, 0, traj_entry(0, 0, 0, 0, 128, 10, 1'b1));
    write_entry(1, 0, traj_entry(8191, 0, 0, 0, 128, 200, 1'b1));
    write_entry(2, 0, traj_entry(0, 0, 1, 0, 128, 200, 1'b1));
    write_entry(3, 0, traj_entry(0, 0, 0, 0, 128, MIN_DWELL_FOUR, 1'b0));
    write_entry(3, 1, traj_entry(0, 0, 0, 0, 255, 200, 1'b1));
    apb_write(A_RATIO, 32'h0000_FFFF);

    case_name = "regs";
    in_count = 8 + 2 * JOB_PERIODS + 4 * JOB_PERIODS + MIN_DWELL_FOUR + 40;
    cfg_count = 0;
    for (int i = 0; i < in_count; i++) begin
      in_mem[i] = '0;
      in_mem[i][IN_BITS-4] = 1'b1;
      exp_mem[i] = '0;
    end
    exp_count = in_count;
    valid_count = in_count;
    extend_deadline(real'(4 * in_count + 1000) * period_ns);
    arm_compare();
    fork
      case_stream();
      begin
        wait (stream_line >= 8);
        apb_write(A_CTRL, 32'h0000_000F);
        enable_line = stream_line;
        wait (stream_line >= in_count - 24);
        apb_expect(A_CTRL, 32'h0000_000F, 32'hFFFF_FFFF, "CTRL with four beams enabled");
        apb_expect(A_STATUS, 32'h0084_120F, 32'hFFFF_FFFF, "STATUS with four beams running");
        for (int b = 0; b < 4; b++) apb_read(A_START + 12'(4 * b), starts[b]);
        now_line = stream_line;
        if (starts[0] + 1 < enable_line || starts[0] > enable_line + JOB_PERIODS + 2)
          fail($sformatf("START_SAMPLE 0 is %0d for BEAM_EN set at sample %0d", starts[0], enable_line));
        for (int b = 1; b < 4; b++) begin
          if (starts[b] <= starts[b-1] || starts[b] > starts[b-1] + JOB_PERIODS + 1)
            fail($sformatf("START_SAMPLE %0d is %0d after START_SAMPLE %0d at %0d", b, starts[b], b - 1, starts[b-1]));
        end
        if (starts[3] + MIN_DWELL_FOUR + 2 > now_line) fail("stream too short for the second point of beam 3");
        for (int b = 0; b < 3; b++) apb_expect(A_POINT + 12'(4 * b), 32'h0, 32'hFFFF_FFFF, "POINT of a beam with one entry");
        apb_expect(A_POINT + 12'h00C, 32'h1, 32'hFFFF_FFFF, "POINT 3 after its first dwell");
        apb_write(A_CTRL, 32'h0);
      end
    join
    case_finish();
    repeat (600) @(posedge clk_bf);

    // write-one-to-clear
    apb_expect(A_STATUS, 32'h0084_1200, 32'hFFFF_FFFF, "STATUS after the beams were disabled");
    apb_write(A_STATUS, 32'h0000_0200);
    apb_expect(A_STATUS, 32'h0084_1000, 32'hFFFF_FFFF, "STATUS after clearing RANGE_ERR 1");
    apb_write(A_STATUS, 32'h0);
    apb_expect(A_STATUS, 32'h0084_1000, 32'hFFFF_FFFF, "STATUS after a write of zero");
    apb_write(A_STATUS, 32'h0070_0000);
    apb_expect(A_STATUS, 32'h0084_1000, 32'hFFFF_FFFF, "STATUS after clearing WEIGHT_ERR of beams 0 to 2");
    apb_write(A_STATUS, 32'h0080_0000);
    apb_expect(A_STATUS, 32'h0004_1000, 32'hFFFF_FFFF, "STATUS after clearing WEIGHT_ERR 3");
    apb_write(A_STATUS, 32'hFFFF_FFFF);
    apb_expect(A_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after clearing every flag");
    $display("regs: START_SAMPLE %0d %0d %0d %0d for BEAM_EN at sample %0d", starts[0], starts[1], starts[2], starts[3], enable_line);
  endtask

  task automatic run_test();
    string name;
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "gaps": test_case("gaps");
      "jumps": test_case("jumps");
      "range": begin
        test_case("range");
        test_case("weight");
        for (int b = 0; b < 4; b++) test_case($sformatf("race%0d", b));
      end
      "dwell": begin
        test_case("dwell");
        test_dwell_enable();
        test_dwell_flags();
      end
      "enable": test_case("enable");
      "reload": test_reload();
      "regs": test_regs();
      "phase": test_phase();
      "case": begin
        if (!$value$plusargs("case=%s", name)) fail("+test=case needs +case=NAME");
        test_case(name);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
