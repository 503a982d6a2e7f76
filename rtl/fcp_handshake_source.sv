// Sending side of a four-phase request and acknowledge crossing that holds its data while request is up.
module fcp_handshake_source #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             send_valid,
  input  logic [WIDTH-1:0] send_data,
  output logic             send_ready,
  output logic             request,
  output logic [WIDTH-1:0] data,
  input  logic             acknowledge_async
);

  logic acknowledge;
  logic releasing;

  fcp_bit_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge_async),
    .q   (acknowledge)
  );

  // A reset leaves the channel waiting for acknowledge low, so a transfer
  // that the far side took before the reset cannot be mistaken for a new one.
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      releasing <= 1'b1;
    end else begin
      if (send_valid && send_ready) begin
        request <= 1'b1;
      end else if (request && acknowledge) begin
        request <= 1'b0;
      end
      if (request && acknowledge) begin
        releasing <= 1'b1;
      end else if (!acknowledge) begin
        releasing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid && send_ready) begin
      data <= send_data;
    end
  end

  assign send_ready = !request && !releasing;

endmodule
