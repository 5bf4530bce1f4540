module allocator (
  input  logic         clk,
  input  logic         rst,

  input  logic         sweep_valid,
  input  logic [7:0]   sweep_index,

  input  logic [3:0]   done_valid,
  input  logic [11:0]  done_pe,

  input  logic         read_valid,
  input  logic [4:0]   read_pe,
  input  logic [31:0]  read_onehot,

  input  logic         place_valid,
  input  logic [4:0]   place_pe,
  input  logic [31:0]  place_onehot,
  input  logic [5:0]   place_start,
  input  logic         place_in1,
  input  logic [4:0]   length0,
  input  logic [4:0]   length1,
  input  logic [4:0]   length2,
  input  logic [5:0]   sum01,
  input  logic [5:0]   sum12,
  input  logic [6:0]   sum012,
  input  logic [5:0]   in0_first,
  output logic [5:0]   in0_slot,
  output logic [5:0]   in1_slot,
  output logic [5:0]   out_slot,

  output logic [191:0] pointer
);

  localparam int PES = 32;

  // slots first to last - 1
  function automatic logic [63:0] run_mask(input logic [6:0] first, input logic [6:0] last);
    return ({64{1'b1}} << first) & ~({64{1'b1}} << last);
  endfunction

  logic [PES-1:0] pending_free;
  logic [PES-1:0] done;
  logic [PES-1:0] idle_write;
  logic           idle_valid;
  logic [4:0]     idle_pe;
  logic           read_all_free;
  logic [63:0]    read_data;
  logic [63:0]    row;

  logic [5:0]     start;
  logic [6:0]     end0;
  logic [6:0]     end01;
  logic [6:0]     end012;
  logic           fit0;
  logic           fit01;
  logic           fit012;
  logic [6:0]     first0;
  logic [6:0]     last0;
  logic [6:0]     first1;
  logic [6:0]     last1;
  logic [6:0]     first2;
  logic [6:0]     last2;
  logic [63:0]    placed;
  logic [63:0]    placed_fit;
  logic [63:0]    placed_wrap2;
  logic [63:0]    placed_wrap1;
  logic [63:0]    placed_wrap0;

  logic           write_enable;
  logic [5:0]     write_row;
  logic [63:0]    write_data;

  // a completion frees the whole row of its PE, since a PE runs one task at a time
  always_comb begin
    done = '0;
    for (int link = 0; link < 4; link++) begin
      done[{2'(link), done_pe[link*3 +: 3]}] = done_valid[link];
    end
  end

  // a pending free is written in a cycle with no write-back
  always_comb begin
    idle_valid = ~sweep_valid & ~place_valid & |pending_free;
    idle_pe = '0;
    for (int pe = PES - 1; pe >= 0; pe--) begin
      if (pending_free[pe]) begin
        idle_pe = 5'(pe);
      end
    end
    idle_write = '0;
    idle_write[idle_pe] = idle_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_free <= '0;
    end else begin
      pending_free <= (pending_free | done) & ~idle_write & ~read_onehot;
    end
  end

  // E3 read, pending free bypassed
  // a pending free is the only write that can meet the row read at the same edge
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_all_free <= |(pending_free & read_onehot);
    end
  end

  freemask_rf u_freemask (
    .clk   (clk),
    .ren   (read_valid),
    .raddr ({1'b0, read_pe}),
    .rdata (read_data),
    .wen   (write_enable),
    .waddr (write_row),
    .wdata (write_data),
    .wmask ({64{1'b1}})
  );

  assign row = read_all_free ? {64{1'b1}} : read_data;

  // E4 placement
  // each start and end is one sum of the pointer or of the run lengths, so the
  // three runs are placed in parallel; E3 hands over the pointer and the sums
  always_comb begin
    start = place_start;
    end0 = {1'b0, start} + {2'd0, length0};
    end01 = {1'b0, start} + {1'b0, sum01};
    end012 = {1'b0, start} + sum012;
    // a run stays at the pointer only if it fits below slot 64 and the mask
    // shows its slots free, else it goes to slot 0
    fit0 = (end0 <= 7'd64) & ~|(run_mask({1'b0, start}, end0) & ~row);
    fit01 = (end01 <= 7'd64) & ~|(run_mask(end0, end01) & ~row);
    fit012 = (end012 <= 7'd64) & ~|(run_mask(end01, end012) & ~row);

    if (fit0) begin
      first0 = {1'b0, start};
      last0 = end0;
    end else begin
      first0 = 7'd0;
      last0 = {2'd0, length0};
    end

    if (fit0 & fit01) begin
      first1 = end0;
      last1 = end01;
    end else if (fit0) begin
      first1 = 7'd0;
      last1 = {2'd0, length1};
    end else begin
      first1 = {2'd0, length0};
      last1 = {1'b0, sum01};
    end

    if (fit0 & fit01 & fit012) begin
      first2 = end01;
      last2 = end012;
    end else if (fit0 & fit01) begin
      first2 = 7'd0;
      last2 = {2'd0, length2};
    end else if (fit0) begin
      first2 = {2'd0, length1};
      last2 = {1'b0, sum12};
    end else begin
      first2 = {1'b0, sum01};
      last2 = sum012;
    end

  end

  // the slots of the four outcomes come from registers, so that the row read
  // only chooses among them
  always_comb begin
    logic [63:0] run0;
    logic [63:0] run01;
    run0 = run_mask({1'b0, start}, end0);
    run01 = run0 | run_mask(end0, end01);
    placed_fit = run01 | run_mask(end01, end012);
    placed_wrap2 = run01 | run_mask(7'd0, {2'd0, length2});
    placed_wrap1 = run0 | run_mask(7'd0, {2'd0, length1}) | run_mask({2'd0, length1}, {1'b0, sum12});
    placed_wrap0 = run_mask(7'd0, {2'd0, length0}) | run_mask({2'd0, length0}, {1'b0, sum01})
                 | run_mask({1'b0, sum01}, sum012);
  end

  always_comb begin
    if (fit0 & fit01 & fit012) begin
      placed = placed_fit;
    end else if (fit0 & fit01) begin
      placed = placed_wrap2;
    end else if (fit0) begin
      placed = placed_wrap1;
    end else begin
      placed = placed_wrap0;
    end
  end

  // a hit places no in0 run, so fit0 holds and the buffer slot from E3 comes
  // through with no select after the run search
  assign in0_slot = fit0 ? in0_first : 6'd0;
  assign in1_slot = place_in1 ? first1[5:0] : 6'd0;
  assign out_slot = first2[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else begin
      for (int pe = 0; pe < PES; pe++) begin
        if (place_valid & place_onehot[pe]) begin
          pointer[pe*6 +: 6] <= last2[5:0];
        end
      end
    end
  end

  // write port priority
  always_comb begin
    if (sweep_valid) begin
      write_enable = sweep_index[7:6] == 2'd0;
      write_row = sweep_index[5:0];
      write_data = {64{1'b1}};
    end else if (place_valid) begin
      write_enable = 1'b1;
      write_row = {1'b0, place_pe};
      write_data = row & ~placed;
    end else begin
      write_enable = idle_valid;
      write_row = {1'b0, idle_pe};
      write_data = {64{1'b1}};
    end
  end

  assert property (@(posedge clk) disable iff (rst)
      place_valid |-> (placed == (run_mask(first0, last0) | run_mask(first1, last1) | run_mask(first2, last2))))
    else $error("allocator: placed slots of PE %0d differ from the runs", place_pe);

  assert property (@(posedge clk) disable iff (rst) place_valid |-> ~|(placed & ~row))
    else $error("allocator: PE %0d places a slot that is not free", place_pe);

  assert property (@(posedge clk) disable iff (rst) ~|(done & pending_free))
    else $error("allocator: second free of a PE before its row was written");

  assert property (@(posedge clk) disable iff (rst)
      ~(read_valid & write_enable & (write_row == {1'b0, read_pe}) & ~pending_free[read_pe]))
    else $error("allocator: row %0d read and written at one edge without a bypass", read_pe);

  // a free written to the file at the read edge is seen only through the bypass
  assert property (@(posedge clk) disable iff (rst) (read_valid & |(pending_free & read_onehot)) |=> (row == {64{1'b1}}))
    else $error("allocator: free of PE %0d pending at its read is missing from the placed row", place_pe);

  assert property (@(posedge clk) disable iff (rst) ~(place_valid & sweep_valid))
    else $error("allocator: placement during the sweep");

endmodule
