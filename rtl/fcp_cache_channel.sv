// Context-cache channel with its request queue, request credits and port registers.
module fcp_cache_channel (
  input  logic        clk,
  input  logic        reset,

  // requests from the tracker, release first
  input  logic        release_valid,
  input  logic [19:0] release_context,
  input  logic        pin_valid,
  input  logic [19:0] pin_context,
  output logic        request_room,

  // acknowledges to the tracker
  output logic        acknowledge_valid,
  output logic [19:0] acknowledge_context,

  // context-cache ports
  output logic        ccr_valid,
  output logic [21:0] ccr_data,
  input  logic        ccr_credit,
  input  logic        cca_valid,
  input  logic [19:0] cca_data
);

  localparam logic [1:0] PIN = 2'b01;
  localparam logic [1:0] RELEASE = 2'b10;
  localparam int DEPTH = 4;
  localparam logic [3:0] CREDITS = 4'd8;

  // INPUT REGISTERS
  logic credit_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
      acknowledge_valid <= 1'b0;
    end else begin
      credit_return <= ccr_credit;
      acknowledge_valid <= cca_valid;
    end
  end

  always_ff @(posedge clk) begin
    acknowledge_context <= cca_data;
  end

  // INCOMING REQUESTS
  logic [21:0] first_request;
  logic [21:0] second_request;

  assign first_request = release_valid ? {RELEASE, release_context} : {PIN, pin_context};
  assign second_request = {PIN, pin_context};

  // SEND OR QUEUE
  // With an empty queue and a credit in hand the first new request skips the
  // queue, which keeps the pin latency at one cycle through this unit.
  logic [21:0] entries [DEPTH];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  queue_count;
  logic [3:0]  credits;
  logic        queued;
  logic        send;
  logic        bypass;
  logic        push_first;
  logic        push_second;
  logic [1:0]  second_pointer;

  assign queued = queue_count != 3'd0;
  assign send = credits != 4'd0 && (queued || pin_valid);
  assign bypass = credits != 4'd0 && !queued;
  assign push_first = pin_valid && !bypass;
  assign push_second = release_valid;
  assign second_pointer = push_first ? write_pointer + 2'd1 : write_pointer;
  assign request_room = queue_count <= 3'(DEPTH - 2);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_first && write_pointer == 2'(i)) begin
        entries[i] <= first_request;
      end else if (push_second && second_pointer == 2'(i)) begin
        entries[i] <= second_request;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      read_pointer <= read_pointer + 2'(send && queued);
      write_pointer <= write_pointer + 2'(push_first) + 2'(push_second);
      queue_count <= queue_count + 3'(push_first) + 3'(push_second) - 3'(send && queued);
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      ccr_valid <= 1'b0;
    end else begin
      ccr_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      ccr_data <= queued ? entries[read_pointer] : first_request;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDITS;
    end else begin
      credits <= credits + 4'(credit_return) - 4'(send);
    end
  end

  // RULES
  assert property (@(posedge clk) disable iff (reset) !(credit_return && credits == CREDITS))
    else $error("fcp_cache_channel: request credit returned above eight");
  assert property (@(posedge clk) disable iff (reset) !release_valid || pin_valid)
    else $error("fcp_cache_channel: release without its pin");
  assert property (@(posedge clk) disable iff (reset) !pin_valid || request_room)
    else $error("fcp_cache_channel: request without queue room");

endmodule
