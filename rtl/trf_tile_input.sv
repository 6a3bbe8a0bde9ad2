// ====================================================================
// trf_tile_input.sv   Tile load and writeback input registers
// ====================================================================

module trf_tile_input
  import trf_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  input  logic                      ld_valid,
  input  logic [ROW_BITS-1:0]       ld_data,
  input  logic [ROW_INDEX_BITS-1:0] ld_row,
  input  logic                      ld_layout,

  input  logic                      wb_rep_valid,
  input  logic [ROW_BITS-1:0]       wb_rep_data,
  input  logic [ROW_INDEX_BITS-1:0] wb_rep_row,
  input  logic                      wb_rep_layout,

  input  logic                      wb_new_valid,
  input  logic [ROW_BITS-1:0]       wb_new_data,
  input  logic [ROW_INDEX_BITS-1:0] wb_new_row,
  input  logic                      wb_new_layout,

  output logic                      ld_valid_q,
  output logic [ROW_BITS-1:0]       ld_data_q,
  output logic [ROW_INDEX_BITS-1:0] ld_row_q,
  output logic                      ld_layout_q,

  output logic                      wb_valid_q,
  output logic [ROW_BITS-1:0]       wb_data_q,
  output logic [ROW_INDEX_BITS-1:0] wb_row_q,
  output logic                      wb_layout_q
);

  logic wb_valid;

  // At most one of the replay and the new writeback targets this tile
  assign wb_valid = wb_rep_valid | wb_new_valid;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ld_valid_q <= 1'b0;
      wb_valid_q <= 1'b0;
    end else begin
      ld_valid_q <= ld_valid;
      wb_valid_q <= wb_valid;
    end
  end

  // Load and writeback registers
  // Neither register is clock gated. Their valids are the latest signals
  // of the top's steering cycle, and a clock gate placed ahead of the
  // register tree needs its enable more than 100 ps before the registers'
  // mean clock edge, which the tile's port budget cannot give.
  always_ff @(posedge clk) begin
    ld_data_q   <= ld_data;
    ld_row_q    <= ld_row;
    ld_layout_q <= ld_layout;
  end

  // The row is selected by the new writeback's valid, which the top takes
  // from its registers early in the cycle, and not by the replay valid,
  // which ends the top's replay select. At most one of the two is set.
  always_ff @(posedge clk) begin
    wb_data_q   <= wb_new_valid ? wb_new_data : wb_rep_data;
    wb_row_q    <= wb_new_valid ? wb_new_row : wb_rep_row;
    wb_layout_q <= wb_new_valid ? wb_new_layout : wb_rep_layout;
  end

endmodule
