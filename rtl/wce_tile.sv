// Winograd convolution tile

module wce_tile
  import wce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        stall,
  input  logic [ACT_BITS-1:0]         act_pixels,
  input  logic [2:0]                  act_row,
  input  logic [WGT_BITS-1:0]         wgt_data,
  input  logic                        ctl_valid,
  input  logic                        ctl_first,
  input  logic                        ctl_last,
  input  logic [SCALE_BITS-1:0]       ctl_scale,
  input  logic [SHIFT_BITS-1:0]       ctl_shift,
  output logic [RESULT_BITS-1:0]      res_data,
  output logic                        res_valid,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int PARTIAL_BITS = 12;

  logic                  edge_clk;
  logic                  reset;
  logic                  in_valid;
  logic                  in_first;
  logic                  in_last;
  logic [2:0]            in_row;
  logic [ACT_BITS-1:0]   in_pixels;
  logic [WGT_BITS-1:0]   in_weights;
  logic [SCALE_BITS-1:0] in_scale;
  logic [SHIFT_BITS-1:0] in_shift;

  logic                                row_valid;
  logic [2:0]                          row_index;
  logic                                row_first;
  logic                                row_last;
  logic [ROW_PIXELS*PARTIAL_BITS-1:0]  row_values;

  logic                                    finished_valid;
  logic [2:0]                              finished_index;
  logic [MULTIPLIERS*ACCUMULATOR_BITS-1:0] finished_values;

  logic                       y_ready;
  logic [16*OUTPUT_BITS-1:0]  y_values;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // edge registers
  wce_clock_gate u_edge_gate (
    .clk     (clk),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    reset <= ~rst_n;
    in_first <= ctl_first;
    in_last <= ctl_last;
    in_row <= act_row;
    in_pixels <= act_pixels;
    in_weights <= wgt_data;
    in_scale <= ctl_scale;
    in_shift <= ctl_shift;
  end

  always_ff @(posedge edge_clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= ctl_valid;
  end

  // datapath
  wce_tile_input_transform u_input_transform (
    .clk        (clk),
    .stall      (stall),
    .scan_en    (scan_en),
    .reset      (reset),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_row     (in_row),
    .in_pixels  (in_pixels),
    .row_valid  (row_valid),
    .row_index  (row_index),
    .row_first  (row_first),
    .row_last   (row_last),
    .row_values (row_values)
  );

  wce_tile_multiply u_multiply (
    .clk             (clk),
    .stall           (stall),
    .scan_en         (scan_en),
    .reset           (reset),
    .row_valid       (row_valid),
    .row_index       (row_index),
    .row_first       (row_first),
    .row_last        (row_last),
    .row_values      (row_values),
    .weights         (in_weights),
    .finished_valid  (finished_valid),
    .finished_index  (finished_index),
    .finished_values (finished_values)
  );

  wce_tile_output_transform u_output_transform (
    .clk             (clk),
    .stall           (stall),
    .scan_en         (scan_en),
    .reset           (reset),
    .finished_valid  (finished_valid),
    .finished_index  (finished_index),
    .finished_values (finished_values),
    .y_ready         (y_ready),
    .y_values        (y_values)
  );

  wce_tile_requant u_requant (
    .clk       (clk),
    .stall     (stall),
    .scan_en   (scan_en),
    .reset     (reset),
    .in_valid  (in_valid),
    .in_last   (in_last),
    .in_scale  (in_scale),
    .in_shift  (in_shift),
    .y_ready   (y_ready),
    .y_values  (y_values),
    .res_data  (res_data),
    .res_valid (res_valid)
  );

endmodule
