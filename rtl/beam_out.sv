module beam_out
  import dbf_pkg::*;
(
  input  logic                clk_bf,
  input  logic                clk_half,
  input  logic                rst_n,
  input  logic [1:0]          phase,
  input  logic [2*BEAM_W-1:0] beam_word,
  input  logic                beam_word_valid,
  output logic [4*BEAM_W-1:0] beam_data,
  output logic [1:0]          beam_index,
  output logic                beam_valid
);

  // Beam b of a sample leaves beam_sum in phase b + 2, so the phase in which a word arrives
  // names its beam. Beam 3 replaces beam 1 in the shared register at the edge that sends beam 1.
  logic [2*BEAM_W-1:0] hold_0;
  logic [2*BEAM_W-1:0] hold_odd;
  logic [2*BEAM_W-1:0] hold_2;
  logic                hold_0_valid;
  logic                hold_2_valid;

  always_ff @(posedge clk_bf) begin
    if (phase == 2'd2) begin
      hold_0 <= beam_word;
    end
    if (phase[0]) begin
      hold_odd <= beam_word;
    end
    if (phase == 2'd0) begin
      hold_2 <= beam_word;
    end
  end

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      hold_0_valid <= 1'b0;
      hold_2_valid <= 1'b0;
    end else begin
      if (phase == 2'd2) begin
        hold_0_valid <= beam_word_valid;
      end
      if (phase == 2'd0) begin
        hold_2_valid <= beam_word_valid;
      end
    end
  end

  // output registers, beams 0 and 1 on the phase-2 edge and beams 2 and 3 on the phase-0 edge
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      beam_data <= '0;
      beam_index <= '0;
      beam_valid <= 1'b0;
    end else if (phase[1]) begin
      beam_data <= {hold_odd, hold_2};
      beam_index <= 2'd2;
      beam_valid <= hold_2_valid;
    end else begin
      beam_data <= {hold_odd, hold_0};
      beam_index <= 2'd0;
      beam_valid <= hold_0_valid;
    end
  end

endmodule
