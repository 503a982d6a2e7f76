// Receiving side of a four-phase request and acknowledge crossing.
module fcp_handshake_sink #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             request_async,
  input  logic [WIDTH-1:0] data_async,
  output logic             acknowledge,
  output logic             receive_valid,
  output logic [WIDTH-1:0] receive_data,
  input  logic             receive_ready
);

  logic request;
  logic capture;
  logic live;

  fcp_bit_sync u_request_sync (
    .clk (clk),
    .d   (request_async),
    .q   (request)
  );

  // The source holds its data from the rise of request until acknowledge, so
  // the bus is stable when the synchronized request lets it into a flop.
  assign capture = request && !acknowledge && !receive_valid;

  always_ff @(posedge clk) begin
    if (capture) begin
      receive_data <= data_async;
    end
  end

  // In reset the sink acknowledges whatever arrives and drops it, so a
  // transfer that was under way never lands twice or after the reset.
  // A word whose request fell before it was taken came from a source that was
  // reset. It is still delivered, but not acknowledged, since the source may
  // already hold up the request of its next word.
  always_ff @(posedge clk) begin
    if (reset) begin
      receive_valid <= 1'b0;
      acknowledge <= request;
      live <= 1'b0;
    end else begin
      if (capture) begin
        receive_valid <= 1'b1;
      end else if (receive_ready) begin
        receive_valid <= 1'b0;
      end
      if (capture) begin
        live <= 1'b1;
      end else if (!request || receive_ready) begin
        live <= 1'b0;
      end
      if (receive_valid && receive_ready && live) begin
        acknowledge <= 1'b1;
      end else if (!request) begin
        acknowledge <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // STABLE WORD
  // The crossing's constraint bounds the data path by one core period, so a
  // word must have stood that long when it is captured.
  realtime word_time;

  // The bench's simulator never reruns an always block whose body does not
  // read the bus, so the time stamp waits on the bus in a loop of its own.
  initial begin
    forever begin
      @(data_async);
      word_time = $realtime;
    end
  end

  always @(posedge clk) begin
    if (!reset && capture && $realtime - word_time < 0.941ns) begin
      $error("fcp_handshake_sink: word changed %0.3f ns before its capture", $realtime - word_time);
    end
  end
`endif

endmodule
