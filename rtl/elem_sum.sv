module elem_sum
  import dbf_pkg::*;
(
  input  logic                                          clk_bf,
  input  logic                                          rst_n,
  input  logic [1:0]                                    phase,
  input  logic                                          sum_valid,
  input  logic [ELEMENTS_PER_PART-1:0][1:0][CONTRIB_W-1:0] contrib,
  output logic [PART_W-1:0]                             part_i,
  output logic [PART_W-1:0]                             part_q,
  output logic [1:0]                                    part_beam,
  output logic                                          part_valid
);

  localparam int PAIRS = (ELEMENTS_PER_PART + 1) / 2;

  // pairs of elements
  logic [PAIRS-1:0][1:0][PART_W-1:0] pair;

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '0;
    end else begin
      for (int k = 0; k < PAIRS; k++) begin
        for (int part = 0; part < 2; part++) begin
          if (2 * k + 1 < ELEMENTS_PER_PART) begin
            pair[k][part] <= PART_W'($signed(contrib[2*k][part])) + PART_W'($signed(contrib[2*k+1][part]));
          end else begin
            pair[k][part] <= PART_W'($signed(contrib[2*k][part]));
          end
        end
      end
    end
  end

  // all elements
  logic [1:0][PART_W-1:0] total;

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      for (int part = 0; part < 2; part++) begin
        logic [PART_W-1:0] sum;
        sum = '0;
        for (int k = 0; k < PAIRS; k++) begin
          sum = sum + pair[k][part];
        end
        total[part] <= sum;
      end
    end
  end

  // port register, beam phase + 2 of the summing cycle
  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      part_i <= '0;
      part_q <= '0;
      part_beam <= '0;
      part_valid <= 1'b0;
    end else begin
      part_i <= total[0];
      part_q <= total[1];
      part_beam <= phase + 2'd2;
      part_valid <= sum_valid;
    end
  end

endmodule
