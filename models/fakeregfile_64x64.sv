`timescale 1ns/1ps

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];

  // the read register powers up undefined like the macro's output. A
  // two-state simulator gets a random word here instead of its own fill,
  // because a fill of all ones equals a free-mask row with every slot free
  // and so hides a read that never takes place.
  initial begin
    rdata_out = 'x;
    if (!$isunknown(rdata_out)) begin
      rdata_out = {$urandom, $urandom};
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the row written at the same edge returns the old row
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
