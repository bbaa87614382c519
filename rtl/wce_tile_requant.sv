// Tile requantization

module wce_tile_requant
  import wce_pkg::*;
#(
  localparam int PRODUCT_BITS = OUTPUT_BITS + SCALE_BITS,
  localparam int LOW_BITS = 21,
  localparam int HIGH_BITS = OUTPUT_BITS - LOW_BITS,
  localparam int HALF_BITS = SCALE_BITS / 2
) (
  input  logic                         clk,
  input  logic                         stall,
  input  logic                         scan_en,
  input  logic                         reset,
  input  logic                         in_valid,
  input  logic                         in_last,
  input  logic [SCALE_BITS-1:0]        in_scale,
  input  logic [SHIFT_BITS-1:0]        in_shift,
  input  logic                         y_ready,
  input  logic [16*OUTPUT_BITS-1:0]    y_values,
  output logic [RESULT_BITS-1:0]       res_data,
  output logic                         res_valid
);

  logic [SCALE_BITS-1:0] latched_scale;
  logic [SHIFT_BITS-1:0] latched_shift;
  logic [SCALE_BITS-1:0] active_scale;
  logic [SHIFT_BITS-1:0] active_shift;

  logic       reading;
  logic [3:0] read_index;
  logic       read_enable;

  logic [OUTPUT_BITS-1:0] selected;
  logic [3:0]             selected_index;
  logic                   selected_valid;

  logic [LOW_BITS+HALF_BITS-1:0]         low_low;
  logic [LOW_BITS+HALF_BITS-1:0]         low_high;
  logic signed [HIGH_BITS+HALF_BITS:0]   high_low;
  logic signed [HIGH_BITS+HALF_BITS:0]   high_high;
  logic [3:0]                            partial_index;
  logic                                  partial_valid;

  logic [LOW_BITS+SCALE_BITS-1:0]        low_pair;
  logic signed [HIGH_BITS+SCALE_BITS-1:0] high_pair;
  logic [3:0]                            pair_index;
  logic                                  pair_valid;

  logic signed [PRODUCT_BITS-1:0] product;
  logic [3:0]                     product_index;
  logic                           product_valid;

  logic signed [63:0]             extended;
  logic [63:0]                    sticky_mask;
  logic [PRODUCT_BITS-1:0]        quotient_next;
  logic                           half_next;
  logic                           sticky_next;
  logic [PRODUCT_BITS-1:0]        quotient;
  logic                           round_up;
  logic [3:0]                     shifted_index;
  logic                           shifted_valid;

  logic       positive_overflow;
  logic       negative_overflow;
  logic [7:0] result_byte;

  logic        control_clk;
  logic        latched_clk;
  logic        active_clk;
  logic        selected_clk;
  logic        partial_clk;
  logic        pair_clk;
  logic        product_clk;
  logic        shifted_clk;
  logic [15:0] byte_clk;

  assign read_enable = y_ready | reading;

  // clock gates
  wce_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  wce_clock_gate u_latched_gate (
    .clk     (clk),
    .enable  (in_valid & in_last & ~stall),
    .scan_en (scan_en),
    .gclk    (latched_clk)
  );

  wce_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (y_ready & ~stall),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  wce_clock_gate u_selected_gate (
    .clk     (clk),
    .enable  (read_enable & ~stall),
    .scan_en (scan_en),
    .gclk    (selected_clk)
  );

  wce_clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (selected_valid & ~stall),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  wce_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (partial_valid & ~stall),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  wce_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (pair_valid & ~stall),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  wce_clock_gate u_shifted_gate (
    .clk     (clk),
    .enable  (product_valid & ~stall),
    .scan_en (scan_en),
    .gclk    (shifted_clk)
  );

  for (genvar i = 0; i < 16; i++) begin : g_byte_gate
    wce_clock_gate u_byte_gate (
      .clk     (clk),
      .enable  (shifted_valid & (shifted_index == 4'(i)) & ~stall),
      .scan_en (scan_en),
      .gclk    (byte_clk[i])
    );
  end

  // latch the scale with the last step
  always_ff @(posedge latched_clk) begin
    latched_scale <= in_scale;
    latched_shift <= in_shift;
  end

  // Copy the scale when this channel's Y is complete, because the next channel's last step
  // can latch its own scale while this channel is still being requantized.
  always_ff @(posedge active_clk) begin
    active_scale <= latched_scale;
    active_shift <= latched_shift;
  end

  // Read Y in row-major order, one value per enabled cycle. The last read comes 3 enabled cycles
  // before the next channel can overwrite Y (5x5 layer, one input channel), so keep this stage first.
  always_ff @(posedge selected_clk) begin
    selected <= y_values[OUTPUT_BITS*read_index +: OUTPUT_BITS];
    selected_index <= read_index;
  end

  // multiply by the scale in four partial products
  always_ff @(posedge partial_clk) begin
    low_low <= selected[LOW_BITS-1:0] * active_scale[HALF_BITS-1:0];
    low_high <= selected[LOW_BITS-1:0] * active_scale[SCALE_BITS-1:HALF_BITS];
    high_low <= $signed(selected[OUTPUT_BITS-1:LOW_BITS]) * $signed({1'b0, active_scale[HALF_BITS-1:0]});
    high_high <= $signed(selected[OUTPUT_BITS-1:LOW_BITS]) * $signed({1'b0, active_scale[SCALE_BITS-1:HALF_BITS]});
    partial_index <= selected_index;
  end

  // add the partial products in pairs
  always_ff @(posedge pair_clk) begin
    low_pair <= (LOW_BITS+SCALE_BITS)'(low_low) + ((LOW_BITS+SCALE_BITS)'(low_high) << HALF_BITS);
    high_pair <= (HIGH_BITS+SCALE_BITS)'(high_low) + ((HIGH_BITS+SCALE_BITS)'(high_high) <<< HALF_BITS);
    pair_index <= partial_index;
  end

  // join the pairs, the low bits pass through
  always_ff @(posedge product_clk) begin
    product[LOW_BITS-1:0] <= low_pair[LOW_BITS-1:0];
    product[PRODUCT_BITS-1:LOW_BITS] <= high_pair + (HIGH_BITS+SCALE_BITS)'($signed({1'b0, low_pair[LOW_BITS+SCALE_BITS-1:LOW_BITS]}));
    product_index <= pair_index;
  end

  // shift right and find the rounding bits
  always_comb begin
    extended = 64'(product);
    quotient_next = PRODUCT_BITS'(extended >>> active_shift);
    half_next = (active_shift != '0) & extended[active_shift - 6'd1];
    for (int i = 0; i < 64; i++) begin
      sticky_mask[i] = (i + 1) < int'(active_shift);
    end
    sticky_next = |(extended & sticky_mask);
  end

  always_ff @(posedge shifted_clk) begin
    quotient <= quotient_next;
    round_up <= half_next & (sticky_next | quotient_next[0]);
    shifted_index <= product_index;
  end

  // round and saturate to INT8
  always_comb begin
    positive_overflow = ~quotient[PRODUCT_BITS-1] & ((|quotient[PRODUCT_BITS-2:7]) | (&quotient[6:0]));
    negative_overflow = quotient[PRODUCT_BITS-1] & ~(&quotient[PRODUCT_BITS-2:7]);
    if (positive_overflow)
      result_byte = 8'h7f;
    else if (negative_overflow)
      result_byte = 8'h80;
    else
      result_byte = quotient[7:0] + 8'(round_up);
  end

  for (genvar i = 0; i < 16; i++) begin : g_byte
    logic [7:0] stored;

    always_ff @(posedge byte_clk[i]) begin
      stored <= result_byte;
    end

    assign res_data[8*i +: 8] = stored;
  end

  // sequence the reads and toggle res_valid with the last byte
  always_ff @(posedge control_clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_index <= '0;
      selected_valid <= 1'b0;
      partial_valid <= 1'b0;
      pair_valid <= 1'b0;
      product_valid <= 1'b0;
      shifted_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      if (read_enable) begin
        reading <= read_index != 4'd15;
        read_index <= read_index + 4'd1;
      end
      selected_valid <= read_enable;
      partial_valid <= selected_valid;
      pair_valid <= partial_valid;
      product_valid <= pair_valid;
      shifted_valid <= product_valid;
      if (shifted_valid & (shifted_index == 4'd15))
        res_valid <= ~res_valid;
    end
  end

endmodule
