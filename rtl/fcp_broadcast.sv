// Lookup and insert broadcast registers to the four banks, with the credits of each bank.
module fcp_broadcast #(
  parameter int LOOKUP_CREDITS = 8,
  parameter int INSERT_CREDITS = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         lookup_valid,
  input  logic [319:0] lookup_key,
  input  logic [6:0]   lookup_slot,
  input  logic [1:0]   lookup_bank,
  input  logic [7:0]   lookup_set,
  output logic         lookup_hold,
  input  logic         lookup_stop,
  output logic         lookup_waiting,
  input  logic         insert_valid,
  input  logic [319:0] insert_key,
  input  logic [19:0]  insert_context,
  input  logic         insert_parity_inject,
  input  logic [1:0]   insert_bank,
  input  logic [7:0]   insert_set,
  output logic         insert_hold,
  input  logic [3:0]   lookup_credit_return,
  input  logic [3:0]   insert_credit_return,
  input  logic [3:0]   lookup_response,
  output logic [3:0]   lk_valid,
  output logic [319:0] lk_key,
  output logic [7:0]   lk_set,
  output logic [6:0]   lk_slot,
  output logic [3:0]   ins_valid,
  output logic [319:0] ins_key,
  output logic [7:0]   ins_set,
  output logic [19:0]  ins_context,
  output logic         ins_parity_inject,
  output logic         issue_valid,
  output logic [6:0]   issue_slot,
  output logic [1:0]   issue_bank,
  output logic         idle
);

  localparam int LOOKUP_COUNT_BITS = $clog2(LOOKUP_CREDITS + 1);
  localparam int INSERT_COUNT_BITS = $clog2(INSERT_CREDITS + 1);

  logic [3:0] lookup_credit_available;
  logic [3:0] insert_credit_available;
  logic [3:0] lookup_take;
  logic [3:0] insert_take;

  // LOOKUP SKID
  // A lookup whose bank has no credit moves into the skid register, which
  // holds the hash pipeline and the intake from the next cycle on. The hold
  // reaches about a thousand load enables, so it must come from a flop.
  logic         lookup_skid_valid;
  logic [319:0] lookup_skid_key;
  logic [6:0]   lookup_skid_slot;
  logic [1:0]   lookup_skid_bank;
  logic [7:0]   lookup_skid_set;
  logic         lookup_candidate_valid;
  logic [319:0] lookup_candidate_key;
  logic [6:0]   lookup_candidate_slot;
  logic [1:0]   lookup_candidate_bank;
  logic [7:0]   lookup_candidate_set;
  logic         lookup_send;

  assign lookup_candidate_valid = lookup_skid_valid || lookup_valid;
  assign lookup_candidate_key = lookup_skid_valid ? lookup_skid_key : lookup_key;
  assign lookup_candidate_slot = lookup_skid_valid ? lookup_skid_slot : lookup_slot;
  assign lookup_candidate_bank = lookup_skid_valid ? lookup_skid_bank : lookup_bank;
  assign lookup_candidate_set = lookup_skid_valid ? lookup_skid_set : lookup_set;
  assign lookup_send = lookup_candidate_valid && lookup_credit_available[lookup_candidate_bank] && !lookup_stop;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_skid_valid <= 1'b0;
    end else begin
      lookup_skid_valid <= lookup_candidate_valid && !lookup_send;
    end
  end

  always_ff @(posedge clk) begin
    if (!lookup_skid_valid) begin
      lookup_skid_key <= lookup_key;
      lookup_skid_slot <= lookup_slot;
      lookup_skid_bank <= lookup_bank;
      lookup_skid_set <= lookup_set;
    end
  end

  assign lookup_hold = lookup_skid_valid;

  // LOOKUP BROADCAST
  always_ff @(posedge clk) begin
    if (reset) begin
      lk_valid <= '0;
      issue_valid <= 1'b0;
    end else begin
      lk_valid <= lookup_take;
      issue_valid <= lookup_send;
    end
  end

  // The banks take key, set and slot only with lk_valid, so these follow
  // the candidate in every cycle.
  always_ff @(posedge clk) begin
    lk_key <= lookup_candidate_key;
    lk_set <= lookup_candidate_set;
    lk_slot <= lookup_candidate_slot;
    issue_bank <= lookup_candidate_bank;
  end

  assign issue_slot = lk_slot;

  // INSERT SKID
  logic         insert_skid_valid;
  logic [319:0] insert_skid_key;
  logic [19:0]  insert_skid_context;
  logic         insert_skid_parity_inject;
  logic [1:0]   insert_skid_bank;
  logic [7:0]   insert_skid_set;
  logic         insert_candidate_valid;
  logic [1:0]   insert_candidate_bank;
  logic         insert_send;

  assign insert_candidate_valid = insert_skid_valid || insert_valid;
  assign insert_candidate_bank = insert_skid_valid ? insert_skid_bank : insert_bank;
  assign insert_send = insert_candidate_valid && insert_credit_available[insert_candidate_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_skid_valid <= 1'b0;
    end else begin
      insert_skid_valid <= insert_candidate_valid && !insert_send;
    end
  end

  always_ff @(posedge clk) begin
    if (!insert_skid_valid) begin
      insert_skid_key <= insert_key;
      insert_skid_context <= insert_context;
      insert_skid_parity_inject <= insert_parity_inject;
      insert_skid_bank <= insert_bank;
      insert_skid_set <= insert_set;
    end
  end

  assign insert_hold = insert_skid_valid;

  // INSERT BROADCAST
  always_ff @(posedge clk) begin
    if (reset) begin
      ins_valid <= '0;
    end else begin
      ins_valid <= insert_take;
    end
  end

  always_ff @(posedge clk) begin
    ins_key <= insert_skid_valid ? insert_skid_key : insert_key;
    ins_set <= insert_skid_valid ? insert_skid_set : insert_set;
    ins_context <= insert_skid_valid ? insert_skid_context : insert_context;
    ins_parity_inject <= insert_skid_valid ? insert_skid_parity_inject : insert_parity_inject;
  end

  // CREDITS
  // A lookup credit may be spent in the cycle it comes back, because eight
  // credits exactly cover the round trip through the bank and the in-order
  // stage of one flow at one header per cycle.
  logic [3:0][LOOKUP_COUNT_BITS-1:0] lookup_credits;
  logic [3:0][INSERT_COUNT_BITS-1:0] insert_credits;
  logic [3:0]                        lookup_credits_home;
  logic [3:0]                        insert_credits_home;
  logic [3:0][LOOKUP_COUNT_BITS-1:0] lookups_in_bank;
  logic [3:0]                        bank_lookups_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int bank = 0; bank < 4; bank++) begin
        lookup_credits[bank] <= LOOKUP_COUNT_BITS'(LOOKUP_CREDITS);
        insert_credits[bank] <= INSERT_COUNT_BITS'(INSERT_CREDITS);
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        lookup_credits[bank] <= lookup_credits[bank] + LOOKUP_COUNT_BITS'(lookup_credit_return[bank]) - LOOKUP_COUNT_BITS'(lookup_take[bank]);
        insert_credits[bank] <= insert_credits[bank] + INSERT_COUNT_BITS'(insert_credit_return[bank]) - INSERT_COUNT_BITS'(insert_take[bank]);
      end
    end
  end

  // LOOKUPS IN THE BANKS
  // Sent lookups whose response has not yet been captured at the top.
  always_ff @(posedge clk) begin
    if (reset) begin
      lookups_in_bank <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        lookups_in_bank[bank] <= lookups_in_bank[bank] + LOOKUP_COUNT_BITS'(lookup_take[bank]) - LOOKUP_COUNT_BITS'(lookup_response[bank]);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lookup_take[bank] = lookup_send && lookup_candidate_bank == 2'(bank);
      insert_take[bank] = insert_send && insert_candidate_bank == 2'(bank);
      lookup_credit_available[bank] = lookup_credits[bank] != '0 || lookup_credit_return[bank];
      insert_credit_available[bank] = insert_credits[bank] != '0;
      lookup_credits_home[bank] = lookup_credits[bank] == LOOKUP_COUNT_BITS'(LOOKUP_CREDITS);
      insert_credits_home[bank] = insert_credits[bank] == INSERT_COUNT_BITS'(INSERT_CREDITS);
      bank_lookups_done[bank] = lookups_in_bank[bank] == '0;
    end
  end

  // The banks hold no lookup once every response is captured, and no insert
  // once its credits are back. The responses at the top need not have left,
  // since the in-order stage may wait there for an unpin. A lookup that then
  // waits in the skid for a credit waits on those responses, so it does not
  // keep the broadcast from idle.
  assign lookup_waiting = lookup_skid_valid && !lookup_credit_available[lookup_skid_bank];
  assign idle = (!lookup_skid_valid || lookup_waiting) && !insert_skid_valid && lk_valid == '0 && ins_valid == '0 && &bank_lookups_done && &insert_credits_home;

  // CREDIT RULES
  for (genvar bank = 0; bank < 4; bank++) begin : g_credit_rules
    assert property (@(posedge clk) disable iff (reset) !(lookup_credit_return[bank] && lookup_credits_home[bank]))
      else $error("fcp_broadcast: lookup credit returned above %0d", LOOKUP_CREDITS);
    assert property (@(posedge clk) disable iff (reset) !(insert_credit_return[bank] && insert_credits_home[bank]))
      else $error("fcp_broadcast: insert credit returned above %0d", INSERT_CREDITS);
    assert property (@(posedge clk) disable iff (reset) !(lookup_response[bank] && bank_lookups_done[bank]))
      else $error("fcp_broadcast: response from bank %0d without a lookup", bank);
  end

  // FLUSH RULE
  assert property (@(posedge clk) disable iff (reset) !(lookup_stop && lk_valid != '0))
    else $error("fcp_broadcast: lookup sent to a bank while lookups are stopped");

endmodule
