// One register node of the configuration ring, one ring_clk stage from its input to its output.
module fcp_ring_node #(
  parameter logic [31:0] RESET_VALUE = '0,
  parameter logic [31:0] WRITE_MASK  = '0,
  parameter logic [31:0] LOAD_MASK   = '0
) (
  input  logic        ring_clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  input  logic        load,
  input  logic [31:0] load_data,
  output logic        write_strobe,
  output logic [31:0] write_data,
  output logic [31:0] value
);

  localparam logic [31:0] STORED_MASK = WRITE_MASK | LOAD_MASK;

  // FRAME POSITION
  // Bytes 0 to 4 of a frame arrive on consecutive cycles. An idle cycle ends
  // the frame, so a cut frame writes nothing.
  logic [2:0] position;
  logic       header;
  logic       last_byte;
  logic       frame_addressed;
  logic       frame_write;
  logic       addressed;

  assign header = in_valid && position == 3'd0;
  assign last_byte = in_valid && position == 3'd4;
  assign addressed = header && !in_data[7] && in_data[5:0] == 6'd0;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      position <= '0;
      frame_addressed <= 1'b0;
      frame_write <= 1'b0;
    end else begin
      if (!in_valid || last_byte) begin
        position <= '0;
      end else begin
        position <= position + 1'b1;
      end
      if (header) begin
        frame_addressed <= addressed;
        frame_write <= in_data[6];
      end else if (!in_valid || last_byte) begin
        frame_addressed <= 1'b0;
      end
    end
  end

  // DATA SHIFT REGISTER
  // A read copies the register when its header passes, so its four bytes
  // belong to one value. A write collects its bytes here.
  logic [31:0] data_shift;
  logic        data_byte;

  assign data_byte = in_valid && position != 3'd0 && frame_addressed;

  always_ff @(posedge ring_clk) begin
    if (addressed && !in_data[6]) begin
      data_shift <= value;
    end else if (data_byte) begin
      data_shift <= {data_shift[23:0], frame_write ? in_data : 8'h00};
    end
  end

  // OUTPUT STAGE
  logic [7:0] next_byte;

  always_comb begin
    next_byte = in_data;
    if (header && !in_data[7]) begin
      if (in_data[5:0] == 6'd0) begin
        next_byte[7] = 1'b1;
      end else begin
        next_byte[5:0] = in_data[5:0] - 1'b1;
      end
    end else if (data_byte && !frame_write) begin
      next_byte = data_shift[31:24];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data <= next_byte;
  end

  // REGISTER
  logic        write_now;
  logic [31:0] write_word;
  logic [31:0] stored;

  assign write_now = last_byte && frame_addressed && frame_write;
  assign write_word = {data_shift[23:0], in_data};

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      stored <= RESET_VALUE & STORED_MASK;
      write_strobe <= 1'b0;
    end else begin
      if (write_now) begin
        stored <= (stored & ~WRITE_MASK) | (write_word & WRITE_MASK);
      end else if (load) begin
        stored <= (stored & ~LOAD_MASK) | (load_data & LOAD_MASK);
      end
      write_strobe <= write_now;
    end
  end

  assign value = (stored & STORED_MASK) | (RESET_VALUE & ~STORED_MASK);
  assign write_data = data_shift;

endmodule
