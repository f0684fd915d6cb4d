// Inbound port register and two-entry skid buffer with a registered ready

module rre_port_buffer #(
  parameter int PAYLOAD_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_sync_n,
  input  logic                    enable,

  // port
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [PAYLOAD_BITS-1:0] in_payload,

  // oldest beat, to D
  output logic                    head_valid,
  output logic [PAYLOAD_BITS-1:0] head_payload,
  input  logic                    head_pop,
  output logic [PAYLOAD_BITS-1:0] next_payload,

  // beats held, 0 to 3
  output logic [1:0]              occupancy
);

  logic                    ready_q;
  logic                    port_valid_q;
  logic [PAYLOAD_BITS-1:0] port_payload_q;
  logic [1:0]              skid_valid_q;
  logic [PAYLOAD_BITS-1:0] skid_payload_q [2];
  logic                    skid_read_q;
  logic                    skid_write_q;
  logic                    head_port_q;
  logic [1:0]              head_skid_q;

  logic       port_fire;
  logic       skid_empty;
  logic       skid_full;
  logic       port_bypass;
  logic       port_push;
  logic       port_hold;
  logic       skid_pop;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       port_valid_next;
  logic [1:0] skid_valid_next;
  logic       skid_read_next;
  logic       skid_write_next;

  assign port_fire = in_valid && ready_q;
  assign skid_empty = (skid_valid_q == 2'b00);
  assign skid_full = (skid_valid_q == 2'b11);
  assign skid_count = {1'b0, skid_valid_q[0]} + {1'b0, skid_valid_q[1]};

  // Head: the skid buffer first, else the port register. The one-hot choice
  // is registered, so the wide mux to D has no logic ahead of it.
  assign head_valid = head_port_q || (|head_skid_q);
  assign head_payload = (head_port_q ? port_payload_q : '0) | (head_skid_q[0] ? skid_payload_q[0] : '0) | (head_skid_q[1] ? skid_payload_q[1] : '0);

  // the port register goes straight to D, into the skid buffer, or waits
  assign skid_pop = head_pop && !skid_empty;
  assign port_bypass = port_valid_q && skid_empty && head_pop;
  assign port_push = port_valid_q && !port_bypass && (!skid_full || skid_pop);
  assign port_hold = port_valid_q && !port_bypass && !port_push;
  assign port_valid_next = port_fire || port_hold;
  assign skid_count_next = skid_count + {1'b0, port_push} - {1'b0, skid_pop};
  assign skid_read_next = skid_read_q ^ skid_pop;
  assign skid_write_next = skid_write_q ^ port_push;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (port_push && skid_write_q == 1'(i)) begin
        skid_valid_next[i] = 1'b1;
      end else if (skid_pop && skid_read_q == 1'(i)) begin
        skid_valid_next[i] = 1'b0;
      end else begin
        skid_valid_next[i] = skid_valid_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      port_valid_q <= 1'b0;
      skid_valid_q <= 2'b00;
      skid_read_q <= 1'b0;
      skid_write_q <= 1'b0;
      head_port_q <= 1'b0;
      head_skid_q <= 2'b00;
    end else begin
      port_valid_q <= port_valid_next;
      skid_valid_q <= skid_valid_next;
      skid_read_q <= skid_read_next;
      skid_write_q <= skid_write_next;
      head_port_q <= port_valid_next && (skid_valid_next == 2'b00);
      for (int i = 0; i < 2; i++) begin
        head_skid_q[i] <= skid_valid_next[i] && skid_read_next == 1'(i);
      end
    end
  end

  // Head of the next cycle, for fields that D wants decoded ahead, zero when
  // there is none so that the decode never holds unknowns
  always_comb begin
    if (skid_valid_next == 2'b00 && !port_valid_next) begin
      next_payload = '0;
    end else if (skid_valid_next == 2'b00) begin
      next_payload = port_fire ? in_payload : port_payload_q;
    end else if (port_push && skid_write_q == skid_read_next) begin
      next_payload = port_payload_q;
    end else begin
      next_payload = skid_payload_q[skid_read_next];
    end
  end

  // Port register, right behind the pins. It loads whenever the port is
  // ready, which it only is while the register is free or leaving, so the
  // valid pin never reaches the wide enable.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      port_payload_q <= in_payload;
    end
  end

  // skid buffer
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (port_push && skid_write_q == 1'(i)) begin
        skid_payload_q[i] <= port_payload_q;
      end
    end
  end

  // Ready for the next cycle while at most two beats are held, so a beat taken
  // in that cycle still finds room.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable && ({1'b0, skid_count_next} + {2'b00, port_valid_next} <= 3'd2);
    end
  end

  assign in_ready = ready_q;
  assign occupancy = skid_count + {1'b0, port_valid_q};

  // no beat is lost, and the head is the oldest beat held
  port_kept : assert property (@(posedge clk) disable iff (!rst_sync_n)
    ready_q |-> !port_hold);
  head_oldest : assert property (@(posedge clk) disable iff (!rst_sync_n)
    head_skid_q == (skid_empty ? 2'b00 : (skid_read_q ? 2'b10 : 2'b01)) && head_port_q == (skid_empty && port_valid_q));

endmodule
