// Configuration ring of register nodes in the ring_clk domain.
module fcp_ring (
  input  logic        ring_clk,
  input  logic        reset,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic [31:0] seed_value,
  output logic        seed_written,
  output logic [31:0] control_value,
  output logic        control_written,
  output logic [31:0] control_written_data,
  input  logic        status_load,
  input  logic [1:0]  status_select,
  input  logic [31:0] status_data
);

  // NODE TABLE
  // One row per node in hop order. A further register is added by growing
  // NODES and appending its row.
  localparam int NODES = 6;
  localparam int SEED          = 1;
  localparam int CONTROL       = 2;
  localparam int PARITY_ERRORS = 3;

  localparam logic [NODES*32-1:0] RESET_VALUES = {
    32'h0000_0000,   // STATE
    32'h0000_0000,   // DROPPED
    32'h0000_0000,   // PARITY_ERRORS
    32'h0000_0000,   // CONTROL
    32'h0020_0000,   // SEED
    32'h4643_5001    // IDENT
  };

  // CONTROL.PARITY_INJECT is a pulse and is not stored, so it reads 0.
  localparam logic [NODES*32-1:0] WRITE_MASKS = {
    32'h0000_0000,
    32'h0000_0000,
    32'h0000_0000,
    32'h0000_0000,
    32'hFFFF_FFFF,
    32'h0000_0000
  };

  localparam logic [NODES*32-1:0] LOAD_MASKS = {
    32'h0000_3F03,
    32'hFFFF_FFFF,
    32'h0000_FFFF,
    32'h0000_0000,
    32'h0000_0000,
    32'h0000_0000
  };

  // CHAIN
  logic [NODES:0]            chain_valid;
  logic [NODES:0][7:0]       chain_data;
  logic [NODES-1:0]          node_load;
  logic [NODES-1:0]          node_written;
  logic [NODES-1:0][31:0]    node_written_data;
  logic [NODES-1:0][31:0]    node_value;

  assign chain_valid[0] = ring_in_valid;
  assign chain_data[0] = ring_in_data;

  for (genvar node = 0; node < NODES; node++) begin : g_node
    assign node_load[node] = status_load && 32'(status_select) + PARITY_ERRORS == node;

    fcp_ring_node #(
      .RESET_VALUE (RESET_VALUES[node * 32 +: 32]),
      .WRITE_MASK  (WRITE_MASKS[node * 32 +: 32]),
      .LOAD_MASK   (LOAD_MASKS[node * 32 +: 32])
    ) u_node (
      .ring_clk     (ring_clk),
      .reset        (reset),
      .in_valid     (chain_valid[node]),
      .in_data      (chain_data[node]),
      .out_valid    (chain_valid[node + 1]),
      .out_data     (chain_data[node + 1]),
      .load         (node_load[node]),
      .load_data    (status_data),
      .write_strobe (node_written[node]),
      .write_data   (node_written_data[node]),
      .value        (node_value[node])
    );
  end

  assign ring_out_valid = chain_valid[NODES];
  assign ring_out_data = chain_data[NODES];

  // SETTINGS
  assign seed_value = node_value[SEED];
  assign seed_written = node_written[SEED];
  assign control_value = node_value[CONTROL];
  assign control_written = node_written[CONTROL];
  assign control_written_data = node_written_data[CONTROL];

endmodule
