// Tile input transform

module wce_tile_input_transform
  import wce_pkg::*;
#(
  localparam int PARTIAL_BITS = 12
) (
  input  logic                                 clk,
  input  logic                                 stall,
  input  logic                                 scan_en,
  input  logic                                 reset,
  input  logic                                 in_valid,
  input  logic                                 in_first,
  input  logic                                 in_last,
  input  logic [2:0]                           in_row,
  input  logic [ACT_BITS-1:0]                  in_pixels,
  output logic                                 row_valid,
  output logic [2:0]                           row_index,
  output logic                                 row_first,
  output logic                                 row_last,
  output logic [ROW_PIXELS*PARTIAL_BITS-1:0]   row_values
);

  // Coefficients of B transposed. A function keeps the table readable by simulators
  // that take no unpacked array parameters.
  function automatic int bt(input int r, input int q);
    int coefficient;
    coefficient = 0;
    case (r)
      0: coefficient = (q == 0) ? 4 : (q == 2) ? -5 : (q == 4) ? 1 : 0;
      1: coefficient = (q == 1 || q == 2) ? -4 : (q == 3 || q == 4) ? 1 : 0;
      2: coefficient = (q == 1) ? 4 : (q == 2) ? -4 : (q == 3) ? -1 : (q == 4) ? 1 : 0;
      3: coefficient = (q == 1) ? -2 : (q == 2) ? -1 : (q == 3) ? 2 : (q == 4) ? 1 : 0;
      4: coefficient = (q == 1) ? 2 : (q == 2) ? -1 : (q == 3) ? -2 : (q == 4) ? 1 : 0;
      5: coefficient = (q == 1) ? 4 : (q == 3) ? -5 : (q == 5) ? 1 : 0;
      default: coefficient = 0;
    endcase
    return coefficient;
  endfunction

  logic [2:0] step_cycle;
  logic       step_end;

  logic signed [PARTIAL_BITS-1:0] plus_one [ROW_PIXELS];
  logic signed [PARTIAL_BITS-1:0] plus_two [ROW_PIXELS];
  logic signed [PARTIAL_BITS-1:0] plus_four [ROW_PIXELS];
  logic signed [PARTIAL_BITS-1:0] plus_five [ROW_PIXELS];
  logic signed [PARTIAL_BITS-1:0] minus_one [ROW_PIXELS];
  logic signed [PARTIAL_BITS-1:0] minus_two [ROW_PIXELS];
  logic signed [PARTIAL_BITS-1:0] minus_four [ROW_PIXELS];
  logic signed [PARTIAL_BITS-1:0] minus_five [ROW_PIXELS];

  logic signed [PARTIAL_BITS-1:0] term [6][ROW_PIXELS];
  logic signed [PARTIAL_BITS-1:0] partial_next [6][ROW_PIXELS];
  logic signed [PARTIAL_BITS-1:0] partial [6][ROW_PIXELS];
  logic signed [PARTIAL_BITS-1:0] hold [6][ROW_PIXELS];

  logic control_clk;
  logic partial_clk;
  logic hold_clk;
  logic shift_clk;

  assign step_end = in_valid & (step_cycle == 3'd5);

  // clock gates
  wce_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  wce_clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (in_valid & ~stall),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  wce_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (step_end & ~stall),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  wce_clock_gate u_shift_gate (
    .clk     (clk),
    .enable  ((step_end | row_valid) & ~stall),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  // pixel multiples
  always_comb begin
    for (int p = 0; p < ROW_PIXELS; p++) begin
      plus_one[p] = PARTIAL_BITS'($signed(in_pixels[8*p +: 8]));
      plus_two[p] = plus_one[p] <<< 1;
      plus_four[p] = plus_one[p] <<< 2;
      plus_five[p] = plus_four[p] + plus_one[p];
      minus_one[p] = -plus_one[p];
      minus_two[p] = minus_one[p] <<< 1;
      minus_four[p] = minus_one[p] <<< 2;
      minus_five[p] = -plus_five[p];
    end
  end

  // select the coefficient column by row index
  always_comb begin
    for (int r = 0; r < 6; r++) begin
      for (int p = 0; p < ROW_PIXELS; p++) begin
        term[r][p] = '0;
        for (int q = 0; q < 6; q++) begin
          if (in_row == 3'(q)) begin
            case (bt(r, q))
              1: term[r][p] = plus_one[p];
              2: term[r][p] = plus_two[p];
              4: term[r][p] = plus_four[p];
              5: term[r][p] = plus_five[p];
              -1: term[r][p] = minus_one[p];
              -2: term[r][p] = minus_two[p];
              -4: term[r][p] = minus_four[p];
              -5: term[r][p] = minus_five[p];
              default: term[r][p] = '0;
            endcase
          end
        end
      end
    end
  end

  // accumulate, the first cycle of a step overwrites
  always_comb begin
    for (int r = 0; r < 6; r++) begin
      for (int p = 0; p < ROW_PIXELS; p++) begin
        if (step_cycle == 3'd0)
          partial_next[r][p] = term[r][p];
        else
          partial_next[r][p] = partial[r][p] + term[r][p];
      end
    end
  end

  always_ff @(posedge partial_clk) begin
    for (int r = 0; r < 6; r++) begin
      for (int p = 0; p < ROW_PIXELS; p++) begin
        partial[r][p] <= partial_next[r][p];
      end
    end
  end

  // Load the finished step, then move it up one row per multiply cycle. Row u is then always
  // read from row 0, which keeps a wide row multiplexer and its index fan-out off the U transform.
  always_ff @(posedge shift_clk) begin
    if (step_end) begin
      for (int r = 0; r < 6; r++) begin
        for (int p = 0; p < ROW_PIXELS; p++) begin
          hold[r][p] <= partial_next[r][p];
        end
      end
    end else begin
      for (int r = 0; r < 5; r++) begin
        for (int p = 0; p < ROW_PIXELS; p++) begin
          hold[r][p] <= hold[r+1][p];
        end
      end
    end
  end

  // keep the step flags for its six rows
  always_ff @(posedge hold_clk) begin
    row_first <= in_first;
    row_last <= in_last;
  end

  // count step cycles and multiply rows
  always_ff @(posedge control_clk) begin
    if (reset) begin
      step_cycle <= '0;
      row_valid <= 1'b0;
      row_index <= '0;
    end else begin
      if (in_valid)
        step_cycle <= step_end ? 3'd0 : step_cycle + 3'd1;
      if (step_end) begin
        row_valid <= 1'b1;
        row_index <= '0;
      end else if (row_valid) begin
        row_valid <= row_index != 3'd5;
        row_index <= (row_index == 3'd5) ? 3'd0 : row_index + 3'd1;
      end
    end
  end

  // present the head row
  always_comb begin
    for (int p = 0; p < ROW_PIXELS; p++) begin
      row_values[PARTIAL_BITS*p +: PARTIAL_BITS] = hold[0][p];
    end
  end

endmodule
