--- a/rtl/fcp_bank.sv
+++ b/rtl/fcp_bank.sv
@@ -159,6 +159,7 @@
   logic                   insert_grant;
   logic                   insert_read_grant;
   logic                   insert_write_grant;
+  logic                   insert_writing;
   logic [319:0]           head_key;
   logic [7:0]             head_set;
   logic [19:0]            head_context;
@@ -187,21 +188,26 @@
 
   // ARBITER
   logic sweep_grant;
+  logic insert_aged;
 
   fcp_bank_arbiter u_arbiter (
+    .clk            (clk),
+    .rst_n          (bank_rst_n),
     .sweep_request  (sweeping),
     .lookup_request (lookup_request),
     .insert_request (insert_request),
+    .insert_queued  (!insert_queue_empty),
+    .insert_writing (insert_writing),
     .sweep_grant    (sweep_grant),
     .lookup_grant   (lookup_grant),
-    .insert_grant   (insert_grant)
+    .insert_grant   (insert_grant),
+    .insert_aged    (insert_aged)
   );
 
   // INSERT SEQUENCE
   // The head insert stays queued until its write is granted, so one insert is
   // in flight at a time. A sweep sends it back to its read.
   logic            insert_comparing;
-  logic            insert_writing;
   logic [WAYS-1:0] insert_way;
   logic [WAYS-1:0] chosen_way;
   logic            merge_insert;
@@ -277,9 +283,9 @@
   logic [127:0] slice1_key;
   logic [63:0]  slice2_key;
 
-  // Select by the request, not the grant, so the sweep state stays off this
-  // 320-bit mux. A sweep ignores whatever the slices compare.
-  assign compare_key = lookup_request ? issue_key : head_key;
+  // Select by the requests and the age flop, not the grant, so the sweep state
+  // stays off this 320-bit mux. A sweep ignores whatever the slices compare.
+  assign compare_key = (lookup_request && !insert_aged) ? issue_key : head_key;
 
   always_ff @(posedge clk) begin
     slice0_key <= compare_key[127:0];
@@ -537,6 +543,10 @@
     else $error("fcp_bank: key stored in more than one way");
   assert property (@(posedge clk) disable iff (!bank_rst_n || !reset_seen) !merge_insert || sweeping || chosen_way == lowest_way(chosen_way) && chosen_way != '0)
     else $error("fcp_bank: no way chosen for an insert");
+  assert property (@(posedge clk) disable iff (!bank_rst_n || !reset_seen) !lookup_grant || compare_key == issue_key)
+    else $error("fcp_bank: lookup granted with another key");
+  assert property (@(posedge clk) disable iff (!bank_rst_n || !reset_seen) !insert_read_grant || compare_key == head_key)
+    else $error("fcp_bank: insert read granted with another key");
 `endif
 
 endmodule
--- a/rtl/fcp_bank_arbiter.sv
+++ b/rtl/fcp_bank_arbiter.sv
@@ -1,15 +1,40 @@
-// Memory slot arbiter of a bank: the sweep first, then lookups, then the insert.
+// Memory slot arbiter of a bank: the sweep first, then lookups, then the insert until it has waited 16 cycles.
 module fcp_bank_arbiter (
+  input  logic clk,
+  input  logic rst_n,
   input  logic sweep_request,
   input  logic lookup_request,
   input  logic insert_request,
+  input  logic insert_queued,
+  input  logic insert_writing,
   output logic sweep_grant,
   output logic lookup_grant,
-  output logic insert_grant
+  output logic insert_grant,
+  output logic insert_aged
 );
 
+  // INSERT AGE
+  // The count starts in the insert's first cycle at the head of its queue and
+  // clears only at its write grant, so the bound covers its read and its write.
+  logic [4:0] insert_wait;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      insert_wait <= '0;
+    end else if (insert_grant && insert_writing) begin
+      insert_wait <= '0;
+    end else if (insert_queued && !insert_aged) begin
+      insert_wait <= insert_wait + 1'b1;
+    end
+  end
+
+  assign insert_aged = insert_wait[4];
+
+  // GRANTS
+  // An aged insert keeps lookups off between its read and its write too,
+  // because the bank's compare key follows insert_aged and not the grant.
   assign sweep_grant = sweep_request;
-  assign lookup_grant = lookup_request && !sweep_request;
-  assign insert_grant = insert_request && !lookup_request && !sweep_request;
+  assign lookup_grant = lookup_request && !insert_aged && !sweep_request;
+  assign insert_grant = insert_request && (!lookup_request || insert_aged) && !sweep_request;
 
 endmodule
