// Row distribution and weight broadcast

module wce_distribution (
  input  logic              clk,
  input  logic [3:0]        tile_rst_n,
  input  logic              scan_en,
  input  logic              stall,
  input  logic [3:0]        stall_row,
  input  logic [431:0]      read_rows,
  input  logic              token_valid,
  input  logic              token_first,
  input  logic              token_last,
  input  logic [15:0]       token_scale,
  input  logic [5:0]        token_shift,
  input  logic [2:0]        token_cycle,
  input  logic [2:0]        token_row1,
  input  logic [2:0]        token_row2,
  input  logic [1:0]        token_low_bus,
  input  logic [47:0]       group_data,
  output logic [3:0][143:0] row_pixels,
  output logic [3:0][2:0]   row_index,
  output logic [3:0][47:0]  row_weights,
  output logic [3:0]        row_valid,
  output logic [3:0]        row_first,
  output logic [3:0]        row_last,
  output logic [3:0][15:0]  row_scale,
  output logic [3:0][5:0]   row_shift
);

  // split the three row buses
  logic [143:0] bus_0;
  logic [143:0] bus_1;
  logic [143:0] bus_2;

  assign bus_0 = read_rows[143:0];
  assign bus_1 = read_rows[287:144];
  assign bus_2 = read_rows[431:288];

  // select bus and row index per tile row
  logic [3:0][143:0] selected_pixels;
  logic [3:0][2:0]   selected_index;

  assign selected_pixels[0] = bus_0;
  assign selected_pixels[1] = token_low_bus[0] ? bus_0 : bus_1;
  assign selected_pixels[2] = token_low_bus[1] ? bus_1 : bus_2;
  assign selected_pixels[3] = bus_2;

  assign selected_index[0] = token_cycle;
  assign selected_index[1] = token_row1;
  assign selected_index[2] = token_row2;
  assign selected_index[3] = token_cycle;

  // weight root at the foot of the spine
  logic root_clock;
  logic [47:0] weight_root_q;

  wce_clock_gate u_gate_root (
    .clk     (clk),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (root_clock)
  );

  always_ff @(posedge root_clock) begin
    weight_root_q <= group_data;
  end

  // register each tile row beside it in the spine
  for (genvar row = 0; row < 4; row++) begin : g_row
    logic row_clock;

    wce_clock_gate u_gate_row (
      .clk     (clk),
      .enable  (~stall_row[row]),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    logic         valid_q;
    logic         first_q;
    logic         last_q;
    logic [15:0]  scale_q;
    logic [5:0]   shift_q;
    logic [2:0]   index_q;
    logic [143:0] pixels_q;
    logic [47:0]  weights_q;

    always_ff @(posedge row_clock) begin
      if (!tile_rst_n[row]) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= token_valid;
      end
      first_q <= token_first;
      last_q <= token_last;
      scale_q <= token_scale;
      shift_q <= token_shift;
      index_q <= selected_index[row];
      pixels_q <= selected_pixels[row];
      weights_q <= weight_root_q;
    end

    assign row_valid[row] = valid_q;
    assign row_first[row] = first_q;
    assign row_last[row] = last_q;
    assign row_scale[row] = scale_q;
    assign row_shift[row] = shift_q;
    assign row_index[row] = index_q;
    assign row_pixels[row] = pixels_q;
    assign row_weights[row] = weights_q;
  end

endmodule
