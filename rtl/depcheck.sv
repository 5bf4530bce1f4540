module depcheck #(
  parameter int ENTRIES = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 admit_offer,
  input  logic                 admit_valid,
  input  logic [127:0]         admit_desc,
  output logic                 entry_free,

  output logic                 payload_write,
  output logic [5:0]           payload_index,
  output logic [127:0]         payload_data,
  output logic                 admit_out_valid,
  output logic [19:0]          admit_out_start,
  output logic [20:0]          admit_out_end,

  input  logic [ENTRIES-1:0]   wake_clear,
  input  logic [ENTRIES-1:0]   clear,
  input  logic                 any_stale,
  input  logic [3:0]           stale_kept,
  input  logic [4*ENTRIES-1:0] tag_hits,
  input  logic [3:0]           done_valid,
  input  logic [11:0]          done_pe,
  input  logic [3:0]           credit,
  output logic [ENTRIES-1:0]   record_keep,

  output logic                 e2_valid,
  output logic [5:0]           e2_index,
  output logic [1:0]           e2_type,
  output logic [19:0]          read_in0_start,
  output logic [6:0]           read_in0_length,
  output logic                 read_in1_used,
  output logic [4:0]           read_length1,
  output logic [4:0]           read_length2,
  output logic [5:0]           read_length12,
  output logic                 read_waker_valid,
  output logic [2:0]           read_waker_pe,

  input  logic                 cancel_valid,
  input  logic [5:0]           cancel_index,
  input  logic [3:0]           sent_valid,
  input  logic [23:0]          sent_tag
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // passes by woken tasks at which a ready task goes ahead of other ready
  // tasks, and ahead of woken tasks
  localparam logic [3:0] STARVED_PASSES = 4'd8;
  localparam logic [3:0] URGENT_PASSES = 4'd13;

  // the admitted ranges are held once a quarter of the window, each copy
  // behind its own clock gate so that synthesis keeps the copies apart
  localparam int QUARTERS = 4;
  localparam int QUARTER_SIZE = (ENTRIES + QUARTERS - 1) / QUARTERS;

  // upper triangle of the age matrix
  function automatic int pair_index(input int a, input int b);
    return a * ENTRIES - a * (a + 1) / 2 + (b - a - 1);
  endfunction

  function automatic logic overlap(input logic [19:0] a_start, input logic [20:0] a_end,
                                   input logic [19:0] b_start, input logic [20:0] b_end);
    return ({1'b0, a_start} < b_end) & ({1'b0, b_start} < a_end);
  endfunction

  // the low seven bits are added first and select the incremented upper part
  function automatic logic [20:0] range_end(input logic [19:0] start, input logic [6:0] length_less_one);
    logic [7:0]  low;
    logic [13:0] high;
    logic [13:0] high_next;
    low = {1'b0, start[6:0]} + {1'b0, length_less_one} + 8'd1;
    high = {1'b0, start[19:7]};
    high_next = high + 14'd1;
    return {low[7] ? high_next : high, low[6:0]};
  endfunction

  // entry state
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] issued;
  logic [ENTRIES-1:0] running;
  logic [ENTRIES-1:0] woken;
  logic [ENTRIES-1:0] woken_last;
  logic [ENTRIES-1:0] overwritten;
  logic [ENTRIES-1:0] dependency [ENTRIES];
  logic [PAIRS-1:0]   age;
  logic [3:0]         passes [ENTRIES];
  logic [ENTRIES-1:0] pass_pending;
  logic [3:0]         passes_now [ENTRIES];
  logic [ENTRIES-1:0] waker_valid;
  logic [2:0]         waker_pe [ENTRIES];

  // entry ranges, written only at admission
  logic [19:0] in0_start [ENTRIES];
  logic [20:0] in0_end [ENTRIES];
  logic [6:0]  in0_length [ENTRIES];
  logic [19:0] in1_start [ENTRIES];
  logic [20:0] in1_end [ENTRIES];
  logic        in1_used [ENTRIES];
  logic [19:0] out_start [ENTRIES];
  logic [20:0] out_end [ENTRIES];
  logic [1:0]  task_type [ENTRIES];
  logic [4:0]  length1 [ENTRIES];
  logic [4:0]  length2 [ENTRIES];
  logic [5:0]  length12 [ENTRIES];

  // admission register (A1)
  logic               a1_valid;
  logic [ENTRIES-1:0] a1_target;
  logic [5:0]         a1_index;
  logic [127:0]       a1_desc;
  logic [20:0]        a1_in0_end;
  logic [20:0]        a1_in1_end;
  logic [20:0]        a1_out_end;
  logic [4:0]         a1_length1;
  logic [4:0]         a1_length2;
  logic [5:0]         a1_length12;
  logic               a1_clk;

  logic [19:0] copy_in0_start [QUARTERS];
  logic [20:0] copy_in0_end [QUARTERS];
  logic [19:0] copy_in1_start [QUARTERS];
  logic [20:0] copy_in1_end [QUARTERS];
  logic        copy_in1_used [QUARTERS];
  logic [19:0] copy_out_start [QUARTERS];
  logic [20:0] copy_out_end [QUARTERS];

  logic [20:0] a0_in0_end;
  logic [20:0] a0_in1_end;
  logic [20:0] a0_out_end;
  logic [4:0]  a0_length1;
  logic [4:0]  a0_length2;

  logic [ENTRIES-1:0] free_now;
  logic [ENTRIES-1:0] free_after;

  logic [ENTRIES-1:0] admit_entry;
  logic [ENTRIES-1:0] hazard_early;
  logic [ENTRIES-1:0] hazard;
  logic               hazard_any;
  logic [ENTRIES-1:0] waw_now;

  // E1
  logic [ENTRIES-1:0] credit_ok;
  logic [ENTRIES-1:0] older_than [ENTRIES];
  logic [ENTRIES-1:0] woken_before [ENTRIES];
  logic [ENTRIES-1:0] row_zero;
  logic [ENTRIES-1:0] stale_column;
  logic [ENTRIES-1:0] stale_row;
  logic [ENTRIES-1:0] wake_early;
  logic [ENTRIES-1:0] wake;
  logic [ENTRIES-1:0] urgent_level;
  logic [ENTRIES-1:0] starved_level;
  logic [ENTRIES-1:0] eligible_bound;
  logic [ENTRIES-1:0] eligible_earlier;
  logic [ENTRIES-1:0] eligible_new;
  logic [ENTRIES-1:0] eligible_starved;
  logic [ENTRIES-1:0] eligible_plain;
  logic [ENTRIES-1:0] oldest_bound;
  logic [ENTRIES-1:0] oldest_earlier;
  logic [ENTRIES-1:0] oldest_new;
  logic [ENTRIES-1:0] oldest_plain;
  logic               any_urgent;
  logic               any_earlier;
  logic               any_new;
  logic               any_bound;
  logic [ENTRIES-1:0] first_choice;
  logic [ENTRIES-1:0] last_choice;
  logic [ENTRIES-1:0] choice;
  logic [ENTRIES-1:0] selected;
  logic               woken_selected;

  logic [ENTRIES-1:0] e2_entry;

  logic [ENTRIES-1:0] cancel_entry;
  logic [ENTRIES-1:0] sent_entry;

  function automatic logic older(input logic [PAIRS-1:0] ages, input int a, input int b);
    if (a < b) begin
      return ages[pair_index(a, b)];
    end
    return ~ages[pair_index(b, a)];
  endfunction

  // A1 takes the lowest-numbered Free entry, which includes any entry freed
  // at the A0 edge, so A0 only checks that one will be free
  always_comb begin
    free_now = ~valid;
    a1_target = '0;
    a1_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free_now[i]) begin
        a1_target = '0;
        a1_target[i] = 1'b1;
        a1_index = 6'(i);
      end
    end
    free_after = free_now & ~(a1_valid ? a1_target : '0);
  end

  // a checked completion always frees an entry other than the one A1 writes
  assign entry_free = |free_after | |done_valid;

  // A0 range ends and slot counts
  assign a0_in0_end = range_end(admit_desc[19:0], admit_desc[26:20]);
  assign a0_in1_end = range_end(admit_desc[46:27], admit_desc[53:47]);
  assign a0_out_end = range_end(admit_desc[73:54], admit_desc[80:74]);
  assign a0_length1 = admit_desc[81] ? {1'b0, admit_desc[53:50]} + 5'd1 : 5'd0;
  assign a0_length2 = {1'b0, admit_desc[80:77]} + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= admit_valid;
    end
  end

  // the admission register loads whenever a head is offered, and a1_valid
  // alone says whether it was admitted
  clock_gate u_admit_gate (
    .clk     (clk),
    .enable  (admit_offer),
    .scan_en (scan_en),
    .gclk    (a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_desc <= admit_desc;
    a1_in0_end <= a0_in0_end;
    a1_in1_end <= a0_in1_end;
    a1_out_end <= a0_out_end;
    a1_length1 <= a0_length1;
    a1_length2 <= a0_length2;
    a1_length12 <= {1'b0, a0_length1} + {1'b0, a0_length2};
  end

  for (genvar q = 0; q < QUARTERS; q++) begin : g_copy
    logic        copy_clk;
    logic [19:0] in0_start_q;
    logic [20:0] in0_end_q;
    logic [19:0] in1_start_q;
    logic [20:0] in1_end_q;
    logic        in1_used_q;
    logic [19:0] out_start_q;
    logic [20:0] out_end_q;

    clock_gate u_copy_gate (
      .clk     (clk),
      .enable  (admit_offer),
      .scan_en (scan_en),
      .gclk    (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      in0_start_q <= admit_desc[19:0];
      in0_end_q <= a0_in0_end;
      in1_start_q <= admit_desc[46:27];
      in1_end_q <= a0_in1_end;
      in1_used_q <= admit_desc[81];
      out_start_q <= admit_desc[73:54];
      out_end_q <= a0_out_end;
    end

    assign copy_in0_start[q] = in0_start_q;
    assign copy_in0_end[q] = in0_end_q;
    assign copy_in1_start[q] = in1_start_q;
    assign copy_in1_end[q] = in1_end_q;
    assign copy_in1_used[q] = in1_used_q;
    assign copy_out_start[q] = out_start_q;
    assign copy_out_end[q] = out_end_q;
  end

  // A1 hazard compare, each quarter of the window from its own copy
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      logic [1:0] q;
      logic raw0;
      logic raw1;
      logic war0;
      logic war1;
      logic waw;
      q = 2'(j / QUARTER_SIZE);
      raw0 = overlap(copy_in0_start[q], copy_in0_end[q], out_start[j], out_end[j]);
      raw1 = copy_in1_used[q] & overlap(copy_in1_start[q], copy_in1_end[q], out_start[j], out_end[j]);
      war0 = overlap(copy_out_start[q], copy_out_end[q], in0_start[j], in0_end[j]);
      war1 = in1_used[j] & overlap(copy_out_start[q], copy_out_end[q], in1_start[j], in1_end[j]);
      waw = overlap(copy_out_start[q], copy_out_end[q], out_start[j], out_end[j]);
      hazard_early[j] = valid[j] & (raw0 | raw1 | war0 | war1 | waw);
      hazard[j] = hazard_early[j] & ~clear[j];
      waw_now[j] = a1_valid & valid[j] & waw;
    end
  end

  // any hazard, with the checked clear applied last: a column that the raw
  // clear removes still counts if its completion was stale
  always_comb begin
    hazard_any = |(hazard_early & ~wake_clear);
    for (int link = 0; link < 4; link++) begin
      hazard_any = hazard_any | (stale_kept[link] & |(hazard_early & tag_hits[link*ENTRIES +: ENTRIES]));
    end
  end

  assign admit_entry = a1_valid ? a1_target : '0;

  assign payload_write = a1_valid;
  assign payload_index = a1_index;
  assign payload_data = a1_desc;
  assign admit_out_valid = a1_valid;
  assign admit_out_start = a1_desc[73:54];
  assign admit_out_end = a1_out_end;

  // a task admitted at the completing edge that writes over the output is
  // caught by the PE record compare, so only the registered flag is needed
  assign record_keep = ~overwritten;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_ranges
    logic        range_clk;
    logic [19:0] in0_start_q;
    logic [20:0] in0_end_q;
    logic [6:0]  in0_length_q;
    logic [19:0] in1_start_q;
    logic [20:0] in1_end_q;
    logic        in1_used_q;
    logic [19:0] out_start_q;
    logic [20:0] out_end_q;
    logic [1:0]  type_q;
    logic [4:0]  length1_q;
    logic [4:0]  length2_q;
    logic [5:0]  length12_q;

    clock_gate u_range_gate (
      .clk     (clk),
      .enable  (admit_entry[i]),
      .scan_en (scan_en),
      .gclk    (range_clk)
    );

    always_ff @(posedge range_clk) begin
      in0_start_q <= a1_desc[19:0];
      in0_end_q <= a1_in0_end;
      in0_length_q <= a1_desc[26:20];
      in1_start_q <= a1_desc[46:27];
      in1_end_q <= a1_in1_end;
      in1_used_q <= a1_desc[81];
      out_start_q <= a1_desc[73:54];
      out_end_q <= a1_out_end;
      type_q <= a1_desc[83:82];
      length1_q <= a1_length1;
      length2_q <= a1_length2;
      length12_q <= a1_length12;
    end

    assign in0_start[i] = in0_start_q;
    assign in0_end[i] = in0_end_q;
    assign in0_length[i] = in0_length_q;
    assign in1_start[i] = in1_start_q;
    assign in1_end[i] = in1_end_q;
    assign in1_used[i] = in1_used_q;
    assign out_start[i] = out_start_q;
    assign out_end[i] = out_end_q;
    assign task_type[i] = type_q;
    assign length1[i] = length1_q;
    assign length2[i] = length2_q;
    assign length12[i] = length12_q;
  end

  // E1 selection
  // everything but the newly woken set comes from registers, and the newly
  // woken set is taken from the raw completion tags
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      credit_ok[i] = credit[task_type[i]];
      for (int j = 0; j < ENTRIES; j++) begin
        older_than[i][j] = (j != i) && older(age, j, i);
      end
      row_zero[i] = ~|(dependency[i] & ~wake_clear);
    end
  end

  // wake order: the age order sets a task woken last cycle younger than the
  // tasks not woken with it one edge late, so this cycle applies it here
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        woken_before[i][j] = (j != i) && ((woken_last[i] & ~woken_last[j])
                                          | ((woken_last[i] == woken_last[j]) & older(age, j, i)));
      end
    end
  end

  // columns named only by stale completions, and the rows that hold one
  always_comb begin
    stale_column = '0;
    for (int link = 0; link < 4; link++) begin
      stale_column = stale_column | (stale_kept[link] ? tag_hits[link*ENTRIES +: ENTRIES] : '0);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      stale_row[i] = |(dependency[i] & stale_column);
    end
  end

  assign wake_early = waiting & row_zero;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      passes_now[i] = passes[i] + {3'd0, pass_pending[i]};
      urgent_level[i] = passes_now[i] >= URGENT_PASSES;
      starved_level[i] = passes_now[i] >= STARVED_PASSES;
      eligible_bound[i] = ready[i] & ~woken[i] & starved_level[i] & credit_ok[i];
      eligible_earlier[i] = ready[i] & woken[i] & credit_ok[i];
      eligible_new[i] = wake_early[i] & credit_ok[i];
      eligible_starved[i] = eligible_bound[i] & ~urgent_level[i];
      eligible_plain[i] = ready[i] & ~woken[i] & ~starved_level[i] & credit_ok[i];
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_bound[i] = eligible_bound[i] & ~|(eligible_bound & older_than[i]);
      oldest_earlier[i] = eligible_earlier[i] & ~|(eligible_earlier & woken_before[i]);
      oldest_new[i] = eligible_new[i] & ~|(eligible_new & older_than[i]);
      oldest_plain[i] = eligible_plain[i] & ~|(eligible_plain & older_than[i]);
    end
  end

  assign any_urgent = |(eligible_bound & urgent_level);
  assign any_earlier = |eligible_earlier;
  assign any_new = |eligible_new;
  // once any task is urgent, the oldest task at its starvation bound goes,
  // so that urgent and starved tasks share one find-first
  assign any_bound = |eligible_bound;
  assign first_choice = any_urgent ? oldest_bound : oldest_earlier;
  assign last_choice = any_bound ? oldest_bound : oldest_plain;

  always_comb begin
    if (any_urgent | any_earlier) begin
      choice = first_choice;
    end else if (any_new) begin
      choice = oldest_new;
    end else begin
      choice = last_choice;
    end
  end

  // A task woken through a stale column is not woken, and its choice is
  // dropped. Ready tasks have rows of zeros, so no other choice is touched.
  assign selected = choice & ~stale_row;
  assign wake = wake_early & ~stale_row;

  // a choice dropped for a stale column still counts as a woken selection
  assign woken_selected = ~any_urgent & (any_earlier | any_new);

  // E2 register and entry read
  always_ff @(posedge clk) begin
    if (rst) begin
      e2_entry <= '0;
    end else begin
      e2_entry <= selected;
    end
  end

  always_comb begin
    e2_valid = |e2_entry;
    e2_index = '0;
    e2_type = '0;
    read_in0_start = '0;
    read_in0_length = '0;
    read_in1_used = 1'b0;
    read_length1 = '0;
    read_length2 = '0;
    read_length12 = '0;
    read_waker_valid = 1'b0;
    read_waker_pe = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      e2_index = e2_index | (e2_entry[i] ? 6'(i) : 6'd0);
      e2_type = e2_type | (e2_entry[i] ? task_type[i] : 2'd0);
      read_in0_start = read_in0_start | (e2_entry[i] ? in0_start[i] : 20'd0);
      read_in0_length = read_in0_length | (e2_entry[i] ? in0_length[i] : 7'd0);
      read_in1_used = read_in1_used | (e2_entry[i] & in1_used[i]);
      read_length1 = read_length1 | (e2_entry[i] ? length1[i] : 5'd0);
      read_length2 = read_length2 | (e2_entry[i] ? length2[i] : 5'd0);
      read_length12 = read_length12 | (e2_entry[i] ? length12[i] : 6'd0);
      read_waker_valid = read_waker_valid | (e2_entry[i] & waker_valid[i]);
      read_waker_pe = read_waker_pe | (e2_entry[i] ? waker_pe[i] : 3'd0);
    end
  end

  // E3 and dispatch events
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      cancel_entry[i] = cancel_valid & (cancel_index == 6'(i));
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
      woken_last <= '0;
      overwritten <= '0;
    end else begin
      woken_last <= wake;
      for (int i = 0; i < ENTRIES; i++) begin
        if (admit_entry[i]) begin
          valid[i] <= 1'b1;
          waiting[i] <= hazard_any;
          ready[i] <= ~hazard_any;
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
        end else if (woken_last[b] & ~woken_last[a]) begin
          age[pair_index(a, b)] <= 1'b1;
        end else if (woken_last[a] & ~woken_last[b]) begin
          age[pair_index(a, b)] <= 1'b0;
        end
      end
    end
  end

  // passes by woken tasks
  // a pass is recorded as pending and added in the next cycle, so that the
  // selection only drives one flop per entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (admit_entry[i]) begin
        passes[i] <= '0;
      end else begin
        passes[i] <= passes_now[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_pending <= '0;
    end else begin
      pass_pending <= ~admit_entry & (eligible_starved | eligible_plain) & (woken_selected ? '1 : '0);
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

  assert property (@(posedge clk) disable iff (rst) a1_valid |-> |free_now)
    else $error("depcheck: admission into an entry in flight");

  assert property (@(posedge clk) disable iff (rst) $onehot0(selected) & ~|(selected & ~(ready | wake)))
    else $error("depcheck: selection of more than one task or of a task not ready");

  assert property (@(posedge clk) disable iff (rst) hazard_any == |hazard)
    else $error("depcheck: hazard flag differs from the row");

  assert property (@(posedge clk) disable iff (rst) entry_free == |(free_after | clear))
    else $error("depcheck: free entry flag differs from the free entries");

  for (genvar i = 0; i < ENTRIES; i++) begin : g_wake_check
    assert property (@(posedge clk) disable iff (rst) wake[i] == (waiting[i] & ~|(dependency[i] & ~clear)))
      else $error("depcheck: entry %0d woken against its row with the checked clear", i);
  end

  assert property (@(posedge clk) disable iff (rst) any_stale | (wake_clear == clear))
    else $error("depcheck: raw and checked clears differ with no stale completion");

  assert property (@(posedge clk) disable iff (rst) ~|(clear & ~running))
    else $error("depcheck: completion of an entry not running");

  assert property (@(posedge clk) disable iff (rst) ~|(sent_entry & ~issued) & ~|(cancel_entry & ~issued))
    else $error("depcheck: dispatch or cancel of an entry not issued");

endmodule
