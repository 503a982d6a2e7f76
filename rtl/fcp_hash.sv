// Keyed hash of a 320-bit key in two register stages, giving bank and set.
module fcp_hash #(
  parameter int PAYLOAD_BITS = 7
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    hold,
  input  logic [31:0]             seed,
  input  logic                    in_valid,
  input  logic [319:0]            in_key,
  input  logic [PAYLOAD_BITS-1:0] in_payload,
  output logic                    stage1_valid,
  output logic                    out_valid,
  output logic [319:0]            out_key,
  output logic [PAYLOAD_BITS-1:0] out_payload,
  output logic [1:0]              out_bank,
  output logic [7:0]              out_set
);

  localparam int          KEY_BITS   = 320;
  localparam int          CHUNKS     = 8;
  localparam int          CHUNK_BITS = KEY_BITS / CHUNKS;
  localparam int          CRC_BITS   = 22;
  localparam int          HASH_BITS  = 10;
  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // Bit k of row j is 1 when CRC bit j depends on key bit k. The CRC starts
  // from 0, so each of its bits is an XOR of key bits alone.
  function automatic logic [CRC_BITS*KEY_BITS-1:0] dependence();
    logic [31:0][KEY_BITS-1:0] state;
    logic [KEY_BITS-1:0]       feedback;
    for (int j = 0; j < 32; j++) begin
      state[j] = '0;
    end
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      feedback = state[31];
      feedback[i] = !feedback[i];
      for (int j = 31; j > 0; j--) begin
        state[j] = POLYNOMIAL[j] ? (state[j - 1] ^ feedback) : state[j - 1];
      end
      state[0] = POLYNOMIAL[0] ? feedback : '0;
    end
    for (int j = 0; j < CRC_BITS; j++) begin
      dependence[j * KEY_BITS +: KEY_BITS] = state[j];
    end
  endfunction

  localparam logic [CRC_BITS*KEY_BITS-1:0] DEPENDENCE = dependence();

  // STAGE 1 PARTIAL CRC OF KEY CHUNKS
  logic [CRC_BITS-1:0]             chunk_bits;
  logic [CHUNKS-1:0][CRC_BITS-1:0] chunk_sum;
  logic [CHUNKS-1:0][CRC_BITS-1:0] stage1_chunk_sum;
  logic [319:0]                    stage1_key;
  logic [PAYLOAD_BITS-1:0]         stage1_payload;

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      for (int j = 0; j < CRC_BITS; j++) begin
        chunk_bits[j] = ^(in_key[c * CHUNK_BITS +: CHUNK_BITS] & DEPENDENCE[j * KEY_BITS + c * CHUNK_BITS +: CHUNK_BITS]);
      end
      chunk_sum[c] = chunk_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else if (!hold) begin
      stage1_valid <= in_valid;
    end
  end

  // Data registers load whenever the pipeline moves, valid or not, so their
  // enable comes straight from the hold flop.
  always_ff @(posedge clk) begin
    if (!hold) begin
      stage1_chunk_sum <= chunk_sum;
      stage1_key <= in_key;
      stage1_payload <= in_payload;
    end
  end

  // STAGE 2 CRC AND SEED MATRIX
  // Row r of the 10 x 22 Toeplitz matrix takes seed[r - c + 21] in column c,
  // so seed[31] is unused. A lookup held here through a flush is hashed
  // under the seed of the cycle in which it leaves stage 1, so its bank and
  // set come from one seed or the other, never from both.
  logic [CRC_BITS-1:0]  crc;
  logic [CRC_BITS-1:0]  row;
  logic [HASH_BITS-1:0] hash;

  always_comb begin
    crc = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      crc = crc ^ stage1_chunk_sum[c];
    end
    for (int r = 0; r < HASH_BITS; r++) begin
      for (int c = 0; c < CRC_BITS; c++) begin
        row[c] = seed[r - c + CRC_BITS - 1];
      end
      hash[r] = ^(row & crc);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (!hold) begin
      out_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      out_bank <= hash[1:0];
      out_set <= hash[9:2];
      out_key <= stage1_key;
      out_payload <= stage1_payload;
    end
  end

endmodule
