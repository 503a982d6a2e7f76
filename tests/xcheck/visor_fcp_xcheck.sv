`timescale 1ps/1ps

module visor_fcp_xcheck;

  // TIMING
  localparam int CLOCK_HIGH = 470;
  localparam int CLOCK_LOW = 471;
  localparam int RING_HALF = 4000;
  localparam int UNRESET_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RELEASE_DELAY = 12;
  localparam int READY_LIMIT_CYCLES = 4000;
  localparam int IDLE_CYCLES = 400;
  localparam int MAX_REPORTS = 10;

  // The first edge of a reset loads the reset values, so the values sampled
  // from the second edge on must already be known.
  localparam int FIRST_CHECKED_EDGE = 2;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [47:0]  scan_in = 'x;
  logic [47:0]  scan_out;
  logic         hdr_valid = 1'b0;
  logic [447:0] hdr_data = 'x;
  logic         hdr_ready;
  logic         upd_valid = 1'b0;
  logic [343:0] upd_data = 'x;
  logic         upd_ready;
  logic         dsc_valid;
  logic [149:0] dsc_data;
  logic         dsc_ready = 1'b0;
  logic         ccr_valid;
  logic [21:0]  ccr_data;
  logic         ccr_credit = 1'b0;
  logic         cca_valid = 1'b0;
  logic [19:0]  cca_data = 'x;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 'x;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  visor_fcp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .hdr_valid      (hdr_valid),
    .hdr_data       (hdr_data),
    .hdr_ready      (hdr_ready),
    .upd_valid      (upd_valid),
    .upd_data       (upd_data),
    .upd_ready      (upd_ready),
    .dsc_valid      (dsc_valid),
    .dsc_data       (dsc_data),
    .dsc_ready      (dsc_ready),
    .ccr_valid      (ccr_valid),
    .ccr_data       (ccr_data),
    .ccr_credit     (ccr_credit),
    .cca_valid      (cca_valid),
    .cca_data       (cca_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // CLOCKS
  always begin
    #CLOCK_LOW clk = 1'b1;
    #CLOCK_HIGH clk = 1'b0;
  end

  always #RING_HALF ring_clk = !ring_clk;

  // CHECKS
  // Each output is sampled at the rising edge of its clock, as the next block
  // samples it. While its reset is low an output must be 0, the value that
  // the interface promises, and at every later edge it must be 0 or 1.
  localparam int HDR_READY = 0;
  localparam int UPD_READY = 1;
  localparam int DSC_VALID = 2;
  localparam int CCR_VALID = 3;
  localparam int SCAN_OUT = 4;
  localparam int RING_OUT_VALID = 5;
  localparam int SIGNALS = 6;

  string signal_names [SIGNALS];
  int    signal_errors [SIGNALS];
  int    errors = 0;
  int    core_reset_edges = 0;
  int    ring_reset_edges = 0;
  bit    core_checking = 1'b0;
  bit    ring_checking = 1'b0;
  int    core_checks = 0;
  int    ring_checks = 0;

  initial begin
    signal_names[HDR_READY] = "hdr_ready";
    signal_names[UPD_READY] = "upd_ready";
    signal_names[DSC_VALID] = "dsc_valid";
    signal_names[CCR_VALID] = "ccr_valid";
    signal_names[SCAN_OUT] = "scan_out";
    signal_names[RING_OUT_VALID] = "ring_out_valid";
    for (int i = 0; i < SIGNALS; i++) begin
      signal_errors[i] = 0;
    end
  end

  task automatic report(input int signal, input string value, input bit in_reset);
    errors++;
    signal_errors[signal]++;
    if (errors > MAX_REPORTS && signal_errors[signal] > 1) begin
      return;
    end
    if (in_reset) begin
      $display("XCHECK ERROR at %0t ps: %s is %s in reset", $time, signal_names[signal], value);
    end else begin
      $display("XCHECK ERROR at %0t ps: %s is %s", $time, signal_names[signal], value);
    end
  endtask

  task automatic check_bit(input int signal, input logic value, input bit in_reset);
    if (in_reset ? value !== 1'b0 : $isunknown(value)) begin
      report(signal, $sformatf("%b", value), in_reset);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= FIRST_CHECKED_EDGE) begin
        core_checking = 1'b1;
      end
    end
    if (core_checking) begin
      core_checks++;
      check_bit(HDR_READY, hdr_ready, !rst_n);
      check_bit(UPD_READY, upd_ready, !rst_n);
      check_bit(DSC_VALID, dsc_valid, !rst_n);
      check_bit(CCR_VALID, ccr_valid, !rst_n);
      if ($isunknown(scan_out)) begin
        report(SCAN_OUT, $sformatf("%h", scan_out), 1'b0);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges >= FIRST_CHECKED_EDGE) begin
        ring_checking = 1'b1;
      end
    end
    if (ring_checking) begin
      ring_checks++;
      check_bit(RING_OUT_VALID, ring_out_valid, !ring_rst_n);
    end
  end

  // STIMULUS
  // Inputs that the interface says are ignored in reset are unknown until
  // their reset is released, and data buses stay unknown while idle.
  int cycle = 0;
  int release_cycle = 0;
  int ready_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    repeat (UNRESET_CYCLES) @(posedge clk);
    #(CLOCK_LOW / 3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ccr_credit = 1'bx;
    cca_valid = 1'bx;
    ring_in_valid = 1'bx;

    // Release the core first, so the reload waits for the ring.
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLOCK_HIGH / 2);
    rst_n = 1'b1;
    ccr_credit = 1'b0;
    cca_valid = 1'b0;
    release_cycle = cycle;

    repeat (RING_RELEASE_DELAY) @(posedge clk);
    #(CLOCK_HIGH / 2);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    // Sweep and settings reload
    while (!(hdr_ready === 1'b1 && upd_ready === 1'b1) && cycle - release_cycle < READY_LIMIT_CYCLES) begin
      @(posedge clk);
    end
    ready_cycle = hdr_ready === 1'b1 && upd_ready === 1'b1 ? cycle - release_cycle : -1;

    // Idle with a moving dsc_ready
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      #(CLOCK_HIGH / 2);
      dsc_ready = cycle % 3 != 0;
    end

    finish_run();
  end

  task automatic finish_run();
    if (core_checks == 0 || ring_checks == 0) begin
      $display("XCHECK FAIL no checks ran (%0d core, %0d ring)", core_checks, ring_checks);
      $fatal(1);
    end
    if (ready_cycle < 0) begin
      $display("XCHECK FAIL hdr_ready and upd_ready not both 1 within %0d cycles of the core reset release", READY_LIMIT_CYCLES);
      $fatal(1);
    end
    if (errors != 0) begin
      for (int i = 0; i < SIGNALS; i++) begin
        if (signal_errors[i] != 0) begin
          $display("XCHECK %s failed at %0d edges", signal_names[i], signal_errors[i]);
        end
      end
      $display("XCHECK FAIL %0d unknown or nonzero control outputs, %0d core and %0d ring edges checked", errors, core_checks, ring_checks);
      $fatal(1);
    end
    $display("XCHECK PASS %0d core and %0d ring edges checked, ready %0d cycles after the core reset release", core_checks, ring_checks, ready_cycle);
    $finish;
  endtask

endmodule
