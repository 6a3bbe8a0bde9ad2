// ====================================================================
// trf_tile_write.sv   Tile collision decision and write selects
// ====================================================================

module trf_tile_write
  import trf_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  input  logic                      ld_valid_q,
  input  logic [ROW_BITS-1:0]       ld_data_q,
  input  logic [ROW_INDEX_BITS-1:0] ld_row_q,
  input  logic                      ld_layout_q,

  input  logic                      wb_valid_q,
  input  logic [ROW_BITS-1:0]       wb_data_q,
  input  logic [ROW_INDEX_BITS-1:0] wb_row_q,
  input  logic                      wb_layout_q,

  output logic [BANKS-1:0][BANK_ROWS-1:0][ELEMENTS-1:0]                  write_enable,
  output logic [BANKS-1:0][ELEMENTS-1:0][ELEMENTS-1:0][ELEMENT_BITS-1:0] write_source
);

  logic                                   write;
  logic [ROW_INDEX_BITS-1:0]              row;
  logic                                   layout;
  logic [BANK_ROWS-1:0]                   row_hot;
  logic [FRAGMENTS-1:0]                   fragment_hot;
  logic [ELEMENTS-1:0]                    element_hot;
  logic                                   select_load;
  logic                                   select_load_q;
  logic [BANKS-1:0]                       load_direct;
  logic [BANKS-1:0]                       load_transposed;
  logic [BANKS-1:0]                       writeback_direct;
  logic [BANKS-1:0]                       writeback_transposed;
  logic [ELEMENTS-1:0][ELEMENT_BITS-1:0]  load_element;
  logic [ELEMENTS-1:0][ELEMENT_BITS-1:0]  writeback_element;

  assign load_element      = ld_data_q;
  assign writeback_element = wb_data_q;

  // Collision decision
  // The load wins over a writeback in the same cycle. A configuration
  // packet carries row 31, which decodes to no bank row, so it drops the
  // writeback and writes nothing.
  assign write  = ld_valid_q | wb_valid_q;
  assign row    = ld_valid_q ? ld_row_q : wb_row_q;
  assign layout = ld_valid_q ? ld_layout_q : wb_layout_q;

  // Row decode
  for (genvar r = 0; r < BANK_ROWS; r++) begin : g_row_hot
    assign row_hot[r] = write & (row == ROW_INDEX_BITS'(r));
  end

  for (genvar f = 0; f < FRAGMENTS; f++) begin : g_fragment_hot
    assign fragment_hot[f] = write & (row[ROW_INDEX_BITS-1:PHASE_BITS] == (ROW_INDEX_BITS - PHASE_BITS)'(f));
  end

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_element_hot
    assign element_hot[e] = (row[PHASE_BITS-1:0] == PHASE_BITS'(e));
  end

  // Clock gate enables
  for (genvar b = 0; b < BANKS; b++) begin : g_enable_bank
    for (genvar r = 0; r < BANK_ROWS; r++) begin : g_enable_row
      for (genvar e = 0; e < ELEMENTS; e++) begin : g_enable_element
        assign write_enable[b][r][e] = (layout == 1'(b)) ? row_hot[r] : fragment_hot[r / ELEMENTS] & element_hot[e];
      end
    end
  end

  // Source selects
  // The sources hold the last write's register while no row is valid, so
  // that the bank D pins stay still between writes and do not swing from
  // a load's row back to the held writeback.
  assign select_load = ld_valid_q | (!wb_valid_q & select_load_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_load_q <= 1'b0;
    end else begin
      select_load_q <= select_load;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_select
    assign load_direct[b]          = select_load & (ld_layout_q == 1'(b));
    assign load_transposed[b]      = select_load & (ld_layout_q != 1'(b));
    assign writeback_direct[b]     = !select_load & (wb_layout_q == 1'(b));
    assign writeback_transposed[b] = !select_load & (wb_layout_q != 1'(b));
  end

  // Write sources
  // Rows r and r+8 take element e from one source, indexed by r mod 8.
  for (genvar b = 0; b < BANKS; b++) begin : g_source_bank
    for (genvar i = 0; i < ELEMENTS; i++) begin : g_source_row
      for (genvar e = 0; e < ELEMENTS; e++) begin : g_source_element
        assign write_source[b][i][e] = ({ELEMENT_BITS{load_direct[b]}} & load_element[e])
                                     | ({ELEMENT_BITS{load_transposed[b]}} & load_element[i])
                                     | ({ELEMENT_BITS{writeback_direct[b]}} & writeback_element[e])
                                     | ({ELEMENT_BITS{writeback_transposed[b]}} & writeback_element[i]);
      end
    end
  end

endmodule
