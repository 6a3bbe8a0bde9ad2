// ====================================================================
// trf_tile_config.sv   Tile read configuration and phase counter
// ====================================================================

module trf_tile_config
  import trf_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      ld_valid_q,
  input  logic [ROW_INDEX_BITS-1:0] ld_row_q,
  input  read_config_t              packet,
  output logic [READ_ROW_BITS-1:0]  lane_read_row,
  output logic [READ_ROW_BITS-1:0]  row_read_row,
  output logic                      lane_valid_q,
  output logic                      row_valid_q
);

  logic                  configure;
  logic                  wrap;
  read_config_t          pending_next;
  read_config_t          pending_q;
  read_config_t          active_q;
  logic [PHASE_BITS-1:0] phase_q;

  assign configure    = ld_valid_q & (ld_row_q == ROW_INDEX_BITS'(CONFIG_ROW));
  assign pending_next = configure ? packet : pending_q;
  assign wrap         = (phase_q == PHASE_BITS'(ELEMENTS - 1));

  // Pending and active settings
  // Active takes the next pending value, not the registered one, so that a
  // packet decoded at the edge where the phase wraps is already in force.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q <= '0;
      active_q  <= '0;
    end else begin
      pending_q <= pending_next;
      if (wrap) begin
        active_q <= pending_next;
      end
    end
  end

  // Phase counter and registered read enables
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q      <= '0;
      lane_valid_q <= 1'b0;
      row_valid_q  <= 1'b0;
    end else begin
      phase_q      <= phase_q + 1'b1;
      lane_valid_q <= active_q.lane_enable;
      row_valid_q  <= active_q.row_enable;
    end
  end

  // Read rows
  assign lane_read_row = {active_q.lane_fragment, phase_q};
  assign row_read_row  = {active_q.row_fragment, phase_q};

endmodule
