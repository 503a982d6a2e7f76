// Top of the Visor-FCP flow-context prefetch engine with its four bank partitions.
module visor_fcp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [47:0]  scan_out,
  input  logic         hdr_valid,
  input  logic [447:0] hdr_data,
  output logic         hdr_ready,
  input  logic         upd_valid,
  input  logic [343:0] upd_data,
  output logic         upd_ready,
  output logic         dsc_valid,
  output logic [149:0] dsc_data,
  input  logic         dsc_ready,
  output logic         ccr_valid,
  output logic [21:0]  ccr_data,
  input  logic         ccr_credit,
  input  logic         cca_valid,
  input  logic [19:0]  cca_data,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  // RESETS
  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic ring_reset;
  logic reset;
  logic bank_rst_n;

  fcp_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  fcp_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .rst_n_sync (ring_rst_n_sync)
  );

  assign ring_reset = !ring_rst_n_sync;

  // The core reset also resets the ring side of the settings and status
  // crossings, through a synchronizer of its own on ring_clk. It is asserted
  // at the pin, so the ring sees a core reset too short for ring_clk to sample.
  logic ring_core_rst_n_sync;
  logic ring_core_reset;

  fcp_reset_sync u_ring_core_reset_sync (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .rst_n_sync (ring_core_rst_n_sync)
  );

  assign ring_core_reset = !ring_core_rst_n_sync;

  // PORT FLAGS IN RESET
  // A reset lowers the synchronizer output at once, but the flag registers
  // clear only at the next edge, so each ready and valid output is gated with
  // its domain's synchronizer output.
  logic hdr_ready_flag;
  logic upd_ready_flag;
  logic dsc_valid_flag;
  logic ccr_valid_flag;
  logic ring_out_valid_flag;

  assign hdr_ready = hdr_ready_flag && core_rst_n_sync;
  assign upd_ready = upd_ready_flag && core_rst_n_sync;
  assign dsc_valid = dsc_valid_flag && core_rst_n_sync;
  assign ccr_valid = ccr_valid_flag && core_rst_n_sync;
  assign ring_out_valid = ring_out_valid_flag && ring_rst_n_sync;

  // CONTROL
  logic        settings_loaded;
  logic        setting_valid;
  logic [1:0]  setting_select;
  logic [31:0] setting_value;
  logic        setting_ready;
  logic [3:0]  bank_sweeping;
  logic        intake_idle;
  logic        lookup_hash_stage1_valid;
  logic        lookup_hash_out_valid;
  logic        insert_hash_stage1_valid;
  logic        insert_hash_out_valid;
  logic        broadcast_idle;
  logic        lookup_waiting;
  logic        lookup_stop;
  logic        insert_taken;
  logic        intake_enable;
  logic        update_enable;
  logic [31:0] seed;
  logic        parity_inject_armed;
  logic        ins_sweep;
  logic        sweep_or_flush;

  fcp_control u_control (
    .clk                 (clk),
    .rst_n_sync          (core_rst_n_sync),
    .reset               (reset),
    .bank_rst_n          (bank_rst_n),
    .settings_loaded     (settings_loaded),
    .setting_valid       (setting_valid),
    .setting_select      (setting_select),
    .setting_value       (setting_value),
    .setting_ready       (setting_ready),
    .bank_sweeping       (bank_sweeping),
    .intake_idle         (intake_idle),
    .lookup_hash_valid   ({lookup_hash_out_valid, lookup_hash_stage1_valid}),
    .insert_hash_valid   ({insert_hash_out_valid, insert_hash_stage1_valid}),
    .broadcast_idle      (broadcast_idle),
    .lookup_waiting      (lookup_waiting),
    .insert_taken        (insert_taken),
    .intake_enable       (intake_enable),
    .update_enable       (update_enable),
    .seed                (seed),
    .parity_inject_armed (parity_inject_armed),
    .lookup_stop         (lookup_stop),
    .ins_sweep           (ins_sweep),
    .sweep_or_flush      (sweep_or_flush)
  );

  // HEADER INTAKE
  logic         alloc_valid;
  logic [127:0] alloc_descriptor;
  logic [6:0]   alloc_slot;
  logic [7:0]   window_free;
  logic         lookup_hold;
  logic         key_valid;
  logic [319:0] key;
  logic [6:0]   key_slot;

  fcp_intake u_intake (
    .clk               (clk),
    .reset             (reset),
    .intake_enable     (intake_enable),
    .hdr_valid         (hdr_valid),
    .hdr_data          (hdr_data),
    .hdr_ready         (hdr_ready_flag),
    .alloc_valid       (alloc_valid),
    .alloc_descriptor  (alloc_descriptor),
    .alloc_slot        (alloc_slot),
    .window_free       (window_free),
    .hold              (lookup_hold),
    .key_valid         (key_valid),
    .key               (key),
    .key_slot          (key_slot),
    .idle              (intake_idle)
  );

  // LOOKUP HASH
  logic [319:0] lookup_key;
  logic [6:0]   lookup_slot;
  logic [1:0]   lookup_bank;
  logic [7:0]   lookup_set;

  fcp_hash #(
    .PAYLOAD_BITS (7)
  ) u_lookup_hash (
    .clk          (clk),
    .reset        (reset),
    .hold         (lookup_hold),
    .seed         (seed),
    .in_valid     (key_valid),
    .in_key       (key),
    .in_payload   (key_slot),
    .stage1_valid (lookup_hash_stage1_valid),
    .out_valid    (lookup_hash_out_valid),
    .out_key      (lookup_key),
    .out_payload  (lookup_slot),
    .out_bank     (lookup_bank),
    .out_set      (lookup_set)
  );

  // UPDATE SPLIT
  logic         insert_hold;
  logic         insert_valid;
  logic [319:0] insert_key;
  logic [19:0]  insert_context;
  logic         unpin_valid;
  logic [19:0]  unpin_context;
  logic         unknown_operation;

  fcp_update_split u_update_split (
    .clk               (clk),
    .reset             (reset),
    .update_enable     (update_enable),
    .upd_valid         (upd_valid),
    .upd_data          (upd_data),
    .upd_ready         (upd_ready_flag),
    .insert_enable     (intake_enable),   // inserts open and close with the intake
    .insert_hold       (insert_hold),
    .insert_valid      (insert_valid),
    .insert_key        (insert_key),
    .insert_context    (insert_context),
    .insert_taken      (insert_taken),
    .unpin_valid       (unpin_valid),
    .unpin_context     (unpin_context),
    .unknown_operation (unknown_operation)
  );

  // INSERT HASH
  logic [319:0] hashed_insert_key;
  logic [19:0]  hashed_insert_context;
  logic         hashed_insert_parity_inject;
  logic [1:0]   insert_bank;
  logic [7:0]   insert_set;

  fcp_hash #(
    .PAYLOAD_BITS (21)
  ) u_insert_hash (
    .clk          (clk),
    .reset        (reset),
    .hold         (insert_hold),
    .seed         (seed),
    .in_valid     (insert_valid),
    .in_key       (insert_key),
    .in_payload   ({insert_context, parity_inject_armed}),
    .stage1_valid (insert_hash_stage1_valid),
    .out_valid    (insert_hash_out_valid),
    .out_key      (hashed_insert_key),
    .out_payload  ({hashed_insert_context, hashed_insert_parity_inject}),
    .out_bank     (insert_bank),
    .out_set      (insert_set)
  );

  // BROADCAST AND CREDITS
  logic [3:0]   response_valid;
  logic [3:0]   lookup_credit_return;
  logic [3:0]   insert_credit_return;
  logic [3:0]   lk_valid;
  logic [319:0] lk_key;
  logic [7:0]   lk_set;
  logic [6:0]   lk_slot;
  logic [3:0]   ins_valid;
  logic [319:0] ins_key;
  logic [7:0]   ins_set;
  logic [19:0]  ins_context;
  logic         ins_parity_inject;
  logic         issue_valid;
  logic [6:0]   issue_slot;
  logic [1:0]   issue_bank;

  fcp_broadcast u_broadcast (
    .clk                  (clk),
    .reset                (reset),
    .lookup_valid         (lookup_hash_out_valid),
    .lookup_key           (lookup_key),
    .lookup_slot          (lookup_slot),
    .lookup_bank          (lookup_bank),
    .lookup_set           (lookup_set),
    .lookup_hold          (lookup_hold),
    .lookup_stop          (lookup_stop),
    .lookup_waiting       (lookup_waiting),
    .insert_valid         (insert_hash_out_valid),
    .insert_key           (hashed_insert_key),
    .insert_context       (hashed_insert_context),
    .insert_parity_inject (hashed_insert_parity_inject),
    .insert_bank          (insert_bank),
    .insert_set           (insert_set),
    .insert_hold          (insert_hold),
    .lookup_credit_return (lookup_credit_return),
    .insert_credit_return (insert_credit_return),
    .lookup_response      (response_valid),
    .lk_valid             (lk_valid),
    .lk_key               (lk_key),
    .lk_set               (lk_set),
    .lk_slot              (lk_slot),
    .ins_valid            (ins_valid),
    .ins_key              (ins_key),
    .ins_set              (ins_set),
    .ins_context          (ins_context),
    .ins_parity_inject    (ins_parity_inject),
    .issue_valid          (issue_valid),
    .issue_slot           (issue_slot),
    .issue_bank           (issue_bank),
    .idle                 (broadcast_idle)
  );

  // BANK PARTITIONS
  logic [3:0]       rsp_valid;
  logic [3:0]       rsp_hit;
  logic [3:0][19:0] rsp_context;
  logic [3:0][6:0]  rsp_slot;
  logic [3:0]       rsp_parity_error;
  logic [3:0]       rsp_insert_credit;
  logic [3:0][15:0] sts_parity_errors;
  logic [3:0]       sts_sweeping;

  fcp_bank u_bank0 (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16]),
    .lk_valid          (lk_valid[0]),
    .lk_key            (lk_key),
    .lk_set            (lk_set),
    .lk_slot           (lk_slot),
    .ins_valid         (ins_valid[0]),
    .ins_key           (ins_key),
    .ins_set           (ins_set),
    .ins_context       (ins_context),
    .ins_parity_inject (ins_parity_inject),
    .ins_sweep         (ins_sweep),
    .rsp_valid         (rsp_valid[0]),
    .rsp_hit           (rsp_hit[0]),
    .rsp_context       (rsp_context[0]),
    .rsp_slot          (rsp_slot[0]),
    .rsp_parity_error  (rsp_parity_error[0]),
    .rsp_insert_credit (rsp_insert_credit[0]),
    .sts_parity_errors (sts_parity_errors[0]),
    .sts_sweeping      (sts_sweeping[0])
  );

  fcp_bank u_bank1 (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24]),
    .lk_valid          (lk_valid[1]),
    .lk_key            (lk_key),
    .lk_set            (lk_set),
    .lk_slot           (lk_slot),
    .ins_valid         (ins_valid[1]),
    .ins_key           (ins_key),
    .ins_set           (ins_set),
    .ins_context       (ins_context),
    .ins_parity_inject (ins_parity_inject),
    .ins_sweep         (ins_sweep),
    .rsp_valid         (rsp_valid[1]),
    .rsp_hit           (rsp_hit[1]),
    .rsp_context       (rsp_context[1]),
    .rsp_slot          (rsp_slot[1]),
    .rsp_parity_error  (rsp_parity_error[1]),
    .rsp_insert_credit (rsp_insert_credit[1]),
    .sts_parity_errors (sts_parity_errors[1]),
    .sts_sweeping      (sts_sweeping[1])
  );

  fcp_bank u_bank2 (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[39:32]),
    .scan_out          (scan_out[39:32]),
    .lk_valid          (lk_valid[2]),
    .lk_key            (lk_key),
    .lk_set            (lk_set),
    .lk_slot           (lk_slot),
    .ins_valid         (ins_valid[2]),
    .ins_key           (ins_key),
    .ins_set           (ins_set),
    .ins_context       (ins_context),
    .ins_parity_inject (ins_parity_inject),
    .ins_sweep         (ins_sweep),
    .rsp_valid         (rsp_valid[2]),
    .rsp_hit           (rsp_hit[2]),
    .rsp_context       (rsp_context[2]),
    .rsp_slot          (rsp_slot[2]),
    .rsp_parity_error  (rsp_parity_error[2]),
    .rsp_insert_credit (rsp_insert_credit[2]),
    .sts_parity_errors (sts_parity_errors[2]),
    .sts_sweeping      (sts_sweeping[2])
  );

  fcp_bank u_bank3 (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[47:40]),
    .scan_out          (scan_out[47:40]),
    .lk_valid          (lk_valid[3]),
    .lk_key            (lk_key),
    .lk_set            (lk_set),
    .lk_slot           (lk_slot),
    .ins_valid         (ins_valid[3]),
    .ins_key           (ins_key),
    .ins_set           (ins_set),
    .ins_context       (ins_context),
    .ins_parity_inject (ins_parity_inject),
    .ins_sweep         (ins_sweep),
    .rsp_valid         (rsp_valid[3]),
    .rsp_hit           (rsp_hit[3]),
    .rsp_context       (rsp_context[3]),
    .rsp_slot          (rsp_slot[3]),
    .rsp_parity_error  (rsp_parity_error[3]),
    .rsp_insert_credit (rsp_insert_credit[3]),
    .sts_parity_errors (sts_parity_errors[3]),
    .sts_sweeping      (sts_sweeping[3])
  );

  // Scan chains of the top are stitched in the netlist.
  assign scan_out[15:0] = '0;

  // BANK RESPONSES
  logic [3:0]       response_hit;
  logic [3:0][19:0] response_context;
  logic [3:0][6:0]  response_slot;
  logic [3:0]       response_parity_error;
  logic [3:0][15:0] bank_parity_errors;

  fcp_response_capture u_response_capture (
    .clk                   (clk),
    .reset                 (reset),
    .rsp_valid             (rsp_valid),
    .rsp_hit               (rsp_hit),
    .rsp_context           (rsp_context),
    .rsp_slot              (rsp_slot),
    .rsp_parity_error      (rsp_parity_error),
    .rsp_insert_credit     (rsp_insert_credit),
    .sts_parity_errors     (sts_parity_errors),
    .sts_sweeping          (sts_sweeping),
    .response_valid        (response_valid),
    .response_hit          (response_hit),
    .response_context      (response_context),
    .response_slot         (response_slot),
    .response_parity_error (response_parity_error),
    .insert_credit_return  (insert_credit_return),
    .bank_parity_errors    (bank_parity_errors),
    .bank_sweeping         (bank_sweeping)
  );

  // ORDERING, PIN TRACKER, CONTEXT CACHE AND WINDOW
  logic       dropped_unpin;
  logic       ignored_ack;
  logic [5:0] tracker_free;

  fcp_order u_order (
    .clk                   (clk),
    .reset                 (reset),
    .test_mode             (test_mode),
    .alloc_valid           (alloc_valid),
    .alloc_descriptor      (alloc_descriptor),
    .alloc_slot            (alloc_slot),
    .window_free           (window_free),
    .issue_valid           (issue_valid),
    .issue_slot            (issue_slot),
    .issue_bank            (issue_bank),
    .response_valid        (response_valid),
    .response_hit          (response_hit),
    .response_context      (response_context),
    .response_slot         (response_slot),
    .response_parity_error (response_parity_error),
    .lookup_credit_return  (lookup_credit_return),
    .unpin_valid           (unpin_valid),
    .unpin_context         (unpin_context),
    .ccr_valid             (ccr_valid_flag),
    .ccr_data              (ccr_data),
    .ccr_credit            (ccr_credit),
    .cca_valid             (cca_valid),
    .cca_data              (cca_data),
    .dsc_valid             (dsc_valid_flag),
    .dsc_data              (dsc_data),
    .dsc_ready             (dsc_ready),
    .dropped_unpin         (dropped_unpin),
    .ignored_ack           (ignored_ack),
    .tracker_free          (tracker_free)
  );

  // STATUS
  logic [31:0] parity_errors_word;
  logic [31:0] dropped_word;
  logic [31:0] state_word;

  fcp_status u_status (
    .clk                (clk),
    .reset              (reset),
    .bank_parity_errors (bank_parity_errors),
    .dropped_unpin      (dropped_unpin),
    .ignored_ack        (ignored_ack),
    .unknown_operation  (unknown_operation),
    .settings_loaded    (settings_loaded),
    .sweep_or_flush     (sweep_or_flush),
    .tracker_free       (tracker_free),
    .parity_errors_word (parity_errors_word),
    .dropped_word       (dropped_word),
    .state_word         (state_word)
  );

  // CONFIGURATION RING
  logic [31:0] seed_value;
  logic        seed_written;
  logic [31:0] control_value;
  logic        control_written;
  logic [31:0] control_written_data;
  logic        status_load;
  logic [1:0]  status_select;
  logic [31:0] status_data;

  fcp_ring u_ring (
    .ring_clk             (ring_clk),
    .reset                (ring_reset),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid_flag),
    .ring_out_data        (ring_out_data),
    .seed_value           (seed_value),
    .seed_written         (seed_written),
    .control_value        (control_value),
    .control_written      (control_written),
    .control_written_data (control_written_data),
    .status_load          (status_load),
    .status_select        (status_select),
    .status_data          (status_data)
  );

  // SETTINGS AND STATUS CROSSINGS
  fcp_settings u_settings (
    .ring_clk             (ring_clk),
    .ring_reset           (ring_reset),
    .ring_core_reset      (ring_core_reset),
    .seed_value           (seed_value),
    .seed_written         (seed_written),
    .control_value        (control_value),
    .control_written      (control_written),
    .control_written_data (control_written_data),
    .status_load          (status_load),
    .status_select        (status_select),
    .status_data          (status_data),
    .clk                  (clk),
    .reset                (reset),
    .setting_valid        (setting_valid),
    .setting_select       (setting_select),
    .setting_value        (setting_value),
    .setting_ready        (setting_ready),
    .settings_loaded      (settings_loaded),
    .parity_errors_word   (parity_errors_word),
    .dropped_word         (dropped_word),
    .state_word           (state_word)
  );

endmodule
