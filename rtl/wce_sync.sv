// Two-flop synchronizer

module wce_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // plain flops, no reset, so that a reset input can pass through too
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
