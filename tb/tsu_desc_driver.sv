module tsu_desc_driver
  import tsu_bench_pkg::*;
(
  input  logic         clk,
  input  logic         active,
  input  logic [3:0]   desc_ready,
  input  int           outstanding,
  input  int           outstanding_limit,
  input  int           gap_percent,
  output logic         desc_valid,
  output logic [1:0]   desc_carrier,
  output logic [127:0] desc_data
);

  int waiting [4][MAX_TASKS];
  int head [4];
  int tail [4];
  int turn;

  initial begin
    for (int carrier = 0; carrier < 4; carrier++) begin
      head[carrier] = 0;
      tail[carrier] = 0;
    end
    turn = 0;
    desc_valid = 0;
    desc_carrier = '0;
    desc_data = '0;
  end

  task automatic push(input int id);
    int carrier;
    carrier = carrier_of(id);
    waiting[carrier][tail[carrier] % MAX_TASKS] = id;
    tail[carrier] = tail[carrier] + 1;
  endtask

  function automatic int pending();
    int total;
    total = 0;
    for (int carrier = 0; carrier < 4; carrier++)
      total += tail[carrier] - head[carrier];
    return total;
  endfunction

  // offer a head descriptor, preferring carriers whose queue has room
  always @(negedge clk) begin
    int choice;
    int fallback;
    int carrier;
    choice = -1;
    fallback = -1;
    for (int step = 0; step < 4; step++) begin
      carrier = (turn + step) % 4;
      if (head[carrier] != tail[carrier]) begin
        if (fallback < 0)
          fallback = carrier;
        if (choice < 0 && desc_ready[carrier])
          choice = carrier;
      end
    end
    if (choice < 0)
      choice = fallback;
    if (!active || choice < 0 || outstanding >= outstanding_limit || int'($urandom_range(99)) < gap_percent) begin
      desc_valid <= 0;
      desc_carrier <= '0;
      desc_data <= '0;
    end else begin
      desc_valid <= 1;
      desc_carrier <= choice[1:0];
      desc_data <= descriptor(waiting[choice][head[choice] % MAX_TASKS]);
      if (desc_ready[choice]) begin
        head[choice] <= head[choice] + 1;
        turn <= (choice + 1) % 4;
      end
    end
  end

endmodule
