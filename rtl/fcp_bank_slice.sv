// One slice of one way: its table memory and the compare of its part of the entry.
module fcp_bank_slice #(
  parameter  int SLICE       = 0,
  localparam int KEY_BITS    = (SLICE == 2) ? 64 : 128,
  localparam int RESULT_BITS = (SLICE == 2) ? 26 : 2
) (
  input  logic                   clk,
  input  logic                   test_mode,
  input  logic                   enable,
  input  logic                   write,
  input  logic [7:0]             address,
  input  logic [127:0]           write_data,
  input  logic [KEY_BITS-1:0]    compare_key,
  output logic [RESULT_BITS-1:0] result
);

  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic         key_match;
  logic         word_parity;

  fcp_sram_256x128 u_sram (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // PARTIAL COMPARE
  // The result holds {match, parity} in bits [1:0]. Slice 2 adds the stored
  // {parity[2:0], valid, context} above them, read_data[127:88] being unused.
  if (SLICE == 2) begin : g_tag_slice
    assign key_match = read_data[63:0] == compare_key;
    assign word_parity = ^read_data[84:0];

    always_ff @(posedge clk) begin
      result <= {read_data[87:64], word_parity, key_match};
    end
  end else begin : g_key_slice
    assign key_match = read_data == compare_key;
    assign word_parity = ^read_data;

    always_ff @(posedge clk) begin
      result <= {word_parity, key_match};
    end
  end

endmodule
