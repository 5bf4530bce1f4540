module link_fifo #(
  parameter int WIDTH = 112,
  parameter int DEPTH = 4,
  parameter int KEY_LSB = 0,
  parameter int KEY_WIDTH = 1
) (
  input  logic                       clk,
  input  logic                       port_rst,

  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,

  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_data,
  input  logic                       out_ready,

  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic [DEPTH-1:0]           slot_valid,
  output logic [DEPTH*KEY_WIDTH-1:0] slot_key
);

  // slot 0 is the head and drives the port directly
  logic [WIDTH-1:0] slot_data [DEPTH];
  logic [DEPTH-1:0] shifted_valid;
  logic [WIDTH-1:0] shifted_data [DEPTH];
  logic [DEPTH-1:0] write_slot;
  logic taken;

  assign taken = out_valid & out_ready;
  assign out_valid = slot_valid[0];
  assign out_data = slot_data[0];

  // shift down on a pop, then write the first empty slot
  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      shifted_valid[i] = taken ? slot_valid[i+1] : slot_valid[i];
      shifted_data[i] = taken ? slot_data[i+1] : slot_data[i];
    end
    shifted_valid[DEPTH-1] = taken ? 1'b0 : slot_valid[DEPTH-1];
    shifted_data[DEPTH-1] = slot_data[DEPTH-1];
  end

  always_comb begin
    write_slot[0] = push & ~shifted_valid[0];
    for (int i = 1; i < DEPTH; i++) begin
      write_slot[i] = push & ~shifted_valid[i] & shifted_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= shifted_valid | write_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_slot[i]) begin
        slot_data[i] <= push_data;
      end else begin
        slot_data[i] <= shifted_data[i];
      end
    end
  end

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + {{($clog2(DEPTH+1)-1){1'b0}}, slot_valid[i]};
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_key[i*KEY_WIDTH +: KEY_WIDTH] = slot_data[i][KEY_LSB +: KEY_WIDTH];
    end
  end

  // credits upstream keep a push from finding the fifo full
  assert property (@(posedge clk) disable iff (port_rst) push |-> ~shifted_valid[DEPTH-1])
    else $error("link_fifo: push into a full fifo");

endmodule
