module intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,

  input  logic         desc_valid,
  input  logic [1:0]   desc_carrier,
  input  logic [127:0] desc_data,
  output logic [3:0]   desc_ready,

  input  logic         run,
  input  logic         entry_free,
  output logic         admit_offer,
  output logic         admit_valid,
  output logic [127:0] admit_desc
);

  localparam int CARRIERS = 4;

  // a carrier holds at most 259 descriptors (queue, two head places,
  // staging), and one place is kept for a descriptor that may arrive in the
  // current cycle
  localparam logic [8:0] HOLD_LIMIT = 9'd258;

  logic         input_valid;
  logic [1:0]   input_carrier;
  logic [127:0] input_data;

  logic [1:0]   round_robin;
  logic [1:0]   pick;
  logic         any_head;

  logic [3:0]   head_valid;
  logic [127:0] head_data [CARRIERS];

  // north input register
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= desc_valid & desc_ready[desc_carrier];
    end
  end

  always_ff @(posedge clk) begin
    input_carrier <= desc_carrier;
    input_data <= desc_data;
  end

  // carrier round-robin among valid heads
  always_comb begin
    pick = round_robin;
    for (int step = CARRIERS - 1; step >= 0; step--) begin
      if (head_valid[2'(round_robin + step)]) begin
        pick = 2'(round_robin + step);
      end
    end
  end

  assign any_head = |head_valid;
  assign admit_offer = run & any_head;
  assign admit_valid = admit_offer & entry_free;
  assign admit_desc = head_data[pick];

  always_ff @(posedge clk) begin
    if (rst) begin
      round_robin <= '0;
    end else if (admit_valid) begin
      round_robin <= pick + 2'd1;
    end
  end

  // carrier queues
  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : g_carrier
    logic [8:0]   count;
    logic [7:0]   read_pointer;
    logic [7:0]   write_pointer;
    logic         read_pending;
    logic         stage_valid;
    logic [127:0] stage_data;
    logic [127:0] read_data;

    // two head places in a ring, so that a refill never waits on admission
    logic [1:0]   place_valid;
    logic         place_first;
    logic         place_next;
    logic [127:0] place_data [2];

    logic         arrival;
    logic         pending;
    logic [127:0] pending_data;
    logic         consume;
    logic         place_room;
    logic         queue_empty;
    logic         read_issue;
    logic         bypass;
    logic         queue_write;
    logic         drain;
    logic         stage_load;
    logic         stage_valid_next;
    logic         head_load;
    logic [8:0]   count_next;
    logic [8:0]   held_bound;
    logic         ready_next;
    logic         stage_clk;

    assign arrival = input_valid & (input_carrier == 2'(carrier));
    assign pending = stage_valid | arrival;
    assign pending_data = stage_valid ? stage_data : input_data;
    assign consume = admit_valid & (pick == 2'(carrier));
    assign place_room = ~&place_valid;
    assign queue_empty = count == 9'd0;

    // reads go first, and a short queue feeds the head places directly
    // a place taken by A0 in this cycle is not counted as free
    assign read_issue = ~queue_empty & place_room & ~read_pending;
    assign bypass = queue_empty & ~read_pending & place_room & pending;
    assign queue_write = pending & ~read_issue & ~bypass & ~count[8];
    assign drain = bypass | queue_write;

    assign stage_valid_next = stage_valid ? (~drain | arrival) : (arrival & ~drain);
    assign stage_load = arrival & (stage_valid ? drain : ~drain);
    assign head_load = read_pending | bypass;
    assign count_next = count + {8'd0, queue_write} - {8'd0, read_issue};

    queue_ram u_queue_low (
      .clk   (clk),
      .ce    (read_issue | queue_write),
      .we    (queue_write),
      .addr  (read_issue ? read_pointer : write_pointer),
      .wdata (pending_data[63:0]),
      .rdata (read_data[63:0])
    );

    queue_ram u_queue_high (
      .clk   (clk),
      .ce    (read_issue | queue_write),
      .we    (queue_write),
      .addr  (read_issue ? read_pointer : write_pointer),
      .wdata (pending_data[127:64]),
      .rdata (read_data[127:64])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
        read_pointer <= '0;
        write_pointer <= '0;
        read_pending <= 1'b0;
        stage_valid <= 1'b0;
        place_valid <= '0;
        place_first <= 1'b0;
        place_next <= 1'b0;
      end else begin
        count <= count_next;
        read_pointer <= read_pointer + {7'd0, read_issue};
        write_pointer <= write_pointer + {7'd0, queue_write};
        read_pending <= read_issue;
        stage_valid <= stage_valid_next;
        for (int place = 0; place < 2; place++) begin
          if (head_load & (place_next == 1'(place))) begin
            place_valid[place] <= 1'b1;
          end else if (consume & (place_first == 1'(place))) begin
            place_valid[place] <= 1'b0;
          end
        end
        if (head_load) begin
          place_next <= ~place_next;
        end
        if (consume) begin
          place_first <= ~place_first;
        end
      end
    end

    clock_gate u_stage_gate (
      .clk     (clk),
      .enable  (stage_load),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data <= input_data;
    end

    for (genvar place = 0; place < 2; place++) begin : g_place
      logic         place_clk;
      logic [127:0] place_q;

      clock_gate u_place_gate (
        .clk     (clk),
        .enable  (head_load & (place_next == 1'(place))),
        .scan_en (scan_en),
        .gclk    (place_clk)
      );

      always_ff @(posedge place_clk) begin
        place_q <= read_pending ? read_data : pending_data;
      end

      assign place_data[place] = place_q;
    end

    assign head_valid[carrier] = |place_valid;
    assign head_data[carrier] = place_data[place_first];

    // ready only while every descriptor held or arriving has a place
    // the count is taken from registers alone, since admission can only lower it
    assign held_bound = count + {8'd0, read_pending} + {8'd0, place_valid[0]} + {8'd0, place_valid[1]}
                      + {8'd0, stage_valid} + {8'd0, arrival} + {8'd0, desc_ready[carrier]};
    assign ready_next = run & (held_bound <= HOLD_LIMIT) & ~(stage_valid_next & desc_ready[carrier]);

    always_ff @(posedge clk) begin
      if (port_rst) begin
        desc_ready[carrier] <= 1'b0;
      end else begin
        desc_ready[carrier] <= ready_next;
      end
    end

    assert property (@(posedge clk) disable iff (rst) ~(stage_valid & ~drain & arrival))
      else $error("intake: carrier %0d staging register overrun", carrier);

    assert property (@(posedge clk) disable iff (rst) read_pending |-> place_room)
      else $error("intake: carrier %0d head places full when read data returns", carrier);
  end

endmodule
