// Reorder window that releases descriptors to processing in arrival order.
module fcp_window (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // allocation at intake
  input  logic         alloc_valid,
  input  logic [127:0] alloc_descriptor,
  output logic [6:0]   alloc_slot,
  output logic [7:0]   window_free,

  // tracker result
  input  logic         done_valid,
  input  logic [6:0]   done_slot,
  input  logic         done_hit,
  input  logic [19:0]  done_context,
  input  logic [5:0]   done_entry,

  // head check against the tracker entry
  output logic [5:0]   check_entry,
  input  logic         check_acknowledged,
  input  logic [19:0]  check_context,

  // descriptor port
  output logic         dsc_valid,
  output logic [149:0] dsc_data,
  input  logic         dsc_ready
);

  localparam int LOOKUP_BITS = 27;

  // ALLOCATION
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_slot <= '0;
    end else begin
      alloc_slot <= alloc_slot + 7'(alloc_valid);
    end
  end

  // DESCRIPTOR MEMORIES A AND B
  logic         descriptor_read;
  logic [6:0]   release_slot;
  logic [127:0] descriptor;

  fcp_regfile_128x64 u_descriptor_low (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (alloc_valid),
    .write_address (alloc_slot),
    .write_data    (alloc_descriptor[63:0]),
    .read_enable   (descriptor_read),
    .read_address  (release_slot),
    .read_data     (descriptor[63:0])
  );

  fcp_regfile_128x64 u_descriptor_high (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (alloc_valid),
    .write_address (alloc_slot),
    .write_data    (alloc_descriptor[127:64]),
    .read_enable   (descriptor_read),
    .read_address  (release_slot),
    .read_data     (descriptor[127:64])
  );

  // LOOKUP WRITE REGISTER
  logic                   lookup_write_valid;
  logic [6:0]             lookup_write_slot;
  logic [LOOKUP_BITS-1:0] lookup_write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_write_valid <= 1'b0;
    end else begin
      lookup_write_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      lookup_write_slot <= done_slot;
      lookup_write_data <= {done_entry, done_hit, done_context};
    end
  end

  // LOOKUP MEMORY C
  // A slot is read only after the edge that wrote it, since tracker_done moves
  // on that edge. The pointers carry a wrap bit so that 128 pending slots differ
  // from none.
  logic [7:0]  tracker_done;
  logic [7:0]  prefetch_slot;
  logic        lookup_read;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] lookup_data;
  // verilator lint_on UNUSEDSIGNAL

  fcp_regfile_128x64 u_lookup (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (lookup_write_valid),
    .write_address (lookup_write_slot),
    .write_data    ({37'd0, lookup_write_data}),
    .read_enable   (lookup_read),
    .read_address  (prefetch_slot[6:0]),
    .read_data     (lookup_data)
  );

  // LOOKUP PREFETCH
  // Memory outputs keep their word while their read clock is gated, so the
  // lookup word and the descriptor wait in the memories until the next stage
  // takes them.
  logic        held_valid;
  logic        held_to_head;
  logic        head_valid;
  logic        head_free;
  logic        head_hit;
  logic [19:0] head_context;
  logic [5:0]  head_entry;
  logic        head_ready;
  logic        head_release;

  assign head_free = !head_valid || head_release;
  assign held_to_head = held_valid && head_free;
  assign lookup_read = prefetch_slot != tracker_done && (!held_valid || held_to_head);

  always_ff @(posedge clk) begin
    if (reset) begin
      tracker_done <= '0;
      prefetch_slot <= '0;
      held_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      tracker_done <= tracker_done + 8'(lookup_write_valid);
      prefetch_slot <= prefetch_slot + 8'(lookup_read);
      held_valid <= lookup_read || (held_valid && !held_to_head);
      head_valid <= held_to_head || (head_valid && !head_release);
    end
  end

  // HEAD CHECK
  // The entry's context is compared before its acknowledged bit is trusted.
  always_ff @(posedge clk) begin
    if (held_to_head) begin
      {head_entry, head_hit, head_context} <= lookup_data[LOOKUP_BITS-1:0];
    end
  end

  assign check_entry = head_entry;
  assign head_ready = !head_hit || (check_acknowledged && check_context == head_context);

  // DESCRIPTOR READ
  logic        stage_valid;
  logic        stage_free;
  logic        stage_hit;
  logic [19:0] stage_context;

  assign head_release = head_valid && head_ready && stage_free;
  assign descriptor_read = head_release;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_slot <= '0;
    end else begin
      release_slot <= release_slot + 7'(head_release);
    end
  end

  always_ff @(posedge clk) begin
    if (head_release) begin
      stage_hit <= head_hit;
      stage_context <= head_context;
    end
  end

  // OUTPUT REGISTER AND SKID
  // dsc_ready drives only the hold multiplexer of the output register and the
  // two valid bits. Everything upstream sees the registered skid state, so one
  // descriptor per cycle leaves while dsc_ready stays 1.
  logic [149:0] stage_data;
  logic         skid_valid;
  logic [149:0] skid_data;
  logic         output_take;

  assign stage_data = {stage_hit, stage_hit, stage_context, descriptor};
  assign stage_free = !stage_valid || !skid_valid;
  assign output_take = !dsc_valid || dsc_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      skid_valid <= 1'b0;
      dsc_valid <= 1'b0;
    end else begin
      stage_valid <= head_release || (stage_valid && skid_valid);
      if (output_take) begin
        dsc_valid <= skid_valid || stage_valid;
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= skid_valid || stage_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_take) begin
      dsc_data <= skid_valid ? skid_data : stage_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= stage_data;
    end
  end

  // FREE SLOTS
  logic sent_valid;
  logic sent_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_valid <= 1'b0;
      sent_ready <= 1'b0;
      window_free <= 8'd128;
    end else begin
      sent_valid <= dsc_valid;
      sent_ready <= dsc_ready;
      window_free <= window_free - 8'(alloc_valid) + 8'(sent_valid && sent_ready);
    end
  end

  // RULES
  assert property (@(posedge clk) disable iff (reset) !(alloc_valid && window_free == 8'd0))
    else $error("fcp_window: allocation into a full window");
  assert property (@(posedge clk) disable iff (reset) !lookup_write_valid || lookup_write_slot == tracker_done[6:0])
    else $error("fcp_window: tracker result out of slot order");
  assert property (@(posedge clk) disable iff (reset) window_free <= 8'd128)
    else $error("fcp_window: more than 128 free slots");

endmodule
