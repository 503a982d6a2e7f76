// Lookup and insert broadcast registers to the four banks, with the credits of each bank.
module fcp_broadcast #(
  parameter int LOOKUP_CREDITS = 8,
  parameter int INSERT_CREDITS = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 lookup_valid,
  input  logic [319:0]         lookup_key,
  input  logic [6:0]           lookup_slot,
  input  logic [1:0]           lookup_bank,
  input  logic [7:0]           lookup_set,
  output logic                 lookup_hold,
  input  logic                 insert_valid,
  input  logic [319:0]         insert_key,
  input  logic [19:0]          insert_context,
  input  logic                 insert_parity_inject,
  input  logic [1:0]           insert_bank,
  input  logic [7:0]           insert_set,
  output logic                 insert_hold,
  input  logic [3:0]           lookup_credit_return,
  input  logic [3:0]           insert_credit_return,
  output logic [3:0]           lk_valid,
  output logic [319:0]         lk_key,
  output logic [7:0]           lk_set,
  output logic [6:0]           lk_slot,
  output logic [3:0]           ins_valid,
  output logic [319:0]         ins_key,
  output logic [7:0]           ins_set,
  output logic [19:0]          ins_context,
  output logic                 ins_parity_inject,
  output logic                 issue_valid,
  output logic [6:0]           issue_slot,
  output logic [1:0]           issue_bank,
  output logic                 idle
);

  // LOOKUP SEND
  // A lookup whose bank has no credit holds the hash pipeline and the intake.
  logic                                     lookup_send;
  logic [3:0]                               lookup_credit_available;
  logic [3:0][$clog2(LOOKUP_CREDITS+1)-1:0] lookup_credits;

  assign lookup_send = lookup_valid && lookup_credit_available[lookup_bank];
  assign lookup_hold = lookup_valid && !lookup_send;

  always_ff @(posedge clk) begin
    if (reset) begin
      lk_valid <= '0;
      issue_valid <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        lk_valid[bank] <= lookup_send && lookup_bank == 2'(bank);
      end
      issue_valid <= lookup_send;
    end
  end

  // The banks take key, set and slot only with lk_valid, so these follow
  // the hash output in every cycle.
  always_ff @(posedge clk) begin
    lk_key <= lookup_key;
    lk_set <= lookup_set;
    lk_slot <= lookup_slot;
    issue_bank <= lookup_bank;
  end

  assign issue_slot = lk_slot;

  // INSERT SEND
  logic                                     insert_send;
  logic [3:0]                               insert_credit_available;
  logic [3:0][$clog2(INSERT_CREDITS+1)-1:0] insert_credits;

  assign insert_send = insert_valid && insert_credit_available[insert_bank];
  assign insert_hold = insert_valid && !insert_send;

  always_ff @(posedge clk) begin
    if (reset) begin
      ins_valid <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        ins_valid[bank] <= insert_send && insert_bank == 2'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    ins_key <= insert_key;
    ins_set <= insert_set;
    ins_context <= insert_context;
    ins_parity_inject <= insert_parity_inject;
  end

  // CREDITS
  // A lookup credit may be spent in the cycle it comes back, because eight
  // credits exactly cover the round trip through the bank and the in-order
  // stage of one flow at one header per cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int bank = 0; bank < 4; bank++) begin
        lookup_credits[bank] <= ($clog2(LOOKUP_CREDITS+1))'(LOOKUP_CREDITS);
        insert_credits[bank] <= ($clog2(INSERT_CREDITS+1))'(INSERT_CREDITS);
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        lookup_credits[bank] <= lookup_credits[bank] + lookup_credit_return[bank] - (lookup_send && lookup_bank == 2'(bank));
        insert_credits[bank] <= insert_credits[bank] + insert_credit_return[bank] - (insert_send && insert_bank == 2'(bank));
      end
    end
  end

  logic [3:0] lookup_credits_home;
  logic [3:0] insert_credits_home;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lookup_credit_available[bank] = lookup_credits[bank] != '0 || lookup_credit_return[bank];
      insert_credit_available[bank] = insert_credits[bank] != '0;
      lookup_credits_home[bank] = lookup_credits[bank] == ($clog2(LOOKUP_CREDITS+1))'(LOOKUP_CREDITS);
      insert_credits_home[bank] = insert_credits[bank] == ($clog2(INSERT_CREDITS+1))'(INSERT_CREDITS);
    end
  end

  // Every lookup and insert has left the banks once all credits are back.
  assign idle = lk_valid == '0 && ins_valid == '0 && &lookup_credits_home && &insert_credits_home;

  // CREDIT RULES
  for (genvar bank = 0; bank < 4; bank++) begin : g_credit_rules
    assert property (@(posedge clk) disable iff (reset) !(lookup_credit_return[bank] && lookup_credits_home[bank]))
      else $error("fcp_broadcast: lookup credit returned above %0d", LOOKUP_CREDITS);
    assert property (@(posedge clk) disable iff (reset) !(insert_credit_return[bank] && insert_credits_home[bank]))
      else $error("fcp_broadcast: insert credit returned above %0d", INSERT_CREDITS);
  end

endmodule
