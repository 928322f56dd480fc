module beam_out
  import dbf_pkg::*;
(
  input  logic                   clk_bf,
  input  logic                   clk_half,
  input  logic                   rst_n,
  input  logic [1:0]             phase,
  input  logic [1:0][PART_W-1:0] beam_rounded,
  input  logic                   beam_rounded_valid,
  output logic [4*BEAM_W-1:0]    beam_data,
  output logic [1:0]             beam_index,
  output logic                   beam_valid
);

  // Beam b of a sample leaves beam_sum in phase b + 2, so the phase in which a word arrives
  // names its beam. Beam 3 replaces beam 1 in the shared register at the edge that sends beam 1.
  logic [1:0][PART_W-1:0] hold_0;
  logic [1:0][PART_W-1:0] hold_odd;
  logic [1:0][PART_W-1:0] hold_2;
  logic                   hold_0_valid;
  logic                   hold_2_valid;

  // capture enables, registered a cycle ahead from the phase before
  logic take_0;
  logic take_odd;
  logic take_2;

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      take_0 <= 1'b0;
      take_odd <= 1'b0;
      take_2 <= 1'b0;
    end else begin
      take_0 <= phase == 2'd1;
      take_odd <= !phase[0];
      take_2 <= phase == 2'd3;
    end
  end

  // The holds are cleared by rst_n because no capture runs while the phase counter is held,
  // and the first words after the reset send them with beam_valid low.
  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      hold_0 <= '0;
      hold_odd <= '0;
      hold_2 <= '0;
    end else begin
      if (take_0) begin
        hold_0 <= beam_rounded;
      end
      if (take_odd) begin
        hold_odd <= beam_rounded;
      end
      if (take_2) begin
        hold_2 <= beam_rounded;
      end
    end
  end

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      hold_0_valid <= 1'b0;
      hold_2_valid <= 1'b0;
    end else begin
      if (take_0) begin
        hold_0_valid <= beam_rounded_valid;
      end
      if (take_2) begin
        hold_2_valid <= beam_rounded_valid;
      end
    end
  end

  // saturation to 16 bits, on the way to the output register
  function automatic logic [BEAM_W-1:0] sat16(logic [PART_W-1:0] value);
    if (!value[PART_W-1] && value[PART_W-2:BEAM_W-1] != '0) begin
      return 16'h7FFF;
    end else if (value[PART_W-1] && value[PART_W-2:BEAM_W-1] != '1) begin
      return 16'h8000;
    end
    return value[BEAM_W-1:0];
  endfunction

  logic [1:0][PART_W-1:0] lower;

  assign lower = phase[1] ? hold_2 : hold_0;

  // output registers, beams 0 and 1 on the phase-2 edge and beams 2 and 3 on the phase-0 edge
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      beam_data <= '0;
      beam_index <= '0;
      beam_valid <= 1'b0;
    end else begin
      beam_data <= {sat16(hold_odd[1]), sat16(hold_odd[0]), sat16(lower[1]), sat16(lower[0])};
      beam_index <= phase[1] ? 2'd2 : 2'd0;
      beam_valid <= phase[1] ? hold_2_valid : hold_0_valid;
    end
  end

endmodule
