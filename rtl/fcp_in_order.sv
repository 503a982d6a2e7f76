// In-order stage that pops the bank response queues in window slot order.
module fcp_in_order (
  input  logic             clk,
  input  logic             reset,

  // broadcast
  input  logic             issue_valid,
  input  logic [6:0]       issue_slot,
  input  logic [1:0]       issue_bank,

  // bank responses
  input  logic [3:0]       response_valid,
  input  logic [3:0]       response_hit,
  input  logic [3:0][19:0] response_context,
  input  logic [3:0][6:0]  response_slot,
  output logic [3:0]       lookup_credit_return,

  // tracker input
  output logic             track_valid,
  output logic             track_hit,
  output logic [19:0]      track_context,
  output logic [6:0]       track_slot,
  output logic [19:0]      next_context,
  input  logic             track_stall
);

  localparam int RESPONSE_BITS = 28;

  // RESPONSE QUEUES
  // Eight lookup credits per bank cover its queue here, so a push never finds it full.
  logic [3:0]                    served;
  logic [3:0]                    pop;
  logic [3:0]                    push;
  logic [3:0]                    bypass;
  logic [RESPONSE_BITS-1:0]      arriving [4];
  logic [RESPONSE_BITS-1:0]      head [4];
  logic [3:0]                    count [4];
  logic [3:0]                    queued;
  logic [6:0]                    order_slot;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    fcp_fifo #(
      .WIDTH (RESPONSE_BITS),
      .DEPTH (8)
    ) u_response_queue (
      .clk       (clk),
      .rst_n     (!reset),
      .push      (push[b]),
      .push_data (arriving[b]),
      .pop       (pop[b]),
      .head      (head[b]),
      .count     (count[b])
    );

    assign queued[b] = count[b] != 4'd0;
    assign arriving[b] = {response_hit[b], response_context[b], response_slot[b]};
    assign push[b] = response_valid[b] && !bypass[b];
  end

  // SLOT TO BANK TABLE
  logic [1:0] bank_of_slot [128];

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      bank_of_slot[issue_slot] <= issue_bank;
    end
  end

  // POP IN SLOT ORDER
  // A bank answers in issue order and slots are issued in arrival order, so the
  // queue of the next slot's bank can only hold that slot at its head. The stored
  // slot is checked by an assertion alone. The tracker input has a skid register,
  // so a pop depends on registered state only and the tracker stall stays out of
  // the response queue pointers.
  logic [1:0]               order_bank;
  logic [3:0]               expected;
  logic                     take;
  logic [RESPONSE_BITS-1:0] taken;
  logic                     skid_valid;
  logic [RESPONSE_BITS-1:0] skid;
  logic                     track_accept;

  // A response for the next slot that finds its queue empty goes straight to
  // the tracker input, which saves a cycle of pin latency.
  assign taken = queued[order_bank] ? head[order_bank] : arriving[order_bank];

  for (genvar b = 0; b < 4; b++) begin : g_pop
    assign expected[b] = order_bank == 2'(b);
    assign bypass[b] = response_valid[b] && !queued[b] && expected[b] && !skid_valid;
    assign served[b] = take && expected[b];
    assign pop[b] = served[b] && queued[b];
  end

  assign take = ((queued & expected) != 4'd0 || bypass != 4'd0) && !skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      order_slot <= '0;
      lookup_credit_return <= '0;
    end else begin
      order_slot <= order_slot + 7'(take);
      lookup_credit_return <= served;
    end
  end

  // NEXT SLOT'S BANK
  // The bank of the next slot is read from the table a cycle ahead, for the
  // slot that order_slot will hold, so that the pops do not wait for a read
  // of 128 entries. Both candidate slots are read from the registered slot,
  // and take only selects between them. An issue at this edge to that slot is
  // forwarded, so order_bank always equals bank_of_slot[order_slot].
  logic [6:0] slot_next;
  logic [1:0] bank_here;
  logic [1:0] bank_next;

  assign slot_next = order_slot + 7'd1;
  assign bank_here = issue_valid && issue_slot == order_slot ? issue_bank : bank_of_slot[order_slot];
  assign bank_next = issue_valid && issue_slot == slot_next ? issue_bank : bank_of_slot[slot_next];

  always_ff @(posedge clk) begin
    if (reset) begin
      order_bank <= issue_valid && issue_slot == 7'd0 ? issue_bank : bank_of_slot[0];
    end else begin
      order_bank <= take ? bank_next : bank_here;
    end
  end

  // TRACKER INPUT AND SKID
  // The tracker compares next_context with its entries a cycle ahead, so it
  // must be exactly the context that the tracker register loads on accept.
  logic [RESPONSE_BITS-1:0] track_next;

  assign track_accept = !track_valid || !track_stall;
  assign track_next = skid_valid ? skid : {taken[RESPONSE_BITS-1:7], order_slot};
  assign next_context = track_next[26:7];

  always_ff @(posedge clk) begin
    if (reset) begin
      track_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (track_accept) begin
      track_valid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || take;
    end
  end

  always_ff @(posedge clk) begin
    if (track_accept) begin
      {track_hit, track_context, track_slot} <= track_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid <= {taken[RESPONSE_BITS-1:7], order_slot};
    end
  end

  // RULES
  assert property (@(posedge clk) disable iff (reset) !take || taken[6:0] == order_slot)
    else $error("fcp_in_order: popped response is not the next slot");

`ifndef SYNTHESIS
  // The bank register stands for a read of the table at the current slot.
  // Before the first reset, and for a slot never issued, both hold random or
  // unknown state.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || $isunknown(bank_of_slot[order_slot])) order_bank == bank_of_slot[order_slot])
    else $error("fcp_in_order: bank register differs from the table");
`endif

endmodule
