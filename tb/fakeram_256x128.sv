// 256x128 SRAM model

`timescale 1ns/1ps

module fakeram_256x128 #(
  parameter int BITS = 128,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [BITS-1:0] rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic we_in,
  input  logic [BITS-1:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [BITS-1:0] memory [WORD_DEPTH];

  function automatic logic [BITS-1:0] random_word();
    logic [BITS-1:0] word;
    for (int bit_index = 0; bit_index < BITS; bit_index += 32) begin
      word[bit_index +: 32] = $urandom;
    end
    return word;
  endfunction

  // fill with random data so that a read of an unwritten word shows in the results
  initial begin
    for (int address = 0; address < WORD_DEPTH; address++) begin
      memory[address] = random_word();
    end
  end

  // write plainly and read the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        $error("fakeram_256x128: unknown we_in or addr_in with ce_in high");
      end
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      // X for four-state simulators, random bits for two-state ones
      rd_out <= {BITS{1'bx}} ^ random_word();
    end
  end

endmodule
