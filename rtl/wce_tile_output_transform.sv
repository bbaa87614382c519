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
  logic [3:0]                 plain_next;
  logic [3:0]                 scaled_next;

  logic signed [ROW_BITS-1:0] row_transform [4];
  logic                       row_transform_valid;
  logic                       row_final;
  logic [3:0]                 row_used;

  logic signed [OUTPUT_BITS-1:0] extended [4];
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
  // Every coefficient in row a of AT is 0, 1 or 2^a in magnitude, so a one-hot pair of flags
  // (plain, scaled) replaces a shift count.
  always_comb begin
    overwrite_next = pair_index == 3'd0;
    final_next = pair_index == 3'd5;
    for (int a = 0; a < 4; a++) begin
      used_next[a] = 1'b0;
      subtract_next[a] = 1'b0;
      plain_next[a] = 1'b0;
      scaled_next[a] = 1'b0;
      for (int u = 0; u < 6; u++) begin
        if (pair_index == 3'(u)) begin
          used_next[a] = (u == 0) || (at(a, u) != 0);
          subtract_next[a] = at(a, u) < 0;
          plain_next[a] = (at(a, u) == 1) || (at(a, u) == -1);
          scaled_next[a] = (a > 0) && ((at(a, u) == (1 << a)) || (at(a, u) == -(1 << a)));
        end
      end
    end
  end

  always_ff @(posedge row_clk) begin
    for (int b = 0; b < 4; b++) begin
      row_transform[b] <= row_next[b];
    end
    row_final <= final_next;
    row_used <= used_next;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      extended[b] = OUTPUT_BITS'(row_transform[b]);
    end
  end

  // scale the row by the AT column and add into Y, row 0 overwrites
  for (genvar a = 0; a < 4; a++) begin : g_y
    for (genvar b = 0; b < 4; b++) begin : g_column
      logic                          overwrite;
      logic                          plain;
      logic                          scaled;
      logic                          subtract;
      logic [OUTPUT_BITS-1:0]        operand;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [OUTPUT_BITS:0]          sum;
      /* verilator lint_on UNUSEDSIGNAL */
      logic signed [OUTPUT_BITS-1:0] stored;

      // Give every Y register its own copy of the row flags, so that each copy drives 41 adder
      // bits and not 164. The keep attribute stops synthesis from merging the copies.
      (* keep *)
      always_ff @(posedge row_clk) begin
        overwrite <= overwrite_next;
        plain <= plain_next[a];
        scaled <= scaled_next[a];
        subtract <= subtract_next[a];
      end

      // Subtract by inverting the operand and carrying in through an extra low bit, which keeps
      // one adder per register.
      assign operand = ((extended[b] & {OUTPUT_BITS{plain}}) | ((extended[b] <<< a) & {OUTPUT_BITS{scaled}}))
                     ^ {OUTPUT_BITS{subtract}};
      assign sum = {y[a][b] & {OUTPUT_BITS{~overwrite}}, 1'b1} + {operand, subtract};

      always_ff @(posedge y_clk[a]) begin
        stored <= sum[OUTPUT_BITS:1];
      end

      assign y[a][b] = stored;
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
