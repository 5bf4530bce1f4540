module dispatcher (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         run,

  input  logic         select_valid,
  input  logic [5:0]   select_index,
  input  logic [1:0]   select_type,
  output logic [3:0]   credit,

  output logic [5:0]   read_index,
  input  logic [19:0]  read_in0_start,
  input  logic [6:0]   read_in0_length,
  input  logic         read_in1_used,
  input  logic [3:0]   read_in0_slots,
  input  logic [3:0]   read_in1_slots,
  input  logic [3:0]   read_out_slots,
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
  output logic [5:0]   choose_index,
  output logic         cancel_valid,
  output logic [5:0]   cancel_index,

  output logic         place_valid,
  output logic [4:0]   place_pe,
  output logic         place_in0,
  output logic [3:0]   place_in0_slots,
  output logic         place_in1,
  output logic [3:0]   place_in1_slots,
  output logic [3:0]   place_out_slots,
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
  output logic [3:0]   disp_valid,
  output logic [447:0] disp_data,
  input  logic [3:0]   disp_ready,
  output logic         dma_valid,
  output logic [95:0]  dma_cmd,
  input  logic         dma_ready,
  output logic         fence_clear
);

  // four places a link cover four tasks of one type woken in one cycle
  localparam int LINK_DEPTH = 4;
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

  function automatic logic [1:0] count_type(input logic valid, input logic [1:0] task_type, input logic [1:0] target);
    return {1'b0, valid & (task_type == target)};
  endfunction

  // stage registers
  logic        e2_valid;
  logic [5:0]  e2_index;
  logic [1:0]  e2_type;

  logic        e3_valid;
  logic [5:0]  e3_index;
  logic [1:0]  e3_type;
  logic [19:0] e3_in0_start;
  logic [6:0]  e3_in0_length;
  logic        e3_in1_used;
  logic [3:0]  e3_in0_slots;
  logic [3:0]  e3_in1_slots;
  logic [3:0]  e3_out_slots;
  logic [6:0]  e3_in1_length;
  logic [6:0]  e3_out_length;
  logic [6:0]  e3_sum12;
  logic        e3_shortcut_valid;
  logic [2:0]  e3_shortcut_pe;

  logic        e4_valid;
  logic [5:0]  e4_index;
  logic [4:0]  e4_pe;
  logic        e4_hit;
  logic        e4_in1_used;
  logic [3:0]  e4_in0_slots;
  logic [3:0]  e4_in1_slots;
  logic [3:0]  e4_out_slots;

  logic        e5_valid;
  logic [5:0]  e5_index;
  logic [4:0]  e5_pe;
  logic        e5_hit;
  logic        e5_in1_used;
  logic [5:0]  e5_in0_slot;
  logic [5:0]  e5_in1_slot;
  logic [5:0]  e5_out_slot;

  // E3 signals
  logic [7:0]  candidate;
  logic [7:0]  fresh;
  logic [3:0]  way_hit;
  logic        shortcut_hit;
  logic [2:0]  lowest;
  logic [2:0]  way_pe;
  logic [2:0]  chosen;
  logic        found;
  logic        hit;

  // E5 signals
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  payload_low;
  logic [63:0]  payload_high;
  logic [127:0] desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [111:0] message;
  logic [95:0]  command;
  logic         push_dma;

  logic [2:0]  link_count [4];
  logic [3:0]  link_slot_valid [4];
  logic [11:0] link_slot_pe [4];
  logic [2:0]  dma_count;

  // E2 register
  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    e2_index <= select_index;
    e2_type <= select_type;
  end

  // E2 entry read and lookup
  assign read_index = e2_index;
  assign lookup_valid = e2_valid;
  assign lookup_set = read_in0_start[7:0];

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
    e3_in0_start <= read_in0_start;
    e3_in0_length <= read_in0_length;
    e3_in1_used <= read_in1_used;
    e3_in0_slots <= read_in0_slots;
    e3_in1_slots <= read_in1_slots;
    e3_out_slots <= read_out_slots;
    e3_in1_length <= read_in1_used ? {3'd0, read_in1_slots} + 7'd1 : 7'd0;
    e3_out_length <= {3'd0, read_out_slots} + 7'd1;
    e3_sum12 <= (read_in1_used ? {3'd0, read_in1_slots} + 7'd1 : 7'd0) + {3'd0, read_out_slots} + 7'd1;
    e3_shortcut_valid <= read_waker_valid;
    e3_shortcut_pe <= read_waker_pe;
  end

  // E3 freshness, from flops only
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      int pe;
      pe = int'({e3_type, 3'(k)});
      candidate[k] = ~busy[pe] & pe_enable[pe];
      fresh[k] = candidate[k] & record_valid[pe]
               & (record_start[pe*20 +: 20] == e3_in0_start)
               & (record_length[pe*7 +: 7] == e3_in0_length)
               & runs_clear(pointer[pe*6 +: 6], record_slot[pe*6 +: 6], record_length[pe*7 + 3 +: 4],
                            e3_in1_length, e3_out_length, e3_sum12);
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
                   & (word[18:7] == e3_in0_start[19:8]) & (word[6:0] == e3_in0_length)
                   & fresh[word[30:28]];
    end
  end

  assign shortcut_hit = e3_shortcut_valid & fresh[e3_shortcut_pe];

  always_comb begin
    lowest = '0;
    for (int k = 7; k >= 0; k--) begin
      if (candidate[k]) begin
        lowest = 3'(k);
      end
    end
    way_pe = '0;
    for (int way = 3; way >= 0; way--) begin
      if (way_hit[way]) begin
        way_pe = way_data[way*34 + 28 +: 3];
      end
    end
  end

  assign found = |candidate;
  assign hit = shortcut_hit | |way_hit;
  assign chosen = shortcut_hit ? e3_shortcut_pe : (|way_hit ? way_pe : lowest);

  assign choose_valid = e3_valid & found;
  assign choose_pe = {e3_type, chosen};
  assign choose_index = e3_index;

  // a fence after E1 can leave no PE, and the task then returns to ready
  assign cancel_valid = e3_valid & ~found;
  assign cancel_index = e3_index;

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
    e4_hit <= hit;
    e4_in1_used <= e3_in1_used;
    e4_in0_slots <= e3_in0_slots;
    e4_in1_slots <= e3_in1_slots;
    e4_out_slots <= e3_out_slots;
  end

  // E4 placement
  assign place_valid = e4_valid;
  assign place_pe = e4_pe;
  assign place_in0 = ~e4_hit;
  assign place_in0_slots = e4_in0_slots;
  assign place_in1 = e4_in1_used;
  assign place_in1_slots = e4_in1_slots;
  assign place_out_slots = e4_out_slots;

  always_ff @(posedge clk) begin
    if (rst) begin
      e5_valid <= 1'b0;
    end else begin
      e5_valid <= e4_valid;
    end
  end

  always_ff @(posedge clk) begin
    e5_index <= e4_index;
    e5_pe <= e4_pe;
    e5_hit <= e4_hit;
    e5_in1_used <= e4_in1_used;
    e5_in0_slot <= e4_hit ? record_slot[e4_pe*6 +: 6] : placed_in0_slot;
    e5_in1_slot <= placed_in1_slot;
    e5_out_slot <= placed_out_slot;
  end

  // payload: written at admission, read at E4 so that it meets the message at E5
  payload_rf u_payload_low (
    .clk   (clk),
    .ren   (e4_valid),
    .raddr (e4_index),
    .rdata (payload_low),
    .wen   (payload_write),
    .waddr (payload_index),
    .wdata (payload_data[63:0])
  );

  payload_rf u_payload_high (
    .clk   (clk),
    .ren   (e4_valid),
    .raddr (e4_index),
    .rdata (payload_high),
    .wen   (payload_write),
    .waddr (payload_index),
    .wdata (payload_data[127:64])
  );

  // E5 message and command
  assign desc = {payload_high, payload_low};

  assign message = {
    1'b0,
    e5_in1_used,
    ~e5_hit,
    e5_in1_used,
    desc[73:54],
    desc[80:74],
    e5_out_slot,
    desc[53:47],
    e5_in1_slot,
    desc[26:20],
    e5_in0_slot,
    desc[123:92],
    desc[91:84],
    e5_pe[2:0],
    e5_index
  };

  assign command = {
    17'd0,
    e5_in1_slot,
    e5_in1_used ? desc[53:47] : 7'd0,
    e5_in1_used ? desc[46:27] : 20'd0,
    e5_in1_used,
    e5_hit ? 6'd0 : e5_in0_slot,
    e5_hit ? 7'd0 : desc[26:20],
    e5_hit ? 20'd0 : desc[19:0],
    ~e5_hit,
    e5_index,
    e5_pe
  };

  assign push_dma = e5_valid & (~e5_hit | e5_in1_used);

  assign load_valid = e5_valid;
  assign load_pe = e5_pe;
  assign load_start = desc[73:54];
  assign load_length = desc[80:74];
  assign load_slot = e5_out_slot;

  for (genvar link = 0; link < 4; link++) begin : g_link
    link_fifo #(
      .WIDTH     (112),
      .DEPTH     (LINK_DEPTH),
      .KEY_LSB   (6),
      .KEY_WIDTH (3)
    ) u_fifo (
      .clk        (clk),
      .port_rst   (port_rst),
      .push       (e5_valid & (e5_pe[4:3] == 2'(link))),
      .push_data  (message),
      .out_valid  (disp_valid[link]),
      .out_data   (disp_data[link*112 +: 112]),
      .out_ready  (disp_ready[link]),
      .count      (link_count[link]),
      .slot_valid (link_slot_valid[link]),
      .slot_key   (link_slot_pe[link])
    );

    assign sent_valid[link] = disp_valid[link] & disp_ready[link];
    assign sent_tag[link*6 +: 6] = disp_data[link*112 +: 6];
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

  // credits
  always_comb begin
    logic [2:0] in_flight;
    in_flight = {2'd0, e2_valid} + {2'd0, e3_valid} + {2'd0, e4_valid} + {2'd0, e5_valid};
    for (int t = 0; t < 4; t++) begin
      logic [7:0] idle;
      logic [1:0] unchosen;
      logic [2:0] claimed;
      logic [3:0] idle_count;
      logic pe_credit;
      logic link_credit;
      logic dma_credit;
      idle = ~busy[t*8 +: 8] & pe_enable[t*8 +: 8];
      idle_count = '0;
      for (int k = 0; k < 8; k++) begin
        idle_count = idle_count + {3'd0, idle[k]};
      end
      unchosen = count_type(e2_valid, e2_type, 2'(t)) + count_type(e3_valid, e3_type, 2'(t));
      claimed = {1'b0, unchosen} + {1'b0, count_type(e4_valid, e4_pe[4:3], 2'(t))}
              + {1'b0, count_type(e5_valid, e5_pe[4:3], 2'(t))};
      pe_credit = idle_count > {2'd0, unchosen};
      link_credit = {1'b0, link_count[t]} + {1'b0, claimed} < 4'(LINK_DEPTH);
      dma_credit = {1'b0, dma_count} + {1'b0, in_flight} < 4'(DMA_DEPTH);
      credit[t] = run & pe_credit & link_credit & dma_credit;
    end
  end

  // fence drain
  always_comb begin
    fence_clear = ~(e4_valid & ~pe_enable[e4_pe]) & ~(e5_valid & ~pe_enable[e5_pe]);
    for (int link = 0; link < 4; link++) begin
      for (int slot = 0; slot < LINK_DEPTH; slot++) begin
        if (link_slot_valid[link][slot] & ~pe_enable[{2'(link), link_slot_pe[link][slot*3 +: 3]}]) begin
          fence_clear = 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) ~(payload_write & e4_valid & (payload_index == e4_index)))
    else $error("dispatcher: payload row %0d written and read at one edge", e4_index);

  assert property (@(posedge clk) disable iff (rst)
      (e4_valid & e4_hit) |-> runs_clear(pointer[e4_pe*6 +: 6], record_slot[e4_pe*6 +: 6], record_length[e4_pe*7 + 3 +: 4],
                                         e4_in1_used ? {3'd0, e4_in1_slots} + 7'd1 : 7'd0, {3'd0, e4_out_slots} + 7'd1,
                                         (e4_in1_used ? {3'd0, e4_in1_slots} + 7'd1 : 7'd0) + {3'd0, e4_out_slots} + 7'd1))
    else $error("dispatcher: runs of a hit task overlap its input buffer on PE %0d", e4_pe);

endmodule
