// ====================================================================
// trf_ref_model.sv   Cycle-level reference model of trf_top
// ====================================================================

`timescale 1ns/1ps

module trf_ref_model (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ld_valid,
  input  logic [127:0]  ld_data,
  input  logic [2:0]    ld_tile,
  input  logic [4:0]    ld_row,
  input  logic          ld_layout,
  input  logic          wb_valid,
  input  logic [127:0]  wb_data,
  input  logic [2:0]    wb_tile,
  input  logic [4:0]    wb_row,
  input  logic          wb_layout,
  output logic          ld_ready,
  output logic          wb_ready,
  output logic          ld_row_error,
  output logic          wb_row_error,
  output logic [1023:0] op_lane_data,
  output logic [1023:0] op_lane_known,
  output logic [1023:0] op_row_data,
  output logic [1023:0] op_row_known,
  output logic [7:0]    op_lane_valid,
  output logic [7:0]    op_row_valid,
  output logic [2:0]    op_phase,
  output logic          check_ready,
  output logic          check_outputs
);

  localparam int TILES         = 8;
  localparam int BANK_ROWS     = 16;
  localparam int DEPTH         = 8;
  localparam int CONFIG_ROW    = 31;
  localparam int HOLD_LIMIT    = 8;
  localparam int BROADCAST_BIT = 16;

  typedef struct packed {
    logic         valid;
    logic [127:0] data;
    logic [2:0]   tile;
    logic [4:0]   row;
    logic         layout;
  } request_t;

  typedef struct packed {
    logic lane_enable;
    logic row_enable;
    logic lane_fragment;
    logic row_fragment;
  } setting_t;

  // ==================================================================
  // State
  // ==================================================================

  // Banks, with a mask of the bits written since power-up
  logic [127:0] bank       [TILES][2][BANK_ROWS];
  logic [127:0] bank_known [TILES][2][BANK_ROWS];

  // Port registers and tile input registers
  request_t     load_port;
  request_t     wb_port;
  request_t     tile_input [TILES];

  // Collision buffer, oldest entry first
  request_t     held       [DEPTH];
  int           held_edge  [DEPTH];
  int           occupancy;
  int           oldest_edge;
  int           starve_count;

  // Read configuration, in force and waiting for its phase 0 edge
  setting_t     setting         [TILES];
  setting_t     pending_setting [TILES][2];
  logic         pending_valid   [TILES][2];
  int           pending_edge    [TILES][2];

  // Tile read registers
  logic [127:0] read_lane       [TILES];
  logic [127:0] read_lane_known [TILES];
  logic [127:0] read_row        [TILES];
  logic [127:0] read_row_known  [TILES];

  int           edge_count;
  logic         in_reset;
  logic         started;

  // Look-ahead for the testbench, valid after each edge
  logic [7:0]   held_tiles;
  logic         wb_port_holds;

  // Statistics
  int           peak_occupancy;
  int           held_total;
  int           replay_total;
  int           passing_total;
  int           discarded_total;
  int           bubble_total;
  int           max_oldest_wait;
  int           max_hold_wait;
  int           overlap_total;
  int           alarm_total;
  int           broadcast_total;
  int           broadcast_passes;
  int           broadcast_holds;
  int           phase_hold;

  initial begin
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b < 2; b++) begin
        for (int r = 0; r < BANK_ROWS; r++) begin
          bank[t][b][r]       = '0;
          bank_known[t][b][r] = '0;
        end
        pending_valid[t][b]   = 1'b0;
        pending_edge[t][b]    = 0;
        pending_setting[t][b] = '0;
      end
      tile_input[t]      = '0;
      setting[t]         = '0;
      read_lane[t]       = '0;
      read_lane_known[t] = '0;
      read_row[t]        = '0;
      read_row_known[t]  = '0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      held[i]      = '0;
      held_edge[i] = 0;
    end
    load_port       = '0;
    wb_port         = '0;
    occupancy       = 0;
    oldest_edge     = 0;
    starve_count    = 0;
    edge_count      = 0;
    in_reset        = 1'b0;
    started         = 1'b0;
    held_tiles      = '0;
    wb_port_holds   = 1'b0;
    peak_occupancy  = 0;
    held_total      = 0;
    replay_total    = 0;
    passing_total   = 0;
    discarded_total = 0;
    bubble_total    = 0;
    max_oldest_wait = 0;
    max_hold_wait   = 0;
    overlap_total   = 0;
    alarm_total     = 0;
    broadcast_total  = 0;
    broadcast_passes = 0;
    broadcast_holds  = 0;
    ld_ready        = 1'b0;
    wb_ready        = 1'b0;
    ld_row_error    = 1'b0;
    wb_row_error    = 1'b0;
    op_lane_data    = '0;
    op_lane_known   = '0;
    op_row_data     = '0;
    op_row_known    = '0;
    op_lane_valid   = '0;
    op_row_valid    = '0;
    op_phase        = '0;
    check_ready     = 1'b0;
    check_outputs   = 1'b0;
  end

  // ==================================================================
  // Helpers
  // ==================================================================

  function automatic logic is_bank_row(input logic [4:0] row);
    return row < BANK_ROWS;
  endfunction

  function automatic logic targets_tile(input request_t load);
    return load.valid && (load.row < BANK_ROWS || load.row == CONFIG_ROW);
  endfunction

  function automatic logic is_broadcast(input request_t load);
    return load.valid && load.row == CONFIG_ROW && load.data[BROADCAST_BIT];
  endfunction

  // A broadcast packet is a load to every tile
  function automatic logic load_targets(input request_t load, input logic [2:0] tile);
    return targets_tile(load) && (is_broadcast(load) || load.tile == tile);
  endfunction

  task automatic alarm(input string text);
    alarm_total++;
    $display("MODEL edge %0d: %s", edge_count, text);
  endtask

  // Direct write into the named bank, transposed write into the other
  task automatic write_row(input int tile, input request_t request);
    int direct;
    int other;
    int base;
    int element;

    direct  = request.layout;
    other   = 1 - direct;
    base    = (request.row / 8) * 8;
    element = request.row % 8;
    bank[tile][direct][request.row]       = request.data;
    bank_known[tile][direct][request.row] = '1;
    for (int i = 0; i < 8; i++) begin
      bank[tile][other][base + i][16 * element +: 16]       = request.data[16 * i +: 16];
      bank_known[tile][other][base + i][16 * element +: 16] = 16'hffff;
    end
  endtask

  task automatic route(input request_t request);
    if (tile_input[request.tile].valid)
      alarm($sformatf("two rows steered to tile %0d", request.tile));
    tile_input[request.tile] = request;
  endtask

  // Edge at which a packet accepted now takes effect: the first edge at
  // least 4 later whose output has phase 0, counting the edges after reset
  // at which op_phase still holds 0
  function automatic int effective_edge();
    int phase;
    for (int later = 4; later < 20; later++) begin
      phase = (later <= phase_hold) ? 0 : (int'(op_phase) + later - phase_hold) % 8;
      if (phase == 0)
        return edge_count + later;
    end
    return 0;
  endfunction

  task automatic schedule_setting(input int tile, input logic [127:0] data);
    setting_t value;
    int       due;

    value.lane_enable   = data[0];
    value.row_enable    = data[1];
    value.lane_fragment = data[8];
    value.row_fragment  = data[12];
    due = effective_edge();
    if (pending_valid[tile][1] && pending_edge[tile][1] == due) begin
      pending_setting[tile][1] = value;
    end else if (pending_valid[tile][0] && pending_edge[tile][0] == due) begin
      pending_setting[tile][0] = value;
    end else if (pending_valid[tile][0]) begin
      // The earlier packet takes effect before this one does
      overlap_total++;
      pending_valid[tile][1]   = 1'b1;
      pending_edge[tile][1]    = due;
      pending_setting[tile][1] = value;
    end else begin
      pending_valid[tile][0]   = 1'b1;
      pending_edge[tile][0]    = due;
      pending_setting[tile][0] = value;
    end
  endtask

  task automatic apply_due_settings();
    for (int t = 0; t < TILES; t++) begin
      if (pending_valid[t][0] && pending_edge[t][0] <= edge_count) begin
        setting[t]               = pending_setting[t][0];
        pending_valid[t][0]      = pending_valid[t][1];
        pending_edge[t][0]       = pending_edge[t][1];
        pending_setting[t][0]    = pending_setting[t][1];
        pending_valid[t][1]      = 1'b0;
      end
    end
  endtask

  // ==================================================================
  // Steering cycle that ends at this edge
  // ==================================================================

  task automatic steer();
    logic tile_held;
    logic hold_new;
    int   replay;

    for (int t = 0; t < TILES; t++)
      tile_input[t] = '0;

    // Load row
    if (load_port.valid && is_bank_row(load_port.row))
      route(load_port);

    // Replay row: oldest held writeback that the load does not target
    replay = -1;
    for (int i = 0; i < occupancy; i++) begin
      if (replay < 0 && !load_targets(load_port, held[i].tile))
        replay = i;
    end

    // New writeback, held behind its tile or behind the load
    hold_new = 1'b0;
    if (wb_port.valid && is_bank_row(wb_port.row)) begin
      tile_held = 1'b0;
      for (int i = 0; i < occupancy; i++) begin
        if (held[i].tile == wb_port.tile)
          tile_held = 1'b1;
      end
      if (tile_held || load_targets(load_port, wb_port.tile))
        hold_new = 1'b1;
      else
        route(wb_port);
    end

    if (replay >= 0)
      route(held[replay]);

    if (is_broadcast(load_port)) begin
      if (occupancy != 0)
        broadcast_passes++;
      if (hold_new)
        broadcast_holds++;
    end

    // Starvation count of the oldest entry
    if (occupancy == 0 || replay == 0)
      starve_count = 0;
    else
      starve_count++;
    if (starve_count == HOLD_LIMIT)
      bubble_total++;

    // Buffer update
    if (replay >= 0) begin
      replay_total++;
      if (replay > 0)
        passing_total++;
      if (edge_count - held_edge[replay] > max_hold_wait)
        max_hold_wait = edge_count - held_edge[replay];
      if (replay == 0 && edge_count - oldest_edge > max_oldest_wait)
        max_oldest_wait = edge_count - oldest_edge;
      for (int i = replay; i < DEPTH - 1; i++) begin
        held[i]      = held[i + 1];
        held_edge[i] = held_edge[i + 1];
      end
      occupancy--;
      if (replay == 0)
        oldest_edge = edge_count;
    end
    if (hold_new) begin
      if (occupancy >= DEPTH) begin
        alarm("collision buffer overflow");
      end else begin
        if (occupancy == 0)
          oldest_edge = edge_count;
        held[occupancy]      = wb_port;
        held_edge[occupancy] = edge_count;
        occupancy++;
        held_total++;
      end
    end
    if (occupancy > peak_occupancy)
      peak_occupancy = occupancy;
  endtask

  // ==================================================================
  // One rising edge
  // ==================================================================

  task automatic step();
    logic           running;
    logic           load_take;
    logic           wb_take;
    logic [2:0]     next_phase;
    setting_t       next_setting;
    int             lane_index;
    int             row_index;

    running   = (rst_n === 1'b1);
    edge_count++;
    load_take = running && ld_valid && ld_ready;
    wb_take   = running && wb_valid && wb_ready;

    // Operand output registers
    // op_phase is 0 in the first four cycles after reset, then counts
    if (running && in_reset) begin
      op_phase   = 3'd0;
      phase_hold = 3;
    end else if (running && phase_hold > 0) begin
      op_phase   = 3'd0;
      phase_hold--;
    end else if (running) begin
      op_phase = op_phase + 3'd1;
    end
    apply_due_settings();
    for (int t = 0; t < TILES; t++) begin
      op_lane_valid[t]                = setting[t].lane_enable;
      op_row_valid[t]                 = setting[t].row_enable;
      op_lane_data[128 * t +: 128]    = read_lane[t];
      op_lane_known[128 * t +: 128]   = read_lane_known[t];
      op_row_data[128 * t +: 128]     = read_row[t];
      op_row_known[128 * t +: 128]    = read_row_known[t];
    end
    ld_row_error = load_port.valid && !is_bank_row(load_port.row) && load_port.row != CONFIG_ROW;
    wb_row_error = wb_port.valid && !is_bank_row(wb_port.row);

    // Tile read registers for the next edge
    next_phase = (running && phase_hold == 0) ? op_phase + 3'd1 : 3'd0;
    for (int t = 0; t < TILES; t++) begin
      next_setting = setting[t];
      if (pending_valid[t][0] && pending_edge[t][0] == edge_count + 1)
        next_setting = pending_setting[t][0];
      if (!running)
        next_setting = '0;
      lane_index         = 8 * next_setting.lane_fragment + next_phase;
      row_index          = 8 * next_setting.row_fragment + next_phase;
      read_lane[t]       = bank[t][0][lane_index];
      read_lane_known[t] = bank_known[t][0][lane_index];
      read_row[t]        = bank[t][1][row_index];
      read_row_known[t]  = bank_known[t][1][row_index];
    end

    // Bank writes from the tile input registers
    for (int t = 0; t < TILES; t++) begin
      if (tile_input[t].valid)
        write_row(t, tile_input[t]);
    end

    steer();

    // Port registers, or reset of all control state.  The steering cycle
    // that ends at the reset edge still runs, so its replay is written,
    // and only what is held after that edge is discarded.
    if (!running) begin
      discarded_total += occupancy;
      occupancy    = 0;
      starve_count = 0;
      load_port    = '0;
      wb_port      = '0;
      for (int t = 0; t < TILES; t++) begin
        setting[t]          = '0;
        pending_valid[t][0] = 1'b0;
        pending_valid[t][1] = 1'b0;
      end
    end else begin
      load_port = '0;
      wb_port   = '0;
      if (load_take)
        load_port = {1'b1, ld_data, ld_tile, ld_row, ld_layout};
      if (wb_take)
        wb_port = {1'b1, wb_data, wb_tile, wb_row, wb_layout};
      if (load_take && ld_row == CONFIG_ROW && ld_data[BROADCAST_BIT]) begin
        broadcast_total++;
        for (int t = 0; t < TILES; t++)
          schedule_setting(t, ld_data);
      end else if (load_take && ld_row == CONFIG_ROW) begin
        schedule_setting(ld_tile, ld_data);
      end
    end

    // Ready registers
    ld_ready = running && starve_count != HOLD_LIMIT;
    wb_ready = running && occupancy <= DEPTH - 2;

    // Look-ahead for the next steering cycle
    held_tiles = '0;
    for (int i = 0; i < occupancy; i++)
      held_tiles[held[i].tile] = 1'b1;
    wb_port_holds = wb_port.valid && is_bank_row(wb_port.row)
                    && (held_tiles[wb_port.tile] || load_targets(load_port, wb_port.tile));

    if (running && in_reset)
      started = 1'b1;
    check_ready   = !running || started;
    check_outputs = running && started;
    in_reset      = !running;
  endtask

  always @(posedge clk)
    step();

endmodule
