// Behavioural model written from the ICGx4DC_ASAP7_75t_L Liberty statetable, not a copy of a kit file

`timescale 1ns/1ps

module ICGx4DC_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // An X on CLK makes the latch X rather than guessing a level.
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1) begin
      enable_latch = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
