// Update port register and the split of inserts and unpins into their own queues.
module fcp_update_split #(
  parameter int INSERT_DEPTH = 3
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         update_enable,
  input  logic         upd_valid,
  input  logic [343:0] upd_data,
  output logic         upd_ready,
  input  logic         insert_enable,
  input  logic         insert_hold,
  output logic         insert_valid,
  output logic [319:0] insert_key,
  output logic [19:0]  insert_context,
  output logic         insert_taken,
  output logic         unpin_valid,
  output logic [19:0]  unpin_context,
  output logic         unknown_operation
);

  localparam logic [3:0] OPERATION_INSERT = 4'h1;
  localparam logic [3:0] OPERATION_UNPIN  = 4'h2;
  localparam int         COUNT_BITS       = $clog2(INSERT_DEPTH + 1);

  // PORT REGISTER
  logic         update_valid;
  logic [3:0]   update_operation;
  logic [19:0]  update_context;
  logic [319:0] update_key;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= upd_valid && upd_ready;
    end
  end

  // The port register passes its update on in every cycle, so it needs no
  // load enable.
  always_ff @(posedge clk) begin
    update_operation <= upd_data[343:340];
    update_context <= upd_data[339:320];
    update_key <= upd_data[319:0];
  end

  // SPLIT BY OPERATION
  logic is_insert;
  logic is_unpin;

  assign is_insert = update_valid && update_operation == OPERATION_INSERT;
  assign is_unpin = update_valid && update_operation == OPERATION_UNPIN;

  always_ff @(posedge clk) begin
    if (reset) begin
      unknown_operation <= 1'b0;
    end else begin
      unknown_operation <= update_valid && !is_insert && !is_unpin;
    end
  end

  // INSERT QUEUE
  // Every insert passes through the queue, so its load enables come from the
  // port register alone and not from the broadcast hold.
  logic [COUNT_BITS-1:0] insert_count;
  logic [COUNT_BITS-1:0] insert_count_next;

  fcp_fifo #(
    .WIDTH (340),
    .DEPTH (INSERT_DEPTH)
  ) u_insert_queue (
    .clk       (clk),
    .rst_n     (!reset),
    .push      (is_insert),
    .push_data ({update_context, update_key}),
    .pop       (insert_taken),
    .head      ({insert_context, insert_key}),
    .count     (insert_count)
  );

  assign insert_valid = insert_enable && insert_count != '0;
  assign insert_taken = insert_valid && !insert_hold;
  assign insert_count_next = insert_count + COUNT_BITS'(is_insert) - COUNT_BITS'(insert_taken);

  // UNPIN REGISTER
  // The tracker takes one unpin in every cycle, so the unpin queue never
  // holds more than the one that arrived in the cycle before.
  always_ff @(posedge clk) begin
    if (reset) begin
      unpin_valid <= 1'b0;
    end else begin
      unpin_valid <= is_unpin;
    end
  end

  always_ff @(posedge clk) begin
    unpin_context <= update_context;
  end

  // UPDATE READY
  // The flop decides one edge ahead, so it leaves room for an update that
  // may be accepted at this edge and for the next one. With three entries a
  // single insert never lowers upd_ready.
  logic [COUNT_BITS:0] insert_need;

  assign insert_need = (COUNT_BITS+1)'(insert_count_next) + (COUNT_BITS+1)'(upd_ready) + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      upd_ready <= 1'b0;
    end else begin
      upd_ready <= update_enable && insert_need <= (COUNT_BITS+1)'(INSERT_DEPTH);
    end
  end

endmodule
