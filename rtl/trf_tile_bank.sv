// ====================================================================
// trf_tile_bank.sv   One clock-gated flop bank with read register
// ====================================================================

module trf_tile_bank
  import trf_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   scan_en,
  input  logic [BANK_ROWS-1:0][ELEMENTS-1:0]                     write_enable,
  input  logic [ELEMENTS-1:0][ELEMENTS-1:0][ELEMENT_BITS-1:0]    write_source,
  input  logic [READ_ROW_BITS-1:0]                               read_row,
  output logic [ROW_BITS-1:0]                                    read_data_q
);

  logic [BANK_ROWS-1:0][ROW_BITS-1:0] contents;

  // Storage
  // Each element of each row has its own clock gate and no D-input mux.
  for (genvar r = 0; r < BANK_ROWS; r++) begin : g_row
    for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
      logic                    element_clk;
      logic [ELEMENT_BITS-1:0] element_q;

      trf_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable[r][e]),
        .test_enable (scan_en),
        .gated_clk   (element_clk)
      );

      always_ff @(posedge element_clk) begin
        element_q <= write_source[r % ELEMENTS][e];
      end

      assign contents[r][e*ELEMENT_BITS +: ELEMENT_BITS] = element_q;
    end
  end

  // Read register
  always_ff @(posedge clk) begin
    read_data_q <= contents[read_row];
  end

endmodule
