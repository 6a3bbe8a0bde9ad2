// ====================================================================
// reset_tb.sv   Reset from an unknown state, four-state bench
// ====================================================================

`timescale 1ns/1ps

module reset_tb;

  logic clk   = 1'b0;
  logic rst_n = 1'b1;
  int   reset_cycles = 4;
  int   lead_cycles  = 3;
  int   watch_cycles = 64;
  int   unknown_errors;
  int   value_errors;
  int   first_unknown = -1;

  always #5 clk = ~clk;

`ifdef RESET_TOP
  wire         ld_ready;
  wire         wb_ready;
  wire         ld_row_error;
  wire         wb_row_error;
  wire [7:0]   op_lane_valid;
  wire [7:0]   op_row_valid;
  wire [2:0]   op_phase;
  wire [35:0]  scan_out;
  wire [22:0]  control = {ld_ready, wb_ready, ld_row_error, wb_row_error, op_lane_valid, op_row_valid, op_phase};
  localparam string CONTROL_NAMES = "ld_ready wb_ready ld_row_error wb_row_error op_lane_valid op_row_valid op_phase";

  trf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .ld_valid      (1'b0),
    .ld_ready      (ld_ready),
    .ld_data       ('0),
    .ld_tile       ('0),
    .ld_row        ('0),
    .ld_layout     (1'b0),
    .ld_row_error  (ld_row_error),
    .wb_valid      (1'b0),
    .wb_ready      (wb_ready),
    .wb_data       ('0),
    .wb_tile       ('0),
    .wb_row        ('0),
    .wb_layout     (1'b0),
    .wb_row_error  (wb_row_error),
    .op_lane_data  (),
    .op_row_data   (),
    .op_lane_valid (op_lane_valid),
    .op_row_valid  (op_row_valid),
    .op_phase      (op_phase)
  );
`else
  wire         op_lane_valid;
  wire         op_row_valid;
  wire [3:0]   scan_out;
  wire [5:0]   control = {op_lane_valid, op_row_valid, scan_out};
  localparam string CONTROL_NAMES = "op_lane_valid op_row_valid scan_out";

  trf_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .ld_valid      (1'b0),
    .ld_data       ('0),
    .ld_row        ('0),
    .ld_layout     (1'b0),
    .wb_rep_valid  (1'b0),
    .wb_rep_data   ('0),
    .wb_rep_row    ('0),
    .wb_rep_layout (1'b0),
    .wb_new_valid  (1'b0),
    .wb_new_data   ('0),
    .wb_new_row    ('0),
    .wb_new_layout (1'b0),
    .op_lane_data  (),
    .op_row_data   (),
    .op_lane_valid (op_lane_valid),
    .op_row_valid  (op_row_valid)
  );
`endif

  task automatic expect_value(string name, logic [7:0] actual, logic [7:0] wanted, int cycle);
    if (actual !== wanted) begin
      value_errors++;
      if (value_errors <= 10) $display("reset: cycle %0d: %s is %b, expected %b", cycle, name, actual, wanted);
    end
  endtask

  // Stimulus and checks
  // Outputs are sampled at the falling edge.  Cycle 0 follows the first
  // edge that samples rst_n high.
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("lead_cycles=%d", lead_cycles));
    void'($value$plusargs("watch_cycles=%d", watch_cycles));
    $display("reset: %0d-cycle reset after %0d cycles from an unknown state, %0d cycles watched",
             reset_cycles, lead_cycles, watch_cycles);
    $display("reset: control outputs %s", CONTROL_NAMES);

    repeat (lead_cycles) @(negedge clk);

    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= reset_cycles; edge_count++) begin
      @(negedge clk);
`ifdef RESET_TOP
      expect_value("ld_ready", 8'(ld_ready), 8'd0, edge_count - reset_cycles - 1);
      expect_value("wb_ready", 8'(wb_ready), 8'd0, edge_count - reset_cycles - 1);
`endif
    end

    rst_n = 1'b1;
    for (int cycle = 0; cycle < watch_cycles; cycle++) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        unknown_errors++;
        if (first_unknown < 0) first_unknown = cycle;
        if (unknown_errors <= 10) $display("reset: cycle %0d: control outputs %b are unknown", cycle, control);
      end
`ifdef RESET_TOP
      expect_value("ld_ready", 8'(ld_ready), 8'd1, cycle);
      expect_value("wb_ready", 8'(wb_ready), 8'd1, cycle);
      expect_value("ld_row_error", 8'(ld_row_error), 8'd0, cycle);
      expect_value("wb_row_error", 8'(wb_row_error), 8'd0, cycle);
      expect_value("op_phase", 8'(op_phase), (cycle < 4) ? 8'd0 : 8'((cycle - 3) % 8), cycle);
`endif
      expect_value("op_lane_valid", 8'(op_lane_valid), 8'd0, cycle);
      expect_value("op_row_valid", 8'(op_row_valid), 8'd0, cycle);
    end

    if (unknown_errors) begin
      $display("reset: %0d cycles with an unknown control output, first at cycle %0d", unknown_errors, first_unknown);
    end else begin
      $display("reset: no unknown control output in %0d cycles", watch_cycles);
    end
    $display("reset: %0d wrong values", value_errors);
`ifdef RESET_TOP
    // The top's scan outputs are not control outputs, and a chain that ends
    // on a data flop stays unknown, so they are only counted
    $display("reset: scan_out %b with scan_en low, not checked", scan_out);
`endif
    if (unknown_errors || value_errors) begin
      $display("reset: FAIL");
      $error("reset check failed");
    end else begin
      $display("reset: PASS");
    end
    $finish;
  end

endmodule
