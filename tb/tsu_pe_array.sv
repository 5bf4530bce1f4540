module tsu_pe_array
  import tsu_bench_pkg::*;
(
  input  logic         clk,
  input  logic         active,
  input  logic         disp_rst_n,
  input  logic [3:0]   disp_valid,
  input  logic [447:0] disp_data,
  input  logic         deliver_valid,
  input  logic [95:0]  deliver_cmd,
  input  int           ready_percent [4],
  input  logic         batch_completions,
  output logic [3:0]   disp_ready,
  output logic [3:0]   cmpl_valid,
  output logic [47:0]  cmpl_data
);

  localparam int GRANULES = 1 << 21;
  localparam int PAD_WORDS = SLOTS * 8;

  // global memory holds, for every granule, the number of the task that wrote it last
  logic [15:0] version [GRANULES];

  // scratchpad word: valid, granule address, version
  logic [37:0] pad [PES][PAD_WORDS];

  bit busy [PES];
  bit started [PES];
  bit need_in0 [PES];
  bit need_in1 [PES];
  int running_id [PES];
  logic [111:0] message [PES];
  int handshake_cycle [PES];
  int due [PES];
  bit delivered [PES][64];

  // stale completions injected by the run
  bit held_in_reset;
  int inject_requests;
  int inject_done;
  logic [1:0] inject_link [16];
  logic [11:0] inject_word [16];

  initial begin
    for (int granule = 0; granule < GRANULES; granule++)
      version[granule] = '0;
    for (int pe = 0; pe < PES; pe++) begin
      clear_pe(pe);
      for (int word = 0; word < PAD_WORDS; word++)
        pad[pe][word] = '0;
    end
    held_in_reset = 0;
    inject_requests = 0;
    inject_done = 0;
    disp_ready = '0;
    cmpl_valid = '0;
    cmpl_data = '0;
  end

  task automatic inject(input int link, input int tag, input int pe);
    inject_link[inject_requests % 16] = link[1:0];
    inject_word[inject_requests % 16] = {3'b000, pe[2:0], tag[5:0]};
    inject_requests = inject_requests + 1;
  endtask

  function automatic void clear_pe(input int pe);
    busy[pe] = 0;
    started[pe] = 0;
    need_in0[pe] = 0;
    need_in1[pe] = 0;
    running_id[pe] = -1;
    message[pe] = '0;
    handshake_cycle[pe] = 0;
    due[pe] = 0;
    for (int tag = 0; tag < 64; tag++)
      delivered[pe][tag] = 0;
  endfunction

  function automatic void fill(input int pe, input int slot, input int start, input int length);
    for (int granule = 0; granule < length; granule++) begin
      if (slot * 8 + granule >= PAD_WORDS)
        fail($sformatf("cycle %0d: a run from slot %0d of %0d granules leaves the scratchpad of PE %0d", cycle, slot, length, pe));
      pad[pe][slot * 8 + granule] = {1'b1, 21'(start + granule), version[start + granule]};
    end
  endfunction

  // an input must hold exactly its range, as global memory holds it now
  function automatic void check_input(input int pe, input string name, input int slot, input int start, input int length);
    logic [37:0] expected;
    for (int granule = 0; granule < length; granule++) begin
      if (slot * 8 + granule >= PAD_WORDS)
        fail($sformatf("cycle %0d: %s of task %0d runs past the scratchpad of PE %0d", cycle, name, running_id[pe], pe));
      expected = {1'b1, 21'(start + granule), version[start + granule]};
      if (pad[pe][slot * 8 + granule] != expected)
        fail($sformatf("cycle %0d: PE %0d starts task %0d but slot %0d does not hold granule %h of %s as written by task %0d (holds %h)",
                       cycle, pe, running_id[pe], slot + granule / 8, start + granule, name,
                       int'(version[start + granule]) - 1, pad[pe][slot * 8 + granule]));
    end
  endfunction

  function automatic void start(input int pe);
    int id;
    int length;
    id = running_id[pe];
    check_input(pe, "in0", int'(message[pe][54:49]), in0_start(id), in0_length(id));
    if (in1_used(id))
      check_input(pe, "in1", int'(message[pe][67:62]), in1_start(id), in1_length(id));
    started[pe] = 1;
    length = duration_of(id);
    due[pe] = handshake_cycle[pe] + length > cycle + 1 ? handshake_cycle[pe] + length : cycle + 1;
  endfunction

  function automatic void finish(input int pe);
    int id;
    id = running_id[pe];
    for (int granule = 0; granule < out_length(id); granule++)
      version[out_start(id) + granule] = 16'(id + 1);
    fill(pe, int'(message[pe][80:75]), out_start(id), out_length(id));
    busy[pe] = 0;
    started[pe] = 0;
    running_id[pe] = -1;
  endfunction

  function automatic bit ready_to_complete(input int pe);
    if (!busy[pe] || !started[pe])
      return 0;
    if (duration_of(running_id[pe]) == 0)
      return released[running_id[pe]];
    return due[pe] <= cycle;
  endfunction

  always @(negedge clk) begin
    logic [3:0] ready;
    logic [3:0] valid;
    logic [47:0] data;
    int pe;
    int tag;
    int oldest [4];
    int chosen [4];
    int links_due;
    bit emit;

    // link readiness for the coming edge
    for (int link = 0; link < 4; link++)
      ready[link] = active && int'($urandom_range(99)) < ready_percent[link];
    valid = '0;
    data = '0;

    if (!disp_rst_n || !active) begin
      if (!held_in_reset) begin
        for (int index = 0; index < PES; index++)
          clear_pe(index);
        for (int index = 0; index < PES; index++)
          for (int word = 0; word < PAD_WORDS; word++)
            pad[index][word][37] = 0;
      end
      held_in_reset = 1;
    end

    // an injected stale completion takes its link for one cycle, in reset too
    if (active && inject_done != inject_requests) begin
      valid[inject_link[inject_done % 16]] = 1;
      data[12 * inject_link[inject_done % 16] +: 12] = inject_word[inject_done % 16];
      inject_done = inject_done + 1;
    end

    if (disp_rst_n && active) begin
      held_in_reset = 0;

      // inputs moved by the DMA engine
      if (deliver_valid) begin
        pe = int'(deliver_cmd[4:0]);
        tag = int'(deliver_cmd[10:5]);
        if (deliver_cmd[11])
          fill(pe, int'(deliver_cmd[44:39]), int'(deliver_cmd[31:12]), int'(deliver_cmd[38:32]) + 1);
        if (deliver_cmd[45])
          fill(pe, int'(deliver_cmd[78:73]), int'(deliver_cmd[65:46]), int'(deliver_cmd[72:66]) + 1);
        if (busy[pe] && int'(message[pe][5:0]) == tag) begin
          need_in0[pe] = 0;
          need_in1[pe] = 0;
        end else begin
          delivered[pe][tag] = 1;
        end
      end

      // dispatch messages taken at the coming edge
      for (int link = 0; link < 4; link++) begin
        if (disp_valid[link] && ready[link]) begin
          pe = 8 * link + int'(disp_data[112 * link + 6 +: 3]);
          if (busy[pe])
            fail($sformatf("cycle %0d: link %0d dispatches tag %0d to PE %0d, which still runs task %0d",
                           cycle, link, disp_data[112 * link +: 6], pe, running_id[pe]));
          busy[pe] = 1;
          started[pe] = 0;
          message[pe] = disp_data[112 * link +: 112];
          running_id[pe] = int'(disp_data[112 * link + 17 +: 16]);
          if (running_id[pe] >= task_count)
            fail($sformatf("cycle %0d: link %0d dispatches unknown task %0d", cycle, link, running_id[pe]));
          handshake_cycle[pe] = cycle;
          need_in0[pe] = message[pe][109];
          need_in1[pe] = message[pe][110];
          tag = int'(message[pe][5:0]);
          if (delivered[pe][tag]) begin
            delivered[pe][tag] = 0;
            need_in0[pe] = 0;
            need_in1[pe] = 0;
          end
        end
      end

      // start once every input marked for DMA has arrived
      for (int index = 0; index < PES; index++)
        if (busy[index] && !started[index] && !need_in0[index] && !need_in1[index] && handshake_cycle[index] < cycle)
          start(index);

      // one completion a link and cycle, oldest first
      links_due = 0;
      for (int link = 0; link < 4; link++) begin
        chosen[link] = -1;
        oldest[link] = 0;
        for (int index = 8 * link; index < 8 * link + 8; index++)
          if (ready_to_complete(index) && (chosen[link] < 0 || due[index] < due[chosen[link]]))
            chosen[link] = index;
        if (chosen[link] >= 0) begin
          links_due++;
          oldest[link] = cycle - due[chosen[link]];
        end
      end
      emit = !batch_completions || links_due == 4;
      for (int link = 0; link < 4; link++)
        if (batch_completions && oldest[link] > 12)
          emit = 1;
      for (int link = 0; link < 4; link++) begin
        if (emit && chosen[link] >= 0 && !valid[link]) begin
          valid[link] = 1;
          data[12 * link +: 12] = {3'b000, message[chosen[link]][8:6], message[chosen[link]][5:0]};
          finish(chosen[link]);
        end
      end

    end

    disp_ready <= ready;
    cmpl_valid <= valid;
    cmpl_data <= data;
  end

endmodule
