// Retimed pin tracker against the tracker as frozen, both fed by one model of the in-order register.
module pin_tracker_miter #(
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

  // IN-ORDER REGISTER
  // The in-order stage loads its tracker register with next_context and the
  // rest of its candidate on accept, and holds it on a stall. Every candidate
  // is free here, so the proof covers any sequence the stage can present. The
  // accept follows the frozen tracker's stall, and a retimed stall that
  // differs fails the output compare in the same cycle.
  logic                    track_valid;
  logic                    track_hit;
  logic [CONTEXT_BITS-1:0] track_context;
  logic [6:0]              track_slot;
  logic                    frozen_track_stall;
  logic                    accept;

  assign accept = !track_valid || !frozen_track_stall;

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

  // FROZEN TRACKER
  logic                    frozen_done_valid;
  logic [6:0]              frozen_done_slot;
  logic                    frozen_done_hit;
  logic [CONTEXT_BITS-1:0] frozen_done_context;
  logic [ENTRY_BITS-1:0]   frozen_done_entry;
  logic                    frozen_release_valid;
  logic [CONTEXT_BITS-1:0] frozen_release_context;
  logic                    frozen_pin_valid;
  logic [CONTEXT_BITS-1:0] frozen_pin_context;
  logic                    frozen_ignored_ack;
  logic                    frozen_dropped_unpin;
  logic                    frozen_check_acknowledged;
  logic [CONTEXT_BITS-1:0] frozen_check_context;
  logic [FREE_BITS-1:0]    frozen_tracker_free;

  fcp_pin_tracker_frozen #(
    .ENTRIES      (ENTRIES),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) frozen (
    .clk                 (clk),
    .reset               (reset),
    .track_valid         (track_valid),
    .track_hit           (track_hit),
    .track_context       (track_context),
    .track_slot          (track_slot),
    .request_room        (request_room),
    .track_stall         (frozen_track_stall),
    .done_valid          (frozen_done_valid),
    .done_slot           (frozen_done_slot),
    .done_hit            (frozen_done_hit),
    .done_context        (frozen_done_context),
    .done_entry          (frozen_done_entry),
    .release_valid       (frozen_release_valid),
    .release_context     (frozen_release_context),
    .pin_valid           (frozen_pin_valid),
    .pin_context         (frozen_pin_context),
    .acknowledge_valid   (acknowledge_valid),
    .acknowledge_context (acknowledge_context),
    .unpin_valid         (unpin_valid),
    .unpin_context       (unpin_context),
    .ignored_ack         (frozen_ignored_ack),
    .dropped_unpin       (frozen_dropped_unpin),
    .check_entry         (check_entry),
    .check_acknowledged  (frozen_check_acknowledged),
    .check_context       (frozen_check_context),
    .tracker_free        (frozen_tracker_free)
  );

  // RETIMED TRACKER
  logic                    retimed_track_stall;
  logic                    retimed_done_valid;
  logic [6:0]              retimed_done_slot;
  logic                    retimed_done_hit;
  logic [CONTEXT_BITS-1:0] retimed_done_context;
  logic [ENTRY_BITS-1:0]   retimed_done_entry;
  logic                    retimed_release_valid;
  logic [CONTEXT_BITS-1:0] retimed_release_context;
  logic                    retimed_pin_valid;
  logic [CONTEXT_BITS-1:0] retimed_pin_context;
  logic                    retimed_ignored_ack;
  logic                    retimed_dropped_unpin;
  logic                    retimed_check_acknowledged;
  logic [CONTEXT_BITS-1:0] retimed_check_context;
  logic [FREE_BITS-1:0]    retimed_tracker_free;

  fcp_pin_tracker #(
    .ENTRIES      (ENTRIES),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) retimed (
    .clk                 (clk),
    .reset               (reset),
    .track_valid         (track_valid),
    .track_hit           (track_hit),
    .track_context       (track_context),
    .track_slot          (track_slot),
    .next_context        (next_context),
    .request_room        (request_room),
    .track_stall         (retimed_track_stall),
    .done_valid          (retimed_done_valid),
    .done_slot           (retimed_done_slot),
    .done_hit            (retimed_done_hit),
    .done_context        (retimed_done_context),
    .done_entry          (retimed_done_entry),
    .release_valid       (retimed_release_valid),
    .release_context     (retimed_release_context),
    .pin_valid           (retimed_pin_valid),
    .pin_context         (retimed_pin_context),
    .acknowledge_valid   (acknowledge_valid),
    .acknowledge_context (acknowledge_context),
    .unpin_valid         (unpin_valid),
    .unpin_context       (unpin_context),
    .ignored_ack         (retimed_ignored_ack),
    .dropped_unpin       (retimed_dropped_unpin),
    .check_entry         (check_entry),
    .check_acknowledged  (retimed_check_acknowledged),
    .check_context       (retimed_check_context),
    .tracker_free        (retimed_tracker_free)
  );

  // HEAD CHECK INDEX
  // The window only stores entry numbers that the tracker gave out, and a
  // number past the last entry reads an undefined value in either copy.
  always_comb begin
    assume (int'(check_entry) < ENTRIES);
  end

  // COMMON START
  // Both copies start in corresponding states, so the registers they share
  // hold the same contents and the retimed match agrees with the frozen
  // compare. The first cycle is a reset. Without this start a first reset cycle
  // could allocate differently in the two copies, and the stale contexts of
  // empty entries would differ at check_context and release_context.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (reset);
      assume (frozen.entry_valid == retimed.entry_valid);
      assume (frozen.entry_acknowledged == retimed.entry_acknowledged);
      assume (frozen.entry_zero == retimed.entry_zero);
      assume (frozen.entry_count == retimed.entry_count);
      assume (frozen.ignored_ack == retimed.ignored_ack);
      assume (frozen.dropped_unpin == retimed.dropped_unpin);
      assume (frozen.tracker_free == retimed.tracker_free);
      assume (frozen.hit_match == retimed.hit_match);
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_start
    always_comb begin
      if (first) begin
        assume (frozen.entry_context[i] == retimed.entry_context[i]);
      end
    end
  end

  // PORTS
  always_comb begin
    assert (retimed_track_stall == frozen_track_stall);
    assert (retimed_done_valid == frozen_done_valid);
    assert (retimed_done_slot == frozen_done_slot);
    assert (retimed_done_hit == frozen_done_hit);
    assert (retimed_done_context == frozen_done_context);
    assert (retimed_done_entry == frozen_done_entry);
    assert (retimed_release_valid == frozen_release_valid);
    assert (retimed_release_context == frozen_release_context);
    assert (retimed_pin_valid == frozen_pin_valid);
    assert (retimed_pin_context == frozen_pin_context);
    assert (retimed_ignored_ack == frozen_ignored_ack);
    assert (retimed_dropped_unpin == frozen_dropped_unpin);
    assert (retimed_check_acknowledged == frozen_check_acknowledged);
    assert (retimed_check_context == frozen_check_context);
    assert (retimed_tracker_free == frozen_tracker_free);
  end

  // STATE INVARIANTS
  // The shared registers agree, and the corrected match equals the frozen
  // compare of track_context with the entries. These make the port compare
  // inductive, and they are proven with it.
  always_comb begin
    assert (retimed.entry_valid == frozen.entry_valid);
    assert (retimed.entry_acknowledged == frozen.entry_acknowledged);
    assert (retimed.entry_zero == frozen.entry_zero);
    assert (retimed.entry_count == frozen.entry_count);
    assert (retimed.hit_match == frozen.hit_match);
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_state
    always_comb begin
      assert (retimed.entry_context[i] == frozen.entry_context[i]);
    end
  end

endmodule
