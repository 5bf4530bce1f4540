module depcheck #(
  parameter int ENTRIES = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 admit_valid,
  input  logic [127:0]         admit_desc,
  output logic                 entry_free,

  output logic                 payload_write,
  output logic [5:0]           payload_index,
  output logic [127:0]         payload_data,
  output logic                 admit_out_valid,
  output logic [19:0]          admit_out_start,
  output logic [20:0]          admit_out_end,

  input  logic [ENTRIES-1:0]   clear,
  input  logic [3:0]           done_valid,
  input  logic [11:0]          done_pe,
  input  logic [3:0]           credit,
  output logic                 select_valid,
  output logic [5:0]           select_index,
  output logic [1:0]           select_type,
  output logic [ENTRIES-1:0]   record_keep,

  input  logic [5:0]           read_index,
  output logic [19:0]          read_in0_start,
  output logic [6:0]           read_in0_length,
  output logic                 read_in1_used,
  output logic [3:0]           read_in0_slots,
  output logic [3:0]           read_in1_slots,
  output logic [3:0]           read_out_slots,
  output logic                 read_waker_valid,
  output logic [2:0]           read_waker_pe,

  input  logic                 assign_valid,
  input  logic [5:0]           assign_index,
  input  logic [4:0]           assign_pe,
  input  logic                 cancel_valid,
  input  logic [5:0]           cancel_index,
  input  logic [3:0]           sent_valid,
  input  logic [23:0]          sent_tag,

  output logic [ENTRIES-1:0]   running,
  output logic [ENTRIES*5-1:0] entry_pe
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // upper triangle of the age matrix
  function automatic int pair_index(input int a, input int b);
    return a * ENTRIES - a * (a + 1) / 2 + (b - a - 1);
  endfunction

  function automatic logic overlap(input logic [19:0] a_start, input logic [20:0] a_end,
                                   input logic [19:0] b_start, input logic [20:0] b_end);
    return ({1'b0, a_start} < b_end) & ({1'b0, b_start} < a_end);
  endfunction

  function automatic logic [20:0] range_end(input logic [19:0] start, input logic [6:0] length_less_one);
    return {1'b0, start} + {14'd0, length_less_one} + 21'd1;
  endfunction

  // entry state
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] issued;
  logic [ENTRIES-1:0] woken;
  logic [ENTRIES-1:0] overwritten;
  logic [ENTRIES-1:0] dependency [ENTRIES];
  logic [PAIRS-1:0]   age;
  logic [3:0]         passes [ENTRIES];
  logic [4:0]         pe_of [ENTRIES];
  logic [ENTRIES-1:0] waker_valid;
  logic [2:0]         waker_pe [ENTRIES];

  // entry ranges, written only at admission
  logic [19:0] in0_start [ENTRIES];
  logic [20:0] in0_end [ENTRIES];
  logic [19:0] in1_start [ENTRIES];
  logic [20:0] in1_end [ENTRIES];
  logic        in1_used [ENTRIES];
  logic [19:0] out_start [ENTRIES];
  logic [20:0] out_end [ENTRIES];
  logic [1:0]  task_type [ENTRIES];
  logic [11:0] slots [ENTRIES];

  // admission register (A1)
  logic               a1_valid;
  logic [ENTRIES-1:0] a1_target;
  logic [5:0]         a1_index;
  logic [127:0]       a1_desc;
  logic [20:0]        a1_in0_end;
  logic [20:0]        a1_in1_end;
  logic [20:0]        a1_out_end;
  logic               a1_clk;

  logic [ENTRIES-1:0] free_avail;
  logic [ENTRIES-1:0] free_pick;
  logic [5:0]         free_index;

  logic [ENTRIES-1:0] admit_entry;
  logic [ENTRIES-1:0] hazard;
  logic [ENTRIES-1:0] waw_now;

  logic [ENTRIES-1:0] row_zero;
  logic [ENTRIES-1:0] wake;
  logic [ENTRIES-1:0] eligible_starved;
  logic [ENTRIES-1:0] eligible_woken;
  logic [ENTRIES-1:0] eligible_plain;
  logic [ENTRIES-1:0] oldest_starved;
  logic [ENTRIES-1:0] oldest_woken;
  logic [ENTRIES-1:0] oldest_plain;
  logic [ENTRIES-1:0] selected;
  logic               woken_selected;

  logic [ENTRIES-1:0] cancel_entry;
  logic [ENTRIES-1:0] sent_entry;
  logic [ENTRIES-1:0] assign_entry;

  function automatic logic older(input logic [PAIRS-1:0] ages, input int a, input int b);
    if (a < b) begin
      return ages[pair_index(a, b)];
    end
    return ~ages[pair_index(b, a)];
  endfunction

  function automatic logic [ENTRIES-1:0] oldest(input logic [ENTRIES-1:0] eligible, input logic [PAIRS-1:0] ages);
    logic [ENTRIES-1:0] result;
    for (int i = 0; i < ENTRIES; i++) begin
      result[i] = eligible[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && eligible[j] && older(ages, j, i)) begin
          result[i] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  // A0 free entry, one freed at this edge included
  always_comb begin
    free_avail = (~valid | clear) & ~(a1_valid ? a1_target : '0);
    free_pick = '0;
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free_avail[i]) begin
        free_pick = '0;
        free_pick[i] = 1'b1;
        free_index = 6'(i);
      end
    end
  end

  assign entry_free = |free_avail;

  always_ff @(posedge clk) begin
    if (rst) begin
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= admit_valid;
    end
  end

  clock_gate u_admit_gate (
    .clk     (clk),
    .enable  (admit_valid),
    .scan_en (scan_en),
    .gclk    (a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_target <= free_pick;
    a1_index <= free_index;
    a1_desc <= admit_desc;
    a1_in0_end <= range_end(admit_desc[19:0], admit_desc[26:20]);
    a1_in1_end <= range_end(admit_desc[46:27], admit_desc[53:47]);
    a1_out_end <= range_end(admit_desc[73:54], admit_desc[80:74]);
  end

  // A1 hazard compare
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      logic raw0;
      logic raw1;
      logic war0;
      logic war1;
      logic waw;
      raw0 = overlap(a1_desc[19:0], a1_in0_end, out_start[j], out_end[j]);
      raw1 = a1_desc[81] & overlap(a1_desc[46:27], a1_in1_end, out_start[j], out_end[j]);
      war0 = overlap(a1_desc[73:54], a1_out_end, in0_start[j], in0_end[j]);
      war1 = in1_used[j] & overlap(a1_desc[73:54], a1_out_end, in1_start[j], in1_end[j]);
      waw = overlap(a1_desc[73:54], a1_out_end, out_start[j], out_end[j]);
      hazard[j] = valid[j] & ~clear[j] & (raw0 | raw1 | war0 | war1 | waw);
      waw_now[j] = a1_valid & valid[j] & waw;
    end
  end

  assign admit_entry = a1_valid ? a1_target : '0;

  assign payload_write = a1_valid;
  assign payload_index = a1_index;
  assign payload_data = a1_desc;
  assign admit_out_valid = a1_valid;
  assign admit_out_start = a1_desc[73:54];
  assign admit_out_end = a1_out_end;

  // a later task that writes over this output makes its PE's copy stale
  assign record_keep = ~(overwritten | waw_now);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_ranges
    logic        range_clk;
    logic [19:0] in0_start_q;
    logic [20:0] in0_end_q;
    logic [19:0] in1_start_q;
    logic [20:0] in1_end_q;
    logic        in1_used_q;
    logic [19:0] out_start_q;
    logic [20:0] out_end_q;
    logic [1:0]  type_q;
    logic [11:0] slots_q;

    clock_gate u_range_gate (
      .clk     (clk),
      .enable  (admit_entry[i]),
      .scan_en (scan_en),
      .gclk    (range_clk)
    );

    always_ff @(posedge range_clk) begin
      in0_start_q <= a1_desc[19:0];
      in0_end_q <= a1_in0_end;
      in1_start_q <= a1_desc[46:27];
      in1_end_q <= a1_in1_end;
      in1_used_q <= a1_desc[81];
      out_start_q <= a1_desc[73:54];
      out_end_q <= a1_out_end;
      type_q <= a1_desc[83:82];
      slots_q <= {a1_desc[26:23], a1_desc[53:50], a1_desc[80:77]};
    end

    assign in0_start[i] = in0_start_q;
    assign in0_end[i] = in0_end_q;
    assign in1_start[i] = in1_start_q;
    assign in1_end[i] = in1_end_q;
    assign in1_used[i] = in1_used_q;
    assign out_start[i] = out_start_q;
    assign out_end[i] = out_end_q;
    assign task_type[i] = type_q;
    assign slots[i] = slots_q;
  end

  // E1 selection with the clear applied
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      row_zero[i] = ~|(dependency[i] & ~clear);
    end
  end

  assign wake = waiting & row_zero;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible_starved[i] = ready[i] & ~woken[i] & passes[i][3] & credit[task_type[i]];
      eligible_woken[i] = ((ready[i] & woken[i]) | wake[i]) & credit[task_type[i]];
      eligible_plain[i] = ready[i] & ~woken[i] & ~passes[i][3] & credit[task_type[i]];
    end
  end

  assign oldest_starved = oldest(eligible_starved, age);
  assign oldest_woken = oldest(eligible_woken, age);
  assign oldest_plain = oldest(eligible_plain, age);

  always_comb begin
    if (|eligible_starved) begin
      selected = oldest_starved;
    end else if (|eligible_woken) begin
      selected = oldest_woken;
    end else begin
      selected = oldest_plain;
    end
  end

  assign woken_selected = ~|eligible_starved & |eligible_woken;
  assign select_valid = |selected;

  always_comb begin
    select_index = '0;
    select_type = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      select_index = select_index | (selected[i] ? 6'(i) : 6'd0);
      select_type = select_type | (selected[i] ? task_type[i] : 2'd0);
    end
  end

  // E3 and dispatch events
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      cancel_entry[i] = cancel_valid & (cancel_index == 6'(i));
      assign_entry[i] = assign_valid & (assign_index == 6'(i));
      sent_entry[i] = 1'b0;
      for (int link = 0; link < 4; link++) begin
        sent_entry[i] = sent_entry[i] | (sent_valid[link] & (sent_tag[link*6 +: 6] == 6'(i)));
      end
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      waiting <= '0;
      ready <= '0;
      issued <= '0;
      running <= '0;
      woken <= '0;
      overwritten <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (admit_entry[i]) begin
          valid[i] <= 1'b1;
          waiting[i] <= |hazard;
          ready[i] <= ~|hazard;
          issued[i] <= 1'b0;
          running[i] <= 1'b0;
          woken[i] <= 1'b0;
          overwritten[i] <= 1'b0;
        end else begin
          valid[i] <= valid[i] & ~clear[i];
          waiting[i] <= waiting[i] & ~wake[i];
          ready[i] <= ((ready[i] | wake[i]) & ~selected[i]) | cancel_entry[i];
          issued[i] <= (issued[i] & ~cancel_entry[i] & ~sent_entry[i]) | selected[i];
          running[i] <= (running[i] & ~clear[i]) | sent_entry[i];
          woken[i] <= woken[i] | wake[i];
          overwritten[i] <= overwritten[i] | waw_now[i];
        end
      end
    end
  end

  // dependency matrix
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (admit_entry[i]) begin
        dependency[i] <= hazard;
      end else begin
        dependency[i] <= dependency[i] & ~clear;
      end
    end
  end

  // age order
  always_ff @(posedge clk) begin
    for (int a = 0; a < ENTRIES; a++) begin
      for (int b = a + 1; b < ENTRIES; b++) begin
        if (admit_entry[b]) begin
          age[pair_index(a, b)] <= 1'b1;
        end else if (admit_entry[a]) begin
          age[pair_index(a, b)] <= 1'b0;
        end
      end
    end
  end

  // passes by woken tasks
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (admit_entry[i]) begin
        passes[i] <= '0;
      end else if (eligible_plain[i] & woken_selected) begin
        passes[i] <= passes[i] + 4'd1;
      end
    end
  end

  // PE of the task's type whose completion woke it
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (admit_entry[i]) begin
        waker_valid[i] <= 1'b0;
      end else if (wake[i]) begin
        waker_valid[i] <= done_valid[task_type[i]];
        waker_pe[i] <= done_pe[task_type[i]*3 +: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (assign_entry[i]) begin
        pe_of[i] <= assign_pe;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_pe[i*5 +: 5] = pe_of[i];
    end
  end

  // E2 read of the selected entry
  always_comb begin
    read_in0_start = '0;
    read_in0_length = '0;
    read_in1_used = 1'b0;
    read_in0_slots = '0;
    read_in1_slots = '0;
    read_out_slots = '0;
    read_waker_valid = 1'b0;
    read_waker_pe = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_index == 6'(i)) begin
        read_in0_start = in0_start[i];
        read_in0_length = 7'(in0_end[i][7:0] - in0_start[i][7:0] - 8'd1);
        read_in1_used = in1_used[i];
        read_in0_slots = slots[i][11:8];
        read_in1_slots = slots[i][7:4];
        read_out_slots = slots[i][3:0];
        read_waker_valid = waker_valid[i];
        read_waker_pe = waker_pe[i];
      end
    end
  end

  // checks
  logic [ENTRIES-1:0] expected_row;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      int n_in0_start;
      int n_in0_length;
      int n_in1_start;
      int n_in1_length;
      int n_out_start;
      int n_out_length;
      int e_in0_start;
      int e_in0_length;
      int e_in1_start;
      int e_in1_length;
      int e_out_start;
      int e_out_length;
      n_in0_start = int'(a1_desc[19:0]);
      n_in0_length = int'(a1_desc[26:20]) + 1;
      n_in1_start = int'(a1_desc[46:27]);
      n_in1_length = int'(a1_desc[53:47]) + 1;
      n_out_start = int'(a1_desc[73:54]);
      n_out_length = int'(a1_desc[80:74]) + 1;
      e_in0_start = int'(in0_start[j]);
      e_in0_length = int'(in0_end[j]) - e_in0_start;
      e_in1_start = int'(in1_start[j]);
      e_in1_length = int'(in1_end[j]) - e_in1_start;
      e_out_start = int'(out_start[j]);
      e_out_length = int'(out_end[j]) - e_out_start;
      expected_row[j] = valid[j] & ~clear[j] & (
          (n_in0_start < e_out_start + e_out_length && e_out_start < n_in0_start + n_in0_length)
        | (a1_desc[81] && n_in1_start < e_out_start + e_out_length && e_out_start < n_in1_start + n_in1_length)
        | (n_out_start < e_in0_start + e_in0_length && e_in0_start < n_out_start + n_out_length)
        | (in1_used[j] && n_out_start < e_in1_start + e_in1_length && e_in1_start < n_out_start + n_out_length)
        | (n_out_start < e_out_start + e_out_length && e_out_start < n_out_start + n_out_length));
    end
  end

  // the dependency row is written in the admitting cycle
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row_check
    assert property (@(posedge clk) disable iff (rst)
        admit_entry[i] |=> (dependency[i] == $past(expected_row)) & (ready[i] == ~|$past(expected_row)))
      else $error("depcheck: row of entry %0d differs from the hazards at admission", i);
  end

  assert property (@(posedge clk) disable iff (rst) a1_valid |-> ~|(a1_target & valid))
    else $error("depcheck: admission into an entry in flight");

  assert property (@(posedge clk) disable iff (rst) $onehot0(selected) & ~|(selected & ~(ready | wake)))
    else $error("depcheck: selection of more than one task or of a task not ready");

  assert property (@(posedge clk) disable iff (rst) ~|(clear & ~running))
    else $error("depcheck: completion of an entry not running");

  assert property (@(posedge clk) disable iff (rst) ~|(sent_entry & ~issued) & ~|(cancel_entry & ~issued))
    else $error("depcheck: dispatch or cancel of an entry not issued");

endmodule
