module tsu_scoreboard
  import tsu_bench_pkg::*;
(
  input  logic         clk,
  input  logic         armed,
  input  logic         frozen,
  input  logic         desc_valid,
  input  logic [1:0]   desc_carrier,
  input  logic [127:0] desc_data,
  input  logic [3:0]   desc_ready,
  input  logic [3:0]   disp_valid,
  input  logic [447:0] disp_data,
  input  logic [3:0]   disp_ready,
  input  logic         disp_rst_n,
  input  logic [3:0]   cmpl_valid,
  input  logic [47:0]  cmpl_data,
  input  logic         dma_valid,
  input  logic [95:0]  dma_cmd,
  input  logic         dma_ready,
  input  logic [31:0]  enable_allowed,
  output int           outstanding
);

  localparam int HISTORY = 128;
  localparam int SWEEP_CYCLES = 250;
  localparam int QUIET_LIMIT = 4000;

  // per task, cycles of each event or -1
  int accepted_cycle [MAX_TASKS];
  int seen_cycle [MAX_TASKS];
  int handshake_cycle [MAX_TASKS];
  int done_cycle [MAX_TASKS];
  bit lost [MAX_TASKS];
  int task_tag [MAX_TASKS];
  int task_pe [MAX_TASKS];
  logic [111:0] task_message [MAX_TASKS];
  bit dma_expected [MAX_TASKS];
  bit dma_matched [MAX_TASKS];

  // in flight as seen at the ports
  int tag_owner [64];
  int pe_owner [PES];
  bit pointer_known [PES];
  int pointer [PES];
  bit orphan_valid [64];
  logic [95:0] orphan_cmd [64];

  // port state of the last cycle
  logic [3:0] link_waiting;
  logic [111:0] link_held [4];
  logic dma_waiting;
  logic [95:0] dma_held;
  bit in_reset;
  int reset_end_cycle;
  bit ready_seen;
  int last_progress;
  int room_cycles [4];

  // counts for the runs
  int accepted_total;
  int done_total;
  int lost_total;
  int expected_stale;
  int handshake_log [MAX_TASKS];
  int handshake_log_count;
  logic [63:0] tags_used;
  int four_completion_cycles;
  int busy_dispatch_cycle;
  int worst_wakeup;
  int wakeup_samples;
  int last_stale_cycle;
  int last_crowded_cycle;
  int carrier_accepted [4];
  int carrier_seen [4];

  // short history for the wake-up conditions
  int seen_at [HISTORY];
  int type_seen_at [HISTORY][4];
  bit link_clear_at [HISTORY][4];
  int idle_at [HISTORY][4];

  assign outstanding = accepted_total - done_total - lost_total;

  initial begin
    for (int id = 0; id < MAX_TASKS; id++)
      forget_task(id);
    for (int tag = 0; tag < 64; tag++) begin
      tag_owner[tag] = -1;
      orphan_valid[tag] = 0;
      orphan_cmd[tag] = '0;
    end
    for (int pe = 0; pe < PES; pe++) begin
      pe_owner[pe] = -1;
      pointer_known[pe] = 0;
      pointer[pe] = 0;
    end
    for (int index = 0; index < HISTORY; index++) begin
      seen_at[index] = 0;
      for (int link = 0; link < 4; link++) begin
        type_seen_at[index][link] = 0;
        link_clear_at[index][link] = 0;
        idle_at[index][link] = 0;
      end
    end
    for (int link = 0; link < 4; link++) begin
      link_held[link] = '0;
      room_cycles[link] = 0;
      carrier_accepted[link] = 0;
      carrier_seen[link] = 0;
    end
    link_waiting = '0;
    dma_waiting = 0;
    dma_held = '0;
    in_reset = 0;
    reset_end_cycle = 0;
    ready_seen = 0;
    last_progress = 0;
    accepted_total = 0;
    done_total = 0;
    lost_total = 0;
    expected_stale = 0;
    handshake_log_count = 0;
    tags_used = '0;
    four_completion_cycles = 0;
    busy_dispatch_cycle = -100;
    worst_wakeup = 0;
    wakeup_samples = 0;
    last_stale_cycle = -1000;
    last_crowded_cycle = 0;
  end

  function automatic void forget_task(input int id);
    accepted_cycle[id] = -1;
    seen_cycle[id] = -1;
    handshake_cycle[id] = -1;
    done_cycle[id] = -1;
    lost[id] = 0;
    task_tag[id] = -1;
    task_pe[id] = -1;
    task_message[id] = '0;
    dma_expected[id] = 0;
    dma_matched[id] = 0;
  endfunction

  function automatic bit running(input int id);
    return seen_cycle[id] >= 0 && done_cycle[id] < 0 && !lost[id];
  endfunction

  // a core reset drops everything not completed
  function automatic void core_reset();
    for (int id = 0; id < task_count; id++) begin
      if (accepted_cycle[id] >= 0 && done_cycle[id] < 0 && !lost[id]) begin
        lost[id] = 1;
        lost_total++;
      end
    end
    for (int tag = 0; tag < 64; tag++) begin
      tag_owner[tag] = -1;
      orphan_valid[tag] = 0;
    end
    for (int pe = 0; pe < PES; pe++) begin
      pe_owner[pe] = -1;
      pointer_known[pe] = 0;
    end
    for (int carrier = 0; carrier < 4; carrier++) begin
      carrier_accepted[carrier] = 0;
      carrier_seen[carrier] = 0;
      room_cycles[carrier] = 0;
    end
    link_waiting = '0;
    dma_waiting = 0;
    ready_seen = 0;
    expected_stale = 0;
  endfunction

  function automatic void accept(input int id, input int carrier);
    if (id >= task_count)
      fail($sformatf("cycle %0d: descriptor of unknown task %0d taken", cycle, id));
    if (accepted_cycle[id] >= 0)
      fail($sformatf("cycle %0d: descriptor of task %0d taken twice", cycle, id));
    if (carrier != carrier_of(id) || desc_data != descriptor(id))
      fail($sformatf("cycle %0d: descriptor of task %0d differs from the case on the port", cycle, id));
    accepted_cycle[id] = cycle;
    accepted_total++;
    carrier_accepted[carrier]++;
  endfunction

  // ring pointer placement: a run starts at the pointer if it fits below slot 64, else at 0
  function automatic int place(inout int position, input int count);
    int first;
    first = position + count <= SLOTS ? position : 0;
    position = first + count;
    return first;
  endfunction

  function automatic void check_slots(input int id, input int pe, input logic [111:0] message);
    int first [3];
    int count [3];
    bit used [3];
    int position;
    int expected;
    first[0] = int'(message[54:49]);
    first[1] = int'(message[67:62]);
    first[2] = int'(message[80:75]);
    count[0] = slots_for(in0_length(id));
    count[1] = slots_for(in1_length(id));
    count[2] = slots_for(out_length(id));
    used[0] = 1;
    used[1] = in1_used(id);
    used[2] = 1;
    if (count[0] != model_slots(id, 0) || (used[1] && count[1] != model_slots(id, 1)) || count[2] != model_slots(id, 2))
      fail($sformatf("task %0d: slot counts differ from the model's", id));
    for (int run = 0; run < 3; run++)
      if (used[run] && first[run] + count[run] > SLOTS)
        fail($sformatf("cycle %0d: task %0d run %0d of %0d slots from slot %0d passes slot 64 on PE %0d",
                       cycle, id, run, count[run], first[run], pe));
    for (int run = 0; run < 3; run++)
      for (int other = run + 1; other < 3; other++)
        if (used[run] && used[other] && runs_overlap(first[run], count[run], first[other], count[other]))
          fail($sformatf("cycle %0d: task %0d on PE %0d has overlapping slot runs (%0d+%0d and %0d+%0d)",
                         cycle, id, pe, first[run], count[run], first[other], count[other]));
    if (pointer_known[pe]) begin
      position = pointer[pe];
      for (int run = 0; run < 3; run++) begin
        if (used[run] && (run != 0 || message[109])) begin
          expected = place(position, count[run]);
          if (first[run] != expected)
            fail($sformatf("cycle %0d: task %0d on PE %0d places run %0d at slot %0d, the ring pointer at %0d gives slot %0d",
                           cycle, id, pe, run, first[run], pointer[pe], expected));
        end
      end
    end
    pointer[pe] = first[2] + count[2];
    pointer_known[pe] = 1;
  endfunction

  function automatic void check_dma(input int id, input logic [95:0] command);
    logic [111:0] message;
    message = task_message[id];
    if (int'(command[4:0]) != task_pe[id] || command[11] != message[109] || command[45] != message[110])
      fail($sformatf("cycle %0d: DMA command for task %0d names PE %0d and inputs %b, its message PE %0d and %b",
                     cycle, id, command[4:0], {command[45], command[11]}, task_pe[id], message[110:109]));
    if (command[11] && (int'(command[31:12]) != in0_start(id) || int'(command[38:32]) + 1 != in0_length(id)
                        || command[44:39] != message[54:49]))
      fail($sformatf("cycle %0d: DMA command for task %0d moves in0 wrongly", cycle, id));
    if (command[45] && (int'(command[65:46]) != in1_start(id) || int'(command[72:66]) + 1 != in1_length(id)
                        || command[78:73] != message[67:62]))
      fail($sformatf("cycle %0d: DMA command for task %0d moves in1 wrongly", cycle, id));
    dma_matched[id] = 1;
  endfunction

  function automatic void first_seen(input int link, input logic [111:0] message);
    int id;
    int tag;
    int pe;
    int other;
    int last_done;
    bit measurable;
    logic [127:0] source;
    id = int'(message[32:17]);
    tag = int'(message[5:0]);
    pe = 8 * link + int'(message[8:6]);
    if (id >= task_count)
      fail($sformatf("cycle %0d: link %0d dispatches unknown task %0d", cycle, link, id));
    if (accepted_cycle[id] < 0)
      fail($sformatf("cycle %0d: link %0d dispatches task %0d, whose descriptor was never taken", cycle, link, id));
    if (lost[id])
      fail($sformatf("cycle %0d: link %0d dispatches task %0d, taken before a core reset", cycle, link, id));
    if (seen_cycle[id] >= 0)
      fail($sformatf("cycle %0d: task %0d dispatched twice (first in cycle %0d)", cycle, id, seen_cycle[id]));
    if (type_of(id) != link)
      fail($sformatf("cycle %0d: task %0d of type %0d dispatched on link %0d", cycle, id, type_of(id), link));

    // fields from the descriptor, as the model expects them
    source = descriptor(id);
    if ((message & MESSAGE_FIXED) != (message_line[id] & MESSAGE_FIXED))
      fail($sformatf("cycle %0d: message of task %0d is %h, the model expects %h in the fields %h",
                     cycle, id, message, message_line[id], MESSAGE_FIXED));
    if (!source[81] && (message[67:62] != 0 || message[110]))
      fail($sformatf("cycle %0d: task %0d does not use in1 but its message names slot %0d, DMA %b",
                     cycle, id, message[67:62], message[110]));

    // an idle enabled PE and a free tag
    if (tag_owner[tag] >= 0)
      fail($sformatf("cycle %0d: task %0d gets tag %0d, which task %0d still holds", cycle, id, tag, tag_owner[tag]));
    if (pe_owner[pe] >= 0)
      fail($sformatf("cycle %0d: task %0d sent to PE %0d, which still runs task %0d", cycle, id, pe, pe_owner[pe]));
    if (!enable_allowed[pe])
      fail($sformatf("cycle %0d: task %0d sent to PE %0d, which is fenced", cycle, id, pe));
    check_slots(id, pe, message);

    // hazards of the model's relation
    last_done = -1;
    measurable = order_only(id);
    for (int index = pair_base(id); index < pair_base(id) + pair_total(id); index++) begin
      other = pair_other(index);
      if (pair_kind(index) == ORDER) begin
        if (lost[other]) begin
          measurable = 0;
        end else if (done_cycle[other] < 0 || done_cycle[other] >= cycle) begin
          fail($sformatf("cycle %0d: task %0d dispatched before task %0d, which it follows, completed",
                         cycle, id, other));
        end else if (done_cycle[other] > last_done) begin
          last_done = done_cycle[other];
        end
      end else if (pair_kind(index) == EXCLUSIVE && running(other)) begin
        fail($sformatf("cycle %0d: task %0d dispatched while task %0d, with which it has a hazard, runs (since cycle %0d)",
                       cycle, id, other, seen_cycle[other]));
      end
    end

    // DMA command before or after its message
    dma_expected[id] = message[109] || message[110];
    task_message[id] = message;
    task_tag[id] = tag;
    task_pe[id] = pe;
    if (orphan_valid[tag]) begin
      if (!dma_expected[id])
        fail($sformatf("cycle %0d: a DMA command came for tag %0d, whose task %0d moves no input", cycle, tag, id));
      check_dma(id, orphan_cmd[tag]);
      orphan_valid[tag] = 0;
    end

    seen_cycle[id] = cycle;
    tag_owner[tag] = id;
    pe_owner[pe] = id;
    tags_used[tag] = 1;
    carrier_seen[carrier_of(id)]++;
    seen_at[cycle % HISTORY]++;
    type_seen_at[cycle % HISTORY][link]++;
    if (measurable && last_done >= 0)
      measure_wakeup(id, link, last_done);
  endfunction

  // wake-up latency, counted only where its conditions can be shown at the ports
  // The selections of cycles 1 to limit - base leave by the limit, so a task
  // with more messages ahead of it since the base cycle does not count. A stale
  // completion cancels a selection, so none may fall in the interval either.
  function automatic void measure_wakeup(input int id, input int link, input int wake);
    int others;
    int later;
    int base;
    if (wake < accepted_cycle[id] + 60 || last_crowded_cycle >= accepted_cycle[id] || cycle - wake > HISTORY - 8
        || last_stale_cycle >= wake)
      return;
    base = int'(case_info[6]);
    others = 0;
    for (int at = wake + base; at < cycle; at++)
      others += seen_at[at % HISTORY];
    later = 0;
    for (int at = wake + 1; at < cycle; at++)
      later += type_seen_at[at % HISTORY][link];
    for (int at = wake; at < cycle; at++)
      if (!link_clear_at[at % HISTORY][link])
        return;
    if (others > int'(case_info[5]) - base || idle_at[(wake + 1) % HISTORY][link] < 5 + later)
      return;
    wakeup_samples++;
    if (cycle - wake > worst_wakeup)
      worst_wakeup = cycle - wake;
  endfunction

  function automatic void handshake(input int link, input logic [111:0] message);
    int id;
    int pe;
    id = int'(message[32:17]);
    pe = 8 * link + int'(message[8:6]);
    if (!enable_allowed[pe])
      fail($sformatf("cycle %0d: task %0d taken by PE %0d after the fence of that PE was acknowledged", cycle, id, pe));
    handshake_cycle[id] = cycle;
    handshake_log[handshake_log_count % MAX_TASKS] = id;
    handshake_log_count++;
    busy_dispatch_cycle = cycle;
  endfunction

  function automatic void dma_transfer(input logic [95:0] command);
    int tag;
    int owner;
    tag = int'(command[10:5]);
    owner = tag_owner[tag];
    if (command[95:79] != 0)
      fail($sformatf("cycle %0d: DMA command with reserved bits set: %h", cycle, command));
    if (owner >= 0 && dma_expected[owner] && !dma_matched[owner]) begin
      check_dma(owner, command);
    end else if (owner >= 0) begin
      fail($sformatf("cycle %0d: DMA command for tag %0d, whose task %0d %s", cycle, tag, owner,
                     dma_expected[owner] ? "already had one" : "moves no input"));
    end else if (orphan_valid[tag]) begin
      fail($sformatf("cycle %0d: second DMA command for tag %0d before its message", cycle, tag));
    end else begin
      orphan_valid[tag] = 1;
      orphan_cmd[tag] = command;
    end
  endfunction

  function automatic void completion(input int link, input logic [11:0] word);
    int tag;
    int pe;
    int id;
    tag = int'(word[5:0]);
    pe = 8 * link + int'(word[8:6]);
    id = pe_owner[pe];
    if (id >= 0 && task_tag[id] == tag && handshake_cycle[id] >= 0) begin
      if (dma_expected[id] && !dma_matched[id])
        fail($sformatf("cycle %0d: task %0d completed with no DMA command", cycle, id));
      done_cycle[id] = cycle;
      done_total++;
      tag_owner[tag] = -1;
      pe_owner[pe] = -1;
    end else begin
      expected_stale++;
      last_stale_cycle = cycle;
    end
  endfunction

  always @(posedge clk) begin
    logic [3:0] clear;
    int idle;
    if ((armed || frozen) && !disp_rst_n && !in_reset) begin
      core_reset();
      in_reset = 1;
    end

    if (armed && !frozen) begin

      // reset: no port offers a transfer, and none before the sweep after it
      if (!disp_rst_n) begin
        if (desc_ready != 0 || disp_valid != 0 || dma_valid)
          fail($sformatf("cycle %0d: a port offers a transfer while disp_rst_n is low (desc_ready %b, disp_valid %b, dma_valid %b)",
                         cycle, desc_ready, disp_valid, dma_valid));
      end else if (in_reset) begin
        in_reset = 0;
        reset_end_cycle = cycle;
      end
      if (disp_rst_n && cycle < reset_end_cycle + SWEEP_CYCLES && (desc_ready != 0 || disp_valid != 0 || dma_valid))
        fail($sformatf("cycle %0d: a port offers a transfer %0d cycles after the core reset ended, before the memories can be swept (desc_ready %b, disp_valid %b, dma_valid %b)",
                       cycle, cycle - reset_end_cycle, desc_ready, disp_valid, dma_valid));
      if (desc_ready != 0)
        ready_seen = 1;

      // descriptors
      if (desc_valid && desc_ready[desc_carrier]) begin
        accept(int'(desc_data[107:92]), int'(desc_carrier));
        last_progress = cycle;
      end

      // a queue with room must take descriptors, though its one port may serve
      // a read in the cycle of a write and hold desc_ready low for a cycle or two
      for (int carrier = 0; carrier < 4; carrier++) begin
        if (ready_seen && !desc_ready[carrier] && carrier_accepted[carrier] - carrier_seen[carrier] <= 128)
          room_cycles[carrier]++;
        else
          room_cycles[carrier] = 0;
        if (room_cycles[carrier] > 8)
          fail($sformatf("cycle %0d: desc_ready[%0d] has been low for %0d cycles while its queue holds at most %0d descriptors",
                         cycle, carrier, room_cycles[carrier], carrier_accepted[carrier] - carrier_seen[carrier]));
      end

      // dispatch links
      seen_at[cycle % HISTORY] = 0;
      for (int link = 0; link < 4; link++)
        type_seen_at[cycle % HISTORY][link] = 0;
      for (int link = 0; link < 4; link++) begin
        if (link_waiting[link] && (!disp_valid[link] || disp_data[112 * link +: 112] != link_held[link]))
          fail($sformatf("cycle %0d: link %0d dropped or changed a message before it was taken", cycle, link));
        if (disp_valid[link]) begin
          if (!link_waiting[link])
            first_seen(link, disp_data[112 * link +: 112]);
          if (disp_ready[link]) begin
            handshake(link, disp_data[112 * link +: 112]);
            last_progress = cycle;
          end
        end
        link_waiting[link] = disp_valid[link] && !disp_ready[link];
        link_held[link] = disp_data[112 * link +: 112];
        clear[link] = disp_ready[link];
      end

      // DMA commands
      if (dma_waiting && (!dma_valid || dma_cmd != dma_held))
        fail($sformatf("cycle %0d: the DMA port dropped or changed a command before it was taken", cycle));
      if (dma_valid && dma_ready)
        dma_transfer(dma_cmd);
      dma_waiting = dma_valid && !dma_ready;
      dma_held = dma_cmd;

      // completions
      if (cmpl_valid == 4'hf && disp_rst_n && cycle - busy_dispatch_cycle <= 2)
        four_completion_cycles++;
      for (int link = 0; link < 4; link++) begin
        if (cmpl_valid[link] && disp_rst_n) begin
          completion(link, cmpl_data[12 * link +: 12]);
          last_progress = cycle;
        end
      end

      // history for wake-up measurement
      for (int link = 0; link < 4; link++) begin
        idle = 0;
        for (int pe = 8 * link; pe < 8 * link + 8; pe++)
          if (pe_owner[pe] < 0 && enable_allowed[pe])
            idle++;
        idle_at[cycle % HISTORY][link] = idle;
        link_clear_at[cycle % HISTORY][link] = clear[link];
      end
      if (outstanding > 24)
        last_crowded_cycle = cycle;

      if (outstanding > 0 && cycle - last_progress > QUIET_LIMIT)
        fail($sformatf("cycle %0d: no transfer for %0d cycles with %0d tasks outstanding", cycle, QUIET_LIMIT, outstanding));
    end else begin
      last_progress = cycle;
    end
  end

  // end of a run: every task taken was dispatched once and completed
  function automatic void check_drained();
    for (int id = 0; id < task_count; id++)
      if (accepted_cycle[id] >= 0 && !lost[id] && done_cycle[id] < 0)
        fail($sformatf("task %0d taken in cycle %0d never completed", id, accepted_cycle[id]));
    for (int tag = 0; tag < 64; tag++)
      if (orphan_valid[tag])
        fail($sformatf("a DMA command for tag %0d matched no message", tag));
  endfunction

endmodule
