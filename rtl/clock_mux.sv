module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // select is static (test_mode), so a plain and-or needs no glitch protection
  INVx2_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
