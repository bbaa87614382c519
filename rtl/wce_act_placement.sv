// Activation row placement

module wce_act_placement (
  input  logic [2:0] phase,
  output logic [7:0] macro_of_group
);

  // Row 6q+s sits in the macro at bits 2q+1:2q of table s. Edge words of
  // triple s use entry 3, those of triple s+6 entry 0.
  always_comb begin
    case (phase)
      3'd0:    macro_of_group = {2'd1, 2'd3, 2'd2, 2'd0};
      3'd1:    macro_of_group = {2'd3, 2'd1, 2'd0, 2'd2};
      3'd2:    macro_of_group = {2'd2, 2'd3, 2'd1, 2'd0};
      3'd3:    macro_of_group = {2'd3, 2'd2, 2'd0, 2'd1};
      3'd4:    macro_of_group = {2'd3, 2'd2, 2'd1, 2'd0};
      3'd5:    macro_of_group = {2'd2, 2'd3, 2'd0, 2'd1};
      default: macro_of_group = {2'd3, 2'd2, 2'd1, 2'd0};
    endcase
  end

endmodule
