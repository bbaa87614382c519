// Activation row aligner

module wce_aligner (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         valid,
  input  logic [1:0]   offset,
  input  logic [383:0] main_words,
  input  logic [119:0] edge_word,
  output logic [431:0] read_rows
);

  logic [431:0] aligned;
  logic         rows_clk;

  // select 18 pixels from column 3*offset
  // Byte i of a main word is pixel 4+i. The edge word holds the four outer
  // pixels of row b at bits 32b and, in an L word, pixel 20 at bits 96+8b.
  always_comb begin
    aligned = '0;
    for (int b = 0; b < 3; b++) begin
      for (int p = 0; p < 18; p++) begin
        case (offset)
          2'd0: begin
            if (p < 4) begin
              aligned[144*b + 8*p +: 8] = edge_word[32*b + 8*p +: 8];
            end else begin
              aligned[144*b + 8*p +: 8] = main_words[128*b + 8*(p-4) +: 8];
            end
          end
          2'd1: begin
            if (p == 0) begin
              aligned[144*b + 8*p +: 8] = edge_word[32*b + 24 +: 8];
            end else if (p == 17) begin
              aligned[144*b + 8*p +: 8] = edge_word[96 + 8*b +: 8];
            end else begin
              aligned[144*b + 8*p +: 8] = main_words[128*b + 8*(p-1) +: 8];
            end
          end
          default: begin
            if (p < 14) begin
              aligned[144*b + 8*p +: 8] = main_words[128*b + 8*(p+2) +: 8];
            end else begin
              aligned[144*b + 8*p +: 8] = edge_word[32*b + 8*(p-14) +: 8];
            end
          end
        endcase
      end
    end
  end

  // register the rows
  wce_clock_gate u_gate_rows (
    .clk     (clk),
    .enable  (~stall & valid),
    .scan_en (scan_en),
    .gclk    (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    read_rows <= aligned;
  end

endmodule
