`timescale 1ns/1ps

module visor_fcp_tb;

  // COMMAND CODES
  localparam logic [7:0] HEADER = 8'h01;
  localparam logic [7:0] INSERT = 8'h02;
  localparam logic [7:0] UPDATE = 8'h03;
  localparam logic [7:0] WAIT = 8'h04;
  localparam logic [7:0] DRAIN = 8'h05;
  localparam logic [7:0] RING_FRAME = 8'h06;
  localparam logic [7:0] MODE = 8'h08;
  localparam logic [7:0] CORE_RESET = 8'h09;
  localparam logic [7:0] CORE_RELEASE = 8'h0A;
  localparam logic [7:0] RING_RESET = 8'h0B;
  localparam logic [7:0] CHECK_GROUP = 8'h0C;
  localparam logic [7:0] RELEASE_UNPINS = 8'h0D;
  localparam logic [7:0] MEASURE = 8'h0E;
  localparam logic [7:0] CHECK_RELEASED = 8'h0F;
  localparam logic [7:0] ACKNOWLEDGE = 8'h10;
  localparam logic [7:0] EXPECT_REQUEST = 8'h11;
  localparam logic [7:0] HOLD_ACKNOWLEDGE = 8'h12;
  localparam logic [7:0] RELEASE_ACKNOWLEDGE = 8'h13;
  localparam logic [7:0] LATENCY = 8'h14;
  localparam logic [7:0] WATCH_UPDATES = 8'h15;
  localparam logic [7:0] MARK = 8'h16;
  localparam logic [7:0] CHECK_REQUESTS_DONE = 8'h17;
  localparam logic [7:0] SYNC = 8'h18;
  localparam logic [7:0] MEET = 8'h19;
  localparam logic [7:0] CHECK_INSIDE = 8'h1A;
  localparam logic [7:0] LATENCY_START = 8'h1B;
  localparam logic [7:0] THRESHOLD = 8'h1C;
  localparam logic [7:0] END = 8'hFF;

  // HEADER EXPECTATIONS
  localparam int EXACT = 0;
  localparam int MONOTONIC = 1;
  localparam int FIXED = 2;

  // MODE SELECTORS
  localparam int DSC_READY = 1;
  localparam int HOLD_UNPINS = 2;
  localparam int UNPIN_DELAY = 3;
  localparam int ACK_DELAY = 4;
  localparam int CREDIT_DELAY = 5;
  localparam int HEADER_GAPS = 6;
  localparam int RESET_PULSES = 7;
  localparam int SPACING = 8;
  localparam int UPD_READY_STRICT = 9;
  localparam int HOLD_CREDITS = 10;
  localparam int CREDIT_SPACING = 11;
  localparam int LOCK_LIMIT = 12;

  // UPDATE KINDS
  localparam int KIND_INSERT = 0;
  localparam int KIND_UNPIN = 1;
  localparam int KIND_RAW = 2;
  localparam int KIND_MEET = 3;

  localparam logic [20:0] MISS = 21'd0;

  localparam logic [1:0] PIN = 2'b01;
  localparam logic [1:0] RELEASE = 2'b10;

  localparam int TRACKER_ENTRIES = 48;
  localparam int COUNT_LIMIT = 255;
  localparam int WINDOW_SLOTS = 128;
  localparam int REQUEST_CREDITS = 8;
  localparam int SWEEP_CYCLES = 256;
  localparam int RING_LATENCY = 6;
  localparam int INSERT_EFFECT_CYCLES = 16;
  localparam int BANKS = 4;
  localparam int STATUS_ROUND_CYCLES = 180;  // three status transfers, about 170 ns
  localparam int STATUS_QUIET_RING_CYCLES = 4;
  localparam int STATUS_SETTLE_RING_CYCLES = 2;
  // An unpin taken this long before a header has reached the tracker when
  // that header's hit is tracked; the interface gives no figure for it.
  localparam int UNPIN_REACH_CYCLES = 32;
  localparam int STALL_LIMIT_CYCLES = 20000;
  localparam longint RUN_LIMIT_CYCLES = 400000;
  localparam int MAX_KEYS = 8192;
  localparam int MAX_COMMANDS = 32768;
  localparam int MAX_ERRORS = 8;
  localparam logic [31:0] DEFAULT_SEED = 32'h0020_0000;

  typedef struct {
    int id;
    int key;
    logic [127:0] descriptor;
    int kind;
    logic [20:0] old_result;
    logic [20:0] new_result;
    int ambiguity;
    int group;
    int bank;
    int order;
    bit after_insert;
    longint accepted;
  } header_t;

  typedef struct {
    logic [3:0] operation;
    logic [19:0] context_id;
    int key;
    int after;
    int kind;
    int bank;
    int order;
  } update_t;

  typedef struct {
    longint due;
    logic [19:0] context_id;
    bit spurious;
  } timed_t;

  typedef struct {
    logic [1:0] operation;
    logic [19:0] context_id;
    longint cycle;
  } request_t;

  typedef struct {
    logic [7:0] first;
    logic [31:0] data;
    int flags;
    logic [31:0] expected;
    logic [31:0] mask;
    int after;
  } frame_t;

  typedef struct {
    longint due;
    logic [39:0] bytes;
    logic [39:0] mask;
    string name;
  } ring_expect_t;

  // CLOCKS AND RESETS
  real period_ns;
  real high_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset so that its edges drift across the core clock.
  initial begin
    ring_clk = 1'b0;
    #3.217;
    forever #4.0 ring_clk = ~ring_clk;
  end

  // Both resets start high and fall before the first edge of either clock, so
  // that the asynchronous assertion acts on any state the registers start in.
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // DUT
  logic test_mode;
  logic scan_en;
  logic [47:0] scan_in;
  wire [47:0] scan_out;
  logic hdr_valid;
  logic [447:0] hdr_data;
  wire hdr_ready;
  logic upd_valid;
  logic [343:0] upd_data;
  wire upd_ready;
  wire dsc_valid;
  wire [149:0] dsc_data;
  logic dsc_ready;
  wire ccr_valid;
  wire [21:0] ccr_data;
  logic ccr_credit;
  logic cca_valid;
  logic [19:0] cca_data;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  visor_fcp dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .hdr_ready(hdr_ready),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_ready(upd_ready),
    .dsc_valid(dsc_valid),
    .dsc_data(dsc_data),
    .dsc_ready(dsc_ready),
    .ccr_valid(ccr_valid),
    .ccr_data(ccr_data),
    .ccr_credit(ccr_credit),
    .cca_valid(cca_valid),
    .cca_data(cca_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // RUN STATE
  string test_name;
  logic [319:0] keys [0:MAX_KEYS-1];
  logic [127:0] commands [0:MAX_COMMANDS-1];
  longint cycle;
  longint ring_cycle;
  longint last_progress;
  int errors;
  string first_error;
  int phase;

  // HEADER AND UPDATE PORTS
  header_t header_queue[$];
  header_t window[$];
  update_t update_queue[$];
  update_t unpin_queue[$];
  update_t update_offered;
  int header_ids;
  int accepted;
  int released;
  int unpins_taken;

  // PROCESSING STATE
  int dsc_mode;
  bit hold_unpins;
  int unpin_min;
  int unpin_max;
  int gap_percent;
  timed_t unpin_schedule[$];
  logic [19:0] held_unpins[$];
  bit dsc_waiting;
  logic [149:0] dsc_last;

  // CONTEXT CACHE STATE
  int credits;
  int credit_delay;
  int ack_min;
  int ack_max;
  longint credit_schedule[$];
  timed_t ack_schedule[$];
  bit credit_real;
  bit ack_real;
  bit reset_pulses;
  bit hold_credits;
  int credit_spacing;
  longint last_credit;
  bit pinned [int];
  bit acknowledged [int];
  longint acknowledge_cycle [int];
  bit ack_held [int];
  int pinned_count;
  bit pin_must_follow;
  logic [21:0] expected_requests[$];
  int pin_total;
  int release_total;
  int lock_limit;

  // TRACKER MODEL STATE
  request_t requests[$];
  bit entry_used [TRACKER_ENTRIES];
  int entry_context [TRACKER_ENTRIES];
  int entry_count [TRACKER_ENTRIES];
  longint entry_unpin [TRACKER_ENTRIES];
  int early_unpins [int];
  int late_drops [int];
  int entries_allocated;
  int latency_max;
  int latency_min;
  int latency_release_max;
  int latency_release_min;
  int latency_pins;
  int latency_release_pins;
  bit verbose;

  // TRACKER THRESHOLD
  // The threshold that the core holds. While a written value is on its way
  // there, either the old or the new one may decide.
  int threshold;
  int threshold_before;
  bit threshold_settling;
  int unpinned_total;

  // EXPECTATION STATE
  bit seen_new [int];
  bit fixed_seen [int];
  logic [20:0] fixed_value [int];
  int group_hits [int];

  // BANK SPACING
  int spacing;
  int tagged_queued;
  int tagged_accepted;
  longint bank_accept [BANKS];
  longint last_insert_accept;
  bit upd_ready_strict;

  // ACKNOWLEDGE AND UNPIN MEETING
  int meet_state;
  logic [19:0] meet_context;
  longint meet_start;
  int meet_unpin_delay;
  int meet_ack_delay;

  // MEASUREMENT
  int measure_start;
  int measure_end;
  bit measure_figure;
  int measure_min;
  int measure_max;
  longint measure_start_cycle;
  int measure_start_pins;

  // RESET CHECKS
  int reset_edges;
  bit first_header_check;
  bit first_update_check;
  longint release_cycle;
  bit watch_armed;
  bit watch_active;
  int watch_unpins;
  int watch_low;
  bit watch_control;
  longint watch_start;
  // The first edge of a reset is skipped unless a run checks the ports at
  // every edge of it.
  bit strict_reset_edges;

  // RING STATE
  frame_t ring_queue[$];
  ring_expect_t ring_expect[$];
  bit ring_sending;
  frame_t ring_current;
  int ring_byte;
  int ring_output_byte;
  int ring_edges_since_release;
  int ring_reset_edges;
  longint ring_ignore_until;
  bit ring_noise;
  int ring_frames_checked;
  logic [39:0] ring_received;
  bit measure_done;

  // DIRECTED TEST STATE
  string test_list;
  int key_count;
  logic [31:0] key_crcs [0:MAX_KEYS-1];
  int set_use [int];
  bit context_used [int];
  logic [19:0] stored_context [int];
  logic [31:0] core_seed;

  // CHECKS

  function automatic void fail(string message);
    string line;
    line = $sformatf("cycle %0d: %s", cycle, message);
    $display("ERROR %s", line);
    if (errors == 0) begin
      first_error = line;
    end
    errors++;
  endfunction

  function automatic string result_text(logic [20:0] value);
    if (value[20]) begin
      return $sformatf("hit %05h", value[19:0]);
    end
    return "miss";
  endfunction

  // TRACKER MODEL

  function automatic int find_entry(int context_id);
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (entry_used[i] && entry_context[i] == context_id) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit surely_zero(int entry, longint header_accepted);
    return entry_used[entry] && entry_count[entry] == 0 && entry_unpin[entry] + UNPIN_REACH_CYCLES < header_accepted;
  endfunction

  function automatic bit empty_allowed(int empty);
    if (empty == 0) begin
      return 1'b0;
    end
    return empty >= threshold || (threshold_settling && empty >= threshold_before);
  endfunction

  function automatic bit reuse_allowed(int empty);
    return empty == 0 || empty < threshold || (threshold_settling && empty < threshold_before);
  endfunction

  function automatic bit unpinned_allowed(int empty);
    return (threshold > 0 && empty < threshold) || (threshold_settling && threshold_before > 0 && empty < threshold_before);
  endfunction

  function automatic void clear_tracker();
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      entry_used[i] = 1'b0;
      entry_context[i] = 0;
      entry_count[i] = 0;
      entry_unpin[i] = 0;
    end
    entries_allocated = 0;
    early_unpins.delete();
    late_drops.delete();
    requests.delete();
  endfunction

  // Hits are tracked here in release order, which is the order in which the
  // engine tracks them, and every new context consumes the pin request (and
  // the release before it) that the engine sent for it. Entries are never
  // emptied outside a core reset, so empty entries are taken in entry order.
  function automatic void track_hit(header_t h, int context_id);
    int entry;
    int victim;
    request_t first;
    request_t pin;
    entry = find_entry(context_id);
    if (entry >= 0) begin
      if (entry_count[entry] >= COUNT_LIMIT) begin
        fail($sformatf("header %0d: count of context %05h past %0d", h.id, context_id, COUNT_LIMIT));
      end
      entry_count[entry]++;
      take_early_unpin(entry, context_id);
      return;
    end
    if (requests.size() == 0) begin
      fail($sformatf("header %0d: hit on new context %05h released without a pin request", h.id, context_id));
      return;
    end
    first = requests.pop_front();
    if (first.operation == RELEASE) begin
      victim = find_entry(first.context_id);
      if (victim < 0) begin
        fail($sformatf("header %0d: release of context %05h, which has no entry", h.id, first.context_id));
        return;
      end
      if (entry_count[victim] != 0 || entry_unpin[victim] >= first.cycle) begin
        fail($sformatf("header %0d: release of context %05h with %0d pinned descriptors", h.id, first.context_id, entry_count[victim]));
      end
      if (!reuse_allowed(TRACKER_ENTRIES - entries_allocated)) begin
        fail($sformatf("header %0d: entry %0d of context %05h reused while %0d entries were empty, threshold %0d", h.id, victim, first.context_id, TRACKER_ENTRIES - entries_allocated, threshold));
      end
      for (int i = 0; i < victim; i++) begin
        if (surely_zero(i, h.accepted)) begin
          fail($sformatf("header %0d: entry %0d of context %05h reused while entry %0d was at count 0", h.id, victim, first.context_id, i));
          break;
        end
      end
      if (requests.size() == 0) begin
        fail($sformatf("header %0d: release of %05h without the pin after it", h.id, first.context_id));
        return;
      end
      pin = requests.pop_front();
    end else begin
      pin = first;
      if (entries_allocated >= TRACKER_ENTRIES) begin
        fail($sformatf("header %0d: pin of %05h without a release while all %0d entries are in use", h.id, context_id, TRACKER_ENTRIES));
        return;
      end
      if (!empty_allowed(TRACKER_ENTRIES - entries_allocated)) begin
        fail($sformatf("header %0d: pin of %05h into empty entry %0d while %0d entries were empty, threshold %0d", h.id, context_id, entries_allocated, TRACKER_ENTRIES - entries_allocated, threshold));
      end
      victim = entries_allocated;
      entries_allocated++;
    end
    if (pin.operation != PIN || pin.context_id != context_id) begin
      fail($sformatf("header %0d: request %0b %05h where the pin of %05h was due", h.id, pin.operation, pin.context_id, context_id));
    end
    entry_used[victim] = 1'b1;
    entry_context[victim] = context_id;
    entry_count[victim] = 1;
    entry_unpin[victim] = 0;
    take_early_unpin(victim, context_id);
    // A pin behind the release of a reused entry waits for the request port,
    // so it is kept out of the latency figure and reported on its own.
    if (first.operation == RELEASE) begin
      if (pin.cycle - h.accepted > latency_release_max) begin
        latency_release_max = int'(pin.cycle - h.accepted);
      end
      if (latency_release_min == 0 || pin.cycle - h.accepted < latency_release_min) begin
        latency_release_min = int'(pin.cycle - h.accepted);
      end
      latency_release_pins++;
    end else begin
      if (pin.cycle - h.accepted > latency_max) begin
        latency_max = int'(pin.cycle - h.accepted);
      end
      if (latency_min == 0 || pin.cycle - h.accepted < latency_min) begin
        latency_min = int'(pin.cycle - h.accepted);
      end
      latency_pins++;
    end
    if (verbose) begin
      $display("header %0d accepted at cycle %0d, pin of %05h at cycle %0d", h.id, h.accepted, context_id, pin.cycle);
    end
  endfunction

  // A hit passes unpinned only at a threshold above 0, with fewer empty entries
  // than the threshold and none at count 0. It takes no entry, costs no request
  // and gets no unpin from processing.
  function automatic void track_unpinned(header_t h, int context_id);
    int entry;
    unpinned_total++;
    entry = find_entry(context_id);
    if (entry >= 0) begin
      fail($sformatf("header %0d: released unpinned on context %05h, which holds entry %0d", h.id, context_id, entry));
      return;
    end
    if (!unpinned_allowed(TRACKER_ENTRIES - entries_allocated)) begin
      fail($sformatf("header %0d: released unpinned on context %05h while %0d entries were empty, threshold %0d", h.id, context_id, TRACKER_ENTRIES - entries_allocated, threshold));
    end
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (surely_zero(i, h.accepted)) begin
        fail($sformatf("header %0d: released unpinned on context %05h while entry %0d was at count 0", h.id, context_id, i));
        break;
      end
    end
    if (verbose) begin
      $display("header %0d accepted at cycle %0d, released unpinned on %05h", h.id, h.accepted, context_id);
    end
  endfunction

  // An unpin that the pin table took ahead of the descriptor's release counts
  // against that descriptor, and processing's own unpin for it is dropped.
  function automatic void take_early_unpin(int entry, int context_id);
    if (early_unpins.exists(context_id) && early_unpins[context_id] > 0) begin
      early_unpins[context_id]--;
      entry_count[entry]--;
      entry_unpin[entry] = cycle;
      late_drops[context_id] = late_drops.exists(context_id) ? late_drops[context_id] + 1 : 1;
    end
  endfunction

  function automatic void track_unpin(int context_id);
    int entry;
    entry = find_entry(context_id);
    if ((entry < 0 || entry_count[entry] == 0) && late_drops.exists(context_id) && late_drops[context_id] > 0) begin
      late_drops[context_id]--;
      return;
    end
    if (entry < 0 || entry_count[entry] == 0) begin
      fail($sformatf("unpin of %05h taken with no pinned descriptor of it in the model", context_id));
      return;
    end
    entry_count[entry]--;
    entry_unpin[entry] = cycle;
  endfunction

  // DESCRIPTOR CHECK

  function automatic void check_descriptor(logic [149:0] data);
    header_t h;
    logic [20:0] outcome;
    bit allowed;
    int context_id;
    if (window.size() == 0) begin
      fail($sformatf("descriptor %032h with no header inside the engine", data[127:0]));
      return;
    end
    h = window.pop_front();
    released++;
    last_progress = cycle;
    outcome = {data[148], data[147:128]};
    context_id = int'(data[147:128]);
    if (data[127:0] != h.descriptor) begin
      fail($sformatf("descriptor %032h out of order, header %0d with %032h was due", data[127:0], h.id, h.descriptor));
      return;
    end
    if (data[149] && !data[148]) begin
      fail($sformatf("header %0d: pinned %0b with hit %0b", h.id, data[149], data[148]));
    end
    if (!data[148] && data[147:128] != 20'd0) begin
      fail($sformatf("header %0d: miss with context %05h", h.id, data[147:128]));
    end
    allowed = 1'b0;
    case (h.kind)
      EXACT: begin
        allowed = outcome == h.old_result;
      end
      MONOTONIC: begin
        if (outcome == h.new_result) begin
          allowed = 1'b1;
          seen_new[h.ambiguity] = 1'b1;
        end else if (outcome == h.old_result) begin
          allowed = !seen_new.exists(h.ambiguity);
        end
      end
      FIXED: begin
        if (seen_new.exists(h.ambiguity)) begin
          allowed = outcome == h.new_result;
        end else if (fixed_seen.exists(h.ambiguity)) begin
          allowed = outcome == fixed_value[h.ambiguity];
        end else if (outcome == h.old_result || outcome == h.new_result) begin
          allowed = 1'b1;
          fixed_seen[h.ambiguity] = 1'b1;
          fixed_value[h.ambiguity] = outcome;
        end
      end
      default: begin
        allowed = 1'b0;
      end
    endcase
    if (!allowed) begin
      if (h.kind == EXACT) begin
        fail($sformatf("header %0d (key %0d): %s where %s was due", h.id, h.key, result_text(outcome), result_text(h.old_result)));
      end else begin
        fail($sformatf("header %0d (key %0d): %s where %s or then %s was allowed", h.id, h.key, result_text(outcome), result_text(h.old_result), result_text(h.new_result)));
      end
    end
    if (h.group != 0 && data[148]) begin
      if (!group_hits.exists(h.group)) begin
        group_hits[h.group] = 0;
      end
      group_hits[h.group]++;
    end
    if (data[148] && !data[149]) begin
      track_unpinned(h, context_id);
    end
    if (data[149]) begin
      if (!acknowledged.exists(context_id) || !acknowledged[context_id] || acknowledge_cycle[context_id] >= cycle) begin
        fail($sformatf("header %0d: released pinned to %05h before the cache acknowledged its pin", h.id, context_id));
      end
      track_hit(h, context_id);
      if (hold_unpins) begin
        held_unpins.push_back(data[147:128]);
      end else begin
        unpin_schedule.push_back('{cycle + longint'(unpin_min + $urandom_range(unpin_max - unpin_min)), data[147:128], 1'b0});
      end
    end
  endfunction

  // CACHE MODEL

  function automatic void take_request(logic [21:0] data);
    logic [1:0] operation;
    int context_id;
    logic [21:0] expected;
    operation = data[21:20];
    context_id = int'(data[19:0]);
    last_progress = cycle;
    if (credits == 0) begin
      fail($sformatf("request %06h sent without a credit", data));
    end else begin
      credits--;
    end
    credit_schedule.push_back(cycle + longint'(credit_delay));
    if (expected_requests.size() != 0) begin
      expected = expected_requests.pop_front();
      if (data != expected) begin
        fail($sformatf("request %0b %05h where %0b %05h was due", operation, data[19:0], expected[21:20], expected[19:0]));
      end
    end
    requests.push_back('{operation, data[19:0], cycle});
    if (operation == PIN) begin
      pin_total++;
      if (pinned.exists(context_id) && pinned[context_id]) begin
        fail($sformatf("second pin of %05h while it is pinned", context_id));
      end
      pinned[context_id] = 1'b1;
      acknowledged[context_id] = 1'b0;
      pinned_count++;
      if (pinned_count > lock_limit) begin
        fail($sformatf("pin of %05h makes %0d pinned contexts, the cache locks at most %0d", context_id, pinned_count, lock_limit));
      end
      pin_must_follow = 1'b0;
      ack_schedule.push_back('{cycle + longint'(ack_min + $urandom_range(ack_max - ack_min)), data[19:0], 1'b0});
    end else if (operation == RELEASE) begin
      release_total++;
      if (pin_must_follow) begin
        fail($sformatf("release of %05h where a pin was due after the previous release", context_id));
      end
      if (!pinned.exists(context_id) || !pinned[context_id]) begin
        fail($sformatf("release of %05h, which is not pinned", context_id));
      end else if (!acknowledged[context_id]) begin
        fail($sformatf("release of %05h before its pin was acknowledged", context_id));
      end else begin
        pinned_count--;
      end
      pinned[context_id] = 1'b0;
      acknowledged[context_id] = 1'b0;
      pin_must_follow = 1'b1;
    end else begin
      fail($sformatf("request with operation %0b", operation));
    end
  endfunction

  function automatic void clear_engine_state();
    header_queue.delete();
    window.delete();
    update_queue.delete();
    unpin_queue.delete();
    update_offered = '{4'h0, 20'd0, 0, -1, KIND_RAW, -1, -1};
    unpin_schedule.delete();
    held_unpins.delete();
    credit_schedule.delete();
    ack_schedule.delete();
    expected_requests.delete();
    pinned.delete();
    acknowledged.delete();
    acknowledge_cycle.delete();
    ack_held.delete();
    pinned_count = 0;
    pin_must_follow = 1'b0;
    credits = REQUEST_CREDITS;
    released = 0;
    dsc_waiting = 1'b0;
    watch_armed = 1'b0;
    watch_active = 1'b0;
    accepted = header_ids;
    tagged_accepted = tagged_queued;
    clear_tracker();
  endfunction

  // A header or insert tagged with its bank is offered only after every
  // earlier tagged one was taken and once the bank's previous tagged transfer
  // is the spacing behind, so that the lookups and inserts of a set reach the
  // bank in acceptance order.
  function automatic bit bank_free(int bank, int order);
    if (order >= 0 && order != tagged_accepted) begin
      return 1'b0;
    end
    return bank < 0 || spacing == 0 || cycle + 1 >= bank_accept[bank] + longint'(spacing);
  endfunction

  function automatic bit header_due(header_t h);
    if (h.after_insert && cycle + 1 < last_insert_accept + INSERT_EFFECT_CYCLES) begin
      return 1'b0;
    end
    return bank_free(h.bank, h.order);
  endfunction

  function automatic void note_bank(int bank, int order, string what);
    if (order >= 0) begin
      tagged_accepted++;
    end
    if (bank < 0) begin
      return;
    end
    if (spacing != 0 && cycle - bank_accept[bank] < longint'(spacing)) begin
      fail($sformatf("%s for bank %0d accepted %0d cycles after the previous one, spacing %0d", what, bank, cycle - bank_accept[bank], spacing));
    end
    bank_accept[bank] = cycle;
  endfunction

  // CORE CLOCK PORTS

  always @(posedge clk) begin
    int pick;
    longint best;
    update_t u;
    header_t h;
    cycle = cycle + 1;
    if (cycle > RUN_LIMIT_CYCLES) begin
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT_CYCLES));
      finish_run();
    end
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
    if (cycle - last_progress > STALL_LIMIT_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d cycles in phase %0d (%0d headers inside, %0d waiting, %0d updates and %0d unpins waiting)", STALL_LIMIT_CYCLES, phase, window.size(), header_queue.size(), update_queue.size(), unpin_queue.size()));
      finish_run();
    end

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 2 || strict_reset_edges) begin
        if (hdr_ready || upd_ready || dsc_valid || ccr_valid) begin
          fail($sformatf("in reset, edge %0d after rst_n fell: hdr_ready %0b upd_ready %0b dsc_valid %0b ccr_valid %0b", reset_edges, hdr_ready, upd_ready, dsc_valid, ccr_valid));
        end
      end
    end else begin
      reset_edges = 0;

      // header port
      if (first_header_check && hdr_ready) begin
        first_header_check = 1'b0;
        if (!hdr_valid) begin
          fail("no header offered in the first cycle of hdr_ready after reset");
        end
        $display("first hdr_ready after reset at cycle %0d, %0d cycles after release, header taken", cycle, cycle - release_cycle);
        if (cycle - release_cycle < SWEEP_CYCLES) begin
          fail($sformatf("hdr_ready rose %0d cycles after reset, before a %0d-set sweep could end", cycle - release_cycle, SWEEP_CYCLES));
        end
      end
      if (hdr_valid && hdr_ready) begin
        h = header_queue.pop_front();
        h.accepted = cycle;
        note_bank(h.bank, h.order, "lookup");
        if (h.after_insert && cycle < last_insert_accept + INSERT_EFFECT_CYCLES) begin
          fail($sformatf("header %0d accepted %0d cycles after the insert before it", h.id, cycle - last_insert_accept));
        end
        window.push_back(h);
        accepted++;
        last_progress = cycle;
        if (window.size() > WINDOW_SLOTS) begin
          fail($sformatf("%0d headers inside the engine", window.size()));
        end
        if (h.id == measure_start) begin
          measure_start_cycle = cycle;
          measure_start_pins = pin_total;
        end
        if (h.id == measure_end && measure_end > measure_start) begin
          report_measure();
        end
      end

      // update port
      if (first_update_check && upd_ready) begin
        first_update_check = 1'b0;
        if (!upd_valid) begin
          fail("no update offered in the first cycle of upd_ready after reset");
        end
        $display("first upd_ready after reset at cycle %0d, update taken", cycle);
      end
      if (watch_active && !upd_ready) begin
        watch_low++;
        if (watch_low == 1 && watch_control) begin
          fail($sformatf("upd_ready low %0d cycles after the watch began, with only unpins arriving", cycle - watch_start));
        end
        if (watch_low == 1 && !watch_control) begin
          fail($sformatf("upd_ready low %0d cycles after the watch began, with only one insert waiting for its bank", cycle - watch_start));
        end
      end
      if (upd_ready_strict && !upd_ready) begin
        fail("upd_ready low with every insert alone in its bank");
      end
      if (upd_valid && upd_ready) begin
        u = update_offered;
        if (u.kind == KIND_UNPIN) begin
          void'(unpin_queue.pop_front());
        end else if (u.kind != KIND_MEET) begin
          void'(update_queue.pop_front());
        end
        last_progress = cycle;
        if (u.kind == KIND_UNPIN) begin
          unpins_taken++;
          if (watch_active) begin
            watch_unpins++;
          end
          track_unpin(int'(u.context_id));
        end
        if (u.kind == KIND_INSERT) begin
          last_insert_accept = cycle;
          note_bank(u.bank, u.order, "insert");
        end
        if (u.kind == KIND_MEET) begin
          if (cycle != meet_start + longint'(meet_unpin_delay) + 1) begin
            fail($sformatf("meeting unpin of %05h taken at cycle %0d, not at %0d", meet_context, cycle, meet_start + longint'(meet_unpin_delay) + 1));
          end
          $display("unpin of %05h taken at cycle %0d, acknowledge carried at cycle %0d", meet_context, cycle, meet_start + longint'(meet_ack_delay) + 1);
          if (meet_ack_delay <= meet_unpin_delay) begin
            early_unpins[int'(meet_context)] = early_unpins.exists(int'(meet_context)) ? early_unpins[int'(meet_context)] + 1 : 1;
          end
          meet_state = 3;
        end
        if (u.kind == KIND_INSERT && watch_armed) begin
          watch_armed = 1'b0;
          watch_active = 1'b1;
          watch_start = cycle;
        end
      end

      // descriptor port
      if (dsc_waiting && (!dsc_valid || dsc_data != dsc_last)) begin
        fail("descriptor changed while dsc_ready was 0");
      end
      if (dsc_valid && dsc_ready) begin
        check_descriptor(dsc_data);
      end
      dsc_waiting = dsc_valid && !dsc_ready;
      dsc_last = dsc_data;

      // request port
      if (ccr_valid) begin
        take_request(ccr_data);
      end
      if (ccr_credit && credit_real) begin
        credits++;
        if (credits > REQUEST_CREDITS) begin
          fail("bench returned more credits than it took requests");
        end
      end
      if (cca_valid && ack_real) begin
        if (pinned.exists(int'(cca_data)) && pinned[int'(cca_data)] && !acknowledged[int'(cca_data)]) begin
          acknowledged[int'(cca_data)] = 1'b1;
          acknowledge_cycle[int'(cca_data)] = cycle;
        end
      end
    end

    // processing unpins due
    for (int i = 0; i < unpin_schedule.size(); i++) begin
      if (unpin_schedule[i].due <= cycle) begin
        unpin_queue.push_back('{4'h2, unpin_schedule[i].context_id, 0, -1, KIND_UNPIN, -1, -1});
        unpin_schedule.delete(i);
        i--;
      end
    end

    // drive header
    if (header_queue.size() != 0 && (hdr_valid && !hdr_ready ? 1'b1 : (header_due(header_queue[0]) && (gap_percent == 0 || $urandom_range(99) >= gap_percent)))) begin
      hdr_valid <= 1'b1;
      hdr_data <= {header_queue[0].descriptor, keys[header_queue[0].key]};
    end else begin
      hdr_valid <= 1'b0;
      hdr_data <= '0;
    end

    // drive update
    // An offered update stays on the port until it is taken. Processing's
    // unpins go out whenever no insert is eligible, so an insert that waits
    // for an earlier header never holds them back.
    if (meet_state == 1 && !upd_valid && update_queue.size() == 0 && unpin_queue.size() == 0 && rst_n) begin
      meet_state = 2;
      meet_start = cycle;
    end
    if (meet_state == 2) begin
      if (cycle == meet_start + longint'(meet_unpin_delay)) begin
        update_offered = '{4'h2, meet_context, 0, -1, KIND_MEET, -1, -1};
        upd_valid <= 1'b1;
        upd_data <= {4'h2, meet_context, 320'd0};
      end else if (cycle > meet_start + longint'(meet_unpin_delay)) begin
        fail($sformatf("meeting unpin of %05h not taken at once", meet_context));
        meet_state = 3;
        upd_valid <= 1'b0;
      end
    end else if (!(upd_valid && !upd_ready && rst_n)) begin
      if (update_queue.size() != 0 && accepted > update_queue[0].after && bank_free(update_queue[0].bank, update_queue[0].order)) begin
        update_offered = update_queue[0];
        upd_valid <= 1'b1;
      end else if (unpin_queue.size() != 0) begin
        update_offered = unpin_queue[0];
        upd_valid <= 1'b1;
      end else begin
        upd_valid <= 1'b0;
      end
      upd_data <= {update_offered.operation, update_offered.context_id, update_offered.kind == KIND_UNPIN ? 320'd0 : keys[update_offered.key]};
    end

    // drive descriptor ready
    case (dsc_mode)
      0: dsc_ready <= 1'b1;
      1: dsc_ready <= $urandom_range(3) != 0;
      default: dsc_ready <= 1'b0;
    endcase

    // drive credit and acknowledge
    credit_real <= 1'b0;
    ack_real <= 1'b0;
    ccr_credit <= 1'b0;
    cca_valid <= 1'b0;
    cca_data <= '0;
    if (rst_n) begin
      for (int i = 0; i < credit_schedule.size() && !hold_credits && cycle >= last_credit + longint'(credit_spacing); i++) begin
        if (credit_schedule[i] <= cycle) begin
          credit_schedule.delete(i);
          ccr_credit <= 1'b1;
          credit_real <= 1'b1;
          last_credit = cycle;
          break;
        end
      end
      pick = -1;
      best = 0;
      if (meet_state >= 2 && cycle == meet_start + longint'(meet_ack_delay)) begin
        cca_valid <= 1'b1;
        cca_data <= meet_context;
        ack_real <= 1'b1;
        pick = -2;
      end
      if (meet_state == 3 && cycle >= meet_start + longint'(meet_ack_delay)) begin
        meet_state = 0;
      end
      for (int i = 0; i < ack_schedule.size() && pick != -2; i++) begin
        if (ack_schedule[i].due <= cycle && !(ack_held.exists(int'(ack_schedule[i].context_id)) && ack_held[int'(ack_schedule[i].context_id)])) begin
          if (pick < 0 || ack_schedule[i].due < best) begin
            pick = i;
            best = ack_schedule[i].due;
          end
        end
      end
      if (pick >= 0) begin
        cca_valid <= 1'b1;
        cca_data <= ack_schedule[pick].context_id;
        ack_real <= !ack_schedule[pick].spurious;
        ack_schedule.delete(pick);
      end
    end else if (reset_pulses) begin
      ccr_credit <= cycle[0];
      cca_valid <= !cycle[0];
      cca_data <= 20'h00001 + 20'(cycle);
    end
  end

  function automatic void report_measure();
    longint cycles;
    int headers;
    real rate;
    real share;
    cycles = cycle - measure_start_cycle;
    headers = measure_end - measure_start;
    measure_done = 1'b1;
    rate = real'(headers) / real'(cycles);
    share = 100.0 * real'(pin_total - measure_start_pins) / real'(headers);
    $display("window of measurement: headers %0d to %0d, accepted at cycles %0d to %0d, %0d headers in %0d cycles, %.4f per cycle (%.1f M lookups/s), new pins %.1f%% of headers",
             measure_start, measure_end, measure_start_cycle, cycle, headers, cycles, rate, rate * 1062.5, share);
    if (measure_figure) begin
      $display("FIGURE lookup_mlps %.1f", rate * 1062.5);
    end
    if (measure_min != 0 || measure_max != 0) begin
      if (rate * 1000.0 < real'(measure_min) || rate * 1000.0 > real'(measure_max)) begin
        fail($sformatf("rate %.4f headers per cycle outside %0.3f to %0.3f", rate, measure_min / 1000.0, measure_max / 1000.0));
      end
    end
  endfunction

  // RING PORTS

  function automatic void expect_ring_output(frame_t f);
    logic [1:0] operation;
    logic [5:0] hops;
    ring_expect_t e;
    operation = f.first[7:6];
    hops = f.first[5:0];
    e.due = ring_cycle + RING_LATENCY;
    case (hops)
      6'd0: e.name = "IDENT";
      6'd1: e.name = "SEED";
      6'd2: e.name = "CONTROL";
      6'd3: e.name = "PARITY_ERRORS";
      6'd4: e.name = "DROPPED";
      6'd5: e.name = "STATE";
      default: e.name = "a further block";
    endcase
    e.mask = {8'hFF, 32'hFFFFFFFF};
    if (operation[1]) begin
      e.bytes = {f.first, f.data};
    end else if (hops >= RING_LATENCY) begin
      e.bytes = {operation, hops - 6'(RING_LATENCY), f.data};
    end else if (operation == 2'b01) begin
      e.bytes = {2'b11, 6'd0, f.data};
    end else begin
      e.bytes = {2'b10, 6'd0, f.expected};
      e.mask = {8'hFF, f.mask};
    end
    ring_expect.push_back(e);
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_reset_edges++;
      ring_edges_since_release = 0;
      if ((ring_reset_edges >= 2 || strict_reset_edges) && ring_out_valid) begin
        fail($sformatf("ring_out_valid high in ring reset, ring edge %0d after ring_rst_n fell", ring_reset_edges));
      end
      ring_in_valid <= ring_noise;
      ring_in_data <= ring_noise ? 8'($urandom) : 8'd0;
    end else begin
      ring_reset_edges = 0;
      ring_edges_since_release++;

      // byte taken at this edge
      if (ring_in_valid && ring_sending && ring_byte == 0) begin
        if (!(ring_current.flags & 2)) begin
          expect_ring_output(ring_current);
        end else begin
          ring_ignore_until = ring_cycle + 16;
        end
      end

      // output check
      if (ring_expect.size() != 0 && ring_cycle == ring_expect[0].due + ring_output_byte) begin
        if (!ring_out_valid) begin
          fail($sformatf("ring byte %0d of frame %010h missing at ring cycle %0d", ring_output_byte, ring_expect[0].bytes, ring_cycle));
        end
        ring_received[39 - 8 * ring_output_byte -: 8] = ring_out_data;
        ring_output_byte++;
        if (ring_output_byte == 5) begin
          if ((ring_received ^ ring_expect[0].bytes) & ring_expect[0].mask) begin
            if (ring_expect[0].bytes[39:38] == 2'b10) begin
              fail($sformatf("ring read of %s returned %08h where %08h was due (mask %08h)", ring_expect[0].name, ring_received[31:0], ring_expect[0].bytes[31:0], ring_expect[0].mask[31:0]));
            end else begin
              fail($sformatf("ring frame left as %010h where %010h was due", ring_received, ring_expect[0].bytes));
            end
          end
          ring_output_byte = 0;
          void'(ring_expect.pop_front());
          ring_frames_checked++;
          last_progress = cycle;
        end
      end else if (ring_out_valid && ring_cycle > ring_ignore_until) begin
        fail($sformatf("unexpected ring byte %02h at ring cycle %0d", ring_out_data, ring_cycle));
      end
      if (ring_expect.size() != 0 && ring_cycle > ring_expect[0].due + 5) begin
        fail("ring frame overdue");
        void'(ring_expect.pop_front());
        ring_output_byte = 0;
      end

      // next byte
      if (ring_in_valid && ring_sending) begin
        ring_byte++;
        if (ring_byte == ((ring_current.flags & 2) ? 4 : 5)) begin
          ring_sending = 1'b0;
        end
      end
      if (!ring_sending && ring_queue.size() != 0 && ring_edges_since_release >= 2 && accepted > ring_queue[0].after
          && (!ring_in_valid || (ring_queue[0].flags & 4))) begin
        ring_current = ring_queue.pop_front();
        ring_sending = 1'b1;
        ring_byte = 0;
      end
      if (ring_sending) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_byte == 0 ? ring_current.first : ring_current.data[31 - 8 * (ring_byte - 1) -: 8];
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= '0;
      end
    end
  end

  // SEQUENCER

  function automatic bit quiet();
    return header_queue.size() == 0 && update_queue.size() == 0 && unpin_queue.size() == 0 && ring_queue.size() == 0 && !ring_sending && ring_expect.size() == 0 && meet_state == 0;
  endfunction

  function automatic bit drained();
    return quiet() && window.size() == 0 && unpin_schedule.size() == 0 && credit_schedule.size() == 0 && ack_schedule.size() == 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_quiet();
    while (!quiet()) begin
      @(negedge clk);
    end
  endtask

  task automatic drain();
    longint start;
    start = cycle;
    while (!drained()) begin
      @(negedge clk);
      if (cycle - start > STALL_LIMIT_CYCLES) begin
        fail($sformatf("drain did not finish: %0d headers inside, %0d waiting, %0d updates, %0d unpins, %0d acknowledges", window.size(), header_queue.size(), update_queue.size(), unpin_queue.size() + unpin_schedule.size(), ack_schedule.size()));
        finish_run();
      end
    end
    wait_cycles(UNPIN_REACH_CYCLES + 8);
    if (requests.size() != 0) begin
      fail($sformatf("%0d requests that no hit accounts for, the first %0b %05h", requests.size(), requests[0].operation, requests[0].context_id));
      requests.delete();
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first at %s", errors, first_error);
    end
    $finish;
  endtask

  task automatic play();
    logic [127:0] word;
    logic [7:0] code;
    logic [7:0] flags;
    logic [15:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [15:0] d;
    logic [15:0] e;
    header_t h;
    frame_t f;
    for (int index = 0; index < MAX_COMMANDS; index++) begin
      word = commands[index];
      code = word[127:120];
      flags = word[119:112];
      a = word[111:96];
      b = word[95:64];
      c = word[63:32];
      d = word[31:16];
      e = word[15:0];
      if (errors >= MAX_ERRORS) begin
        finish_run();
      end
      case (code)
        HEADER: begin
          h.id = header_ids;
          h.key = int'(a);
          h.descriptor = {32'(header_ids), 32'hF0C0_0000 ^ 32'(header_ids), $urandom, $urandom};
          h.kind = int'(flags[3:0]);
          h.bank = flags[6] ? int'(flags[5:4]) : -1;
          h.order = -1;
          if (flags[6]) begin
            h.order = tagged_queued;
            tagged_queued++;
          end
          h.after_insert = flags[7];
          h.old_result = b[20:0];
          h.new_result = c[20:0];
          h.ambiguity = int'(d);
          h.group = int'(e);
          h.accepted = 0;
          header_queue.push_back(h);
          header_ids++;
        end
        INSERT: begin
          update_queue.push_back('{4'h1, b[19:0], int'(a), flags[0] ? -1 : header_ids - 1, KIND_INSERT, flags[6] ? int'(flags[5:4]) : -1, flags[6] ? tagged_queued : -1});
          if (flags[6]) begin
            tagged_queued++;
          end
        end
        UPDATE: begin
          update_queue.push_back('{b[3:0], c[19:0], int'(a), header_ids - 1, KIND_RAW, -1, -1});
        end
        WAIT: begin
          if (!flags[0]) begin
            wait_until_quiet();
          end
          wait_cycles(int'(a));
        end
        DRAIN: begin
          drain();
        end
        RING_FRAME: begin
          f.first = a[7:0];
          f.data = b;
          f.flags = int'(flags);
          f.expected = c;
          f.mask = {d, e};
          f.after = flags[3] ? -1 : header_ids - 1;
          ring_queue.push_back(f);
        end
        MODE: begin
          case (int'(a))
            DSC_READY: dsc_mode = int'(b);
            HOLD_UNPINS: hold_unpins = b[0];
            UNPIN_DELAY: begin
              unpin_min = int'(b[15:0]);
              unpin_max = int'(b[31:16]);
            end
            ACK_DELAY: begin
              ack_min = int'(b[15:0]);
              ack_max = int'(b[31:16]);
            end
            CREDIT_DELAY: credit_delay = int'(b);
            HEADER_GAPS: gap_percent = int'(b);
            RESET_PULSES: reset_pulses = b[0];
            SPACING: spacing = int'(b);
            UPD_READY_STRICT: upd_ready_strict = b[0];
            HOLD_CREDITS: hold_credits = b[0];
            CREDIT_SPACING: credit_spacing = int'(b);
            LOCK_LIMIT: lock_limit = int'(b);
            default: fail($sformatf("unknown mode %0d", a));
          endcase
        end
        CORE_RESET: begin
          #(period_ns * 0.31);
          rst_n = 1'b0;
          clear_engine_state();
          $display("core reset asserted at cycle %0d", cycle);
          wait_cycles(int'(a));
        end
        CORE_RELEASE: begin
          #(period_ns * 0.37);
          rst_n = 1'b1;
          release_cycle = cycle;
          first_header_check = flags[0];
          first_update_check = flags[0];
          $display("core reset released at cycle %0d", cycle);
          @(negedge clk);
        end
        RING_RESET: begin
          wait_until_ring_idle();
          @(posedge ring_clk);
          #1.3;
          ring_rst_n = 1'b0;
          ring_noise = 1'b1;
          ring_expect.delete();
          ring_output_byte = 0;
          ring_sending = 1'b0;
          $display("ring reset asserted at ring cycle %0d", ring_cycle);
          repeat (int'(a)) @(posedge ring_clk);
          ring_noise = 1'b0;
          repeat (2) @(posedge ring_clk);
          #2.9;
          ring_rst_n = 1'b1;
          $display("ring reset released after ring cycle %0d", ring_cycle);
          @(negedge clk);
        end
        CHECK_GROUP: begin
          drain();
          if (!group_hits.exists(int'(e))) begin
            group_hits[int'(e)] = 0;
          end
          if (group_hits[int'(e)] != int'(b)) begin
            fail($sformatf("group %0d: %0d hits where %0d were due", e, group_hits[int'(e)], b));
          end else begin
            $display("group %0d: %0d hits, as due", e, b);
          end
        end
        RELEASE_UNPINS: begin
          if (flags[0]) begin
            for (int i = 0; i < held_unpins.size(); i++) begin
              if (held_unpins[i] == b[19:0]) begin
                unpin_queue.push_back('{4'h2, held_unpins[i], 0, -1, KIND_UNPIN, -1, -1});
                held_unpins.delete(i);
                i--;
              end
            end
          end else begin
            for (int i = 0; (a == 0 || i < int'(a)) && held_unpins.size() != 0; i++) begin
              unpin_queue.push_back('{4'h2, held_unpins.pop_front(), 0, -1, KIND_UNPIN, -1, -1});
            end
          end
        end
        MEASURE: begin
          measure_done = 1'b0;
          measure_start = int'(a);
          measure_end = int'(b);
          measure_figure = flags[0];
          measure_min = int'(c[31:16]);
          measure_max = int'(c[15:0]);
        end
        CHECK_RELEASED: begin
          if (released != int'(b)) begin
            fail($sformatf("%0d descriptors released where %0d were due", released, b));
          end else begin
            $display("%0d descriptors released at cycle %0d, as due, with %0d headers inside and %0d waiting", released, cycle, window.size(), header_queue.size());
          end
        end
        ACKNOWLEDGE: begin
          ack_schedule.push_back('{cycle, b[19:0], 1'b1});
        end
        EXPECT_REQUEST: begin
          expected_requests.push_back(b[21:0]);
        end
        HOLD_ACKNOWLEDGE: begin
          ack_held[int'(b[19:0])] = 1'b1;
        end
        RELEASE_ACKNOWLEDGE: begin
          ack_held[int'(b[19:0])] = 1'b0;
        end
        LATENCY: begin
          $display("pin latency into an empty entry from %0d to %0d cycles over %0d pins", latency_min, latency_max, latency_pins);
          $display("pin latency behind a release from %0d to %0d cycles over %0d pins", latency_release_min, latency_release_max, latency_release_pins);
          // With the tracker full every pin since LATENCY_START follows its
          // release, so the figure and the limit apply to those pins alone.
          if (flags[2]) begin
            if (flags[0]) begin
              $display("FIGURE pin_latency_cycles %0d", latency_release_max);
            end
            if (latency_release_max > int'(b) || latency_release_max == 0) begin
              fail($sformatf("pin latency behind a release %0d cycles, limit %0d", latency_release_max, b));
            end
            if (latency_release_pins != int'(c) || latency_pins != 0) begin
              fail($sformatf("%0d pins behind a release and %0d into an empty entry, where %0d behind a release were due", latency_release_pins, latency_pins, c));
            end
          end else begin
            if (flags[0]) begin
              $display("FIGURE pin_latency_cycles %0d", latency_max);
            end
            if (latency_max > int'(b) || latency_max == 0) begin
              fail($sformatf("pin latency %0d cycles, limit %0d", latency_max, b));
            end
            if (flags[1] && (latency_release_max > int'(b) + 1 || latency_release_max == 0)) begin
              fail($sformatf("pin latency behind a release %0d cycles, limit %0d", latency_release_max, b + 1));
            end
          end
        end
        THRESHOLD: begin
          threshold_before = threshold;
          threshold = int'(b);
          threshold_settling = flags[0];
          $display("threshold %0d%s at cycle %0d", threshold, flags[0] ? " on its way to the core" : "", cycle);
        end
        LATENCY_START: begin
          latency_max = 0;
          latency_min = 0;
          latency_release_max = 0;
          latency_release_min = 0;
          latency_pins = 0;
          latency_release_pins = 0;
        end
        WATCH_UPDATES: begin
          if (flags[0] || flags[2]) begin
            watch_armed = flags[0];
            watch_active = flags[2];
            watch_control = flags[2];
            watch_start = cycle;
            watch_unpins = 0;
            watch_low = 0;
          end else begin
            if (!watch_active) begin
              fail("the watched insert was never taken");
            end
            if (watch_control) begin
              $display("unpins alone: %0d unpins taken in %0d cycles, upd_ready low in %0d of them", watch_unpins, cycle - watch_start, watch_low);
            end else begin
              $display("one insert waiting: %0d unpins taken in %0d cycles, upd_ready low in %0d of them", watch_unpins, cycle - watch_start, watch_low);
            end
            watch_armed = 1'b0;
            watch_active = 1'b0;
          end
        end
        MARK: begin
          phase = int'(a);
          $display("phase %0d at cycle %0d", phase, cycle);
        end
        MEET: begin
          meet_context = b[19:0];
          meet_unpin_delay = $signed(d) < 0 ? -int'($signed(d)) : 0;
          meet_ack_delay = $signed(d) > 0 ? int'($signed(d)) : 0;
          for (int i = 0; i < ack_schedule.size(); i++) begin
            if (ack_schedule[i].context_id == meet_context) begin
              ack_schedule.delete(i);
              i--;
            end
          end
          ack_held[int'(meet_context)] = 1'b0;
          meet_state = 1;
          while (meet_state != 0) begin
            @(negedge clk);
          end
        end
        CHECK_INSIDE: begin
          if (window.size() < int'(b)) begin
            fail($sformatf("%0d headers inside the engine where at least %0d were due", window.size(), b));
          end else begin
            $display("%0d headers inside the engine at cycle %0d, at least %0d due, %0d waiting", window.size(), cycle, b, header_queue.size());
          end
        end
        CHECK_REQUESTS_DONE: begin
          if (b != 0) begin
            if (expected_requests.size() != int'(b)) begin
              fail($sformatf("%0d expected requests not yet sent where %0d were due to wait", expected_requests.size(), b));
            end else begin
              $display("%0d expected requests not yet sent at cycle %0d, as due, with %0d credits", b, cycle, credits);
            end
          end else if (expected_requests.size() != 0) begin
            fail($sformatf("%0d expected requests never sent, the first %06h", expected_requests.size(), expected_requests[0]));
            expected_requests.delete();
          end
        end
        SYNC: begin
          while (accepted <= int'(a)) begin
            @(negedge clk);
          end
        end
        END: begin
          wait_until_quiet();
          drain();
          if (measure_start >= 0 && !measure_done) begin
            fail("window of measurement never completed");
          end
          $display("%0d headers, %0d unpins, %0d pins, %0d releases, %0d passed unpinned, %0d ring frames, %0d cycles", accepted, unpins_taken, pin_total, release_total, unpinned_total, ring_frames_checked, cycle);
          return;
        end
        default: begin
          fail($sformatf("unknown command %02h at line %0d", code, index));
          finish_run();
        end
      endcase
    end
    fail("command list without END");
    finish_run();
  endtask

  task automatic wait_until_ring_idle();
    while (ring_queue.size() != 0 || ring_sending) begin
      @(posedge ring_clk);
    end
  endtask

  // DIRECTED TESTS
  // These tests drive the ports from tasks instead of a command list, since
  // they place resets within a clock period and wait on what the ports show.

  function automatic bit directed_test(string name);
    case (name)
      "seed_flush_hold", "seed_flush_credits", "reset_edge", "reset_pulse", "reset_reload", "eco2_reset_reload", "status_reset": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic run_directed(string name);
    key_count = 0;
    set_use.delete();
    context_used.delete();
    stored_context.delete();
    core_seed = DEFAULT_SEED;
    await_ready("the reset before the test");
    case (name)
      "seed_flush_hold": seed_flush_hold();
      "seed_flush_credits": seed_flush_credits();
      "reset_edge": reset_edge();
      "reset_pulse": reset_pulse();
      "reset_reload": reset_reload(0);
      "eco2_reset_reload": reset_reload(48);
      "status_reset": status_reset();
      default: fail($sformatf("no directed test %s", name));
    endcase
    await_quiet("the end of the test", STALL_LIMIT_CYCLES);
    drain();
    $display("%0d headers, %0d unpins, %0d pins, %0d releases, %0d passed unpinned, %0d ring frames, %0d cycles", accepted, unpins_taken, pin_total, release_total, unpinned_total, ring_frames_checked, cycle);
  endtask

  // KEYED HASH MODEL

  function automatic logic [31:0] key_crc(logic [319:0] key);
    logic [31:0] value;
    logic feedback;
    value = '0;
    for (int i = 319; i >= 0; i--) begin
      feedback = value[31] ^ key[i];
      value = value << 1;
      if (feedback) begin
        value = value ^ 32'h04C1_1DB7;
      end
    end
    return value;
  endfunction

  // Bank in bits 1:0 and set in bits 9:2
  function automatic int table_index(logic [31:0] crc, logic [31:0] seed);
    logic [9:0] value;
    for (int r = 0; r < 10; r++) begin
      value[r] = 1'b0;
      for (int c = 0; c < 22; c++) begin
        value[r] = value[r] ^ (seed[r - c + 21] & crc[c]);
      end
    end
    return int'(value);
  endfunction

  function automatic int key_index(int key, logic [31:0] seed);
    return table_index(key_crcs[key], seed);
  endfunction

  function automatic int seed_rank(logic [31:0] seed);
    logic [21:0] rows [10];
    logic [21:0] swap;
    int rank;
    int pivot;
    for (int r = 0; r < 10; r++) begin
      for (int c = 0; c < 22; c++) begin
        rows[r][c] = seed[r - c + 21];
      end
    end
    rank = 0;
    for (int c = 21; c >= 0; c--) begin
      pivot = -1;
      for (int r = 9; r >= rank; r--) begin
        if (rows[r][c]) begin
          pivot = r;
        end
      end
      if (pivot >= 0) begin
        swap = rows[rank];
        rows[rank] = rows[pivot];
        rows[pivot] = swap;
        for (int r = 0; r < 10; r++) begin
          if (r != rank && rows[r][c]) begin
            rows[r] = rows[r] ^ rows[rank];
          end
        end
        rank++;
      end
    end
    return rank;
  endfunction

  // A seed of full rank that differs from the core's
  function automatic logic [31:0] new_seed();
    logic [31:0] seed;
    do begin
      seed = {1'b0, 31'($urandom)};
    end while (seed_rank(seed) < 10 || seed == core_seed);
    return seed;
  endfunction

  // KEYS AND CONTEXTS

  function automatic int new_key();
    if (key_count == MAX_KEYS) begin
      fail($sformatf("more than %0d keys", MAX_KEYS));
      return 0;
    end
    for (int w = 0; w < 10; w++) begin
      keys[key_count][32 * w +: 32] = $urandom;
    end
    key_crcs[key_count] = key_crc(keys[key_count]);
    key_count++;
    return key_count - 1;
  endfunction

  // A key of the bank (any bank at -1) in a set that holds fewer than two of
  // the keys taken since set_use was cleared, so inserts of these keys never
  // evict each other. A key that does not fit gives its slot back.
  function automatic int spread_key(logic [31:0] seed, int bank);
    int key;
    int index;
    while (1'b1) begin
      key = new_key();
      index = key_index(key, seed);
      if ((bank < 0 || index % BANKS == bank) && (!set_use.exists(index) || set_use[index] < 2)) begin
        set_use[index] = set_use.exists(index) ? set_use[index] + 1 : 1;
        return key;
      end
      key_count--;
    end
    return -1;
  endfunction

  function automatic int bank_key(logic [31:0] seed, int bank);
    int key;
    while (1'b1) begin
      key = new_key();
      if (key_index(key, seed) % BANKS == bank) begin
        return key;
      end
      key_count--;
    end
    return -1;
  endfunction

  function automatic logic [19:0] new_context();
    int value;
    do begin
      value = int'($urandom_range(20'hFFFFF, 1));
    end while (context_used.exists(value));
    context_used[value] = 1'b1;
    return 20'(value);
  endfunction

  function automatic logic [20:0] hit(logic [19:0] context_id);
    return {1'b1, context_id};
  endfunction

  // PORT TRAFFIC

  function automatic void offer_header(int key, logic [20:0] outcome, bit after_insert);
    header_t h;
    h.id = header_ids;
    h.key = key;
    h.descriptor = {32'(header_ids), 32'hF0C0_0000 ^ 32'(header_ids), $urandom, $urandom};
    h.kind = EXACT;
    h.bank = -1;
    h.order = -1;
    h.after_insert = after_insert;
    h.old_result = outcome;
    h.new_result = outcome;
    h.ambiguity = 0;
    h.group = 0;
    h.accepted = 0;
    header_queue.push_back(h);
    header_ids++;
  endfunction

  function automatic void offer_insert(int key, logic [19:0] context_id);
    update_queue.push_back('{4'h1, context_id, key, -1, KIND_INSERT, -1, -1});
  endfunction

  function automatic void offer_update(logic [3:0] operation, logic [19:0] context_id);
    update_queue.push_back('{operation, context_id, 0, -1, KIND_RAW, -1, -1});
  endfunction

  // The next header and update go on the ports between two edges, as the
  // drivers would put them there at the next edge.
  function automatic void offer_at_once();
    hdr_valid = 1'b1;
    hdr_data = {header_queue[0].descriptor, keys[header_queue[0].key]};
    update_offered = update_queue[0];
    upd_valid = 1'b1;
    upd_data = {update_offered.operation, update_offered.context_id, 320'd0};
  endfunction

  function automatic void send_held_unpins();
    hold_unpins = 1'b0;
    while (held_unpins.size() != 0) begin
      unpin_queue.push_back('{4'h2, held_unpins.pop_front(), 0, -1, KIND_UNPIN, -1, -1});
    end
  endfunction

  function automatic void ring_write(int hop, logic [31:0] data);
    ring_queue.push_back('{{2'b01, 6'(hop)}, data, 8, 32'd0, 32'd0, -1});
  endfunction

  function automatic void ring_read(int hop, logic [31:0] expected, logic [31:0] mask);
    ring_queue.push_back('{{2'b00, 6'(hop)}, 32'd0, 9, expected, mask, -1});
  endfunction

  // BOUNDED WAITS
  // Every wait of a directed test ends the run with a failure once its limit
  // has passed, naming what it waited for.

  function automatic string port_state();
    return $sformatf("hdr_ready %0b, upd_ready %0b, %0d headers inside, %0d waiting, %0d updates and %0d unpins waiting, %0d descriptors released",
                     hdr_ready, upd_ready, window.size(), header_queue.size(), update_queue.size(), unpin_queue.size(), released);
  endfunction

  task automatic give_up_after(longint start, int limit, string what);
    if (cycle - start > longint'(limit)) begin
      fail($sformatf("%s: not done %0d cycles later (%s)", what, limit, port_state()));
      finish_run();
    end
  endtask

  task automatic await_ready(string what);
    longint start;
    start = cycle;
    while (!(hdr_ready && upd_ready)) begin
      @(negedge clk);
      give_up_after(start, 2000, {"hdr_ready and upd_ready after ", what});
    end
  endtask

  task automatic await_quiet(string what, int limit);
    longint start;
    start = cycle;
    while (!quiet()) begin
      @(negedge clk);
      give_up_after(start, limit, what);
    end
  endtask

  task automatic await_inserts(string what);
    longint start;
    start = cycle;
    while (update_queue.size() != 0) begin
      @(negedge clk);
      give_up_after(start, 1000, what);
    end
  endtask

  task automatic await_released(int count, string what, int limit);
    longint start;
    start = cycle;
    while (released < count || accepted < header_ids) begin
      @(negedge clk);
      give_up_after(start, limit, what);
    end
  endtask

  task automatic await_ring(string what);
    longint start;
    start = cycle;
    while (ring_queue.size() != 0 || ring_sending || ring_expect.size() != 0) begin
      @(negedge clk);
      give_up_after(start, 3000, what);
    end
  endtask

  // Inserts of keys already spread, each with a new context
  task automatic insert_all(int stored[$]);
    foreach (stored[i]) begin
      stored_context[stored[i]] = new_context();
      offer_insert(stored[i], stored_context[stored[i]]);
    end
    await_quiet("inserts", 4000);
    wait_cycles(2 * INSERT_EFFECT_CYCLES);
  endtask

  // SEED CHANGE BEHIND A STALLED HIT
  // The stalled hit, then misses right behind it, then a seed write. Once the
  // flush has begun, processing offers three inserts and then every unpin
  // that it holds, back to back. The flush may end before or after the
  // unpins are taken.

  task automatic flush_behind_stall(int stalled_key, string what);
    int misses[$];
    int fresh[$];
    int held;
    int before_unpins;
    int key;
    bit usable;
    logic [31:0] old_seed;
    logic [31:0] seed;
    longint start;

    // Three misses for each bank, so that no bank runs out of lookup credits
    // behind the stalled hit and intake stays open until the seed write.
    for (int i = 0; i < 12; i++) begin
      misses.push_back(bank_key(core_seed, i % BANKS));
    end

    offer_header(stalled_key, hit(stored_context[stalled_key]), 1'b0);
    foreach (misses[i]) begin
      offer_header(misses[i], MISS, 1'b0);
    end
    await_quiet({what, ": headers behind the stalled hit"}, 2000);
    wait_cycles(100);
    held = held_unpins.size();
    if (window.size() != 13 || !hdr_ready) begin
      fail($sformatf("%s: %0d headers inside and hdr_ready %0b before the seed write, where the stalled hit and 12 misses and hdr_ready 1 were due", what, window.size(), hdr_ready));
    end

    // SEED WRITE
    old_seed = core_seed;
    seed = new_seed();
    $display("%s: SEED %08h written at cycle %0d, %0d descriptors held by processing", what, seed, cycle, held);
    ring_write(1, seed);
    start = cycle;
    while (hdr_ready) begin
      @(negedge clk);
      give_up_after(start, 2000, {what, ": hdr_ready low after the SEED write"});
    end
    $display("%s: flush began at cycle %0d", what, cycle);
    wait_cycles(int'(500.0 / period_ns));

    // INSERTS AND UNPINS
    // The old seed places each inserted key elsewhere, so an insert hashed
    // under it would leave its key missing.
    while (fresh.size() < 3) begin
      key = new_key();
      usable = key_index(key, seed) != key_index(key, old_seed);
      foreach (fresh[i]) begin
        usable = usable && key_index(fresh[i], seed) != key_index(key, seed);
      end
      if (usable) begin
        fresh.push_back(key);
      end else begin
        key_count--;
      end
    end
    foreach (fresh[i]) begin
      stored_context[fresh[i]] = new_context();
      offer_insert(fresh[i], stored_context[fresh[i]]);
    end
    before_unpins = unpins_taken;
    send_held_unpins();
    start = cycle;
    while (unpins_taken - before_unpins < held || window.size() != 0 || update_queue.size() != 0 || !hdr_ready) begin
      @(negedge clk);
      if (cycle - start > 6000) begin
        fail($sformatf("%s: deadlock after the SEED write, %0d of %0d unpins and %0d of 3 inserts taken after %0d cycles (%s)",
                       what, unpins_taken - before_unpins, held, 3 - update_queue.size(), cycle - start, port_state()));
        finish_run();
      end
    end
    core_seed = seed;
    $display("%s: every unpin and insert taken and the flush done at cycle %0d", what, cycle);

    // LOOKUPS UNDER THE NEW SEED
    wait_cycles(200);
    foreach (fresh[i]) begin
      offer_header(fresh[i], hit(stored_context[fresh[i]]), 1'b1);
    end
    offer_header(stalled_key, MISS, 1'b0);
    foreach (misses[i]) begin
      offer_header(misses[i], MISS, 1'b0);
    end
    drain();
  endtask

  task automatic seed_flush_hold();
    int stored[$];
    int key;

    // FULL TRACKER
    phase = 1;
    for (int i = 0; i < 60; i++) begin
      stored.push_back(spread_key(core_seed, -1));
    end
    insert_all(stored);
    wait_cycles(200);
    hold_unpins = 1'b1;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      offer_header(stored[i], hit(stored_context[stored[i]]), 1'b0);
    end
    flush_behind_stall(stored[TRACKER_ENTRIES], "full tracker");
    for (int i = 50; i < 60; i++) begin
      offer_header(stored[i], MISS, 1'b0);
    end
    drain();

    // COUNT AT ITS LIMIT
    phase = 2;
    set_use.delete();
    key = spread_key(core_seed, -1);
    stored_context[key] = new_context();
    offer_insert(key, stored_context[key]);
    await_quiet("insert of the counted key", 1000);
    wait_cycles(2 * INSERT_EFFECT_CYCLES);
    hold_unpins = 1'b1;
    for (int i = 0; i < COUNT_LIMIT; i++) begin
      offer_header(key, hit(stored_context[key]), 1'b0);
    end
    await_released(released + COUNT_LIMIT, "descriptors of the counted key", 2000);
    flush_behind_stall(key, "count at 255");
  endtask

  // SEED CHANGE WITH A BANK OUT OF CREDITS
  // The stalled hit is followed by misses of one bank, so that the bank's
  // eight lookup credits wait in the top behind that hit and the ninth miss
  // waits for a credit. The seed write follows, and processing then offers
  // inserts ahead of all 48 unpins. The insert queue may fill and hold the
  // unpins until the flush ends, so either may finish first. Each round ends
  // with a core reset, which also frees an engine that has stopped.

  // Core reset alone. The ring keeps SEED, and the reload after the release
  // brings it to the core.
  task automatic reset_core(string what);
    @(negedge clk);
    rst_n = 1'b0;
    clear_engine_state();
    hdr_valid = 1'b0;
    upd_valid = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    release_cycle = cycle;
    await_ready(what);
  endtask

  task automatic flush_without_credits(int inserts, int offer_ns);
    int stored[$];
    int misses[$];
    int fresh[$];
    int stalled_key;
    int miss_bank;
    int held;
    int before_unpins;
    int before_released;
    int key;
    bit usable;
    bit stopped;
    bit ready_at_write;
    longint start;
    longint frame_end;
    longint flush_start;
    longint flush_end;
    longint unpins_done;
    longint inserts_done;
    logic [31:0] old_seed;
    logic [31:0] seed;
    string what;

    what = $sformatf("%0d inserts %0d ns after the SEED frame", inserts, offer_ns);

    // FULL TRACKER
    set_use.delete();
    for (int i = 0; i < 60; i++) begin
      stored.push_back(spread_key(core_seed, -1));
    end
    insert_all(stored);
    wait_cycles(200);
    hold_unpins = 1'b1;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      offer_header(stored[i], hit(stored_context[stored[i]]), 1'b0);
    end
    await_released(released + TRACKER_ENTRIES, {what, ": descriptors of the full tracker"}, 2000);

    // STALLED HIT AND MISSES OF ONE BANK
    // The misses avoid the stalled hit's bank, so all eight credits of
    // their bank are free when they arrive.
    stalled_key = stored[TRACKER_ENTRIES];
    miss_bank = (key_index(stalled_key, core_seed) + 1 + $urandom_range(2)) % BANKS;
    for (int i = 0; i < 10; i++) begin
      misses.push_back(bank_key(core_seed, miss_bank));
    end
    before_released = released;
    offer_header(stalled_key, hit(stored_context[stalled_key]), 1'b0);
    foreach (misses[i]) begin
      offer_header(misses[i], MISS, 1'b0);
    end
    wait_cycles(300);
    held = held_unpins.size();
    if (header_queue.size() != 0 || window.size() != 11 || held != TRACKER_ENTRIES) begin
      fail($sformatf("%s: %0d headers inside, %0d waiting and %0d descriptors held before the seed write, where 11, 0 and %0d were due", what, window.size(), header_queue.size(), held, TRACKER_ENTRIES));
    end

    // SEED WRITE
    old_seed = core_seed;
    seed = new_seed();
    ring_write(1, seed);
    start = cycle;
    while (ring_queue.size() != 0 || ring_sending) begin
      @(negedge clk);
      give_up_after(start, 1000, {what, ": SEED frame"});
    end
    frame_end = cycle;
    ready_at_write = hdr_ready;
    $display("%s: SEED %08h written by cycle %0d, misses in bank %0d, hdr_ready %0b", what, seed, cycle, miss_bank, hdr_ready);

    // FLUSH START
    // Fewer than 14 headers wait behind the stalled hit, so hdr_ready is
    // still 1 here and its fall marks the start of the flush. No insert is
    // offered before it, since an insert taken earlier would be written under
    // the old seed and then swept.
    flush_start = -1;
    flush_end = -1;
    while (cycle < frame_end + longint'(real'(offer_ns) / period_ns) || (ready_at_write && flush_start < 0)) begin
      @(negedge clk);
      if (flush_start < 0 && !hdr_ready) begin
        flush_start = cycle - frame_end;
      end
      if (flush_start >= 0 && flush_end < 0 && hdr_ready) begin
        flush_end = cycle - frame_end;
      end
      give_up_after(frame_end, int'(1000.0 / period_ns), {what, ": hdr_ready low within 1 us of the SEED frame"});
    end

    // INSERTS AND UNPINS
    // The old seed places each inserted key elsewhere, so an insert hashed
    // under it would leave its key missing.
    while (fresh.size() < inserts) begin
      key = new_key();
      usable = key_index(key, seed) != key_index(key, old_seed);
      foreach (fresh[i]) begin
        usable = usable && key_index(fresh[i], seed) != key_index(key, seed);
      end
      if (usable) begin
        fresh.push_back(key);
      end else begin
        key_count--;
      end
    end
    foreach (fresh[i]) begin
      stored_context[fresh[i]] = new_context();
      offer_insert(fresh[i], stored_context[fresh[i]]);
    end
    before_unpins = unpins_taken;
    send_held_unpins();

    // WATCHDOG
    start = cycle;
    stopped = 1'b0;
    unpins_done = -1;
    inserts_done = -1;
    while (unpins_taken - before_unpins < held || update_queue.size() != 0 || window.size() != 0 || !hdr_ready) begin
      @(negedge clk);
      if (flush_end < 0 && hdr_ready) begin
        flush_end = cycle - frame_end;
      end
      if (unpins_done < 0 && unpins_taken - before_unpins == held) begin
        unpins_done = cycle - frame_end;
      end
      if (inserts_done < 0 && update_queue.size() == 0) begin
        inserts_done = cycle - frame_end;
      end
      if (cycle - start > 4000) begin
        fail($sformatf("%s: engine stopped after the SEED write, %0d of %0d unpins and %0d of %0d inserts taken and %0d of 11 descriptors behind the full tracker released in %0d cycles (%s)",
                       what, unpins_taken - before_unpins, held, inserts - update_queue.size(), inserts, released - before_released, cycle - start, port_state()));
        stopped = 1'b1;
        break;
      end
    end

    // LOOKUPS UNDER THE NEW SEED
    // Inserts held by the flush leave their queue only when it ends, so the
    // lookups wait well beyond the 16 cycles of an insert taken at once.
    if (!stopped) begin
      $display("%s: cycles after the frame: hdr_ready low %0d to %0d, updates offered at %0d, inserts taken by %0d, unpins by %0d",
               what, flush_start, flush_end, start - frame_end, inserts_done, unpins_done);
      wait_cycles(200);
      foreach (fresh[i]) begin
        offer_header(fresh[i], hit(stored_context[fresh[i]]), 1'b1);
      end
      foreach (stored[i]) begin
        offer_header(stored[i], MISS, 1'b0);
      end
      foreach (misses[i]) begin
        offer_header(misses[i], MISS, 1'b0);
      end
      await_released(released + fresh.size() + stored.size() + misses.size(), {what, ": lookups after the flush"}, 2000);
      drain();
    end
    reset_core({what, ": the core reset after the round"});
    core_seed = seed;
  endtask

  // The rounds at 50 ns offer the updates while the banks still clear their
  // sets, so that the inserts meet the flush even when it waits for nothing.
  task automatic seed_flush_credits();
    int inserts [6] = '{3, 4, 6, 3, 4, 6};
    int offer_ns [6] = '{500, 500, 500, 50, 50, 50};
    foreach (inserts[i]) begin
      phase = i + 1;
      flush_without_credits(inserts[i], offer_ns[i]);
    end
  endtask

  // RESET AT ANY PHASE OF ITS CLOCK
  // rst_n falls between two edges of clk and ring_rst_n between two edges of
  // ring_clk, while transfers are offered. Every edge that samples a reset
  // low must find the ready and valid flags of that domain at 0, the first
  // one included.

  task automatic assert_core_reset(real offset_ns);
    #(offset_ns);
    rst_n = 1'b0;
    clear_engine_state();
  endtask

  task automatic release_core_reset(real offset_ns);
    @(negedge clk);
    #(offset_ns);
    rst_n = 1'b1;
    release_cycle = cycle;
    first_header_check = 1'b1;
    first_update_check = 1'b1;
  endtask

  function automatic void offer_misses(int count);
    int key;
    key = new_key();
    for (int i = 0; i < count; i++) begin
      offer_header(key, MISS, 1'b0);
      offer_update(4'h0, 20'd0);
    end
  endfunction

  task automatic reset_edge();
    int stored[$];
    int key;
    longint start;
    real offset;
    strict_reset_edges = 1'b1;

    // IDLE ENGINE, BOTH PORTS OFFERED
    phase = 1;
    for (int n = 0; n < 8; n++) begin
      offset = 0.1 * real'(n + 1);
      offer_misses(200);
      start = cycle;
      do begin
        @(posedge clk);
        #0.05;
        give_up_after(start, 1000, "a cycle with both ports offered and ready");
      end while (!(hdr_valid && hdr_ready && upd_valid && upd_ready));
      assert_core_reset(offset - 0.05);
      offer_misses(200);
      $display("rst_n fell %.0f ps after the edge of cycle %0d, both ports offered and ready", offset * 1000.0, cycle);
      wait_cycles(4 + n);
      release_core_reset(period_ns * (0.05 + 0.05 * real'(n)));
      await_ready("a reset of an idle engine");
      drain();
    end

    // TRAFFIC WITH PINS
    phase = 2;
    for (int n = 0; n < 4; n++) begin
      offset = 0.15 + 0.2 * real'(n);
      set_use.delete();
      stored.delete();
      for (int i = 0; i < 64; i++) begin
        stored.push_back(spread_key(core_seed, -1));
      end
      insert_all(stored);
      for (int i = 0; i < 600; i++) begin
        key = stored[$urandom_range(63)];
        offer_header(key, hit(stored_context[key]), 1'b0);
      end
      start = cycle;
      do begin
        @(posedge clk);
        #(offset);
        give_up_after(start, 2000, "a cycle with a descriptor and a request leaving");
      end while (!(dsc_valid && ccr_valid));
      assert_core_reset(0.0);
      $display("rst_n fell %.0f ps after the edge of cycle %0d, dsc_valid and ccr_valid 1", offset * 1000.0, cycle);
      offer_misses(100);
      wait_cycles(6);
      release_core_reset(period_ns * 0.4);
      await_ready("a reset in traffic");
      drain();
    end

    // RING FRAMES PASSING
    phase = 3;
    for (int n = 0; n < 4; n++) begin
      offset = 0.3 + 2.4 * real'(n);
      for (int i = 0; i < 40; i++) begin
        ring_queue.push_back('{{2'b00, 6'(RING_LATENCY + 3)}, $urandom, 12, 32'd0, 32'd0, -1});
      end
      start = cycle;
      do begin
        @(posedge ring_clk);
        #(offset);
        give_up_after(start, 2000, "a ring cycle with a byte leaving");
      end while (!ring_out_valid);
      ring_rst_n = 1'b0;
      ring_noise = 1'b1;
      ring_queue.delete();
      ring_expect.delete();
      ring_output_byte = 0;
      ring_sending = 1'b0;
      $display("ring_rst_n fell %.1f ns after a ring_clk edge with a byte leaving, ring cycle %0d", offset, ring_cycle);
      repeat (3) @(posedge ring_clk);
      ring_noise = 1'b0;
      repeat (2) @(posedge ring_clk);
      #(1.7 + offset / 2.0);
      ring_rst_n = 1'b1;
      ring_read(0, 32'h4643_5001, 32'hFFFF_FFFF);
      ring_read(1, DEFAULT_SEED, 32'hFFFF_FFFF);
      await_ring("frames after a ring reset");
    end
  endtask

  // CORE RESET PULSE BETWEEN TWO EDGES
  // rst_n is low for a few hundred picoseconds and no edge of clk samples it.
  // The engine must still forget everything, so every key looked up after the
  // pulse misses until it is inserted again.

  task automatic look_up_fresh_inserts(int stored[$]);
    insert_all(stored);
    foreach (stored[i]) begin
      offer_header(stored[i], hit(stored_context[stored[i]]), 1'b0);
    end
  endtask

  task automatic reset_pulse();
    int stored[$];
    int key;
    longint start;
    real low_ns [5] = '{0.10, 0.15, 0.25, 0.35, 0.40};
    real width_ns [5] = '{0.20, 0.50, 0.35, 0.45, 0.50};

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int i = 0; i < 8; i++) begin
        stored.push_back(spread_key(core_seed, bank));
      end
    end
    for (int n = 0; n < 5; n++) begin
      phase = n + 1;
      look_up_fresh_inserts(stored);

      // TRAFFIC
      dsc_mode = 1;
      for (int i = 0; i < 400; i++) begin
        key = stored[$urandom_range(stored.size() - 1)];
        if ($urandom_range(3) == 0) begin
          offer_insert(key, stored_context[key]);
        end else begin
          offer_header(key, hit(stored_context[key]), 1'b0);
        end
      end
      start = cycle;
      while (accepted < header_ids - 150) begin
        @(negedge clk);
        give_up_after(start, 2000, "traffic before the pulse");
      end

      // PULSE
      // The parser and processing share the reset, so they withdraw what
      // they offer at once. No edge sees rst_n low, and the port drivers
      // would keep an offered transfer otherwise.
      @(posedge clk);
      #(low_ns[n]);
      rst_n = 1'b0;
      clear_engine_state();
      hdr_valid = 1'b0;
      upd_valid = 1'b0;
      foreach (stored[i]) begin
        offer_header(stored[i], MISS, 1'b0);
      end
      offer_update(4'h0, 20'd0);
      #(width_ns[n]);
      rst_n = 1'b1;
      release_cycle = cycle;
      first_header_check = 1'b1;
      first_update_check = 1'b1;
      dsc_mode = 0;
      offer_at_once();
      $display("rst_n low from %.0f to %.0f ps after the edge of cycle %0d", low_ns[n] * 1000.0, (low_ns[n] + width_ns[n]) * 1000.0, cycle);
      await_ready("a reset pulse");
      drain();
    end
    phase = 6;
    look_up_fresh_inserts(stored);
  endtask

  // SECOND CORE RESET DURING THE RELOAD
  // SEED and CONTROL are written while rst_n is low, and a second reset cuts
  // into the reload that follows the release. After the second release the
  // core must hash with the written seed: three keys that share one set under
  // it leave only the two inserted last. In eco2 a threshold of 48 makes the
  // second new context after the reset pass unpinned, which shows that the
  // reload brought the threshold too.

  task automatic reset_reload(int pin_threshold);
    int after_release [10] = '{12, 17, 23, 26, 29, 32, 35, 2, 80, 150};
    int low_cycles [10] = '{22, 27, 12, 22, 17, 7, 31, 2, 5, 9};
    logic [31:0] seeds[$];
    logic [31:0] seed;
    int trio[$];
    int key;
    int index;
    bit apart;

    seeds.push_back(core_seed);
    for (int n = 0; n < 10; n++) begin
      phase = n + 1;
      seed = new_seed();

      // FIRST RESET WITH SETTINGS WRITTEN
      @(negedge clk);
      #(period_ns * 0.31);
      rst_n = 1'b0;
      clear_engine_state();
      wait_cycles(4);
      ring_write(1, seed);
      ring_write(2, pin_threshold << 8);
      await_ring("SEED and CONTROL written in reset");
      wait_cycles(50);
      #(period_ns * 0.37);
      rst_n = 1'b1;

      // SECOND RESET
      wait_cycles(after_release[n]);
      #(period_ns * 0.31);
      rst_n = 1'b0;
      wait_cycles(low_cycles[n]);
      #(period_ns * 0.37);
      rst_n = 1'b1;
      release_cycle = cycle;
      $display("SEED %08h written in reset, second reset %0d cycles after the release for %0d cycles, released at cycle %0d", seed, after_release[n], low_cycles[n], cycle);
      await_ready("the second reset");
      core_seed = seed;
      threshold = pin_threshold;
      wait_cycles(int'(2000.0 / period_ns));
      ring_read(1, seed, 32'hFFFF_FFFF);
      ring_read(2, pin_threshold << 8, 32'hFFFF_FFFF);
      await_ring("SEED and CONTROL read back");

      // THREE KEYS IN ONE SET
      // The keys lie in three different sets under every earlier seed, so a
      // core that kept one of those seeds shows no eviction.
      trio.delete();
      trio.push_back(new_key());
      index = key_index(trio[0], seed);
      while (trio.size() < 3) begin
        key = new_key();
        apart = key_index(key, seed) == index;
        if (apart) begin
          foreach (seeds[s]) begin
            foreach (trio[t]) begin
              if (key_index(key, seeds[s]) == key_index(trio[t], seeds[s])) begin
                apart = 1'b0;
              end
            end
          end
        end
        if (apart) begin
          trio.push_back(key);
        end else begin
          key_count--;
        end
      end
      seeds.push_back(seed);
      hold_unpins = 1'b1;
      foreach (trio[i]) begin
        stored_context[trio[i]] = new_context();
        offer_insert(trio[i], stored_context[trio[i]]);
        await_inserts("an insert into the shared set");
        wait_cycles(30);
      end
      offer_header(trio[0], MISS, 1'b1);
      offer_header(trio[1], hit(stored_context[trio[1]]), 1'b1);
      offer_header(trio[2], hit(stored_context[trio[2]]), 1'b1);
      await_quiet("lookups of the shared set", 2000);
      drain();
      send_held_unpins();
      drain();
    end
  endtask

  // SHORT CORE RESETS OVER THE STATUS ROUND
  // A long reset lets the status crossing fall idle, and its release just
  // after a ring_clk edge starts the next round at the same ring_clk edge
  // every time. A reset of 2 to 6 cycles then begins one core period later at
  // each step, so over 180 steps it cuts every status transfer at every cycle.
  // A word that the ring takes while it changes is seen only by the sink's
  // own stable-word check, since a zero-delay simulation captures the new
  // word whole. What the ports can show is checked afterwards: the status
  // registers must read as an idle core holds them.

  // Time since the last rising edge of clk, as a share of its period
  function automatic real clk_phase();
    real since;
    since = $realtime - (period_ns - high_ns);
    return (since - period_ns * $floor(since / period_ns)) / period_ns;
  endfunction

  task automatic status_reset();
    logic [31:0] idle_state;
    idle_state = {18'd0, 6'(TRACKER_ENTRIES), 6'd0, 1'b0, 1'b1};

    for (int low = 2; low <= 6; low++) begin
      phase = low - 1;
      for (int start = 0; start < STATUS_ROUND_CYCLES; start++) begin

        // QUIET CROSSING
        @(negedge clk);
        rst_n = 1'b0;
        // A ring_clk period is 8.5 clk periods and 1.5 ps, so successive
        // ring_clk edges alternate between the two halves of a clk cycle. The
        // release waits for an edge in the first half. The phase then moves
        // by only picoseconds from step to step, and each one-period step of
        // the short reset meets the next clk cycle of the round.
        repeat (STATUS_QUIET_RING_CYCLES) @(posedge ring_clk);
        while (clk_phase() >= 0.5) begin
          @(posedge ring_clk);
        end
        #0.3;
        rst_n = 1'b1;

        // SHORT RESET
        #(period_ns * real'(start) + 0.2);
        rst_n = 1'b0;
        #(period_ns * real'(low));
        rst_n = 1'b1;
        repeat (STATUS_SETTLE_RING_CYCLES) @(posedge ring_clk);
        last_progress = cycle;
      end

      // STATUS READ BACK
      await_ready("the last short reset");
      wait_cycles(int'(1000.0 / period_ns));
      ring_read(3, 32'd0, 32'hFFFF_FFFF);
      ring_read(4, 32'd0, 32'hFFFF_FFFF);
      ring_read(5, idle_state, 32'hFFFF_FFFF);
      await_ring("status registers after the short resets");
      $display("%0d resets of %0d cycles over the status round, status read back at cycle %0d", STATUS_ROUND_CYCLES, low, cycle);
    end
  endtask

  // RUN CONTROL

  function automatic void default_modes();
    dsc_mode = 0;
    hold_unpins = 1'b0;
    unpin_min = 8;
    unpin_max = 16;
    gap_percent = 0;
    credit_delay = 4;
    ack_min = 4;
    ack_max = 10;
    reset_pulses = 1'b0;
    hold_credits = 1'b0;
    credit_spacing = 0;
    lock_limit = TRACKER_ENTRIES;
    threshold = 0;
    threshold_before = 0;
    threshold_settling = 1'b0;
    measure_start = -1;
    measure_end = -1;
    measure_done = 1'b0;
    spacing = 0;
    for (int i = 0; i < BANKS; i++) begin
      bank_accept[i] = -1000000;
    end
    last_insert_accept = -1000000;
    upd_ready_strict = 1'b0;
    meet_state = 0;
    watch_control = 1'b0;
    first_header_check = 1'b0;
    first_update_check = 1'b0;
    strict_reset_edges = 1'b0;
  endfunction

  task automatic read_case();
    string keys_file;
    string commands_file;
    for (int i = 0; i < MAX_COMMANDS; i++) begin
      commands[i] = {END, 120'd0};
    end
    keys_file = {"tests/cases/", test_name, "_keys.hex"};
    commands_file = {"tests/cases/", test_name, ".hex"};
    $readmemh(keys_file, keys);
    $readmemh(commands_file, commands);
    if (commands[0] == {END, 120'd0}) begin
      $display("BENCH FAIL no commands read from %s", commands_file);
      $finish;
    end
  endtask

  // The ring leaves reset first, so the core's reload brings the ring's reset
  // values.
  task automatic release_resets();
    repeat (3) @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1'b1;
    repeat (20) @(negedge clk);
    #(period_ns * 0.23);
    rst_n = 1'b1;
    release_cycle = cycle;
    @(negedge clk);
  endtask

  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    default_modes();
    clear_engine_state();
    ring_queue.delete();
    ring_expect.delete();
    ring_sending = 1'b0;
    ring_output_byte = 0;
    ring_noise = 1'b0;
    seen_new.delete();
    fixed_seen.delete();
    fixed_value.delete();
    group_hits.delete();
    last_progress = cycle;
    $display("both domains reset for the next test at cycle %0d", cycle);
    release_resets();
  endtask

  // START
  initial begin
    string names[$];
    int from;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    upd_valid = 1'b0;
    upd_data = '0;
    dsc_ready = 1'b0;
    ccr_credit = 1'b0;
    cca_valid = 1'b0;
    cca_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    cycle = 0;
    ring_cycle = 0;
    reset_edges = 0;
    ring_reset_edges = 0;
    ring_edges_since_release = 0;
    ring_byte = 0;
    ring_received = '0;
    watch_start = 0;
    watch_unpins = 0;
    watch_low = 0;
    release_cycle = 0;
    dsc_last = '0;
    last_progress = 0;
    errors = 0;
    phase = 0;
    header_ids = 0;
    accepted = 0;
    unpins_taken = 0;
    unpinned_total = 0;
    last_credit = 0;
    pin_total = 0;
    release_total = 0;
    latency_max = 0;
    latency_min = 0;
    latency_release_max = 0;
    latency_release_min = 0;
    latency_pins = 0;
    latency_release_pins = 0;
    verbose = $test$plusargs("verbose");
    ring_sending = 1'b0;
    ring_output_byte = 0;
    ring_ignore_until = 0;
    ring_noise = 1'b0;
    ring_frames_checked = 0;
    tagged_queued = 0;
    tagged_accepted = 0;
    key_count = 0;
    core_seed = DEFAULT_SEED;
    default_modes();
    clear_engine_state();

    // RUN LIST
    // A run may name several tests, separated by commas. They follow each
    // other in one simulation, each from a reset of both domains.
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    from = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        names.push_back(test_list.substr(from, i - 1));
        from = i + 1;
      end
    end

    foreach (names[n]) begin
      test_name = names[n];
      if (!directed_test(test_name)) begin
        read_case();
      end
      if (n > 0) begin
        restart();
      end
      $display("run %s, clk period %.3f ns", test_name, period_ns);
      if (n == 0) begin
        release_resets();
      end
      if (directed_test(test_name)) begin
        run_directed(test_name);
      end else begin
        play();
      end
    end
    finish_run();
  end

endmodule
