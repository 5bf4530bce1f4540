module retire #(
  parameter int ENTRIES = 32
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [3:0]           cmpl_valid,
  input  logic [47:0]          cmpl_data,

  input  logic [3:0]           sent_valid,
  input  logic [23:0]          sent_tag,
  input  logic [11:0]          sent_pe,
  input  logic [ENTRIES-1:0]   record_keep,
  input  logic [31:0]          record_lost,

  output logic [ENTRIES-1:0]   wake_clear,
  output logic [ENTRIES-1:0]   clear,
  output logic                 any_stale,
  output logic [3:0]           arrive_valid,
  output logic [3:0]           stale_kept,
  output logic [4*ENTRIES-1:0] tag_hits,
  output logic [3:0]           done_valid,
  output logic [11:0]          done_pe,
  output logic [3:0]           done_keep,
  output logic [15:0]          stale_count
);

  localparam int PES = 32;

  logic [3:0]  completion_valid;
  logic [5:0]  completion_tag [4];
  logic [2:0]  completion_pe [4];
  logic [3:0]  stale;
  logic [3:0]  stale_seen;
  logic [2:0]  stale_added;
  logic [16:0] stale_sum;

  // task that each PE runs, from its dispatch handshake to its completion
  logic [PES-1:0] pe_running;
  logic [5:0]     pe_task [PES];
  logic [PES-1:0] sent_pe_hit;
  logic [PES-1:0] done_pe_hit;

  logic [ENTRIES-1:0] tag_hit [4];

  // dispatch handshakes, applied one cycle later
  logic [3:0]  sent_seen;
  logic [5:0]  sent_seen_tag [4];
  logic [2:0]  sent_seen_pe [4];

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

  // raw tag decode, before the check
  always_comb begin
    wake_clear = '0;
    for (int link = 0; link < 4; link++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        tag_hit[link][i] = completion_tag[link] == 6'(i);
      end
      wake_clear = wake_clear | (completion_valid[link] ? tag_hit[link] : '0);
    end
  end

  // E1 check against the PE's own task, beside the decode
  // the tag is compared with the task of each PE of the link, and the PE
  // field only selects the result
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      logic [7:0] task_match;
      for (int k = 0; k < 8; k++) begin
        task_match[k] = pe_running[link*8 + k] & (pe_task[link*8 + k] == completion_tag[link]);
      end
      done_valid[link] = completion_valid[link] & task_match[completion_pe[link]];
      done_pe[link*3 +: 3] = completion_pe[link];
      done_keep[link] = |(tag_hit[link] & record_keep) & ~record_lost[{2'(link), completion_pe[link]}];
    end
  end

  always_comb begin
    clear = '0;
    for (int link = 0; link < 4; link++) begin
      clear = clear | (done_valid[link] ? tag_hit[link] : '0);
    end
  end

  assign arrive_valid = completion_valid;
  assign stale = completion_valid & ~done_valid;
  assign any_stale = |stale;

  // a stale tag whose column no checked completion of another link clears
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      stale_kept[link] = stale[link];
      for (int other = 0; other < 4; other++) begin
        if (other != link) begin
          stale_kept[link] = stale_kept[link] & ~(done_valid[other] & (completion_tag[other] == completion_tag[link]));
        end
      end
      tag_hits[link*ENTRIES +: ENTRIES] = tag_hit[link];
    end
  end

  // a PE answers no earlier than the cycle after the handshake, and E0 adds
  // a cycle, so the table is written in time for the completion
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_seen <= '0;
    end else begin
      sent_seen <= sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < 4; link++) begin
      sent_seen_tag[link] <= sent_tag[link*6 +: 6];
      sent_seen_pe[link] <= sent_pe[link*3 +: 3];
    end
  end

  always_comb begin
    sent_pe_hit = '0;
    done_pe_hit = '0;
    for (int link = 0; link < 4; link++) begin
      sent_pe_hit[{2'(link), sent_seen_pe[link]}] = sent_seen[link];
      done_pe_hit[{2'(link), completion_pe[link]}] = done_valid[link];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pe_running <= '0;
    end else begin
      pe_running <= (pe_running & ~done_pe_hit) | sent_pe_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int pe = 0; pe < PES; pe++) begin
      if (sent_pe_hit[pe]) begin
        pe_task[pe] <= sent_seen_tag[pe / 8];
      end
    end
  end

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

  assert property (@(posedge clk) disable iff (rst) ~|(sent_pe_hit & pe_running))
    else $error("retire: task sent to a PE that is still running one");

endmodule
