// ====================================================================
// trf_tile_input.sv   Tile input registers gated by row target
// ====================================================================

module trf_tile_input
  import trf_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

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
  // They stay on the free clock, so that a valid falls in the cycle after
  // its row and a synchronous reset reaches them at every edge.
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
  // Each register takes a row only in a cycle in which that row targets
  // this tile: the load register when ld_valid is set (a load to this
  // tile or a configuration packet, which the top sends to every tile),
  // the writeback register when the replay or the new writeback is valid.
  // Otherwise it holds the last row that targeted the tile while its
  // valid bit is low, so that no bank, configuration or output register
  // reads it.
  logic                ld_enable;
  logic                wb_enable;
  logic                gate_open;
  logic [ROW_BITS-1:0] wb_data;

  assign ld_enable = 1'b1;  // broken copy: ungated, as release 1.3
  assign wb_enable = 1'b1;  // broken copy: ungated, as release 1.3

  // The gates also open in shift and while reset is held, so that a
  // chain that ends at an input register leaves reset with a known bit.
  // The reset term reaches the gates' test enable, off the valids' late
  // path.
  assign gate_open = scan_en | !reset_n;
  assign wb_data   = wb_new_valid ? wb_new_data : wb_rep_data;

  // Register groups
  // Group g holds bits 2g and 2g + 1 of every element, the two pin slices
  // that lie together on the south edge, so that each gate's 16 flops
  // stay close and the gate is a leaf of the clock tree.  Row and layout
  // sit by the centre pins and join the two middle groups.
  localparam int GROUPS = ELEMENT_BITS / 2;
  localparam int MIDDLE = GROUPS / 2;
  localparam int SPLIT  = 3;

  logic [GROUPS-1:0] ld_group_clk;
  logic [GROUPS-1:0] wb_group_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *)
    trf_clock_gate u_ld_gate (
      .clk         (clk),
      .enable      (ld_enable),
      .test_enable (gate_open),
      .gated_clk   (ld_group_clk[g])
    );

    (* keep *)
    trf_clock_gate u_wb_gate (
      .clk         (clk),
      .enable      (wb_enable),
      .test_enable (gate_open),
      .gated_clk   (wb_group_clk[g])
    );

    for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
      for (genvar j = 2 * g; j < 2 * g + 2; j++) begin : g_bit
        always_ff @(posedge ld_group_clk[g]) begin
          ld_data_q[e*ELEMENT_BITS + j] <= ld_data[e*ELEMENT_BITS + j];
        end

        always_ff @(posedge wb_group_clk[g]) begin
          wb_data_q[e*ELEMENT_BITS + j] <= wb_data[e*ELEMENT_BITS + j];
        end
      end
    end
  end

  // Row and layout
  always_ff @(posedge ld_group_clk[MIDDLE-1]) begin
    ld_row_q[SPLIT-1:0] <= ld_row[SPLIT-1:0];
  end

  always_ff @(posedge ld_group_clk[MIDDLE]) begin
    ld_row_q[ROW_INDEX_BITS-1:SPLIT] <= ld_row[ROW_INDEX_BITS-1:SPLIT];
    ld_layout_q                      <= ld_layout;
  end

  always_ff @(posedge wb_group_clk[MIDDLE-1]) begin
    wb_row_q[SPLIT-1:0] <= wb_new_valid ? wb_new_row[SPLIT-1:0] : wb_rep_row[SPLIT-1:0];
  end

  always_ff @(posedge wb_group_clk[MIDDLE]) begin
    wb_row_q[ROW_INDEX_BITS-1:SPLIT] <= wb_new_valid ? wb_new_row[ROW_INDEX_BITS-1:SPLIT]
                                                     : wb_rep_row[ROW_INDEX_BITS-1:SPLIT];
    wb_layout_q                      <= wb_new_valid ? wb_new_layout : wb_rep_layout;
  end

endmodule
