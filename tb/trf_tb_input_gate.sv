// ====================================================================
// trf_tb_input_gate.sv   Testbench of the tiles' gated input registers
// ====================================================================

`timescale 1ns/1ps

module trf_tb_input_gate;

  localparam int   TILES         = 8;
  localparam int   BANK_ROWS     = 16;
  localparam int   CONFIG_ROW    = 31;
  localparam int   BROADCAST_BIT = 16;
  localparam logic LANE          = 1'b0;
  localparam logic ROW           = 1'b1;
  localparam int   PRINT_LIMIT   = 10;
  localparam int   SETTLE_EDGES  = 13;

  typedef struct packed {
    logic lane_enable;
    logic row_enable;
    logic lane_fragment;
    logic row_fragment;
  } setting_t;

  // ==================================================================
  // Run options, clock and ports
  // ==================================================================

  real          period_ns  = 1.0;
  string        test_name  = "p1";
  int           seed       = 1;
  int           cycles     = 3000;
  int           edge_limit = 40000;
  int           edge_now   = 0;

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
  // Error counts
  // ==================================================================

  int   model_errors    = 0;
  int   directed_errors = 0;
  int   gate_errors     = 0;
  int   capture_errors  = 0;
  int   setup_errors    = 0;
  logic finished        = 1'b0;

  function automatic int error_total();
    return model_errors + directed_errors + gate_errors + capture_errors + setup_errors;
  endfunction

  // The first errors of each check are printed
  task automatic show(input string kind, input int count, input string text);
    if (count <= PRINT_LIMIT)
      $display("ERROR %s edge %0d: %s", kind, edge_now, text);
  endtask

  task automatic model_fail(input string text);
    model_errors++;
    show("model", model_errors, text);
  endtask

  task automatic directed_fail(input string text);
    directed_errors++;
    show("case", directed_errors, text);
  endtask

  task automatic gate_fail(input string text);
    gate_errors++;
    show("gate", gate_errors, text);
  endtask

  task automatic capture_fail(input string text);
    capture_errors++;
    show("capture", capture_errors, text);
  endtask

  task automatic setup_fail(input string text);
    setup_errors++;
    show("setup", setup_errors, text);
  endtask

  // ==================================================================
  // Stimulus
  // ==================================================================

  logic ld_fire = 1'b0;
  logic wb_fire = 1'b0;

  function automatic int unsigned below(input int unsigned limit);
    return $urandom % limit;
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Every element differs from the same element of the other row
  function automatic logic [127:0] distinct_from(input logic [127:0] other);
    logic [127:0] data;
    data = random_data();
    for (int i = 0; i < 8; i++) begin
      if (data[16 * i +: 16] == other[16 * i +: 16])
        data[16 * i] = !data[16 * i];
    end
    return data;
  endfunction

  function automatic setting_t make_setting(input logic lane_enable, input logic row_enable,
                                            input logic lane_fragment, input logic row_fragment);
    setting_t value;
    value.lane_enable   = lane_enable;
    value.row_enable    = row_enable;
    value.lane_fragment = lane_fragment;
    value.row_fragment  = row_fragment;
    return value;
  endfunction

  function automatic setting_t random_setting();
    return make_setting(below(4) != 0, below(4) != 0, below(2), below(2));
  endfunction

  // Ignored packet bits are random, fragment bits above bit 0 included
  function automatic logic [127:0] packet_word(input logic broadcast, input setting_t value);
    logic [127:0] word;
    word                = random_data();
    word[0]             = value.lane_enable;
    word[1]             = value.row_enable;
    word[8]             = value.lane_fragment;
    word[12]            = value.row_fragment;
    word[BROADCAST_BIT] = broadcast;
    return word;
  endfunction

  function automatic setting_t packet_setting(input logic [127:0] word);
    return make_setting(word[0], word[1], word[8], word[12]);
  endfunction

  task automatic put_load(input int tile, input int row, input logic layout, input logic [127:0] data);
    ld_valid  = 1'b1;
    ld_tile   = tile[2:0];
    ld_row    = row[4:0];
    ld_layout = layout;
    ld_data   = data;
  endtask

  task automatic put_packet(input int tile, input logic broadcast, input setting_t value);
    put_load(tile, CONFIG_ROW, below(2), packet_word(broadcast, value));
  endtask

  task automatic put_wb(input int tile, input int row, input logic layout, input logic [127:0] data);
    wb_valid  = 1'b1;
    wb_tile   = tile[2:0];
    wb_row    = row[4:0];
    wb_layout = layout;
    wb_data   = data;
  endtask

  // Idle ports carry random payload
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

  // ==================================================================
  // Expected bank contents and settings of the directed cases
  // ==================================================================

  // Lane bank per tile with a mask of known bits.  The row bank of a
  // fragment is the transpose of its lane rows, whatever the layout of
  // each write, so it needs no copy of its own.
  logic [127:0] lane_value [TILES][BANK_ROWS];
  logic [127:0] lane_known [TILES][BANK_ROWS];
  setting_t     own_setting [TILES];
  setting_t     own_next    [TILES];
  int           last_packet_edge = 0;
  int           directed_rows    = 0;

  // Accepted writes are unknown until the case states their outcome
  task automatic forget_write(input int tile, input int row, input logic layout);
    int base;
    base = (row / 8) * 8;
    if (layout == LANE) begin
      lane_known[tile][row] = '0;
    end else begin
      for (int i = 0; i < 8; i++)
        lane_known[tile][base + i][16 * (row % 8) +: 16] = '0;
    end
  endtask

  task automatic expect_write(input int tile, input int row, input logic layout, input logic [127:0] data);
    int base;
    base = (row / 8) * 8;
    if (layout == LANE) begin
      lane_value[tile][row] = data;
      lane_known[tile][row] = '1;
    end else begin
      for (int i = 0; i < 8; i++) begin
        lane_value[tile][base + i][16 * (row % 8) +: 16] = data[16 * i +: 16];
        lane_known[tile][base + i][16 * (row % 8) +: 16] = '1;
      end
    end
  endtask

  // Row-bank row of fragment f and phase p holds element p of lane rows
  // 8f to 8f+7
  task automatic row_bank_row(input int tile, input int row, output logic [127:0] value,
                              output logic [127:0] known);
    int base;
    base = (row / 8) * 8;
    for (int e = 0; e < 8; e++) begin
      value[16 * e +: 16] = lane_value[tile][base + e][16 * (row % 8) +: 16];
      known[16 * e +: 16] = lane_known[tile][base + e][16 * (row % 8) +: 16];
    end
  endtask

  // ==================================================================
  // Output checks against the model
  // ==================================================================

  int compared_bits = 0;

  task automatic compare_bit(input string name, input logic actual, input logic expected);
    if (actual !== expected)
      model_fail($sformatf("%s is %b, model %b", name, actual, expected));
  endtask

  task automatic compare_outputs();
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
      model_fail($sformatf("op_phase is %b, model %0d", op_phase, exp_phase));
    if (op_lane_valid !== exp_lane_valid)
      model_fail($sformatf("op_lane_valid is %b, model %b", op_lane_valid, exp_lane_valid));
    if (op_row_valid !== exp_row_valid)
      model_fail($sformatf("op_row_valid is %b, model %b", op_row_valid, exp_row_valid));

    for (int t = 0; t < TILES; t++) begin
      actual   = op_lane_data[128 * t +: 128];
      expected = exp_lane_data[128 * t +: 128];
      known    = exp_lane_known[128 * t +: 128];
      if (((actual ^ expected) & known) !== 128'd0)
        model_fail($sformatf("op_lane_data tile %0d is %h, model %h, known %h", t, actual, expected, known));
      compared_bits += $countones(known);
      actual   = op_row_data[128 * t +: 128];
      expected = exp_row_data[128 * t +: 128];
      known    = exp_row_known[128 * t +: 128];
      if (((actual ^ expected) & known) !== 128'd0)
        model_fail($sformatf("op_row_data tile %0d is %h, model %h, known %h", t, actual, expected, known));
      compared_bits += $countones(known);
    end
  endtask

  // ==================================================================
  // One clock cycle
  // ==================================================================

  // Inputs change at the falling edge, after the outputs of the last
  // rising edge have been checked
  event checked;

  logic ld_ready_seen = 1'b0;
  logic wb_ready_seen = 1'b0;
  int   load_total      = 0;
  int   packet_total    = 0;
  int   broadcast_total = 0;
  int   wb_total        = 0;

  always @(posedge clk) begin
    ld_fire <= ld_valid && ld_ready_seen && rst_n;
    wb_fire <= wb_valid && wb_ready_seen && rst_n;
  end

  task automatic note_acceptances();
    setting_t value;

    if (rst_n !== 1'b1) begin
      for (int t = 0; t < TILES; t++)
        own_next[t] = '0;
      last_packet_edge = edge_now;
    end
    if (ld_fire) begin
      load_total++;
      if (ld_row < BANK_ROWS) begin
        forget_write(ld_tile, ld_row, ld_layout);
      end else if (ld_row == CONFIG_ROW) begin
        packet_total++;
        value = packet_setting(ld_data);
        last_packet_edge = edge_now;
        if (ld_data[BROADCAST_BIT]) begin
          broadcast_total++;
          for (int t = 0; t < TILES; t++)
            own_next[t] = value;
        end else begin
          own_next[ld_tile] = value;
        end
      end
    end
    if (wb_fire) begin
      wb_total++;
      if (wb_row < BANK_ROWS)
        forget_write(wb_tile, wb_row, wb_layout);
    end
  endtask

  always @(negedge clk) begin
    ld_ready_seen = (ld_ready === 1'b1);
    wb_ready_seen = (wb_ready === 1'b1);
    edge_now++;
    if (model.edge_count != edge_now)
      setup_fail("model and testbench disagree on the edge count");
    compare_outputs();
    note_acceptances();
    if (edge_now >= edge_limit && !finished) begin
      setup_fail("watchdog: run did not finish");
      finish_run();
    end
    -> checked;
  end

  task automatic tick();
    @(checked);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // ==================================================================
  // Input register monitor
  // ==================================================================

  // Each tile's input registers may change only at an edge before which
  // the tile's own valid input was set, or while its reset register is
  // low, since the gates open in reset, and must then hold that input.
  // Enables and inputs are sampled at the rising edge, before the
  // registers update, and the registers at the falling edge.
  int ld_untargeted [TILES];
  int wb_untargeted [TILES];
  int ld_taken      [TILES];
  int wb_taken      [TILES];
  int gate_cycles   = 0;

  function automatic string row_text(input logic [133:0] value);
    return $sformatf("row %0d layout %b data %h", value[5:1], value[0], value[133:6]);
  endfunction

  task automatic gate_cycle(input int tile, input logic ld_enable, input logic rep_enable,
                            input logic new_enable, input logic tile_running,
                            input logic [133:0] ld_input, input logic [133:0] rep_input,
                            input logic [133:0] new_input, input logic [133:0] ld_before,
                            input logic [133:0] ld_after, input logic [133:0] wb_before,
                            input logic [133:0] wb_after, input logic ld_valid_q,
                            input logic wb_valid_q);
    if (tile == 0)
      gate_cycles++;

    // Load register
    if (ld_after !== ld_before) begin
      if (ld_enable !== 1'b1 && tile_running !== 1'b0) begin
        ld_untargeted[tile]++;
        gate_fail($sformatf("tile %0d load register changed with ld_valid %b: %s", tile, ld_enable,
                            row_text(ld_after)));
      end else begin
        ld_taken[tile]++;
      end
    end
    if ((ld_enable === 1'b1 || tile_running === 1'b0) && ld_after !== ld_input)
      capture_fail($sformatf("tile %0d load register holds %s, its input was %s", tile,
                             row_text(ld_after), row_text(ld_input)));

    // Writeback register
    if (wb_after !== wb_before) begin
      if (rep_enable !== 1'b1 && new_enable !== 1'b1 && tile_running !== 1'b0) begin
        wb_untargeted[tile]++;
        gate_fail($sformatf("tile %0d writeback register changed with wb_rep_valid %b wb_new_valid %b: %s",
                            tile, rep_enable, new_enable, row_text(wb_after)));
      end else begin
        wb_taken[tile]++;
      end
    end
    if (rep_enable === 1'b1 && new_enable === 1'b1)
      capture_fail($sformatf("tile %0d received a replay and a new writeback together", tile));
    else if (rep_enable === 1'b1 && wb_after !== rep_input)
      capture_fail($sformatf("tile %0d writeback register holds %s, the replay was %s", tile,
                             row_text(wb_after), row_text(rep_input)));
    else if (new_enable === 1'b1 && wb_after !== new_input)
      capture_fail($sformatf("tile %0d writeback register holds %s, the new writeback was %s", tile,
                             row_text(wb_after), row_text(new_input)));
    else if (tile_running === 1'b0 && rep_enable !== 1'b1 && new_enable !== 1'b1 && wb_after !== rep_input)
      capture_fail($sformatf("tile %0d writeback register holds %s in reset, the replay bus was %s", tile,
                             row_text(wb_after), row_text(rep_input)));

    // Valid registers stay ungated
    if (tile_running === 1'b1) begin
      if (ld_valid_q !== ld_enable)
        capture_fail($sformatf("tile %0d ld_valid_q is %b after ld_valid %b", tile, ld_valid_q, ld_enable));
      if (wb_valid_q !== (rep_enable | new_enable))
        capture_fail($sformatf("tile %0d wb_valid_q is %b after wb_rep_valid %b wb_new_valid %b", tile,
                               wb_valid_q, rep_enable, new_enable));
    end
  endtask

  for (genvar k = 0; k < TILES; k++) begin : g_monitor
    logic         ld_enable;
    logic         rep_enable;
    logic         new_enable;
    logic         tile_running;
    logic [133:0] ld_input;
    logic [133:0] rep_input;
    logic [133:0] new_input;
    logic [133:0] ld_before;
    logic [133:0] wb_before;
    logic [133:0] ld_after;
    logic [133:0] wb_after;
    logic         sampled = 1'b0;
    logic         armed   = 1'b0;

    always @(posedge clk) begin
      ld_enable    = dut.g_tile[k].u_tile.ld_valid;
      rep_enable   = dut.g_tile[k].u_tile.wb_rep_valid;
      new_enable   = dut.g_tile[k].u_tile.wb_new_valid;
      tile_running = dut.g_tile[k].u_tile.reset_n_q;
      ld_input     = {dut.g_tile[k].u_tile.ld_data, dut.g_tile[k].u_tile.ld_row,
                      dut.g_tile[k].u_tile.ld_layout};
      rep_input    = {dut.g_tile[k].u_tile.wb_rep_data, dut.g_tile[k].u_tile.wb_rep_row,
                      dut.g_tile[k].u_tile.wb_rep_layout};
      new_input    = {dut.g_tile[k].u_tile.wb_new_data, dut.g_tile[k].u_tile.wb_new_row,
                      dut.g_tile[k].u_tile.wb_new_layout};
      sampled      = 1'b1;
    end

    always @(negedge clk) begin
      ld_after = {dut.g_tile[k].u_tile.u_input.ld_data_q, dut.g_tile[k].u_tile.u_input.ld_row_q,
                  dut.g_tile[k].u_tile.u_input.ld_layout_q};
      wb_after = {dut.g_tile[k].u_tile.u_input.wb_data_q, dut.g_tile[k].u_tile.u_input.wb_row_q,
                  dut.g_tile[k].u_tile.u_input.wb_layout_q};
      if (armed && !finished)
        gate_cycle(k, ld_enable, rep_enable, new_enable, tile_running, ld_input, rep_input, new_input,
                   ld_before, ld_after, wb_before, wb_after, dut.g_tile[k].u_tile.u_input.ld_valid_q,
                   dut.g_tile[k].u_tile.u_input.wb_valid_q);
      ld_before = ld_after;
      wb_before = wb_after;
      armed     = sampled;
    end
  end

  // ==================================================================
  // End of run
  // ==================================================================

  function automatic int sum(input int values [TILES]);
    int total;
    total = 0;
    for (int t = 0; t < TILES; t++)
      total += values[t];
    return total;
  endfunction

  task automatic finish_run();
    int untargeted;

    if (finished)
      return;
    finished = 1'b1;
    if (model.alarm_total != 0)
      model_fail($sformatf("reference model raised %0d alarms", model.alarm_total));
    if (model.overlap_total != 0)
      setup_fail($sformatf("%0d packets overlapped a waiting packet", model.overlap_total));
    untargeted = sum(ld_untargeted) + sum(wb_untargeted);

    $display("loads %0d (packets %0d, broadcasts %0d), writebacks %0d", load_total, packet_total,
             broadcast_total, wb_total);
    $display("collision buffer: held %0d, replayed %0d, discarded %0d, broadcast passes %0d, broadcast holds %0d",
             model.held_total, model.replay_total, model.discarded_total, model.broadcast_passes,
             model.broadcast_holds);
    $display("input registers over %0d cycles: rows taken load %0d writeback %0d, untargeted changes load %0d writeback %0d",
             gate_cycles, sum(ld_taken), sum(wb_taken), sum(ld_untargeted), sum(wb_untargeted));
    for (int t = 0; t < TILES; t++) begin
      if (ld_untargeted[t] != 0 || wb_untargeted[t] != 0)
        $display("  tile %0d: untargeted changes load %0d writeback %0d", t, ld_untargeted[t], wb_untargeted[t]);
    end
    $display("edges %0d, output bits compared with the model %0d, rows checked by the case %0d",
             edge_now, compared_bits, directed_rows);
    if (gate_cycles == 0 || sum(ld_taken) == 0)
      setup_fail("the input register monitor saw no row taken");

    if (error_total() == 0) begin
      $display("BENCH PASS test %s seed %0d, untargeted input register changes 0", test_name, seed);
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors (model %0d, case %0d, gate %0d, capture %0d, setup %0d), untargeted changes %0d, test %s seed %0d",
               error_total(), model_errors, directed_errors, gate_errors, capture_errors, setup_errors,
               untargeted, test_name, seed);
      $fatal(1, "testbench failed");
    end
  endtask

  // ==================================================================
  // Directed building blocks
  // ==================================================================

  // Ports whose valid is set must be taken at the next edge
  task automatic cycle(input string label);
    logic load;
    logic wb;

    load = ld_valid;
    wb   = wb_valid;
    tick();
    if (load && !ld_fire)
      setup_fail($sformatf("%s: load not accepted", label));
    if (wb && !wb_fire)
      setup_fail($sformatf("%s: writeback not accepted", label));
    if (load)
      idle_load();
    if (wb)
      idle_wb();
  endtask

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

  task automatic send_packet(input int tile, input logic broadcast, input setting_t value);
    put_packet(tile, broadcast, value);
    do tick(); while (!ld_fire);
    idle_load();
  endtask

  task automatic drain();
    idle_load();
    idle_wb();
    while (model.occupancy != 0)
      tick();
    ticks(4);
  endtask

  // Writes done and every packet in force
  task automatic settle();
    drain();
    while (edge_now < last_packet_edge + SETTLE_EDGES)
      tick();
    for (int t = 0; t < TILES; t++)
      own_setting[t] = own_next[t];
  endtask

  // Every lane row of every tile, by loads, or by writebacks for the tile
  // whose load register must stay untouched
  task automatic prefill(input int wb_only_tile);
    logic [127:0] data;

    for (int row = 0; row < BANK_ROWS; row++) begin
      for (int t = 0; t < TILES; t++) begin
        data = random_data();
        if (t == wb_only_tile)
          send_wb(t, row, LANE, data);
        else
          send_load(t, row, LANE, data);
        expect_write(t, row, LANE, data);
      end
    end
  endtask

  task automatic configure_each(input setting_t value);
    for (int t = 0; t < TILES; t++)
      send_packet(t, 1'b0, value);
  endtask

  // Compare the tile against its expected contents for one cycle
  task automatic check_tile_now(input int tile, input string label);
    int           phase;
    int           row;
    logic [127:0] value;
    logic [127:0] known;
    logic [127:0] shown;

    phase = int'(op_phase);
    if (op_lane_valid[tile] !== own_setting[tile].lane_enable)
      directed_fail($sformatf("%s: tile %0d op_lane_valid is %b, expected %b", label, tile,
                              op_lane_valid[tile], own_setting[tile].lane_enable));
    if (op_row_valid[tile] !== own_setting[tile].row_enable)
      directed_fail($sformatf("%s: tile %0d op_row_valid is %b, expected %b", label, tile,
                              op_row_valid[tile], own_setting[tile].row_enable));

    row   = 8 * own_setting[tile].lane_fragment + phase;
    shown = op_lane_data[128 * tile +: 128];
    if (((shown ^ lane_value[tile][row]) & lane_known[tile][row]) !== 128'd0)
      directed_fail($sformatf("%s: tile %0d lane row %0d is %h, expected %h", label, tile, row, shown,
                              lane_value[tile][row]));

    row   = 8 * own_setting[tile].row_fragment + phase;
    shown = op_row_data[128 * tile +: 128];
    row_bank_row(tile, row, value, known);
    if (((shown ^ value) & known) !== 128'd0)
      directed_fail($sformatf("%s: tile %0d row-bank row %0d is %h, expected %h", label, tile, row, shown,
                              value));
  endtask

  task automatic check_tiles(input string label);
    settle();
    if (op_phase === 3'bxxx)
      setup_fail($sformatf("%s: op_phase unknown", label));
    for (int n = 0; n < 8; n++) begin
      for (int t = 0; t < TILES; t++)
        check_tile_now(t, label);
      tick();
    end
  endtask

  // One named row in full, on the bank that its layout writes directly
  task automatic check_row(input int tile, input int row, input logic layout, input logic [127:0] data,
                           input string label);
    logic         fragment;
    logic [127:0] shown;
    logic [127:0] value;
    logic [127:0] known;

    settle();
    fragment = layout == LANE ? own_setting[tile].lane_fragment : own_setting[tile].row_fragment;
    if (fragment != row / 8) begin
      setup_fail($sformatf("%s: tile %0d does not read the fragment of row %0d", label, tile, row));
      return;
    end
    if (layout == LANE) begin
      value = lane_value[tile][row];
      known = lane_known[tile][row];
    end else begin
      row_bank_row(tile, row, value, known);
    end
    if (known !== '1 || value !== data)
      setup_fail($sformatf("%s: tile %0d row %0d disagrees with the case's own writes", label, tile, row));
    for (int n = 0; n < 8 && op_phase !== row[2:0]; n++)
      tick();
    shown = layout == LANE ? op_lane_data[128 * tile +: 128] : op_row_data[128 * tile +: 128];
    directed_rows++;
    if (shown !== data)
      directed_fail($sformatf("%s: tile %0d %s row %0d shows %h, expected %h", label, tile,
                              layout == LANE ? "lane" : "row-bank", row, shown, data));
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
  // Broadcast after a load and a writeback to one row (P1)
  // ==================================================================

  task automatic test_p1();
    logic [127:0] a;
    logic [127:0] b;

    // Reset settings in force, so that row 5 reads without a packet
    prefill(-1);
    check_tiles("after the reset");

    // Spaced
    a = random_data();
    b = distinct_from(a);
    send_load(3, 5, LANE, a);
    drain();
    send_wb(3, 5, LANE, b);
    drain();
    send_packet(0, 1'b1, make_setting(1'b1, 1'b1, 1'b0, 1'b1));
    expect_write(3, 5, LANE, b);
    check_row(3, 5, LANE, b, "P1 spaced");
    check_tiles("P1 spaced");

    // Back to back
    settle();
    a = random_data();
    b = distinct_from(a);
    put_load(3, 5, LANE, a);
    cycle("P1 load");
    put_wb(3, 5, LANE, b);
    cycle("P1 writeback");
    put_packet(0, 1'b1, make_setting(1'b0, 1'b0, 1'b0, 1'b0));
    cycle("P1 broadcast");
    expect_write(3, 5, LANE, b);
    check_row(3, 5, LANE, b, "P1 back to back");
    check_tiles("P1 back to back");

    // Row-major rows, the broadcast naming tile 3 itself
    settle();
    a = random_data();
    b = distinct_from(a);
    put_load(3, 13, ROW, a);
    cycle("P1 row-major load");
    put_wb(3, 13, ROW, b);
    cycle("P1 row-major writeback");
    put_packet(3, 1'b1, make_setting(1'b1, 1'b1, 1'b1, 1'b1));
    cycle("P1 row-major broadcast");
    expect_write(3, 13, ROW, b);
    check_row(3, 13, ROW, b, "P1 row-major");
    check_tiles("P1 row-major");

    // Load to another tile in the writeback's cycle
    settle();
    a = random_data();
    b = distinct_from(a);
    put_load(3, 14, LANE, a);
    cycle("P1 with tile 6 load");
    put_wb(3, 14, LANE, b);
    put_load(6, 14, LANE, a);
    cycle("P1 with tile 6 writeback");
    put_packet(0, 1'b1, make_setting(1'b0, 1'b0, 1'b1, 1'b0));
    cycle("P1 with tile 6 broadcast");
    expect_write(3, 14, LANE, b);
    expect_write(6, 14, LANE, a);
    check_row(3, 14, LANE, b, "P1 with tile 6");
    check_tiles("P1 with tile 6");
  endtask

  // ==================================================================
  // Broadcast while tile 3 holds a writeback row
  // ==================================================================

  task automatic test_wb_broadcast();
    logic [127:0] data [4];

    // Tile 3's load register is first written by the broadcast
    prefill(3);
    for (int t = 0; t < TILES; t++) begin
      if (t != 3)
        send_packet(t, 1'b0, make_setting(1'b0, 1'b0, 1'b1, 1'b1));
    end
    check_tiles("before any packet to tile 3");

    data[0] = random_data();
    put_wb(3, 5, LANE, data[0]);
    cycle("writeback to tile 3");
    put_packet(0, 1'b1, make_setting(1'b1, 1'b1, 1'b0, 1'b0));
    cycle("first broadcast");
    expect_write(3, 5, LANE, data[0]);
    check_row(3, 5, LANE, data[0], "first broadcast");
    check_tiles("first broadcast");

    // Writeback long held in tile 3's register
    data[1] = random_data();
    send_wb(3, 6, LANE, data[1]);
    ticks(20);
    send_packet(5, 1'b1, make_setting(1'b1, 1'b0, 1'b0, 1'b1));
    expect_write(3, 6, LANE, data[1]);
    check_row(3, 6, LANE, data[1], "broadcast long after the writeback");
    check_tiles("broadcast long after the writeback");

    // Writeback and broadcast at one edge: held and replayed (M17)
    settle();
    data[2] = random_data();
    put_wb(3, 7, LANE, data[2]);
    put_packet(0, 1'b1, make_setting(1'b1, 1'b1, 1'b0, 1'b0));
    cycle("writeback beside a broadcast");
    expect_write(3, 7, LANE, data[2]);
    check_row(3, 7, LANE, data[2], "writeback beside a broadcast");
    check_tiles("writeback beside a broadcast");

    // Broadcast one edge after a writeback, and beside the next one
    settle();
    data[2] = random_data();
    data[3] = random_data();
    put_wb(3, 2, ROW, data[2]);
    cycle("writeback before a broadcast");
    put_wb(3, 3, ROW, data[3]);
    put_packet(7, 1'b1, make_setting(1'b0, 1'b1, 1'b0, 1'b0));
    cycle("broadcast beside a writeback");
    expect_write(3, 2, ROW, data[2]);
    expect_write(3, 3, ROW, data[3]);
    check_row(3, 2, ROW, data[2], "broadcast between writebacks");
    check_row(3, 3, ROW, data[3], "broadcast between writebacks");
    check_tiles("broadcast between writebacks");
  endtask

  // ==================================================================
  // Replay, then a broadcast
  // ==================================================================

  task automatic test_replay_broadcast();
    logic [127:0] a;
    logic [127:0] b;
    logic [127:0] c;
    logic [127:0] d;
    int           row;

    prefill(-1);
    configure_each(make_setting(1'b0, 1'b1, 1'b1, 1'b1));
    check_tiles("one-tile packets");

    // Load and writeback to tile 3 at edge a, the writeback held (M1) and
    // replayed in the cycle that ends at a+2.  The broadcast is accepted
    // at a+1 (passing over the replay), a+2 or a+3.
    for (int gap = 1; gap <= 3; gap++) begin
      settle();
      row = 4 + gap;
      a = random_data();
      b = distinct_from(a);
      put_load(3, row, LANE, a);
      put_wb(3, row, LANE, b);
      cycle("load and writeback to tile 3");
      for (int n = 1; n < gap; n++)
        cycle("wait for the replay");
      put_packet(0, 1'b1, make_setting(gap != 2, gap != 1, 1'b0, 1'b0));
      cycle($sformatf("broadcast at a+%0d", gap));
      expect_write(3, row, LANE, b);
      check_row(3, row, LANE, b, $sformatf("replay and broadcast at a+%0d", gap));
      check_tiles($sformatf("replay and broadcast at a+%0d", gap));
    end

    // Two writebacks held for tile 3; only the first went through the
    // tile's new-writeback input, so the second must come from the replay
    settle();
    a = random_data();
    b = distinct_from(a);
    c = random_data();
    d = distinct_from(c);
    put_load(3, 1, LANE, a);
    put_wb(3, 1, LANE, b);
    cycle("first pair to tile 3");
    put_load(3, 2, LANE, c);
    put_wb(3, 2, LANE, d);
    cycle("second pair to tile 3");
    put_packet(4, 1'b1, make_setting(1'b1, 1'b1, 1'b0, 1'b0));
    cycle("broadcast over two held writebacks");
    expect_write(3, 1, LANE, b);
    expect_write(3, 2, LANE, d);
    check_row(3, 1, LANE, b, "first replay");
    check_row(3, 2, LANE, d, "second replay");
    check_tiles("two replays after a broadcast");

    // Replay beside a load to another tile, then a broadcast
    settle();
    a = random_data();
    b = distinct_from(a);
    c = random_data();
    put_load(3, 9, LANE, a);
    put_wb(3, 9, LANE, b);
    cycle("pair to tile 3");
    put_load(5, 9, LANE, c);
    cycle("load to tile 5 beside the replay");
    put_packet(1, 1'b1, make_setting(1'b1, 1'b1, 1'b1, 1'b1));
    cycle("broadcast after the replay");
    expect_write(3, 9, LANE, b);
    expect_write(5, 9, LANE, c);
    check_row(3, 9, LANE, b, "replay beside a load");
    check_row(5, 9, LANE, c, "load beside the replay");
    check_tiles("replay beside a load");

    if (model.replay_total < 6 || model.broadcast_passes == 0)
      setup_fail($sformatf("%0d replays and %0d broadcast passes, expected 6 and 1", model.replay_total,
                           model.broadcast_passes));
  endtask

  // ==================================================================
  // Loads to different tiles on consecutive cycles
  // ==================================================================

  task automatic test_two_tiles();
    logic [127:0] data [16];
    int           tile;

    prefill(-1);
    configure_each(make_setting(1'b1, 1'b1, 1'b0, 1'b1));
    check_tiles("one-tile packets");

    // Tiles 2 and 6 alternately, one row each
    for (int i = 0; i < 4; i++) begin
      data[i] = random_data();
      put_load(i % 2 == 0 ? 2 : 6, i < 2 ? 4 : 13, i < 2 ? LANE : ROW, data[i]);
      cycle("alternating loads");
    end
    expect_write(2, 4, LANE, data[0]);
    expect_write(6, 4, LANE, data[1]);
    expect_write(2, 13, ROW, data[2]);
    expect_write(6, 13, ROW, data[3]);
    check_row(2, 4, LANE, data[0], "alternating loads");
    check_row(6, 4, LANE, data[1], "alternating loads");
    check_row(2, 13, ROW, data[2], "alternating loads");
    check_row(6, 13, ROW, data[3], "alternating loads");
    check_tiles("alternating loads");

    // Every tile on consecutive cycles, same row
    for (int t = 0; t < TILES; t++) begin
      data[t] = random_data();
      put_load(t, 7, LANE, data[t]);
      cycle("load sweep");
    end
    for (int t = 0; t < TILES; t++)
      expect_write(t, 7, LANE, data[t]);
    check_tiles("load sweep");

    // Neighbours, with writebacks crossing them (M7)
    for (int i = 0; i < 8; i++) begin
      tile    = i % 2 == 0 ? 0 : 1;
      data[i] = random_data();
      data[8 + i] = random_data();
      put_load(tile, i, LANE, data[i]);
      put_wb(1 - tile, 8 + i, LANE, data[8 + i]);
      cycle("crossed loads and writebacks");
    end
    for (int i = 0; i < 8; i++) begin
      expect_write(i % 2 == 0 ? 0 : 1, i, LANE, data[i]);
      expect_write(i % 2 == 0 ? 1 : 0, 8 + i, LANE, data[8 + i]);
    end
    configure_each(make_setting(1'b1, 1'b1, 1'b0, 1'b1));
    check_tiles("crossed loads and writebacks, fragment 0");
    configure_each(make_setting(1'b1, 1'b1, 1'b1, 1'b0));
    check_tiles("crossed loads and writebacks, fragment 1");

    // One-tile packets to two tiles on consecutive cycles
    settle();
    put_packet(2, 1'b0, make_setting(1'b0, 1'b1, 1'b1, 1'b0));
    cycle("packet to tile 2");
    put_packet(6, 1'b0, make_setting(1'b1, 1'b0, 1'b0, 1'b1));
    cycle("packet to tile 6");
    check_tiles("packets to tiles 2 and 6");
  endtask

  // ==================================================================
  // First load to a tile never targeted since power-up
  // ==================================================================

  task automatic test_first_load();
    logic [127:0] data [4];

    // Offered while the reset ends, so it is taken at the first edge
    data[0] = random_data();
    rst_n = 1'b0;
    idle_load();
    idle_wb();
    ticks(4);
    rst_n = 1'b1;
    put_load(4, 9, LANE, data[0]);
    do tick(); while (!ld_fire);
    idle_load();
    if (load_total != 1)
      setup_fail("the first load was not the first row accepted");

    data[1] = random_data();
    send_wb(6, 2, ROW, data[1]);
    send_packet(4, 1'b0, make_setting(1'b1, 1'b1, 1'b1, 1'b1));
    send_packet(6, 1'b0, make_setting(1'b1, 1'b1, 1'b0, 1'b0));
    expect_write(4, 9, LANE, data[0]);
    expect_write(6, 2, ROW, data[1]);
    check_row(4, 9, LANE, data[0], "first load");
    check_row(6, 2, ROW, data[1], "first writeback");
    check_tiles("first load and writeback");

    // Tiles 0, 1, 2, 3, 5 and 7 take their first load row from a broadcast
    send_packet(2, 1'b1, make_setting(1'b0, 1'b1, 1'b0, 1'b1));
    check_tiles("first broadcast");

    // First bank row of tile 7, beside a writeback to it (M1)
    settle();
    data[2] = random_data();
    data[3] = distinct_from(data[2]);
    put_load(7, 3, LANE, data[2]);
    put_wb(7, 3, LANE, data[3]);
    cycle("first bank row of tile 7");
    send_packet(7, 1'b0, make_setting(1'b1, 1'b1, 1'b0, 1'b0));
    expect_write(7, 3, LANE, data[3]);
    check_row(7, 3, LANE, data[3], "first bank row of tile 7");
    check_tiles("first bank row of tile 7");
  endtask

  // ==================================================================
  // Random traffic
  // ==================================================================

  int collision_total = 0;

  // No packet while another to the same tile is about to take effect
  function automatic logic packet_allowed(input int tile);
    if (!model.pending_valid[tile][0])
      return 1'b1;
    return model.pending_edge[tile][0] >= edge_now + 8;
  endfunction

  function automatic logic broadcast_allowed();
    for (int t = 0; t < TILES; t++) begin
      if (!packet_allowed(t))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Mixed traffic, a quarter of the writebacks to the tile of the load
  // offered beside them
  task automatic random_traffic(input int count);
    int roll;
    int tile;

    for (int n = 0; n < count; n++) begin
      if (!ld_valid || ld_fire) begin
        roll = below(100);
        tile = below(8);
        if (roll < 8 && broadcast_allowed())
          put_packet(tile, 1'b1, random_setting());
        else if (roll < 14 && packet_allowed(tile))
          put_packet(tile, 1'b0, random_setting());
        else if (roll < 16)
          put_load(tile, BANK_ROWS + below(15), below(2), random_data());
        else if (roll < 28)
          idle_load();
        else
          put_load(tile, below(BANK_ROWS), below(2), random_data());
      end
      if (!wb_valid || wb_fire) begin
        roll = below(100);
        if (roll < 25 && ld_valid)
          put_wb(ld_tile, below(BANK_ROWS), below(2), random_data());
        else if (roll < 35)
          idle_wb();
        else if (roll < 37)
          put_wb(below(8), BANK_ROWS + below(16), below(2), random_data());
        else
          put_wb(below(8), below(BANK_ROWS), below(2), random_data());
      end
      tick();
      if (ld_fire && wb_fire && ld_tile == wb_tile)
        collision_total++;
    end
    idle_load();
    idle_wb();
  endtask

  // Every row of every tile on the outputs once, for the model to compare
  task automatic sweep();
    for (int fragment = 0; fragment < 2; fragment++) begin
      settle();
      send_packet(below(8), 1'b1, make_setting(1'b1, 1'b1, fragment, fragment));
      settle();
      ticks(8);
    end
  endtask

  task automatic test_random();
    prefill(-1);
    for (int t = 0; t < TILES; t++)
      send_packet(t, 1'b0, random_setting());
    settle();

    random_traffic(cycles);
    drain();
    sweep();

    $display("random: %0d cycles, %0d same-tile collisions", cycles, collision_total);
    if (collision_total < cycles / 50 || model.broadcast_total < cycles / 100 || model.replay_total == 0
        || model.broadcast_passes == 0 || model.broadcast_holds == 0)
      setup_fail("random traffic missed collisions, broadcasts or replays");
  endtask

  // ==================================================================
  // Reset in the middle of traffic, then a load
  // ==================================================================

  task automatic test_reset_load();
    logic [127:0] data [4];
    int           limit;

    prefill(-1);
    configure_each(make_setting(1'b1, 1'b1, 1'b0, 1'b0));
    settle();

    // Traffic until writebacks are held, then reset with the offers still
    // standing at the reset edge
    random_traffic(200);
    limit = 0;
    while (model.occupancy < 2 && limit < 50) begin
      put_load(3, below(BANK_ROWS), below(2), random_data());
      put_wb(3, below(BANK_ROWS), below(2), random_data());
      tick();
      limit++;
    end
    if (model.occupancy < 2)
      setup_fail("too few writebacks held before the reset");
    put_load(3, below(BANK_ROWS), LANE, random_data());
    put_wb(5, below(BANK_ROWS), LANE, random_data());
    rst_n = 1'b0;
    tick();
    idle_load();
    idle_wb();
    ticks(4);
    if (model.discarded_total == 0)
      setup_fail("the reset discarded no held writeback");

    // Load offered as the reset ends, to the tile of the last traffic
    data[0] = random_data();
    rst_n = 1'b1;
    put_load(3, 5, LANE, data[0]);
    do tick(); while (!ld_fire);
    idle_load();
    data[1] = random_data();
    data[2] = random_data();
    put_wb(3, 6, LANE, data[1]);
    put_load(5, 6, LANE, data[2]);
    cycle("writeback and load after the reset");
    expect_write(3, 5, LANE, data[0]);
    expect_write(3, 6, LANE, data[1]);
    expect_write(5, 6, LANE, data[2]);
    check_tiles("settings cleared by the reset");
    send_packet(3, 1'b0, make_setting(1'b1, 1'b0, 1'b0, 1'b0));
    send_packet(5, 1'b0, make_setting(1'b0, 1'b1, 1'b0, 1'b0));
    check_row(3, 5, LANE, data[0], "load after the reset");
    check_row(3, 6, LANE, data[1], "writeback after the reset");
    check_row(5, 6, LANE, data[2], "load after the reset");
    check_tiles("after the reset");

    // Reset one edge after a load, then a broadcast
    data[3] = random_data();
    put_load(2, 0, LANE, data[3]);
    cycle("load before a reset");
    rst_n = 1'b0;
    ticks(4);
    rst_n = 1'b1;
    tick();
    send_packet(6, 1'b1, make_setting(1'b1, 1'b1, 1'b0, 1'b0));
    expect_write(2, 0, LANE, data[3]);
    check_row(2, 0, LANE, data[3], "load taken before the reset edge");
    check_tiles("load taken before the reset edge");
  endtask

  // ==================================================================
  // Main
  // ==================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    for (int t = 0; t < TILES; t++) begin
      for (int r = 0; r < BANK_ROWS; r++) begin
        lane_value[t][r] = '0;
        lane_known[t][r] = '0;
      end
      own_setting[t]   = '0;
      own_next[t]      = '0;
      ld_untargeted[t] = 0;
      wb_untargeted[t] = 0;
      ld_taken[t]      = 0;
      wb_taken[t]      = 0;
    end
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    if (test_name != "first_load")
      power_up_reset();
    case (test_name)
      "p1":               test_p1();
      "wb_broadcast":     test_wb_broadcast();
      "replay_broadcast": test_replay_broadcast();
      "two_tiles":        test_two_tiles();
      "first_load":       test_first_load();
      "reset_load":       test_reset_load();
      "random":           test_random();
      default:            setup_fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    finish_run();
  end

endmodule
