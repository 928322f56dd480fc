module sg13g2_inv_2 (
  input wire A,
  output wire Y
);

  assign Y = ~A;

endmodule
