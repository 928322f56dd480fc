module dbf_part_tb;
  import dbf_pkg::*;

  localparam int E = ELEMENTS_PER_PART;
  localparam int PERIODS = 4000;
  localparam int CYCLES = 4 * PERIODS + 64;
  localparam int RESET_CYCLES = 13;
  localparam int LATENCY = 15;
  localparam int MUTE_SAMPLES = 3;
  localparam int QUIET_PERIODS = 4;

  // clocks as the top makes them
  logic       clk_bf = 1'b0;
  logic       clk_qtr;
  logic [1:0] phase = 2'd2;
  logic       rst_n = 1'b1;

  // reset asserts asynchronously, so the gated banks clear without a clock
  initial #1 rst_n = 1'b0;

  always #5 clk_bf = !clk_bf;

  sg13g2_slgcp_1 u_qtr_gate (
    .GATE(phase == 2'd3 && rst_n),
    .SCE(1'b0),
    .CLK(clk_bf),
    .GCLK(clk_qtr)
  );

  logic [ELEM_BUS_W-1:0]    elem_data = '0;
  logic                     elem_valid = 1'b0;
  logic [RELOAD_DATA_W-1:0] reload_data = '0;
  logic [RELOAD_ADDR_W-1:0] reload_addr = '0;
  logic                     reload_valid = 1'b0;
  logic [BEAMS-1:0]         commit = '0;
  logic [PART_W-1:0]        part_i;
  logic [PART_W-1:0]        part_q;
  logic [1:0]               part_beam;
  logic                     part_valid;
  logic [PART_CHAINS-1:0]   scan_out;

  dbf_part dut (
    .clk_bf(clk_bf),
    .clk_qtr(clk_qtr),
    .rst_n(rst_n),
    .phase(phase),
    .elem_data(elem_data),
    .elem_valid(elem_valid),
    .reload_data(reload_data),
    .reload_addr(reload_addr),
    .reload_valid(reload_valid),
    .commit(commit),
    .part_i(part_i),
    .part_q(part_q),
    .part_beam(part_beam),
    .part_valid(part_valid),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // stimulus, planned period by period
  bit               period_valid [PERIODS];
  bit               word_valid [PERIODS][2];
  logic [7:0]       word_addr [PERIODS][2];
  logic [15:0]      word_data [PERIODS][2];
  logic [BEAMS-1:0] commit_plan [PERIODS];
  logic [7:0]       sample_i [PERIODS][E];
  logic [7:0]       sample_q [PERIODS][E];

  // expected port values by clk_bf edge
  bit               expect_valid [CYCLES];
  logic [1:0]       expect_beam [CYCLES];
  longint           expect_i [CYCLES];
  longint           expect_q [CYCLES];
  bit               expect_known [CYCLES];

  int checks = 0;
  int failures = 0;
  int jumps = 0;
  int clamps = 0;
  int commits = 0;
  int offs = 0;
  int nonzero = 0;

  function automatic longint farrow_model(longint a, longint b, longint c, longint d, longint mu);
    longint k0 = 6 * b;
    longint k1 = -2 * a - 3 * b + 6 * c - d;
    longint k2 = 3 * a - 6 * b + 3 * c;
    longint k3 = -a + 3 * b - 3 * c + d;
    longint h2 = k2 + ((k3 * mu) >>> 12);
    longint h1 = k1 + ((h2 * mu) >>> 12);
    return k0 + ((h1 * mu) >>> 12);
  endfunction

  function automatic longint sext(longint value, int bits);
    longint mask = (longint'(1) << bits) - 1;
    value = value & mask;
    if (value >= (longint'(1) << (bits - 1))) begin
      value = value - (longint'(1) << bits);
    end
    return value;
  endfunction

  // plan of points, commits, disables and gaps
  longint plan_delay [BEAMS][E];
  bit     planned = 1'b0;

  initial begin
    int     next_commit [BEAMS];
    int     quiet_until [BEAMS];
    bit     enabled [BEAMS];
    int     word_count [BEAMS];
    int     last_word [BEAMS];
    logic [7:0]  queue_addr [BEAMS][$];
    logic [15:0] queue_data [BEAMS][$];
    int     turn = 0;
    int     off_count = 0;

    for (int p = 0; p < PERIODS; p++) begin
      period_valid[p] = (p > 0) && ((p < 40) || ($urandom_range(0, 19) != 0));
      commit_plan[p] = '0;
      for (int slot = 0; slot < 2; slot++) begin
        // the bus carries stray values while no word is valid
        word_valid[p][slot] = 1'b0;
        word_addr[p][slot] = 8'($urandom);
        word_data[p][slot] = 16'($urandom);
      end
      for (int e = 0; e < E; e++) begin
        sample_i[p][e] = 8'($urandom);
        sample_q[p][e] = 8'($urandom);
      end
    end

    for (int b = 0; b < BEAMS; b++) begin
      next_commit[b] = 30 + 15 * b;
      quiet_until[b] = 0;
      enabled[b] = 1'b0;
      word_count[b] = 0;
      last_word[b] = -1;
      for (int e = 0; e < E; e++) begin
        plan_delay[b][e] = 64'h20000 + longint'($urandom_range(0, 50)) * 64'h10000;
      end
    end

    for (int p = 0; p < PERIODS - 8; p++) begin
      // a new point for every beam whose queue is empty
      for (int b = 0; b < BEAMS; b++) begin
        if (queue_addr[b].size() == 0 && word_count[b] == 0) begin
          automatic int mode = $urandom_range(0, 5);
          for (int e = 0; e < E; e++) begin
            longint delay;
            longint rate;
            case (mode)
              0: begin
                delay = longint'($urandom_range(32'h20000, 32'h1FBFFFF));
                rate = longint'($urandom_range(0, 131070)) - 65535;
              end
              1, 2: begin
                delay = plan_delay[b][e] + longint'($urandom_range(0, 160000)) - 80000;
                rate = longint'($urandom_range(0, 4000)) - 2000;
              end
              3: begin
                delay = 64'h20000 + longint'($urandom_range(0, 70000));
                rate = -longint'($urandom_range(1000, 65535));
              end
              4: begin
                delay = 64'h1FBFFFF - longint'($urandom_range(0, 70000));
                rate = longint'($urandom_range(1000, 65535));
              end
              default: begin
                delay = plan_delay[b][e] + longint'($urandom_range(0, 1000)) - 500;
                rate = longint'($urandom_range(0, 131070)) - 65535;
              end
            endcase
            if (delay < 64'h20000) delay = 64'h20000;
            if (delay > 64'h1FBFFFF) delay = 64'h1FBFFFF;
            plan_delay[b][e] = delay;
            queue_addr[b].push_back({2'(b), 3'(e), FIELD_D_FRAC});
            queue_data[b].push_back(16'(delay));
            queue_addr[b].push_back({2'(b), 3'(e), FIELD_D_INT});
            queue_data[b].push_back({rate[16], 6'd0, 9'(delay >> 16)});
            queue_addr[b].push_back({2'(b), 3'(e), FIELD_R_LOW});
            queue_data[b].push_back(16'(rate));
            queue_addr[b].push_back({2'(b), 3'(e), FIELD_W_I});
            queue_data[b].push_back(16'($urandom_range(0, 4095)));
            queue_addr[b].push_back({2'(b), 3'(e), FIELD_W_Q});
            queue_data[b].push_back(16'($urandom_range(0, 4095)));
          end
          word_count[b] = 5 * E;
        end
      end

      // now and then a running beam is disabled and enabled again later
      if (p > 200 && p % 300 == 100 && off_count < 10) begin
        automatic int b = off_count % BEAMS;
        automatic int slot = (off_count / BEAMS) % 2;
        if (enabled[b] && p >= quiet_until[b]) begin
          word_valid[p][slot] = 1'b1;
          word_addr[p][slot] = {2'(b), 3'd0, FIELD_BEAM_OFF};
          word_data[p][slot] = '0;
          enabled[b] = 1'b0;
          last_word[b] = p;
          next_commit[b] = p + 120;
          off_count++;
          offs++;
        end
      end

      // two bus slots, beams in turn, none within the quiet periods after a commit
      for (int slot = 0; slot < 2; slot++) begin
        for (int k = 0; k < BEAMS && !word_valid[p][slot]; k++) begin
          automatic int b = (turn + k) % BEAMS;
          if (queue_addr[b].size() != 0 && p >= quiet_until[b]) begin
            word_valid[p][slot] = 1'b1;
            word_addr[p][slot] = queue_addr[b].pop_front();
            word_data[p][slot] = queue_data[b].pop_front();
            turn = b + 1;
            last_word[b] = p;
            break;
          end
        end
      end

      // commits of loaded points, only before a period with a sample
      for (int b = 0; b < BEAMS; b++) begin
        if (queue_addr[b].size() == 0 && word_count[b] != 0 && p >= next_commit[b] && p > last_word[b] && period_valid[p+1]) begin
          commit_plan[p][b] = 1'b1;
          enabled[b] = 1'b1;
          quiet_until[b] = p + QUIET_PERIODS;
          next_commit[b] = p + $urandom_range(25, 70);
          word_count[b] = 0;
        end
      end
    end
    planned = 1'b1;
  end

  // reference model, run on the plan
  initial begin
    longint delay [BEAMS][E];
    longint rate [BEAMS][E];
    longint weight_i [BEAMS][E];
    longint weight_q [BEAMS][E];
    longint shadow_delay [BEAMS][E];
    longint shadow_rate [BEAMS][E];
    longint shadow_wi [BEAMS][E];
    longint shadow_wq [BEAMS][E];
    int     mute [BEAMS][E];
    bit     active [BEAMS];
    bit     stopping [BEAMS];
    logic [BEAMS-1:0] pending;
    int     samples = 0;
    int     history [$];

    wait (planned);

    for (int b = 0; b < BEAMS; b++) begin
      active[b] = 1'b0;
      stopping[b] = 1'b0;
      for (int e = 0; e < E; e++) begin
        delay[b][e] = 0;
        rate[b][e] = 0;
        weight_i[b][e] = 0;
        weight_q[b][e] = 0;
        shadow_delay[b][e] = 0;
        shadow_rate[b][e] = 0;
        shadow_wi[b][e] = 0;
        shadow_wq[b][e] = 0;
        mute[b][e] = 0;
      end
    end
    for (int c = 0; c < CYCLES; c++) begin
      expect_known[c] = 1'b0;
    end
    pending = '0;

    // period p starts at edge 4p + START, the first phase 0 after reset
    for (int p = 0; p < PERIODS - 8; p++) begin
      automatic int start = 4 * p + RESET_CYCLES + 1;
      if (period_valid[p]) begin
        for (int b = 0; b < BEAMS; b++) begin
          if (stopping[b]) begin
            active[b] = 1'b0;
            stopping[b] = 1'b0;
          end
        end
        history.push_back(p);
        for (int b = 0; b < BEAMS; b++) begin
          automatic longint sum_i = 0;
          automatic longint sum_q = 0;
          if (pending[b]) begin
            commits++;
            for (int e = 0; e < E; e++) begin
              automatic longint change = (shadow_delay[b][e] >> 16) - (delay[b][e] >> 16);
              if (!active[b] || change > 1 || change < -1) begin
                mute[b][e] = MUTE_SAMPLES;
                jumps++;
              end
              delay[b][e] = shadow_delay[b][e];
              rate[b][e] = shadow_rate[b][e];
              weight_i[b][e] = shadow_wi[b][e];
              weight_q[b][e] = shadow_wq[b][e];
            end
            active[b] = 1'b1;
          end else if (active[b]) begin
            for (int e = 0; e < E; e++) begin
              automatic longint stepped = delay[b][e] + rate[b][e];
              if (stepped < 64'h20000) begin
                stepped = 64'h20000;
                clamps++;
              end
              if (stepped > 64'h1FBFFFF) begin
                stepped = 64'h1FBFFFF;
                clamps++;
              end
              delay[b][e] = stepped;
            end
          end
          if (active[b]) begin
            for (int e = 0; e < E; e++) begin
              longint tap_i [4];
              longint tap_q [4];
              longint mu;
              longint y_i;
              longint y_q;
              if (mute[b][e] != 0) begin
                mute[b][e]--;
                continue;
              end
              for (int k = 0; k < 4; k++) begin
                automatic longint index = samples - (delay[b][e] >> 16) - 2 + k;
                automatic longint age = samples - index;
                automatic longint fill = (samples + 1 < 512) ? samples + 1 : 512;
                if (age >= fill || index < 0) begin
                  tap_i[k] = 0;
                  tap_q[k] = 0;
                end else begin
                  tap_i[k] = sext(sample_i[history[index]][e], 8);
                  tap_q[k] = sext(sample_q[history[index]][e], 8);
                end
              end
              mu = 4096 - ((delay[b][e] >> 4) & 12'hFFF);
              y_i = farrow_model(tap_i[0], tap_i[1], tap_i[2], tap_i[3], mu);
              y_q = farrow_model(tap_q[0], tap_q[1], tap_q[2], tap_q[3], mu);
              sum_i += (y_i * weight_i[b][e] - y_q * weight_q[b][e]) >>> 9;
              sum_q += (y_i * weight_q[b][e] + y_q * weight_i[b][e]) >>> 9;
            end
          end
          expect_known[start + b + LATENCY] = 1'b1;
          expect_valid[start + b + LATENCY] = 1'b1;
          expect_beam[start + b + LATENCY] = 2'(b);
          expect_i[start + b + LATENCY] = sum_i;
          if (sum_i != 0 || sum_q != 0) begin
            nonzero++;
          end
          expect_q[start + b + LATENCY] = sum_q;
        end
        samples++;
      end else begin
        for (int b = 0; b < BEAMS; b++) begin
          expect_known[start + b + LATENCY] = 1'b1;
          expect_valid[start + b + LATENCY] = 1'b0;
          expect_beam[start + b + LATENCY] = 2'(b);
          expect_i[start + b + LATENCY] = 0;
          expect_q[start + b + LATENCY] = 0;
        end
      end

      // words of period p reach the shadows before any commit that follows them
      for (int slot = 0; slot < 2; slot++) begin
        if (word_valid[p][slot]) begin
          automatic int b = int'(word_addr[p][slot][7:6]);
          automatic int e = int'(word_addr[p][slot][5:3]);
          automatic logic [15:0] data = word_data[p][slot];
          case (word_addr[p][slot][2:0])
            FIELD_D_FRAC: shadow_delay[b][e] = (shadow_delay[b][e] & ~longint'(16'hFFFF)) | longint'(data);
            FIELD_D_INT: begin
              shadow_delay[b][e] = (shadow_delay[b][e] & 16'hFFFF) | (longint'(data[8:0]) << 16);
              shadow_rate[b][e] = sext((shadow_rate[b][e] & 16'hFFFF) | (longint'(data[15]) << 16), 17);
            end
            FIELD_R_LOW: shadow_rate[b][e] = sext(((shadow_rate[b][e] < 0 ? 1 : 0) << 16) | longint'(data), 17);
            FIELD_W_I: shadow_wi[b][e] = sext(longint'(data[11:0]), 12);
            FIELD_W_Q: shadow_wq[b][e] = sext(longint'(data[11:0]), 12);
            FIELD_BEAM_OFF: stopping[b] = 1'b1;
            default: ;
          endcase
        end
      end
      pending = commit_plan[p];
    end
  end

  // drivers: reset, phase, converter samples and the reload bus
  int cycle = 0;
  int period = -1;

  always @(posedge clk_bf) begin
    cycle <= cycle + 1;
    if (cycle < RESET_CYCLES - 1) begin
      phase <= 2'd2;
    end else begin
      phase <= phase + 2'd1;
    end
    if (cycle == RESET_CYCLES - 1) begin
      rst_n <= 1'b1;
    end
    if (rst_n && phase == 2'd3) begin
      period <= period + 1;
      if (period + 2 < PERIODS) begin
        elem_valid <= period_valid[period + 2];
        for (int e = 0; e < E; e++) begin
          elem_data[e*ELEM_W +: ELEM_W] <= period_valid[period + 2] ? {sample_q[period + 2][e], sample_i[period + 2][e]} : '0;
        end
      end
    end
    if (rst_n && phase[0] && period + 1 < PERIODS) begin
      automatic int slot = (phase == 2'd3) ? 0 : 1;
      automatic int p = (phase == 2'd3) ? period + 1 : period;
      reload_valid <= word_valid[p][slot];
      reload_addr <= word_addr[p][slot];
      reload_data <= word_data[p][slot];
      commit <= (slot == 1) ? commit_plan[p] : '0;
    end
  end

  // port check half a cycle after each edge
  always @(negedge clk_bf) begin
    if (cycle < CYCLES && expect_known[cycle]) begin
      checks++;
      if (part_valid !== expect_valid[cycle] || part_beam !== expect_beam[cycle] ||
          longint'($signed(part_i)) != expect_i[cycle] || longint'($signed(part_q)) != expect_q[cycle]) begin
        failures++;
        if (failures <= 10) begin
          $display("mismatch at edge %0d: valid %0b beam %0d i %0d q %0d, expected %0b %0d %0d %0d",
                   cycle, part_valid, part_beam, $signed(part_i), $signed(part_q),
                   expect_valid[cycle], expect_beam[cycle], expect_i[cycle], expect_q[cycle]);
        end
      end
    end else if (rst_n && cycle < CYCLES && (part_valid !== 1'b0 || part_i !== '0 || part_q !== '0)) begin
      failures++;
      if (failures <= 10) begin
        $display("unexpected partial at edge %0d: valid %0b beam %0d i %0d q %0d", cycle, part_valid, part_beam, $signed(part_i), $signed(part_q));
      end
    end
    if (scan_out !== '0) begin
      failures++;
    end
  end

  initial begin
    wait (cycle == 4 * (PERIODS - 8) + RESET_CYCLES);
    $display("commits %0d, disables %0d, element jumps %0d, saturated steps %0d, nonzero partials %0d",
             commits, offs, jumps, clamps, nonzero);
    if (commits < 50 || offs < 8 || jumps < 20 || clamps < 10 || nonzero < 5000) begin
      $display("the plan exercised too little");
      failures++;
    end
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "dbf_part_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
