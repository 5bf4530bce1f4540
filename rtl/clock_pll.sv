(* blackbox *)
module clock_pll (
  input  logic       REFCLK,
  input  logic       EN,
  input  logic [5:0] FBDIV,
  output logic       CLKOUT,
  output logic       LOCK
);

endmodule
