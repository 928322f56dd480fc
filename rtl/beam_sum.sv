module beam_sum
  import dbf_pkg::*;
(
  input  logic                         clk_bf,
  input  logic                         rst_n,
  input  logic [PARTS-1:0][PART_W-1:0] part_i,
  input  logic [PARTS-1:0][PART_W-1:0] part_q,
  input  logic [PARTS-1:0][1:0]        part_beam,
  input  logic [PARTS-1:0]             part_valid,
  output logic [2*BEAM_W-1:0]          beam_word,
  output logic                         beam_valid
);

  localparam int SUM_W = PART_W + 2;
  localparam logic signed [SUM_W-1:0] ROUND = SUM_W'(2);
  localparam logic signed [SUM_W-1:0] BEAM_MAX = SUM_W'(32767);
  localparam logic signed [SUM_W-1:0] BEAM_MIN = -SUM_W'(32768);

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

  // the four partitions step in lockstep
  for (genvar p = 1; p < PARTS; p++) begin : g_lockstep
    assert property (@(posedge clk_bf)
                     first_valid[p] == first_valid[0] && first_beam[p] == first_beam[0])
      else $error("beam_sum: partition %0d out of step with partition 0", p);
  end

  // sum of the partials
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;
  logic                    sum_valid;

  always_ff @(posedge clk_bf) begin
    logic signed [SUM_W-1:0] total_i;
    logic signed [SUM_W-1:0] total_q;
    total_i = '0;
    total_q = '0;
    for (int p = 0; p < PARTS; p++) begin
      total_i = total_i + SUM_W'($signed(first_i[p]));
      total_q = total_q + SUM_W'($signed(first_q[p]));
    end
    sum_i <= total_i;
    sum_q <= total_q;
  end

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= first_valid[0];
    end
  end

  // rounding and saturation
  function automatic logic [BEAM_W-1:0] round_saturate(logic signed [SUM_W-1:0] sum);
    logic signed [SUM_W-1:0] rounded;
    rounded = (sum + ROUND) >>> 2;
    if (rounded > BEAM_MAX) begin
      return 16'h7FFF;
    end else if (rounded < BEAM_MIN) begin
      return 16'h8000;
    end
    return rounded[BEAM_W-1:0];
  endfunction

  always_ff @(posedge clk_bf) begin
    beam_word <= {round_saturate(sum_q), round_saturate(sum_i)};
  end

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
    end else begin
      beam_valid <= sum_valid;
    end
  end

endmodule
