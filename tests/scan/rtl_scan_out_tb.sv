// ====================================================================
// rtl_scan_out_tb.sv   scan_out of the RTL at the ports of trf_top
// ====================================================================
// Scan chains are inserted during layout, and the interface
// specification (Finial-TRF interface, section 2.1) states that in the
// RTL scan_out is driven low.  The bench drives the top through reset,
// load and writeback traffic (configuration packets included) and scan
// shift with random scan_in, and samples scan_out once before the first
// edge and 2 ns after every clock edge; the inputs change 1 ns after
// each rising edge.
// Each of the 36 bits must be 0: neither 1 nor unknown.
//
// Plusargs: +seed=N, +cycles=N.  The last line is BENCH PASS or
// BENCH FAIL with the error count and the first failing bits.

`timescale 1ns/1ps

module rtl_scan_out_tb;

  localparam int CHAINS = 36;

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         scan_en   = 1'b0;
  logic [35:0]  scan_in   = '0;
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

  trf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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

  // ==================================================================
  // Checks
  // ==================================================================

  int           seed    = 1;
  int           cycles  = 2000;
  int           samples = 0;
  int           errors  = 0;
  int           shift_samples = 0;
  logic [35:0]  bad_bits = '0;
  string        first_error = "";

  // check WHERE compares every scan_out bit with 0, four-state
  task automatic check(input string where);
    samples++;
    if (scan_en === 1'b1) shift_samples++;
    for (int bit_index = 0; bit_index < CHAINS; bit_index++) begin
      if (scan_out[bit_index] !== 1'b0) begin
        errors++;
        bad_bits[bit_index] = 1'b1;
        if (first_error == "")
          $sformat(first_error, "scan_out[%0d] = %b %s at %0t", bit_index, scan_out[bit_index], where, $time);
      end
    end
  endtask

  // Sampled in the middle of each half period, after the inputs and the
  // registers have settled
  always @(posedge clk) begin
    #2 check("after a rising edge");
  end

  always @(negedge clk) begin
    #2 check("after a falling edge");
  end

  // ==================================================================
  // Stimulus
  // ==================================================================

  always #5 clk = ~clk;

  // Inputs change 1 ns after each rising edge
  task automatic drive(input bit shift);
    scan_en   = shift;
    scan_in   = {$urandom, $urandom};
    ld_valid  = ($urandom % 4) != 0;
    ld_data   = {$urandom, $urandom, $urandom, $urandom};
    ld_tile   = $urandom;
    ld_row    = ($urandom % 8 == 0) ? 5'd31 : 5'($urandom % 16);
    ld_layout = $urandom;
    wb_valid  = ($urandom % 4) != 0;
    wb_data   = {$urandom, $urandom, $urandom, $urandom};
    wb_tile   = $urandom;
    wb_row    = ($urandom % 8 == 0) ? 5'd31 : 5'($urandom % 16);
    wb_layout = $urandom;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));

    // Before any clock edge and through reset
    #1 check("before the first edge");
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    // Function traffic, then shift stretches with traffic held on the
    // ports, then function again
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1 drive((cycle / 100) % 3 == 1);
    end

    // Reset in shift mode
    @(posedge clk);
    #1 begin
      rst_n = 1'b0;
      drive(1'b1);
    end
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #3;

    if (shift_samples == 0 || samples < 2 * cycles) begin
      $display("BENCH FAIL scan_out: bench ran %0d samples, %0d in shift, for %0d cycles", samples, shift_samples, cycles);
      $fatal(1);
    end else if (errors != 0) begin
      $display("BENCH FAIL scan_out: %0d errors in %0d samples (%0d in shift), bits %h, first %s",
               errors, samples, shift_samples, bad_bits, first_error);
      $fatal(1);
    end else begin
      $display("BENCH PASS scan_out: 36 bits 0 in %0d samples (%0d in shift), seed %0d", samples, shift_samples, seed);
      $finish;
    end
  end

endmodule
