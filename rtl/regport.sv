module regport (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        core_run,
  output logic        mask_req,
  output logic [31:0] mask_data,
  input  logic        mask_ack,
  input  logic        mask_fetch,
  input  logic        core_ready,
  input  logic        stat_req,
  input  logic [15:0] stat_data,
  output logic        stat_ack,

  output logic        pll_req,
  output logic        pll_write,
  output logic [6:0]  pll_wdata,
  input  logic        pll_ack,
  input  logic [6:0]  pll_rdata,
  input  logic        pll_lock
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_PLL_CTRL = 10'h003;
  localparam logic [9:0] ADDR_PE_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_STALE_COMPLETIONS = 10'h005;
  localparam logic [31:0] ID_VALUE = 32'h5453_0001;

  typedef enum logic [1:0] {
    IDLE,
    PLL_ACCESS,
    MASK_ACCESS
  } access_state_t;

  access_state_t state;

  logic mask_ack_s;
  logic mask_fetch_s;
  logic core_ready_s;
  logic stat_req_s;
  logic pll_ack_s;
  logic lock_s;

  logic pll_write_error;
  logic [31:0] pe_enable;
  logic [15:0] stale_completions;
  logic mask_pending;

  logic core_ready_run;
  logic request;
  logic select_control;
  logic select_status;
  logic select_pll;
  logic select_pe_enable;
  logic pll_refused;
  logic start_pll;
  logic start_mask;
  logic immediate;
  logic pll_idle;
  logic pll_issue;
  logic pll_done;
  logic mask_idle;
  logic mask_start;
  logic mask_done;
  logic pe_enable_write;
  logic [31:0] read_value;

  // synchronizers
  sync_2ff #(.WIDTH(4)) u_core_sync (
    .clk (clk),
    .d   ({mask_ack, mask_fetch, core_ready, stat_req}),
    .q   ({mask_ack_s, mask_fetch_s, core_ready_s, stat_req_s})
  );

  sync_2ff #(.WIDTH(1)) u_pll_ack_sync (
    .clk (clk),
    .d   (pll_ack),
    .q   (pll_ack_s)
  );

  sync_2ff #(.WIDTH(1)) u_lock_sync (
    .clk (clk),
    .d   (pll_lock),
    .q   (lock_s)
  );

  // decode
  assign core_ready_run = core_ready_s & core_run;
  // nothing is accepted while port_rst holds the port, so a request dropped
  // by the reset keeps its data until pll_ctrl has taken it
  assign request = reg_req & ~reg_ack & (state == IDLE) & ~port_rst;
  assign select_control = reg_addr == ADDR_CONTROL;
  assign select_status = reg_addr == ADDR_STATUS;
  assign select_pll = reg_addr == ADDR_PLL_CTRL;
  assign select_pe_enable = reg_addr == ADDR_PE_ENABLE;
  assign pll_refused = request & select_pll & reg_write & core_run;
  assign start_pll = request & select_pll & ~pll_refused;
  assign start_mask = request & select_pe_enable & reg_write & core_ready_run;
  assign immediate = request & ~start_pll & ~start_mask;
  assign pe_enable_write = request & select_pe_enable & reg_write;

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value[0] = core_run;
      ADDR_STATUS: read_value[2:0] = {pll_write_error, core_ready_run, lock_s};
      ADDR_PE_ENABLE: read_value = pe_enable;
      ADDR_STALE_COMPLETIONS: read_value[15:0] = stale_completions;
      default: read_value = '0;
    endcase
  end

  // access sequencing
  // no request crosses while port_rst holds the port: rst follows it a cycle late
  assign pll_idle = ~pll_req & ~pll_ack_s;
  assign pll_issue = (state == PLL_ACCESS) & pll_idle & ~port_rst;
  assign pll_done = (state == PLL_ACCESS) & pll_req & pll_ack_s;
  assign mask_done = (state == MASK_ACCESS) & ((~mask_pending & mask_req & mask_ack_s) | ~core_ready_run);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (start_pll) begin
      state <= PLL_ACCESS;
    end else if (start_mask) begin
      state <= MASK_ACCESS;
    end else if (pll_done | mask_done) begin
      state <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      reg_ack <= 1'b0;
    end else if (~reg_req) begin
      reg_ack <= 1'b0;
    end else if (immediate | pll_done | mask_done) begin
      reg_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else if (pll_done) begin
      reg_rdata <= {25'd0, pll_rdata};
    end else if (immediate | mask_done) begin
      reg_rdata <= read_value;
    end
  end

  // control and status
  always_ff @(posedge clk) begin
    if (rst) begin
      core_run <= 1'b0;
    end else if (immediate & reg_write & select_control) begin
      core_run <= reg_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pll_write_error <= 1'b0;
    end else if (pll_refused) begin
      pll_write_error <= 1'b1;
    end else if (immediate & reg_write & select_status & reg_wdata[2]) begin
      pll_write_error <= 1'b0;
    end
  end

  // pll control channel
  always_ff @(posedge clk) begin
    if (rst) begin
      pll_req <= 1'b0;
    end else if (pll_issue) begin
      pll_req <= 1'b1;
    end else if (pll_ack_s) begin
      pll_req <= 1'b0;
    end
  end

  // taken at the edge that accepts the access, while reg_req holds the bus
  always_ff @(posedge clk) begin
    if (start_pll) begin
      pll_write <= reg_write;
      pll_wdata <= reg_wdata[6:0];
    end
  end

  // pe enable mask and its transfer
  assign mask_idle = ~mask_req & ~mask_ack_s;
  // the core has no clock before lock, so its handshake outputs are trusted
  // only while CORE_RUN holds it out of reset
  assign mask_start = mask_idle & core_run & (mask_fetch_s | (mask_pending & core_ready_run)) & ~port_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      pe_enable <= '1;
    end else if (pe_enable_write) begin
      pe_enable <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_pending <= 1'b0;
    end else if (pe_enable_write) begin
      mask_pending <= 1'b1;
    end else if (mask_start) begin
      mask_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_req <= 1'b0;
    end else if (mask_start) begin
      mask_req <= 1'b1;
    end else if (mask_ack_s) begin
      mask_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_start) begin
      mask_data <= pe_enable;
    end
  end

  // stale completion count from the core
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_ack <= 1'b0;
    end else begin
      stat_ack <= stat_req_s;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stale_completions <= '0;
    end else if (stat_req_s & ~stat_ack & core_run) begin
      stale_completions <= stat_data;
    end
  end

endmodule
