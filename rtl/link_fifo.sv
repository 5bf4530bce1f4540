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

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE) > 0 ? $clog2(STORE) : 1;

  // the head register drives the port and nothing else, and the key has an
  // internal copy, so that the port ready only enables the head load
  // the copy is kept inverted so that synthesis does not merge it back
  logic                 head_valid;
  logic [WIDTH-1:0]     head_data;
  logic [KEY_WIDTH-1:0] head_key_n;

  // places behind the head, a ring written at every push
  logic [WIDTH-1:0]        store_data [STORE];
  logic [STORE-1:0]        store_valid;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;

  logic             taken;
  logic             head_open;
  logic             store_any;
  logic             head_load;
  logic             from_store;
  logic             push_stored;
  logic [WIDTH-1:0] next_data;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (32'(pointer) == STORE - 1) ? '0 : pointer + 1'b1;
  endfunction

  assign taken = head_valid & out_ready;
  assign out_valid = head_valid;
  assign out_data = head_data;

  assign head_open = ~head_valid | taken;
  assign store_any = |store_valid;
  assign head_load = head_open & (store_any | push);
  assign from_store = head_open & store_any;
  assign push_stored = push & ~(head_open & ~store_any);
  assign next_data = store_any ? store_data[read_pointer] : push_data;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~taken) | head_load;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= next_data;
      head_key_n <= ~next_data[KEY_LSB +: KEY_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      store_data[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      store_valid <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      for (int i = 0; i < STORE; i++) begin
        if (push_stored & (32'(write_pointer) == i)) begin
          store_valid[i] <= 1'b1;
        end else if (from_store & (32'(read_pointer) == i)) begin
          store_valid[i] <= 1'b0;
        end
      end
      if (push_stored) begin
        write_pointer <= advance(write_pointer);
      end
      if (from_store) begin
        read_pointer <= advance(read_pointer);
      end
    end
  end

  assign slot_valid = {store_valid, head_valid};

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + {{($clog2(DEPTH+1)-1){1'b0}}, slot_valid[i]};
    end
  end

  always_comb begin
    slot_key[KEY_WIDTH-1:0] = ~head_key_n;
    for (int i = 0; i < STORE; i++) begin
      slot_key[(i+1)*KEY_WIDTH +: KEY_WIDTH] = store_data[i][KEY_LSB +: KEY_WIDTH];
    end
  end

  // credits upstream keep a push from finding the fifo full
  assert property (@(posedge clk) disable iff (port_rst) push |-> (32'(count) - 32'(taken) < DEPTH))
    else $error("link_fifo: push into a full fifo");

endmodule
