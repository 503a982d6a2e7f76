// Pin tracker under free inputs, with its invariants and cycle rules as assertions.
module pin_tracker_properties #(
  parameter  int ENTRIES      = 48,
  parameter  int CONTEXT_BITS = 20,
  localparam int ENTRY_BITS   = $clog2(ENTRIES),
  localparam int FREE_BITS    = $clog2(ENTRIES + 1)
) (
  input logic                    clk,
  input logic                    reset,
  input logic                    next_valid,
  input logic                    next_hit,
  input logic [CONTEXT_BITS-1:0] next_context,
  input logic [6:0]              next_slot,
  input logic                    request_room,
  input logic                    acknowledge_valid,
  input logic [CONTEXT_BITS-1:0] acknowledge_context,
  input logic                    unpin_valid,
  input logic [CONTEXT_BITS-1:0] unpin_context,
  input logic [ENTRY_BITS-1:0]   check_entry
);

  logic                    track_valid;
  logic                    track_hit;
  logic [CONTEXT_BITS-1:0] track_context;
  logic [6:0]              track_slot;
  logic                    track_stall;
  logic                    done_valid;
  logic [6:0]              done_slot;
  logic                    done_hit;
  logic [CONTEXT_BITS-1:0] done_context;
  logic [ENTRY_BITS-1:0]   done_entry;
  logic                    release_valid;
  logic [CONTEXT_BITS-1:0] release_context;
  logic                    pin_valid;
  logic [CONTEXT_BITS-1:0] pin_context;
  logic                    ignored_ack;
  logic                    dropped_unpin;
  logic                    check_acknowledged;
  logic [CONTEXT_BITS-1:0] check_context;
  logic [FREE_BITS-1:0]    tracker_free;

  fcp_pin_tracker #(
    .ENTRIES      (ENTRIES),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) dut (
    .clk                 (clk),
    .reset               (reset),
    .track_valid         (track_valid),
    .track_hit           (track_hit),
    .track_context       (track_context),
    .track_slot          (track_slot),
    .next_context        (next_context),
    .request_room        (request_room),
    .track_stall         (track_stall),
    .done_valid          (done_valid),
    .done_slot           (done_slot),
    .done_hit            (done_hit),
    .done_context        (done_context),
    .done_entry          (done_entry),
    .release_valid       (release_valid),
    .release_context     (release_context),
    .pin_valid           (pin_valid),
    .pin_context         (pin_context),
    .acknowledge_valid   (acknowledge_valid),
    .acknowledge_context (acknowledge_context),
    .unpin_valid         (unpin_valid),
    .unpin_context       (unpin_context),
    .ignored_ack         (ignored_ack),
    .dropped_unpin       (dropped_unpin),
    .check_entry         (check_entry),
    .check_acknowledged  (check_acknowledged),
    .check_context       (check_context),
    .tracker_free        (tracker_free)
  );

  // IN-ORDER REGISTER
  // The tracker compares next_context a cycle ahead, so its input register is
  // modelled as the in-order stage has it: loaded with a free candidate on
  // accept and held on a stall.
  logic accept;

  assign accept = !track_valid || !track_stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      track_valid <= 1'b0;
    end else if (accept) begin
      track_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      {track_hit, track_context, track_slot} <= {next_hit, next_context, next_slot};
    end
  end

  // RESET FIRST
  logic seen_reset = 1'b0;
  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_reset <= 1'b1;
    end
    past_valid <= seen_reset && !reset;
  end

  always_comb begin
    if (!seen_reset) begin
      assume (reset);
    end
  end

  // TWO ENTRIES UNDER WATCH
  // The properties are stated for two arbitrary fixed entries, which the solver
  // picks freely, so a proof covers every entry and every pair of entries.
  (* anyconst *) logic [ENTRY_BITS-1:0] entry_a;
  (* anyconst *) logic [ENTRY_BITS-1:0] entry_b;

  always_comb begin
    assume (entry_a != entry_b);
    assume (int'(entry_a) < ENTRIES);
    assume (int'(entry_b) < ENTRIES);
  end

  logic                    valid_a;
  logic                    valid_b;
  logic                    acknowledged_a;
  logic                    zero_a;
  logic [CONTEXT_BITS-1:0] context_a;
  logic [CONTEXT_BITS-1:0] context_b;
  logic [7:0]              count_a;

  assign valid_a = dut.entry_valid[entry_a];
  assign valid_b = dut.entry_valid[entry_b];
  assign acknowledged_a = dut.entry_acknowledged[entry_a];
  assign zero_a = dut.entry_zero[entry_a];
  assign context_a = dut.entry_context[entry_a];
  assign context_b = dut.entry_context[entry_b];
  assign count_a = dut.entry_count[entry_a];

  // PREVIOUS CYCLE
  logic                    past_valid_a;
  logic                    past_acknowledged_a;
  logic [CONTEXT_BITS-1:0] past_context_a;
  logic [7:0]              past_count_a;
  logic                    past_hit_request;
  logic [CONTEXT_BITS-1:0] past_track_context;
  logic                    past_acknowledge_valid;
  logic [CONTEXT_BITS-1:0] past_acknowledge_context;
  logic                    past_unpin_valid;
  logic [CONTEXT_BITS-1:0] past_unpin_context;
  logic                    past_pin_valid;
  logic [CONTEXT_BITS-1:0] past_pin_context;
  logic                    past_release_valid;
  logic [CONTEXT_BITS-1:0] past_release_context;

  always_ff @(posedge clk) begin
    past_valid_a <= valid_a;
    past_acknowledged_a <= acknowledged_a;
    past_context_a <= context_a;
    past_count_a <= count_a;
    past_hit_request <= track_valid && track_hit;
    past_track_context <= track_context;
    past_acknowledge_valid <= acknowledge_valid;
    past_acknowledge_context <= acknowledge_context;
    past_unpin_valid <= unpin_valid;
    past_unpin_context <= unpin_context;
    past_pin_valid <= pin_valid;
    past_pin_context <= pin_context;
    past_release_valid <= release_valid;
    past_release_context <= release_context;
  end

  // ENTRY INVARIANTS
  // One entry per context, the zero flag follows the count, and an entry that
  // waits for its acknowledge holds at least its first descriptor.
  always_comb begin
    if (seen_reset && !reset) begin
      assert (!(valid_a && valid_b && context_a == context_b));
      if (valid_a) begin
        assert (zero_a == (count_a == 8'd0));
        assert (acknowledged_a || count_a != 8'd0);
      end else begin
        assert (!acknowledged_a);
      end
    end
  end

  // REGISTERED MATCH
  // The corrected match equals the compare of track_context with each entry.
  // The induction needs this, since the registered match is state of its own.
  always_comb begin
    if (seen_reset && !reset) begin
      assert (dut.hit_match[entry_a] == (valid_a && context_a == track_context));
      assert (dut.hit_match[entry_b] == (valid_b && context_b == track_context));
    end
  end

  // NO SECOND PIN
  // A pin is only ever sent for a context that no entry holds, and a hit right
  // after the pin of its context matches the new entry.
  always_comb begin
    if (seen_reset && !reset && pin_valid) begin
      assert (!(valid_a && context_a == pin_context));
    end
  end

  always_comb begin
    if (past_valid && past_pin_valid && valid_a && context_a == past_pin_context && track_valid && track_hit && track_context == past_pin_context) begin
      assert (dut.hit_match[entry_a]);
      assert (!pin_valid);
      assert (!release_valid);
    end
  end

  // COUNTS, ACKNOWLEDGES AND UNPINS
  // An entry that kept its context moves by the hit and the unpin of the previous
  // cycle, both matched against the same state. A count at 255 takes no hit and
  // a count at 0 takes no unpin, so no count wraps.
  logic acknowledge_hit;
  logic unpin_hit;
  logic count_hit;
  logic replaced;

  assign acknowledge_hit = past_acknowledge_valid && past_valid_a && !past_acknowledged_a && past_context_a == past_acknowledge_context;
  assign unpin_hit = past_unpin_valid && past_valid_a && past_acknowledged_a && past_count_a != 8'd0 && past_context_a == past_unpin_context;
  assign count_hit = past_hit_request && past_valid_a && past_count_a != 8'd255 && past_context_a == past_track_context;
  assign replaced = past_valid_a && context_a != past_context_a;

  always_comb begin
    if (past_valid) begin
      if (past_valid_a) begin
        assert (valid_a);
      end
      if (past_valid_a && !replaced) begin
        assert (count_a == past_count_a + 8'(count_hit) - 8'(unpin_hit));
        assert (acknowledged_a == (past_acknowledged_a || acknowledge_hit));
      end
      if (replaced) begin
        assert (count_a == 8'd1);
        assert (!acknowledged_a);
      end
      if (past_valid_a && past_count_a == 8'd255) begin
        assert (count_a != 8'd0);
      end
      if (past_valid_a && past_count_a == 8'd0 && !replaced) begin
        assert (count_a != 8'd255);
      end
      if (acknowledge_hit) begin
        assert (!ignored_ack);
      end
      if (unpin_hit) begin
        assert (!dropped_unpin);
      end
      if (dropped_unpin) begin
        assert (past_unpin_valid && !unpin_hit);
      end
      if (ignored_ack) begin
        assert (past_acknowledge_valid && !acknowledge_hit);
      end
    end
  end

  // RELEASE BEFORE PIN
  // An entry changes its context only together with the release of the old
  // context, which the channel sends ahead of the pin of the new one.
  always_comb begin
    if (past_valid) begin
      if (replaced) begin
        assert (past_release_valid);
        assert (past_release_context == past_context_a);
        assert (past_pin_valid);
        assert (past_pin_context == context_a);
      end
      if (past_release_valid) begin
        assert (past_pin_valid);
      end
    end
  end

  // HEAD CHECK PORT
  always_comb begin
    if (check_entry == entry_a) begin
      assert (check_acknowledged == (valid_a && acknowledged_a));
      assert (check_context == context_a);
    end
  end

  // REACHABLE CASES
  always_comb begin
    if (past_valid) begin
      cover (replaced);
      cover (dropped_unpin && acknowledge_hit && past_unpin_context == past_acknowledge_context);
      cover (count_hit && unpin_hit);
      cover (past_pin_valid && track_valid && track_hit && track_context == past_pin_context);
    end
  end

endmodule
