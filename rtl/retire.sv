module retire #(
  parameter int ENTRIES = 32
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [3:0]           cmpl_valid,
  input  logic [47:0]          cmpl_data,

  input  logic [ENTRIES-1:0]   running,
  input  logic [ENTRIES*5-1:0] entry_pe,
  input  logic [ENTRIES-1:0]   record_keep,

  output logic [ENTRIES-1:0]   clear,
  output logic [3:0]           done_valid,
  output logic [11:0]          done_pe,
  output logic [3:0]           done_keep,
  output logic [15:0]          stale_count
);

  logic [3:0]  completion_valid;
  logic [5:0]  completion_tag [4];
  logic [2:0]  completion_pe [4];
  logic [3:0]  stale;
  logic [3:0]  stale_seen;
  logic [2:0]  stale_added;
  logic [16:0] stale_sum;

  // east input register (E0)
  always_ff @(posedge clk) begin
    if (rst) begin
      completion_valid <= '0;
    end else begin
      completion_valid <= cmpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < 4; link++) begin
      completion_tag[link] <= cmpl_data[link*12 +: 6];
      completion_pe[link] <= cmpl_data[link*12 + 6 +: 3];
    end
  end

  // E1: a completion counts only for an entry running on that link's PE
  always_comb begin
    clear = '0;
    done_valid = '0;
    done_keep = '0;
    for (int link = 0; link < 4; link++) begin
      done_pe[link*3 +: 3] = completion_pe[link];
      for (int i = 0; i < ENTRIES; i++) begin
        if (completion_valid[link] & (completion_tag[link] == 6'(i)) & running[i]
            & (entry_pe[i*5 +: 5] == {2'(link), completion_pe[link]})) begin
          clear[i] = 1'b1;
          done_valid[link] = 1'b1;
          done_keep[link] = record_keep[i];
        end
      end
    end
  end

  assign stale = completion_valid & ~done_valid;

  // stale completions, counted one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      stale_seen <= '0;
    end else begin
      stale_seen <= stale;
    end
  end

  assign stale_added = {2'd0, stale_seen[0]} + {2'd0, stale_seen[1]} + {2'd0, stale_seen[2]} + {2'd0, stale_seen[3]};
  assign stale_sum = {1'b0, stale_count} + {14'd0, stale_added};

  always_ff @(posedge clk) begin
    if (rst) begin
      stale_count <= '0;
    end else if (stale_sum[16]) begin
      stale_count <= '1;
    end else begin
      stale_count <= stale_sum[15:0];
    end
  end

endmodule
