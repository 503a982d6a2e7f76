// Settings from the ring to the core and status from the core to the ring, one register per handshake.
module fcp_settings (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_core_reset,
  input  logic [31:0] seed_value,
  input  logic        seed_written,
  input  logic [31:0] control_value,
  input  logic        control_written,
  input  logic [31:0] control_written_data,
  output logic        status_load,
  output logic [1:0]  status_select,
  output logic [31:0] status_data,
  input  logic        clk,
  input  logic        reset,
  output logic        setting_valid,
  output logic [1:0]  setting_select,
  output logic [31:0] setting_value,
  input  logic        setting_ready,
  output logic        settings_loaded,
  input  logic [31:0] parity_errors_word,
  input  logic [31:0] dropped_word,
  input  logic [31:0] state_word
);

  localparam logic [1:0] SELECT_SEED    = 2'd0;
  localparam logic [1:0] SELECT_CONTROL = 2'd1;
  localparam logic [1:0] LAST_STATUS    = 2'd2;
  localparam logic [31:0] CONTROL_PULSES = 32'h0000_0001;

  // RING DOMAIN SETTINGS SCHEDULE
  // Each written register is marked pending and sent with its value at the
  // time of sending. A reload marks every setting pending. Pulse bits of
  // CONTROL are not stored in the ring, so they travel only with the transfer
  // that follows their write, never with a reload.
  logic        reload_request;
  logic        reload_request_ring;
  logic        reload_acknowledge;
  logic        reloading;
  logic        reload_start;
  logic        reload_done;
  logic        pending_seed;
  logic        pending_control;
  logic [31:0] control_pulses;
  logic        settings_send_valid;
  logic        settings_send_ready;
  logic [33:0] settings_send_data;
  logic        launch_seed;
  logic        launch_control;
  logic        settings_request;
  logic [33:0] settings_data;
  logic        settings_acknowledge;

  fcp_bit_sync u_reload_request_sync (
    .clk (ring_clk),
    .d   (reload_request),
    .q   (reload_request_ring)
  );

  assign reload_start = reload_request_ring && !reload_acknowledge && !reloading && !ring_core_reset;
  assign reload_done = reloading && !pending_seed && !pending_control && settings_send_ready;
  assign settings_send_valid = pending_seed || pending_control;
  assign launch_seed = settings_send_ready && pending_seed;
  assign launch_control = settings_send_ready && !pending_seed && pending_control;
  assign settings_send_data = pending_seed ? {SELECT_SEED, seed_value} : {SELECT_CONTROL, control_value | control_pulses};

  // A core reset ends the reload that runs, so the core's next request starts
  // a new one and no acknowledge from before its reset reaches it.
  logic crossing_reset;

  assign crossing_reset = ring_reset || ring_core_reset;

  always_ff @(posedge ring_clk) begin
    if (crossing_reset) begin
      reloading <= 1'b0;
      reload_acknowledge <= 1'b0;
    end else begin
      reloading <= reload_start || (reloading && !reload_done);
      reload_acknowledge <= reload_request_ring && (reload_acknowledge || reload_done);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      pending_seed <= 1'b0;
      pending_control <= 1'b0;
      control_pulses <= '0;
    end else begin
      pending_seed <= reload_start || seed_written || (pending_seed && !launch_seed);
      pending_control <= reload_start || control_written || (pending_control && !launch_control);
      if (control_written) begin
        control_pulses <= (control_pulses & {32{!launch_control}}) | (control_written_data & CONTROL_PULSES);
      end else if (launch_control) begin
        control_pulses <= '0;
      end
    end
  end

  fcp_handshake_source #(
    .WIDTH (34)
  ) u_settings_source (
    .clk               (ring_clk),
    .reset             (ring_reset),
    .send_valid        (settings_send_valid),
    .send_data         (settings_send_data),
    .send_ready        (settings_send_ready),
    .request           (settings_request),
    .data              (settings_data),
    .acknowledge_async (settings_acknowledge)
  );

  // CORE DOMAIN SETTINGS
  logic [33:0] setting_word;

  fcp_handshake_sink #(
    .WIDTH (34)
  ) u_settings_sink (
    .clk           (clk),
    .reset         (reset),
    .request_async (settings_request),
    .data_async    (settings_data),
    .acknowledge   (settings_acknowledge),
    .receive_valid (setting_valid),
    .receive_data  (setting_word),
    .receive_ready (setting_ready)
  );

  assign {setting_select, setting_value} = setting_word;

  // CORE DOMAIN RELOAD AFTER RESET
  // The core first waits for the ring to drop its acknowledge of an earlier
  // reload, then asks for all settings and is loaded once they were taken.
  logic reload_acknowledge_core;
  logic reload_waiting;

  fcp_bit_sync u_reload_acknowledge_sync (
    .clk (clk),
    .d   (reload_acknowledge),
    .q   (reload_acknowledge_core)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      reload_request <= 1'b0;
      reload_waiting <= 1'b1;
      settings_loaded <= 1'b0;
    end else begin
      if (reload_waiting && !reload_acknowledge_core) begin
        reload_waiting <= 1'b0;
        reload_request <= 1'b1;
      end else if (reload_request && reload_acknowledge_core) begin
        reload_request <= 1'b0;
        settings_loaded <= 1'b1;
      end
    end
  end

  // CORE DOMAIN STATUS ROUND
  logic [1:0]  status_send_select;
  logic        status_send_ready;
  logic [31:0] status_send_value;
  logic        status_request;
  logic [33:0] status_word;
  logic        status_acknowledge;

  always_comb begin
    case (status_send_select)
      2'd0:    status_send_value = parity_errors_word;
      2'd1:    status_send_value = dropped_word;
      default: status_send_value = state_word;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_send_select <= '0;
    end else if (status_send_ready) begin
      status_send_select <= (status_send_select == LAST_STATUS) ? 2'd0 : status_send_select + 1'b1;
    end
  end

  fcp_handshake_source #(
    .WIDTH (34)
  ) u_status_source (
    .clk               (clk),
    .reset             (reset),
    .send_valid        (1'b1),
    .send_data         ({status_send_select, status_send_value}),
    .send_ready        (status_send_ready),
    .request           (status_request),
    .data              (status_word),
    .acknowledge_async (status_acknowledge)
  );

  // RING DOMAIN STATUS
  // The sink stays in reset over a core reset, because the status source may
  // drop its request and raise it with a new word faster than ring_clk can
  // see the low.
  fcp_handshake_sink #(
    .WIDTH (34)
  ) u_status_sink (
    .clk           (ring_clk),
    .reset         (crossing_reset),
    .request_async (status_request),
    .data_async    (status_word),
    .acknowledge   (status_acknowledge),
    .receive_valid (status_load),
    .receive_data  ({status_select, status_data}),
    .receive_ready (1'b1)
  );

endmodule
