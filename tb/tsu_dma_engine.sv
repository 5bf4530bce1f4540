module tsu_dma_engine
  import tsu_bench_pkg::*;
(
  input  logic        clk,
  input  logic        active,
  input  logic        disp_rst_n,
  input  logic        dma_valid,
  input  logic [95:0] dma_cmd,
  input  int          ready_percent,
  input  int          delay,
  output logic        dma_ready,
  output logic        deliver_valid,
  output logic [95:0] deliver_cmd
);

  localparam int DEPTH = 256;

  logic [95:0] queued_cmd [DEPTH];
  int queued_due [DEPTH];
  int head;
  int tail;

  initial begin
    head = 0;
    tail = 0;
    dma_ready = 0;
    deliver_valid = 0;
    deliver_cmd = '0;
  end

  // commands are delivered in order, one a cycle, delay cycles after they are taken
  always @(negedge clk) begin
    logic ready;
    ready = active && int'($urandom_range(99)) < ready_percent;
    deliver_valid <= 0;
    if (!disp_rst_n || !active) begin
      head <= 0;
      tail <= 0;
    end else begin
      if (head != tail && queued_due[head % DEPTH] <= cycle) begin
        deliver_valid <= 1;
        deliver_cmd <= queued_cmd[head % DEPTH];
        head <= head + 1;
      end
      if (tail - head >= DEPTH - 1)
        ready = 0;
      if (dma_valid && ready) begin
        queued_cmd[tail % DEPTH] <= dma_cmd;
        queued_due[tail % DEPTH] <= cycle + delay;
        tail <= tail + 1;
      end
    end
    dma_ready <= ready;
  end

endmodule
