// Core reset pipeline

module wce_reset_pipeline (
  input  logic       clk,
  input  logic       rst_n,
  output logic       handshake_rst_n,
  output logic       logic_rst_n,
  output logic [3:0] tile_rst_n
);

  // synchronize the core reset
  wce_sync u_sync_core_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (handshake_rst_n)
  );

  // The stream handshake registers take the synchronizer output directly and the logic
  // behind them follows one cycle later, so that no beat is taken or offered while that
  // logic is in reset.
  always_ff @(posedge clk) begin
    logic_rst_n <= handshake_rst_n;
  end

  // Keep one copy per tile row, so that synthesis does not merge them and each can be
  // placed in the spine beside its row.
  for (genvar row = 0; row < 4; row++) begin : g_tile_reset
    (* keep *)
    always_ff @(posedge clk) begin
      tile_rst_n[row] <= logic_rst_n;
    end
  end

endmodule
