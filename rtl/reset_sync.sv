module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst,
  output logic port_rst
);

  logic first_qn;
  logic sync_rst;
  logic logic_rst;

  // the kit flop stores !D on QN, SETN forces QN to 0 and RESETN forces it to 1
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (rst_n_in),
    .RESETN (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .SETN   (1'b1),
    .RESETN (rst_n_in),
    .QN     (sync_rst)
  );

  always_ff @(posedge clk) begin
    logic_rst <= sync_rst;
  end

  assign rst = logic_rst & ~test_mode;
  assign port_rst = (sync_rst | logic_rst) & ~test_mode;

endmodule
