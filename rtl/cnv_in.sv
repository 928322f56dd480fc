module cnv_in
  import dbf_pkg::*;
(
  input  logic             clk_qtr,
  input  logic             rst_n,
  input  logic [CNV_W-1:0] cnv_data,
  input  logic             cnv_valid,
  output logic [CNV_W-1:0] elem_data,
  output logic [PARTS-1:0] elem_valid,
  output logic             next_valid
);

  always_ff @(posedge clk_qtr) begin
    elem_data <= cnv_data;
  end

  // one valid register for each partition and one for the steering engine
  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      elem_valid <= '0;
      next_valid <= 1'b0;
    end else begin
      elem_valid <= {PARTS{cnv_valid}};
      next_valid <= cnv_valid;
    end
  end

endmodule
