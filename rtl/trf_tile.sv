// ====================================================================
// trf_tile.sv   Finial-TRF tile with lane and row banks
// ====================================================================

module trf_tile
  import trf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        ld_valid,
  input  logic [ROW_BITS-1:0]         ld_data,
  input  logic [ROW_INDEX_BITS-1:0]   ld_row,
  input  logic                        ld_layout,

  input  logic                        wb_rep_valid,
  input  logic [ROW_BITS-1:0]         wb_rep_data,
  input  logic [ROW_INDEX_BITS-1:0]   wb_rep_row,
  input  logic                        wb_rep_layout,

  input  logic                        wb_new_valid,
  input  logic [ROW_BITS-1:0]         wb_new_data,
  input  logic [ROW_INDEX_BITS-1:0]   wb_new_row,
  input  logic                        wb_new_layout,

  output logic [ROW_BITS-1:0]         op_lane_data,
  output logic [ROW_BITS-1:0]         op_row_data,
  output logic                        op_lane_valid,
  output logic                        op_row_valid,

  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // Bank size check
  // A partial fragment cannot hold its transpose.
  if (BANK_ROWS % ELEMENTS != 0) begin : g_bank_rows_check
    $fatal(1, "BANK_ROWS is %0d, but it must be a multiple of %0d", BANK_ROWS, ELEMENTS);
  end

  logic                                                          reset_n_q;
  logic                                                          ld_valid_q;
  logic [ROW_BITS-1:0]                                           ld_data_q;
  logic [ROW_INDEX_BITS-1:0]                                     ld_row_q;
  logic                                                          ld_layout_q;
  logic                                                          wb_valid_q;
  logic [ROW_BITS-1:0]                                           wb_data_q;
  logic [ROW_INDEX_BITS-1:0]                                     wb_row_q;
  logic                                                          wb_layout_q;
  logic [BANKS-1:0][BANK_ROWS-1:0][ELEMENTS-1:0]                  write_enable;
  logic [BANKS-1:0][ELEMENTS-1:0][ELEMENTS-1:0][ELEMENT_BITS-1:0] write_source;
  read_config_t                                                  packet;
  logic [READ_ROW_BITS-1:0]                                      lane_read_row;
  logic [READ_ROW_BITS-1:0]                                      row_read_row;

  // Reset register
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Input registers
  trf_tile_input u_input (
    .clk           (clk),
    .reset_n       (reset_n_q),
    .scan_en       (scan_en),
    .ld_valid      (ld_valid),
    .ld_data       (ld_data),
    .ld_row        (ld_row),
    .ld_layout     (ld_layout),
    .wb_rep_valid  (wb_rep_valid),
    .wb_rep_data   (wb_rep_data),
    .wb_rep_row    (wb_rep_row),
    .wb_rep_layout (wb_rep_layout),
    .wb_new_valid  (wb_new_valid),
    .wb_new_data   (wb_new_data),
    .wb_new_row    (wb_new_row),
    .wb_new_layout (wb_new_layout),
    .ld_valid_q    (ld_valid_q),
    .ld_data_q     (ld_data_q),
    .ld_row_q      (ld_row_q),
    .ld_layout_q   (ld_layout_q),
    .wb_valid_q    (wb_valid_q),
    .wb_data_q     (wb_data_q),
    .wb_row_q      (wb_row_q),
    .wb_layout_q   (wb_layout_q)
  );

  // Collision decision and write selects
  trf_tile_write u_write (
    .clk          (clk),
    .reset_n      (reset_n_q),
    .ld_valid_q   (ld_valid_q),
    .ld_data_q    (ld_data_q),
    .ld_row_q     (ld_row_q),
    .ld_layout_q  (ld_layout_q),
    .wb_valid_q   (wb_valid_q),
    .wb_data_q    (wb_data_q),
    .wb_row_q     (wb_row_q),
    .wb_layout_q  (wb_layout_q),
    .write_enable (write_enable),
    .write_source (write_source)
  );

  // Read configuration
  assign packet.lane_enable   = ld_data_q[LANE_ENABLE_BIT];
  assign packet.row_enable    = ld_data_q[ROW_ENABLE_BIT];
  assign packet.lane_fragment = ld_data_q[LANE_FRAGMENT_LSB +: FRAGMENT_BITS];
  assign packet.row_fragment  = ld_data_q[ROW_FRAGMENT_LSB +: FRAGMENT_BITS];

  trf_tile_config u_config (
    .clk           (clk),
    .reset_n       (reset_n_q),
    .ld_valid_q    (ld_valid_q),
    .ld_row_q      (ld_row_q),
    .packet        (packet),
    .lane_read_row (lane_read_row),
    .row_read_row  (row_read_row),
    .lane_valid_q  (op_lane_valid),
    .row_valid_q   (op_row_valid)
  );

  // Banks
  trf_tile_bank u_lane_bank (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable[LANE_BANK]),
    .write_source (write_source[LANE_BANK]),
    .read_row     (lane_read_row),
    .read_data_q  (op_lane_data)
  );

  trf_tile_bank u_row_bank (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable[ROW_BANK]),
    .write_source (write_source[ROW_BANK]),
    .read_row     (row_read_row),
    .read_data_q  (op_row_data)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
