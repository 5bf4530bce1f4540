module core_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        mask_req,
  input  logic [31:0] mask_data,
  output logic        mask_ack,
  output logic        mask_fetch,
  output logic        core_ready,
  output logic        stat_req,
  output logic [15:0] stat_data,
  input  logic        stat_ack,

  input  logic [15:0] stale_count,
  input  logic        fence_clear,
  output logic [31:0] pe_enable,
  output logic        sweep_valid,
  output logic [7:0]  sweep_index
);

  typedef enum logic [1:0] {
    MASK_IDLE,
    MASK_DRAIN,
    MASK_DONE
  } mask_state_t;

  mask_state_t mask_state;

  logic       mask_req_s;
  logic       stat_ack_s;
  logic       have_mask;
  logic       count_sent;
  logic [8:0] sweep_count;
  logic       stat_start;

  sync_2ff #(.WIDTH(1)) u_mask_req_sync (
    .clk (clk),
    .d   (mask_req),
    .q   (mask_req_s)
  );

  sync_2ff #(.WIDTH(1)) u_stat_ack_sync (
    .clk (clk),
    .d   (stat_ack),
    .q   (stat_ack_s)
  );

  // memory sweep after reset
  assign sweep_valid = ~sweep_count[8];
  assign sweep_index = sweep_count[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count <= '0;
    end else if (sweep_valid) begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  // enable mask handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      mask_state <= MASK_IDLE;
      mask_ack <= 1'b0;
      have_mask <= 1'b0;
    end else begin
      case (mask_state)
        MASK_IDLE: begin
          if (mask_req_s) begin
            mask_state <= MASK_DRAIN;
            have_mask <= 1'b1;
          end
        end
        MASK_DRAIN: begin
          if (fence_clear) begin
            mask_state <= MASK_DONE;
            mask_ack <= 1'b1;
          end
        end
        default: begin
          if (~mask_req_s) begin
            mask_state <= MASK_IDLE;
            mask_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pe_enable <= '0;
    end else if ((mask_state == MASK_IDLE) & mask_req_s) begin
      pe_enable <= mask_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_fetch <= 1'b0;
    end else begin
      mask_fetch <= ~have_mask;
    end
  end

  // the count is sent once after reset and then after each change
  assign stat_start = ~stat_req & ~stat_ack_s & (~count_sent | (stale_count != stat_data));

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_req <= 1'b0;
      stat_data <= '0;
      count_sent <= 1'b0;
    end else if (stat_start) begin
      stat_req <= 1'b1;
      stat_data <= stale_count;
      count_sent <= 1'b1;
    end else if (stat_ack_s) begin
      stat_req <= 1'b0;
    end
  end

  // ready after the sweep, the mask and the first count
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_ready | (~sweep_valid & have_mask & count_sent & ~stat_req);
    end
  end

endmodule
