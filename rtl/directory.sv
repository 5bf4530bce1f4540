module directory (
  input  logic         clk,
  input  logic         rst,

  input  logic         sweep_valid,
  input  logic [7:0]   sweep_index,

  input  logic         lookup_valid,
  input  logic [7:0]   lookup_set,
  output logic [135:0] way_data,
  output logic         lookup_blocked,

  input  logic [3:0]   arrive_valid,
  input  logic [3:0]   done_valid,
  input  logic [11:0]  done_pe,
  input  logic [3:0]   done_keep,
  input  logic [639:0] record_start,
  input  logic [223:0] record_length
);

  localparam int WAYS = 4;

  // way word with nine spare bits
  function automatic logic [33:0] way_word(input logic [4:0] pe, input logic [11:0] tag, input logic [6:0] length);
    return {1'b1, pe, 9'd0, tag, length};
  endfunction

  // one waiting insert per link
  logic [3:0]  insert_valid;
  logic [7:0]  insert_set [4];
  logic [11:0] insert_tag [4];
  logic [6:0]  insert_length [4];
  logic [4:0]  insert_pe [4];

  logic        checking;
  logic [1:0]  current;
  logic [1:0]  first_waiting;
  logic [1:0]  victim;
  logic        read_issue;
  logic        write_issue;
  logic [3:0]  same_range;
  logic [3:0]  empty_way;
  logic [1:0]  chosen_way;
  logic        use_victim;
  logic [7:0]  address;
  logic [33:0] write_word;
  logic        blocked;
  logic [3:0]  written;
  logic [3:0]  accept;
  logic [3:0]  capture;

  always_comb begin
    first_waiting = '0;
    for (int link = 3; link >= 0; link--) begin
      if (insert_valid[link]) begin
        first_waiting = 2'(link);
      end
    end
  end

  // an insert reads its set in one free cycle and writes one way in the next
  assign read_issue = ~sweep_valid & ~lookup_valid & ~checking & |insert_valid;
  assign write_issue = checking & ~lookup_valid;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      same_range[way] = way_data[way*34 + 33] & (way_data[way*34 +: 19] == {insert_tag[current], insert_length[current]});
      empty_way[way] = ~way_data[way*34 + 33];
    end
    chosen_way = victim;
    use_victim = 1'b1;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (empty_way[way]) begin
        chosen_way = 2'(way);
        use_victim = 1'b0;
      end
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (same_range[way]) begin
        chosen_way = 2'(way);
        use_victim = 1'b0;
      end
    end
  end

  always_comb begin
    if (sweep_valid) begin
      address = sweep_index;
    end else if (lookup_valid) begin
      address = lookup_set;
    end else if (checking) begin
      address = insert_set[current];
    end else begin
      address = insert_set[first_waiting];
    end
  end

  assign write_word = sweep_valid ? 34'd0
                    : way_word(insert_pe[current], insert_tag[current], insert_length[current]);

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic write_way;

    assign write_way = sweep_valid | (write_issue & (chosen_way == 2'(way)));

    residency_ram u_way (
      .clk   (clk),
      .ce    (lookup_valid | read_issue | write_way),
      .we    (write_way),
      .addr  (address),
      .wdata (write_word),
      .rdata (way_data[way*34 +: 34])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b0;
      current <= '0;
      victim <= '0;
    end else begin
      checking <= read_issue;
      if (read_issue) begin
        current <= first_waiting;
      end
      if (write_issue & use_victim) begin
        victim <= victim + 2'd1;
      end
    end
  end

  // a completion enters its link's place, or is dropped while that place is taken
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      written[link] = write_issue & (current == 2'(link));
      accept[link] = done_valid[link] & done_keep[link] & (~insert_valid[link] | written[link]);
      capture[link] = arrive_valid[link] & (~insert_valid[link] | written[link]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= '0;
    end else begin
      insert_valid <= accept | (insert_valid & ~written);
    end
  end

  // the place is loaded for every completion that finds it free, checked or
  // not, and only the valid bit waits for the check
  always_ff @(posedge clk) begin
    for (int link = 0; link < 4; link++) begin
      if (capture[link]) begin
        insert_set[link] <= record_start[{2'(link), done_pe[link*3 +: 3]}*20 +: 8];
        insert_tag[link] <= record_start[{2'(link), done_pe[link*3 +: 3]}*20 + 8 +: 12];
        insert_length[link] <= record_length[{2'(link), done_pe[link*3 +: 3]}*7 +: 7];
        insert_pe[link] <= {2'(link), done_pe[link*3 +: 3]};
      end
    end
  end

  // a lookup of a set with an insert still waiting is a miss
  always_comb begin
    blocked = 1'b0;
    for (int link = 0; link < 4; link++) begin
      blocked = blocked | (insert_valid[link] & (insert_set[link] == lookup_set));
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      lookup_blocked <= blocked;
    end
  end

  assert property (@(posedge clk) disable iff (rst) ~(lookup_valid & sweep_valid))
    else $error("directory: lookup during the sweep");

endmodule
