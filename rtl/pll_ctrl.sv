module pll_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       pll_req,
  input  logic       pll_write,
  input  logic [6:0] pll_wdata,
  output logic       pll_ack,
  output logic [6:0] pll_rdata,
  output logic       pll_en,
  output logic [5:0] pll_fbdiv
);

  localparam logic [5:0] FBDIV_RESET = 6'd8;

  logic req_s;
  logic take;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (pll_req),
    .q   (req_s)
  );

  assign take = req_s & ~pll_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      pll_ack <= 1'b0;
    end else begin
      pll_ack <= req_s;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pll_en <= 1'b0;
      pll_fbdiv <= FBDIV_RESET;
    end else if (take & pll_write) begin
      pll_en <= pll_wdata[0];
      pll_fbdiv <= pll_wdata[6:1];
    end
  end

  assign pll_rdata = {pll_fbdiv, pll_en};

endmodule
