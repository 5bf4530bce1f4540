module pe_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [31:0]  choose_onehot,

  input  logic [3:0]   done_valid,
  input  logic [11:0]  done_pe,
  input  logic [3:0]   done_keep,

  input  logic         load_valid,
  input  logic [4:0]   load_pe,
  input  logic [19:0]  load_start,
  input  logic [6:0]   load_length,
  input  logic [5:0]   load_slot,

  input  logic         admit_valid,
  input  logic [19:0]  admit_start,
  input  logic [20:0]  admit_end,

  output logic [31:0]  record_lost,
  output logic [31:0]  busy,
  output logic [31:0]  record_valid,
  output logic [639:0] record_start,
  output logic [223:0] record_length,
  output logic [191:0] record_slot
);

  localparam int PES = 32;

  logic        end_valid;
  logic [4:0]  end_pe;
  logic [19:0] end_start;
  logic [6:0]  end_length;
  logic [20:0] load_end;
  logic [20:0] record_end [PES];
  logic [PES-1:0] chosen;
  logic [PES-1:0] done;
  logic [PES-1:0] keep;
  logic [PES-1:0] overwritten;

  assign record_lost = overwritten;

  // the record end is written one cycle after the record, from registers,
  // since the record is not valid before its task completes
  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      end_pe <= load_pe;
      end_start <= load_start;
      end_length <= load_length;
    end
  end

  assign load_end = {1'b0, end_start} + {14'd0, end_length} + 21'd1;

  always_comb begin
    chosen = '0;
    done = '0;
    keep = '0;
    chosen = choose_onehot;
    for (int link = 0; link < 4; link++) begin
      done[{2'(link), done_pe[link*3 +: 3]}] = done_valid[link];
      keep[{2'(link), done_pe[link*3 +: 3]}] = done_keep[link];
    end
  end

  // an admitted task that writes over a record makes it stale
  always_comb begin
    for (int pe = 0; pe < PES; pe++) begin
      overwritten[pe] = admit_valid & ({1'b0, admit_start} < record_end[pe])
                      & ({1'b0, record_start[pe*20 +: 20]} < admit_end);
    end
  end

  // busy and record valid
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      record_valid <= '0;
    end else begin
      busy <= (busy & ~done) | chosen;
      record_valid <= ((done & keep) | (~done & record_valid & ~chosen)) & ~overwritten;
    end
  end

  // output record, loaded at E4
  for (genvar pe = 0; pe < PES; pe++) begin : g_record
    logic        record_clk;
    logic [19:0] start_q;
    logic [6:0]  length_q;
    logic [5:0]  slot_q;
    logic        end_clk;
    logic [20:0] end_q;

    clock_gate u_record_gate (
      .clk     (clk),
      .enable  (load_valid & (load_pe == 5'(pe))),
      .scan_en (scan_en),
      .gclk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
      start_q <= load_start;
      length_q <= load_length;
      slot_q <= load_slot;
    end

    clock_gate u_end_gate (
      .clk     (clk),
      .enable  (end_valid & (end_pe == 5'(pe))),
      .scan_en (scan_en),
      .gclk    (end_clk)
    );

    always_ff @(posedge end_clk) begin
      end_q <= load_end;
    end

    assign record_start[pe*20 +: 20] = start_q;
    assign record_length[pe*7 +: 7] = length_q;
    assign record_slot[pe*6 +: 6] = slot_q;
    assign record_end[pe] = end_q;
  end

  assert property (@(posedge clk) disable iff (rst) ~|(chosen & busy))
    else $error("pe_table: PE chosen while busy");

  assert property (@(posedge clk) disable iff (rst) ~|(done & (end_valid ? (32'd1 << end_pe) : 32'd0)))
    else $error("pe_table: completion before the record end is written");

  assert property (@(posedge clk) disable iff (rst) ~|(done & ~busy))
    else $error("pe_table: completion taken from an idle PE");

endmodule
