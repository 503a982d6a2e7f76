// Bank partition of the eco1 revision under the top's credits, with a bound on its lookup request queue.
module bank_queue_eco1_properties #(
  parameter int QUEUE_BOUND    = 5,
  parameter int MUTANT         = 0,
  parameter int LOOKUP_CREDITS = 8
) (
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

  localparam int INSERT_CREDITS = 2;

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

  // CREDIT COUNTS
  // A credit comes back three cycles after its response at the earliest,
  // since the top registers the response, the in-order stage registers the
  // lookup credit, and the broadcast register may send in the cycle of the
  // return. An insert credit takes the same three cycles. Both counts restart
  // with the bank's reset, after which the sweep keeps every lookup out, so
  // the top's own reset of its credits is covered.
  logic       counts_reset;
  logic [2:0] response_delay;
  logic [2:0] insert_credit_delay;
  logic [4:0] lookups_out;  // sent, less those whose credit has come back
  logic [4:0] lookups_in_bank;  // sent, less those whose response has left
  logic [3:0] inserts_out;

  assign counts_reset = !rst_n || !dut.bank_rst_n;

  always_ff @(posedge clk) begin
    if (counts_reset) begin
      response_delay <= '0;
      insert_credit_delay <= '0;
      lookups_out <= '0;
      lookups_in_bank <= '0;
      inserts_out <= '0;
    end else begin
      response_delay <= {response_delay[1:0], rsp_valid};
      insert_credit_delay <= {insert_credit_delay[1:0], rsp_insert_credit};
      lookups_out <= lookups_out + 5'(lk_valid) - 5'(response_delay[2]);
      lookups_in_bank <= lookups_in_bank + 5'(lk_valid) - 5'(rsp_valid);
      inserts_out <= inserts_out + 4'(ins_valid) - 4'(insert_credit_delay[2]);
    end
  end

  // CREDIT RULES
  always_comb begin
    if (lk_valid) begin
      assume (lookups_out < 5'(LOOKUP_CREDITS) + 5'(response_delay[2]));
    end
    if (ins_valid) begin
      assume (inserts_out < 4'(INSERT_CREDITS) + 4'(insert_credit_delay[2]));
    end
  end

  // SWEEP RULE
  // The control pulses ins_sweep only once the top has captured the response
  // of every lookup sent and the broadcast has sent nothing for two cycles,
  // which is stricter than this. Credits may still be out.
  always_comb begin
    if (ins_sweep) begin
      assume (lookups_in_bank == '0 && !lk_valid);
    end
  end

  // QUEUE BOUND
  // The queue's count is cleared by the partition's registered reset, so the
  // checks start once that reset has acted.
  logic queue_cleared = 1'b0;

  always_ff @(posedge clk) begin
    if (!dut.bank_rst_n) begin
      queue_cleared <= 1'b1;
    end
  end

  always_comb begin
    if (queue_cleared) begin
      queue_bound: assert (dut.lookup_queue_count <= 4'(QUEUE_BOUND));
    end
  end

  // CREDIT INVARIANTS
  // Every lookup whose credit is out sits in exactly one of these places, and
  // every insert likewise. Both are exact, and they let k-induction close.
  logic [4:0] lookups_held;
  logic [3:0] inserts_held;

  logic [4:0] lookups_inside;

  assign lookups_inside = 5'(dut.lookup_valid) + 5'(dut.lookup_queue_count) + 5'(dut.read_lookup) + 5'(dut.merge_lookup) + 5'(rsp_valid);
  assign lookups_held = 5'(dut.lookup_valid) + 5'(dut.lookup_queue_count) + 5'(dut.read_lookup) + 5'(dut.merge_lookup) + 5'(rsp_valid) + 5'(response_delay[0]) + 5'(response_delay[1]) + 5'(response_delay[2]);
  assign inserts_held = 4'(dut.insert_valid) + 4'(dut.insert_queue_count) + 4'(rsp_insert_credit) + 4'(insert_credit_delay[0]) + 4'(insert_credit_delay[1]) + 4'(insert_credit_delay[2]);

  always_comb begin
    if (queue_cleared && !counts_reset) begin
      assert (lookups_out == lookups_held);
      assert (lookups_in_bank == lookups_inside);
      assert (inserts_out == inserts_held);
      assert (lookups_out <= 5'(LOOKUP_CREDITS));
      assert (inserts_out <= 4'(INSERT_CREDITS));
      assert (!(dut.sweep_request || dut.sweeping) || lookups_in_bank == '0);
    end
  end

  // INSERT SEQUENCE INVARIANTS
  // These hold in every reachable state. Without them k-induction starts from
  // an aged insert that compares with no read in flight and so keeps lookups
  // off for ever.
  always_comb begin
    if (queue_cleared && dut.bank_rst_n) begin
      assert (sts_sweeping == dut.sweeping);
      assert (dut.u_arbiter.insert_wait <= 5'd16);
      assert (!(dut.insert_writing && (dut.insert_comparing || dut.read_insert || dut.merge_insert)));
      assert (!(dut.insert_comparing || dut.insert_writing || dut.u_arbiter.insert_wait != '0) || !dut.insert_queue_empty);
      if (!dut.sweeping) begin
        assert (dut.insert_comparing == (dut.read_insert || dut.merge_insert));
      end
    end
  end

  // MUTANT BESIDE THE QUEUE
  // A copy of the queue with one of the drawn mutants follows the bank's own
  // pushes, pops and data. The bank reads only the count, and the head while
  // the count is above 0, so where those two agree in every reachable state
  // the mutant changes no output of the partition.
  if (MUTANT != 0) begin : g_mutant
    logic [334:0] head;
    logic [3:0]   count;

    fcp_fifo_mutant #(
      .WIDTH  (335),
      .DEPTH  (8),
      .MUTANT (MUTANT)
    ) u_queue (
      .clk       (clk),
      .rst_n     (dut.bank_rst_n),
      .push      (dut.lookup_queue_push),
      .push_data ({dut.lookup_key, dut.lookup_set, dut.lookup_slot}),
      .pop       (dut.lookup_queue_pop),
      .head      (head),
      .count     (count)
    );

    always_comb begin
      if (queue_cleared) begin
        mutant_count: assert (count == dut.lookup_queue_count);
        mutant_head: assert (count == '0 || head == dut.lookup_queue_head);
      end
    end

    // Entries below the count agree, which lets k-induction close
    for (genvar index = 0; index < 8; index++) begin : g_entry
      always_comb begin
        if (queue_cleared && 4'(index) < dut.lookup_queue_count) begin
          mutant_entry: assert (u_queue.g_entry[index].value == dut.u_lookup_queue.g_entry[index].value);
        end
      end
    end
  end

endmodule
