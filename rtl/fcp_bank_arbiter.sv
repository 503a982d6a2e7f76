// Memory slot arbiter of a bank: the sweep first, then lookups, then the insert.
module fcp_bank_arbiter (
  input  logic sweep_request,
  input  logic lookup_request,
  input  logic insert_request,
  output logic sweep_grant,
  output logic lookup_grant,
  output logic insert_grant
);

  assign sweep_grant = sweep_request;
  assign lookup_grant = lookup_request && !sweep_request;
  assign insert_grant = insert_request && !lookup_request && !sweep_request;

endmodule
