// Seeded CRC-32 of a 320-bit key in two register stages, giving bank and set.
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
  localparam int          HASH_BITS  = 10;
  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // Bit k of row j is 1 when CRC bit j depends on key bit k (k < 320) or on
  // seed bit k - 320. The CRC is linear in both, so each output bit is an XOR.
  function automatic logic [HASH_BITS*(KEY_BITS+32)-1:0] dependence();
    logic [31:0][KEY_BITS+31:0] state;
    logic [KEY_BITS+31:0]       feedback;
    for (int j = 0; j < 32; j++) begin
      state[j] = (KEY_BITS + 32)'(1) << (KEY_BITS + j);
    end
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      feedback = state[31];
      feedback[i] = !feedback[i];
      for (int j = 31; j > 0; j--) begin
        state[j] = POLYNOMIAL[j] ? (state[j - 1] ^ feedback) : state[j - 1];
      end
      state[0] = POLYNOMIAL[0] ? feedback : '0;
    end
    for (int j = 0; j < HASH_BITS; j++) begin
      dependence[j * (KEY_BITS + 32) +: KEY_BITS + 32] = state[j];
    end
  endfunction

  localparam logic [HASH_BITS*(KEY_BITS+32)-1:0] DEPENDENCE = dependence();

  // STAGE 1 PARTIAL SUMS OF KEY CHUNKS AND SEED
  logic [HASH_BITS-1:0]             chunk_bits;
  logic [CHUNKS-1:0][HASH_BITS-1:0] chunk_sum;
  logic [HASH_BITS-1:0]             seed_sum;
  logic [CHUNKS-1:0][HASH_BITS-1:0] stage1_chunk_sum;
  logic [HASH_BITS-1:0]             stage1_seed_sum;
  logic [319:0]                     stage1_key;
  logic [PAYLOAD_BITS-1:0]          stage1_payload;

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      for (int j = 0; j < HASH_BITS; j++) begin
        chunk_bits[j] = ^(in_key[c * CHUNK_BITS +: CHUNK_BITS] & DEPENDENCE[j * (KEY_BITS + 32) + c * CHUNK_BITS +: CHUNK_BITS]);
      end
      chunk_sum[c] = chunk_bits;
    end
    for (int j = 0; j < HASH_BITS; j++) begin
      seed_sum[j] = ^(seed & DEPENDENCE[j * (KEY_BITS + 32) + KEY_BITS +: 32]);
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
      stage1_seed_sum <= seed_sum;
      stage1_key <= in_key;
      stage1_payload <= in_payload;
    end
  end

  // STAGE 2 BANK AND SET
  logic [HASH_BITS-1:0] hash;

  always_comb begin
    hash = stage1_seed_sum;
    for (int c = 0; c < CHUNKS; c++) begin
      hash = hash ^ stage1_chunk_sum[c];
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
