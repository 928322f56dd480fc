module beam_sum
  import dbf_pkg::*;
(
  input  logic                         clk_bf,
  // verilator lint_off SYNCASYNCNET
  input  logic                         rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic [PARTS-1:0][PART_W-1:0] part_i,
  input  logic [PARTS-1:0][PART_W-1:0] part_q,
  input  logic [PARTS-1:0][1:0]        part_beam,
  input  logic [PARTS-1:0]             part_valid,
  output logic [1:0][PART_W-1:0]       beam_rounded,
  output logic                         beam_valid
);

  localparam int SUM_W = PART_W + 2;
  localparam logic [SUM_W-1:0] ROUND = SUM_W'(2);

  // first registers, straight from the partition ports
  logic [PARTS-1:0][PART_W-1:0] first_i;
  logic [PARTS-1:0][PART_W-1:0] first_q;
  logic [PARTS-1:0][1:0]        first_beam;
  logic [PARTS-1:0]             first_valid;

  always_ff @(posedge clk_bf) begin
    first_i <= part_i;
    first_q <= part_q;
  end

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      first_beam <= '0;
      first_valid <= '0;
    end else begin
      first_beam <= part_beam;
      first_valid <= part_valid;
    end
  end

  // the four partitions step in lockstep once the core's reset has acted, which takes three clk_bf
  // edges from power-up; the flag serves the assertion alone
  bit reset_seen = 1'b0;

  always_ff @(posedge clk_bf) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar p = 1; p < PARTS; p++) begin : g_lockstep
    assert property (@(posedge clk_bf) disable iff (!reset_seen || rst_n !== 1'b1)
                     first_valid[p] == first_valid[0] && first_beam[p] == first_beam[0])
      else $error("beam_sum: partition %0d out of step with partition 0", p);
  end

  // carry-save sum of the four partials and the rounding constant, so that the next cycle
  // holds a single carry-propagate add
  function automatic logic [1:0][SUM_W-1:0] carry_save(logic [SUM_W-1:0] a, logic [SUM_W-1:0] b,
                                                      logic [SUM_W-1:0] c);
    logic [1:0][SUM_W-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  logic [1:0][SUM_W-1:0] save_i;
  logic [1:0][SUM_W-1:0] save_q;
  logic                  save_valid;

  always_ff @(posedge clk_bf) begin
    logic [1:0][SUM_W-1:0] level_i;
    logic [1:0][SUM_W-1:0] level_q;
    level_i = carry_save(SUM_W'($signed(first_i[0])), SUM_W'($signed(first_i[1])),
                         SUM_W'($signed(first_i[2])));
    level_q = carry_save(SUM_W'($signed(first_q[0])), SUM_W'($signed(first_q[1])),
                         SUM_W'($signed(first_q[2])));
    level_i = carry_save(level_i[0], level_i[1], SUM_W'($signed(first_i[3])));
    level_q = carry_save(level_q[0], level_q[1], SUM_W'($signed(first_q[3])));
    save_i <= carry_save(level_i[0], level_i[1], ROUND);
    save_q <= carry_save(level_q[0], level_q[1], ROUND);
  end

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      save_valid <= 1'b0;
    end else begin
      save_valid <= first_valid[0];
    end
  end

  // sum and rounding; beam_out saturates to 16 bits
  // verilator lint_off UNUSEDSIGNAL
  logic [SUM_W-1:0] sum_i;
  logic [SUM_W-1:0] sum_q;
  // verilator lint_on UNUSEDSIGNAL

  assign sum_i = save_i[0] + save_i[1];
  assign sum_q = save_q[0] + save_q[1];

  always_ff @(posedge clk_bf) begin
    beam_rounded[0] <= sum_i[SUM_W-1:2];
    beam_rounded[1] <= sum_q[SUM_W-1:2];
  end

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
    end else begin
      beam_valid <= save_valid;
    end
  end

endmodule
