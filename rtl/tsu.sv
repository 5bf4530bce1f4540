module tsu #(
  parameter int WINDOW_ENTRIES = 32
) (
  input  logic         ref_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         ref_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         desc_valid,
  input  logic [1:0]   desc_carrier,
  input  logic [127:0] desc_data,
  output logic [3:0]   desc_ready,

  output logic         dma_valid,
  output logic [95:0]  dma_cmd,
  input  logic         dma_ready,

  output logic [3:0]   disp_valid,
  output logic [447:0] disp_data,
  input  logic [3:0]   disp_ready,
  output logic         disp_rst_n,

  input  logic [3:0]   cmpl_valid,
  input  logic [47:0]  cmpl_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  localparam int ENTRIES = WINDOW_ENTRIES;

  // clocks
  logic pll_clk;
  logic pll_lock;
  logic pll_en;
  logic [5:0] pll_fbdiv;
  logic core_clk;
  logic reg_domain_clk;
  logic ref_domain_clk;

  // resets
  logic core_sync_rst;
  logic core_sync_port_rst;
  logic core_run_s;
  logic core_run_late;
  logic core_rst;
  logic core_port_rst;
  logic reg_rst;
  logic reg_port_rst;
  logic ref_rst;

  // crossings
  logic core_run;
  logic mask_req;
  logic [31:0] mask_data;
  logic mask_ack;
  logic mask_fetch;
  logic core_ready;
  logic stat_req;
  logic [15:0] stat_data;
  logic stat_ack;
  logic pll_req;
  logic pll_write;
  logic [6:0] pll_wdata;
  logic pll_ack;
  logic [6:0] pll_rdata;

  // core
  logic [31:0] pe_enable;
  logic sweep_valid;
  logic [7:0] sweep_index;
  logic fence_clear;
  logic [15:0] stale_count;

  logic entry_free;
  logic admit_offer;
  logic admit_valid;
  logic [127:0] admit_desc;
  logic payload_write;
  logic [5:0] payload_index;
  logic [127:0] payload_data;
  logic admit_out_valid;
  logic [19:0] admit_out_start;
  logic [20:0] admit_out_end;

  logic [ENTRIES-1:0] wake_clear;
  logic [ENTRIES-1:0] clear;
  logic any_stale;
  logic [3:0] arrive_valid;
  logic [3:0] stale_kept;
  logic [4*ENTRIES-1:0] tag_hits;
  logic [ENTRIES-1:0] record_keep;
  logic [31:0] record_lost;
  logic [3:0] credit;
  logic e2_valid;
  logic [5:0] e2_index;
  logic [1:0] e2_type;
  logic [3:0] done_valid;
  logic [11:0] done_pe;
  logic [3:0] done_keep;

  logic [19:0] read_in0_start;
  logic [6:0] read_in0_length;
  logic read_in1_used;
  logic [4:0] read_length1;
  logic [4:0] read_length2;
  logic [5:0] read_length12;
  logic read_waker_valid;
  logic [2:0] read_waker_pe;

  logic lookup_valid;
  logic [7:0] lookup_set;
  logic [135:0] way_data;
  logic lookup_blocked;

  logic [31:0] busy;
  logic [31:0] record_valid;
  logic [639:0] record_start;
  logic [223:0] record_length;
  logic [191:0] record_slot;
  logic [191:0] pointer;

  logic choose_valid;
  logic [4:0] choose_pe;
  logic [31:0] choose_onehot;
  logic cancel_valid;
  logic [5:0] cancel_index;
  logic place_valid;
  logic [4:0] place_pe;
  logic [31:0] place_onehot;
  logic [5:0] place_start;
  logic place_in1;
  logic [4:0] place_length0;
  logic [4:0] place_length1;
  logic [4:0] place_length2;
  logic [5:0] place_sum01;
  logic [5:0] place_sum12;
  logic [6:0] place_sum012;
  logic [5:0] place_in0_first;
  logic [5:0] placed_in0_slot;
  logic [5:0] placed_in1_slot;
  logic [5:0] placed_out_slot;
  logic load_valid;
  logic [4:0] load_pe;
  logic [19:0] load_start;
  logic [6:0] load_length;
  logic [5:0] load_slot;
  logic [3:0] sent_valid;
  logic [23:0] sent_tag;
  logic [11:0] sent_pe;

  // the flow stitches the scan chains after synthesis
  assign scan_out = '0;

  // pll and clock muxes
  clock_pll u_pll (
    .REFCLK (ref_clk),
    .EN     (pll_en),
    .FBDIV  (pll_fbdiv),
    .CLKOUT (pll_clk),
    .LOCK   (pll_lock)
  );

  clock_mux u_core_clk_mux (
    .clk0    (pll_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  clock_mux u_reg_clk_mux (
    .clk0    (reg_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (reg_domain_clk)
  );

  clock_mux u_ref_clk_mux (
    .clk0    (ref_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ref_domain_clk)
  );

  // reset synchronizers
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_sync_rst),
    .port_rst  (core_sync_port_rst)
  );

  reset_sync u_reg_reset (
    .clk       (reg_domain_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst),
    .port_rst  (reg_port_rst)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_ref_reset (
    .clk       (ref_domain_clk),
    .rst_n_in  (ref_rst_n),
    .test_mode (test_mode),
    .rst       (ref_rst),
    .port_rst  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CORE_RUN = 0 holds the core in reset, ports one edge ahead of the logic
  sync_2ff #(.WIDTH(1)) u_core_run_sync (
    .clk (core_clk),
    .d   (core_run),
    .q   (core_run_s)
  );

  always_ff @(posedge core_clk) begin
    core_run_late <= core_run_s;
  end

  assign core_port_rst = core_sync_port_rst | (~(core_run_s & core_run_late) & ~test_mode);
  assign core_rst = core_sync_rst | (~core_run_late & ~test_mode);

  always_ff @(posedge core_clk) begin
    if (core_port_rst) begin
      disp_rst_n <= 1'b0;
    end else begin
      disp_rst_n <= 1'b1;
    end
  end

  // register and reference domains
  regport u_regport (
    .clk        (reg_domain_clk),
    .rst        (reg_rst),
    .port_rst   (reg_port_rst),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_run   (core_run),
    .mask_req   (mask_req),
    .mask_data  (mask_data),
    .mask_ack   (mask_ack),
    .mask_fetch (mask_fetch),
    .core_ready (core_ready),
    .stat_req   (stat_req),
    .stat_data  (stat_data),
    .stat_ack   (stat_ack),
    .pll_req    (pll_req),
    .pll_write  (pll_write),
    .pll_wdata  (pll_wdata),
    .pll_ack    (pll_ack),
    .pll_rdata  (pll_rdata),
    .pll_lock   (pll_lock)
  );

  pll_ctrl u_pll_ctrl (
    .clk       (ref_domain_clk),
    .rst       (ref_rst),
    .pll_req   (pll_req),
    .pll_write (pll_write),
    .pll_wdata (pll_wdata),
    .pll_ack   (pll_ack),
    .pll_rdata (pll_rdata),
    .pll_en    (pll_en),
    .pll_fbdiv (pll_fbdiv)
  );

  // core domain
  core_regs u_core_regs (
    .clk         (core_clk),
    .rst         (core_rst),
    .mask_req    (mask_req),
    .mask_data   (mask_data),
    .mask_ack    (mask_ack),
    .mask_fetch  (mask_fetch),
    .core_ready  (core_ready),
    .stat_req    (stat_req),
    .stat_data   (stat_data),
    .stat_ack    (stat_ack),
    .stale_count (stale_count),
    .fence_clear (fence_clear),
    .pe_enable   (pe_enable),
    .sweep_valid (sweep_valid),
    .sweep_index (sweep_index)
  );

  intake u_intake (
    .clk          (core_clk),
    .rst          (core_rst),
    .port_rst     (core_port_rst),
    .scan_en      (scan_en),
    .desc_valid   (desc_valid),
    .desc_carrier (desc_carrier),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .run          (core_ready),
    .entry_free   (entry_free),
    .admit_offer  (admit_offer),
    .admit_valid  (admit_valid),
    .admit_desc   (admit_desc)
  );

  depcheck #(.ENTRIES(ENTRIES)) u_depcheck (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .admit_offer      (admit_offer),
    .admit_valid      (admit_valid),
    .admit_desc       (admit_desc),
    .entry_free       (entry_free),
    .payload_write    (payload_write),
    .payload_index    (payload_index),
    .payload_data     (payload_data),
    .admit_out_valid  (admit_out_valid),
    .admit_out_start  (admit_out_start),
    .admit_out_end    (admit_out_end),
    .wake_clear       (wake_clear),
    .clear            (clear),
    .any_stale        (any_stale),
    .stale_kept       (stale_kept),
    .tag_hits         (tag_hits),
    .done_valid       (done_valid),
    .done_pe          (done_pe),
    .credit           (credit),
    .record_keep      (record_keep),
    .e2_valid         (e2_valid),
    .e2_index         (e2_index),
    .e2_type          (e2_type),
    .read_in0_start   (read_in0_start),
    .read_in0_length  (read_in0_length),
    .read_in1_used    (read_in1_used),
    .read_length1     (read_length1),
    .read_length2     (read_length2),
    .read_length12    (read_length12),
    .read_waker_valid (read_waker_valid),
    .read_waker_pe    (read_waker_pe),
    .cancel_valid     (cancel_valid),
    .cancel_index     (cancel_index),
    .sent_valid       (sent_valid),
    .sent_tag         (sent_tag)
  );

  retire #(.ENTRIES(ENTRIES)) u_retire (
    .clk         (core_clk),
    .rst         (core_rst),
    .cmpl_valid  (cmpl_valid),
    .cmpl_data   (cmpl_data),
    .sent_valid  (sent_valid),
    .sent_tag    (sent_tag),
    .sent_pe     (sent_pe),
    .record_keep (record_keep),
    .record_lost (record_lost),
    .wake_clear  (wake_clear),
    .clear       (clear),
    .any_stale   (any_stale),
    .arrive_valid (arrive_valid),
    .stale_kept  (stale_kept),
    .tag_hits    (tag_hits),
    .done_valid  (done_valid),
    .done_pe     (done_pe),
    .done_keep   (done_keep),
    .stale_count (stale_count)
  );

  pe_table u_pe_table (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .choose_onehot (choose_onehot),
    .done_valid    (done_valid),
    .done_pe       (done_pe),
    .done_keep     (done_keep),
    .load_valid    (load_valid),
    .load_pe       (load_pe),
    .load_start    (load_start),
    .load_length   (load_length),
    .load_slot     (load_slot),
    .admit_valid   (admit_out_valid),
    .admit_start   (admit_out_start),
    .admit_end     (admit_out_end),
    .record_lost   (record_lost),
    .busy          (busy),
    .record_valid  (record_valid),
    .record_start  (record_start),
    .record_length (record_length),
    .record_slot   (record_slot)
  );

  directory u_directory (
    .clk            (core_clk),
    .rst            (core_rst),
    .sweep_valid    (sweep_valid),
    .sweep_index    (sweep_index),
    .lookup_valid   (lookup_valid),
    .lookup_set     (lookup_set),
    .way_data       (way_data),
    .lookup_blocked (lookup_blocked),
    .arrive_valid   (arrive_valid),
    .done_valid     (done_valid),
    .done_pe        (done_pe),
    .done_keep      (done_keep),
    .record_start   (record_start),
    .record_length  (record_length)
  );

  allocator u_allocator (
    .clk          (core_clk),
    .rst          (core_rst),
    .sweep_valid  (sweep_valid),
    .sweep_index  (sweep_index),
    .done_valid   (done_valid),
    .done_pe      (done_pe),
    .read_valid   (choose_valid),
    .read_pe      (choose_pe),
    .read_onehot  (choose_onehot),
    .place_valid  (place_valid),
    .place_pe     (place_pe),
    .place_onehot (place_onehot),
    .place_start  (place_start),
    .place_in1    (place_in1),
    .length0      (place_length0),
    .length1      (place_length1),
    .length2      (place_length2),
    .sum01        (place_sum01),
    .sum12        (place_sum12),
    .sum012       (place_sum012),
    .in0_first    (place_in0_first),
    .in0_slot     (placed_in0_slot),
    .in1_slot     (placed_in1_slot),
    .out_slot     (placed_out_slot),
    .pointer      (pointer)
  );

  dispatcher u_dispatcher (
    .clk              (core_clk),
    .rst              (core_rst),
    .port_rst         (core_port_rst),
    .run              (core_ready),
    .e2_valid         (e2_valid),
    .e2_index         (e2_index),
    .e2_type          (e2_type),
    .credit           (credit),
    .done_valid       (done_valid),
    .done_pe          (done_pe),
    .read_in0_start   (read_in0_start),
    .read_in0_length  (read_in0_length),
    .read_in1_used    (read_in1_used),
    .read_length1     (read_length1),
    .read_length2     (read_length2),
    .read_length12    (read_length12),
    .read_waker_valid (read_waker_valid),
    .read_waker_pe    (read_waker_pe),
    .lookup_valid     (lookup_valid),
    .lookup_set       (lookup_set),
    .way_data         (way_data),
    .lookup_blocked   (lookup_blocked),
    .busy             (busy),
    .pe_enable        (pe_enable),
    .record_valid     (record_valid),
    .record_start     (record_start),
    .record_length    (record_length),
    .record_slot      (record_slot),
    .pointer          (pointer),
    .choose_valid     (choose_valid),
    .choose_pe        (choose_pe),
    .choose_onehot    (choose_onehot),
    .cancel_valid     (cancel_valid),
    .cancel_index     (cancel_index),
    .place_valid      (place_valid),
    .place_pe         (place_pe),
    .place_onehot     (place_onehot),
    .place_start      (place_start),
    .place_in1        (place_in1),
    .place_length0    (place_length0),
    .place_length1    (place_length1),
    .place_length2    (place_length2),
    .place_sum01      (place_sum01),
    .place_sum12      (place_sum12),
    .place_sum012     (place_sum012),
    .place_in0_first  (place_in0_first),
    .placed_in0_slot  (placed_in0_slot),
    .placed_in1_slot  (placed_in1_slot),
    .placed_out_slot  (placed_out_slot),
    .load_valid       (load_valid),
    .load_pe          (load_pe),
    .load_start       (load_start),
    .load_length      (load_length),
    .load_slot        (load_slot),
    .payload_write    (payload_write),
    .payload_index    (payload_index),
    .payload_data     (payload_data),
    .sent_valid       (sent_valid),
    .sent_tag         (sent_tag),
    .sent_pe          (sent_pe),
    .disp_valid       (disp_valid),
    .disp_data        (disp_data),
    .disp_ready       (disp_ready),
    .dma_valid        (dma_valid),
    .dma_cmd          (dma_cmd),
    .dma_ready        (dma_ready),
    .fence_clear      (fence_clear)
  );

endmodule
