// ====================================================================
// scan_tb.sv   Scan shift bench for the tile or the top
// ====================================================================

`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 16384;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int                cycles;
  int                trace;
  string             pattern_file;
  string             trace_file;

`ifdef SCAN_TOP
  trf_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ld_valid      (1'b0),
    .ld_ready      (),
    .ld_data       ('0),
    .ld_tile       ('0),
    .ld_row        ('0),
    .ld_layout     (1'b0),
    .ld_row_error  (),
    .wb_valid      (1'b0),
    .wb_ready      (),
    .wb_data       ('0),
    .wb_tile       ('0),
    .wb_row        ('0),
    .wb_layout     (1'b0),
    .wb_row_error  (),
    .op_lane_data  (),
    .op_row_data   (),
    .op_lane_valid (),
    .op_row_valid  (),
    .op_phase      ()
  );
`else
  trf_tile dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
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
    .op_lane_valid (),
    .op_row_valid  ()
  );
`endif

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  // Shift and trace
  // Each line of the trace is scan_out before the edge that takes the
  // same line of the pattern.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("patterns=%s", pattern_file) ||
        !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "scan_tb needs +cycles, +patterns and +trace");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_tb takes at most %0d cycles", MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
      @(negedge clk);
    end

    $fclose(trace);
    $finish;
  end

endmodule
