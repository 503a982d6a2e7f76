// Bank partition under free inputs, with its lookup request queue held empty.
module bank_queue_properties (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic         scan_en,
  input logic [7:0]   scan_in,
  input logic         lk_valid,
  input logic [319:0] lk_key,
  input logic [7:0]   lk_set,
  input logic [6:0]   lk_slot,
  input logic         ins_valid,
  input logic [319:0] ins_key,
  input logic [7:0]   ins_set,
  input logic [19:0]  ins_context,
  input logic         ins_parity_inject,
  input logic         ins_sweep
);

  logic [7:0]  scan_out;
  logic        rsp_valid;
  logic        rsp_hit;
  logic [19:0] rsp_context;
  logic [6:0]  rsp_slot;
  logic        rsp_parity_error;
  logic        rsp_insert_credit;
  logic [15:0] sts_parity_errors;
  logic        sts_sweeping;

  fcp_bank dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .lk_valid          (lk_valid),
    .lk_key            (lk_key),
    .lk_set            (lk_set),
    .lk_slot           (lk_slot),
    .ins_valid         (ins_valid),
    .ins_key           (ins_key),
    .ins_set           (ins_set),
    .ins_context       (ins_context),
    .ins_parity_inject (ins_parity_inject),
    .ins_sweep         (ins_sweep),
    .rsp_valid         (rsp_valid),
    .rsp_hit           (rsp_hit),
    .rsp_context       (rsp_context),
    .rsp_slot          (rsp_slot),
    .rsp_parity_error  (rsp_parity_error),
    .rsp_insert_credit (rsp_insert_credit),
    .sts_parity_errors (sts_parity_errors),
    .sts_sweeping      (sts_sweeping)
  );

  // RESET FIRST
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // LOOKUP RULE
  // A lookup sent in the cycle after ins_sweep meets the sweep in the bank,
  // although sts_sweeping is still 0, so the rule covers that cycle too. The
  // top keeps it by stopping intake before the pulse.
  logic sweep_pulsed;

  always_ff @(posedge clk) begin
    sweep_pulsed <= ins_sweep;
  end

  always_comb begin
    if (lk_valid) begin
      assume (!sts_sweeping && !sweep_pulsed);
    end
  end

  // QUEUE EMPTY
  // The queue's count is cleared by the partition's registered reset, so the
  // checks start once that reset has acted. Push and pop are checked too,
  // since only a push or a pop lets the queue's own logic act.
  logic queue_cleared = 1'b0;

  always_ff @(posedge clk) begin
    if (!dut.bank_rst_n) begin
      queue_cleared <= 1'b1;
    end
  end

  always_comb begin
    if (queue_cleared) begin
      assert (dut.lookup_queue_count == '0);
      assert (!dut.lookup_queue_pop);
    end
    if (queue_cleared && dut.bank_rst_n) begin
      assert (!dut.lookup_queue_push);
    end
  end

endmodule
