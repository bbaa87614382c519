// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 33;
`else
  localparam int CHAINS = 2;
`endif
  localparam int TAIL = 256;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  wce_top dut (
    .clk            (clock),
    .rst_n          (1'b1),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .act_valid      (1'b0),
    .act_ready      (),
    .act_data       ('0),
    .wgt_valid      (1'b0),
    .wgt_ready      (),
    .wgt_data       ('0),
    .res_valid      (),
    .res_ready      (1'b0),
    .res_data       (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  wce_tile dut (
    .clk        (clock),
    .rst_n      (1'b1),
    .stall      (1'b0),
    .act_pixels ('0),
    .act_row    ('0),
    .wgt_data   ('0),
    .ctl_valid  (1'b0),
    .ctl_first  (1'b0),
    .ctl_last   (1'b0),
    .ctl_scale  ('0),
    .ctl_shift  ('0),
    .res_data   (),
    .res_valid  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Both clocks run at the 10 ns shift period
  always #5 clock = ~clock;

  int lengths [CHAINS];
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  int cycles;
  int seed;
  int failures;

  // Return the delay and polarity at which a chain's output follows its input, or -1
  function automatic int measured_delay(int chain, output bit inverted);
    for (int delay = 1; delay + TAIL <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1'b1;
        for (int index = 0; index < TAIL && match; index++) begin
          if (seen[index + delay][chain] !== (sent[index][chain] ^ polarity[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    // Read the expected chain lengths
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $display("scan_shift: FAIL, no +length%0d given", chain);
        $finish;
      end
      cycles = (lengths[chain] > cycles) ? lengths[chain] : cycles;
    end
    cycles += TAIL;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    sent = new[cycles];
    seen = new[cycles];
    $display("scan_shift: %0d chains, %0d shift cycles, seed %0d", CHAINS, cycles, seed);

    // Shift a random pattern into every chain, one bit a cycle on the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = 1'($urandom);
      end
      scan_in = sent[cycle];
      if (cycle % 1000 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
      end
    end

    // Each bit must leave after exactly the chain's length, inverted once per flop
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      bit inverted;
      errors = 0;
      inverted = lengths[chain][0];
      for (int index = 0; index + lengths[chain] < cycles; index++) begin
        if (seen[index + lengths[chain]][chain] !== (sent[index][chain] ^ inverted)) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("scan_shift: chain %0d length %0d %s PASS", chain, lengths[chain], inverted ? "inverted" : "straight");
      end else begin
        bit found_inverted;
        int delay;
        delay = measured_delay(chain, found_inverted);
        failures++;
        if (delay < 0) begin
          $display("scan_shift: chain %0d length %0d FAIL, %0d bits wrong, the output follows the input at no delay",
                   chain, lengths[chain], errors);
        end else begin
          $display("scan_shift: chain %0d length %0d FAIL, %0d bits wrong, the output follows the input after %0d cycles %s",
                   chain, lengths[chain], errors, delay, found_inverted ? "inverted" : "straight");
        end
      end
    end
    if (failures == 0) begin
      $display("scan_shift: PASS, %0d chains", CHAINS);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
