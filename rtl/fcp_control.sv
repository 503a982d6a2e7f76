// Core resets, settings reload, flush on a seed change and the intake enables.
module fcp_control (
  input  logic        clk,
  input  logic        rst_n_sync,
  output logic        reset,
  output logic        bank_rst_n,
  input  logic        settings_loaded,
  input  logic        setting_valid,
  input  logic [1:0]  setting_select,
  input  logic [31:0] setting_value,
  output logic        setting_ready,
  input  logic [3:0]  bank_sweeping,
  input  logic        intake_idle,
  input  logic [1:0]  lookup_hash_valid,
  input  logic [1:0]  insert_hash_valid,
  input  logic        broadcast_idle,
  input  logic        lookup_waiting,
  input  logic        insert_taken,
  output logic        intake_enable,
  output logic        update_enable,
  output logic [31:0] seed,
  output logic        parity_inject_armed,
  output logic        lookup_stop,
  output logic        ins_sweep,
  output logic        sweep_or_flush
);

  localparam logic [1:0] SELECT_SEED    = 2'd0;
  localparam logic [1:0] SELECT_CONTROL = 2'd1;

  // RESETS
  // The top's registers stay in reset for one edge after the synchronizer
  // releases. A pulse that no edge samples then still holds them over the
  // first edge of the banks' reset, which arrives two edges later through
  // bank_rst_n and the partitions' port register, so no response from before
  // the reset is captured.
  logic reset_release;

  always_ff @(posedge clk) begin
    reset_release <= rst_n_sync;
  end

  assign reset = !rst_n_sync || !reset_release;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n_sync;
  end

  // SEQUENCE
  typedef enum logic [1:0] {
    LOADING,
    READY,
    DRAIN,
    SWEEP
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        take_seed;
  logic        take_control;
  logic        seed_changes;
  logic [31:0] new_seed;
  logic [3:0]  sweep_seen;
  logic        sweep_done;
  logic        drained;
  logic        pipeline_idle;

  assign setting_ready = state == LOADING || state == READY;
  assign take_seed = setting_valid && setting_ready && setting_select == SELECT_SEED;
  assign take_control = setting_valid && setting_ready && setting_select == SELECT_CONTROL;
  assign seed_changes = take_seed && state == READY && setting_value != seed;

  // The drain ends once the banks hold no lookup or insert. Responses at the
  // top may still wait for the in-order stage, which may itself wait for an
  // unpin behind the stopped insert queue. So may a lookup that waits in the
  // broadcast for a credit, and the headers held behind it. These are sent
  // only after the flush, with the bank and set hashed before it.
  assign pipeline_idle = (lookup_waiting || intake_idle && lookup_hash_valid == '0) && insert_hash_valid == '0 && broadcast_idle;

  // No lookup is sent from the drain's end until the sweep is over, since a
  // credit may come back in that time.
  assign lookup_stop = drained || state == SWEEP;

  // A bank counts as swept once its sweeping flag was seen high and then low,
  // because the flag reaches the top several cycles after the sweep pulse.
  assign sweep_done = &sweep_seen && bank_sweeping == '0;

  always_comb begin
    state_next = state;
    case (state)
      LOADING: begin
        if (sweep_done && settings_loaded) begin
          state_next = READY;
        end
      end
      READY: begin
        if (seed_changes) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = SWEEP;
        end
      end
      default: begin
        if (sweep_done) begin
          state_next = READY;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= LOADING;
      sweep_seen <= '0;
      ins_sweep <= 1'b0;
      drained <= 1'b0;
    end else begin
      state <= state_next;
      ins_sweep <= state == DRAIN && state_next == SWEEP;
      drained <= pipeline_idle && state == DRAIN;
      if (state == DRAIN) begin
        sweep_seen <= '0;
      end else begin
        sweep_seen <= sweep_seen | bank_sweeping;
      end
    end
  end

  // ENABLES
  always_ff @(posedge clk) begin
    if (reset) begin
      intake_enable <= 1'b0;
      update_enable <= 1'b0;
    end else begin
      intake_enable <= state_next == READY;
      update_enable <= state_next != LOADING;
    end
  end

  // SEED
  // A seed that arrives with the reload after a reset is taken at once,
  // because the reset sweep clears the table anyway.
  always_ff @(posedge clk) begin
    if (take_seed && state == LOADING) begin
      seed <= setting_value;
    end else if (state == SWEEP && sweep_done) begin
      seed <= new_seed;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_changes) begin
      new_seed <= setting_value;
    end
  end

  // PARITY INJECTION
  always_ff @(posedge clk) begin
    if (reset) begin
      parity_inject_armed <= 1'b0;
    end else begin
      parity_inject_armed <= (take_control && setting_value[0]) || (parity_inject_armed && !insert_taken);
    end
  end

  assign sweep_or_flush = (state == LOADING && !sweep_done) || state == DRAIN || state == SWEEP;

endmodule
