// ====================================================================
// trf_tb.sv   Self-checking top-level testbench of trf_top
// ====================================================================

`timescale 1ns/1ps

module trf_tb;

  localparam int TILES       = 8;
  localparam int BANK_ROWS   = 16;
  localparam int CONFIG_ROW  = 31;
  localparam int LANE        = 0;
  localparam int ROW         = 1;
  localparam int ERROR_LIMIT = 12;
  localparam int WATCH_SLOTS = 256;
  localparam int WATCH_SPAN  = 16;
  localparam int LIMIT_LATENCY = 7;
  localparam int BROADCAST_BIT = 16;
  localparam int NEVER         = 1 << 30;

  typedef struct packed {
    logic lane_enable;
    logic row_enable;
    logic lane_fragment;
    logic row_fragment;
  } setting_t;

  // ==================================================================
  // Clock, run options and ports
  // ==================================================================

  real          period_ns = 1.0;
  string        test_name = "workload";
  int           seed      = 1;
  int           edge_now  = 0;
  int           edge_limit = 20000;

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         ld_valid  = 1'b0;
  logic [127:0] ld_data   = '0;
  logic [2:0]   ld_tile   = '0;
  logic [4:0]   ld_row    = '0;
  logic         ld_layout = 1'b0;
  logic         wb_valid  = 1'b0;
  logic [127:0] wb_data   = '0;
  logic [2:0]   wb_tile   = '0;
  logic [4:0]   wb_row    = '0;
  logic         wb_layout = 1'b0;

  wire          ld_ready;
  wire          wb_ready;
  wire          ld_row_error;
  wire          wb_row_error;
  wire [1023:0] op_lane_data;
  wire [1023:0] op_row_data;
  wire [7:0]    op_lane_valid;
  wire [7:0]    op_row_valid;
  wire [2:0]    op_phase;
  wire [35:0]   scan_out;

  wire          exp_ld_ready;
  wire          exp_wb_ready;
  wire          exp_ld_row_error;
  wire          exp_wb_row_error;
  wire [1023:0] exp_lane_data;
  wire [1023:0] exp_lane_known;
  wire [1023:0] exp_row_data;
  wire [1023:0] exp_row_known;
  wire [7:0]    exp_lane_valid;
  wire [7:0]    exp_row_valid;
  wire [2:0]    exp_phase;
  wire          check_ready;
  wire          check_outputs;

  trf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_data       (ld_data),
    .ld_tile       (ld_tile),
    .ld_row        (ld_row),
    .ld_layout     (ld_layout),
    .ld_row_error  (ld_row_error),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_data       (wb_data),
    .wb_tile       (wb_tile),
    .wb_row        (wb_row),
    .wb_layout     (wb_layout),
    .wb_row_error  (wb_row_error),
    .op_lane_data  (op_lane_data),
    .op_row_data   (op_row_data),
    .op_lane_valid (op_lane_valid),
    .op_row_valid  (op_row_valid),
    .op_phase      (op_phase)
  );

  trf_ref_model model (
    .clk           (clk),
    .rst_n         (rst_n),
    .ld_valid      (ld_valid),
    .ld_data       (ld_data),
    .ld_tile       (ld_tile),
    .ld_row        (ld_row),
    .ld_layout     (ld_layout),
    .wb_valid      (wb_valid),
    .wb_data       (wb_data),
    .wb_tile       (wb_tile),
    .wb_row        (wb_row),
    .wb_layout     (wb_layout),
    .ld_ready      (exp_ld_ready),
    .wb_ready      (exp_wb_ready),
    .ld_row_error  (exp_ld_row_error),
    .wb_row_error  (exp_wb_row_error),
    .op_lane_data  (exp_lane_data),
    .op_lane_known (exp_lane_known),
    .op_row_data   (exp_row_data),
    .op_row_known  (exp_row_known),
    .op_lane_valid (exp_lane_valid),
    .op_row_valid  (exp_row_valid),
    .op_phase      (exp_phase),
    .check_ready   (check_ready),
    .check_outputs (check_outputs)
  );

  // ==================================================================
  // Run state and statistics
  // ==================================================================

  int  error_total     = 0;
  int  setup_errors    = 0;
  logic stop_run       = 1'b0;
  logic finished       = 1'b0;
  logic ld_fire        = 1'b0;
  logic wb_fire        = 1'b0;

  int  load_total      = 0;
  int  wb_total        = 0;
  int  config_total    = 0;
  int  load_range_total = 0;
  int  wb_range_total  = 0;
  int  ld_error_pulses = 0;
  int  wb_error_pulses = 0;
  int  compared_bits   = 0;

  // Background writebacks while a directed sequence waits
  logic background_wb  = 1'b0;
  int   background_skip = -1;

  // Latency watches, off where rows repeat the same data
  logic latency_watch  = 1'b1;

  // ==================================================================
  // Random stimulus
  // ==================================================================

  function automatic int unsigned below(input int unsigned limit);
    return $urandom % limit;
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Packet word with random bits in every ignored field
  function automatic logic [127:0] setting_word(input logic broadcast, input logic lane_enable,
                                                input logic row_enable, input logic lane_fragment,
                                                input logic row_fragment);
    logic [127:0] word;
    word                = random_data();
    word[0]             = lane_enable;
    word[1]             = row_enable;
    word[8]             = lane_fragment;
    word[12]            = row_fragment;
    word[BROADCAST_BIT] = broadcast;
    return word;
  endfunction

  task automatic put_load(input int tile, input int row, input logic layout, input logic [127:0] data);
    ld_valid  = 1'b1;
    ld_tile   = tile[2:0];
    ld_row    = row[4:0];
    ld_layout = layout;
    ld_data   = data;
  endtask

  task automatic put_config(input int tile, input logic lane_enable, input logic row_enable,
                            input logic lane_fragment, input logic row_fragment);
    put_load(tile, CONFIG_ROW, below(2), setting_word(1'b0, lane_enable, row_enable, lane_fragment, row_fragment));
  endtask

  // ld_tile of a broadcast is random, since every tile takes it
  task automatic put_setting(input int tile, input logic broadcast, input setting_t value);
    put_load(broadcast ? int'(below(8)) : tile, CONFIG_ROW, below(2),
             setting_word(broadcast, value.lane_enable, value.row_enable, value.lane_fragment,
                          value.row_fragment));
  endtask

  function automatic setting_t random_setting();
    setting_t value;
    value.lane_enable   = below(8) != 0;
    value.row_enable    = below(8) != 0;
    value.lane_fragment = below(2);
    value.row_fragment  = below(2);
    return value;
  endfunction

  task automatic put_wb(input int tile, input int row, input logic layout, input logic [127:0] data);
    wb_valid  = 1'b1;
    wb_tile   = tile[2:0];
    wb_row    = row[4:0];
    wb_layout = layout;
    wb_data   = data;
  endtask

  // Idle ports carry random payload, so that nothing may use it
  task automatic idle_load();
    ld_valid  = 1'b0;
    ld_tile   = below(8);
    ld_row    = below(32);
    ld_layout = below(2);
    ld_data   = random_data();
  endtask

  task automatic idle_wb();
    wb_valid  = 1'b0;
    wb_tile   = below(8);
    wb_row    = below(32);
    wb_layout = below(2);
    wb_data   = random_data();
  endtask

  // A packet is sent only where it replaces a waiting one or none waits
  function automatic logic config_allowed(input int tile);
    if (!model.pending_valid[tile][0])
      return 1'b1;
    return model.pending_edge[tile][0] >= edge_now + 8;
  endfunction

  function automatic logic broadcast_allowed();
    for (int t = 0; t < TILES; t++) begin
      if (!config_allowed(t))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==================================================================
  // Error reporting
  // ==================================================================

  task automatic finish_run();
    int latency;

    if (finished)
      return;
    finished = 1'b1;
    latency = measured_latency();
    $display("loads %0d (configuration %0d, broadcast %0d, out of range %0d), writebacks %0d (out of range %0d)",
             load_total, config_total, model.broadcast_total, load_range_total, wb_total, wb_range_total);
    $display("collision buffer: held %0d, replayed %0d, discarded %0d, peak %0d, ld_ready bubbles %0d",
             model.held_total, model.replay_total, model.discarded_total, model.peak_occupancy,
             model.bubble_total);
    if (latency > 0)
      $display("row latency %0d cycles, new contents seen %0d times", latency, new_seen_total());
    else
      $display("row latency not observed in this run");
    if (model.alarm_total != 0) begin
      $display("ERROR reference model raised %0d alarms", model.alarm_total);
      error_total++;
    end
    if (model.overlap_total != 0) begin
      $display("ERROR %0d configuration packets overlapped a waiting packet", model.overlap_total);
      error_total++;
    end
    if (error_total == 0 && setup_errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors, %0d setup errors, test %s", error_total, setup_errors, test_name);
      $fatal(1, "testbench failed");
    end
  endtask

  task automatic fail(input string text);
    error_total++;
    if (error_total <= ERROR_LIMIT)
      $display("ERROR edge %0d: %s", edge_now, text);
  endtask

  task automatic setup_fail(input string text);
    setup_errors++;
    stop_run = 1'b1;
    $display("SETUP edge %0d: %s", edge_now, text);
  endtask

  // ==================================================================
  // Output checks against the model, every cycle
  // ==================================================================

  task automatic compare_bit(input string name, input logic actual, input logic expected);
    if (actual !== expected)
      fail($sformatf("%s is %b, model %b", name, actual, expected));
  endtask

  task automatic check_all_outputs();
    logic [127:0] actual;
    logic [127:0] expected;
    logic [127:0] known;

    if (check_ready) begin
      compare_bit("ld_ready", ld_ready, exp_ld_ready);
      compare_bit("wb_ready", wb_ready, exp_wb_ready);
    end
    if (!check_outputs)
      return;

    compare_bit("ld_row_error", ld_row_error, exp_ld_row_error);
    compare_bit("wb_row_error", wb_row_error, exp_wb_row_error);
    if (op_phase !== exp_phase)
      fail($sformatf("op_phase is %b, model %0d", op_phase, exp_phase));
    if (op_lane_valid !== exp_lane_valid)
      fail($sformatf("op_lane_valid is %b, model %b", op_lane_valid, exp_lane_valid));
    if (op_row_valid !== exp_row_valid)
      fail($sformatf("op_row_valid is %b, model %b", op_row_valid, exp_row_valid));

    for (int t = 0; t < TILES; t++) begin
      actual   = op_lane_data[128 * t +: 128];
      expected = exp_lane_data[128 * t +: 128];
      known    = exp_lane_known[128 * t +: 128];
      if (((actual ^ expected) & known) !== 128'd0)
        fail($sformatf("op_lane_data tile %0d is %h, model %h, known %h", t, actual, expected, known));
      compared_bits += $countones(known);
      actual   = op_row_data[128 * t +: 128];
      expected = exp_row_data[128 * t +: 128];
      known    = exp_row_known[128 * t +: 128];
      if (((actual ^ expected) & known) !== 128'd0)
        fail($sformatf("op_row_data tile %0d is %h, model %h, known %h", t, actual, expected, known));
      compared_bits += $countones(known);
    end

    if (ld_row_error === 1'b1)
      ld_error_pulses++;
    if (wb_row_error === 1'b1)
      wb_error_pulses++;
  endtask

  // ==================================================================
  // Row latency, measured on the outputs
  // ==================================================================

  // A watch follows one non-held bank write from its acceptance edge
  // until a later accepted write touches the same row, and records at
  // which edges the outputs showed the new or the old contents.
  int           write_serial = 0;
  int           last_touch [TILES][2][BANK_ROWS];
  int           watch_serial [WATCH_SLOTS];
  int           watch_tile   [WATCH_SLOTS];
  int           watch_bank   [WATCH_SLOTS];
  int           watch_row    [WATCH_SLOTS];
  int           watch_edge   [WATCH_SLOTS];
  int           watch_first  [WATCH_SLOTS];
  logic         watch_live   [WATCH_SLOTS];
  logic         watch_by_limit [WATCH_SLOTS];
  logic [127:0] watch_data   [WATCH_SLOTS];
  int           watch_head = 0;
  int           watch_tail = 0;
  int           new_seen [WATCH_SPAN + 1];
  int           old_seen [WATCH_SPAN + 1];
  int           limit_verified = 0;
  int           limit_unverified = 0;
  logic         demand_by_limit = 1'b0;
  int           demand_skip_tile = -1;

  function automatic int measured_latency();
    for (int k = 1; k <= WATCH_SPAN; k++) begin
      if (new_seen[k] != 0)
        return k;
    end
    return 0;
  endfunction

  function automatic int new_seen_total();
    int total;
    total = 0;
    for (int k = 1; k <= WATCH_SPAN; k++)
      total += new_seen[k];
    return total;
  endfunction

  function automatic int old_seen_from(input int first);
    int total;
    total = 0;
    for (int k = first; k <= WATCH_SPAN; k++)
      total += old_seen[k];
    return total;
  endfunction

  task automatic retire_watch(input int slot, input logic touched);
    if (!watch_live[slot])
      return;
    watch_live[slot] = 1'b0;
    if (!watch_by_limit[slot])
      return;
    if (watch_first[slot] >= 1 && watch_first[slot] <= LIMIT_LATENCY)
      limit_verified++;
    else if (touched && edge_now - watch_edge[slot] <= LIMIT_LATENCY)
      limit_unverified++;
    else
      fail($sformatf("tile %0d bank %0d row %0d accepted at edge %0d not readable within %0d cycles",
                     watch_tile[slot], watch_bank[slot], watch_row[slot], watch_edge[slot], LIMIT_LATENCY));
  endtask

  task automatic evaluate_watches();
    int           slot;
    int           age;
    logic         fragment;
    logic [127:0] shown;

    for (int i = watch_head; i < watch_tail; i++) begin
      slot = i % WATCH_SLOTS;
      if (!watch_live[slot])
        continue;
      age = edge_now - watch_edge[slot];
      if (last_touch[watch_tile[slot]][watch_bank[slot]][watch_row[slot]] != watch_serial[slot]) begin
        retire_watch(slot, 1'b1);
        continue;
      end
      if (watch_bank[slot] == LANE) begin
        fragment = model.setting[watch_tile[slot]].lane_fragment;
        shown    = op_lane_data[128 * watch_tile[slot] +: 128];
      end else begin
        fragment = model.setting[watch_tile[slot]].row_fragment;
        shown    = op_row_data[128 * watch_tile[slot] +: 128];
      end
      if (check_outputs && op_phase === watch_row[slot][2:0] && fragment == watch_row[slot][3]) begin
        if (shown === watch_data[slot]) begin
          new_seen[age]++;
          if (watch_first[slot] == 0)
            watch_first[slot] = age;
        end else begin
          old_seen[age]++;
        end
      end
      if (age >= WATCH_SPAN)
        retire_watch(slot, 1'b0);
    end
    while (watch_head < watch_tail && !watch_live[watch_head % WATCH_SLOTS])
      watch_head++;
  endtask

  task automatic drop_watches();
    for (int i = watch_head; i < watch_tail; i++)
      watch_live[i % WATCH_SLOTS] = 1'b0;
    watch_head = watch_tail;
  endtask

  task automatic note_write(input int tile, input int row, input int layout, input logic [127:0] data,
                            input logic held);
    int slot;
    int base;

    write_serial++;
    base = (row / 8) * 8;
    last_touch[tile][layout][row] = write_serial;
    for (int i = 0; i < 8; i++)
      last_touch[tile][1 - layout][base + i] = write_serial;
    if (held || model.held_tiles[tile] || !latency_watch)
      return;
    if (watch_tail - watch_head >= WATCH_SLOTS) begin
      setup_fail("watch table full");
      return;
    end
    slot = watch_tail % WATCH_SLOTS;
    watch_tail++;
    watch_serial[slot]   = write_serial;
    watch_tile[slot]     = tile;
    watch_bank[slot]     = layout;
    watch_row[slot]      = row;
    watch_edge[slot]     = edge_now;
    watch_first[slot]    = 0;
    watch_data[slot]     = data;
    watch_live[slot]     = 1'b1;
    watch_by_limit[slot] = demand_by_limit && tile != demand_skip_tile;
  endtask

  // Loads are noted before writebacks of the same edge, so a writeback
  // held behind a load ends the load's watch
  task automatic note_acceptances();
    if (ld_fire) begin
      load_total++;
      if (ld_row < BANK_ROWS)
        note_write(ld_tile, ld_row, ld_layout, ld_data, 1'b0);
      else if (ld_row == CONFIG_ROW)
        config_total++;
      else
        load_range_total++;
    end
    if (wb_fire) begin
      wb_total++;
      if (wb_row < BANK_ROWS)
        note_write(wb_tile, wb_row, wb_layout, wb_data, model.wb_port_holds);
      else
        wb_range_total++;
    end
  endtask

  // ==================================================================
  // Bank write edges seen on the row bank
  // ==================================================================

  // A lane row r of fragment 0 puts its element i into element r mod 8 of
  // row-bank row i.  With the row bank on fragment 0, every output shows
  // one element of the row, so the edge of its bank write is seen in every
  // cycle.  One followed row per tile, and no other write to fragment 0 of
  // that tile while it is followed.
  logic         follow_live [TILES];
  int           follow_row  [TILES];
  int           follow_edge [TILES];
  logic [127:0] follow_new  [TILES];
  logic [15:0]  follow_old  [TILES][8];

  task automatic follow(input int tile, input int row, input int write_edge);
    logic [127:0] data;

    if (row >= 8)
      setup_fail($sformatf("followed row %0d is not in fragment 0", row));
    for (int i = 0; i < 8; i++)
      follow_old[tile][i] = model.bank[tile][ROW][i][16 * (row % 8) +: 16];
    data = random_data();
    for (int i = 0; i < 8; i++) begin
      if (data[16 * i +: 16] == follow_old[tile][i])
        data[16 * i] = !data[16 * i];
    end
    follow_live[tile] = 1'b1;
    follow_row[tile]  = row;
    follow_edge[tile] = write_edge;
    follow_new[tile]  = data;
  endtask

  task automatic follow_stop();
    for (int t = 0; t < TILES; t++)
      follow_live[t] = 1'b0;
  endtask

  // An output registered at edge n shows the bank as it was after edge n-2
  task automatic check_follows();
    int          phase;
    logic        written;
    logic [15:0] shown;
    logic [15:0] expected;

    if (!check_outputs)
      return;
    phase = int'(op_phase);
    for (int t = 0; t < TILES; t++) begin
      if (!follow_live[t])
        continue;
      if (model.setting[t].row_fragment !== 1'b0) begin
        setup_fail($sformatf("followed tile %0d does not read row fragment 0", t));
        continue;
      end
      written  = edge_now >= follow_edge[t] + 2;
      shown    = op_row_data[128 * t + 16 * (follow_row[t] % 8) +: 16];
      expected = written ? follow_new[t][16 * phase +: 16] : follow_old[t][phase];
      if (shown !== expected)
        fail($sformatf("tile %0d lane row %0d: element %0d is %h, expected the %s contents (bank write %s)",
                       t, follow_row[t], phase, shown, written ? "new" : "old",
                       follow_edge[t] == NEVER ? "never" : $sformatf("at edge %0d", follow_edge[t])));
    end
  endtask

  // ==================================================================
  // One clock cycle
  // ==================================================================

  // Inputs change only at the falling edge, after the outputs of the
  // last rising edge have been checked.
  event checked;

  logic ld_ready_seen = 1'b0;
  logic wb_ready_seen = 1'b0;

  // Ready is sampled in mid-cycle, where it is stable in every model
  always @(posedge clk) begin
    ld_fire <= ld_valid && ld_ready_seen && rst_n;
    wb_fire <= wb_valid && wb_ready_seen && rst_n;
  end

  always @(negedge clk) begin
    ld_ready_seen = (ld_ready === 1'b1);
    wb_ready_seen = (wb_ready === 1'b1);
    edge_now++;
    if (model.edge_count != edge_now)
      setup_fail("model and testbench disagree on the edge count");
    if (rst_n !== 1'b1)
      drop_watches();
    check_all_outputs();
    check_follows();
    evaluate_watches();
    note_acceptances();
    if (background_wb && (wb_fire || !wb_valid))
      put_wb((background_skip + 1 + below(7)) % 8, below(BANK_ROWS), below(2), random_data());
    if (edge_now >= edge_limit) begin
      fail("watchdog: run did not finish");
      stop_run = 1'b1;
    end
    if (stop_run || error_total >= ERROR_LIMIT)
      finish_run();
    -> checked;
  end

  task automatic tick();
    @(checked);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  task automatic wait_edge(input int target);
    if (target < edge_now)
      setup_fail($sformatf("edge %0d already passed", target));
    while (edge_now < target)
      tick();
  endtask

  // Offers made now are accepted at the next edge when ready is high.
  // Wait until that edge plus offset falls on the target phase.
  task automatic align(input int offset, input int target);
    while ((int'(model.op_phase) + 1 + offset) % 8 != target % 8)
      tick();
  endtask

  // ==================================================================
  // Directed building blocks
  // ==================================================================

  task automatic send_load(input int tile, input int row, input logic layout, input logic [127:0] data);
    put_load(tile, row, layout, data);
    do tick(); while (!ld_fire);
    idle_load();
  endtask

  task automatic send_wb(input int tile, input int row, input logic layout, input logic [127:0] data);
    put_wb(tile, row, layout, data);
    do tick(); while (!wb_fire);
    idle_wb();
  endtask

  task automatic send_config(input int tile, input logic lane_enable, input logic row_enable,
                             input logic lane_fragment, input logic row_fragment);
    put_config(tile, lane_enable, row_enable, lane_fragment, row_fragment);
    do tick(); while (!ld_fire);
    idle_load();
  endtask

  // Both offers must be taken at the same edge
  task automatic send_pair();
    tick();
    if (!(ld_fire && wb_fire))
      setup_fail("load and writeback not accepted at the same edge");
    idle_load();
    idle_wb();
  endtask

  task automatic configure_all(input logic lane_enable, input logic row_enable,
                               input logic lane_fragment, input logic row_fragment);
    for (int t = 0; t < TILES; t++) begin
      while (!config_allowed(t))
        tick();
      send_config(t, lane_enable, row_enable, lane_fragment, row_fragment);
    end
    ticks(12);
  endtask

  task automatic drain();
    idle_load();
    idle_wb();
    while (model.occupancy != 0)
      tick();
    ticks(4);
  endtask

  // Every lane row written once, so that both banks are known
  task automatic prefill();
    for (int i = 0; i < 64; i++) begin
      put_load(i % 8, i / 8, LANE, random_data());
      put_wb((i + 4) % 8, 8 + i / 8, LANE, random_data());
      send_pair();
    end
    ticks(4);
  endtask

  // Show every row of both banks of every tile once
  task automatic sweep();
    drain();
    for (int fragment = 0; fragment < 2; fragment++) begin
      configure_all(1'b1, 1'b1, fragment, fragment);
      ticks(8);
    end
  endtask

  function automatic logic [127:0] shown_row(input int tile, input int bank);
    return bank == LANE ? op_lane_data[128 * tile +: 128] : op_row_data[128 * tile +: 128];
  endfunction

  function automatic logic selected(input int tile, input int bank, input int row);
    logic fragment;
    fragment = bank == LANE ? model.setting[tile].lane_fragment : model.setting[tile].row_fragment;
    return op_phase === row[2:0] && fragment == row[3];
  endfunction

  // Compare one row on the outputs in this cycle
  task automatic check_row_now(input int tile, input int bank, input int row, input logic [127:0] value,
                               input string label);
    if (!selected(tile, bank, row))
      setup_fail($sformatf("%s: row %0d of tile %0d is not on the outputs", label, row, tile));
    else if (shown_row(tile, bank) !== value)
      fail($sformatf("%s: tile %0d bank %0d row %0d shows %h, expected %h",
                     label, tile, bank, row, shown_row(tile, bank), value));
  endtask

  task automatic check_row_at(input int target, input int tile, input int bank, input int row,
                              input logic [127:0] value, input string label);
    wait_edge(target);
    check_row_now(tile, bank, row, value, label);
  endtask

  // Wait for the row to come round on the outputs
  task automatic check_row(input int tile, input int bank, input int row, input logic [127:0] value,
                           input string label);
    for (int i = 0; i < 8 && !selected(tile, bank, row); i++)
      tick();
    check_row_now(tile, bank, row, value, label);
  endtask

  task automatic power_up_reset();
    rst_n = 1'b0;
    idle_load();
    idle_wb();
    ticks(4);
    rst_n = 1'b1;
    tick();
    if (!check_outputs)
      setup_fail("outputs not checked after the power-up reset");
  endtask

  // ==================================================================
  // Peak load
  // ==================================================================

  task automatic test_workload();
    int   window;
    int   start_edge;
    int   accepted;
    int   operand_rows;
    int   load_tile;
    int   latency;
    real  start_ns;

    for (int t = 0; t < TILES; t++)
      send_config(t, 1'b1, 1'b1, below(2), below(2));
    ticks(12);

    window       = 2000;
    accepted     = 0;
    operand_rows = 0;
    start_edge   = -1;
    start_ns     = 0.0;
    for (int cycle = 0; cycle < window + 16; cycle++) begin
      if (!ld_valid || ld_fire) begin
        load_tile = below(8);
        if (wb_valid && !wb_fire && load_tile == wb_tile)
          load_tile = (load_tile + 1) % 8;
        put_load(load_tile, below(BANK_ROWS), below(2), random_data());
      end else begin
        load_tile = ld_tile;
      end
      if (!wb_valid || wb_fire)
        put_wb((load_tile + 1 + below(7)) % 8, below(BANK_ROWS), below(2), random_data());
      if (cycle == 16) begin
        start_edge = edge_now;
        start_ns   = $realtime;
      end
      tick();
      if (start_edge >= 0) begin
        accepted     += int'(ld_fire) + int'(wb_fire);
        operand_rows += $countones(op_lane_valid) + $countones(op_row_valid);
      end
    end
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    $display("FIGURE input_rows_per_kcycle %0d", accepted * 1000 / window);
    $display("FIGURE operand_rows_per_kcycle %0d", operand_rows * 1000 / window);

    latency = measured_latency();
    if (latency == 0)
      fail("row latency could not be measured");
    else
      $display("FIGURE row_latency_cycles %0d", latency);
    sweep();
  endtask

  // ==================================================================
  // Load burst to one tile, writebacks to all tiles
  // ==================================================================

  task automatic test_burst();
    int   burst_tile;
    int   wb_next;
    int   age;
    int   stalls;
    int   burst_rows;
    int   other_held;
    int   burst_wbs;
    logic [127:0] last_data [2];

    burst_tile = 5;
    burst_wbs  = 0;
    configure_all(1'b1, 1'b1, 1'b0, 1'b0);
    prefill();

    demand_by_limit  = 1'b1;
    demand_skip_tile = burst_tile;
    wb_next    = below(8);
    burst_rows = 0;
    stalls     = 0;
    other_held = 0;
    while (burst_rows < 48) begin
      if (!ld_valid || ld_fire)
        put_load(burst_tile, 8 + below(8), LANE, random_data());
      if (!wb_valid || wb_fire) begin
        if (wb_next == burst_tile) begin
          put_wb(burst_tile, 2 + burst_wbs % 2, LANE, random_data());
          burst_wbs++;
        end else begin
          // Row chosen to be on the outputs 4 to 7 cycles after acceptance
          age = 4 + below(4);
          put_wb(wb_next, (int'(model.op_phase) + 1 + age) % 8, below(2), random_data());
        end
        wb_next = (wb_next + 1) % 8;
      end
      tick();
      if (wb_ready !== 1'b1)
        stalls++;
      if (wb_fire && wb_tile != burst_tile && model.wb_port_holds)
        other_held++;
      if (wb_fire && wb_tile == burst_tile)
        last_data[wb_row - 2] = wb_data;
      if (ld_fire)
        burst_rows++;
    end
    idle_load();
    idle_wb();
    demand_by_limit = 1'b0;

    $display("burst of %0d loads to tile %0d: wb_ready low in %0d cycles, %0d other writebacks held",
             burst_rows, burst_tile, stalls, other_held);
    $display("writebacks to other tiles readable within %0d cycles: %0d seen, %0d overwritten first",
             LIMIT_LATENCY, limit_verified, limit_unverified);
    if (stalls != 0)
      fail("wb_ready fell during the load burst");
    if (other_held != 0)
      fail("a writeback to another tile was held during the burst");
    if (limit_verified < 30)
      fail("too few writebacks to other tiles were seen on the outputs");
    if (model.held_total == 0)
      setup_fail("no writeback to the burst tile was held");

    drain();
    check_row(burst_tile, LANE, 2, last_data[0], "burst tile order");
    check_row(burst_tile, LANE, 3, last_data[1], "burst tile order");
    sweep();
  endtask

  // ==================================================================
  // Random tiles on both ports
  // ==================================================================

  task automatic test_random();
    int   cycles;
    int   wb_accepted;
    int   roll;
    int   tile;

    for (int t = 0; t < TILES; t++)
      send_config(t, 1'b1, 1'b1, below(2), below(2));
    ticks(12);

    cycles      = 2500;
    wb_accepted = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (!ld_valid || ld_fire) begin
        roll = below(100);
        tile = below(8);
        if (roll < 2 && broadcast_allowed())
          put_setting(tile, 1'b1, random_setting());
        else if (roll < 5 && config_allowed(tile))
          put_config(tile, below(8) != 0, below(8) != 0, below(2), below(2));
        else if (roll < 9)
          put_load(tile, BANK_ROWS + below(15), below(2), random_data());
        else
          put_load(tile, below(BANK_ROWS), below(2), random_data());
      end
      if (!wb_valid || wb_fire) begin
        roll = below(100);
        if (roll < 4)
          put_wb(below(8), BANK_ROWS + below(16), below(2), random_data());
        else
          put_wb(below(8), below(BANK_ROWS), below(2), random_data());
      end
      tick();
      wb_accepted += int'(wb_fire);
    end

    $display("writeback acceptance %0d per 1000 cycles over %0d cycles", wb_accepted * 1000 / cycles, cycles);
    $display("peak buffer occupancy %0d", model.peak_occupancy);
    $display("broadcasts %0d: %0d passed held writebacks, %0d writebacks held beside them",
             model.broadcast_total, model.broadcast_passes, model.broadcast_holds);
    if (model.broadcast_passes < 5 || model.broadcast_holds < 5)
      setup_fail("too few broadcasts met a held or a new writeback");
    if (model.max_oldest_wait > 10 || model.max_hold_wait > 80)
      fail($sformatf("hold time %0d / %0d cycles exceeds the bound", model.max_oldest_wait, model.max_hold_wait));
    sweep();
  endtask

  // ==================================================================
  // Collision buffer filled until wb_ready falls
  // ==================================================================

  task automatic test_fill();
    logic         fell;
    logic         rose;
    logic [127:0] last_data [8];
    int           next_row;
    int           passing;
    int           peak;
    int           run_left;
    int           load_tile;
    int           home;
    int           held_runs;
    logic         at_home;

    configure_all(1'b1, 1'b1, 1'b0, 1'b0);
    prefill();

    // Loads and writebacks to tile 0 hold every writeback
    fell     = 1'b0;
    next_row = 0;
    for (int cycle = 0; cycle < 60; cycle++) begin
      if (!ld_valid || ld_fire)
        put_load(0, 8 + below(8), LANE, random_data());
      if (!wb_valid || wb_fire) begin
        put_wb(0, next_row, LANE, random_data());
        next_row = (next_row + 1) % 8;
      end
      tick();
      if (wb_fire)
        last_data[wb_row] = wb_data;
      if (wb_ready === 1'b0)
        fell = 1'b1;
    end
    $display("buffer peak %0d entries, wb_ready fell %0d", model.peak_occupancy, fell);
    if (!fell)
      fail("wb_ready never fell");
    if (model.peak_occupancy != 8)
      fail($sformatf("buffer peak %0d, expected exactly 8", model.peak_occupancy));

    // Stop the loads, keep the writebacks until ready rises
    idle_load();
    rose = 1'b0;
    for (int cycle = 0; cycle < 40 && !rose; cycle++) begin
      tick();
      if (wb_fire) begin
        last_data[wb_row] = wb_data;
        idle_wb();
      end
      if (wb_ready === 1'b1)
        rose = 1'b1;
    end
    if (!rose)
      fail("wb_ready did not rise after the loads stopped");
    drain();
    for (int r = 0; r < 8; r++)
      check_row(0, LANE, r, last_data[r], "last writeback of each row");

    // Full buffer with entries of every tile, replayed past the oldest.
    // A run of loads on a home tile holds its writebacks, a few visits
    // to other tiles each hold one writeback behind them, and on the
    // return home those must pass the starved home entries.
    passing  = model.passing_total;
    peak     = 0;
    run_left = 0;
    at_home  = 1'b0;
    for (int cycle = 0; cycle < 1200; cycle++) begin
      if (cycle % 50 == 0)
        home = below(8);
      if (run_left == 0) begin
        at_home  = !at_home;
        run_left = at_home ? 1 + below(14) : 1 + below(3);
        held_runs = 0;
      end
      run_left--;
      load_tile = at_home ? home : (home + 1 + below(7)) % 8;
      if (!ld_valid || ld_fire)
        put_load(load_tile, 8 + below(8), LANE, random_data());
      if (!wb_valid || wb_fire) begin
        if (!at_home || held_runs < 4)
          put_wb(load_tile, below(8), below(2), random_data());
        else
          put_wb((home + 1 + below(7)) % 8, below(8), below(2), random_data());
        held_runs++;
      end
      tick();
      if (model.occupancy > peak)
        peak = model.occupancy;
    end
    $display("mixed tiles: buffer peak %0d entries, %0d replays passed an older entry",
             peak, model.passing_total - passing);
    if (peak < 7 || model.passing_total - passing < 80)
      setup_fail("mixed phase did not fill the buffer with several tiles");
    sweep();
  endtask

  // ==================================================================
  // Meeting cases
  // ==================================================================

  int case_errors;

  task automatic case_start();
    drain();
    case_errors = error_total;
  endtask

  task automatic case_end(input string name, input string text);
    drain();
    $display("MEETING %s %s: %s", name, error_total == case_errors ? "pass" : "FAIL", text);
  endtask

  task automatic test_meeting();
    int           a;
    int           b;
    int           reset_edge;
    int           drop_edge;
    int           drops;
    logic [127:0] first;
    logic [127:0] second;
    logic [127:0] third;
    logic [127:0] fourth;
    logic [127:0] old;
    logic [127:0] expected;
    int           discarded;

    configure_all(1'b1, 1'b1, 1'b0, 1'b0);
    prefill();

    // M1
    case_start();
    first  = random_data();
    second = random_data();
    align(4, 2);
    put_load(1, 2, LANE, first);
    put_wb(1, 2, LANE, second);
    send_pair();
    a = edge_now;
    check_row_at(a + 4, 1, LANE, 2, first, "M1 load written at a+2");
    drain();
    check_row(1, LANE, 2, second, "M1 writeback written later");
    case_end("M1", "load and writeback to one tile, same edge");

    // M2
    case_start();
    first  = random_data();
    second = random_data();
    align(5, 3);
    put_load(2, 14, LANE, random_data());
    put_wb(2, 3, LANE, second);
    send_pair();
    a = edge_now;
    send_load(2, 3, LANE, first);
    check_row_at(a + 5, 2, LANE, 3, first, "M2 load written first");
    drain();
    check_row(2, LANE, 3, second, "M2 held writeback wins");
    case_end("M2", "load to a tile with a held writeback, same row");

    // M3
    case_start();
    first  = random_data();
    second = random_data();
    align(4, 4);
    send_load(3, 4, ROW, first);
    a = edge_now;
    send_load(3, 4, ROW, second);
    check_row_at(a + 4, 3, ROW, 4, first, "M3 first load");
    check_row_at(a + 12, 3, ROW, 4, second, "M3 later load wins");
    case_end("M3", "two loads to one row");

    // M4, without and with holding
    case_start();
    first  = random_data();
    second = random_data();
    align(4, 5);
    send_wb(4, 5, LANE, first);
    a = edge_now;
    send_wb(4, 5, LANE, second);
    check_row_at(a + 4, 4, LANE, 5, first, "M4 first writeback");
    check_row_at(a + 12, 4, LANE, 5, second, "M4 later writeback wins");
    third  = random_data();
    fourth = random_data();
    align(6, 5);
    put_load(4, 12, LANE, random_data());
    put_wb(4, 5, LANE, third);
    send_pair();
    b = edge_now;
    put_load(4, 13, LANE, random_data());
    put_wb(4, 5, LANE, fourth);
    send_pair();
    tick();
    if (model.occupancy != 2)
      setup_fail("M4 writebacks not both held");
    check_row_at(b + 6, 4, LANE, 5, third, "M4 first held writeback");
    drain();
    check_row(4, LANE, 5, fourth, "M4 later held writeback wins");
    case_end("M4", "two writebacks to one tile, held or not");

    // M5
    case_start();
    first  = random_data();
    second = random_data();
    align(5, 1);
    put_load(5, 9, LANE, random_data());
    put_wb(5, 1, LANE, first);
    send_pair();
    b = edge_now;
    send_wb(6, 1, LANE, second);
    check_row_at(b + 5, 5, LANE, 1, first, "M5 held writeback");
    check_row_now(6, LANE, 1, second, "M5 writeback to another tile");
    case_end("M5", "writebacks to different tiles");

    // M6
    case_start();
    first  = random_data();
    second = random_data();
    align(5, 0);
    send_load(6, 0, ROW, first);
    a = edge_now;
    send_load(7, 0, ROW, second);
    check_row_at(a + 5, 6, ROW, 0, first, "M6 first tile");
    check_row_now(7, ROW, 0, second, "M6 second tile");
    case_end("M6", "loads to different tiles");

    // M7
    case_start();
    first  = random_data();
    second = random_data();
    align(4, 6);
    put_load(0, 6, LANE, first);
    put_wb(1, 6, LANE, second);
    send_pair();
    a = edge_now;
    check_row_at(a + 4, 0, LANE, 6, first, "M7 load");
    check_row_now(1, LANE, 6, second, "M7 writeback");
    case_end("M7", "load and writeback to different tiles, same edge");

    // M8, in both orders
    case_start();
    first  = random_data();
    second = random_data();
    send_load(2, 1, LANE, first);
    send_load(2, 6, ROW, second);
    expected = first;
    expected[16 * 6 +: 16] = second[16 * 1 +: 16];
    drain();
    check_row(2, LANE, 1, expected, "M8 transposed element of the later row");
    check_row(2, ROW, 6, second, "M8 later direct row");
    third  = random_data();
    fourth = random_data();
    send_load(2, 6, ROW, third);
    send_load(2, 1, LANE, fourth);
    expected = third;
    expected[16 * 1 +: 16] = fourth[16 * 6 +: 16];
    drain();
    check_row(2, LANE, 1, fourth, "M8 later direct row");
    check_row(2, ROW, 6, expected, "M8 transposed element of the later row");
    case_end("M8", "direct and transposed writes on one element");

    // M9
    case_start();
    first = random_data();
    old   = model.bank[3][LANE][0];
    align(3, 0);
    send_load(3, 0, LANE, first);
    a = edge_now;
    check_row_at(a + 3, 3, LANE, 0, old, "M9 read in the write cycle");
    check_row_at(a + 11, 3, LANE, 0, first, "M9 next read");
    case_end("M9", "read and write of one row in one cycle");

    // M10
    case_start();
    first = random_data();
    old   = model.bank[4][LANE][2];
    align(4, 2);
    put_config(4, 1'b1, 1'b1, 1'b0, 1'b0);
    put_wb(4, 2, LANE, first);
    send_pair();
    a = edge_now;
    check_row_at(a + 4, 4, LANE, 2, old, "M10 writeback held behind the packet");
    check_row_at(a + 12, 4, LANE, 2, first, "M10 writeback written later");
    case_end("M10", "configuration packet and writeback to one tile");

    // M11
    case_start();
    align(0, 0);
    send_config(5, 1'b0, 1'b1, 1'b0, 1'b0);
    a = edge_now;
    send_config(5, 1'b1, 1'b0, 1'b0, 1'b0);
    while (edge_now < a + 12) begin
      if ({op_lane_valid[5], op_row_valid[5]} !== (edge_now < a + 8 ? 2'b11 : 2'b10))
        fail($sformatf("M11 valid bits of tile 5 are %b%b", op_lane_valid[5], op_row_valid[5]));
      tick();
    end
    send_config(5, 1'b1, 1'b1, 1'b0, 1'b0);
    ticks(12);
    case_end("M11", "two packets to one tile before they take effect");

    // M12
    case_start();
    align(0, 0);
    send_config(6, 1'b1, 1'b1, 1'b1, 1'b1);
    a = edge_now;
    wait_edge(a + 7);
    if (op_lane_data[128 * 6 +: 128] !== model.bank[6][LANE][7]
        || op_row_data[128 * 6 +: 128] !== model.bank[6][ROW][7])
      fail("M12 old fragment not shown before the phase 0 edge");
    tick();
    if (op_lane_data[128 * 6 +: 128] !== model.bank[6][LANE][8]
        || op_row_data[128 * 6 +: 128] !== model.bank[6][ROW][8])
      fail("M12 new fragment not shown at the phase 0 edge");
    send_config(6, 1'b1, 1'b1, 1'b0, 1'b0);
    ticks(12);
    case_end("M12", "configuration packet and reads");

    // M13
    case_start();
    first = random_data();
    align(4, 3);
    put_load(7, 20, LANE, random_data());
    put_wb(7, 3, LANE, first);
    send_pair();
    a = edge_now;
    tick();
    if (ld_row_error !== 1'b1 || wb_row_error !== 1'b0)
      fail("M13 error pulse of the load missing at a+1");
    check_row_at(a + 4, 7, LANE, 3, first, "M13 writeback not held");
    second = random_data();
    align(4, 4);
    put_load(7, 4, LANE, second);
    put_wb(7, 25, ROW, random_data());
    send_pair();
    b = edge_now;
    tick();
    if (wb_row_error !== 1'b1 || ld_row_error !== 1'b0)
      fail("M13 error pulse of the writeback missing at b+1");
    tick();
    if (model.occupancy != 0)
      fail("M13 out-of-range writeback held");
    check_row_at(b + 4, 7, LANE, 4, second, "M13 load written");
    case_end("M13", "out-of-range rows meet nothing");

    // M14
    case_start();
    first  = random_data();
    second = random_data();
    align(5, 4);
    put_load(0, 9, LANE, random_data());
    put_wb(0, 4, LANE, first);
    send_pair();
    a = edge_now;
    send_wb(0, 4, LANE, second);
    check_row_at(a + 5, 0, LANE, 4, first, "M14 replayed writeback");
    check_row_at(a + 13, 0, LANE, 4, second, "M14 new writeback held behind it");
    case_end("M14", "replay row and new writeback to one tile");

    // M15
    case_start();
    first     = random_data();
    second    = random_data();
    old       = model.bank[1][LANE][5];
    third     = random_data();
    fourth    = random_data();
    discarded = model.discarded_total;
    put_load(2, 10, LANE, third);
    put_wb(2, 5, LANE, first);
    send_pair();
    put_load(1, 10, LANE, fourth);
    put_wb(1, 5, LANE, second);
    send_pair();
    reset_edge = edge_now + 1;
    rst_n = 1'b0;
    ticks(4);
    rst_n = 1'b1;
    tick();
    if (model.discarded_total != discarded + 1)
      setup_fail("M15 expected one held writeback at the reset edge");
    configure_all(1'b1, 1'b1, 1'b0, 1'b0);
    check_row(1, LANE, 5, old, "M15 held writeback discarded");
    check_row(2, LANE, 5, first, "M15 writeback replayed before the reset edge");
    configure_all(1'b1, 1'b1, 1'b1, 1'b1);
    check_row(1, LANE, 10, fourth, "M15 load accepted before the reset edge");
    check_row(2, LANE, 10, third, "M15 load accepted before the reset edge");
    configure_all(1'b1, 1'b1, 1'b0, 1'b0);
    case_end("M15", $sformatf("held writebacks and the reset at edge %0d", reset_edge));

    // M16
    case_start();
    first = random_data();
    put_load(3, 8, LANE, random_data());
    put_wb(3, 3, LANE, first);
    send_pair();
    a         = edge_now;
    drop_edge = -1;
    drops     = 0;
    for (int i = 0; i < 16; i++) begin
      if (!ld_valid || ld_fire)
        put_load(3, 8 + below(8), LANE, random_data());
      tick();
      if (ld_ready !== 1'b1) begin
        drops++;
        drop_edge = edge_now;
      end
    end
    idle_load();
    if (drops != 1 || drop_edge != a + 9)
      fail($sformatf("M16 ld_ready low %0d times, last after edge %0d, expected once after edge %0d",
                     drops, drop_edge, a + 9));
    if (model.max_oldest_wait > 10)
      fail($sformatf("M16 oldest writeback waited %0d cycles", model.max_oldest_wait));
    drain();
    check_row(3, LANE, 3, first, "M16 writeback replayed");
    case_end("M16", "writeback passed over by a stream of loads");

    sweep();
  endtask

  // ==================================================================
  // Configuration packets
  // ==================================================================

  task automatic test_config();
    int       a;
    int       due;
    logic [1:0] old_setting;
    logic [1:0] new_setting;
    logic     lane_enable;
    logic     row_enable;

    configure_all(1'b1, 1'b1, 1'b0, 1'b0);
    prefill();
    background_wb = 1'b1;

    // One packet accepted at each phase
    for (int phase = 0; phase < 8; phase++) begin
      background_skip = phase;
      old_setting = {model.setting[phase].lane_enable, model.setting[phase].row_enable};
      lane_enable = below(2);
      row_enable  = !old_setting[0];
      new_setting = {lane_enable, row_enable};
      align(0, phase);
      send_config(phase, lane_enable, row_enable, below(2), below(2));
      a = edge_now;
      due = a + 4;
      while ((phase + due - a) % 8 != 0)
        due++;
      wait_edge(due - 1);
      if ({op_lane_valid[phase], op_row_valid[phase]} !== old_setting)
        fail($sformatf("tile %0d setting changed before edge %0d", phase, due));
      tick();
      if ({op_lane_valid[phase], op_row_valid[phase]} !== new_setting)
        fail($sformatf("tile %0d setting not in force at edge %0d", phase, due));
    end

    // Two packets to one tile, the second replaces the first
    background_skip = 2;
    send_config(2, 1'b1, 1'b1, 1'b0, 1'b0);
    ticks(12);
    align(0, 1);
    send_config(2, 1'b0, 1'b0, 1'b1, 1'b0);
    a = edge_now;
    ticks(2);
    send_config(2, 1'b1, 1'b0, 1'b0, 1'b1);
    due = a + 4;
    while ((1 + due - a) % 8 != 0)
      due++;
    while (edge_now < due + 8) begin
      tick();
      if ({op_lane_valid[2], op_row_valid[2]} !== (edge_now < due ? 2'b11 : 2'b10))
        fail($sformatf("tile 2 valid bits %b%b, first packet replaced by the second at edge %0d",
                       op_lane_valid[2], op_row_valid[2], due));
    end
    background_wb   = 1'b0;
    background_skip = -1;
    idle_wb();

    // Packets among random traffic
    for (int cycle = 0; cycle < 400; cycle++) begin
      int tile;
      tile = below(8);
      if (!ld_valid || ld_fire) begin
        if (below(4) == 0 && config_allowed(tile))
          put_config(tile, below(4) != 0, below(4) != 0, below(2), below(2));
        else
          put_load(tile, below(BANK_ROWS), below(2), random_data());
      end
      if (!wb_valid || wb_fire)
        put_wb(below(8), below(BANK_ROWS), below(2), random_data());
      tick();
    end
    sweep();
  endtask

  // ==================================================================
  // Out-of-range rows
  // ==================================================================

  task automatic test_range();
    int   a;
    int   roll;

    configure_all(1'b1, 1'b1, 1'b0, 1'b0);
    prefill();

    // Every out-of-range row once on each port
    for (int row = BANK_ROWS; row < 32; row++) begin
      if (row != CONFIG_ROW)
        put_load(below(8), row, below(2), random_data());
      put_wb(below(8), row, below(2), random_data());
      tick();
      while (ld_valid && !ld_fire || wb_valid && !wb_fire) begin
        if (ld_fire)
          idle_load();
        if (wb_fire)
          idle_wb();
        tick();
      end
      idle_load();
      idle_wb();
      tick();
    end

    // Back-to-back rows give a pulse of several cycles
    for (int i = 0; i < 3; i++) begin
      put_load(below(8), BANK_ROWS + below(15), below(2), random_data());
      put_wb(below(8), BANK_ROWS + below(16), below(2), random_data());
      send_pair();
      if (i == 0)
        a = edge_now;
    end
    wait_edge(a + 3);
    ticks(2);

    // Out-of-range load against a held writeback's tile
    put_load(5, 9, LANE, random_data());
    put_wb(5, 2, LANE, random_data());
    send_pair();
    put_load(5, 22, LANE, random_data());
    put_wb(5, 3, LANE, random_data());
    send_pair();
    ticks(2);
    if (model.occupancy != 0)
      fail("held writeback not replayed beside an out-of-range load");

    // Random traffic with many out-of-range rows
    for (int cycle = 0; cycle < 300; cycle++) begin
      if (!ld_valid || ld_fire) begin
        roll = below(100);
        put_load(below(8), roll < 30 ? BANK_ROWS + below(15) : below(BANK_ROWS), below(2), random_data());
      end
      if (!wb_valid || wb_fire) begin
        roll = below(100);
        put_wb(below(8), roll < 30 ? BANK_ROWS + below(16) : below(BANK_ROWS), below(2), random_data());
      end
      tick();
    end
    idle_load();
    idle_wb();
    ticks(2);

    $display("error pulses: load %0d for %0d rows, writeback %0d for %0d rows",
             ld_error_pulses, load_range_total, wb_error_pulses, wb_range_total);
    if (ld_error_pulses != load_range_total || wb_error_pulses != wb_range_total)
      fail("error pulse count differs from the out-of-range rows accepted");
    sweep();
  endtask

  // ==================================================================
  // Reset in mid-traffic
  // ==================================================================

  task automatic random_offers(input int tiles);
    int tile;

    if (!ld_valid || ld_fire) begin
      tile = below(tiles);
      if (below(16) == 0 && config_allowed(tile))
        put_config(tile, 1'b1, 1'b1, below(2), below(2));
      else
        put_load(tile, below(BANK_ROWS), below(2), random_data());
    end
    if (!wb_valid || wb_fire)
      put_wb(below(tiles), below(BANK_ROWS), below(2), random_data());
  endtask

  task automatic test_reset();
    int   length;
    int   reset_edge;
    int   held_before;
    int   discarded;
    logic load_waiting;
    logic wb_waiting;

    for (int round = 0; round < 3; round++) begin
      configure_all(1'b1, 1'b1, below(2), below(2));
      length = 50 + below(200);
      for (int cycle = 0; cycle < length; cycle++) begin
        random_offers(4);
        tick();
      end

      // Collisions on tile 0 leave writebacks held
      for (int cycle = 0; cycle < 4 || model.occupancy < 2; cycle++) begin
        if (!ld_valid || ld_fire)
          put_load(0, below(BANK_ROWS), below(2), random_data());
        if (!wb_valid || wb_fire)
          put_wb(below(2), below(BANK_ROWS), below(2), random_data());
        tick();
      end
      random_offers(8);
      held_before = model.occupancy;
      discarded   = model.discarded_total;

      // Reset of the minimum length while offers stay up
      rst_n = 1'b0;
      tick();
      reset_edge = edge_now;
      ticks(3);
      rst_n = 1'b1;
      load_waiting = ld_valid;
      wb_waiting   = wb_valid;
      tick();
      if (ld_ready !== 1'b1 || wb_ready !== 1'b1)
        fail("ready not high in the first cycle after reset");
      tick();
      if (!(ld_fire && wb_fire) || !load_waiting || !wb_waiting)
        fail("no access in the first cycle after reset");
      $display("reset at edge %0d: %0d held before, %0d discarded", reset_edge, held_before,
               model.discarded_total - discarded);
      if (model.discarded_total == discarded)
        setup_fail("no held writeback at the reset edge");
      for (int cycle = 0; cycle < 30; cycle++) begin
        random_offers(8);
        tick();
      end
      drain();
    end
    sweep();
  endtask

  // ==================================================================
  // Steady loads to one tile
  // ==================================================================

  task automatic test_starve();
    int   share;
    int   drops;
    int   bad_drops;
    int   other_held;
    int   blocked;
    int   passes;
    int   tile;
    int   occupancy_before;
    logic previous_low;
    logic passing;

    configure_all(1'b1, 1'b1, 1'b0, 1'b0);

    drops        = 0;
    bad_drops    = 0;
    other_held   = 0;
    blocked      = 0;
    passes       = 0;
    previous_low = 1'b0;
    for (int cycle = 0; cycle < 800; cycle++) begin
      share   = cycle < 400 ? 16 : 3;
      passing = 1'b0;
      if (cycle % 16 == 8 && (!ld_valid || ld_fire) && (!wb_valid || wb_fire)) begin
        // A held writeback of another tile must pass the starved one
        tile = 1 + below(7);
        put_load(tile, 8 + below(8), LANE, random_data());
        put_wb(tile, below(8), below(2), random_data());
        passing = 1'b1;
      end else begin
        if (!ld_valid || ld_fire)
          put_load(0, below(BANK_ROWS), below(2), random_data());
        if (!wb_valid || wb_fire) begin
          tile = below(share) == 0 ? 0 : 1 + below(7);
          put_wb(tile, tile == 0 ? below(BANK_ROWS) : below(8), below(2), random_data());
        end
      end
      occupancy_before = model.occupancy;
      tick();
      if (passing && ld_fire && wb_fire)
        passes++;
      if (ld_ready !== 1'b1) begin
        drops++;
        if (previous_low || model.starve_count != 8)
          bad_drops++;
      end
      previous_low = ld_ready !== 1'b1;
      // Held only behind its own tile's entry or a load to its tile
      if (wb_fire && wb_tile != 0 && model.wb_port_holds && !model.held_tiles[wb_tile]
          && !(ld_fire && ld_tile == wb_tile))
        other_held++;
      if (wb_valid && !wb_fire && wb_tile != 0 && occupancy_before < 7)
        blocked++;
    end
    idle_load();
    idle_wb();

    $display("ld_ready dropped %0d single cycles, oldest held writeback waited at most %0d cycles, any at most %0d",
             drops, model.max_oldest_wait, model.max_hold_wait);
    $display("writebacks to tiles 1 to 7: %0d held, %0d refused with room in the buffer, %0d held beside loads",
             other_held, blocked, passes);
    if (drops == 0)
      fail("ld_ready never dropped");
    if (bad_drops != 0)
      fail($sformatf("%0d ld_ready drops not single or not at a count of 8", bad_drops));
    if (model.max_oldest_wait > 10)
      fail("oldest held writeback waited more than 10 steering cycles");
    if (model.max_hold_wait > 80)
      fail("held writeback waited more than 80 cycles");
    if (other_held != 0 || blocked != 0)
      fail("writebacks to other tiles stalled");
    if (model.peak_occupancy < 7)
      setup_fail("buffer never filled in the second half");
    if (passes < 20)
      setup_fail("too few held writebacks of other tiles");
    sweep();
  endtask

  // ==================================================================
  // Broadcast configuration packets
  // ==================================================================

  // First edge at least 4 after the acceptance edge whose output has
  // phase 0, from the phase shown at the acceptance edge
  function automatic int phase_zero_edge(input int accept_edge, input int phase);
    int due;
    due = accept_edge + 4;
    while ((phase + due - accept_edge) % 8 != 0)
      due++;
    return due;
  endfunction

  task automatic send_setting(input int tile, input logic broadcast, input setting_t value);
    put_setting(tile, broadcast, value);
    do tick(); while (!ld_fire);
    idle_load();
  endtask

  // Fragments are checked only while no bank write is under way
  task automatic check_setting(input int tile, input setting_t value, input logic with_data,
                               input string label);
    int lane_index;
    int row_index;

    if (op_lane_valid[tile] !== value.lane_enable || op_row_valid[tile] !== value.row_enable)
      fail($sformatf("%s: tile %0d valid bits are %b%b, expected %b%b", label, tile,
                     op_lane_valid[tile], op_row_valid[tile], value.lane_enable, value.row_enable));
    if (!with_data)
      return;
    lane_index = 8 * value.lane_fragment + int'(op_phase);
    row_index  = 8 * value.row_fragment + int'(op_phase);
    if (op_lane_data[128 * tile +: 128] !== model.bank[tile][LANE][lane_index]
        || op_row_data[128 * tile +: 128] !== model.bank[tile][ROW][row_index])
      fail($sformatf("%s: tile %0d does not read lane fragment %0d and row fragment %0d",
                     label, tile, value.lane_fragment, value.row_fragment));
  endtask

  // Old settings up to the due edge, new ones from there on
  task automatic check_change(input int due, input setting_t [TILES-1:0] previous,
                              input setting_t [TILES-1:0] updated, input logic with_data,
                              input string label);
    if (edge_now >= due)
      setup_fail($sformatf("%s: edge %0d already passed", label, due));
    while (edge_now < due + 8) begin
      for (int t = 0; t < TILES; t++)
        check_setting(t, edge_now < due ? previous[t] : updated[t], with_data, label);
      tick();
    end
  endtask

  task automatic test_broadcast();
    int                   a;
    int                   due;
    int                   other;
    int                   discarded;
    int                   low_total;
    int                   low_edge;
    int                   load_row  [TILES];
    logic [127:0]         load_data [TILES];
    int                   written   [TILES];
    logic                 broadcast_slot [11];
    setting_t             value;
    setting_t             one_tile;
    setting_t             broadcast;
    setting_t [TILES-1:0] previous;
    setting_t [TILES-1:0] expected;

    configure_all(1'b1, 1'b1, 1'b0, 1'b0);
    prefill();
    for (int t = 0; t < TILES; t++)
      expected[t] = 4'b1100;

    // Bit 16 clear: ld_tile only, one packet at each phase
    for (int k = 0; k < TILES; k++) begin
      previous = expected;
      value  = random_setting();
      if (value == expected[k])
        value.lane_enable = !value.lane_enable;
      align(0, k);
      send_setting(k, 1'b0, value);
      a = edge_now;
      expected[k] = value;
      check_change(phase_zero_edge(a, int'(model.op_phase)), previous, expected, 1'b1, "one-tile packet");
    end

    // Broadcast, then a one-tile packet seven edges later, one phase 0 edge
    previous  = expected;
    other     = below(8);
    broadcast = 4'b1011;
    one_tile  = 4'b0100;
    align(0, 5);
    send_setting(0, 1'b1, broadcast);
    a   = edge_now;
    due = phase_zero_edge(a, int'(model.op_phase));
    wait_edge(a + 6);
    send_setting(other, 1'b0, one_tile);
    if (edge_now != a + 7 || phase_zero_edge(edge_now, int'(model.op_phase)) != due)
      setup_fail("broadcast and one-tile packet do not share a phase 0 edge");
    for (int t = 0; t < TILES; t++)
      expected[t] = t == other ? one_tile : broadcast;
    check_change(due, previous, expected, 1'b1, "broadcast, then one-tile packet");

    // One-tile packet, then a broadcast at the next edge
    previous  = expected;
    other     = (other + 1 + below(7)) % 8;
    one_tile  = 4'b1001;
    broadcast = 4'b0110;
    align(0, 1);
    send_setting(other, 1'b0, one_tile);
    a   = edge_now;
    due = phase_zero_edge(a, int'(model.op_phase));
    send_setting(other, 1'b1, broadcast);
    if (edge_now != a + 1 || phase_zero_edge(edge_now, int'(model.op_phase)) != due)
      setup_fail("one-tile packet and broadcast do not share a phase 0 edge");
    for (int t = 0; t < TILES; t++)
      expected[t] = broadcast;
    check_change(due, previous, expected, 1'b1, "one-tile packet, then broadcast");

    // Loads to the even tiles and broadcasts alternate, with a writeback to
    // every tile beside them.  Every writeback is held, and the broadcast
    // cycles replay none, so each is written at the edge listed here.
    drain();
    previous = expected;
    written = '{4, 6, 8, 10, 11, 12, 13, 14};
    align(0, 4);
    a = edge_now + 1;
    for (int k = 0; k < TILES; k++)
      follow(k, below(8), a + written[k]);
    for (int k = 0; k < TILES; k++) begin
      if (k % 2 == 0) begin
        load_row[k]  = 8 + below(8);
        load_data[k] = random_data();
        put_load(k, load_row[k], LANE, load_data[k]);
      end else begin
        broadcast              = random_setting();
        broadcast.row_fragment = 1'b0;
        if (k == TILES - 1)
          broadcast = 4'b1110;
        put_setting(0, 1'b1, broadcast);
      end
      put_wb(k, follow_row[k], LANE, follow_new[k]);
      tick();
      if (!(ld_fire && wb_fire) || edge_now != a + k)
        setup_fail("load and writeback not accepted at their planned edge");
    end
    idle_load();
    idle_wb();
    for (int t = 0; t < TILES; t++)
      expected[t] = broadcast;
    check_change(a + 12, previous, expected, 1'b0, "broadcasts among loads and writebacks");
    drain();
    follow_stop();
    for (int k = 0; k < TILES; k += 2)
      check_row(k, LANE, load_row[k], load_data[k], "load beside the broadcasts");

    // Reset with a broadcast and a one-tile packet waiting and a writeback
    // held behind them.  The load accepted last is still written.
    drain();
    discarded = model.discarded_total;
    align(0, 1);
    a = edge_now + 1;
    follow(4, below(8), NEVER);
    put_setting(0, 1'b1, 4'b1111);
    put_wb(4, follow_row[4], LANE, follow_new[4]);
    send_pair();
    send_setting(4, 1'b0, 4'b1101);
    load_row[4]  = 8 + below(8);
    load_data[4] = random_data();
    send_load(4, load_row[4], LANE, load_data[4]);
    if (edge_now != a + 2)
      setup_fail("packets and load before the reset not accepted at their planned edges");
    rst_n = 1'b0;
    ticks(4);
    rst_n = 1'b1;
    if (model.discarded_total != discarded + 1)
      setup_fail("expected one held writeback at the reset edge");
    while (edge_now < a + 24) begin
      tick();
      if (check_outputs && (op_lane_valid !== 8'd0 || op_row_valid !== 8'd0))
        fail($sformatf("valid bits %b %b after reset, a packet waiting at the reset edge took effect",
                       op_lane_valid, op_row_valid));
    end
    for (int t = 0; t < TILES; t++)
      expected[t] = '0;
    previous = expected;
    send_setting(0, 1'b1, 4'b1110);
    a = edge_now;
    for (int t = 0; t < TILES; t++)
      expected[t] = 4'b1110;
    check_change(phase_zero_edge(a, int'(model.op_phase)), previous, expected, 1'b1, "broadcast after reset");
    follow_stop();
    check_row(4, LANE, load_row[4], load_data[4], "load accepted before the reset edge");

    // Broadcasts and loads to tile 5 pass over a writeback to tile 5 for
    // eight steering cycles.  ld_ready is low once, after edge a+9, and the
    // writeback is written at a+12.  Writebacks to tiles 1 and 7 are held by
    // broadcasts and replayed beside the loads.
    drain();
    previous       = expected;
    broadcast_slot = '{0, 1, 1, 1, 0, 1, 1, 0, 1, 0, 0};
    low_total      = 0;
    low_edge       = -1;
    align(0, 4);
    a = edge_now + 1;
    follow(5, below(8), a + 12);
    follow(1, below(8), a + 6);
    follow(7, below(8), a + 9);
    for (int c = 0; c < 11; c++) begin
      if (broadcast_slot[c]) begin
        broadcast              = random_setting();
        broadcast.row_fragment = 1'b0;
        put_setting(0, 1'b1, broadcast);
        for (int t = 0; t < TILES; t++)
          expected[t] = broadcast;
      end else begin
        put_load(5, 8 + below(8), below(2), random_data());
      end
      if (c == 0)
        put_wb(5, follow_row[5], LANE, follow_new[5]);
      else if (c == 2)
        put_wb(1, follow_row[1], LANE, follow_new[1]);
      else if (c == 5)
        put_wb(7, follow_row[7], LANE, follow_new[7]);
      tick();
      if (wb_valid && !wb_fire)
        setup_fail("writeback of the stream not accepted");
      idle_wb();
      if (c < 10 && !ld_fire)
        fail($sformatf("stream load refused at edge a+%0d", c));
      if (c == 10 && ld_fire)
        fail("stream load accepted at edge a+10, after ld_ready was low");
      if (ld_ready !== 1'b1) begin
        low_total++;
        low_edge = edge_now;
      end
    end
    tick();
    if (!ld_fire)
      fail("refused stream load not accepted at edge a+11");
    idle_load();
    while (edge_now < a + 20) begin
      for (int t = 0; t < TILES; t++)
        check_setting(t, edge_now < a + 12 ? previous[t] : expected[t], 1'b0, "broadcast stream");
      if (ld_ready !== 1'b1) begin
        low_total++;
        low_edge = edge_now;
      end
      tick();
    end
    if (low_total != 1 || low_edge != a + 9)
      fail($sformatf("ld_ready low %0d times, last after edge a+%0d, expected once after edge a+9",
                     low_total, low_edge - a));
    if (model.max_oldest_wait > 10 || model.max_hold_wait > 80)
      fail($sformatf("hold time %0d / %0d cycles exceeds the bound", model.max_oldest_wait, model.max_hold_wait));
    drain();
    follow_stop();

    $display("broadcasts %0d: %0d passed held writebacks, %0d writebacks held beside them",
             model.broadcast_total, model.broadcast_passes, model.broadcast_holds);
    sweep();
  endtask

  // ==================================================================
  // Broadcasts beside held writebacks of several tiles
  // ==================================================================

  // A broadcast and a writeback are accepted at one edge while writebacks of
  // two or three tiles are held. The new writeback must be held, and no held
  // writeback may be replayed in the broadcast's steering cycle. The bench
  // allows 12 runs, so this case also follows the run broadcast.
  task automatic test_broadcast_collide();
    int           rounds;
    int           target;
    int           qualified;
    int           holds;
    int           passes;
    int           extra;
    int           home_pairs;
    int           tile;
    int           wb_target;
    int           new_row;
    logic         new_layout;
    int           due;
    setting_t     value;
    logic         stream;
    int           mix_total;
    int           oldest_tile;
    int           oldest_row;
    logic         oldest_layout;
    int           tiles [3];
    logic [255:0] mixes;

    configure_all(1'b1, 1'b1, 1'b0, 1'b0);
    prefill();

    rounds    = 12;
    target    = rounds;
    qualified = 0;
    mixes     = '0;
    holds     = model.broadcast_holds;
    passes    = model.broadcast_passes;
    for (int round = 0; round < rounds; round++) begin
      // Tile mix
      extra      = 1 + below(2);
      home_pairs = extra + 1 + below(2);
      tiles[0]   = below(8);
      tiles[1]   = (tiles[0] + 1 + below(7)) % 8;
      do
        tiles[2] = below(8);
      while (tiles[2] == tiles[0] || tiles[2] == tiles[1]);
      // Writeback tile, held already in every fourth round
      if (round % 4 == 3) begin
        wb_target = tiles[below(extra + 1)];
      end else begin
        do
          wb_target = below(8);
        while (wb_target == tiles[0] || wb_target == tiles[1] || (extra == 2 && wb_target == tiles[2]));
      end
      stream = round % 2 == 1;
      while (!broadcast_allowed())
        tick();

      // Held writebacks of the home tile, then one of each other tile.
      // The pair of each other tile replays one home entry, and home_pairs
      // leaves at least one.
      for (int i = 0; i < home_pairs + extra; i++) begin
        tile = i < home_pairs ? tiles[0] : tiles[i - home_pairs + 1];
        put_load(tile, below(BANK_ROWS), below(2), random_data());
        put_wb(tile, below(BANK_ROWS), below(2), random_data());
        send_pair();
      end

      // Broadcast and writeback at one edge
      if (!broadcast_allowed())
        setup_fail("broadcast not allowed at its planned edge");
      new_row    = below(BANK_ROWS);
      new_layout = below(2);
      value      = random_setting();
      put_setting(0, 1'b1, value);
      put_wb(wb_target, new_row, new_layout, random_data());
      send_pair();
      due = phase_zero_edge(edge_now, int'(model.op_phase));
      if (model.load_port.valid && model.load_port.row == CONFIG_ROW && model.load_port.data[BROADCAST_BIT]
          && model.wb_port.valid && model.wb_port.row < BANK_ROWS && $countones(model.held_tiles) >= 2) begin
        qualified++;
        mixes[model.held_tiles] = 1'b1;
      end
      oldest_tile   = model.held[0].tile;
      oldest_row    = model.held[0].row;
      oldest_layout = model.held[0].layout;

      // Loads to the rows of the oldest entry and of the new writeback are
      // accepted while both are held. The held writebacks are written after
      // them and must win.
      send_load(oldest_tile, oldest_row, oldest_layout, random_data());
      if (stream) begin
        // Oldest tile up to the hold limit
        for (int i = 0; i < 10; i++)
          send_load(oldest_tile, below(BANK_ROWS), below(2), random_data());
      end else begin
        send_load(wb_target, new_row, new_layout, random_data());
      end
      if (edge_now < due)
        wait_edge(due);
      for (int t = 0; t < TILES; t++)
        check_setting(t, value, 1'b0, "broadcast beside held writebacks");
      sweep();
    end

    mix_total = $countones(mixes);
    $display("broadcast and writeback beside two or more held tiles at %0d edges, %0d tile mixes",
             qualified, mix_total);
    $display("broadcasts %0d: %0d passed held writebacks, %0d writebacks held beside them",
             model.broadcast_total, model.broadcast_passes - passes, model.broadcast_holds - holds);
    if (qualified < target)
      setup_fail($sformatf("broadcast met a writeback and two held tiles at %0d edges, expected %0d",
                           qualified, target));
    if (model.broadcast_holds - holds < target || model.broadcast_passes - passes < target)
      setup_fail("too few writebacks held or passed over by a broadcast");
    if (model.max_oldest_wait > 10 || model.max_hold_wait > 80)
      fail($sformatf("hold time %0d / %0d cycles exceeds the bound", model.max_oldest_wait, model.max_hold_wait));
  endtask

  // ==================================================================
  // Traces kept from the collision buffer model checker
  // ==================================================================

  localparam int TRACE_EDGES = 48;
  localparam int IDLE        = -1;

  // Cycle n ends at edge n of the trace.  Rows are row 0 of tiles 0 and 1,
  // and ready holds the design's value in bit 0 and the model's in bit 1.
  string        trace_name;
  int           trace_base;
  int           trace_errors;
  logic [127:0] trace_a;
  logic [127:0] trace_b;
  logic [127:0] trace_row       [2][TRACE_EDGES];
  logic         trace_ld_offer  [TRACE_EDGES];
  logic         trace_wb_offer  [TRACE_EDGES];
  logic [1:0]   trace_ld_ready  [TRACE_EDGES];
  logic [1:0]   trace_wb_ready  [TRACE_EDGES];
  logic         trace_ld_taken  [TRACE_EDGES];
  logic         trace_wb_taken  [TRACE_EDGES];
  logic         trace_steered   [TRACE_EDGES];
  int           trace_occupancy [TRACE_EDGES];

  task automatic trace_start(input string name);
    trace_name = name;
    drain();
    send_load(0, 0, LANE, trace_a);
    send_load(1, 0, LANE, trace_a);
    drain();
    for (int t = 0; t < 2; t++) begin
      if (model.setting[t].lane_fragment !== 1'b0 || model.setting[t].row_fragment !== 1'b0)
        setup_fail($sformatf("%s: tile %0d does not read fragment 0", name, t));
    end
    trace_base   = edge_now;
    trace_errors = error_total;
    for (int n = 0; n < TRACE_EDGES; n++) begin
      trace_row[0][n]    = trace_a;
      trace_row[1][n]    = trace_a;
      trace_ld_offer[n]  = 1'b0;
      trace_wb_offer[n]  = 1'b0;
      trace_ld_ready[n]  = 2'b00;
      trace_wb_ready[n]  = 2'b00;
      trace_ld_taken[n]  = 1'b0;
      trace_wb_taken[n]  = 1'b0;
      trace_steered[n]   = 1'b0;
      trace_occupancy[n] = 0;
    end
  endtask

  task automatic trace_end(input string text);
    drain();
    $display("TRACE %s %s: %s", trace_name, error_total == trace_errors ? "pass" : "FAIL", text);
  endtask

  // Row contents after the given edge and every later one
  task automatic row_from(input int tile, input int edge_index, input logic [127:0] value);
    for (int n = edge_index; n < TRACE_EDGES; n++)
      trace_row[tile][n] = value;
  endtask

  task automatic trace_expect(input logic condition, input string text);
    if (!condition)
      fail($sformatf("%s %s", trace_name, text));
  endtask

  // The row bank shows element 0 of rows 0 to 7, which the transposed
  // write of row 0 fills, so row 0 can be checked in every phase and not
  // only when the lane bank shows it at phase 0.
  task automatic trace_compare(input string source, input int n, input int tile, input logic [2:0] phase,
                               input logic [127:0] lane, input logic [127:0] row, input logic [127:0] value);
    if (row[15:0] !== value[16 * phase +: 16])
      fail($sformatf("%s edge %0d: %s tile %0d row 0 element %0d is %h, expected %h",
                     trace_name, n, source, tile, phase, row[15:0], value[16 * phase +: 16]));
    if (phase == 3'd0 && lane !== value)
      fail($sformatf("%s edge %0d: %s tile %0d row 0 is %h, expected %h",
                     trace_name, n, source, tile, lane, value));
  endtask

  // An output registered at edge n reads the bank as it was after edge n-2
  task automatic trace_check_rows(input int n);
    if (n < 2 || !check_outputs)
      return;
    for (int t = 0; t < 2; t++) begin
      trace_compare("design", n, t, op_phase, op_lane_data[128 * t +: 128], op_row_data[128 * t +: 128],
                    trace_row[t][n - 2]);
      trace_compare("model", n, t, exp_phase, exp_lane_data[128 * t +: 128], exp_row_data[128 * t +: 128],
                    trace_row[t][n - 2]);
    end
  endtask

  // One cycle of the table, then the checks of the edge that ends it
  task automatic trace_cycle(input int load_tile, input logic [127:0] load_data,
                             input int wb_tile, input logic [127:0] wb_data);
    int n;

    n = edge_now - trace_base + 1;
    if (n >= TRACE_EDGES) begin
      setup_fail($sformatf("%s runs past edge %0d", trace_name, TRACE_EDGES - 1));
      return;
    end
    trace_ld_ready[n] = {exp_ld_ready === 1'b1, ld_ready === 1'b1};
    trace_wb_ready[n] = {exp_wb_ready === 1'b1, wb_ready === 1'b1};
    trace_ld_offer[n] = load_tile != IDLE;
    trace_wb_offer[n] = wb_tile != IDLE;
    if (load_tile != IDLE)
      put_load(load_tile, 0, LANE, load_data);
    else
      idle_load();
    if (wb_tile != IDLE)
      put_wb(wb_tile, 0, LANE, wb_data);
    else
      idle_wb();

    tick();
    trace_ld_taken[n]  = ld_fire;
    trace_wb_taken[n]  = wb_fire;
    trace_occupancy[n] = model.occupancy;
    trace_steered[n]   = model.tile_input[0].valid || model.tile_input[1].valid;
    trace_check_rows(n);
  endtask

  task automatic trace_idle(input int last);
    while (edge_now - trace_base < last)
      trace_cycle(IDLE, '0, IDLE, '0);
  endtask

  task automatic trace_all_taken(input int first, input int last);
    for (int n = first; n <= last; n++) begin
      if (trace_ld_offer[n] && !trace_ld_taken[n])
        fail($sformatf("%s load of cycle %0d not accepted", trace_name, n));
      if (trace_wb_offer[n] && !trace_wb_taken[n])
        fail($sformatf("%s writeback of cycle %0d not accepted", trace_name, n));
    end
  endtask

  // Buffer occupancy of the model after each edge from first on
  task automatic trace_occupancy_from(input int first, input int values [$]);
    foreach (values[i]) begin
      if (trace_occupancy[first + i] != values[i])
        fail($sformatf("%s model holds %0d writebacks after edge %0d, expected %0d",
                       trace_name, trace_occupancy[first + i], first + i, values[i]));
    end
  endtask

  task automatic test_model_cases();
    int   accepted;
    int   discarded;

    latency_watch = 1'b0;
    trace_a = random_data();
    trace_b = random_data();
    for (int i = 0; i < 8; i++) begin
      if (trace_b[16 * i +: 16] == trace_a[16 * i +: 16])
        trace_b[16 * i] = !trace_b[16 * i];
    end
    configure_all(1'b1, 1'b1, 1'b0, 1'b0);

    // T1
    trace_start("T1");
    row_from(0, 4, trace_b);
    trace_cycle(0, trace_a, 0, trace_b);
    trace_idle(13);
    trace_all_taken(1, 1);
    trace_occupancy_from(1, '{0, 1, 0});
    trace_end("load written at edge 3, held writeback at edge 4");

    // T2
    trace_start("T2");
    row_from(0, 5, trace_b);
    trace_cycle(0, trace_a, 0, trace_a);
    trace_cycle(IDLE, '0, 0, trace_b);
    trace_cycle(IDLE, '0, IDLE, '0);
    trace_idle(14);
    trace_all_taken(1, 2);
    trace_occupancy_from(1, '{0, 1, 1, 0});
    trace_end("second writeback held behind the replay, written at edge 5");

    // T3
    trace_start("T3");
    row_from(0, 5, trace_b);
    trace_cycle(0, trace_a, 0, trace_b);
    trace_cycle(0, trace_a, IDLE, '0);
    trace_idle(14);
    trace_all_taken(1, 2);
    trace_occupancy_from(1, '{0, 1, 1, 0});
    trace_end("replay waits for the load, writeback written at edge 5");

    // T4
    trace_start("T4");
    row_from(0, 4, trace_b);
    row_from(0, 5, trace_a);
    trace_cycle(0, trace_a, 0, trace_a);
    trace_cycle(0, trace_b, IDLE, '0);
    trace_idle(14);
    trace_all_taken(1, 2);
    trace_occupancy_from(1, '{0, 1, 1, 0});
    trace_end("loads at edges 3 and 4, held writeback at edge 5 wins");

    // T5
    trace_start("T5");
    row_from(1, 4, trace_b);
    trace_cycle(0, trace_a, 1, trace_a);
    trace_cycle(1, trace_b, IDLE, '0);
    trace_idle(13);
    trace_all_taken(1, 2);
    trace_occupancy_from(1, '{0, 0, 0, 0, 0});
    trace_end("writeback to another tile not held, tile 1 ends with the load");

    // T6
    trace_start("T6");
    row_from(0, 6, trace_b);
    trace_cycle(0, trace_a, 0, trace_a);
    trace_cycle(0, trace_a, 0, trace_b);
    trace_idle(15);
    trace_all_taken(1, 2);
    trace_occupancy_from(1, '{0, 1, 2, 1, 0});
    trace_end("held writebacks replayed oldest first at edges 4 and 5");

    // T7
    trace_start("T7");
    for (int n = 1; n <= 9; n++)
      trace_cycle(0, trace_a, 0, trace_a);
    while (!wb_fire)
      trace_cycle(IDLE, '0, 0, trace_a);
    idle_wb();
    trace_all_taken(1, 8);
    accepted = 0;
    for (int n = 1; n <= 9; n++)
      accepted += int'(trace_wb_taken[n]);
    trace_expect(accepted == 8 && trace_ld_taken[9] && trace_wb_offer[9] && !trace_wb_taken[9],
                 $sformatf("%0d writebacks accepted in cycles 1 to 9, expected 8 with the ninth waiting", accepted));
    for (int n = 1; n <= 10; n++)
      trace_expect(trace_wb_ready[n] == (n < 9 ? 2'b11 : 2'b00),
                   $sformatf("wb_ready of model and design is %b in cycle %0d, expected low from cycle 9",
                             trace_wb_ready[n], n));
    trace_occupancy_from(9, '{8});
    trace_end("wb_ready low from cycle 9, eight writebacks held after edge 9");

    // T8
    trace_start("T8");
    row_from(0, 13, trace_b);
    row_from(0, 14, trace_a);
    trace_cycle(0, trace_a, 0, trace_b);
    for (int n = 2; n <= 10; n++)
      trace_cycle(0, trace_a, IDLE, '0);
    trace_cycle(IDLE, '0, IDLE, '0);
    trace_cycle(0, trace_a, IDLE, '0);
    trace_idle(23);
    trace_all_taken(1, 12);
    for (int n = 1; n <= 23; n++)
      trace_expect(trace_ld_ready[n] == (n != 11 ? 2'b11 : 2'b00),
                   $sformatf("ld_ready of model and design is %b in cycle %0d, expected low in cycle 11 only",
                             trace_ld_ready[n], n));
    trace_occupancy_from(1, '{0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0});
    trace_end("ld_ready low in cycle 11 only, writeback written at edge 13");

    // T9
    trace_start("T9");
    row_from(0, 4, trace_b);
    trace_cycle(0, trace_a, 0, trace_b);
    trace_idle(13);
    trace_all_taken(1, 1);
    trace_occupancy_from(1, '{0, 1, 0, 0, 0, 0});
    trace_end("replay needs no load, buffer empty after edge 3");

    // T10
    trace_start("T10");
    for (int n = 1; n <= 8; n++)
      trace_cycle(0, trace_a, 0, trace_a);
    trace_idle(27);
    trace_all_taken(1, 8);
    trace_occupancy_from(9, '{8, 7, 6, 5, 4, 3, 2, 1, 0});
    trace_expect(trace_steered[17] && !trace_steered[18], "last writeback not written at edge 18 in the model");
    trace_end("buffer empty after edge 17, last writeback written at edge 18");

    // T11
    trace_start("T11");
    discarded = model.discarded_total;
    trace_cycle(0, trace_a, 0, trace_b);
    rst_n = 1'b0;
    for (int n = 2; n <= 5; n++)
      trace_cycle(IDLE, '0, IDLE, '0);
    rst_n = 1'b1;
    trace_idle(18);
    trace_all_taken(1, 1);
    trace_occupancy_from(1, '{0, 0});
    trace_expect(model.discarded_total == discarded + 1, "model did not discard the held writeback at edge 2");
    trace_end("held writeback discarded by the reset at edge 2, row keeps A");

    latency_watch = 1'b1;
    sweep();
  endtask

  // ==================================================================
  // Main
  // ==================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int t = 0; t < TILES; t++)
      for (int b = 0; b < 2; b++)
        for (int r = 0; r < BANK_ROWS; r++)
          last_touch[t][b][r] = 0;
    for (int i = 0; i < WATCH_SLOTS; i++)
      watch_live[i] = 1'b0;
    follow_stop();
    for (int k = 0; k <= WATCH_SPAN; k++) begin
      new_seen[k] = 0;
      old_seen[k] = 0;
    end
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    power_up_reset();
    case (test_name)
      "workload":          test_workload();
      "burst":             test_burst();
      "random":            test_random();
      "fill":              test_fill();
      "meeting":           test_meeting();
      "config":            test_config();
      "range":             test_range();
      "reset":             test_reset();
      "starve":            test_starve();
      "model_cases":       test_model_cases();
      "broadcast": begin
        test_broadcast();
        test_broadcast_collide();
      end
      "broadcast_collide": test_broadcast_collide();
      default:             setup_fail($sformatf("unknown test %s", test_name));
    endcase

    if (measured_latency() != 0 && old_seen_from(measured_latency()) != 0)
      fail($sformatf("old contents seen %0d times at or after the row latency of %0d cycles",
                     old_seen_from(measured_latency()), measured_latency()));
    if (measured_latency() > LIMIT_LATENCY)
      fail($sformatf("row latency %0d cycles exceeds %0d", measured_latency(), LIMIT_LATENCY));
    $display("edges %0d, output bits compared %0d", edge_now, compared_bits);
    finish_run();
  end

endmodule
