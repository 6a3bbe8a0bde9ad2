// ====================================================================
// trf_top_buffer.sv   Collision buffer with replay select
// ====================================================================

module trf_top_buffer
  import trf_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n_q,
  input  logic                      scan_en,

  input  logic                      ld_target_valid_next,
  input  logic                      ld_broadcast,
  input  logic [TILE_BITS-1:0]      ld_tile,
  input  logic [TILES-1:0]          ld_target,
  input  logic [TILES-1:0]          wb_target,
  input  logic [ROW_BITS-1:0]       wb_data,
  input  logic [ROW_INDEX_BITS-1:0] wb_row,
  input  logic                      wb_layout,

  output logic [TILES-1:0]          held_tiles,
  output logic [TILES-1:0]          replay_tiles,
  output logic [ROW_BITS-1:0]       replay_data,
  output logic [ROW_INDEX_BITS-1:0] replay_row,
  output logic                      replay_layout,
  output logic                      ld_ready_next,
  output logic                      wb_ready_next
);

  localparam int ENTRIES = BUFFER_ENTRIES;
  localparam int PAIRS   = ENTRIES * (ENTRIES - 1) / 2;

  // Bit of the order register for entries first < second
  function automatic int pair(input int first, input int second);
    return first * (2 * ENTRIES - first - 1) / 2 + second - first - 1;
  endfunction

  logic [ENTRIES-1:0]                     valid_q;
  logic [PAIRS-1:0]                       before_q;
  logic [HOLD_COUNT_BITS-1:0]             pass_count_q;
  logic [ENTRIES-1:0][TILES-1:0]          entry_tile;
  logic [ENTRIES-1:0][ROW_INDEX_BITS-1:0] entry_row;
  logic [ENTRIES-1:0]                     entry_layout;
  logic [ENTRIES-1:0][ROW_BITS-1:0]       entry_data;

  logic [ENTRIES-1:0][ENTRIES-1:0]        older;
  logic [ENTRIES-1:0]                     load_hits_next;
  logic [ENTRIES-1:0]                     load_hits_q;
  logic [ENTRIES-1:0]                     eligible;
  logic [ENTRIES-1:0]                     replay_hot;
  logic [ENTRIES-1:0]                     oldest_hot;
  logic [ENTRIES-1:0]                     free_hot;
  logic                                   hold;
  logic [ENTRIES-1:0]                     insert_hot;
  logic [ENTRIES-1:0]                     valid_next;
  logic [PAIRS-1:0]                       before_next;
  logic                                   passed_over;
  logic [HOLD_COUNT_BITS-1:0]             pass_count_next;
  logic [OCCUPANCY_BITS-1:0]              occupancy_next;

  // Arrival order
  // older[i][j] is set when entry j arrived before entry i.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_older_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_older_column
      if (j < i) begin : g_before
        assign older[i][j] = before_q[pair(j, i)];
      end else if (j > i) begin : g_after
        assign older[i][j] = !before_q[pair(i, j)];
      end else begin : g_same
        assign older[i][j] = 1'b0;
      end
    end
  end

  // Load match vector
  // Each entry is compared with the load as the load is accepted, against
  // the entry as it will be after that edge, so that the replay select in
  // the steering cycle starts from a register.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    logic [TILES-1:0] tile_next;

    assign tile_next         = insert_hot[i] ? wb_target : entry_tile[i];
    assign load_hits_next[i] = ld_target_valid_next & tile_next[ld_tile];
  end

  always_ff @(posedge clk) begin
    load_hits_q <= load_hits_next;
  end

  // Replay select
  // The replay is the oldest entry whose tile the load does not target.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_select
    assign eligible[i]   = valid_q[i] & !load_hits_q[i];
    assign replay_hot[i] = eligible[i] & !(|(eligible & older[i]));
    assign oldest_hot[i] = valid_q[i] & !(|(valid_q & older[i]));
  end

  always_comb begin
    held_tiles    = '0;
    replay_tiles  = '0;
    replay_data   = '0;
    replay_row    = '0;
    replay_layout = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      held_tiles    |= {TILES{valid_q[i]}} & entry_tile[i];
      replay_tiles  |= {TILES{replay_hot[i]}} & entry_tile[i];
      replay_data   |= {ROW_BITS{replay_hot[i]}} & entry_data[i];
      replay_row    |= {ROW_INDEX_BITS{replay_hot[i]}} & entry_row[i];
      replay_layout |= replay_hot[i] & entry_layout[i];
    end
  end

  // Hold decision
  // A new writeback is held when an entry or the load targets its tile.
  assign hold = |(wb_target & (held_tiles | ld_target));

  assign free_hot[0] = !valid_q[0];
  for (genvar i = 1; i < ENTRIES; i++) begin : g_free
    assign free_hot[i] = !valid_q[i] & (&valid_q[i-1:0]);
  end

  // A broadcast replays no entry.  Every tile takes the packet and drops
  // a replay in that cycle, so each entry stays.
  assign insert_hot = {ENTRIES{hold}} & free_hot;
  assign valid_next = (valid_q & ~replay_hot) | insert_hot | (valid_q & {ENTRIES{ld_broadcast}});

  for (genvar i = 0; i < ENTRIES; i++) begin : g_order_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_order_column
      assign before_next[pair(i, j)] = insert_hot[j] | (before_q[pair(i, j)] & !insert_hot[i]);
    end
  end

  // Starvation count
  // The oldest entry is passed over whenever the load targets its tile,
  // and by every broadcast.
  assign passed_over     = |(oldest_hot & load_hits_q) | (ld_broadcast & (|valid_q));
  assign pass_count_next = passed_over ? pass_count_q + 1'b1 : '0;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      valid_q      <= '0;
      before_q     <= '0;
      pass_count_q <= '0;
    end else begin
      valid_q      <= valid_next;
      before_q     <= before_next;
      pass_count_q <= pass_count_next;
    end
  end

  // Ready conditions after this edge
  // Two free entries are kept for the writeback in the port register and
  // one more accepted in the next cycle. The buffer is empty after an edge
  // in reset.
  always_comb begin
    occupancy_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      occupancy_next += OCCUPANCY_BITS'(valid_next[i]);
    end
  end

  assign wb_ready_next = !reset_n_q | (occupancy_next <= OCCUPANCY_BITS'(ENTRIES - 2));
  assign ld_ready_next = !reset_n_q | (pass_count_next != HOLD_COUNT_BITS'(HOLD_LIMIT));

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                      entry_clk;
    logic [TILES-1:0]          tile_q;
    logic [ROW_INDEX_BITS-1:0] row_q;
    logic                      layout_q;
    logic [ROW_BITS-1:0]       data_q;

    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert_hot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tile_q   <= wb_target;
      row_q    <= wb_row;
      layout_q <= wb_layout;
      data_q   <= wb_data;
    end

    assign entry_tile[i]   = tile_q;
    assign entry_row[i]    = row_q;
    assign entry_layout[i] = layout_q;
    assign entry_data[i]   = data_q;
  end

endmodule
