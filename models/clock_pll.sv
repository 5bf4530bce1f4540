`timescale 1ns/1ps

module clock_pll (
  input  logic       REFCLK,
  input  logic       EN,
  input  logic [5:0] FBDIV,
  output logic       CLKOUT,
  output logic       LOCK
);

  localparam int LOCK_EDGES = 16;

  logic en_seen = 1'b0;
  logic [5:0] fbdiv_seen = 6'd0;
  logic locked = 1'b0;
  logic pulse = 1'b0;
  logic measured = 1'b0;
  int edges = 0;
  longint last_edge_ps = 0;
  longint ref_period_ps = 0;

  function automatic logic in_lock();
    return locked & (EN == en_seen) & (FBDIV == fbdiv_seen);
  endfunction

  // a change of EN or FBDIV drops LOCK and CLKOUT at once
  assign LOCK = locked & (EN == en_seen) & (FBDIV == fbdiv_seen);
  assign CLKOUT = pulse & LOCK;

  always @(posedge REFCLK) begin : reference_edge
    longint now_ps;
    longint rise_ps;
    longint fall_ps;
    longint divider;
    realtime now;

    // period from the last two rising edges
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    if (measured) begin
      ref_period_ps = now_ps - last_edge_ps;
    end
    measured = 1'b1;
    last_edge_ps = now_ps;

    // lock count
    if (EN !== en_seen || FBDIV !== fbdiv_seen) begin
      locked = 1'b0;
      edges = 0;
      en_seen = EN;
      fbdiv_seen = FBDIV;
    end
    if (EN === 1'b1 && FBDIV != 6'd0 && ref_period_ps > 0) begin
      if (edges < LOCK_EDGES) begin
        edges = edges + 1;
      end
      locked = edges == LOCK_EDGES;
    end else begin
      edges = 0;
      locked = 1'b0;
    end

    // output train: FBDIV pulses, each edge rounded to 1 ps from this reference edge
    if (locked) begin
      divider = longint'(FBDIV);
      for (longint k = 0; k < divider; k++) begin
        rise_ps = now_ps + (2 * k * ref_period_ps + divider) / (2 * divider);
        fall_ps = now_ps + ((2 * k + 1) * ref_period_ps + divider) / (2 * divider);
        now = $realtime;
        if (real'(rise_ps) / 1000.0 > now) begin
          #(real'(rise_ps) / 1000.0 - now);
        end
        // the loop reads the state itself, since LOCK may not have settled within this time step
        if (!in_lock()) begin
          break;
        end
        pulse = 1'b1;
        #(real'(fall_ps - rise_ps) / 1000.0);
        pulse = 1'b0;
        if (!in_lock()) begin
          break;
        end
      end
    end
  end

endmodule
