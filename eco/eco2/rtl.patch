--- a/rtl/fcp_control.sv
+++ b/rtl/fcp_control.sv
@@ -20,6 +20,8 @@
   output logic        update_enable,
   output logic [31:0] seed,
   output logic        parity_inject_armed,
+  output logic [5:0]  pin_threshold,
+  output logic [5:0]  pin_threshold_next,
   output logic        lookup_stop,
   output logic        ins_sweep,
   output logic        sweep_or_flush
@@ -166,6 +168,19 @@
     end
   end
 
+  // TRACKER THRESHOLD
+  // The tracker registers its threshold compare a cycle ahead, so it also
+  // reads the value that the threshold takes next.
+  assign pin_threshold_next = take_control ? setting_value[13:8] : pin_threshold;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      pin_threshold <= '0;
+    end else begin
+      pin_threshold <= pin_threshold_next;
+    end
+  end
+
   assign sweep_or_flush = (state == LOADING && !sweep_done) || state == DRAIN || state == SWEEP;
 
 endmodule
--- a/rtl/fcp_order.sv
+++ b/rtl/fcp_order.sv
@@ -41,6 +41,10 @@
   output logic [149:0]     dsc_data,
   input  logic             dsc_ready,
 
+  // tracker threshold
+  input  logic [5:0]       pin_threshold,
+  input  logic [5:0]       pin_threshold_next,
+
   // status
   output logic             dropped_unpin,
   output logic             ignored_ack,
@@ -57,6 +61,7 @@
   logic        done_valid;
   logic [6:0]  done_slot;
   logic        done_hit;
+  logic        done_pinned;
   logic [19:0] done_context;
   logic [5:0]  done_entry;
   logic        release_valid;
@@ -101,10 +106,13 @@
     .track_slot          (track_slot),
     .next_context        (next_context),
     .request_room        (request_room),
+    .pin_threshold       (pin_threshold),
+    .pin_threshold_next  (pin_threshold_next),
     .track_stall         (track_stall),
     .done_valid          (done_valid),
     .done_slot           (done_slot),
     .done_hit            (done_hit),
+    .done_pinned         (done_pinned),
     .done_context        (done_context),
     .done_entry          (done_entry),
     .release_valid       (release_valid),
@@ -153,6 +161,7 @@
     .done_valid         (done_valid),
     .done_slot          (done_slot),
     .done_hit           (done_hit),
+    .done_pinned        (done_pinned),
     .done_context       (done_context),
     .done_entry         (done_entry),
     .check_entry        (check_entry),
--- a/rtl/fcp_pin_tracker.sv
+++ b/rtl/fcp_pin_tracker.sv
@@ -15,12 +15,15 @@
   input  logic [6:0]              track_slot,
   input  logic [CONTEXT_BITS-1:0] next_context,
   input  logic                    request_room,
+  input  logic [5:0]              pin_threshold,
+  input  logic [5:0]              pin_threshold_next,
   output logic                    track_stall,
 
   // result for window memory C
   output logic                    done_valid,
   output logic [6:0]              done_slot,
   output logic                    done_hit,
+  output logic                    done_pinned,
   output logic [CONTEXT_BITS-1:0] done_context,
   output logic [ENTRY_BITS-1:0]   done_entry,
 
@@ -67,10 +70,23 @@
     assign reusable[i] = entry_valid[i] && entry_zero[i];
   end
 
+  // EMPTY ENTRIES AND THRESHOLD
+  // Entries become empty only at reset, so a count of the empty ones follows
+  // the allocations. Its compare with the threshold is registered from the
+  // next count and the next threshold, because the compare itself arrived
+  // 300 ps after the entry registers on the victim search.
+  logic [FREE_BITS-1:0] empty_entries;
+  logic                 enough_empty;
+  logic                 enough_empty_next;
+  logic                 threshold_on;
+
+  assign threshold_on = pin_threshold != '0;
+
   // VICTIM SELECTION
   // The victim depends on the entry state alone, so it settles while the match
   // runs. Both lowest-entry searches run in parallel and the result is picked last.
   logic                    any_empty;
+  logic                    take_empty;
   logic                    reuse;
   logic [ENTRIES-1:0]      lowest_reusable;
   logic [ENTRIES-1:0]      lowest_empty;
@@ -89,12 +105,15 @@
     end
   end
 
-  // An empty entry goes first, so an idle context stays pinned until the
-  // table is full and a flow that returns costs no request.
+  // An empty entry goes first while at least the threshold number are empty,
+  // so an idle context stays pinned and a flow that returns costs no request.
+  // Below the threshold only entries at count 0 are taken, which holds the
+  // locked lines at 49 minus the threshold.
   assign any_empty = entry_valid != '1;
-  assign reuse = !any_empty && |reusable;
-  assign victim = any_empty ? lowest_empty : lowest_reusable;
-  assign victim_available = any_empty || reuse;
+  assign take_empty = any_empty && enough_empty;
+  assign reuse = !take_empty && |reusable;
+  assign victim = take_empty ? lowest_empty : lowest_reusable;
+  assign victim_available = take_empty || reuse;
 
   always_comb begin
     victim_index = '0;
@@ -110,6 +129,7 @@
   logic                  found;
   logic                  found_saturated;
   logic                  allocate;
+  logic                  unpinned;
   logic [ENTRY_BITS-1:0] match_index;
   logic [ENTRIES-1:0]    early_match;
   logic [ENTRIES-1:0]    last_victim;    // entry allocated in the last accepted cycle
@@ -124,9 +144,13 @@
   assign found = |hit_match;
   assign found_saturated = |(hit_match & saturated);
   assign allocate = hit_request && !found && victim_available && request_room;
-  assign track_stall = hit_request && (found ? found_saturated : !(victim_available && request_room));
   assign increment = {ENTRIES{hit_request}} & hit_match & ~saturated;
 
+  // A new context with no entry to take waits while the threshold is 0, as in
+  // the base design, and otherwise passes unpinned with no request.
+  assign unpinned = hit_request && !found && !victim_available;
+  assign track_stall = hit_request && (found ? found_saturated : victim_available ? !request_room : !threshold_on);
+
   always_comb begin
     match_index = '0;
     for (int i = 0; i < ENTRIES; i++) begin
@@ -173,6 +197,7 @@
   assign done_valid = track_valid && !track_stall;
   assign done_slot = track_slot;
   assign done_hit = track_hit;
+  assign done_pinned = track_hit && !unpinned;
   assign done_context = track_hit ? track_context : '0;
   assign done_entry = found ? match_index : victim_index;
 
@@ -205,6 +230,29 @@
     end
   end
 
+  // Empty entry count
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      empty_entries <= FREE_BITS'(ENTRIES);
+    end else if (allocate && take_empty) begin
+      empty_entries <= empty_entries - 1'b1;
+    end
+  end
+
+  // Threshold compare
+  // An allocation of an empty entry takes one from the count, so the equal
+  // case holds only without one. The allocation is the late term and comes last.
+  assign enough_empty_next = 32'(empty_entries) > 32'(pin_threshold_next)
+    || (empty_entries == FREE_BITS'(pin_threshold_next) && !(allocate && take_empty));
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      enough_empty <= 1'b1;
+    end else begin
+      enough_empty <= enough_empty_next;
+    end
+  end
+
   // STATUS PULSES
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -254,5 +302,9 @@
   // RULES
   assert property (@(posedge clk) disable iff (reset) (hit_match & (hit_match - 1'b1)) == '0)
     else $error("fcp_pin_tracker: context held by two entries");
+  assert property (@(posedge clk) disable iff (reset) any_empty == (empty_entries != '0))
+    else $error("fcp_pin_tracker: empty entry count differs from the entries");
+  assert property (@(posedge clk) disable iff (reset) enough_empty == (32'(empty_entries) >= 32'(pin_threshold)))
+    else $error("fcp_pin_tracker: registered threshold compare differs from the count");
 
 endmodule
--- a/rtl/fcp_ring.sv
+++ b/rtl/fcp_ring.sv
@@ -34,11 +34,12 @@
   };
 
   // CONTROL.PARITY_INJECT is a pulse and is not stored, so it reads 0.
+  // CONTROL.PIN_THRESHOLD is stored.
   localparam logic [NODES*32-1:0] WRITE_MASKS = {
     32'h0000_0000,
     32'h0000_0000,
     32'h0000_0000,
-    32'h0000_0000,
+    32'h0000_3F00,
     32'hFFFF_FFFF,
     32'h0000_0000
   };
--- a/rtl/fcp_window.sv
+++ b/rtl/fcp_window.sv
@@ -14,6 +14,7 @@
   input  logic         done_valid,
   input  logic [6:0]   done_slot,
   input  logic         done_hit,
+  input  logic         done_pinned,
   input  logic [19:0]  done_context,
   input  logic [5:0]   done_entry,
 
@@ -28,7 +29,7 @@
   input  logic         dsc_ready
 );
 
-  localparam int LOOKUP_BITS = 27;
+  localparam int LOOKUP_BITS = 28;
 
   // ALLOCATION
   always_ff @(posedge clk) begin
@@ -82,7 +83,7 @@
   always_ff @(posedge clk) begin
     if (done_valid) begin
       lookup_write_slot <= done_slot;
-      lookup_write_data <= {done_entry, done_hit, done_context};
+      lookup_write_data <= {done_pinned, done_entry, done_hit, done_context};
     end
   end
 
@@ -102,7 +103,7 @@
     .test_mode     (test_mode),
     .write_enable  (lookup_write_valid),
     .write_address (lookup_write_slot),
-    .write_data    ({37'd0, lookup_write_data}),
+    .write_data    ({36'd0, lookup_write_data}),
     .read_enable   (lookup_read),
     .read_address  (prefetch_slot[6:0]),
     .read_data     (lookup_data)
@@ -117,6 +118,7 @@
   logic        head_valid;
   logic        head_free;
   logic        head_hit;
+  logic        head_pinned;
   logic [19:0] head_context;
   logic [5:0]  head_entry;
   logic        head_ready;
@@ -142,19 +144,21 @@
 
   // HEAD CHECK
   // The entry's context is compared before its acknowledged bit is trusted.
+  // A miss and a hit that passed the tracker unpinned wait for no acknowledge.
   always_ff @(posedge clk) begin
     if (held_to_head) begin
-      {head_entry, head_hit, head_context} <= lookup_data[LOOKUP_BITS-1:0];
+      {head_pinned, head_entry, head_hit, head_context} <= lookup_data[LOOKUP_BITS-1:0];
     end
   end
 
   assign check_entry = head_entry;
-  assign head_ready = !head_hit || (check_acknowledged && check_context == head_context);
+  assign head_ready = !head_pinned || (check_acknowledged && check_context == head_context);
 
   // DESCRIPTOR READ
   logic        stage_valid;
   logic        stage_free;
   logic        stage_hit;
+  logic        stage_pinned;
   logic [19:0] stage_context;
 
   assign head_release = head_valid && head_ready && stage_free;
@@ -171,6 +175,7 @@
   always_ff @(posedge clk) begin
     if (head_release) begin
       stage_hit <= head_hit;
+      stage_pinned <= head_pinned;
       stage_context <= head_context;
     end
   end
@@ -184,7 +189,7 @@
   logic [149:0] skid_data;
   logic         output_take;
 
-  assign stage_data = {stage_hit, stage_hit, stage_context, descriptor};
+  assign stage_data = {stage_pinned, stage_hit, stage_context, descriptor};
   assign stage_free = !stage_valid || !skid_valid;
   assign output_take = !dsc_valid || dsc_ready;
 
--- a/rtl/visor_fcp.sv
+++ b/rtl/visor_fcp.sv
@@ -101,6 +101,8 @@
   logic        update_enable;
   logic [31:0] seed;
   logic        parity_inject_armed;
+  logic [5:0]  pin_threshold;
+  logic [5:0]  pin_threshold_next;
   logic        ins_sweep;
   logic        sweep_or_flush;
 
@@ -125,6 +127,8 @@
     .update_enable       (update_enable),
     .seed                (seed),
     .parity_inject_armed (parity_inject_armed),
+    .pin_threshold       (pin_threshold),
+    .pin_threshold_next  (pin_threshold_next),
     .lookup_stop         (lookup_stop),
     .ins_sweep           (ins_sweep),
     .sweep_or_flush      (sweep_or_flush)
@@ -468,6 +472,8 @@
     .dsc_valid             (dsc_valid_flag),
     .dsc_data              (dsc_data),
     .dsc_ready             (dsc_ready),
+    .pin_threshold         (pin_threshold),
+    .pin_threshold_next    (pin_threshold_next),
     .dropped_unpin         (dropped_unpin),
     .ignored_ack           (ignored_ack),
     .tracker_free          (tracker_free)
