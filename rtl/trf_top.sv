// ====================================================================
// trf_top.sv   Finial-TRF top with ports, buffer and eight tiles
// ====================================================================

module trf_top
  import trf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]      scan_out,

  input  logic                        ld_valid,
  output logic                        ld_ready,
  input  logic [ROW_BITS-1:0]         ld_data,
  input  logic [TILE_BITS-1:0]        ld_tile,
  input  logic [ROW_INDEX_BITS-1:0]   ld_row,
  input  logic                        ld_layout,
  output logic                        ld_row_error,

  input  logic                        wb_valid,
  output logic                        wb_ready,
  input  logic [ROW_BITS-1:0]         wb_data,
  input  logic [TILE_BITS-1:0]        wb_tile,
  input  logic [ROW_INDEX_BITS-1:0]   wb_row,
  input  logic                        wb_layout,
  output logic                        wb_row_error,

  output logic [TILES*ROW_BITS-1:0]   op_lane_data,
  output logic [TILES*ROW_BITS-1:0]   op_row_data,
  output logic [TILES-1:0]            op_lane_valid,
  output logic [TILES-1:0]            op_row_valid,
  output logic [PHASE_BITS-1:0]       op_phase
);

  logic                           reset_n_q;
  logic                           ld_ready_next;
  logic                           ld_target_valid_next;
  logic [TILES-1:0]               ld_target_q;
  logic                           ld_broadcast;
  logic [TILES-1:0]               ld_steer_target;
  logic [ROW_BITS-1:0]            ld_data_q;
  logic [ROW_INDEX_BITS-1:0]      ld_row_q;
  logic                           ld_layout_q;
  logic                           wb_ready_next;
  logic [TILES-1:0]               wb_target_q;
  logic [ROW_BITS-1:0]            wb_data_q;
  logic [ROW_INDEX_BITS-1:0]      wb_row_q;
  logic                           wb_layout_q;
  logic [TILES-1:0]               held_tiles;
  logic [TILES-1:0]               replay_tiles;
  logic [ROW_BITS-1:0]            replay_data;
  logic [ROW_INDEX_BITS-1:0]      replay_row;
  logic                           replay_layout;
  logic [TILES-1:0]               tile_ld_valid;
  logic [TILES-1:0]               tile_rep_valid;
  logic [TILES-1:0]               tile_new_valid;
  logic [TILES-1:0][ROW_BITS-1:0] tile_lane_data;
  logic [TILES-1:0][ROW_BITS-1:0] tile_row_data;
  logic [TILES-1:0]               tile_lane_valid;
  logic [TILES-1:0]               tile_row_valid;

  // Reset register
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Port registers
  trf_top_port #(
    .CONFIG_PACKETS (1'b1)
  ) u_load_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .reset_n_q         (reset_n_q),
    .scan_en           (scan_en),
    .valid             (ld_valid),
    .data              (ld_data),
    .tile              (ld_tile),
    .row               (ld_row),
    .layout            (ld_layout),
    .ready_next        (ld_ready_next),
    .ready_q           (ld_ready),
    .target_valid_next (ld_target_valid_next),
    .broadcast_q       (ld_broadcast),
    .target_q          (ld_target_q),
    .data_q            (ld_data_q),
    .row_q             (ld_row_q),
    .layout_q          (ld_layout_q),
    .row_error_q       (ld_row_error)
  );

  trf_top_port #(
    .CONFIG_PACKETS (1'b0)
  ) u_writeback_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .reset_n_q         (reset_n_q),
    .scan_en           (scan_en),
    .valid             (wb_valid),
    .data              (wb_data),
    .tile              (wb_tile),
    .row               (wb_row),
    .layout            (wb_layout),
    .ready_next        (wb_ready_next),
    .ready_q           (wb_ready),
    /* verilator lint_off PINCONNECTEMPTY */
    .target_valid_next (),
    .broadcast_q       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .target_q          (wb_target_q),
    .data_q            (wb_data_q),
    .row_q             (wb_row_q),
    .layout_q          (wb_layout_q),
    .row_error_q       (wb_row_error)
  );

  // A broadcast counts as a load to every tile
  assign ld_steer_target = ld_target_q | {TILES{ld_broadcast}};

  // Collision buffer
  trf_top_buffer u_buffer (
    .clk                  (clk),
    .reset_n_q            (reset_n_q),
    .scan_en              (scan_en),
    .ld_target_valid_next (ld_target_valid_next),
    .ld_broadcast         (ld_broadcast),
    .ld_tile              (ld_tile),
    .ld_target            (ld_steer_target),
    .wb_target            (wb_target_q),
    .wb_data              (wb_data_q),
    .wb_row               (wb_row_q),
    .wb_layout            (wb_layout_q),
    .held_tiles           (held_tiles),
    .replay_tiles         (replay_tiles),
    .replay_data          (replay_data),
    .replay_row           (replay_row),
    .replay_layout        (replay_layout),
    .ld_ready_next        (ld_ready_next),
    .wb_ready_next        (wb_ready_next)
  );

  // Steering
  trf_top_steer u_steer (
    .reset_n_q      (reset_n_q),
    .ld_target      (ld_steer_target),
    .wb_target      (wb_target_q),
    .held_tiles     (held_tiles),
    .replay_tiles   (replay_tiles),
    .tile_ld_valid  (tile_ld_valid),
    .tile_rep_valid (tile_rep_valid),
    .tile_new_valid (tile_new_valid)
  );

  // Tiles
  for (genvar k = 0; k < TILES; k++) begin : g_tile
    trf_tile u_tile (
      .clk           (clk),
      .rst_n         (reset_n_q),
      .ld_valid      (tile_ld_valid[k]),
      .ld_data       (ld_data_q),
      .ld_row        (ld_row_q),
      .ld_layout     (ld_layout_q),
      .wb_rep_valid  (tile_rep_valid[k]),
      .wb_rep_data   (replay_data),
      .wb_rep_row    (replay_row),
      .wb_rep_layout (replay_layout),
      .wb_new_valid  (tile_new_valid[k]),
      .wb_new_data   (wb_data_q),
      .wb_new_row    (wb_row_q),
      .wb_new_layout (wb_layout_q),
      .op_lane_data  (tile_lane_data[k]),
      .op_row_data   (tile_row_data[k]),
      .op_lane_valid (tile_lane_valid[k]),
      .op_row_valid  (tile_row_valid[k]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[k*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
      .scan_out      (scan_out[k*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
    );
  end

  // Operand outputs
  trf_top_output u_output (
    .clk           (clk),
    .reset_n_q     (reset_n_q),
    .lane_data     (tile_lane_data),
    .row_data      (tile_row_data),
    .lane_valid    (tile_lane_valid),
    .row_valid     (tile_row_valid),
    .op_lane_data  (op_lane_data),
    .op_row_data   (op_row_data),
    .op_lane_valid (op_lane_valid),
    .op_row_valid  (op_row_valid),
    .op_phase      (op_phase)
  );

  // Scan chains of the top's own logic are stitched in layout
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

endmodule
