// Header port register with its skid register, window slot allocation and the registered header ready.
module fcp_intake (
  input  logic         clk,
  input  logic         reset,
  input  logic         intake_enable,
  input  logic         hdr_valid,
  input  logic [447:0] hdr_data,
  output logic         hdr_ready,
  output logic         alloc_valid,
  output logic [127:0] alloc_descriptor,
  input  logic [6:0]   alloc_slot,
  input  logic [7:0]   window_free,
  input  logic         hold,
  output logic         key_valid,
  output logic [319:0] key,
  output logic [6:0]   key_slot,
  output logic         idle
);

  logic accept;

  assign accept = hdr_valid && hdr_ready;

  // ALLOCATION
  // Every accepted header takes the window tail in the next cycle, so the
  // slot of a header accepted now is the tail after this cycle's allocation.
  logic [6:0] next_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    alloc_descriptor <= hdr_data[447:320];
  end

  assign next_slot = alloc_slot + 7'(alloc_valid);

  // KEY REGISTER AND SKID
  // The hash pipeline holds while a lookup waits for a bank credit in the
  // broadcast skid register. A header accepted in the first cycle of a hold
  // waits in the skid register here.
  logic         key_free;
  logic         skid_valid;
  logic         skid_next;
  logic [319:0] skid_key;
  logic [6:0]   skid_slot;

  assign key_free = !key_valid || !hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      key_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (key_free) begin
      key_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (key_free) begin
      key <= skid_valid ? skid_key : hdr_data[319:0];
      key_slot <= skid_valid ? skid_slot : next_slot;
    end
  end

  // While empty the skid register follows the port, so its enable does not
  // wait for the hold.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_key <= hdr_data[319:0];
      skid_slot <= next_slot;
    end
  end

  // HEADER READY
  // The flop decides one edge ahead. It assumes that a header arrives while
  // ready is high, and reserves window slots for the header being allocated,
  // one that may be accepted at this edge and the next one.
  logic [7:0] headers_ahead;
  logic       window_room;

  assign skid_next = !key_free && (skid_valid || hdr_ready);
  assign headers_ahead = 8'(alloc_valid) + 8'(hdr_ready) + 8'd1;
  assign window_room = headers_ahead <= window_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_ready <= 1'b0;
    end else begin
      hdr_ready <= intake_enable && window_room && !skid_next;
    end
  end

  assign idle = !key_valid && !skid_valid && !hdr_ready;

  // SLOT RULE
  // The newest header sits in the skid register when it is valid, else in
  // the key register, and it must carry the slot the window allocates now.
  assert property (@(posedge clk) disable iff (reset) !alloc_valid || (skid_valid ? skid_slot : key_slot) == alloc_slot)
    else $error("fcp_intake: header slot differs from the window tail");

endmodule
