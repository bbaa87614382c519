// Tile output transform

module wce_tile_output_transform
  import wce_pkg::*;
#(
  localparam int ROW_BITS = ACCUMULATOR_BITS + 5
) (
  input  logic                                    clk,
  input  logic                                    stall,
  input  logic                                    scan_en,
  input  logic                                    reset,
  input  logic                                    finished_valid,
  input  logic [2:0]                              finished_index,
  input  logic [MULTIPLIERS*ACCUMULATOR_BITS-1:0] finished_values,
  output logic                                    y_ready,
  output logic [16*OUTPUT_BITS-1:0]               y_values
);

  // coefficients of A transposed
  function automatic int at(input int a, input int u);
    int coefficient;
    coefficient = 0;
    case (a)
      0: coefficient = (u <= 4) ? 1 : 0;
      1: coefficient = (u == 1) ? 1 : (u == 2) ? -1 : (u == 3) ? 2 : (u == 4) ? -2 : 0;
      2: coefficient = (u == 1 || u == 2) ? 1 : (u == 3 || u == 4) ? 4 : 0;
      3: coefficient = (u == 1 || u == 5) ? 1 : (u == 2) ? -1 : (u == 3) ? 8 : (u == 4) ? -8 : 0;
      default: coefficient = 0;
    endcase
    return coefficient;
  endfunction

  logic signed [ROW_BITS-1:0] element [MULTIPLIERS];

  logic signed [ROW_BITS-1:0] element_0;
  logic signed [ROW_BITS-1:0] element_5;
  logic signed [ROW_BITS-1:0] sum_12;
  logic signed [ROW_BITS-1:0] sum_34;
  logic signed [ROW_BITS-1:0] difference_12;
  logic signed [ROW_BITS-1:0] difference_34;
  logic [2:0]                 pair_index;
  logic                       pair_valid;
  logic signed [ROW_BITS-1:0] row_next [4];

  logic                       overwrite_next;
  logic                       final_next;
  logic [3:0]                 used_next;
  logic [3:0]                 subtract_next;
  logic [3:0]                 zero_next;
  logic [1:0]                 shift_next [4];

  logic signed [ROW_BITS-1:0] row_transform [4];
  logic                       row_transform_valid;
  logic                       row_overwrite;
  logic                       row_final;
  logic [3:0]                 row_used;
  logic [3:0]                 row_subtract;
  logic [3:0]                 row_zero;
  logic [1:0]                 row_shift [4];

  logic signed [OUTPUT_BITS-1:0] extended [4];
  logic signed [OUTPUT_BITS-1:0] magnitude [4][4];
  logic signed [OUTPUT_BITS-1:0] base [4][4];
  logic signed [OUTPUT_BITS-1:0] y_next [4][4];
  logic signed [OUTPUT_BITS-1:0] y [4][4];

  logic       control_clk;
  logic       pair_clk;
  logic       row_clk;
  logic [3:0] y_clk;

  // clock gates
  wce_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  wce_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (finished_valid & ~stall),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  wce_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (pair_valid & ~stall),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  for (genvar a = 0; a < 4; a++) begin : g_y_gate
    wce_clock_gate u_y_gate (
      .clk     (clk),
      .enable  (row_transform_valid & row_used[a] & ~stall),
      .scan_en (scan_en),
      .gclk    (y_clk[a])
    );
  end

  // transform the accumulator row with AT, pair sums first
  always_comb begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      element[m] = ROW_BITS'($signed(finished_values[ACCUMULATOR_BITS*m +: ACCUMULATOR_BITS]));
    end
  end

  always_ff @(posedge pair_clk) begin
    element_0 <= element[0];
    element_5 <= element[5];
    sum_12 <= element[1] + element[2];
    sum_34 <= element[3] + element[4];
    difference_12 <= element[1] - element[2];
    difference_34 <= element[3] - element[4];
    pair_index <= finished_index;
  end

  always_comb begin
    row_next[0] = (element_0 + sum_12) + sum_34;
    row_next[1] = difference_12 + (difference_34 <<< 1);
    row_next[2] = sum_12 + (sum_34 <<< 2);
    row_next[3] = (difference_12 + element_5) + (difference_34 <<< 3);
  end

  // Decode the AT column one stage ahead, so that the wide Y adders select from flops. Row 0
  // overwrites every Y register, and the other rows skip the Y rows whose coefficient is 0.
  always_comb begin
    overwrite_next = pair_index == 3'd0;
    final_next = pair_index == 3'd5;
    for (int a = 0; a < 4; a++) begin
      used_next[a] = 1'b0;
      subtract_next[a] = 1'b0;
      zero_next[a] = 1'b0;
      shift_next[a] = 2'd0;
      for (int u = 0; u < 6; u++) begin
        if (pair_index == 3'(u)) begin
          used_next[a] = (u == 0) || (at(a, u) != 0);
          subtract_next[a] = at(a, u) < 0;
          zero_next[a] = at(a, u) == 0;
          case (at(a, u))
            2, -2: shift_next[a] = 2'd1;
            4: shift_next[a] = 2'd2;
            8, -8: shift_next[a] = 2'd3;
            default: shift_next[a] = 2'd0;
          endcase
        end
      end
    end
  end

  always_ff @(posedge row_clk) begin
    for (int b = 0; b < 4; b++) begin
      row_transform[b] <= row_next[b];
    end
    row_overwrite <= overwrite_next;
    row_final <= final_next;
    row_used <= used_next;
    row_subtract <= subtract_next;
    row_zero <= zero_next;
    for (int a = 0; a < 4; a++) begin
      row_shift[a] <= shift_next[a];
    end
  end

  // scale the row by the AT column and add into Y, row 0 overwrites
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      extended[b] = OUTPUT_BITS'(row_transform[b]);
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        case (row_shift[a])
          2'd1: magnitude[a][b] = extended[b] <<< 1;
          2'd2: magnitude[a][b] = extended[b] <<< 2;
          2'd3: magnitude[a][b] = extended[b] <<< 3;
          default: magnitude[a][b] = extended[b];
        endcase
        if (row_zero[a])
          magnitude[a][b] = '0;
        base[a][b] = row_overwrite ? '0 : y[a][b];
        if (row_subtract[a])
          y_next[a][b] = base[a][b] - magnitude[a][b];
        else
          y_next[a][b] = base[a][b] + magnitude[a][b];
      end
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_y
    logic signed [OUTPUT_BITS-1:0] stored [4];

    always_ff @(posedge y_clk[a]) begin
      for (int b = 0; b < 4; b++) begin
        stored[b] <= y_next[a][b];
      end
    end

    for (genvar b = 0; b < 4; b++) begin : g_column
      assign y[a][b] = stored[b];
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_y_out
    for (genvar b = 0; b < 4; b++) begin : g_column
      assign y_values[OUTPUT_BITS*(4*a+b) +: OUTPUT_BITS] = y[a][b];
    end
  end

  // signal a complete Y after row 5 of the last step
  always_ff @(posedge control_clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      row_transform_valid <= 1'b0;
      y_ready <= 1'b0;
    end else begin
      pair_valid <= finished_valid;
      row_transform_valid <= pair_valid;
      y_ready <= row_transform_valid & row_final;
    end
  end

endmodule
