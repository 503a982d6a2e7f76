// Ordering units of the top, from the bank response queues to the descriptor port.
module fcp_order (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,

  // window allocation
  input  logic             alloc_valid,
  input  logic [127:0]     alloc_descriptor,
  output logic [6:0]       alloc_slot,
  output logic [7:0]       window_free,

  // broadcast
  input  logic             issue_valid,
  input  logic [6:0]       issue_slot,
  input  logic [1:0]       issue_bank,

  // bank responses
  input  logic [3:0]       response_valid,
  input  logic [3:0]       response_hit,
  input  logic [3:0][19:0] response_context,
  input  logic [3:0][6:0]  response_slot,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]       response_parity_error,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]       lookup_credit_return,

  // unpins
  input  logic             unpin_valid,
  input  logic [19:0]      unpin_context,

  // context-cache ports
  output logic             ccr_valid,
  output logic [21:0]      ccr_data,
  input  logic             ccr_credit,
  input  logic             cca_valid,
  input  logic [19:0]      cca_data,

  // descriptor port
  output logic             dsc_valid,
  output logic [149:0]     dsc_data,
  input  logic             dsc_ready,

  // status
  output logic             dropped_unpin,
  output logic             ignored_ack,
  output logic [5:0]       tracker_free
);

  logic        track_valid;
  logic        track_hit;
  logic [19:0] track_context;
  logic [6:0]  track_slot;
  logic [19:0] next_context;
  logic        track_stall;
  logic        request_room;
  logic        done_valid;
  logic [6:0]  done_slot;
  logic        done_hit;
  logic [19:0] done_context;
  logic [5:0]  done_entry;
  logic        release_valid;
  logic [19:0] release_context;
  logic        pin_valid;
  logic [19:0] pin_context;
  logic        acknowledge_valid;
  logic [19:0] acknowledge_context;
  logic [5:0]  check_entry;
  logic        check_acknowledged;
  logic [19:0] check_context;

  // IN-ORDER STAGE
  // Parity errors are counted from the banks' status ports, so the response
  // copy here is not needed.
  fcp_in_order u_in_order (
    .clk                  (clk),
    .reset                (reset),
    .issue_valid          (issue_valid),
    .issue_slot           (issue_slot),
    .issue_bank           (issue_bank),
    .response_valid       (response_valid),
    .response_hit         (response_hit),
    .response_context     (response_context),
    .response_slot        (response_slot),
    .lookup_credit_return (lookup_credit_return),
    .track_valid          (track_valid),
    .track_hit            (track_hit),
    .track_context        (track_context),
    .track_slot           (track_slot),
    .next_context         (next_context),
    .track_stall          (track_stall)
  );

  // PIN TRACKER
  fcp_pin_tracker u_pin_tracker (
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

  // CONTEXT-CACHE CHANNEL
  fcp_cache_channel u_cache_channel (
    .clk                 (clk),
    .reset               (reset),
    .release_valid       (release_valid),
    .release_context     (release_context),
    .pin_valid           (pin_valid),
    .pin_context         (pin_context),
    .request_room        (request_room),
    .acknowledge_valid   (acknowledge_valid),
    .acknowledge_context (acknowledge_context),
    .ccr_valid           (ccr_valid),
    .ccr_data            (ccr_data),
    .ccr_credit          (ccr_credit),
    .cca_valid           (cca_valid),
    .cca_data            (cca_data)
  );

  // REORDER WINDOW
  fcp_window u_window (
    .clk                (clk),
    .reset              (reset),
    .test_mode          (test_mode),
    .alloc_valid        (alloc_valid),
    .alloc_descriptor   (alloc_descriptor),
    .alloc_slot         (alloc_slot),
    .window_free        (window_free),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .done_hit           (done_hit),
    .done_context       (done_context),
    .done_entry         (done_entry),
    .check_entry        (check_entry),
    .check_acknowledged (check_acknowledged),
    .check_context      (check_context),
    .dsc_valid          (dsc_valid),
    .dsc_data           (dsc_data),
    .dsc_ready          (dsc_ready)
  );

endmodule
