// M2S arbiter of one channel

module channel_arbiter
  import qm_pkg::*;
  import qm_top_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               drain_last,
  input  logic [SLICES-1:0]  offer,
  input  logic [SLICES-1:0]  offer_port,
  input  logic [PORTS-1:0]   credit,
  output logic [SLICES-1:0]  grant
);

  localparam int CREDIT_W = $clog2(CREDITS + 2);

  // shadow queues of the offered lines' ports, head in entry 0

  logic [SLICES-1:0][OFFER_DEPTH-1:0] queue_valid;
  logic [SLICES-1:0][OFFER_DEPTH-1:0] queue_port;

  // round robin of each port over the slice heads

  logic [PORTS-1:0]               has_credit;
  logic [PORTS-1:0][SLICES-1:0]   above_last;
  logic [PORTS-1:0][SLICES-1:0]   request;
  logic [PORTS-1:0][SLICES-1:0]   request_above;
  logic [PORTS-1:0]               any_above;
  logic [PORTS-1:0][SLICES-1:0]   pick;
  logic [PORTS-1:0]               granted;
  logic [SLICES-1:0]              next_grant;

  // A slice requests only the port of its head line, so the two ports never pick the same slice. The priority
  // terms are written out bit by bit to keep carry chains out of the grant.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        request[p][s] = queue_valid[s][0] && (queue_port[s][0] == p[0]);
      end
      request_above[p] = request[p] & above_last[p];
      any_above[p] = |request_above[p];
      for (int s = 0; s < SLICES; s++) begin
        if (any_above[p]) begin
          pick[p][s] = request_above[p][s] && ((request_above[p] & SLICES'((1 << s) - 1)) == '0);
        end else begin
          pick[p][s] = request[p][s] && ((request[p] & SLICES'((1 << s) - 1)) == '0);
        end
        pick[p][s] = pick[p][s] && has_credit[p];
      end
      granted[p] = |pick[p];
    end
    next_grant = pick[0] | pick[1];
  end

  // queue updates

  logic [SLICES-1:0][OFFER_DEPTH-1:0] shifted_valid;
  logic [SLICES-1:0][OFFER_DEPTH-1:0] shifted_port;
  logic [SLICES-1:0][OFFER_DEPTH-1:0] below_valid;
  logic [SLICES-1:0][OFFER_DEPTH-1:0] next_valid;
  logic [SLICES-1:0][OFFER_DEPTH-1:0] next_port;

  // Shift the granted head out, then put the offer into the first free entry.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (next_grant[s]) begin
        shifted_valid[s] = {1'b0, queue_valid[s][OFFER_DEPTH-1:1]};
        shifted_port[s] = {1'b0, queue_port[s][OFFER_DEPTH-1:1]};
      end else begin
        shifted_valid[s] = queue_valid[s];
        shifted_port[s] = queue_port[s];
      end
      below_valid[s] = {shifted_valid[s][OFFER_DEPTH-2:0], 1'b1};
      next_valid[s] = shifted_valid[s];
      next_port[s] = shifted_port[s];
      for (int e = 0; e < OFFER_DEPTH; e++) begin
        if (offer[s] && !shifted_valid[s][e] && below_valid[s][e]) begin
          next_valid[s][e] = 1'b1;
          next_port[s][e] = offer_port[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_port <= '0;
      grant <= '0;
      above_last <= '1;
    end else begin
      queue_valid <= next_valid;
      queue_port <= next_port;
      grant <= next_grant;
      for (int p = 0; p < PORTS; p++) begin
        if (granted[p]) begin
          for (int s = 0; s < SLICES; s++) begin
            above_last[p][s] <= ((pick[p] & SLICES'((1 << s) - 1)) != '0);
          end
        end
      end
    end
  end

  // credits

  // The counter takes each grant one cycle late, so it holds the credits plus the grant of the last cycle. The
  // has_credit flag is kept exactly from next-state terms, so the grant never waits for the subtraction.
  logic [PORTS-1:0][CREDIT_W-1:0] credit_count;
  logic [PORTS-1:0]               last_granted;
  logic [PORTS-1:0][CREDIT_W-1:0] available;
  logic [PORTS-1:0]               two_available;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      available[p] = credit_count[p] - CREDIT_W'(last_granted[p]);
      two_available[p] = (credit_count[p] >= CREDIT_W'(2) + CREDIT_W'(last_granted[p]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
      last_granted <= '0;
      has_credit <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (drain_last) begin
          credit_count[p] <= CREDIT_W'(CREDITS);
          last_granted[p] <= 1'b0;
          has_credit[p] <= 1'b1;
        end else begin
          credit_count[p] <= available[p] + CREDIT_W'(credit[p]);
          last_granted[p] <= granted[p];
          has_credit[p] <= credit[p] || (granted[p] ? two_available[p] : has_credit[p]);
        end
      end
    end
  end

  // grant and credit checks

  // Start the checks after the first reset of four cycles, because the state before it is arbitrary, and a reset
  // that arrives through registers can first show a short pulse of their starting values.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_check

    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (pick[p] & (pick[p] - 1'b1)) == '0)
      else $error("port %0d granted two slices in one cycle", p);

    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) available[p] <= CREDIT_W'(CREDITS))
      else $error("port %0d holds more than %0d credits", p, CREDITS);

    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !granted[p] || (available[p] != '0))
      else $error("port %0d granted without a credit", p);

    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) has_credit[p] == (available[p] != '0))
      else $error("port %0d credit flag disagrees with its count", p);

  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (pick[0] & pick[1]) == '0)
    else $error("slice granted on both ports of one channel");

  for (genvar s = 0; s < SLICES; s++) begin : g_queue_check

    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(offer[s] && queue_valid[s][OFFER_DEPTH-1]))
      else $error("slice %0d offered more than %0d lines", s, OFFER_DEPTH);

  end

endmodule
