`timescale 1ns / 1ps

module tsu_tb
  import tsu_bench_pkg::*;
;

  localparam real WATCHDOG_NS = 150000.0;

  // PE_ENABLE timing, in core cycles from the register edge after the one that takes the write
  localparam int MASK_APPLIED = 3;
  localparam int FENCE_LAST = MASK_APPLIED + 1;
  localparam int ENABLE_FIRST = MASK_APPLIED + 5;

  // clocks and resets
  logic ref_clk;
  logic reg_clk;
  logic core_clk;
  logic sample_clk;
  logic ref_rst_n;
  logic reg_rst_n;
  logic core_rst_n;
  real period_ns;
  realtime last_ref_edge;
  realtime first_edge;
  realtime core_period;

  // ports
  logic         desc_valid;
  logic [1:0]   desc_carrier;
  logic [127:0] desc_data;
  logic [3:0]   desc_ready;
  logic         dma_valid;
  logic [95:0]  dma_cmd;
  logic         dma_ready;
  logic [3:0]   disp_valid;
  logic [447:0] disp_data;
  logic [3:0]   disp_ready;
  logic         disp_rst_n;
  logic [3:0]   cmpl_valid;
  logic [47:0]  cmpl_data;
  logic         reg_req;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic         scan_clk;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // bench controls
  logic active;
  logic armed;
  logic frozen;
  logic batch_completions;
  int outstanding;
  int outstanding_limit;
  int gap_percent;
  int link_ready_percent [4];
  int dma_ready_percent;
  int dma_delay;
  logic deliver_valid;
  logic [95:0] deliver_cmd;
  logic [31:0] enable_allowed;
  logic register_busy;
  string test;

  tsu dut (
    .ref_clk      (ref_clk),
    .reg_clk      (reg_clk),
    .ref_rst_n    (ref_rst_n),
    .reg_rst_n    (reg_rst_n),
    .core_rst_n   (core_rst_n),
    .desc_valid   (desc_valid),
    .desc_carrier (desc_carrier),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .dma_valid    (dma_valid),
    .dma_cmd      (dma_cmd),
    .dma_ready    (dma_ready),
    .disp_valid   (disp_valid),
    .disp_data    (disp_data),
    .disp_ready   (disp_ready),
    .disp_rst_n   (disp_rst_n),
    .cmpl_valid   (cmpl_valid),
    .cmpl_data    (cmpl_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_clk     (scan_clk),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  tsu_desc_driver u_desc (
    .clk               (core_clk),
    .active            (active),
    .desc_ready        (desc_ready),
    .outstanding       (outstanding),
    .outstanding_limit (outstanding_limit),
    .gap_percent       (gap_percent),
    .desc_valid        (desc_valid),
    .desc_carrier      (desc_carrier),
    .desc_data         (desc_data)
  );

  tsu_pe_array u_pe (
    .clk               (core_clk),
    .active            (active),
    .disp_rst_n        (disp_rst_n),
    .disp_valid        (disp_valid),
    .disp_data         (disp_data),
    .deliver_valid     (deliver_valid),
    .deliver_cmd       (deliver_cmd),
    .ready_percent     (link_ready_percent),
    .batch_completions (batch_completions),
    .disp_ready        (disp_ready),
    .cmpl_valid        (cmpl_valid),
    .cmpl_data         (cmpl_data)
  );

  tsu_dma_engine u_dma (
    .clk           (core_clk),
    .active        (active),
    .disp_rst_n    (disp_rst_n),
    .dma_valid     (dma_valid),
    .dma_cmd       (dma_cmd),
    .ready_percent (dma_ready_percent),
    .delay         (dma_delay),
    .dma_ready     (dma_ready),
    .deliver_valid (deliver_valid),
    .deliver_cmd   (deliver_cmd)
  );

  tsu_reg_master u_reg (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .enable_allowed   (enable_allowed),
    .busy             (register_busy)
  );

  tsu_scoreboard u_sb (
    .clk            (sample_clk),
    .armed          (armed),
    .frozen         (frozen),
    .desc_valid     (desc_valid),
    .desc_carrier   (desc_carrier),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .disp_valid     (disp_valid),
    .disp_data      (disp_data),
    .disp_ready     (disp_ready),
    .disp_rst_n     (disp_rst_n),
    .cmpl_valid     (cmpl_valid),
    .cmpl_data      (cmpl_data),
    .dma_valid      (dma_valid),
    .dma_cmd        (dma_cmd),
    .dma_ready      (dma_ready),
    .enable_allowed (enable_allowed),
    .outstanding    (outstanding)
  );

  // ref_clk from the period that the run is given
  initial begin
    ref_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.13802;
    forever #(period_ns / 2.0) ref_clk = ~ref_clk;
  end

  initial begin
    reg_clk = 0;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // the bench cannot see the PLL output, so it makes its own copy by the same
  // rule: eight rising edges a reference period, the first on the reference
  // edge. Drivers act on the falling edge and the scoreboard samples at three
  // quarters of the period, so neither races the design's rising edge.
  initial begin
    core_clk = 0;
    sample_clk = 0;
    last_ref_edge = 0;
    first_edge = 0;
    core_period = 0;
    cycle = 0;
  end

  initial begin
    forever begin
      @(posedge ref_clk);
      first_edge = $realtime;
      if (last_ref_edge > 0) begin
        core_period = real'($rtoi((first_edge - last_ref_edge) * 1000.0 / 8.0 + 0.5)) / 1000.0;
        for (int pulse = 0; pulse < 8; pulse++) begin
          if (pulse > 0)
            #(first_edge + pulse * core_period - $realtime);
          core_clk = 1;
          #(core_period / 2.0) core_clk = 0;
          #(core_period / 4.0) sample_clk = 1;
          #(core_period / 8.0) sample_clk = 0;
        end
      end
      last_ref_edge = first_edge;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run %s still going after %0.0f ns (cycle %0d, %0d tasks outstanding)",
                   test, WATCHDOG_NS, cycle, outstanding));
  end

  // waits, in cycles of the bench's core clock after the scoreboard has sampled
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge sample_clk);
  endtask

  task automatic wait_seen(input int id, input int limit = 5000);
    int waited;
    waited = 0;
    while (u_sb.seen_cycle[id] < 0) begin
      wait_cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("task %0d not dispatched within %0d cycles", id, limit));
    end
  endtask

  task automatic wait_done(input int id, input int limit = 5000);
    int waited;
    waited = 0;
    while (u_sb.done_cycle[id] < 0) begin
      wait_cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("task %0d not completed within %0d cycles", id, limit));
    end
  endtask

  task automatic wait_group_seen(input int group, input int limit = 5000);
    for (int id = group_first[group]; id < group_first[group] + group_size[group]; id++)
      wait_seen(id, limit);
  endtask

  task automatic wait_group_done(input int group, input int limit = 20000);
    for (int id = group_first[group]; id < group_first[group] + group_size[group]; id++)
      wait_done(id, limit);
  endtask

  task automatic wait_drained(input int limit = 20000);
    int waited;
    waited = 0;
    while (outstanding != 0 || u_desc.pending() != 0) begin
      wait_cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("not drained after %0d cycles: %0d tasks outstanding, %0d not sent",
                       limit, outstanding, u_desc.pending()));
    end
  endtask

  task automatic send_group(input int group);
    if (group_size[group] == 0)
      fail($sformatf("case %s has no group %0d", test, group));
    for (int id = group_first[group]; id < group_first[group] + group_size[group]; id++)
      u_desc.push(id);
  endtask

  task automatic release_group(input int group);
    for (int id = group_first[group]; id < group_first[group] + group_size[group]; id++)
      released[id] = 1;
  endtask

  task automatic release_held(input int group);
    for (int id = group_first[group]; id < group_first[group] + group_size[group]; id++)
      if (duration_of(id) == 0)
        released[id] = 1;
  endtask

  // registers
  task automatic expect_register(input logic [9:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string name);
    logic [31:0] data;
    u_reg.read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s reads %h, expected %h under mask %h", name, data, value, mask));
  endtask

  task automatic poll_register(input logic [9:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input int limit, input string name);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      u_reg.read(address, data);
      reads++;
      if (reads > limit)
        fail($sformatf("%s still reads %h after %0d reads, expected %h under mask %h", name, data, limit, value, mask));
    end while ((data & mask) != (value & mask));
  endtask

  task automatic check_reset_values();
    expect_register(REG_ID, '1, ID_VALUE, "ID");
    expect_register(REG_CONTROL, '1, 0, "CONTROL");
    expect_register(REG_STATUS, '1, 0, "STATUS");
    expect_register(REG_PLL_CTRL, '1, PLL_RESET_VALUE, "PLL_CTRL");
    expect_register(REG_PE_ENABLE, '1, '1, "PE_ENABLE");
    expect_register(REG_STALE, '1, 0, "STALE_COMPLETIONS");
    expect_register(10'h006, '1, 0, "address 006");
    expect_register(10'h3ff, '1, 0, "address 3ff");
  endtask

  task automatic wait_lock();
    poll_register(REG_STATUS, 32'h1, 32'h1, 200, "STATUS.LOCK");
  endtask

  task automatic start_core();
    u_reg.write(REG_CONTROL, 1);
    poll_register(REG_STATUS, 32'h2, 32'h2, 400, "STATUS.CORE_READY");
  endtask

  // port models and checks start once the core clock has run long enough for
  // the port registers to have taken their reset, since gate-level runs start
  // them at random
  task automatic bring_up();
    u_reg.write(REG_PLL_CTRL, PLL_RUN);
    wait_lock();
    armed = 1;
    active = 1;
    start_core();
  endtask

  // core cycle of the register edge after the one that first sees the next request
  task automatic request_edge(output int edge_cycle);
    @(posedge reg_clk iff reg_req);
    @(posedge reg_clk);
    edge_cycle = cycle;
  endtask

  task automatic check_stale();
    poll_register(REG_STALE, 32'hffff, u_sb.expected_stale, 60, "STALE_COMPLETIONS");
  endtask

  task automatic finish_run();
    wait_drained();
    u_sb.check_drained();
    check_stale();
    expect_register(REG_STATUS, 32'h7, 32'h3, "STATUS");
    $display("tasks taken %0d, completed %0d, lost in resets %0d, stale completions %0d",
             u_sb.accepted_total, u_sb.done_total, u_sb.lost_total, u_sb.expected_stale);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // tasks a cycle as span over the mean gap between handshakes span apart
  function automatic real steady_rate(input int group, input int skip, input int span);
    int times [MAX_TASKS];
    int count;
    real total;
    int starts;
    int id;
    count = 0;
    for (int index = 0; index < u_sb.handshake_log_count && index < MAX_TASKS; index++) begin
      id = u_sb.handshake_log[index];
      if (group_of(id) == group) begin
        times[count] = u_sb.handshake_cycle[id];
        count++;
      end
    end
    total = 0.0;
    starts = 0;
    for (int index = skip; index + span < count - skip; index++) begin
      total += real'(times[index + span] - times[index]);
      starts++;
    end
    if (starts == 0 || total <= 0.0)
      fail($sformatf("group %0d: too few handshakes (%0d) for a rate", group, count));
    return real'(span) * real'(starts) / total;
  endfunction

  function automatic int popcount(input logic [63:0] bits);
    int total;
    total = 0;
    for (int index = 0; index < 64; index++)
      total += int'(bits[index]);
    return total;
  endfunction

  task automatic set_links(input int percent);
    for (int link = 0; link < 4; link++)
      link_ready_percent[link] = percent;
  endtask

  // runs
  task automatic run_workload();
    real rate;
    send_group(0);
    wait_group_done(0);
    rate = steady_rate(0, 64, 32);
    $display("FIGURE tasks_per_cycle %0.3f", rate);
    $display("model bound %0.3f tasks a cycle", real'(case_info[4]) / 1000.0);
    $display("FIGURE window_entries %0d", popcount(u_sb.tags_used));

    // chains at light load, where wake-ups can be measured
    outstanding_limit = 16;
    send_group(1);
    wait_group_done(1);
    outstanding_limit = MAX_TASKS;

    // hazards between carriers under backpressure, with a fence and a stale completion
    set_links(75);
    dma_ready_percent = 70;
    dma_delay = 20;
    send_group(2);
    wait_cycles(100);
    u_reg.write(REG_PE_ENABLE, ~32'h2020_2020);
    wait_cycles(20);
    u_pe.inject(0, u_sb.pe_owner[5] < 0 ? 1 : u_sb.task_tag[u_sb.pe_owner[5]] ^ 1, 5);
    wait_cycles(200);
    u_reg.write(REG_PE_ENABLE, '1);
    wait_group_done(2);
    set_links(100);
    dma_ready_percent = 100;

    if (u_sb.wakeup_samples == 0)
      fail("no wake-up of the chain phase met the conditions of a measurement");
    $display("FIGURE wakeup_cycles %0d", u_sb.worst_wakeup);
    $display("wake-up measured on %0d tasks", u_sb.wakeup_samples);
    if (u_sb.worst_wakeup > int'(case_info[5]))
      fail($sformatf("a wake-up of the chain phase takes %0d cycles, at most %0d allowed", u_sb.worst_wakeup,
                     int'(case_info[5])));
  endtask

  task automatic run_loop();
    int producer;
    int next;
    int loop;
    send_group(0);
    wait_group_seen(0);
    producer = group_first[0] + group_size[0] - 1;
    send_group(1);
    next = group_first[1];
    wait_seen(next);
    loop = u_sb.seen_cycle[next] - u_sb.handshake_cycle[producer];
    $display("FIGURE loop_cycles %0d", loop);
    if (loop != int'(case_info[3]))
      fail($sformatf("one entry's loop takes %0d cycles, the specification gives %0d", loop, int'(case_info[3])));
    release_held(0);
    wait_group_done(0);
    wait_group_done(1);

    // one idle FFT engine and six ready FFT tasks, with the link stalled for a while
    send_group(2);
    wait_group_seen(2);
    send_group(3);
    wait_seen(group_first[3]);
    link_ready_percent[1] = 0;
    wait_cycles(150);
    link_ready_percent[1] = 100;
    wait_group_done(3);
    release_held(2);
  endtask

  // a backlog builds while held tasks fill the window, then drains once they complete
  task automatic drain_rate(input int blockers, output real rate);
    send_group(blockers);
    wait_group_seen(blockers);
    send_group(blockers + 1);
    for (int id = group_first[blockers + 1]; id < group_first[blockers + 1] + group_size[blockers + 1]; id++)
      while (u_sb.accepted_cycle[id] < 0)
        wait_cycles(1);
    release_held(blockers);
    wait_group_done(blockers + 1);
    rate = steady_rate(blockers + 1, 16, 16);
  endtask

  task automatic run_backlog();
    real rate;
    dma_delay = 4;
    drain_rate(0, rate);
    $display("FIGURE backlog_one_carrier %0.3f", rate);
    if (rate < 0.45)
      fail($sformatf("one carrier drains its backlog at %0.3f tasks a cycle, expected 0.5", rate));
    drain_rate(2, rate);
    $display("FIGURE backlog_two_carriers %0.3f", rate);
    if (rate < 0.9)
      fail($sformatf("two carriers drain their backlogs at %0.3f tasks a cycle, expected 1", rate));

    // completions on all four links in one cycle while messages leave
    batch_completions = 1;
    send_group(4);
    wait_group_done(4);
    batch_completions = 0;
    $display("cycles with four completions next to a dispatch: %0d", u_sb.four_completion_cycles);
    if (u_sb.four_completion_cycles < 4)
      fail($sformatf("only %0d cycles had four completions next to a dispatch", u_sb.four_completion_cycles));

    // each carrier in turn streams while its backlog drains
    for (int group = 5; group < 13; group += 2) begin
      send_group(group);
      wait_group_seen(group);
      send_group(group + 1);
      wait_cycles(24);
      release_held(group);
      wait_group_done(group + 1);
      wait_group_done(group);
    end
  endtask

  // a consumer woken by its producer's completion takes that PE, unless its runs would cover the buffer
  int shortcuts_checked;

  // the consumer's in1 and out runs, placed from the pointer that the producer left, against its buffer
  function automatic bit covers_buffer(input int producer, input int consumer);
    int position;
    int first;
    int buffer;
    int buffer_slots;
    bit clash;
    buffer = int'(u_sb.task_message[producer][80:75]);
    buffer_slots = slots_for(out_length(producer));
    position = buffer + buffer_slots;
    clash = 0;
    if (in1_used(consumer)) begin
      first = position + slots_for(in1_length(consumer)) <= SLOTS ? position : 0;
      clash |= runs_overlap(first, slots_for(in1_length(consumer)), buffer, buffer_slots);
      position = first + slots_for(in1_length(consumer));
    end
    first = position + slots_for(out_length(consumer)) <= SLOTS ? position : 0;
    clash |= runs_overlap(first, slots_for(out_length(consumer)), buffer, buffer_slots);
    return clash;
  endfunction

  task automatic check_pair(input int producer, input int consumer);
    bit clash;
    clash = covers_buffer(producer, consumer);
    shortcuts_checked += int'(!clash);
    if (!clash && (u_sb.task_pe[consumer] != u_sb.task_pe[producer] || u_sb.task_message[consumer][109]))
      fail($sformatf("task %0d, woken by task %0d with its output as in0, went to PE %0d with in0_dma %b, not to PE %0d without DMA",
                     consumer, producer, u_sb.task_pe[consumer], u_sb.task_message[consumer][109], u_sb.task_pe[producer]));
  endtask

  task automatic check_shortcut(input int group);
    for (int pair = 0; pair < group_size[group] / 2; pair++)
      check_pair(group_first[group] + 2 * pair, group_first[group] + 2 * pair + 1);
  endtask

  // one step of the locality sweep: fillers, then producer, consumer and in1 writer of each type
  task automatic sweep_step(input int group);
    int fillers;
    int producer;
    int consumer;
    int writer;
    int reader;
    int expected;
    int burst;
    int burst_size;
    fillers = group_size[group] - 12;
    burst_size = (group_size[group + 1] - 8) / 4;
    send_group(group);
    for (int id = group_first[group]; id < group_first[group] + fillers; id++)
      wait_done(id);
    for (int pe_type = 0; pe_type < 4; pe_type++)
      wait_seen(group_first[group] + fillers + 3 * pe_type);
    for (int pe_type = 0; pe_type < 4; pe_type++) begin
      producer = group_first[group] + fillers + 3 * pe_type;
      consumer = producer + 1;
      expected = 8 * pe_type;
      for (int id = group_first[group]; id < group_first[group] + fillers; id++)
        expected += int'(type_of(id) == pe_type);
      if (u_sb.task_pe[producer] != expected)
        fail($sformatf("task %0d went to PE %0d, not to the lowest idle PE %0d of its type",
                       producer, u_sb.task_pe[producer], expected));
      // writers of the ranges just above the producer's output are admitted around its completion
      burst = group_first[group + 1] + 8 + burst_size * pe_type;
      for (int id = burst; id < burst + burst_size; id++)
        u_desc.push(id);
      while (u_sb.accepted_cycle[burst + 1] < 0)
        wait_cycles(1);
      released[producer] = 1;
      wait_done(consumer);
      check_pair(producer, consumer);
      for (int id = burst; id < burst + burst_size; id++)
        wait_done(id);

      // a task of another type writes over the consumer's output after it completed
      writer = group_first[group + 1] + 2 * pe_type;
      reader = writer + 1;
      u_desc.push(writer);
      wait_done(writer);
      u_desc.push(reader);
      wait_done(reader);
    end
    wait_group_done(group);
  endtask

  // a consumer of a range left by a quiet completion must hit in the directory
  task automatic check_hit(input int producer, input int consumer);
    if (covers_buffer(producer, consumer))
      fail($sformatf("case %s: task %0d places a run over the buffer of task %0d", test, consumer, producer));
    if (u_sb.task_pe[consumer] != u_sb.task_pe[producer] || u_sb.task_message[consumer][109]
        || u_sb.task_message[consumer][54:49] != u_sb.task_message[producer][80:75])
      fail($sformatf("task %0d missed in the directory: it went to PE %0d with in0_dma %b and in0 slot %0d, not to PE %0d at slot %0d",
                     consumer, u_sb.task_pe[consumer], u_sb.task_message[consumer][109],
                     u_sb.task_message[consumer][54:49], u_sb.task_pe[producer], u_sb.task_message[producer][80:75]));
  endtask

  // the producers' completion is quiet: no message taken in the 12 cycles before it and
  // nothing in flight after it. The cases sit at that limit.
  task automatic expect_quiet(input int producers);
    int done;
    done = u_sb.done_cycle[group_first[producers]];
    if (outstanding != 0 || u_desc.pending() != 0)
      fail($sformatf("group %0d: %0d tasks still in flight after the completion, %0d not sent",
                     producers, outstanding, u_desc.pending()));
    for (int id = group_first[producers]; id < group_first[producers] + group_size[producers]; id++)
      if (u_sb.done_cycle[id] == done && done - u_sb.handshake_cycle[id] < 13)
        fail($sformatf("group %0d: task %0d was taken by its PE %0d cycles before the quiet completion",
                       producers, id, done - u_sb.handshake_cycle[id]));
  endtask

  task automatic expect_hits(input int producers, input int completed);
    int consumer;
    for (int index = 0; index < group_size[producers]; index++) begin
      consumer = group_first[producers + 1] + index;
      if (u_sb.accepted_cycle[consumer] - completed < 13)
        fail($sformatf("task %0d was taken %0d cycles after the quiet completion", consumer,
                       u_sb.accepted_cycle[consumer] - completed));
      check_hit(group_first[producers] + index, consumer);
    end
  endtask

  // quiet completions fill ways 0 to 3 of a set, and every consumer must hit
  task automatic quiet_directory();
    int first;

    // four producers complete in one cycle, so four inserts wait at once
    first = group_first[8];
    send_group(8);
    wait_group_seen(8);
    wait_cycles(12);
    release_group(8);
    wait_group_done(8);
    for (int index = 1; index < 4; index++)
      if (u_sb.done_cycle[first + index] != u_sb.done_cycle[first])
        fail("the four quiet producers did not complete in one cycle");
    expect_quiet(8);
    wait_cycles(12);
    send_group(9);
    wait_group_done(9);
    expect_hits(8, u_sb.done_cycle[first]);

    // one quiet completion at a time into another set, then four lookups in a row
    for (int id = group_first[10]; id < group_first[10] + group_size[10]; id++) begin
      u_desc.push(id);
      wait_done(id);
      if (outstanding != 0 || u_sb.done_cycle[id] - u_sb.handshake_cycle[id] < 13
          || (id > group_first[10] && u_sb.accepted_cycle[id] - u_sb.done_cycle[id - 1] < 13))
        fail($sformatf("quiet producer %0d does not meet the quiet conditions", id));
      wait_cycles(12);
    end
    send_group(11);
    wait_group_done(11);
    expect_hits(10, u_sb.done_cycle[group_first[10] + group_size[10] - 1]);
    $display("quiet directory hits 8 of 8");
  endtask

  task automatic run_locality();
    int hits;
    shortcuts_checked = 0;
    quiet_directory();

    // producers complete one at a time
    send_group(0);
    for (int id = group_first[0]; id < group_first[0] + group_size[0]; id += 2)
      wait_seen(id);
    wait_cycles(40);
    for (int id = group_first[0]; id < group_first[0] + group_size[0]; id += 2) begin
      released[id] = 1;
      wait_cycles(20);
    end
    wait_group_done(0);
    check_shortcut(0);

    // consumers sent after their producers completed
    send_group(1);
    wait_group_done(1);
    send_group(2);
    wait_group_done(2);
    hits = 0;
    for (int id = group_first[2]; id < group_first[2] + group_size[2]; id++)
      hits += int'(!u_sb.task_message[id][109]);
    $display("directory hits %0d of %0d", hits, group_size[2]);

    // a copy made stale by another PE's write
    send_group(3);
    wait_group_done(3);
    send_group(4);
    wait_group_done(4);
    send_group(5);
    wait_group_done(5);

    // consumer runs wrapping round the scratchpad next to the buffer
    send_group(6);
    for (int id = group_first[6]; id < group_first[6] + group_size[6]; id += 2)
      wait_seen(id);
    for (int id = group_first[6]; id < group_first[6] + group_size[6]; id += 2) begin
      wait_cycles(30);
      released[id] = 1;
    end
    wait_group_done(6);

    // four producers complete in one cycle, each waking its consumer
    send_group(7);
    for (int id = group_first[7]; id < group_first[7] + group_size[7]; id += 2)
      wait_seen(id);
    wait_cycles(40);
    release_held(7);
    wait_group_done(7);
    check_shortcut(7);

    // sweep over entries and PEs
    for (int group = 12; group < int'(case_info[7]); group += 2)
      sweep_step(group);
    $display("locality sweep of %0d steps, %0d consumers held to the completing PE", (int'(case_info[7]) - 12) / 2,
             shortcuts_checked);
  endtask

  // Wake-up cases, each timed from the cycle of the completion that wakes its
  // tasks. Other tasks (ready tasks that woken tasks pass over, or an older
  // task woken a cycle later) may take selections after the first ahead_at
  // woken tasks, and lost selections (cancelled by a stale completion, or
  // held by tasks woken earlier) come before them all.
  localparam int WAKE_CASES = 60;

  // passes by woken tasks at which a ready task goes ahead of other ready
  // tasks, and ahead of woken tasks
  localparam int STARVED_PASSES = 8;
  localparam int URGENT_PASSES = 13;
  string wake_name [WAKE_CASES];
  int wake_first [WAKE_CASES];
  int wake_count [WAKE_CASES];
  int wake_cycle [WAKE_CASES];
  int wake_other [WAKE_CASES];
  int wake_other_count [WAKE_CASES];
  int wake_ahead_at [WAKE_CASES];
  int wake_lost [WAKE_CASES];
  bit wake_excess [WAKE_CASES];
  int wake_cases;

  task automatic add_wake_case(input string name, input int first, input int count, input int completed,
                               input int other, input int other_count, input int ahead_at, input int lost,
                               input bit excess);
    if (wake_cases == WAKE_CASES)
      fail("more wake-up cases than the bench records");
    wake_name[wake_cases] = name;
    wake_first[wake_cases] = first;
    wake_count[wake_cases] = count;
    wake_cycle[wake_cases] = completed;
    wake_other[wake_cases] = other;
    wake_other_count[wake_cases] = other_count;
    wake_ahead_at[wake_cases] = ahead_at;
    wake_lost[wake_cases] = lost;
    wake_excess[wake_cases] = excess;
    for (int id = other; id < other + other_count; id++)
      $display("%s: task %0d, not woken by this completion, leaves in cycle %0d", name, id,
               u_sb.seen_cycle[id] - completed);
    for (int id = first; id < first + count; id++)
      $display("%s: woken task %0d leaves in cycle %0d", name, id, u_sb.seen_cycle[id] - completed);
    wake_cases++;
  endtask

  function automatic int first_departure(input int index);
    int first;
    first = u_sb.seen_cycle[wake_first[index]] - wake_cycle[index];
    for (int id = wake_first[index]; id < wake_first[index] + wake_count[index]; id++)
      if (u_sb.seen_cycle[id] - wake_cycle[index] < first)
        first = u_sb.seen_cycle[id] - wake_cycle[index];
    return first;
  endfunction

  function automatic int last_departure(input int index);
    int last;
    last = 0;
    for (int id = wake_first[index]; id < wake_first[index] + wake_count[index]; id++)
      if (u_sb.seen_cycle[id] - wake_cycle[index] > last)
        last = u_sb.seen_cycle[id] - wake_cycle[index];
    return last;
  endfunction

  task automatic wait_taken(input int group);
    for (int id = group_first[group]; id < group_first[group] + group_size[group]; id++)
      while (u_sb.accepted_cycle[id] < 0)
        wait_cycles(1);
    wait_cycles(20);
  endtask

  // a held producer completes once every task that waits on it is in the window
  task automatic wake_by_one(input int producers, input string name, input bit excess);
    int producer;
    producer = group_first[producers];
    send_group(producers);
    wait_seen(producer);
    send_group(producers + 1);
    wait_taken(producers + 1);
    released[producer] = 1;
    wait_group_done(producers + 1);
    add_wake_case(name, group_first[producers + 1], group_size[producers + 1], u_sb.done_cycle[producer], 0, 0, 0,
                  0, excess);
  endtask

  // A plain channel estimator task waits while every channel estimator runs a
  // held task. One completes, and the cycle in which the task leaves, counted
  // from that completion, is returned.
  task automatic pe_reuse(input int blockers, output int reuse);
    int waiting;
    waiting = group_first[blockers + 1];
    send_group(blockers);
    wait_group_seen(blockers);
    send_group(blockers + 1);
    wait_taken(blockers + 1);
    if (u_sb.seen_cycle[waiting] >= 0)
      fail($sformatf("task %0d dispatched while every PE of its type runs a held task", waiting));
    released[group_first[blockers]] = 1;
    wait_done(waiting);
    reuse = u_sb.seen_cycle[waiting] - u_sb.done_cycle[group_first[blockers]];
    release_held(blockers);
    wait_group_done(blockers);
  endtask

  // Every PE of each plain task's type runs a held task, so the plain tasks
  // have no credit until the first blockers complete. The producers complete
  // from cycle -8 on, evenly spaced, and the last producer in cycle 0, and
  // together they wake one task for each selection from the end of cycle -7
  // to the end of cycle 0. The first blockers complete in cycle
  // -(lead + passes), so that the plain tasks become eligible with the
  // selection at the end of cycle 1 - passes and each woken task that follows
  // passes them over. The lead is the measured wait for a freed PE less the
  // measured base wake-up, because the two are not timed by one rule.
  task automatic starved_wakeup(input int blockers, input int plain_count, input int producer_count,
                                input int lead, input int passes, input string name, input bit excess);
    int freer;
    int first_producer;
    int last;
    int plain;
    int blocker_cycle;
    int spacing;
    int woken;
    freer = group_first[blockers];
    first_producer = freer + plain_count;
    last = first_producer + producer_count;
    plain = group_first[blockers + 1];
    blocker_cycle = -(lead + passes);
    spacing = 8 / producer_count;
    send_group(blockers);
    wait_group_seen(blockers);
    send_group(blockers + 1);
    wait_taken(blockers + 1);
    for (int id = plain; id < plain + group_size[blockers + 1]; id++)
      if (u_sb.seen_cycle[id] >= 0)
        fail($sformatf("%s: task %0d dispatched with no idle PE of its type or before its producer completed", name, id));

    for (int at = blocker_cycle < -8 ? blocker_cycle : -8; at <= 0; at++) begin
      if (at == blocker_cycle)
        for (int id = freer; id < first_producer; id++)
          released[id] = 1;
      if (at >= -8 && at < 0 && (at + 8) % spacing == 0)
        released[first_producer + (at + 8) / spacing] = 1;
      if (at == 0)
        released[last] = 1;
      if (at < 0)
        wait_cycles(1);
    end
    wait_group_done(blockers + 1);
    for (int id = freer; id < first_producer; id++)
      if (u_sb.done_cycle[id] != u_sb.done_cycle[last] + blocker_cycle)
        fail($sformatf("%s: blocker %0d completed in cycle %0d, not in cycle %0d", name, id,
                       u_sb.done_cycle[id] - u_sb.done_cycle[last], blocker_cycle));
    for (int step = 0; step < producer_count; step++)
      if (u_sb.done_cycle[first_producer + step] != u_sb.done_cycle[last] - 8 + spacing * step)
        fail($sformatf("%s: producer %0d completed in cycle %0d, not in cycle %0d", name, first_producer + step,
                       u_sb.done_cycle[first_producer + step] - u_sb.done_cycle[last], spacing * step - 8));

    for (int step = 0; step < producer_count; step++)
      add_wake_case($sformatf("%s, passes %0d to %0d", name, spacing * step + 1, spacing * step + spacing),
                    plain + plain_count + spacing * step, spacing, u_sb.done_cycle[first_producer + step], 0, 0, 0, 0,
                    0);
    woken = group_size[blockers + 1] - plain_count - 8;
    add_wake_case(name, plain + plain_count + 8, woken, u_sb.done_cycle[last], plain, plain_count,
                  URGENT_PASSES - passes < woken ? URGENT_PASSES - passes : woken, 0, excess);
    release_held(blockers);
    wait_group_done(blockers);
  endtask

  // a completion wakes five tasks, and one in the next cycle wakes a task admitted before them
  task automatic older_woken(input int producers, input string name);
    int first;
    int older;
    first = group_first[producers];
    older = group_first[producers + 1];
    send_group(producers);
    wait_group_seen(producers);
    send_group(producers + 1);
    wait_taken(producers + 1);
    for (int id = older + 1; id < older + group_size[producers + 1]; id++)
      if (u_sb.accepted_cycle[id] <= u_sb.accepted_cycle[older])
        fail($sformatf("%s: task %0d was taken before the older task %0d", name, id, older));
    released[first] = 1;
    wait_cycles(1);
    released[first + 1] = 1;
    wait_group_done(producers + 1);
    if (u_sb.done_cycle[first + 1] != u_sb.done_cycle[first] + 1)
      fail($sformatf("%s: the second producer completed %0d cycles after the first, not 1", name,
                     u_sb.done_cycle[first + 1] - u_sb.done_cycle[first]));
    add_wake_case($sformatf("%s, the older task", name), older, 1, u_sb.done_cycle[first + 1], 0, 0, 0,
                  group_size[producers + 1] - 2, 0);
    add_wake_case(name, older + 1, group_size[producers + 1] - 1, u_sb.done_cycle[first], older, 1,
                  group_size[producers + 1] - 1, 0, 0);
  endtask

  // As older_woken, with the older task in a higher entry than the five, so
  // that the age order must be turned for a pair whose higher entry was woken
  // later. Short tasks hold the low entries while the older task is admitted.
  task automatic older_woken_above(input int producers, input string name);
    int first;
    int older;
    int five;
    first = group_first[producers];
    older = group_first[producers + 1] + group_size[producers + 1] - 1;
    five = group_first[producers + 2];
    send_group(producers);
    wait_group_seen(producers);
    send_group(producers + 1);
    wait_taken(producers + 1);
    for (int id = group_first[producers + 1]; id < older; id++)
      wait_done(id);
    send_group(producers + 2);
    wait_taken(producers + 2);
    released[first] = 1;
    wait_cycles(1);
    released[first + 1] = 1;
    wait_group_done(producers + 2);
    wait_done(older);
    if (u_sb.done_cycle[first + 1] != u_sb.done_cycle[first] + 1)
      fail($sformatf("%s: the second producer completed %0d cycles after the first, not 1", name,
                     u_sb.done_cycle[first + 1] - u_sb.done_cycle[first]));
    for (int id = five; id < five + group_size[producers + 2]; id++)
      if (u_sb.task_tag[id] >= u_sb.task_tag[older] || u_sb.accepted_cycle[id] <= u_sb.accepted_cycle[older])
        fail($sformatf("%s: task %0d in entry %0d is not younger than task %0d in entry %0d", name, id,
                       u_sb.task_tag[id], older, u_sb.task_tag[older]));
    add_wake_case($sformatf("%s, the older task", name), older, 1, u_sb.done_cycle[first + 1], 0, 0, 0,
                  group_size[producers + 2] - 1, 0);
    add_wake_case(name, five, group_size[producers + 2], u_sb.done_cycle[first], older, 1,
                  group_size[producers + 2], 0, 0);
  endtask

  // a stale completion on the channel estimator link meets the producer's completion
  task automatic stale_wakeup(input int producers, input string name);
    int producer;
    producer = group_first[producers];
    send_group(producers);
    wait_seen(producer);
    send_group(producers + 1);
    wait_taken(producers + 1);
    if (u_sb.pe_owner[31] >= 0 || type_of(producer) == 3)
      fail($sformatf("%s: PE 31 is busy or the producer completes on its link", name));
    u_pe.inject(3, 0, 7);
    released[producer] = 1;
    wait_group_done(producers + 1);
    if (u_sb.last_stale_cycle != u_sb.done_cycle[producer])
      fail($sformatf("%s: the stale completion came in cycle %0d, not with the producer's", name,
                     u_sb.last_stale_cycle - u_sb.done_cycle[producer]));
    add_wake_case(name, group_first[producers + 1], group_size[producers + 1], u_sb.done_cycle[producer], 0, 0, 0,
                  0, 0);
  endtask

  // A stale completion names a running task that the oldest woken task also
  // waits on. The raw tags wake that task, so the selection of the cycle is
  // lost and the other four leave a cycle later. The task leaves only after
  // its second producer has completed.
  task automatic stale_in_flight(input int producers, input string name);
    int producer;
    int other;
    int both;
    producer = group_first[producers];
    other = producer + 1;
    both = group_first[producers + 1];
    send_group(producers);
    wait_group_seen(producers);
    send_group(producers + 1);
    wait_taken(producers + 1);
    for (int id = both + 1; id < both + group_size[producers + 1]; id++)
      if (u_sb.accepted_cycle[id] <= u_sb.accepted_cycle[both])
        fail($sformatf("%s: task %0d was taken before task %0d", name, id, both));
    u_pe.inject(type_of(other), u_sb.task_tag[other], (u_sb.task_pe[other] + 1) % 8);
    released[producer] = 1;
    wait_done(producer);
    wait_cycles(30);
    if (u_sb.last_stale_cycle != u_sb.done_cycle[producer])
      fail($sformatf("%s: the stale completion came in cycle %0d, not with the producer's", name,
                     u_sb.last_stale_cycle - u_sb.done_cycle[producer]));
    if (u_sb.seen_cycle[both] >= 0)
      fail($sformatf("%s: task %0d dispatched before its second producer completed", name, both));
    released[other] = 1;
    wait_group_done(producers + 1);
    add_wake_case(name, both + 1, group_size[producers + 1] - 1, u_sb.done_cycle[producer], 0, 0, 0, 1, 0);
    add_wake_case($sformatf("%s, the task of both", name), both, 1, u_sb.done_cycle[other], 0, 0, 0, 0, 0);
  endtask

  // Three producers complete five cycles apart and each wake five tasks, so
  // woken tasks take every selection from cycle 1 to cycle 15. A ready task,
  // eligible from the selection of cycle 1, is passed over thirteen times and
  // then takes the fourth selection of the third burst.
  task automatic urgent_bursts(input int blockers, input int lead, input string name);
    int freer;
    int first_producer;
    int ready_task;
    int burst;
    freer = group_first[blockers];
    first_producer = freer + 8;
    ready_task = group_first[blockers + 1];
    send_group(blockers);
    wait_group_seen(blockers);
    send_group(blockers + 1);
    wait_taken(blockers + 1);
    for (int id = ready_task; id < ready_task + group_size[blockers + 1]; id++)
      if (u_sb.seen_cycle[id] >= 0)
        fail($sformatf("%s: task %0d dispatched with no idle PE of its type or before its producer completed", name, id));

    for (int at = -lead; at <= 10; at++) begin
      if (at == -lead)
        released[freer] = 1;
      if (at >= 0 && at % 5 == 0)
        released[first_producer + at / 5] = 1;
      if (at < 10)
        wait_cycles(1);
    end
    wait_group_done(blockers + 1);
    for (burst = 0; burst < 3; burst++)
      if (u_sb.done_cycle[first_producer + burst] != u_sb.done_cycle[first_producer] + 5 * burst)
        fail($sformatf("%s: producer %0d completed in cycle %0d, not in cycle %0d", name, first_producer + burst,
                       u_sb.done_cycle[first_producer + burst] - u_sb.done_cycle[first_producer], 5 * burst));
    if (u_sb.done_cycle[freer] != u_sb.done_cycle[first_producer] - lead)
      fail($sformatf("%s: the first blocker completed in cycle %0d, not in cycle %0d", name,
                     u_sb.done_cycle[freer] - u_sb.done_cycle[first_producer], -lead));

    for (burst = 0; burst < 2; burst++)
      add_wake_case($sformatf("%s, burst %0d", name, burst + 1), ready_task + 1 + 5 * burst, 5,
                    u_sb.done_cycle[first_producer + burst], 0, 0, 0, 0, 0);
    add_wake_case(name, ready_task + 11, 5, u_sb.done_cycle[first_producer + 2], ready_task, 1,
                  URGENT_PASSES - 10, 0, 1);
    release_held(blockers);
    wait_group_done(blockers);
  endtask

  // Every DSP PE runs a held task, the first on PE 0. A DSP task is woken 20
  // cycles before that one completes and wakes five channel estimator tasks.
  // The DSP task has credit from the cycle after the completion's E1, and
  // then goes ahead of the four woken tasks left as the task woken earlier.
  task automatic late_woken(input int blockers, input string name);
    int first;
    int early;
    int late;
    first = group_first[blockers];
    early = first + 8;
    late = group_first[blockers + 1];
    send_group(blockers);
    wait_group_seen(blockers);
    if (u_sb.task_pe[first] != 0)
      fail($sformatf("%s: the first DSP task runs on PE %0d, not on PE 0", name, u_sb.task_pe[first]));
    send_group(blockers + 1);
    wait_taken(blockers + 1);
    released[early] = 1;
    wait_cycles(20);
    released[first] = 1;
    wait_group_done(blockers + 1);
    if (u_sb.done_cycle[first] - u_sb.done_cycle[early] != 20)
      fail($sformatf("%s: the DSP task was woken %0d cycles before the completion on PE 0, not 20", name,
                     u_sb.done_cycle[first] - u_sb.done_cycle[early]));
    add_wake_case(name, late + 1, group_size[blockers + 1] - 1, u_sb.done_cycle[first], late, 1, 1, 0, 1);
    release_held(blockers);
    wait_group_done(blockers);
  endtask

  // Only DSP PE 0 and FFT PE 8 are enabled, and the first two producers run
  // on them, so a ready FFT task and a younger ready DSP task have no credit.
  // The DSP producer completes in cycle -(lead + 12) and the FFT producer in
  // cycle -(lead + 8), and woken channel estimator and LDPC tasks take every
  // selection up to cycle 0, so that the DSP task has 12 passes and the FFT
  // task 8 when the LDPC producer completes in cycle 0 and wakes five. The
  // first of the five takes the DSP task to 13 passes, so both go next,
  // oldest first, and then the other four.
  task automatic urgent_older(input int blockers, input int lead, input string name);
    int producer [4];
    int at_cycle [4];
    int older;
    int woken;
    int batch;
    older = group_first[blockers + 1];
    for (int index = 0; index < 4; index++)
      producer[index] = group_first[blockers] + index;
    at_cycle[0] = -(lead + URGENT_PASSES - 1);
    at_cycle[1] = -(lead + STARVED_PASSES);
    at_cycle[2] = -(lead + STARVED_PASSES) + 4;
    at_cycle[3] = 0;
    if (at_cycle[1] - at_cycle[0] != 4 || -at_cycle[2] != 5)
      fail($sformatf("%s: the case wakes 4, 4 and 5 tasks ahead of cycle 0, which a lead of %0d does not fit",
                     name, lead));
    u_reg.write(REG_PE_ENABLE, ~32'h0000_fefe);
    wait_cycles(40);
    dma_delay = 1;
    send_group(blockers);
    wait_group_seen(blockers);
    if (u_sb.task_pe[producer[0]] != 0 || u_sb.task_pe[producer[1]] != 8)
      fail($sformatf("%s: the DSP and FFT producers run on PEs %0d and %0d, not 0 and 8", name,
                     u_sb.task_pe[producer[0]], u_sb.task_pe[producer[1]]));
    send_group(blockers + 1);
    wait_taken(blockers + 1);
    for (int id = older; id < older + group_size[blockers + 1]; id++)
      if (u_sb.seen_cycle[id] >= 0)
        fail($sformatf("%s: task %0d dispatched with no enabled idle PE or before its producer completed", name, id));
    if (u_sb.accepted_cycle[older + 1] <= u_sb.accepted_cycle[older])
      fail($sformatf("%s: the DSP task %0d was taken before the FFT task %0d", name, older + 1, older));

    for (int at = at_cycle[0]; at <= 0; at++) begin
      for (int index = 0; index < 4; index++)
        if (at == at_cycle[index])
          released[producer[index]] = 1;
      if (at < 0)
        wait_cycles(1);
    end
    wait_group_done(blockers + 1);
    for (int index = 0; index < 4; index++)
      if (u_sb.done_cycle[producer[index]] - u_sb.done_cycle[producer[3]] != at_cycle[index])
        fail($sformatf("%s: producer %0d completed in cycle %0d, not in cycle %0d", name, producer[index],
                       u_sb.done_cycle[producer[index]] - u_sb.done_cycle[producer[3]], at_cycle[index]));

    woken = older + 2;
    for (int index = 0; index < 3; index++) begin
      batch = (index < 2 ? at_cycle[index + 1] : 0) - at_cycle[index];
      add_wake_case($sformatf("%s, woken by producer %0d", name, producer[index]), woken, batch,
                    u_sb.done_cycle[producer[index]], 0, 0, 0, 0, 0);
      woken += batch;
    end
    add_wake_case(name, woken, group_size[blockers + 1] - (woken - older), u_sb.done_cycle[producer[3]], older, 2, 1,
                  0, 1);
    dma_delay = 8;
    u_reg.write(REG_PE_ENABLE, '1);
    wait_cycles(40);
  endtask

  // Ten held tasks take entries 0 to 9, the one in entry 7 on DSP PE 2 and
  // the one in entry 9 on FFT PE 9. The oldest waiting task waits on entry 7
  // only, five younger ones on entry 9 only. Entry 9 completes beside a stale
  // completion of tag 7 from PE 5, whose raw column wakes the oldest task, so
  // the selection of cycle 1 is lost and the five leave from cycle 6.
  task automatic stale_oldest(input int blockers, input string name);
    int stale;
    int valid;
    int oldest;
    stale = group_first[blockers] + 7;
    valid = group_first[blockers] + 9;
    oldest = group_first[blockers + 1];
    send_group(blockers);
    wait_group_seen(blockers);
    send_group(blockers + 1);
    wait_taken(blockers + 1);
    if (u_sb.task_tag[stale] != 7 || u_sb.task_pe[stale] != 2 || u_sb.task_tag[valid] != 9 || u_sb.task_pe[valid] != 9)
      fail($sformatf("%s: the held tasks have tags %0d and %0d on PEs %0d and %0d, not 7 on PE 2 and 9 on PE 9",
                     name, u_sb.task_tag[stale], u_sb.task_tag[valid], u_sb.task_pe[stale], u_sb.task_pe[valid]));
    for (int id = oldest + 1; id < oldest + group_size[blockers + 1]; id++)
      if (u_sb.accepted_cycle[id] <= u_sb.accepted_cycle[oldest])
        fail($sformatf("%s: task %0d was taken before task %0d", name, id, oldest));
    u_pe.inject(0, 7, 5);
    released[valid] = 1;
    wait_done(valid);
    wait_cycles(30);
    if (u_sb.last_stale_cycle != u_sb.done_cycle[valid])
      fail($sformatf("%s: the stale completion came in cycle %0d, not with the valid one", name,
                     u_sb.last_stale_cycle - u_sb.done_cycle[valid]));
    if (u_sb.seen_cycle[oldest] >= 0)
      fail($sformatf("%s: task %0d dispatched before entry 7 completed", name, oldest));
    add_wake_case(name, oldest + 1, group_size[blockers + 1] - 1, u_sb.done_cycle[valid], 0, 0, 0, 1, 1);
    release_held(blockers);
    wait_group_done(blockers + 1);
    wait_group_done(blockers);
  endtask

  // A held FFT task wakes five tasks of other types. A descriptor that reads
  // its output reaches the port two cycles ahead of its completion, so the
  // task is admitted at the E1 edge that takes the completion. Its row leaves
  // out the completing task, so it is written Ready and not woken, and is
  // selected after the five.
  task automatic admitted_plain(input int producers, input string name);
    int producer;
    int late;
    producer = group_first[producers];
    late = group_first[producers + 2];
    send_group(producers);
    wait_seen(producer);
    send_group(producers + 1);
    wait_taken(producers + 1);
    send_group(producers + 2);
    wait_cycles(2);
    released[producer] = 1;
    wait_group_done(producers + 1);
    wait_done(late);
    if (u_sb.accepted_cycle[late] - u_sb.done_cycle[producer] != -2)
      fail($sformatf("%s: the descriptor of task %0d was taken in cycle %0d of the completion, not in cycle -2", name,
                     late, u_sb.accepted_cycle[late] - u_sb.done_cycle[producer]));
    add_wake_case(name, group_first[producers + 1], group_size[producers + 1], u_sb.done_cycle[producer], late, 1,
                  group_size[producers + 1], 0, 0);
  endtask

  // departure cycles of tasks first .. first + count - 1 after a completion,
  // in order, as text
  function automatic string departure_text(int first, int count, int start);
    int departures [$];
    string text;
    for (int id = first; id < first + count; id++)
      departures.push_back(u_sb.seen_cycle[id] - start);
    departures.sort();
    text = "";
    foreach (departures[step])
      text = {text, $sformatf(" %0d", departures[step])};
    return text;
  endfunction

  // The limit is checked first, so that a late task is named before a shifted
  // schedule. Then each case must follow the schedule exactly: one selection a
  // cycle from cycle 1, lost selections first, the other tasks after the first
  // ahead_at woken tasks, and base - 1 cycles from a selection to disp_valid.
  task automatic check_wakeups();
    int limit;
    int base;
    string found;
    string expected;
    limit = int'(case_info[5]);
    base = int'(case_info[6]);
    for (int index = 0; index < wake_cases; index++)
      if (!wake_excess[index] && last_departure(index) > limit)
        fail($sformatf("%s: a woken task leaves in cycle %0d after the completion, at most %0d allowed",
                       wake_name[index], last_departure(index), limit));

    for (int index = 0; index < wake_cases; index++) begin
      found = departure_text(wake_other[index], wake_other_count[index], wake_cycle[index]);
      expected = "";
      for (int step = 0; step < wake_other_count[index]; step++)
        expected = {expected, $sformatf(" %0d", base + wake_lost[index] + wake_ahead_at[index] + step)};
      if (found != expected)
        fail($sformatf("%s: tasks not woken by the completion leave in cycles%s, the selection rule gives%s",
                       wake_name[index], found, expected));

      found = departure_text(wake_first[index], wake_count[index], wake_cycle[index]);
      expected = "";
      for (int step = 0; step < wake_count[index]; step++)
        expected = {expected, $sformatf(" %0d", base + wake_lost[index] + step
                                                + (step >= wake_ahead_at[index] ? wake_other_count[index] : 0))};
      if (found != expected)
        fail($sformatf("%s: woken tasks leave in cycles%s, one selection a cycle gives%s", wake_name[index], found,
                       expected));
    end
  endtask

  task automatic run_wakeup();
    int worst;
    int reuse;
    int lead;
    int first;
    int chain_before;
    int independent;
    int excess_case [6];
    string excess_figure [6];
    int excess_last [6];
    int within_case [4];
    string within_figure [4];

    wake_cases = 0;
    wake_by_one(0, "one completion, four types", 0);

    // four completions in one cycle, each waking one task
    send_group(2);
    wait_group_seen(2);
    send_group(3);
    wait_taken(3);
    release_group(2);
    wait_group_done(3);
    first = group_first[2];
    for (int index = 1; index < 4; index++)
      if (u_sb.done_cycle[first + index] != u_sb.done_cycle[first])
        fail("the four producers did not complete in one cycle");
    add_wake_case("four completions in one cycle", group_first[3], 4, u_sb.done_cycle[first], 0, 0, 0, 0, 0);

    wake_by_one(4, "one completion, two DSP and three types", 0);
    wake_by_one(23, "one completion, five DSP", 0);

    // a task at its starvation bound ahead of four woken tasks
    pe_reuse(19, reuse);
    $display("FIGURE pe_reuse_cycles %0d", reuse);
    lead = reuse - first_departure(0);
    if (lead < 0 || lead > 3)
      fail($sformatf("a task waiting for a PE leaves %0d cycles after the completion that frees it, and a woken task %0d",
                     reuse, first_departure(0)));
    starved_wakeup(15, 1, 8, lead, 8, "starved task, four woken", 0);
    starved_wakeup(21, 1, 8, lead, 7, "task passed over seven times, four woken", 0);

    // starved tasks yield to woken tasks, wake order, stale completions
    starved_wakeup(17, 1, 8, lead, 8, "starved task, five woken", 0);
    within_case[0] = wake_cases - 1;
    within_figure[0] = "wakeup_starved_five_cycles";
    starved_wakeup(25, 2, 2, lead, 8, "two starved tasks, four woken", 0);
    within_case[1] = wake_cases - 1;
    within_figure[1] = "wakeup_two_starved_cycles";
    older_woken(27, "five woken, then an older task");
    within_case[2] = wake_cases - 1;
    within_figure[2] = "wakeup_older_woken_cycles";
    stale_wakeup(29, "five woken with a stale completion");
    within_case[3] = wake_cases - 1;
    within_figure[3] = "wakeup_stale_cycles";
    stale_in_flight(35, "four woken with a stale completion of a task in flight");
    older_woken_above(37, "five woken, then an older task in a higher entry");

    // beyond the limit, one cycle for each selection taken ahead of the task
    wake_by_one(13, "one completion, six woken", 1);
    excess_case[0] = wake_cases - 1;
    excess_figure[0] = "wakeup_six_woken_cycles";
    urgent_bursts(33, lead, "bursts of five woken back to back against a ready task");
    excess_case[1] = wake_cases - 1;
    excess_figure[1] = "wakeup_urgent_burst_cycles";
    late_woken(43, "five woken, a task woken earlier waits for a PE");
    excess_case[2] = wake_cases - 1;
    excess_figure[2] = "wakeup_late_woken_cycles";
    urgent_older(45, lead, "five woken, an urgent task and an older starved task");
    excess_case[3] = wake_cases - 1;
    excess_figure[3] = "wakeup_urgent_older_cycles";
    stale_oldest(47, "five woken with a stale completion of the oldest task's producer");
    excess_case[4] = wake_cases - 1;
    excess_figure[4] = "wakeup_stale_oldest_cycles";
    admitted_plain(49, "five woken, a task admitted at the completion's E1");
    excess_case[5] = wake_cases - 1;
    excess_figure[5] = "wakeup_admitted_plain_cycles";
    for (int index = 0; index < 6; index++)
      excess_last[index] = last_departure(excess_case[index]);

    // the task admitted at E1 leaves after the five woken tasks
    if (u_sb.seen_cycle[wake_other[excess_case[5]]] - wake_cycle[excess_case[5]] > excess_last[5])
      excess_last[5] = u_sb.seen_cycle[wake_other[excess_case[5]]] - wake_cycle[excess_case[5]];

    // the worst over every case, those beyond the limit included, and the scoreboard's samples
    worst = u_sb.worst_wakeup;
    for (int index = 0; index < wake_cases; index++)
      if (last_departure(index) > worst)
        worst = last_departure(index);
    if (excess_last[5] > worst)
      worst = excess_last[5];
    $display("FIGURE wakeup_cycles %0d", worst);
    for (int index = 0; index < 6; index++)
      $display("FIGURE %s %0d", excess_figure[index], excess_last[index]);
    for (int index = 0; index < 4; index++)
      $display("FIGURE %s %0d", within_figure[index], last_departure(within_case[index]));
    check_wakeups();
    for (int index = 0; index < 2; index++)
      if (last_departure(excess_case[index]) != int'(case_info[5]) + 1)
        fail($sformatf("%s: the last woken task leaves in cycle %0d, the specification gives %0d",
                       wake_name[excess_case[index]], last_departure(excess_case[index]), int'(case_info[5]) + 1));

    // a woken chain keeps the one free LDPC decoder; the independent task must still get it
    send_group(6);
    wait_group_seen(6);
    send_group(7);
    wait_seen(group_first[7] + 1);
    independent = group_first[8];
    send_group(8);
    wait_seen(independent, 2000);
    chain_before = 0;
    for (int id = group_first[7]; id < group_first[7] + group_size[7]; id++)
      if (u_sb.seen_cycle[id] > u_sb.accepted_cycle[independent] + 12 && u_sb.seen_cycle[id] < u_sb.seen_cycle[independent])
        chain_before++;
    $display("woken chain tasks dispatched ahead of the independent task: %0d", chain_before);
    if (chain_before > URGENT_PASSES + 1)
      fail($sformatf("an independent ready task was passed over by %0d woken tasks", chain_before));
    wait_group_done(7);
    release_held(6);
    wait_group_done(6);
    wait_group_done(8);

    // exact selection order over the whole window
    check_selection(9);
    check_selection(11);
    check_selection(31);
    check_wake_order(40, 11);
  endtask

  // Group blockers holds two DSP tasks and every FFT engine. In group
  // blockers + 1 long tasks hold the entries below those of the FFT tasks
  // that wait on the second DSP task, and group blockers + 2, which waits on
  // the first, is admitted into them once they are done. The first DSP task
  // completes a cycle before the second, and only then are the FFT engines
  // freed, so the FFT link must carry group blockers + 2 and then the waiting
  // tasks of group blockers + 1, each oldest first, although the latter are
  // older and in higher entries.
  task automatic check_wake_order(input int blockers, input int short_count);
    int first;
    int late;
    int late_count;
    int early;
    int early_count;
    int choice;
    int expected [32];
    int actual [32];
    int ids [32];
    bit taken [32];
    bit differs;
    string expected_text;
    string actual_text;

    wait_drained();
    wait_cycles(10);
    first = group_first[blockers];
    late = group_first[blockers + 1] + short_count;
    late_count = group_size[blockers + 1] - short_count;
    early = group_first[blockers + 2];
    early_count = group_size[blockers + 2];
    send_group(blockers);
    wait_group_seen(blockers);
    send_group(blockers + 1);
    wait_taken(blockers + 1);
    for (int id = group_first[blockers + 1]; id < late; id++)
      wait_done(id);
    send_group(blockers + 2);
    wait_taken(blockers + 2);
    released[first] = 1;
    wait_cycles(1);
    released[first + 1] = 1;
    wait_done(first + 1);
    if (u_sb.done_cycle[first + 1] != u_sb.done_cycle[first] + 1)
      fail($sformatf("wake order: the second DSP task completed %0d cycles after the first, not 1",
                     u_sb.done_cycle[first + 1] - u_sb.done_cycle[first]));
    wait_cycles(20);
    for (int id = late; id < late + late_count; id++)
      if (u_sb.seen_cycle[id] >= 0)
        fail($sformatf("wake order: task %0d dispatched while every FFT engine runs a held task", id));
    release_group(blockers);
    wait_group_done(blockers + 2);
    wait_group_done(blockers + 1);
    wait_group_done(blockers);

    for (int index = 0; index < early_count; index++)
      for (int other = 0; other < late_count; other++)
        if (u_sb.task_tag[early + index] >= u_sb.task_tag[late + other] ||
            u_sb.accepted_cycle[early + index] <= u_sb.accepted_cycle[late + other])
          fail($sformatf("wake order: task %0d in entry %0d is not younger and lower than task %0d in entry %0d",
                         early + index, u_sb.task_tag[early + index], late + other, u_sb.task_tag[late + other]));

    for (int index = 0; index < early_count; index++) begin
      expected[index] = early + index;
      ids[index] = early + index;
    end
    for (int index = 0; index < late_count; index++) begin
      expected[early_count + index] = late + index;
      ids[early_count + index] = late + index;
    end
    for (int index = 0; index < early_count + late_count; index++)
      taken[index] = 0;
    for (int step = 0; step < early_count + late_count; step++) begin
      choice = -1;
      for (int index = 0; index < early_count + late_count; index++)
        if (!taken[index] && (choice < 0 || u_sb.seen_cycle[ids[index]] < u_sb.seen_cycle[ids[choice]]))
          choice = index;
      taken[choice] = 1;
      actual[step] = ids[choice];
    end
    differs = 0;
    expected_text = "";
    actual_text = "";
    for (int step = 0; step < early_count + late_count; step++) begin
      differs |= expected[step] != actual[step];
      expected_text = {expected_text, $sformatf(" %0d", expected[step])};
      actual_text = {actual_text, $sformatf(" %0d", actual[step])};
    end
    $display("wake order over the window:%s", actual_text);
    if (differs)
      fail($sformatf("wake order: tasks left in the order%s, the selection rule gives%s", actual_text, expected_text));
  endtask

  // a task of the selection cases is woken when it waits on the held DSP task
  function automatic bit woken_task(input int id);
    return pair_total(id) > 0;
  endfunction

  function automatic string order_label(input int id);
    return woken_task(id) ? $sformatf(" %0dw", id) : $sformatf(" %0d", id);
  endfunction

  // Group blockers holds a DSP task and every FFT engine. Group blockers + 1 is
  // admitted behind them on one carrier, so its age order is its task order.
  // Once the DSP task completes, every task of the group is ready, and the FFT
  // link must then carry them in the order of the selection rule: while any
  // task is urgent the oldest starved or urgent task, then woken, starved and
  // plain tasks, each oldest first, with one pass for every starved or plain
  // task at each woken selection. All woken tasks are woken
  // in one cycle, so their wake order is their age order.
  task automatic check_selection(input int blockers);
    int first;
    int count;
    int producer;
    int choice;
    int expected [32];
    int actual [32];
    int passes [32];
    bit taken [32];
    bit differs;
    string expected_text;
    string actual_text;

    wait_drained();
    wait_cycles(10);
    producer = group_first[blockers];
    first = group_first[blockers + 1];
    count = group_size[blockers + 1];
    if (count > 32 || type_of(producer) != 0)
      fail($sformatf("case %s: group %0d does not fit the selection check", test, blockers + 1));
    send_group(blockers);
    wait_group_seen(blockers);
    send_group(blockers + 1);
    for (int id = first; id < first + count; id++)
      while (u_sb.accepted_cycle[id] < 0)
        wait_cycles(1);
    wait_cycles(20);
    for (int id = first; id < first + count; id++) begin
      if (u_sb.seen_cycle[id] >= 0)
        fail($sformatf("task %0d dispatched while every PE of its type runs a held task", id));
      if (id > first && u_sb.accepted_cycle[id] <= u_sb.accepted_cycle[id - 1])
        fail($sformatf("task %0d taken before task %0d of the same carrier", id, id - 1));
    end
    released[producer] = 1;
    wait_done(producer);
    wait_cycles(20);
    release_group(blockers);
    wait_group_done(blockers + 1);
    wait_group_done(blockers);

    // order by the rule
    for (int index = 0; index < count; index++) begin
      passes[index] = 0;
      taken[index] = 0;
    end
    for (int step = 0; step < count; step++) begin
      choice = -1;
      for (int index = 0; index < count && choice < 0; index++)
        if (!taken[index] && !woken_task(first + index) && passes[index] >= URGENT_PASSES)
          choice = index;
      if (choice >= 0)
        for (int index = 0; index < count; index++)
          if (!taken[index] && !woken_task(first + index) && passes[index] >= STARVED_PASSES) begin
            choice = index;
            break;
          end
      if (choice < 0) begin
        for (int index = 0; index < count && choice < 0; index++)
          if (!taken[index] && woken_task(first + index))
            choice = index;
        if (choice >= 0)
          for (int index = 0; index < count; index++)
            if (!taken[index] && !woken_task(first + index) && passes[index] < URGENT_PASSES)
              passes[index]++;
      end
      for (int index = 0; index < count && choice < 0; index++)
        if (!taken[index] && passes[index] >= STARVED_PASSES)
          choice = index;
      for (int index = 0; index < count && choice < 0; index++)
        if (!taken[index])
          choice = index;
      taken[choice] = 1;
      expected[step] = first + choice;
    end

    // order on the link
    for (int index = 0; index < count; index++)
      taken[index] = 0;
    for (int step = 0; step < count; step++) begin
      choice = -1;
      for (int index = 0; index < count; index++)
        if (!taken[index] && (choice < 0 || u_sb.seen_cycle[first + index] < u_sb.seen_cycle[first + choice]))
          choice = index;
      taken[choice] = 1;
      actual[step] = first + choice;
    end

    differs = 0;
    expected_text = "";
    actual_text = "";
    for (int step = 0; step < count; step++) begin
      differs |= expected[step] != actual[step];
      expected_text = {expected_text, order_label(expected[step])};
      actual_text = {actual_text, order_label(actual[step])};
    end
    $display("selection order of group %0d, tags %0d to %0d:%s", blockers + 1, u_sb.task_tag[first],
             u_sb.task_tag[first + count - 1], actual_text);
    if (differs)
      fail($sformatf("group %0d left in the order%s, the selection rule gives%s", blockers + 1, actual_text,
                     expected_text));
  endtask

  task automatic run_fence();
    logic [31:0] mask;
    int producer;
    int woken;
    int pe;
    int steps;
    int sent;
    int taken;
    int waiting;
    int latency;

    // only PE 8 of the FFT engines is enabled
    mask = ~32'h0000_fe00;
    u_reg.write(REG_PE_ENABLE, mask);

    // fence PE 8 while a woken FFT task passes the pipeline, its producer
    // released one cycle later each step after the register edge that takes
    // the write
    steps = (int'(case_info[7]) - 5) / 2;
    sent = 0;
    for (int step = 0; step < steps; step++) begin
      producer = group_first[2 * step];
      woken = group_first[2 * step + 1];
      send_group(2 * step);
      send_group(2 * step + 1);
      wait_seen(producer);
      wait_cycles(30);
      @(negedge reg_clk);
      fork
        u_reg.write(REG_PE_ENABLE, mask & ~32'h0000_0100);
        begin
          @(posedge reg_clk iff reg_req);
          wait_cycles(step);
          released[producer] = 1;
        end
        request_edge(taken);
      join
      wait_cycles(20);

      // one cycle more is allowed for a synchronizer that misses the first core edge
      if (u_sb.seen_cycle[woken] >= 0) begin
        $display("fence step %0d: task %0d sent before the fence, in cycle %0d of the write", step, woken,
                 u_sb.seen_cycle[woken] - taken);
        sent++;
        if (u_sb.seen_cycle[woken] - taken > FENCE_LAST + 1)
          fail($sformatf("fence step %0d: task %0d went to the fenced PE 8 in cycle %0d of the write, the last allowed is %0d",
                         step, woken, u_sb.seen_cycle[woken] - taken, FENCE_LAST + 1));
      end else begin
        latency = u_sb.done_cycle[producer] + int'(case_info[6]) - taken;
        $display("fence step %0d: task %0d held back by the fence, woken for cycle %0d of the write", step, woken, latency);
        if (latency <= FENCE_LAST)
          fail($sformatf("fence step %0d: task %0d was held back, but was woken to leave in cycle %0d of the write, before the fence took effect",
                         step, woken, latency));
      end
      u_reg.write(REG_PE_ENABLE, mask);
      wait_done(woken);
    end
    if (sent == 0 || sent == steps)
      fail($sformatf("the fence sweep did not cross the fence's landing (%0d of %0d tasks sent before it)", sent, steps));

    // fence while the message for that PE waits on a stalled link
    link_ready_percent[1] = 0;
    woken = group_first[2 * steps];
    send_group(2 * steps);
    wait_seen(woken);
    if (u_sb.task_pe[woken] != 8)
      fail($sformatf("task %0d went to PE %0d with only PE 8 enabled", woken, u_sb.task_pe[woken]));
    fork
      u_reg.write(REG_PE_ENABLE, mask & ~32'h0000_0100);
      begin
        wait_cycles(300);
        if (u_sb.handshake_cycle[woken] >= 0 || !register_busy)
          fail("the fence of PE 8 was acknowledged while its message still waited on the link");
        link_ready_percent[1] = 100;
      end
    join
    if (u_sb.handshake_cycle[woken] < 0)
      fail($sformatf("the fence was acknowledged before the message of task %0d was taken", woken));
    u_reg.write(REG_PE_ENABLE, mask);
    wait_done(woken);

    // a woken task must not follow its input onto a fenced PE
    mask = ~32'h0000_fc00;
    u_reg.write(REG_PE_ENABLE, mask);
    producer = group_first[2 * steps + 1];
    woken = group_first[2 * steps + 2];
    send_group(2 * steps + 1);
    wait_seen(producer);
    pe = u_sb.task_pe[producer];
    send_group(2 * steps + 2);
    wait_cycles(30);
    u_reg.write(REG_PE_ENABLE, mask & ~(32'h1 << pe));
    released[producer] = 1;
    wait_done(woken);
    if (u_sb.task_pe[woken] == pe || !u_sb.task_message[woken][109])
      fail($sformatf("task %0d went to PE %0d with in0_dma %b after PE %0d was fenced",
                     woken, u_sb.task_pe[woken], u_sb.task_message[woken][109], pe));

    // a waiting FFT task leaves on PE 9 once a write enables it, while PE 8 runs a held task
    mask = ~32'h0000_fe00;
    u_reg.write(REG_PE_ENABLE, mask);
    producer = group_first[2 * steps + 3];
    send_group(2 * steps + 3);
    wait_seen(producer);
    if (u_sb.task_pe[producer] != 8)
      fail($sformatf("task %0d went to PE %0d with only PE 8 enabled", producer, u_sb.task_pe[producer]));
    for (int step = 0; step < group_size[2 * steps + 4]; step++) begin
      waiting = group_first[2 * steps + 4] + step;
      u_desc.push(waiting);
      wait_cycles(30);
      if (u_sb.seen_cycle[waiting] >= 0)
        fail($sformatf("task %0d dispatched while the one enabled FFT engine runs a held task", waiting));
      fork
        u_reg.write(REG_PE_ENABLE, mask | 32'h0000_0200);
        request_edge(taken);
      join
      wait_seen(waiting, 100);
      latency = u_sb.seen_cycle[waiting] - taken;
      $display("enable step %0d: task %0d sent to PE %0d in cycle %0d of the write", step, waiting,
               u_sb.task_pe[waiting], latency);
      if (u_sb.task_pe[waiting] != 9 || latency < ENABLE_FIRST || latency > ENABLE_FIRST + 1)
        fail($sformatf("enable step %0d: task %0d went to PE %0d in cycle %0d of the write, expected PE 9 in cycle %0d or %0d",
                       step, waiting, u_sb.task_pe[waiting], latency, ENABLE_FIRST, ENABLE_FIRST + 1));
      wait_done(waiting);
      u_reg.write(REG_PE_ENABLE, mask);
    end
    released[producer] = 1;
    u_reg.write(REG_PE_ENABLE, '1);
  endtask

  task automatic run_stall();
    int done_early;
    int seen;

    // one link held not ready
    send_group(0);
    wait_cycles(60);
    link_ready_percent[0] = 0;
    wait_cycles(500);
    link_ready_percent[0] = 100;
    wait_group_done(0);

    // DMA held off: messages leave, but no PE may start
    dma_ready_percent = 0;
    send_group(1);
    wait_cycles(600);
    done_early = 0;
    seen = 0;
    for (int id = group_first[1]; id < group_first[1] + group_size[1]; id++) begin
      done_early += int'(u_sb.done_cycle[id] >= 0);
      seen += int'(u_sb.seen_cycle[id] >= 0);
    end
    $display("with dma_ready low: %0d messages sent, %0d tasks completed", seen, done_early);
    if (done_early != 0)
      fail($sformatf("%0d tasks completed while dma_ready was held low", done_early));
    if (seen == 0)
      fail("no message left while dma_ready was held low");
    dma_ready_percent = 100;
    wait_group_done(1);

    // random backpressure everywhere
    set_links(50);
    dma_ready_percent = 60;
    dma_delay = 30;
    gap_percent = 30;
    send_group(2);
    wait_group_done(2);
    set_links(100);
    dma_ready_percent = 100;
    gap_percent = 0;

    // every link held not ready while its fifo fills
    set_links(0);
    send_group(3);
    wait_cycles(200);
    set_links(100);
    wait_group_done(3);
  endtask

  // traffic until enough of group 0 has been dispatched
  task automatic traffic_until(input int dispatched);
    int seen;
    send_group(0);
    do begin
      wait_cycles(1);
      seen = 0;
      for (int id = group_first[0]; id < group_first[0] + group_size[0]; id++)
        seen += int'(u_sb.seen_cycle[id] >= 0);
    end while (seen < dispatched);
  endtask

  task automatic after_reset_traffic();
    int held;
    int dependant;
    wait_drained();
    held = group_first[1];
    dependant = group_first[2];
    send_group(1);
    send_group(2);
    wait_seen(held);
    wait_cycles(30);

    // completions that name no running entry: right tag on the wrong PE, and a task from before the reset
    u_pe.inject(1, u_sb.task_tag[held], (u_sb.task_pe[held] + 1) % 8);
    wait_cycles(2);
    u_pe.inject(0, 0, 7);
    wait_cycles(50);
    if (u_sb.seen_cycle[dependant] >= 0)
      fail($sformatf("task %0d dispatched before the task it waits on completed", dependant));
    released[held] = 1;
    wait_done(held);
    u_pe.inject(1, u_sb.task_tag[held], u_sb.task_pe[held] % 8);
    wait_done(dependant);
    check_stale();
    send_group(3);
  endtask

  task automatic run_core_reset();
    // fenced PEs must stay fenced through the core reset
    u_reg.write(REG_PE_ENABLE, ~32'h0000_0201);
    traffic_until(30);
    core_rst_n = 0;
    wait_cycles(6);
    if (disp_rst_n)
      fail("disp_rst_n is still high six cycles into a core reset");
    wait_cycles(14);
    core_rst_n = 1;
    u_pe.inject(2, 3, 3);
    poll_register(REG_STATUS, 32'h2, 32'h2, 400, "STATUS.CORE_READY after the core reset");
    expect_register(REG_PE_ENABLE, '1, ~32'h0000_0201, "PE_ENABLE after the core reset");
    expect_register(REG_CONTROL, '1, 1, "CONTROL after the core reset");
    expect_register(REG_PLL_CTRL, '1, PLL_RUN, "PLL_CTRL after the core reset");
    check_stale();
    after_reset_traffic();

    // core reset through CORE_RUN in mid-traffic
    send_group(4);
    wait_cycles(150);
    u_reg.write(REG_CONTROL, 0);
    wait_cycles(10);
    if (disp_rst_n)
      fail("disp_rst_n is still high ten cycles after CORE_RUN was cleared");
    expect_register(REG_STATUS, 32'h2, 32'h0, "STATUS.CORE_READY with CORE_RUN clear");
    start_core();
    u_reg.write(REG_PE_ENABLE, '1);
  endtask

  // A PLL_CTRL access is cut off by reg_rst_n at eight phases from 0 to
  // 1.75 ns after the edge that accepts it. The write carries 0x10, the value
  // that PLL_CTRL already holds, so any other value came from the idle bus.
  // Each access starts ten cycles after the last, so that the handshake to
  // the reference domain is idle again and the access crosses at once.
  task automatic pll_access_cut_off(input bit write);
    logic [31:0] data;
    string access;
    string misses;
    if (write)
      access = "write of 10";
    else
      access = "read of it";
    misses = "";
    for (int step = 0; step < 8; step++) begin
      repeat (10) @(posedge reg_clk);
      u_reg.hold_request(write, REG_PLL_CTRL, PLL_RESET_VALUE);
      @(posedge reg_clk);
      #(0.25 * step);
      reg_rst_n = 0;
      u_reg.drop_request(32'h5b5b_5b5b);
      #20.0;
      reg_rst_n = 1;
      repeat (10) @(posedge reg_clk);
      u_reg.read(REG_PLL_CTRL, data);
      if (data != PLL_RESET_VALUE) begin
        if (misses != "")
          misses = {misses, ", "};
        misses = {misses, $sformatf("%0h at %0.2f", data, 0.25 * step)};
        u_reg.write(REG_PLL_CTRL, PLL_RESET_VALUE);
      end
    end
    if (misses != "")
      fail($sformatf("PLL_CTRL is not %0h after a %s cut off by reg_rst_n, with the idle bus writing 5b5b5b5b; it reads %s ns after the accepting edge",
                     PLL_RESET_VALUE, access, misses));
  endtask

  task automatic run_reg_reset();
    logic [31:0] data;
    bit abandoned;

    // refused and applied PLL_CTRL writes, and the write-one-to-clear error bit
    u_reg.write(REG_PLL_CTRL, PLL_RESET_VALUE);
    expect_register(REG_STATUS, 32'h7, 32'h7, "STATUS after a refused PLL_CTRL write");
    expect_register(REG_PLL_CTRL, '1, PLL_RUN, "PLL_CTRL after a refused write");
    u_reg.write(REG_STATUS, 32'h4);
    expect_register(REG_STATUS, 32'h7, 32'h3, "STATUS after clearing PLL_WRITE_ERROR");
    u_reg.write(REG_ID, 32'h0);
    u_reg.write(10'h3ff, 32'hdead_beef);
    expect_register(REG_ID, '1, ID_VALUE, "ID after a write");
    expect_register(10'h3ff, '1, 0, "address 3ff after a write");

    // register domain reset in mid-traffic, cutting off a fence
    traffic_until(30);
    fork
      u_reg.access(1, REG_PE_ENABLE, ~32'h0000_0008, data, abandoned);
      begin
        repeat (2) @(negedge reg_clk);
        reg_rst_n = 0;
      end
    join
    if (!abandoned)
      fail("the PE_ENABLE write finished although the register domain reset came first");
    repeat (6) @(negedge reg_clk);
    if (disp_rst_n)
      fail("disp_rst_n is high while the register domain reset holds CORE_RUN at 0");
    reg_rst_n = 1;
    expect_register(REG_ID, '1, ID_VALUE, "ID in the first cycle after the register domain reset");
    expect_register(REG_CONTROL, '1, 0, "CONTROL after the register domain reset");
    expect_register(REG_PE_ENABLE, '1, '1, "PE_ENABLE after the register domain reset");
    expect_register(REG_STATUS, 32'h7, 32'h1, "STATUS after the register domain reset");
    expect_register(REG_PLL_CTRL, '1, PLL_RUN, "PLL_CTRL after the register domain reset");

    // with CORE_RUN clear a PLL_CTRL write is applied
    u_reg.write(REG_PLL_CTRL, 32'h0000_000d);
    expect_register(REG_PLL_CTRL, '1, 32'h0000_000d, "PLL_CTRL after an applied write");
    expect_register(REG_STATUS, 32'h4, 32'h0, "STATUS.PLL_WRITE_ERROR after an applied write");

    // PLL_CTRL accesses abandoned in a register domain reset, core clock stopped
    u_reg.write(REG_PLL_CTRL, PLL_RESET_VALUE);
    poll_register(REG_STATUS, 32'h1, 32'h0, 20, "STATUS.LOCK with EN clear");
    pll_access_cut_off(0);
    pll_access_cut_off(1);
    u_reg.write(REG_PLL_CTRL, PLL_RUN);
    wait_lock();

    // a fence written while the core is in reset is fetched when it starts
    u_reg.write(REG_PE_ENABLE, ~32'h0001_0000);
    start_core();
    after_reset_traffic();
    u_reg.write(REG_PE_ENABLE, '1);
  endtask

  task automatic run_ref_reset();
    logic [31:0] data;

    // the core clock stops: the bench stands still until the core is reset
    traffic_until(30);
    active = 0;
    frozen = 1;
    ref_rst_n = 0;
    fork
      u_reg.read(REG_PLL_CTRL, data);
      begin
        repeat (4) @(negedge ref_clk);
        ref_rst_n = 1;
      end
    join
    if (data != PLL_RESET_VALUE)
      fail($sformatf("PLL_CTRL reads %h after the reference domain reset, expected %h", data, PLL_RESET_VALUE));
    poll_register(REG_STATUS, 32'h1, 32'h0, 20, "STATUS.LOCK after the reference domain reset");
    expect_register(REG_CONTROL, '1, 1, "CONTROL after the reference domain reset");

    // restart as software must: core held in reset, PLL relocked, core started
    u_reg.write(REG_CONTROL, 0);
    u_reg.write(REG_PLL_CTRL, PLL_RUN);
    wait_lock();
    wait_cycles(20);
    if (disp_rst_n)
      fail("disp_rst_n is high with CORE_RUN clear after the reference domain reset");
    frozen = 0;
    active = 1;
    start_core();
    after_reset_traffic();
    ref_reset_clock_stop();
  endtask

  // The reference domain's logic takes its reset at the first ref_clk edge
  // after the pin falls, so EN clears and the PLL stops the core clock at the
  // second. A task woken six core cycles before that edge must still leave,
  // and one woken three cycles before it must not.
  task automatic ref_reset_clock_stop();
    int early;
    int late;
    int early_woken;
    int late_woken;
    int base;
    bit early_offered;
    bit late_offered;
    logic [31:0] data;

    wait_drained();
    early = group_first[5];
    late = early + 1;
    early_woken = group_first[6];
    late_woken = early_woken + 1;
    send_group(5);
    wait_seen(early);
    wait_seen(late);
    send_group(6);
    wait_cycles(40);

    // pin low a quarter cycle after the core edge on ref_clk edge 0
    @(posedge ref_clk);
    #(core_period / 4.0);
    base = cycle;
    ref_rst_n = 0;

    // completions taken at core edges 10 and 13, wake-up 5 cycles
    repeat (9) @(posedge core_clk);
    #(core_period / 4.0);
    released[early] = 1;
    repeat (3) @(posedge core_clk);
    #(core_period / 4.0);
    released[late] = 1;
    @(posedge core_clk);
    #(core_period / 4.0);
    active = 0;
    frozen = 1;
    if (u_sb.done_cycle[early] != base + 9 || u_sb.done_cycle[late] != base + 12)
      fail($sformatf("completions of tasks %0d and %0d seen in cycles %0d and %0d after the reference reset, expected 9 and 12",
                     early, late, u_sb.done_cycle[early] - base, u_sb.done_cycle[late] - base));

    early_offered = 0;
    late_offered = 0;
    repeat (40) begin
      wait_cycles(1);
      if (disp_valid[type_of(early_woken)] && int'(disp_data[112 * type_of(early_woken) + 17 +: 16]) == early_woken)
        early_offered = 1;
      if (disp_valid[type_of(late_woken)] && int'(disp_data[112 * type_of(late_woken) + 17 +: 16]) == late_woken) begin
        if (!late_offered)
          $display("task %0d offered in cycle %0d after the reference reset", late_woken, cycle - base);
        late_offered = 1;
      end
    end
    if (!early_offered)
      fail($sformatf("task %0d, woken at core edge 10 after ref_rst_n fell, was not offered before the core clock stopped",
                     early_woken));
    if (late_offered)
      fail($sformatf("task %0d, woken at core edge 13 after ref_rst_n fell, was offered: the core clock ran past the second ref_clk edge",
                     late_woken));
    ref_rst_n = 1;

    u_reg.read(REG_PLL_CTRL, data);
    if (data != PLL_RESET_VALUE)
      fail($sformatf("PLL_CTRL reads %h after the second reference domain reset, expected %h", data, PLL_RESET_VALUE));
    u_reg.write(REG_CONTROL, 0);
    u_reg.write(REG_PLL_CTRL, PLL_RUN);
    wait_lock();
    wait_cycles(20);
    frozen = 0;
    active = 1;
    start_core();
  endtask

  initial begin
    ref_rst_n = 0;
    reg_rst_n = 0;
    core_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_clk = 0;
    scan_in = '0;
    active = 0;
    armed = 0;
    frozen = 0;
    batch_completions = 0;
    outstanding_limit = MAX_TASKS;
    gap_percent = 0;
    set_links(100);
    dma_ready_percent = 100;
    dma_delay = 8;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    load_case(test);

    #100.0;
    ref_rst_n = 1;
    reg_rst_n = 1;
    core_rst_n = 1;
    check_reset_values();
    bring_up();

    case (test)
      "workload": run_workload();
      "loop": run_loop();
      "backlog": run_backlog();
      "locality": run_locality();
      "wakeup": run_wakeup();
      "fence": run_fence();
      "stall": run_stall();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "ref_reset": run_ref_reset();
      default: fail($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

endmodule
