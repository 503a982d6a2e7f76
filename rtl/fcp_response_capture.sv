// Top-side registers of the four banks' response and status outputs.
module fcp_response_capture (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       rsp_valid,
  input  logic [3:0]       rsp_hit,
  input  logic [3:0][19:0] rsp_context,
  input  logic [3:0][6:0]  rsp_slot,
  input  logic [3:0]       rsp_parity_error,
  input  logic [3:0]       rsp_insert_credit,
  input  logic [3:0][15:0] sts_parity_errors,
  input  logic [3:0]       sts_sweeping,
  output logic [3:0]       response_valid,
  output logic [3:0]       response_hit,
  output logic [3:0][19:0] response_context,
  output logic [3:0][6:0]  response_slot,
  output logic [3:0]       response_parity_error,
  output logic [3:0]       insert_credit_return,
  output logic [3:0][15:0] bank_parity_errors,
  output logic [3:0]       bank_sweeping
);

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= '0;
      insert_credit_return <= '0;
      bank_sweeping <= '1;
    end else begin
      response_valid <= rsp_valid;
      insert_credit_return <= rsp_insert_credit;
      bank_sweeping <= sts_sweeping;
    end
  end

  always_ff @(posedge clk) begin
    response_hit <= rsp_hit;
    response_context <= rsp_context;
    response_slot <= rsp_slot;
    response_parity_error <= rsp_parity_error;
    bank_parity_errors <= sts_parity_errors;
  end

endmodule
