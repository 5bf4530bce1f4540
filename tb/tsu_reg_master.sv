module tsu_reg_master
  import tsu_bench_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  output logic [31:0] enable_allowed,
  output logic        busy
);

  localparam int ACK_LIMIT = 4000;

  logic [31:0] enable_committed;
  logic [31:0] enable_pending;
  logic pending;
  bit armed;
  int reset_cycles;
  int accesses;

  assign enable_allowed = enable_committed | (pending ? enable_pending : 32'h0);

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    enable_committed = '1;
    enable_pending = '0;
    pending = 0;
    busy = 0;
    armed = 0;
    reset_cycles = 0;
    accesses = 0;
  end

  // register domain reset: PE_ENABLE returns to all ones, and reg_ack must stay low
  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      reset_cycles <= reset_cycles + 1;
      enable_committed <= '1;
      pending <= 0;
      armed <= 1;
      if (reset_cycles >= 2 && reg_ack)
        fail($sformatf("reg_ack is high %0d register cycles into a register domain reset", reset_cycles));
    end else begin
      reset_cycles <= 0;
      if (armed && !busy && reg_ack)
        fail("reg_ack is high with no register access in progress");
    end
  end

  // request raised at a falling edge and left standing
  task automatic hold_request(input bit write, input logic [9:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    busy = 1;
    accesses++;
    reg_req <= 1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
  endtask

  // the request falls with the reset, and the idle bus then carries a write
  // that the block must never take
  task automatic drop_request(input logic [31:0] idle_data);
    reg_req <= 0;
    reg_write <= 1;
    reg_wdata <= idle_data;
    busy = 0;
  endtask

  // one four-phase access; abandoned gives 1 when a register domain reset cut it off
  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit abandoned);
    int waited;
    abandoned = 0;
    read_data = '0;
    hold_request(write, address, data);
    if (write && address == REG_PE_ENABLE) begin
      enable_pending <= data;
      pending <= 1;
    end
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n)
        abandoned = 1;
      if (waited > ACK_LIMIT)
        fail($sformatf("no reg_ack for the %s of address %h after %0d register cycles",
                       write ? "write" : "read", address, ACK_LIMIT));
    end while (!reg_ack && !abandoned);
    read_data = reg_rdata;
    if (!abandoned && write && address == REG_PE_ENABLE) begin
      enable_committed <= data;
      pending <= 0;
    end
    reg_req <= 0;
    reg_write <= 0;
    reg_addr <= '0;
    reg_wdata <= '0;
    waited = 0;
    while (reg_ack && !abandoned) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT)
        fail($sformatf("reg_ack stays high after the request for address %h fell", address));
    end
    busy = 0;
  endtask

  task automatic write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit abandoned;
    access(1, address, data, ignored, abandoned);
    if (abandoned)
      fail($sformatf("the write of address %h was cut off by a register domain reset", address));
  endtask

  task automatic read(input logic [9:0] address, output logic [31:0] data);
    bit abandoned;
    access(0, address, 0, data, abandoned);
    if (abandoned)
      fail($sformatf("the read of address %h was cut off by a register domain reset", address));
  endtask

endmodule
