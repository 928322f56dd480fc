module part_write
  import dbf_pkg::*;
(
  input  logic                                       clk_qtr,
  input  logic                                       rst_n,
  input  logic [ELEM_BUS_W-1:0]                      elem_data,
  input  logic                                       elem_valid,
  output logic                                       sample_valid,
  output logic [INDEX_W-1:0]                         write_index,
  output logic [FILL_W-1:0]                          fill,
  output logic                                       write_enable,
  output logic [RAM_ADDR_W-1:0]                      write_address,
  output logic [ELEMENTS_PER_PART-1:0][RAM_DATA_W-1:0] write_data,
  output logic [RAM_DATA_W-1:0]                      write_mask
);

  localparam logic [FILL_W-1:0] FILL_FULL = FILL_W'(1 << INDEX_W);

  // sample index, fill count and period valid
  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      write_index <= '0;
      fill <= '0;
    end else begin
      sample_valid <= elem_valid;
      if (elem_valid) begin
        write_index <= write_index + 1'b1;
        if (fill != FILL_FULL) begin
          fill <= fill + 1'b1;
        end
      end
    end
  end

  // write port, low half for an even index
  assign write_enable = elem_valid;
  assign write_address = write_index[INDEX_W-1:1];
  assign write_mask = write_index[0] ? {{ELEM_W{1'b1}}, {ELEM_W{1'b0}}} : {{ELEM_W{1'b0}}, {ELEM_W{1'b1}}};

  always_comb begin
    for (int e = 0; e < ELEMENTS_PER_PART; e++) begin
      write_data[e] = {2{elem_data[e*ELEM_W +: ELEM_W]}};
    end
  end

endmodule
