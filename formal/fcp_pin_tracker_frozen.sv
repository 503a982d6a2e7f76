// Pin tracker as frozen at commit f713958, written by make frozen-tracker from that commit with the module renamed.
module fcp_pin_tracker_frozen #(
  parameter  int ENTRIES      = 48,
  parameter  int CONTEXT_BITS = 20,
  localparam int ENTRY_BITS   = $clog2(ENTRIES),
  localparam int FREE_BITS    = $clog2(ENTRIES + 1)
) (
  input  logic                    clk,
  input  logic                    reset,

  // in-order input
  input  logic                    track_valid,
  input  logic                    track_hit,
  input  logic [CONTEXT_BITS-1:0] track_context,
  input  logic [6:0]              track_slot,
  input  logic                    request_room,
  output logic                    track_stall,

  // result for window memory C
  output logic                    done_valid,
  output logic [6:0]              done_slot,
  output logic                    done_hit,
  output logic [CONTEXT_BITS-1:0] done_context,
  output logic [ENTRY_BITS-1:0]   done_entry,

  // context-cache requests, release first
  output logic                    release_valid,
  output logic [CONTEXT_BITS-1:0] release_context,
  output logic                    pin_valid,
  output logic [CONTEXT_BITS-1:0] pin_context,

  // acknowledges and unpins
  input  logic                    acknowledge_valid,
  input  logic [CONTEXT_BITS-1:0] acknowledge_context,
  input  logic                    unpin_valid,
  input  logic [CONTEXT_BITS-1:0] unpin_context,
  output logic                    ignored_ack,
  output logic                    dropped_unpin,

  // window head check
  input  logic [ENTRY_BITS-1:0]   check_entry,
  output logic                    check_acknowledged,
  output logic [CONTEXT_BITS-1:0] check_context,

  output logic [FREE_BITS-1:0]    tracker_free
);

  logic [ENTRIES-1:0]      entry_valid;
  logic [CONTEXT_BITS-1:0] entry_context [ENTRIES];
  logic [ENTRIES-1:0][7:0] entry_count;              // packed: unpacked, synthesis folded it into 128-bit memory words
  logic [ENTRIES-1:0]      entry_zero;               // count is 0, kept as a flop for the victim path
  logic [ENTRIES-1:0]      entry_acknowledged;

  logic [ENTRIES-1:0] hit_match;
  logic [ENTRIES-1:0] acknowledge_match;
  logic [ENTRIES-1:0] unpin_match;
  logic [ENTRIES-1:0] saturated;
  logic [ENTRIES-1:0] reusable;
  logic [ENTRIES-1:0] increment;

  // ENTRY MATCHES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    assign hit_match[i] = entry_valid[i] && entry_context[i] == track_context;
    assign acknowledge_match[i] = acknowledge_valid && entry_valid[i] && !entry_acknowledged[i] && entry_context[i] == acknowledge_context;
    assign unpin_match[i] = unpin_valid && entry_valid[i] && entry_acknowledged[i] && !entry_zero[i] && entry_context[i] == unpin_context;
    assign saturated[i] = entry_count[i] == 8'd255;
    assign reusable[i] = entry_valid[i] && entry_zero[i];
  end

  // VICTIM SELECTION
  // The victim depends on the entry state alone, so it settles while the match
  // runs. Both lowest-entry searches run in parallel and the result is picked last.
  logic                    any_empty;
  logic                    reuse;
  logic [ENTRIES-1:0]      lowest_reusable;
  logic [ENTRIES-1:0]      lowest_empty;
  logic [ENTRIES-1:0]      victim;
  logic                    victim_available;
  logic [ENTRY_BITS-1:0]   victim_index;
  logic [CONTEXT_BITS-1:0] victim_context;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_lowest
    if (i == 0) begin : g_first
      assign lowest_reusable[i] = reusable[i];
      assign lowest_empty[i] = !entry_valid[i];
    end else begin : g_rest
      assign lowest_reusable[i] = reusable[i] && reusable[i-1:0] == '0;
      assign lowest_empty[i] = !entry_valid[i] && entry_valid[i-1:0] == '1;
    end
  end

  // An empty entry goes first, so an idle context stays pinned until the
  // table is full and a flow that returns costs no request.
  assign any_empty = entry_valid != '1;
  assign reuse = !any_empty && |reusable;
  assign victim = any_empty ? lowest_empty : lowest_reusable;
  assign victim_available = any_empty || reuse;

  always_comb begin
    victim_index = '0;
    victim_context = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      victim_index = victim_index | ({ENTRY_BITS{victim[i]}} & ENTRY_BITS'(i));
      victim_context = victim_context | ({CONTEXT_BITS{victim[i]}} & entry_context[i]);
    end
  end

  // HIT DECISION
  logic                  hit_request;
  logic                  found;
  logic                  found_saturated;
  logic                  allocate;
  logic [ENTRY_BITS-1:0] match_index;

  assign hit_request = track_valid && track_hit;
  assign found = |hit_match;
  assign found_saturated = |(hit_match & saturated);
  assign allocate = hit_request && !found && victim_available && request_room;
  assign track_stall = hit_request && (found ? found_saturated : !(victim_available && request_room));
  assign increment = {ENTRIES{hit_request}} & hit_match & ~saturated;

  always_comb begin
    match_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      match_index = match_index | ({ENTRY_BITS{hit_match[i]}} & ENTRY_BITS'(i));
    end
  end

  // REQUESTS AND RESULT
  assign release_valid = allocate && reuse;
  assign release_context = victim_context;
  assign pin_valid = allocate;
  assign pin_context = track_context;

  assign done_valid = track_valid && !track_stall;
  assign done_slot = track_slot;
  assign done_hit = track_hit;
  assign done_context = track_hit ? track_context : '0;
  assign done_entry = found ? match_index : victim_index;

  // ENTRY UPDATE
  // A hit and an unpin of one entry in one cycle cancel. The victim never matches
  // an unpin or an acknowledge, since its count is 0 and it was acknowledged.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate && victim[i]) begin
        entry_context[i] <= track_context;
        entry_count[i] <= 8'd1;
        entry_zero[i] <= 1'b0;
      end else if (increment[i] && !unpin_match[i]) begin
        entry_count[i] <= entry_count[i] + 8'd1;
        entry_zero[i] <= 1'b0;
      end else if (!increment[i] && unpin_match[i]) begin
        entry_count[i] <= entry_count[i] - 8'd1;
        entry_zero[i] <= entry_count[i] == 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_acknowledged <= '0;
    end else begin
      entry_valid <= entry_valid | ({ENTRIES{allocate}} & victim);
      entry_acknowledged <= (entry_acknowledged | acknowledge_match) & ~({ENTRIES{allocate}} & victim);
    end
  end

  // STATUS PULSES
  always_ff @(posedge clk) begin
    if (reset) begin
      ignored_ack <= 1'b0;
      dropped_unpin <= 1'b0;
    end else begin
      ignored_ack <= acknowledge_valid && acknowledge_match == '0;
      dropped_unpin <= unpin_valid && unpin_match == '0;
    end
  end

  // FREE ENTRIES
  // Groups of eight are counted first to keep the adder tree shallow.
  localparam int GROUPS = (ENTRIES + 7) / 8;

  logic [ENTRIES-1:0]   free;
  logic [3:0]           group_sum [GROUPS];
  logic [FREE_BITS-1:0] free_sum;

  assign free = ~entry_valid | entry_zero;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
      for (int i = 8 * g; i < 8 * g + 8 && i < ENTRIES; i++) begin
        group_sum[g] = group_sum[g] + 4'(free[i]);
      end
    end
    free_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      free_sum = free_sum + FREE_BITS'(group_sum[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tracker_free <= FREE_BITS'(ENTRIES);
    end else begin
      tracker_free <= free_sum;
    end
  end

  // HEAD CHECK
  assign check_acknowledged = entry_valid[check_entry] && entry_acknowledged[check_entry];
  assign check_context = entry_context[check_entry];

  // RULES
  assert property (@(posedge clk) disable iff (reset) (hit_match & (hit_match - 1'b1)) == '0)
    else $error("fcp_pin_tracker: context held by two entries");

endmodule
