// ====================================================================
// trf_top_steer.sv   Steering valid bits for the tile broadcast
// ====================================================================

module trf_top_steer
  import trf_pkg::*;
(
  input  logic             reset_n_q,
  input  logic [TILES-1:0] ld_target,
  input  logic [TILES-1:0] wb_target,
  input  logic [TILES-1:0] held_tiles,
  input  logic [TILES-1:0] replay_tiles,
  output logic [TILES-1:0] tile_ld_valid,
  output logic [TILES-1:0] tile_rep_valid,
  output logic [TILES-1:0] tile_new_valid
);

  // Broadcast valids
  // Every valid is gated by the reset register, so that nothing leaves the
  // buffer for a tile once reset has been taken.
  assign tile_ld_valid  = {TILES{reset_n_q}} & ld_target;
  assign tile_rep_valid = {TILES{reset_n_q}} & replay_tiles;
  assign tile_new_valid = {TILES{reset_n_q}} & wb_target & ~held_tiles;

endmodule
