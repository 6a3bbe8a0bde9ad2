diff --git a/design.json b/design.json
index 7c42f7a..bc6d889 100644
--- a/design.json
+++ b/design.json
@@ -47,7 +47,8 @@
       "+test=range +seed=7",
       "+test=reset +seed=8",
       "+test=starve +seed=9",
-      "+test=model_cases +seed=10"
+      "+test=model_cases +seed=10",
+      "+test=broadcast +seed=11"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index d300bd9..eddd716 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -178,8 +178,10 @@ A read that is made in the cycle in which its row is written returns the
 old contents.
 
 A configuration packet sets the read enable and fragment of both banks of
-the tile that ``ld_tile`` names.  Its fields are listed below.  All other
-bits of ``ld_data``, and ``ld_layout``, are ignored.
+the tile that ``ld_tile`` names.  With the broadcast bit (``ld_data`` bit
+16) set, it sets them in every tile and ``ld_tile`` is ignored.  Its
+fields are listed below.  All other bits of ``ld_data``, and
+``ld_layout``, are ignored.
 
 ==============  =====================================================
 ``ld_data``     Field
@@ -188,6 +190,7 @@ bits of ``ld_data``, and ``ld_layout``, are ignored.
 1               Row bank read enable
 11:8            Lane bank fragment.  Bits above bit 0 are ignored
 15:12           Row bank fragment.  Bits above bit 0 are ignored
+16              Broadcast to every tile
 ==============  =====================================================
 
 Reset clears both read enables and both fragments of every tile.  For a
@@ -195,7 +198,8 @@ packet accepted at edge ``a``, the new setting is in force for every
 operand output registered at or after the first edge ``e >= a+4`` at
 which ``op_phase`` becomes 0, until a later packet to the same tile takes
 effect by the same rule.  Where two packets to one tile take effect at
-the same edge, the later packet wins.
+the same edge, the later packet wins, whether either is a broadcast or
+not.  For the collision buffer a broadcast is a load to every tile.
 
 4.3 Latency
 -----------
@@ -252,7 +256,8 @@ outcome for each pair of requests.
 5.4 Maximum hold time
 ---------------------
 
-A held writeback is passed over while every load targets its tile.  The
+A held writeback is passed over while every load targets its tile.  A
+broadcast configuration packet targets every tile.  The
 top counts the consecutive steering cycles in which the oldest held
 writeback is passed over.  The count is cleared when the oldest held
 writeback leaves the buffer or the buffer is empty.  ``ld_ready`` is low
@@ -315,6 +320,17 @@ M15  Held writebacks and reset            Discarded, unless replayed before
                                           the reset edge (section 7).
 M16  Writeback passed over by a stream    Replayed within the maximum hold
      of loads to its tile                 time of section 5.4.
+M17  Broadcast packet and writeback to    The packet counts as a load to
+     any tile, same edge                  every tile.  The writeback is held,
+                                          as in M1.
+M18  Broadcast packet and held            No held writeback is replayed in
+     writebacks                           the packet's steering cycle.  The
+                                          oldest is passed over and counts
+                                          toward the maximum hold time of
+                                          section 5.4.
+M19  Broadcast and one-tile packet        At a shared phase 0 boundary the
+     before they take effect              later packet wins in the tile that
+                                          both set, as in M11.
 ===  ===================================  ===================================
 
 7 Reset
diff --git a/model/trf_ref_model.sv b/model/trf_ref_model.sv
index 892a9ac..2f36820 100644
--- a/model/trf_ref_model.sv
+++ b/model/trf_ref_model.sv
@@ -32,11 +32,12 @@ module trf_ref_model (
   output logic          check_outputs
 );
 
-  localparam int TILES      = 8;
-  localparam int BANK_ROWS  = 16;
-  localparam int DEPTH      = 8;
-  localparam int CONFIG_ROW = 31;
-  localparam int HOLD_LIMIT = 8;
+  localparam int TILES         = 8;
+  localparam int BANK_ROWS     = 16;
+  localparam int DEPTH         = 8;
+  localparam int CONFIG_ROW    = 31;
+  localparam int HOLD_LIMIT    = 8;
+  localparam int BROADCAST_BIT = 16;
 
   typedef struct packed {
     logic         valid;
@@ -104,6 +105,9 @@ module trf_ref_model (
   int           max_hold_wait;
   int           overlap_total;
   int           alarm_total;
+  int           broadcast_total;
+  int           broadcast_passes;
+  int           broadcast_holds;
   int           phase_hold;
 
   initial begin
@@ -148,6 +152,9 @@ module trf_ref_model (
     max_hold_wait   = 0;
     overlap_total   = 0;
     alarm_total     = 0;
+    broadcast_total  = 0;
+    broadcast_passes = 0;
+    broadcast_holds  = 0;
     ld_ready        = 1'b0;
     wb_ready        = 1'b0;
     ld_row_error    = 1'b0;
@@ -175,6 +182,15 @@ module trf_ref_model (
     return load.valid && (load.row < BANK_ROWS || load.row == CONFIG_ROW);
   endfunction
 
+  function automatic logic is_broadcast(input request_t load);
+    return load.valid && load.row == CONFIG_ROW && load.data[BROADCAST_BIT];
+  endfunction
+
+  // A broadcast packet is a load to every tile
+  function automatic logic load_targets(input request_t load, input logic [2:0] tile);
+    return targets_tile(load) && (is_broadcast(load) || load.tile == tile);
+  endfunction
+
   task automatic alarm(input string text);
     alarm_total++;
     $display("MODEL edge %0d: %s", edge_count, text);
@@ -261,14 +277,12 @@ module trf_ref_model (
   // ==================================================================
 
   task automatic steer();
-    logic load_hit;
     logic tile_held;
     logic hold_new;
     int   replay;
 
     for (int t = 0; t < TILES; t++)
       tile_input[t] = '0;
-    load_hit = targets_tile(load_port);
 
     // Load row
     if (load_port.valid && is_bank_row(load_port.row))
@@ -277,7 +291,7 @@ module trf_ref_model (
     // Replay row: oldest held writeback that the load does not target
     replay = -1;
     for (int i = 0; i < occupancy; i++) begin
-      if (replay < 0 && !(load_hit && held[i].tile == load_port.tile))
+      if (replay < 0 && !load_targets(load_port, held[i].tile))
         replay = i;
     end
 
@@ -289,7 +303,7 @@ module trf_ref_model (
         if (held[i].tile == wb_port.tile)
           tile_held = 1'b1;
       end
-      if (tile_held || (load_hit && load_port.tile == wb_port.tile))
+      if (tile_held || load_targets(load_port, wb_port.tile))
         hold_new = 1'b1;
       else
         route(wb_port);
@@ -298,6 +312,13 @@ module trf_ref_model (
     if (replay >= 0)
       route(held[replay]);
 
+    if (is_broadcast(load_port)) begin
+      if (occupancy != 0)
+        broadcast_passes++;
+      if (hold_new)
+        broadcast_holds++;
+    end
+
     // Starvation count of the oldest entry
     if (occupancy == 0 || replay == 0)
       starve_count = 0;
@@ -425,8 +446,13 @@ module trf_ref_model (
         load_port = {1'b1, ld_data, ld_tile, ld_row, ld_layout};
       if (wb_take)
         wb_port = {1'b1, wb_data, wb_tile, wb_row, wb_layout};
-      if (load_take && ld_row == CONFIG_ROW)
+      if (load_take && ld_row == CONFIG_ROW && ld_data[BROADCAST_BIT]) begin
+        broadcast_total++;
+        for (int t = 0; t < TILES; t++)
+          schedule_setting(t, ld_data);
+      end else if (load_take && ld_row == CONFIG_ROW) begin
         schedule_setting(ld_tile, ld_data);
+      end
     end
 
     // Ready registers
@@ -438,8 +464,7 @@ module trf_ref_model (
     for (int i = 0; i < occupancy; i++)
       held_tiles[held[i].tile] = 1'b1;
     wb_port_holds = wb_port.valid && is_bank_row(wb_port.row)
-                    && (held_tiles[wb_port.tile]
-                        || (targets_tile(load_port) && load_port.tile == wb_port.tile));
+                    && (held_tiles[wb_port.tile] || load_targets(load_port, wb_port.tile));
 
     if (running && in_reset)
       started = 1'b1;
diff --git a/rtl/trf_pkg.sv b/rtl/trf_pkg.sv
index 52ceb32..7b530d4 100644
--- a/rtl/trf_pkg.sv
+++ b/rtl/trf_pkg.sv
@@ -28,6 +28,7 @@ package trf_pkg;
   localparam int ROW_ENABLE_BIT    = 1;
   localparam int LANE_FRAGMENT_LSB = 8;
   localparam int ROW_FRAGMENT_LSB  = 12;
+  localparam int BROADCAST_BIT     = 16;
 
   // Collision buffer
   localparam int BUFFER_ENTRIES  = 8;
diff --git a/rtl/trf_top.sv b/rtl/trf_top.sv
index 4bf12fc..2e1765d 100644
--- a/rtl/trf_top.sv
+++ b/rtl/trf_top.sv
@@ -40,6 +40,8 @@ module trf_top
   logic                           ld_ready_next;
   logic                           ld_target_valid_next;
   logic [TILES-1:0]               ld_target_q;
+  logic                           ld_broadcast;
+  logic [TILES-1:0]               ld_steer_target;
   logic [ROW_BITS-1:0]            ld_data_q;
   logic [ROW_INDEX_BITS-1:0]      ld_row_q;
   logic                           ld_layout_q;
@@ -82,6 +84,7 @@ module trf_top
     .ready_next        (ld_ready_next),
     .ready_q           (ld_ready),
     .target_valid_next (ld_target_valid_next),
+    .broadcast_q       (ld_broadcast),
     .target_q          (ld_target_q),
     .data_q            (ld_data_q),
     .row_q             (ld_row_q),
@@ -105,6 +108,7 @@ module trf_top
     .ready_q           (wb_ready),
     /* verilator lint_off PINCONNECTEMPTY */
     .target_valid_next (),
+    .broadcast_q       (),
     /* verilator lint_on PINCONNECTEMPTY */
     .target_q          (wb_target_q),
     .data_q            (wb_data_q),
@@ -113,14 +117,18 @@ module trf_top
     .row_error_q       (wb_row_error)
   );
 
+  // A broadcast counts as a load to every tile
+  assign ld_steer_target = ld_target_q | {TILES{ld_broadcast}};
+
   // Collision buffer
   trf_top_buffer u_buffer (
     .clk                  (clk),
     .reset_n_q            (reset_n_q),
     .scan_en              (scan_en),
     .ld_target_valid_next (ld_target_valid_next),
+    .ld_broadcast         (ld_broadcast),
     .ld_tile              (ld_tile),
-    .ld_target            (ld_target_q),
+    .ld_target            (ld_steer_target),
     .wb_target            (wb_target_q),
     .wb_data              (wb_data_q),
     .wb_row               (wb_row_q),
@@ -137,7 +145,7 @@ module trf_top
   // Steering
   trf_top_steer u_steer (
     .reset_n_q      (reset_n_q),
-    .ld_target      (ld_target_q),
+    .ld_target      (ld_steer_target),
     .wb_target      (wb_target_q),
     .held_tiles     (held_tiles),
     .replay_tiles   (replay_tiles),
diff --git a/rtl/trf_top_buffer.sv b/rtl/trf_top_buffer.sv
index 9540e57..73e29b3 100644
--- a/rtl/trf_top_buffer.sv
+++ b/rtl/trf_top_buffer.sv
@@ -10,6 +10,7 @@ module trf_top_buffer
   input  logic                      scan_en,
 
   input  logic                      ld_target_valid_next,
+  input  logic                      ld_broadcast,
   input  logic [TILE_BITS-1:0]      ld_tile,
   input  logic [TILES-1:0]          ld_target,
   input  logic [TILES-1:0]          wb_target,
@@ -118,8 +119,10 @@ module trf_top_buffer
     assign free_hot[i] = !valid_q[i] & (&valid_q[i-1:0]);
   end
 
+  // A broadcast replays no entry.  Every tile takes the packet and drops
+  // a replay in that cycle, so each entry stays.
   assign insert_hot = {ENTRIES{hold}} & free_hot;
-  assign valid_next = (valid_q & ~replay_hot) | insert_hot;
+  assign valid_next = (valid_q & ~replay_hot) | insert_hot | (valid_q & {ENTRIES{ld_broadcast}});
 
   for (genvar i = 0; i < ENTRIES; i++) begin : g_order_row
     for (genvar j = i + 1; j < ENTRIES; j++) begin : g_order_column
@@ -128,8 +131,9 @@ module trf_top_buffer
   end
 
   // Starvation count
-  // The oldest entry is passed over whenever the load targets its tile.
-  assign passed_over     = |(oldest_hot & load_hits_q);
+  // The oldest entry is passed over whenever the load targets its tile,
+  // and by every broadcast.
+  assign passed_over     = |(oldest_hot & load_hits_q) | (ld_broadcast & (|valid_q));
   assign pass_count_next = passed_over ? pass_count_q + 1'b1 : '0;
 
   always_ff @(posedge clk) begin
diff --git a/rtl/trf_top_port.sv b/rtl/trf_top_port.sv
index d0bf545..f177465 100644
--- a/rtl/trf_top_port.sv
+++ b/rtl/trf_top_port.sv
@@ -21,6 +21,7 @@ module trf_top_port
 
   output logic                      ready_q,
   output logic                      target_valid_next,
+  output logic                      broadcast_q,
   output logic [TILES-1:0]          target_q,
   output logic [ROW_BITS-1:0]       data_q,
   output logic [ROW_INDEX_BITS-1:0] row_q,
@@ -56,6 +57,15 @@ module trf_top_port
     error_q  <= rst_n & accept & !targets_tile;
   end
 
+  // Broadcast register
+  // A configuration packet with the broadcast bit is registered here and
+  // acts in the steering cycle, so that nothing is added to the next
+  // state of the tile targets.  The raw reset is left out: all that the
+  // register drives in the steering cycle is gated by the reset register.
+  always_ff @(posedge clk) begin
+    broadcast_q <= accept & CONFIG_PACKETS & (row == ROW_INDEX_BITS'(CONFIG_ROW)) & data[BROADCAST_BIT];
+  end
+
   // Error pulse
   always_ff @(posedge clk) begin
     if (!reset_n_q) begin
diff --git a/tb/trf_tb.sv b/tb/trf_tb.sv
index 8458ab4..8e66541 100644
--- a/tb/trf_tb.sv
+++ b/tb/trf_tb.sv
@@ -15,6 +15,15 @@ module trf_tb;
   localparam int WATCH_SLOTS = 256;
   localparam int WATCH_SPAN  = 16;
   localparam int LIMIT_LATENCY = 7;
+  localparam int BROADCAST_BIT = 16;
+  localparam int NEVER         = 1 << 30;
+
+  typedef struct packed {
+    logic lane_enable;
+    logic row_enable;
+    logic lane_fragment;
+    logic row_fragment;
+  } setting_t;
 
   // ==================================================================
   // Clock, run options and ports
@@ -159,14 +168,16 @@ module trf_tb;
   endfunction
 
   // Packet word with random bits in every ignored field
-  function automatic logic [127:0] setting_word(input logic lane_enable, input logic row_enable,
-                                                input logic lane_fragment, input logic row_fragment);
+  function automatic logic [127:0] setting_word(input logic broadcast, input logic lane_enable,
+                                                input logic row_enable, input logic lane_fragment,
+                                                input logic row_fragment);
     logic [127:0] word;
-    word        = random_data();
-    word[0]     = lane_enable;
-    word[1]     = row_enable;
-    word[8]     = lane_fragment;
-    word[12]    = row_fragment;
+    word                = random_data();
+    word[0]             = lane_enable;
+    word[1]             = row_enable;
+    word[8]             = lane_fragment;
+    word[12]            = row_fragment;
+    word[BROADCAST_BIT] = broadcast;
     return word;
   endfunction
 
@@ -180,9 +191,25 @@ module trf_tb;
 
   task automatic put_config(input int tile, input logic lane_enable, input logic row_enable,
                             input logic lane_fragment, input logic row_fragment);
-    put_load(tile, CONFIG_ROW, below(2), setting_word(lane_enable, row_enable, lane_fragment, row_fragment));
+    put_load(tile, CONFIG_ROW, below(2), setting_word(1'b0, lane_enable, row_enable, lane_fragment, row_fragment));
+  endtask
+
+  // ld_tile of a broadcast is random, since every tile takes it
+  task automatic put_setting(input int tile, input logic broadcast, input setting_t value);
+    put_load(broadcast ? int'(below(8)) : tile, CONFIG_ROW, below(2),
+             setting_word(broadcast, value.lane_enable, value.row_enable, value.lane_fragment,
+                          value.row_fragment));
   endtask
 
+  function automatic setting_t random_setting();
+    setting_t value;
+    value.lane_enable   = below(8) != 0;
+    value.row_enable    = below(8) != 0;
+    value.lane_fragment = below(2);
+    value.row_fragment  = below(2);
+    return value;
+  endfunction
+
   task automatic put_wb(input int tile, input int row, input logic layout, input logic [127:0] data);
     wb_valid  = 1'b1;
     wb_tile   = tile[2:0];
@@ -215,6 +242,14 @@ module trf_tb;
     return model.pending_edge[tile][0] >= edge_now + 8;
   endfunction
 
+  function automatic logic broadcast_allowed();
+    for (int t = 0; t < TILES; t++) begin
+      if (!config_allowed(t))
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
   // ==================================================================
   // Error reporting
   // ==================================================================
@@ -226,8 +261,8 @@ module trf_tb;
       return;
     finished = 1'b1;
     latency = measured_latency();
-    $display("loads %0d (configuration %0d, out of range %0d), writebacks %0d (out of range %0d)",
-             load_total, config_total, load_range_total, wb_total, wb_range_total);
+    $display("loads %0d (configuration %0d, broadcast %0d, out of range %0d), writebacks %0d (out of range %0d)",
+             load_total, config_total, model.broadcast_total, load_range_total, wb_total, wb_range_total);
     $display("collision buffer: held %0d, replayed %0d, discarded %0d, peak %0d, ld_ready bubbles %0d",
              model.held_total, model.replay_total, model.discarded_total, model.peak_occupancy,
              model.bubble_total);
@@ -475,6 +510,71 @@ module trf_tb;
     end
   endtask
 
+  // ==================================================================
+  // Bank write edges seen on the row bank
+  // ==================================================================
+
+  // A lane row r of fragment 0 puts its element i into element r mod 8 of
+  // row-bank row i.  With the row bank on fragment 0, every output shows
+  // one element of the row, so the edge of its bank write is seen in every
+  // cycle.  One followed row per tile, and no other write to fragment 0 of
+  // that tile while it is followed.
+  logic         follow_live [TILES];
+  int           follow_row  [TILES];
+  int           follow_edge [TILES];
+  logic [127:0] follow_new  [TILES];
+  logic [15:0]  follow_old  [TILES][8];
+
+  task automatic follow(input int tile, input int row, input int write_edge);
+    logic [127:0] data;
+
+    if (row >= 8)
+      setup_fail($sformatf("followed row %0d is not in fragment 0", row));
+    for (int i = 0; i < 8; i++)
+      follow_old[tile][i] = model.bank[tile][ROW][i][16 * (row % 8) +: 16];
+    data = random_data();
+    for (int i = 0; i < 8; i++) begin
+      if (data[16 * i +: 16] == follow_old[tile][i])
+        data[16 * i] = !data[16 * i];
+    end
+    follow_live[tile] = 1'b1;
+    follow_row[tile]  = row;
+    follow_edge[tile] = write_edge;
+    follow_new[tile]  = data;
+  endtask
+
+  task automatic follow_stop();
+    for (int t = 0; t < TILES; t++)
+      follow_live[t] = 1'b0;
+  endtask
+
+  // An output registered at edge n shows the bank as it was after edge n-2
+  task automatic check_follows();
+    int          phase;
+    logic        written;
+    logic [15:0] shown;
+    logic [15:0] expected;
+
+    if (!check_outputs)
+      return;
+    phase = int'(op_phase);
+    for (int t = 0; t < TILES; t++) begin
+      if (!follow_live[t])
+        continue;
+      if (model.setting[t].row_fragment !== 1'b0) begin
+        setup_fail($sformatf("followed tile %0d does not read row fragment 0", t));
+        continue;
+      end
+      written  = edge_now >= follow_edge[t] + 2;
+      shown    = op_row_data[128 * t + 16 * (follow_row[t] % 8) +: 16];
+      expected = written ? follow_new[t][16 * phase +: 16] : follow_old[t][phase];
+      if (shown !== expected)
+        fail($sformatf("tile %0d lane row %0d: element %0d is %h, expected the %s contents (bank write %s)",
+                       t, follow_row[t], phase, shown, written ? "new" : "old",
+                       follow_edge[t] == NEVER ? "never" : $sformatf("at edge %0d", follow_edge[t])));
+    end
+  endtask
+
   // ==================================================================
   // One clock cycle
   // ==================================================================
@@ -501,6 +601,7 @@ module trf_tb;
     if (rst_n !== 1'b1)
       drop_watches();
     check_all_outputs();
+    check_follows();
     evaluate_watches();
     note_acceptances();
     if (background_wb && (wb_fire || !wb_valid))
@@ -798,9 +899,11 @@ module trf_tb;
       if (!ld_valid || ld_fire) begin
         roll = below(100);
         tile = below(8);
-        if (roll < 3 && config_allowed(tile))
+        if (roll < 2 && broadcast_allowed())
+          put_setting(tile, 1'b1, random_setting());
+        else if (roll < 5 && config_allowed(tile))
           put_config(tile, below(8) != 0, below(8) != 0, below(2), below(2));
-        else if (roll < 7)
+        else if (roll < 9)
           put_load(tile, BANK_ROWS + below(15), below(2), random_data());
         else
           put_load(tile, below(BANK_ROWS), below(2), random_data());
@@ -818,6 +921,10 @@ module trf_tb;
 
     $display("writeback acceptance %0d per 1000 cycles over %0d cycles", wb_accepted * 1000 / cycles, cycles);
     $display("peak buffer occupancy %0d", model.peak_occupancy);
+    $display("broadcasts %0d: %0d passed held writebacks, %0d writebacks held beside them",
+             model.broadcast_total, model.broadcast_passes, model.broadcast_holds);
+    if (model.broadcast_passes < 5 || model.broadcast_holds < 5)
+      setup_fail("too few broadcasts met a held or a new writeback");
     if (model.max_oldest_wait > 10 || model.max_hold_wait > 80)
       fail($sformatf("hold time %0d / %0d cycles exceeds the bound", model.max_oldest_wait, model.max_hold_wait));
     sweep();
@@ -1547,6 +1654,391 @@ module trf_tb;
     sweep();
   endtask
 
+  // ==================================================================
+  // Broadcast configuration packets
+  // ==================================================================
+
+  // First edge at least 4 after the acceptance edge whose output has
+  // phase 0, from the phase shown at the acceptance edge
+  function automatic int phase_zero_edge(input int accept_edge, input int phase);
+    int due;
+    due = accept_edge + 4;
+    while ((phase + due - accept_edge) % 8 != 0)
+      due++;
+    return due;
+  endfunction
+
+  task automatic send_setting(input int tile, input logic broadcast, input setting_t value);
+    put_setting(tile, broadcast, value);
+    do tick(); while (!ld_fire);
+    idle_load();
+  endtask
+
+  // Fragments are checked only while no bank write is under way
+  task automatic check_setting(input int tile, input setting_t value, input logic with_data,
+                               input string label);
+    int lane_index;
+    int row_index;
+
+    if (op_lane_valid[tile] !== value.lane_enable || op_row_valid[tile] !== value.row_enable)
+      fail($sformatf("%s: tile %0d valid bits are %b%b, expected %b%b", label, tile,
+                     op_lane_valid[tile], op_row_valid[tile], value.lane_enable, value.row_enable));
+    if (!with_data)
+      return;
+    lane_index = 8 * value.lane_fragment + int'(op_phase);
+    row_index  = 8 * value.row_fragment + int'(op_phase);
+    if (op_lane_data[128 * tile +: 128] !== model.bank[tile][LANE][lane_index]
+        || op_row_data[128 * tile +: 128] !== model.bank[tile][ROW][row_index])
+      fail($sformatf("%s: tile %0d does not read lane fragment %0d and row fragment %0d",
+                     label, tile, value.lane_fragment, value.row_fragment));
+  endtask
+
+  // Old settings up to the due edge, new ones from there on
+  task automatic check_change(input int due, input setting_t [TILES-1:0] previous,
+                              input setting_t [TILES-1:0] updated, input logic with_data,
+                              input string label);
+    if (edge_now >= due)
+      setup_fail($sformatf("%s: edge %0d already passed", label, due));
+    while (edge_now < due + 8) begin
+      for (int t = 0; t < TILES; t++)
+        check_setting(t, edge_now < due ? previous[t] : updated[t], with_data, label);
+      tick();
+    end
+  endtask
+
+  task automatic test_broadcast();
+    int                   a;
+    int                   due;
+    int                   other;
+    int                   discarded;
+    int                   low_total;
+    int                   low_edge;
+    int                   load_row  [TILES];
+    logic [127:0]         load_data [TILES];
+    int                   written   [TILES];
+    logic                 broadcast_slot [11];
+    setting_t             value;
+    setting_t             one_tile;
+    setting_t             broadcast;
+    setting_t [TILES-1:0] previous;
+    setting_t [TILES-1:0] expected;
+
+    configure_all(1'b1, 1'b1, 1'b0, 1'b0);
+    prefill();
+    for (int t = 0; t < TILES; t++)
+      expected[t] = 4'b1100;
+
+    // Bit 16 clear: ld_tile only, one packet at each phase
+    for (int k = 0; k < TILES; k++) begin
+      previous = expected;
+      value  = random_setting();
+      if (value == expected[k])
+        value.lane_enable = !value.lane_enable;
+      align(0, k);
+      send_setting(k, 1'b0, value);
+      a = edge_now;
+      expected[k] = value;
+      check_change(phase_zero_edge(a, int'(model.op_phase)), previous, expected, 1'b1, "one-tile packet");
+    end
+
+    // Broadcast, then a one-tile packet seven edges later, one phase 0 edge
+    previous  = expected;
+    other     = below(8);
+    broadcast = 4'b1011;
+    one_tile  = 4'b0100;
+    align(0, 5);
+    send_setting(0, 1'b1, broadcast);
+    a   = edge_now;
+    due = phase_zero_edge(a, int'(model.op_phase));
+    wait_edge(a + 6);
+    send_setting(other, 1'b0, one_tile);
+    if (edge_now != a + 7 || phase_zero_edge(edge_now, int'(model.op_phase)) != due)
+      setup_fail("broadcast and one-tile packet do not share a phase 0 edge");
+    for (int t = 0; t < TILES; t++)
+      expected[t] = t == other ? one_tile : broadcast;
+    check_change(due, previous, expected, 1'b1, "broadcast, then one-tile packet");
+
+    // One-tile packet, then a broadcast at the next edge
+    previous  = expected;
+    other     = (other + 1 + below(7)) % 8;
+    one_tile  = 4'b1001;
+    broadcast = 4'b0110;
+    align(0, 1);
+    send_setting(other, 1'b0, one_tile);
+    a   = edge_now;
+    due = phase_zero_edge(a, int'(model.op_phase));
+    send_setting(other, 1'b1, broadcast);
+    if (edge_now != a + 1 || phase_zero_edge(edge_now, int'(model.op_phase)) != due)
+      setup_fail("one-tile packet and broadcast do not share a phase 0 edge");
+    for (int t = 0; t < TILES; t++)
+      expected[t] = broadcast;
+    check_change(due, previous, expected, 1'b1, "one-tile packet, then broadcast");
+
+    // Loads to the even tiles and broadcasts alternate, with a writeback to
+    // every tile beside them.  Every writeback is held, and the broadcast
+    // cycles replay none, so each is written at the edge listed here.
+    drain();
+    previous = expected;
+    written = '{4, 6, 8, 10, 11, 12, 13, 14};
+    align(0, 4);
+    a = edge_now + 1;
+    for (int k = 0; k < TILES; k++)
+      follow(k, below(8), a + written[k]);
+    for (int k = 0; k < TILES; k++) begin
+      if (k % 2 == 0) begin
+        load_row[k]  = 8 + below(8);
+        load_data[k] = random_data();
+        put_load(k, load_row[k], LANE, load_data[k]);
+      end else begin
+        broadcast              = random_setting();
+        broadcast.row_fragment = 1'b0;
+        if (k == TILES - 1)
+          broadcast = 4'b1110;
+        put_setting(0, 1'b1, broadcast);
+      end
+      put_wb(k, follow_row[k], LANE, follow_new[k]);
+      tick();
+      if (!(ld_fire && wb_fire) || edge_now != a + k)
+        setup_fail("load and writeback not accepted at their planned edge");
+    end
+    idle_load();
+    idle_wb();
+    for (int t = 0; t < TILES; t++)
+      expected[t] = broadcast;
+    check_change(a + 12, previous, expected, 1'b0, "broadcasts among loads and writebacks");
+    drain();
+    follow_stop();
+    for (int k = 0; k < TILES; k += 2)
+      check_row(k, LANE, load_row[k], load_data[k], "load beside the broadcasts");
+
+    // Reset with a broadcast and a one-tile packet waiting and a writeback
+    // held behind them.  The load accepted last is still written.
+    drain();
+    discarded = model.discarded_total;
+    align(0, 1);
+    a = edge_now + 1;
+    follow(4, below(8), NEVER);
+    put_setting(0, 1'b1, 4'b1111);
+    put_wb(4, follow_row[4], LANE, follow_new[4]);
+    send_pair();
+    send_setting(4, 1'b0, 4'b1101);
+    load_row[4]  = 8 + below(8);
+    load_data[4] = random_data();
+    send_load(4, load_row[4], LANE, load_data[4]);
+    if (edge_now != a + 2)
+      setup_fail("packets and load before the reset not accepted at their planned edges");
+    rst_n = 1'b0;
+    ticks(4);
+    rst_n = 1'b1;
+    if (model.discarded_total != discarded + 1)
+      setup_fail("expected one held writeback at the reset edge");
+    while (edge_now < a + 24) begin
+      tick();
+      if (check_outputs && (op_lane_valid !== 8'd0 || op_row_valid !== 8'd0))
+        fail($sformatf("valid bits %b %b after reset, a packet waiting at the reset edge took effect",
+                       op_lane_valid, op_row_valid));
+    end
+    for (int t = 0; t < TILES; t++)
+      expected[t] = '0;
+    previous = expected;
+    send_setting(0, 1'b1, 4'b1110);
+    a = edge_now;
+    for (int t = 0; t < TILES; t++)
+      expected[t] = 4'b1110;
+    check_change(phase_zero_edge(a, int'(model.op_phase)), previous, expected, 1'b1, "broadcast after reset");
+    follow_stop();
+    check_row(4, LANE, load_row[4], load_data[4], "load accepted before the reset edge");
+
+    // Broadcasts and loads to tile 5 pass over a writeback to tile 5 for
+    // eight steering cycles.  ld_ready is low once, after edge a+9, and the
+    // writeback is written at a+12.  Writebacks to tiles 1 and 7 are held by
+    // broadcasts and replayed beside the loads.
+    drain();
+    previous       = expected;
+    broadcast_slot = '{0, 1, 1, 1, 0, 1, 1, 0, 1, 0, 0};
+    low_total      = 0;
+    low_edge       = -1;
+    align(0, 4);
+    a = edge_now + 1;
+    follow(5, below(8), a + 12);
+    follow(1, below(8), a + 6);
+    follow(7, below(8), a + 9);
+    for (int c = 0; c < 11; c++) begin
+      if (broadcast_slot[c]) begin
+        broadcast              = random_setting();
+        broadcast.row_fragment = 1'b0;
+        put_setting(0, 1'b1, broadcast);
+        for (int t = 0; t < TILES; t++)
+          expected[t] = broadcast;
+      end else begin
+        put_load(5, 8 + below(8), below(2), random_data());
+      end
+      if (c == 0)
+        put_wb(5, follow_row[5], LANE, follow_new[5]);
+      else if (c == 2)
+        put_wb(1, follow_row[1], LANE, follow_new[1]);
+      else if (c == 5)
+        put_wb(7, follow_row[7], LANE, follow_new[7]);
+      tick();
+      if (wb_valid && !wb_fire)
+        setup_fail("writeback of the stream not accepted");
+      idle_wb();
+      if (c < 10 && !ld_fire)
+        fail($sformatf("stream load refused at edge a+%0d", c));
+      if (c == 10 && ld_fire)
+        fail("stream load accepted at edge a+10, after ld_ready was low");
+      if (ld_ready !== 1'b1) begin
+        low_total++;
+        low_edge = edge_now;
+      end
+    end
+    tick();
+    if (!ld_fire)
+      fail("refused stream load not accepted at edge a+11");
+    idle_load();
+    while (edge_now < a + 20) begin
+      for (int t = 0; t < TILES; t++)
+        check_setting(t, edge_now < a + 12 ? previous[t] : expected[t], 1'b0, "broadcast stream");
+      if (ld_ready !== 1'b1) begin
+        low_total++;
+        low_edge = edge_now;
+      end
+      tick();
+    end
+    if (low_total != 1 || low_edge != a + 9)
+      fail($sformatf("ld_ready low %0d times, last after edge a+%0d, expected once after edge a+9",
+                     low_total, low_edge - a));
+    if (model.max_oldest_wait > 10 || model.max_hold_wait > 80)
+      fail($sformatf("hold time %0d / %0d cycles exceeds the bound", model.max_oldest_wait, model.max_hold_wait));
+    drain();
+    follow_stop();
+
+    $display("broadcasts %0d: %0d passed held writebacks, %0d writebacks held beside them",
+             model.broadcast_total, model.broadcast_passes, model.broadcast_holds);
+    sweep();
+  endtask
+
+  // ==================================================================
+  // Broadcasts beside held writebacks of several tiles
+  // ==================================================================
+
+  // A broadcast and a writeback are accepted at one edge while writebacks of
+  // two or three tiles are held. The new writeback must be held, and no held
+  // writeback may be replayed in the broadcast's steering cycle. The bench
+  // allows 12 runs, so this case also follows the run broadcast.
+  task automatic test_broadcast_collide();
+    int           rounds;
+    int           target;
+    int           qualified;
+    int           holds;
+    int           passes;
+    int           extra;
+    int           home_pairs;
+    int           tile;
+    int           wb_target;
+    int           new_row;
+    logic         new_layout;
+    int           due;
+    setting_t     value;
+    logic         stream;
+    int           mix_total;
+    int           oldest_tile;
+    int           oldest_row;
+    logic         oldest_layout;
+    int           tiles [3];
+    logic [255:0] mixes;
+
+    configure_all(1'b1, 1'b1, 1'b0, 1'b0);
+    prefill();
+
+    rounds    = 12;
+    target    = rounds;
+    qualified = 0;
+    mixes     = '0;
+    holds     = model.broadcast_holds;
+    passes    = model.broadcast_passes;
+    for (int round = 0; round < rounds; round++) begin
+      // Tile mix
+      extra      = 1 + below(2);
+      home_pairs = extra + 1 + below(2);
+      tiles[0]   = below(8);
+      tiles[1]   = (tiles[0] + 1 + below(7)) % 8;
+      do
+        tiles[2] = below(8);
+      while (tiles[2] == tiles[0] || tiles[2] == tiles[1]);
+      // Writeback tile, held already in every fourth round
+      if (round % 4 == 3) begin
+        wb_target = tiles[below(extra + 1)];
+      end else begin
+        do
+          wb_target = below(8);
+        while (wb_target == tiles[0] || wb_target == tiles[1] || (extra == 2 && wb_target == tiles[2]));
+      end
+      stream = round % 2 == 1;
+      while (!broadcast_allowed())
+        tick();
+
+      // Held writebacks of the home tile, then one of each other tile.
+      // The pair of each other tile replays one home entry, and home_pairs
+      // leaves at least one.
+      for (int i = 0; i < home_pairs + extra; i++) begin
+        tile = i < home_pairs ? tiles[0] : tiles[i - home_pairs + 1];
+        put_load(tile, below(BANK_ROWS), below(2), random_data());
+        put_wb(tile, below(BANK_ROWS), below(2), random_data());
+        send_pair();
+      end
+
+      // Broadcast and writeback at one edge
+      if (!broadcast_allowed())
+        setup_fail("broadcast not allowed at its planned edge");
+      new_row    = below(BANK_ROWS);
+      new_layout = below(2);
+      value      = random_setting();
+      put_setting(0, 1'b1, value);
+      put_wb(wb_target, new_row, new_layout, random_data());
+      send_pair();
+      due = phase_zero_edge(edge_now, int'(model.op_phase));
+      if (model.load_port.valid && model.load_port.row == CONFIG_ROW && model.load_port.data[BROADCAST_BIT]
+          && model.wb_port.valid && model.wb_port.row < BANK_ROWS && $countones(model.held_tiles) >= 2) begin
+        qualified++;
+        mixes[model.held_tiles] = 1'b1;
+      end
+      oldest_tile   = model.held[0].tile;
+      oldest_row    = model.held[0].row;
+      oldest_layout = model.held[0].layout;
+
+      // Loads to the rows of the oldest entry and of the new writeback are
+      // accepted while both are held. The held writebacks are written after
+      // them and must win.
+      send_load(oldest_tile, oldest_row, oldest_layout, random_data());
+      if (stream) begin
+        // Oldest tile up to the hold limit
+        for (int i = 0; i < 10; i++)
+          send_load(oldest_tile, below(BANK_ROWS), below(2), random_data());
+      end else begin
+        send_load(wb_target, new_row, new_layout, random_data());
+      end
+      if (edge_now < due)
+        wait_edge(due);
+      for (int t = 0; t < TILES; t++)
+        check_setting(t, value, 1'b0, "broadcast beside held writebacks");
+      sweep();
+    end
+
+    mix_total = $countones(mixes);
+    $display("broadcast and writeback beside two or more held tiles at %0d edges, %0d tile mixes",
+             qualified, mix_total);
+    $display("broadcasts %0d: %0d passed held writebacks, %0d writebacks held beside them",
+             model.broadcast_total, model.broadcast_passes - passes, model.broadcast_holds - holds);
+    if (qualified < target)
+      setup_fail($sformatf("broadcast met a writeback and two held tiles at %0d edges, expected %0d",
+                           qualified, target));
+    if (model.broadcast_holds - holds < target || model.broadcast_passes - passes < target)
+      setup_fail("too few writebacks held or passed over by a broadcast");
+    if (model.max_oldest_wait > 10 || model.max_hold_wait > 80)
+      fail($sformatf("hold time %0d / %0d cycles exceeds the bound", model.max_oldest_wait, model.max_hold_wait));
+  endtask
+
   // ==================================================================
   // Traces kept from the collision buffer model checker
   // ==================================================================
@@ -1856,6 +2348,7 @@ module trf_tb;
           last_touch[t][b][r] = 0;
     for (int i = 0; i < WATCH_SLOTS; i++)
       watch_live[i] = 1'b0;
+    follow_stop();
     for (int k = 0; k <= WATCH_SPAN; k++) begin
       new_seen[k] = 0;
       old_seen[k] = 0;
@@ -1868,17 +2361,22 @@ module trf_tb;
 
     power_up_reset();
     case (test_name)
-      "workload":    test_workload();
-      "burst":       test_burst();
-      "random":      test_random();
-      "fill":        test_fill();
-      "meeting":     test_meeting();
-      "config":      test_config();
-      "range":       test_range();
-      "reset":       test_reset();
-      "starve":      test_starve();
-      "model_cases": test_model_cases();
-      default:       setup_fail($sformatf("unknown test %s", test_name));
+      "workload":          test_workload();
+      "burst":             test_burst();
+      "random":            test_random();
+      "fill":              test_fill();
+      "meeting":           test_meeting();
+      "config":            test_config();
+      "range":             test_range();
+      "reset":             test_reset();
+      "starve":            test_starve();
+      "model_cases":       test_model_cases();
+      "broadcast": begin
+        test_broadcast();
+        test_broadcast_collide();
+      end
+      "broadcast_collide": test_broadcast_collide();
+      default:             setup_fail($sformatf("unknown test %s", test_name));
     endcase
 
     if (measured_latency() != 0 && old_seen_from(measured_latency()) != 0)
