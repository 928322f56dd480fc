module delay_acc
  import dbf_pkg::*;
(
  input  logic                                                 rst_n,
  input  logic [1:0]                                           phase,
  input  logic [BEAMS-1:0]                                     clk_delay,
  input  logic [BEAMS-1:0]                                     clk_rate,
  input  logic                                                 step_commit,
  input  logic                                                 step_fresh,
  input  logic [BEAMS-1:0][ELEMENTS_PER_PART-1:0][DELAY_W-1:0] shadow_delay,
  input  logic [BEAMS-1:0][ELEMENTS_PER_PART-1:0][RATE_W-1:0]  shadow_rate,
  output logic [ELEMENTS_PER_PART-1:0][DELAY_W-1:0]            step_delay,
  output logic [ELEMENTS_PER_PART-1:0][DELAY_INT_W-1:0]        read_delay_int,
  output logic [ELEMENTS_PER_PART-1:0][1:0]                    read_step,
  output logic [ELEMENTS_PER_PART-1:0]                         read_refill
);

  localparam int SUM_W = DELAY_W + 1;
  localparam logic signed [SUM_W-1:0] SUM_MIN = {1'b0, D_MIN};
  localparam logic signed [SUM_W-1:0] SUM_MAX = {1'b0, D_MAX};
  localparam logic [1:0] REFILL_PERIODS = 2'd3;

  // running banks, one clock gate each per beam
  logic [BEAMS-1:0][ELEMENTS_PER_PART-1:0][DELAY_W-1:0] delay;
  logic [BEAMS-1:0][ELEMENTS_PER_PART-1:0][1:0]         step_kind;
  logic [BEAMS-1:0][ELEMENTS_PER_PART-1:0][1:0]         refill;
  logic [BEAMS-1:0][ELEMENTS_PER_PART-1:0][RATE_W-1:0]  rate;

  logic [ELEMENTS_PER_PART-1:0][DELAY_W-1:0] delay_next;
  logic [ELEMENTS_PER_PART-1:0][1:0]         step_kind_next;
  logic [ELEMENTS_PER_PART-1:0][1:0]         refill_next;

  // step of beam phase + 1, one adder per element
  logic [1:0] step_beam;

  assign step_beam = phase + 2'd1;

  always_comb begin
    for (int e = 0; e < ELEMENTS_PER_PART; e++) begin
      logic [DELAY_W-1:0]       current;
      logic [DELAY_W-1:0]       committed;
      logic signed [SUM_W-1:0]  sum;
      logic [DELAY_W-1:0]       stepped;
      logic                     clamped;
      logic [1:0]               int_change;
      logic [1:0]               step_code;
      logic signed [DELAY_INT_W:0] commit_change;
      logic                     jump;
      logic [1:0]               commit_code;

      current = delay[step_beam][e];
      committed = shadow_delay[step_beam][e];
      step_delay[e] = current;

      // accumulate and saturate
      sum = $signed({1'b0, current}) + SUM_W'($signed(rate[step_beam][e]));
      clamped = 1'b1;
      if (sum < SUM_MIN) begin
        stepped = D_MIN;
      end else if (sum > SUM_MAX) begin
        stepped = D_MAX;
      end else begin
        stepped = sum[DELAY_W-1:0];
        clamped = 1'b0;
      end

      // a saturated step never changes the integer delay
      int_change = sum[DELAY_FRAC_W+1:DELAY_FRAC_W] - current[DELAY_FRAC_W+1:DELAY_FRAC_W];
      if (clamped || int_change == 2'd0) begin
        step_code = STEP_HOLD;
      end else if (int_change == 2'd1) begin
        step_code = STEP_RISE;
      end else begin
        step_code = STEP_FALL;
      end

      // jump detection on a commit
      commit_change = $signed({1'b0, committed[DELAY_W-1:DELAY_FRAC_W]})
                    - $signed({1'b0, current[DELAY_W-1:DELAY_FRAC_W]});
      jump = step_fresh || commit_change > 1 || commit_change < -1;
      if (jump) begin
        commit_code = STEP_JUMP;
      end else if (commit_change == 1) begin
        commit_code = STEP_RISE;
      end else if (commit_change == 0) begin
        commit_code = STEP_HOLD;
      end else begin
        commit_code = STEP_FALL;
      end

      if (step_commit) begin
        delay_next[e] = committed;
        step_kind_next[e] = commit_code;
      end else begin
        delay_next[e] = stepped;
        step_kind_next[e] = step_code;
      end

      if (step_commit && jump) begin
        refill_next[e] = REFILL_PERIODS;
      end else if (refill[step_beam][e] != 2'd0) begin
        refill_next[e] = refill[step_beam][e] - 2'd1;
      end else begin
        refill_next[e] = 2'd0;
      end
    end
  end

  for (genvar b = 0; b < BEAMS; b++) begin : g_bank
    logic [ELEMENTS_PER_PART-1:0][DELAY_W-1:0] delay_bank;
    logic [ELEMENTS_PER_PART-1:0][1:0]         step_kind_bank;
    logic [ELEMENTS_PER_PART-1:0][1:0]         refill_bank;
    logic [ELEMENTS_PER_PART-1:0][RATE_W-1:0]  rate_bank;

    always_ff @(posedge clk_delay[b] or negedge rst_n) begin
      if (!rst_n) begin
        delay_bank <= '0;
        step_kind_bank <= '0;
        refill_bank <= '0;
      end else begin
        delay_bank <= delay_next;
        step_kind_bank <= step_kind_next;
        refill_bank <= refill_next;
      end
    end

    always_ff @(posedge clk_rate[b] or negedge rst_n) begin
      if (!rst_n) begin
        rate_bank <= '0;
      end else begin
        rate_bank <= shadow_rate[b];
      end
    end

    assign delay[b] = delay_bank;
    assign step_kind[b] = step_kind_bank;
    assign refill[b] = refill_bank;
    assign rate[b] = rate_bank;
  end

  // values of beam phase for its read
  always_comb begin
    for (int e = 0; e < ELEMENTS_PER_PART; e++) begin
      read_delay_int[e] = delay[phase][e][DELAY_W-1:DELAY_FRAC_W];
      read_step[e] = step_kind[phase][e];
      read_refill[e] = refill[phase][e] != 2'd0;
    end
  end

endmodule
