module dispatcher (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         run,

  input  logic         e2_valid,
  input  logic [5:0]   e2_index,
  input  logic [1:0]   e2_type,
  output logic [3:0]   credit,
  input  logic [3:0]   done_valid,
  input  logic [11:0]  done_pe,

  input  logic [19:0]  read_in0_start,
  input  logic [6:0]   read_in0_length,
  input  logic         read_in1_used,
  input  logic [4:0]   read_length1,
  input  logic [4:0]   read_length2,
  input  logic [5:0]   read_length12,
  input  logic         read_waker_valid,
  input  logic [2:0]   read_waker_pe,

  output logic         lookup_valid,
  output logic [7:0]   lookup_set,
  input  logic [135:0] way_data,
  input  logic         lookup_blocked,

  input  logic [31:0]  busy,
  input  logic [31:0]  pe_enable,
  input  logic [31:0]  record_valid,
  input  logic [639:0] record_start,
  input  logic [223:0] record_length,
  input  logic [191:0] record_slot,
  input  logic [191:0] pointer,

  output logic         choose_valid,
  output logic [4:0]   choose_pe,
  output logic [31:0]  choose_onehot,
  output logic         cancel_valid,
  output logic [5:0]   cancel_index,

  output logic         place_valid,
  output logic [4:0]   place_pe,
  output logic [31:0]  place_onehot,
  output logic [5:0]   place_start,
  output logic         place_in1,
  output logic [4:0]   place_length0,
  output logic [4:0]   place_length1,
  output logic [4:0]   place_length2,
  output logic [5:0]   place_sum01,
  output logic [5:0]   place_sum12,
  output logic [6:0]   place_sum012,
  output logic [5:0]   place_in0_first,
  input  logic [5:0]   placed_in0_slot,
  input  logic [5:0]   placed_in1_slot,
  input  logic [5:0]   placed_out_slot,

  output logic         load_valid,
  output logic [4:0]   load_pe,
  output logic [19:0]  load_start,
  output logic [6:0]   load_length,
  output logic [5:0]   load_slot,

  input  logic         payload_write,
  input  logic [5:0]   payload_index,
  input  logic [127:0] payload_data,

  output logic [3:0]   sent_valid,
  output logic [23:0]  sent_tag,
  output logic [11:0]  sent_pe,
  output logic [3:0]   disp_valid,
  output logic [447:0] disp_data,
  input  logic [3:0]   disp_ready,
  output logic         dma_valid,
  output logic [95:0]  dma_cmd,
  input  logic         dma_ready,
  output logic         fence_clear
);

  // a link credit is held in E2, E3, E4 and the head, so one task of a type a
  // cycle needs five places while the PE array takes each message at once
  localparam int LINK_DEPTH = 5;
  localparam int DMA_DEPTH = 6;

  // runs that E4 places for in1 and out when in0 is a hit, checked against the buffer
  function automatic logic runs_clear(input logic [5:0] pointer_now, input logic [5:0] buffer_slot,
                                      input logic [3:0] buffer_slots, input logic [6:0] length1,
                                      input logic [6:0] length2, input logic [6:0] sum12);
    logic [6:0] buffer_first;
    logic [6:0] buffer_last;
    logic [6:0] end1;
    logic [6:0] end12;
    logic fit1;
    logic fit12;
    logic [6:0] first1;
    logic [6:0] last1;
    logic [6:0] first2;
    logic [6:0] last2;
    logic clash1;
    logic clash2;
    buffer_first = {1'b0, buffer_slot};
    buffer_last = buffer_first + {3'd0, buffer_slots} + 7'd1;
    end1 = {1'b0, pointer_now} + length1;
    end12 = {1'b0, pointer_now} + sum12;
    fit1 = end1 <= 7'd64;
    fit12 = end12 <= 7'd64;
    first1 = fit1 ? {1'b0, pointer_now} : 7'd0;
    last1 = fit1 ? end1 : length1;
    first2 = fit1 ? (fit12 ? end1 : 7'd0) : length1;
    last2 = fit1 ? (fit12 ? end12 : length2) : sum12;
    clash1 = (length1 != 7'd0) & (first1 < buffer_last) & (buffer_first < last1);
    clash2 = (first2 < buffer_last) & (buffer_first < last2);
    return ~clash1 & ~clash2;
  endfunction

  // the same check with the task's lengths compared against values of the PE
  // alone, so that no adder follows the entry read
  function automatic logic runs_clear_fast(input logic [6:0] room, input logic [5:0] buffer_slot,
                                           input logic [6:0] buffer_last, input logic [5:0] pointer_now,
                                           input logic [7:0] distance, input logic [4:0] length1,
                                           input logic [4:0] length2, input logic [5:0] sum12);
    logic fit1;
    logic fit12;
    logic ahead;
    logic clash;
    fit1 = {2'd0, length1} <= room;
    fit12 = {1'b0, sum12} <= room;
    ahead = {1'b0, pointer_now} < buffer_last;
    if (fit12) begin
      clash = ahead & ($signed(distance) < $signed({2'd0, sum12}));
    end else if (fit1) begin
      clash = ((length1 != 5'd0) & ahead & ($signed(distance) < $signed({3'd0, length1})))
            | (buffer_slot < {1'b0, length2});
    end else begin
      clash = buffer_slot < sum12;
    end
    return ~clash;
  endfunction

  function automatic logic [1:0] count_type(input logic valid, input logic [1:0] task_type, input logic [1:0] target);
    return {1'b0, valid & (task_type == target)};
  endfunction

  // E2 checks of every PE
  logic [31:0] match;

  // stage registers
  logic        e3_valid;
  logic [5:0]  e3_index;
  logic [1:0]  e3_type;
  logic [11:0] e3_in0_tag;
  logic [6:0]  e3_in0_length;
  logic        e3_in1_used;
  logic [4:0]  e3_length1;
  logic [4:0]  e3_length2;
  logic [5:0]  e3_length12;
  logic        e3_shortcut_valid;
  logic [2:0]  e3_shortcut_pe;
  logic [31:0] e3_match;

  logic        e4_valid;
  logic [5:0]  e4_index;
  logic [4:0]  e4_pe;
  logic [31:0] e4_onehot;
  logic        e4_hit;
  logic        e4_in1_used;
  logic [5:0]  e4_pointer;
  logic [5:0]  e4_in0_first;
  logic [4:0]  e4_length0;
  logic [4:0]  e4_length1;
  logic [4:0]  e4_length2;
  logic [5:0]  e4_sum01;
  logic [5:0]  e4_sum12;
  logic [6:0]  e4_sum012;

  // E3 signals
  logic [7:0]  candidate;
  logic [5:0]  type_pointer [8];
  logic [5:0]  type_slot [8];
  logic [7:0]  fresh;
  logic [3:0]  way_hit;
  logic [3:0]  way_first;
  logic [7:0]  way_choice;
  logic [7:0]  shortcut_choice;
  logic [7:0]  lowest;
  logic [7:0]  chosen;
  logic [2:0]  chosen_index;
  logic        shortcut_hit;
  logic        found;
  logic        hit;
  logic [4:0]  length0;
  logic [5:0]  sum01;
  logic [6:0]  sum012;
  logic [5:0]  chosen_pointer;
  logic [5:0]  chosen_slot;

  // E4 signals
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  payload_low;
  logic [63:0]  payload_high;
  logic [127:0] desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [111:0] message;
  logic [95:0]  command;
  logic         push_dma;

  logic [2:0]              link_count [4];
  logic [LINK_DEPTH-1:0]   link_slot_valid [4];
  logic [LINK_DEPTH*9-1:0] link_slot_key [4];
  logic [2:0]              dma_count;

  logic [3:0]  credit_none;
  logic [3:0]  credit_same;
  logic [3:0]  credit_other;

  // E2 lookup, and the PE checks that need no macro data
  // a PE's pointer, record and slots change only while it is busy, so values
  // taken here still hold at E3 for every PE that is idle there; every PE is
  // checked, so that the task's type selects only the result
  assign lookup_valid = e2_valid;
  assign lookup_set = read_in0_start[7:0];

  always_comb begin
    for (int pe = 0; pe < 32; pe++) begin
      logic [5:0] pe_pointer;
      logic [5:0] pe_slot;
      logic [6:0] pe_last;
      logic [6:0] room;
      logic [7:0] distance;
      pe_pointer = pointer[pe*6 +: 6];
      pe_slot = record_slot[pe*6 +: 6];
      pe_last = {1'b0, pe_slot} + {3'd0, record_length[pe*7 + 3 +: 4]} + 7'd1;
      room = 7'd64 - {1'b0, pe_pointer};
      distance = {2'd0, pe_slot} - {2'd0, pe_pointer};
      match[pe] = (record_start[pe*20 +: 20] == read_in0_start)
                & (record_length[pe*7 +: 7] == read_in0_length)
                & runs_clear_fast(room, pe_slot, pe_last, pe_pointer, distance,
                                  read_length1, read_length2, read_length12);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
    end
  end

  always_ff @(posedge clk) begin
    e3_index <= e2_index;
    e3_type <= e2_type;
    e3_in0_tag <= read_in0_start[19:8];
    e3_in0_length <= read_in0_length;
    e3_in1_used <= read_in1_used;
    e3_length1 <= read_length1;
    e3_length2 <= read_length2;
    e3_length12 <= read_length12;
    e3_shortcut_valid <= read_waker_valid;
    e3_shortcut_pe <= read_waker_pe;
    e3_match <= match;
  end

  // E3 freshness
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [4:0] pe;
      pe = {e3_type, 3'(k)};
      candidate[k] = ~busy[pe] & pe_enable[pe];
      fresh[k] = candidate[k] & record_valid[pe] & e3_match[pe];
      type_pointer[k] = pointer[pe*6 +: 6];
      type_slot[k] = record_slot[pe*6 +: 6];
    end
  end

  // E3 way hits
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [33:0] word;
      /* verilator lint_on UNUSEDSIGNAL */
      word = way_data[way*34 +: 34];
      way_hit[way] = ~lookup_blocked & word[33] & (word[32:31] == e3_type)
                   & (word[18:7] == e3_in0_tag) & (word[6:0] == e3_in0_length)
                   & fresh[word[30:28]];
    end
  end

  assign shortcut_hit = e3_shortcut_valid & fresh[e3_shortcut_pe];

  // PE choice as one-hot vectors, so that no encode and decode follow the macro data
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_first[way] = way_hit[way];
      for (int earlier = 0; earlier < way; earlier++) begin
        way_first[way] = way_first[way] & ~way_hit[earlier];
      end
    end
    way_choice = '0;
    for (int way = 0; way < 4; way++) begin
      for (int k = 0; k < 8; k++) begin
        way_choice[k] = way_choice[k] | (way_first[way] & (way_data[way*34 + 28 +: 3] == 3'(k)));
      end
    end
    shortcut_choice = '0;
    shortcut_choice[e3_shortcut_pe] = 1'b1;
    for (int k = 0; k < 8; k++) begin
      lowest[k] = candidate[k] & ~|(candidate & ((8'd1 << k) - 8'd1));
    end
  end

  assign found = |candidate;
  assign hit = shortcut_hit | |way_hit;
  assign chosen = shortcut_hit ? shortcut_choice : (|way_hit ? way_choice : lowest);

  always_comb begin
    chosen_index = '0;
    chosen_pointer = '0;
    chosen_slot = '0;
    for (int k = 0; k < 8; k++) begin
      chosen_index = chosen_index | (chosen[k] ? 3'(k) : 3'd0);
      chosen_pointer = chosen_pointer | (chosen[k] ? type_pointer[k] : 6'd0);
      chosen_slot = chosen_slot | (chosen[k] ? type_slot[k] : 6'd0);
    end
    choose_onehot = '0;
    for (int t = 0; t < 4; t++) begin
      choose_onehot[t*8 +: 8] = (choose_valid & (e3_type == 2'(t))) ? chosen : 8'd0;
    end
  end

  assign choose_valid = e3_valid & found;
  assign choose_pe = {e3_type, chosen_index};

  // a fence after E1 can leave no PE, and the task then returns to ready
  assign cancel_valid = e3_valid & ~found;
  assign cancel_index = e3_index;

  // E4 run lengths, both cases of the hit summed ahead of it
  assign length0 = {1'b0, e3_in0_length[6:3]} + 5'd1;
  assign sum01 = {1'b0, length0} + {1'b0, e3_length1};
  assign sum012 = {2'd0, length0} + {1'b0, e3_length12};

  always_ff @(posedge clk) begin
    if (rst) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= choose_valid;
    end
  end

  always_ff @(posedge clk) begin
    e4_index <= e3_index;
    e4_pe <= choose_pe;
    e4_onehot <= choose_onehot;
    e4_hit <= hit;
    e4_in1_used <= e3_in1_used;
    e4_pointer <= chosen_pointer;
    e4_in0_first <= hit ? chosen_slot : chosen_pointer;
    e4_length0 <= hit ? 5'd0 : length0;
    e4_length1 <= e3_length1;
    e4_length2 <= e3_length2;
    e4_sum01 <= hit ? {1'b0, e3_length1} : sum01;
    e4_sum12 <= e3_length12;
    e4_sum012 <= hit ? {1'b0, e3_length12} : sum012;
  end

  // E4 placement
  assign place_valid = e4_valid;
  assign place_pe = e4_pe;
  assign place_onehot = e4_onehot;
  assign place_start = e4_pointer;
  assign place_in1 = e4_in1_used;
  assign place_length0 = e4_length0;
  assign place_length1 = e4_length1;
  assign place_length2 = e4_length2;
  assign place_sum01 = e4_sum01;
  assign place_sum12 = e4_sum12;
  assign place_sum012 = e4_sum012;
  assign place_in0_first = e4_in0_first;

  // payload: written at admission, read at E3 beside the free-mask row
  payload_rf u_payload_low (
    .clk   (clk),
    .ren   (e3_valid),
    .raddr (e3_index),
    .rdata (payload_low),
    .wen   (payload_write),
    .waddr (payload_index),
    .wdata (payload_data[63:0])
  );

  payload_rf u_payload_high (
    .clk   (clk),
    .ren   (e3_valid),
    .raddr (e3_index),
    .rdata (payload_high),
    .wen   (payload_write),
    .waddr (payload_index),
    .wdata (payload_data[127:64])
  );

  // E4 message and command
  assign desc = {payload_high, payload_low};

  assign message = {
    1'b0,
    e4_in1_used,
    ~e4_hit,
    e4_in1_used,
    desc[73:54],
    desc[80:74],
    placed_out_slot,
    desc[53:47],
    placed_in1_slot,
    desc[26:20],
    placed_in0_slot,
    desc[123:92],
    desc[91:84],
    e4_pe[2:0],
    e4_index
  };

  assign command = {
    17'd0,
    placed_in1_slot,
    e4_in1_used ? desc[53:47] : 7'd0,
    e4_in1_used ? desc[46:27] : 20'd0,
    e4_in1_used,
    e4_hit ? 6'd0 : placed_in0_slot,
    e4_hit ? 7'd0 : desc[26:20],
    e4_hit ? 20'd0 : desc[19:0],
    ~e4_hit,
    e4_index,
    e4_pe
  };

  assign push_dma = e4_valid & (~e4_hit | e4_in1_used);

  assign load_valid = e4_valid;
  assign load_pe = e4_pe;
  assign load_start = desc[73:54];
  assign load_length = desc[80:74];
  assign load_slot = placed_out_slot;

  for (genvar link = 0; link < 4; link++) begin : g_link
    link_fifo #(
      .WIDTH     (112),
      .DEPTH     (LINK_DEPTH),
      .KEY_LSB   (0),
      .KEY_WIDTH (9)
    ) u_fifo (
      .clk        (clk),
      .port_rst   (port_rst),
      .push       (e4_valid & (e4_pe[4:3] == 2'(link))),
      .push_data  (message),
      .out_valid  (disp_valid[link]),
      .out_data   (disp_data[link*112 +: 112]),
      .out_ready  (disp_ready[link]),
      .count      (link_count[link]),
      .slot_valid (link_slot_valid[link]),
      .slot_key   (link_slot_key[link])
    );

    assign sent_valid[link] = disp_valid[link] & disp_ready[link];
    assign sent_tag[link*6 +: 6] = link_slot_key[link][5:0];
    assign sent_pe[link*3 +: 3] = link_slot_key[link][8:6];
  end

  /* verilator lint_off PINCONNECTEMPTY */
  link_fifo #(
    .WIDTH     (96),
    .DEPTH     (DMA_DEPTH),
    .KEY_LSB   (0),
    .KEY_WIDTH (1)
  ) u_dma_fifo (
    .clk        (clk),
    .port_rst   (port_rst),
    .push       (push_dma),
    .push_data  (command),
    .out_valid  (dma_valid),
    .out_data   (dma_cmd),
    .out_ready  (dma_ready),
    .count      (dma_count),
    .slot_valid (),
    .slot_key   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // credits, registered for the next cycle in three versions: no selection,
  // a selection of the type, a selection of another type
  // the enable mask is seen one cycle late here, and E3 cancels a task whose
  // PE was fenced in that cycle
  always_comb begin
    logic [1:0] in_flight;
    logic [3:0] dma_places;
    in_flight = {1'b0, e2_valid} + {1'b0, choose_valid};
    dma_places = {1'b0, dma_count} + {3'd0, push_dma} + {2'd0, in_flight};
    for (int t = 0; t < 4; t++) begin
      logic [7:0] idle;
      logic [3:0] idle_next;
      logic [1:0] unchosen;
      logic [1:0] claimed;
      logic [3:0] link_places;
      logic [3:0] link_limit;
      logic [3:0] dma_limit;
      logic freed;
      logic pe_none;
      logic pe_same;
      logic link_none;
      logic link_same;
      logic dma_none;
      logic dma_more;
      idle = ~busy[t*8 +: 8] & pe_enable[t*8 +: 8];
      idle_next = '0;
      for (int k = 0; k < 8; k++) begin
        idle_next = idle_next + {3'd0, idle[k]};
      end
      idle_next = idle_next - {3'd0, choose_valid & (e3_type == 2'(t))};
      freed = done_valid[t] & pe_enable[{2'(t), done_pe[t*3 +: 3]}];
      unchosen = count_type(e2_valid, e2_type, 2'(t));
      claimed = unchosen + count_type(choose_valid, e3_type, 2'(t));
      link_places = {1'b0, link_count[t]} + {3'd0, e4_valid & (e4_pe[4:3] == 2'(t))} + {2'd0, claimed};
      link_limit = sent_valid[t] ? 4'(LINK_DEPTH + 1) : 4'(LINK_DEPTH);
      dma_limit = (dma_valid & dma_ready) ? 4'(DMA_DEPTH + 1) : 4'(DMA_DEPTH);
      // the PE freed by this cycle's completion enters last
      pe_none = (idle_next > {2'd0, unchosen}) | (freed & (idle_next == {2'd0, unchosen}));
      pe_same = (idle_next > {2'd0, unchosen} + 4'd1) | (freed & (idle_next == {2'd0, unchosen} + 4'd1));
      link_none = link_places < link_limit;
      link_same = link_places + 4'd1 < link_limit;
      dma_none = dma_places < dma_limit;
      dma_more = dma_places + 4'd1 < dma_limit;
      credit_none[t] = run & pe_none & link_none & dma_none;
      credit_same[t] = run & pe_same & link_same & dma_more;
      credit_other[t] = run & pe_none & link_none & dma_more;
    end
  end

  logic [3:0] credit_none_q;
  logic [3:0] credit_same_q;
  logic [3:0] credit_other_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_none_q <= '0;
      credit_same_q <= '0;
      credit_other_q <= '0;
    end else begin
      credit_none_q <= credit_none;
      credit_same_q <= credit_same;
      credit_other_q <= credit_other;
    end
  end

  // this cycle's E2 task is the selection that the registers did not know
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      if (~e2_valid) begin
        credit[t] = credit_none_q[t];
      end else if (e2_type == 2'(t)) begin
        credit[t] = credit_same_q[t];
      end else begin
        credit[t] = credit_other_q[t];
      end
    end
  end

  // fence drain
  always_comb begin
    fence_clear = ~(e4_valid & ~pe_enable[e4_pe]);
    for (int link = 0; link < 4; link++) begin
      for (int slot = 0; slot < LINK_DEPTH; slot++) begin
        if (link_slot_valid[link][slot] & ~pe_enable[{2'(link), link_slot_key[link][slot*9 + 6 +: 3]}]) begin
          fence_clear = 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) ~(payload_write & e3_valid & (payload_index == e3_index)))
    else $error("dispatcher: payload row %0d written and read at one edge", e3_index);

  assert property (@(posedge clk) disable iff (rst)
      (e4_valid & e4_hit) |-> runs_clear(pointer[e4_pe*6 +: 6], record_slot[e4_pe*6 +: 6], record_length[e4_pe*7 + 3 +: 4],
                                         {2'd0, e4_length1}, {2'd0, e4_length2}, {1'b0, e4_sum12}))
    else $error("dispatcher: runs of a hit task overlap its input buffer on PE %0d", e4_pe);

  assert property (@(posedge clk) disable iff (rst)
      e4_valid |-> (e4_pointer == pointer[e4_pe*6 +: 6])
                 & (e4_in0_first == (e4_hit ? record_slot[e4_pe*6 +: 6] : pointer[e4_pe*6 +: 6])))
    else $error("dispatcher: pointer or record of PE %0d changed between E2 and E4", e4_pe);

endmodule
