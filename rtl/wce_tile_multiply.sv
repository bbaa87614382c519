// Tile multiply-accumulate lanes

module wce_tile_multiply
  import wce_pkg::*;
#(
  localparam int PARTIAL_BITS = 12,
  localparam int PRODUCT_BITS = TRANSFORM_BITS + WEIGHT_BITS
) (
  input  logic                                   clk,
  input  logic                                   stall,
  input  logic                                   scan_en,
  input  logic                                   reset,
  input  logic                                   row_valid,
  input  logic [2:0]                             row_index,
  input  logic                                   row_first,
  input  logic                                   row_last,
  input  logic [ROW_PIXELS*PARTIAL_BITS-1:0]     row_values,
  input  logic [WGT_BITS-1:0]                    weights,
  output logic                                   finished_valid,
  output logic [2:0]                             finished_index,
  output logic [MULTIPLIERS*ACCUMULATOR_BITS-1:0] finished_values
);

  localparam int DIGITS = WEIGHT_BITS / 2;

  logic signed [TRANSFORM_BITS-1:0] value [ROW_PIXELS];
  logic signed [TRANSFORM_BITS-1:0] transform_next [MULTIPLIERS];
  logic [WEIGHT_BITS:0]             padded [MULTIPLIERS];
  logic [DIGITS-1:0]                negate_next [MULTIPLIERS];
  logic [DIGITS-1:0]                single_next [MULTIPLIERS];
  logic [DIGITS-1:0]                double_next [MULTIPLIERS];

  logic signed [TRANSFORM_BITS-1:0] transformed [MULTIPLIERS];
  logic [DIGITS-1:0]                weight_negate [MULTIPLIERS];
  logic [DIGITS-1:0]                weight_single [MULTIPLIERS];
  logic [DIGITS-1:0]                weight_double [MULTIPLIERS];
  logic                             transform_valid;
  logic [2:0]                       transform_index;
  logic                             transform_first;
  logic                             transform_last;

  logic [PRODUCT_BITS-1:0]            multiplicand [MULTIPLIERS];
  logic [PRODUCT_BITS-1:0]            partial [MULTIPLIERS][DIGITS];
  logic [PRODUCT_BITS-1:0]            correction [MULTIPLIERS];
  logic [PRODUCT_BITS-1:0]            product_next [MULTIPLIERS];
  logic signed [PRODUCT_BITS-1:0]     product [MULTIPLIERS];
  logic signed [ACCUMULATOR_BITS-1:0] base [MULTIPLIERS];
  logic                               product_valid;
  logic [2:0]                         product_index;
  logic                               product_last;

  logic signed [ACCUMULATOR_BITS-1:0] sum [MULTIPLIERS];
  logic signed [ACCUMULATOR_BITS-1:0] accumulator [6][MULTIPLIERS];

  logic       control_clk;
  logic       transform_clk;
  logic       product_clk;
  logic       finished_clk;
  logic [5:0] accumulator_clk;

  // clock gates
  wce_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  wce_clock_gate u_transform_gate (
    .clk     (clk),
    .enable  (row_valid & ~stall),
    .scan_en (scan_en),
    .gclk    (transform_clk)
  );

  wce_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (transform_valid & ~stall),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  wce_clock_gate u_finished_gate (
    .clk     (clk),
    .enable  (product_valid & product_last & ~stall),
    .scan_en (scan_en),
    .gclk    (finished_clk)
  );

  for (genvar u = 0; u < 6; u++) begin : g_row_gate
    wce_clock_gate u_accumulator_gate (
      .clk     (clk),
      .enable  (product_valid & (product_index == 3'(u)) & ~stall),
      .scan_en (scan_en),
      .gclk    (accumulator_clk[u])
    );
  end

  // transform the row with BT transposed
  always_comb begin
    for (int m = 0; m < ROW_PIXELS; m++) begin
      value[m] = TRANSFORM_BITS'($signed(row_values[PARTIAL_BITS*m +: PARTIAL_BITS]));
    end
    transform_next[0] = ((value[0] - value[2]) <<< 2) + (value[4] - value[2]);
    transform_next[1] = (value[3] + value[4]) - ((value[1] + value[2]) <<< 2);
    transform_next[2] = ((value[1] - value[2]) <<< 2) + (value[4] - value[3]);
    transform_next[3] = ((value[3] - value[1]) <<< 1) + (value[4] - value[2]);
    transform_next[4] = ((value[1] - value[3]) <<< 1) + (value[4] - value[2]);
    transform_next[5] = ((value[1] - value[3]) <<< 2) + (value[5] - value[3]);
  end

  // Recode each weight into four radix-4 Booth digits (negate, single, double) while it waits
  // for its row. The product stage then sums four partial products instead of eight.
  always_comb begin
    for (int e = 0; e < MULTIPLIERS; e++) begin
      padded[e] = {weights[WEIGHT_BITS*e +: WEIGHT_BITS], 1'b0};
      for (int k = 0; k < DIGITS; k++) begin
        negate_next[e][k] = padded[e][2*k+2];
        single_next[e][k] = padded[e][2*k+1] ^ padded[e][2*k];
        double_next[e][k] = (padded[e][2*k+2] & ~padded[e][2*k+1] & ~padded[e][2*k])
                          | (~padded[e][2*k+2] & padded[e][2*k+1] & padded[e][2*k]);
      end
    end
  end

  // delay the weights to meet their row
  always_ff @(posedge transform_clk) begin
    for (int e = 0; e < MULTIPLIERS; e++) begin
      transformed[e] <= transform_next[e];
      weight_negate[e] <= negate_next[e];
      weight_single[e] <= single_next[e];
      weight_double[e] <= double_next[e];
    end
    transform_index <= row_index;
    transform_first <= row_first;
    transform_last <= row_last;
  end

  // Sum the partial products modulo 2^24, which holds every 16 x 8 product exactly. A negated
  // digit is inverted here and gets its +1 from the correction word.
  always_comb begin
    for (int e = 0; e < MULTIPLIERS; e++) begin
      multiplicand[e] = PRODUCT_BITS'(transformed[e]);
      correction[e] = '0;
      product_next[e] = '0;
      for (int k = 0; k < DIGITS; k++) begin
        partial[e][k] = ((multiplicand[e] & {PRODUCT_BITS{weight_single[e][k]}})
                       | ((multiplicand[e] << 1) & {PRODUCT_BITS{weight_double[e][k]}}))
                      ^ {PRODUCT_BITS{weight_negate[e][k]}};
        correction[e][2*k] = weight_negate[e][k];
        product_next[e] = product_next[e] + (partial[e][k] << (2*k));
      end
      product_next[e] = product_next[e] + correction[e];
    end
  end

  // register the products, and read the accumulator row ahead of the add
  always_ff @(posedge product_clk) begin
    for (int e = 0; e < MULTIPLIERS; e++) begin
      product[e] <= $signed(product_next[e]);
      base[e] <= transform_first ? '0 : accumulator[transform_index][e];
    end
    product_index <= transform_index;
    product_last <= transform_last;
  end

  // accumulate
  always_comb begin
    for (int e = 0; e < MULTIPLIERS; e++) begin
      sum[e] = base[e] + ACCUMULATOR_BITS'(product[e]);
    end
  end

  for (genvar u = 0; u < 6; u++) begin : g_row
    logic signed [ACCUMULATOR_BITS-1:0] stored [MULTIPLIERS];

    always_ff @(posedge accumulator_clk[u]) begin
      for (int e = 0; e < MULTIPLIERS; e++) begin
        stored[e] <= sum[e];
      end
    end

    for (genvar e = 0; e < MULTIPLIERS; e++) begin : g_lane
      assign accumulator[u][e] = stored[e];
    end
  end

  // pass a finished row of the last step to the output transform
  always_ff @(posedge finished_clk) begin
    for (int e = 0; e < MULTIPLIERS; e++) begin
      finished_values[ACCUMULATOR_BITS*e +: ACCUMULATOR_BITS] <= sum[e];
    end
    finished_index <= product_index;
  end

  // pipeline valids
  always_ff @(posedge control_clk) begin
    if (reset) begin
      transform_valid <= 1'b0;
      product_valid <= 1'b0;
      finished_valid <= 1'b0;
    end else begin
      transform_valid <= row_valid;
      product_valid <= transform_valid;
      finished_valid <= product_valid & product_last;
    end
  end

endmodule
