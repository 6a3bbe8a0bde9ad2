// ====================================================================
// trf_top_port.sv   Port registers, row classifier and ready register
// ====================================================================

module trf_top_port
  import trf_pkg::*;
#(
  parameter bit CONFIG_PACKETS = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      reset_n_q,
  input  logic                      scan_en,

  input  logic                      valid,
  input  logic [ROW_BITS-1:0]       data,
  input  logic [TILE_BITS-1:0]      tile,
  input  logic [ROW_INDEX_BITS-1:0] row,
  input  logic                      layout,
  input  logic                      ready_next,

  output logic                      ready_q,
  output logic                      target_valid_next,
  output logic                      broadcast_q,
  output logic [TILES-1:0]          target_q,
  output logic [ROW_BITS-1:0]       data_q,
  output logic [ROW_INDEX_BITS-1:0] row_q,
  output logic                      layout_q,
  output logic                      row_error_q
);

  logic             accept;
  logic             targets_tile;
  logic [TILES-1:0] tile_hot;
  logic             error_q;
  logic             capture_clk;

  assign accept = valid & ready_q;

  // Row classifier
  // Bank rows and, on the load port, configuration packets target a tile.
  // Every other row is out of range and only raises the error pulse.
  assign targets_tile = (row < ROW_INDEX_BITS'(BANK_ROWS)) | (CONFIG_PACKETS & (row == ROW_INDEX_BITS'(CONFIG_ROW)));

  for (genvar k = 0; k < TILES; k++) begin : g_tile_hot
    assign tile_hot[k] = (tile == TILE_BITS'(k));
  end

  // Ready and valid registers
  // These take the raw rst_n, so that a row offered at the reset edge is
  // discarded and ready is low in every cycle after an edge in reset.
  assign target_valid_next = rst_n & accept & targets_tile;

  always_ff @(posedge clk) begin
    ready_q  <= rst_n & ready_next;
    target_q <= {TILES{target_valid_next}} & tile_hot;
    error_q  <= rst_n & accept & !targets_tile;
  end

  // Broadcast register
  // A configuration packet with the broadcast bit is registered here and
  // acts in the steering cycle, so that nothing is added to the next
  // state of the tile targets.  The raw reset is left out: all that the
  // register drives in the steering cycle is gated by the reset register.
  always_ff @(posedge clk) begin
    broadcast_q <= accept & CONFIG_PACKETS & (row == ROW_INDEX_BITS'(CONFIG_ROW)) & data[BROADCAST_BIT];
  end

  // Error pulse
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      row_error_q <= 1'b0;
    end else begin
      row_error_q <= error_q;
    end
  end

  // Row registers
  trf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    data_q   <= data;
    row_q    <= row;
    layout_q <= layout;
  end

endmodule
