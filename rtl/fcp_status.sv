// Core status counters and state sent back to the ring.
module fcp_status (
  input  logic            clk,
  input  logic            reset,
  input  logic [3:0][15:0] bank_parity_errors,
  input  logic            dropped_unpin,
  input  logic            ignored_ack,
  input  logic            unknown_operation,
  input  logic            settings_loaded,
  input  logic            sweep_or_flush,
  input  logic [5:0]      tracker_free,
  output logic [31:0]     parity_errors_word,
  output logic [31:0]     dropped_word,
  output logic [31:0]     state_word
);

  // PARITY ERRORS
  // Every bank counter wraps at 16 bits and restarts with the core reset, so
  // their sum modulo 2^16 is the total.
  logic [15:0] parity_errors;

  always_ff @(posedge clk) begin
    parity_errors <= bank_parity_errors[0] + bank_parity_errors[1] + bank_parity_errors[2] + bank_parity_errors[3];
  end

  // DROPPED EVENTS
  logic [15:0] dropped_unpins;
  logic [7:0]  ignored_acks;
  logic [7:0]  unknown_operations;

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_unpins <= '0;
      ignored_acks <= '0;
      unknown_operations <= '0;
    end else begin
      dropped_unpins <= dropped_unpins + 16'(dropped_unpin);
      ignored_acks <= ignored_acks + 8'(ignored_ack);
      unknown_operations <= unknown_operations + 8'(unknown_operation);
    end
  end

  assign parity_errors_word = {16'b0, parity_errors};
  assign dropped_word = {unknown_operations, ignored_acks, dropped_unpins};
  assign state_word = {18'b0, tracker_free, 6'b0, sweep_or_flush, settings_loaded};

endmodule
