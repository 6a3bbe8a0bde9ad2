// ====================================================================
// trf_top_output.sv   Operand output registers and phase counter
// ====================================================================

module trf_top_output
  import trf_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n_q,
  input  logic [TILES-1:0][ROW_BITS-1:0]   lane_data,
  input  logic [TILES-1:0][ROW_BITS-1:0]   row_data,
  input  logic [TILES-1:0]                 lane_valid,
  input  logic [TILES-1:0]                 row_valid,
  output logic [TILES*ROW_BITS-1:0]        op_lane_data,
  output logic [TILES*ROW_BITS-1:0]        op_row_data,
  output logic [TILES-1:0]                 op_lane_valid,
  output logic [TILES-1:0]                 op_row_valid,
  output logic [PHASE_BITS-1:0]            op_phase
);

  logic [2:0] phase_start_q;

  // Data registers
  always_ff @(posedge clk) begin
    op_lane_data <= lane_data;
    op_row_data  <= row_data;
  end

  // Valid registers
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      op_lane_valid <= '0;
      op_row_valid  <= '0;
    end else begin
      op_lane_valid <= lane_valid;
      op_row_valid  <= row_valid;
    end
  end

  // Phase counter
  // The tiles leave reset one edge after this register, and their rows take
  // two more edges to reach these outputs, so op_phase starts to count three
  // edges after reset ends and then matches the rows on the data buses.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      phase_start_q <= '0;
      op_phase      <= '0;
    end else begin
      phase_start_q <= {phase_start_q[1:0], 1'b1};
      if (phase_start_q[2]) begin
        op_phase <= op_phase + 1'b1;
      end
    end
  end

endmodule
