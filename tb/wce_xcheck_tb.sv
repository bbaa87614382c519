// Four-state reset check

`timescale 1ns/1ps

module wce_xcheck_tb;

  // reset minimum from the specification
  localparam int RESET_CLK_CYCLES = 75;
  localparam int RESET_RING_CYCLES = 7;

  // bench lengths in clk cycles
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 100;
  localparam int JOB_LIMIT_CYCLES = 20000;
  localparam int RING_TRIES = 100;
  localparam int REPORT_LIMIT = 10;
  localparam int ERROR_LIMIT = 200;

  // ring frames and registers
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_LAYER = 8'h08;
  localparam logic [7:0] ADDRESS_WINDOWS = 8'h09;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h0A;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0B;
  localparam logic [31:0] ID_VALUE = 32'h5743_4501;

  // case storage
  localparam int ACT_DEPTH = 4096;
  localparam int WGT_DEPTH = 4096;
  localparam int RES_DEPTH = 1024;

  // DUT ports
  logic         clk = 1'b0;
  logic         rst_n;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;
  logic         act_valid;
  logic         act_ready;
  logic [127:0] act_data;
  logic         wgt_valid;
  logic         wgt_ready;
  logic [127:0] wgt_data;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [32:0]  scan_in;
  logic [32:0]  scan_out;

  wce_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .act_valid      (act_valid),
    .act_ready      (act_ready),
    .act_data       (act_data),
    .wgt_valid      (wgt_valid),
    .wgt_ready      (wgt_ready),
    .wgt_data       (wgt_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // tile result toggles
  logic [15:0] tile_toggles;

  assign tile_toggles = {
    dut.u_tile_33.res_valid, dut.u_tile_32.res_valid, dut.u_tile_31.res_valid, dut.u_tile_30.res_valid,
    dut.u_tile_23.res_valid, dut.u_tile_22.res_valid, dut.u_tile_21.res_valid, dut.u_tile_20.res_valid,
    dut.u_tile_13.res_valid, dut.u_tile_12.res_valid, dut.u_tile_11.res_valid, dut.u_tile_10.res_valid,
    dut.u_tile_03.res_valid, dut.u_tile_02.res_valid, dut.u_tile_01.res_valid, dut.u_tile_00.res_valid
  };

  // random numbers
  int unsigned random_state;
  int seed;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_range(input int low, input int high);
    return low + int'(draw() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [127:0] draw_word();
    return {draw(), draw(), draw(), draw()};
  endfunction

  // Seed 1 starts every input at X, seed 2 every input at random bits, and later seeds
  // choose X or random bits for each input.
  localparam int START_RST_N = 0;
  localparam int START_RING_RST_N = 1;
  localparam int START_ACT_VALID = 2;
  localparam int START_ACT_DATA = 3;
  localparam int START_WGT_VALID = 4;
  localparam int START_WGT_DATA = 5;
  localparam int START_RES_READY = 6;
  localparam int START_SCAN_EN = 7;
  localparam int START_SCAN_IN = 8;
  localparam int START_RING_IN_VALID = 9;
  localparam int START_RING_IN_DATA = 10;

  logic [10:0] start_unknown;

  function automatic logic [127:0] start_value(input int port);
    if (start_unknown[port]) begin
      return 'x;
    end
    return draw_word();
  endfunction

  // clocks
  real ring_phase_ns;

  initial begin
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end
  end

  initial begin
    wait (ring_phase_ns > 0.0);
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
      #5.0;
    end
  end

  // reset edge counts
  int core_reset_clk_edges;
  int core_reset_ring_edges;
  int ring_reset_clk_edges;
  int ring_reset_ring_edges;
  bit core_in_reset;
  bit ring_in_reset;

  always @(posedge clk) begin
    if (core_in_reset) core_reset_clk_edges++;
    if (ring_in_reset) ring_reset_clk_edges++;
  end

  always @(posedge ring_clk) begin
    if (core_in_reset) core_reset_ring_edges++;
    if (ring_in_reset) ring_reset_ring_edges++;
  end

  // random inputs until idle
  bit core_idle;
  bit ring_idle;

  always @(negedge clk) begin
    if (!core_idle) begin
      act_valid = start_value(START_ACT_VALID);
      act_data = start_value(START_ACT_DATA);
      wgt_valid = start_value(START_WGT_VALID);
      wgt_data = start_value(START_WGT_DATA);
      res_ready = start_value(START_RES_READY);
      scan_en = start_value(START_SCAN_EN);
      scan_in = start_value(START_SCAN_IN);
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_idle) begin
      ring_in_valid = start_value(START_RING_IN_VALID);
      ring_in_data = start_value(START_RING_IN_DATA);
    end
  end

  // result log
  int errors;
  int unknown_samples;
  longint core_samples;
  longint ring_samples;

  // Icarus 13 returns 1 from $isunknown for any concatenation, so test with a reduction.
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("xcheck: ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Check every control output from the third edge after its reset falls. Until a job is
  // started, or a frame is sent after the ring reset, the handshake outputs must read 0.
  bit core_armed;
  bit ring_armed;
  bit tiles_armed;
  bit job_started;
  bit frame_sent;

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      if (unknown({act_ready, wgt_ready, res_valid})) begin
        unknown_samples++;
        report($sformatf("act_ready %b, wgt_ready %b, res_valid %b", act_ready, wgt_ready, res_valid));
      end else if (!job_started && (act_ready || wgt_ready || res_valid)) begin
        report($sformatf("handshake raised before a job: act_ready %b, wgt_ready %b, res_valid %b",
                         act_ready, wgt_ready, res_valid));
      end
      if (res_valid === 1'b1 && unknown(res_data)) begin
        unknown_samples++;
        report($sformatf("res_data %h while res_valid is 1", res_data));
      end
    end
    if (tiles_armed && unknown(tile_toggles)) begin
      unknown_samples++;
      report($sformatf("tile res_valid toggles %b", tile_toggles));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_samples++;
      if (unknown(ring_out_valid)) begin
        unknown_samples++;
        report($sformatf("ring_out_valid %b", ring_out_valid));
      end else if (!frame_sent && ring_out_valid) begin
        report("ring_out_valid raised before a frame was sent");
      end
      if (ring_out_valid === 1'b1 && unknown(ring_out_data)) begin
        unknown_samples++;
        report($sformatf("ring_out_data %h while ring_out_valid is 1", ring_out_data));
      end
    end
  end

  // case data
  logic [31:0]  job_words [7];
  logic [127:0] act_beats [ACT_DEPTH];
  logic [127:0] wgt_beats [WGT_DEPTH];
  logic [127:0] res_beats [RES_DEPTH];
  int act_count;
  int wgt_count;
  int res_count;
  string case_dir;

  // stream drivers, data X while valid is 0
  bit streams_on;
  int act_index;
  int wgt_index;
  int res_index;

  always @(posedge clk) begin
    if (act_valid === 1'b1 && act_ready === 1'b1) act_index++;
    if (wgt_valid === 1'b1 && wgt_ready === 1'b1) wgt_index++;
  end

  always @(negedge clk) begin
    if (core_idle) begin
      act_valid = streams_on && act_index < act_count;
      act_data = act_valid ? act_beats[act_index] : 'x;
      wgt_valid = streams_on && wgt_index < wgt_count;
      wgt_data = wgt_valid ? wgt_beats[wgt_index] : 'x;
    end
  end

  // result sink, always ready once idle
  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      if (res_index >= res_count) begin
        report($sformatf("result beat %0d beyond the %0d expected", res_index, res_count));
      end else if (res_data !== res_beats[res_index]) begin
        report($sformatf("result beat %0d is %h, expected %h", res_index, res_data, res_beats[res_index]));
      end
      res_index++;
    end
  end

  // ring access, with the response read in the two cycles after each beat
  task automatic ring_access(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] reply);
    logic [31:0] header;
    @(negedge ring_clk);
    frame_sent = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = {kind, 6'd0, 2'd0, 14'd0, address};
    @(negedge ring_clk);
    header = ring_out_data;
    if (ring_out_valid !== 1'b1) report("no response header on the ring");
    ring_in_data = data;
    @(negedge ring_clk);
    reply = ring_out_data;
    if (ring_out_valid !== 1'b1) report("no response data beat on the ring");
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    status = header[23:22];
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [1:0] status;
    logic [31:0] reply;
    for (int tries = 0; tries < RING_TRIES; tries++) begin
      ring_access(KIND_WRITE, address, value, status, reply);
      if (status === STATUS_DONE) begin
        $display("xcheck: wrote %h to register %h after %0d tries", value, address, tries + 1);
        return;
      end
    end
    report($sformatf("write to register %h never answered done", address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] status;
    for (int tries = 0; tries < RING_TRIES; tries++) begin
      ring_access(KIND_READ, address, 32'h0, status, value);
      if (status === STATUS_DONE) return;
    end
    report($sformatf("read of register %h never answered done", address));
  endtask

  // reset sequences
  task automatic core_reset();
    #(draw_range(2000, 12000) / 1000.0);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    $display("xcheck: rst_n low at %0.3f ns", $realtime);
    wait (core_reset_clk_edges >= 3);
    core_armed = 1'b1;
    wait (core_reset_clk_edges >= RESET_CLK_CYCLES && core_reset_ring_edges >= RESET_RING_CYCLES);
    #(draw_range(0, 900) / 1000.0);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    tiles_armed = 1'b1;
    $display("xcheck: rst_n high at %0.3f ns after %0d clk and %0d ring_clk edges",
             $realtime, core_reset_clk_edges, core_reset_ring_edges);
  endtask

  task automatic ring_reset();
    #(draw_range(2000, 12000) / 1000.0);
    ring_rst_n = 1'b0;
    ring_in_reset = 1'b1;
    $display("xcheck: ring_rst_n low at %0.3f ns", $realtime);
    wait (ring_reset_ring_edges >= 3);
    ring_armed = 1'b1;
    wait (ring_reset_clk_edges >= RESET_CLK_CYCLES && ring_reset_ring_edges >= RESET_RING_CYCLES);
    #(draw_range(0, 900) / 1000.0);
    ring_rst_n = 1'b1;
    ring_in_reset = 1'b0;
    $display("xcheck: ring_rst_n high at %0.3f ns after %0d clk and %0d ring_clk edges",
             $realtime, ring_reset_clk_edges, ring_reset_ring_edges);
  endtask

  // Drive the idle values once either reset has seen five ring_clk edges, which leaves at
  // least two before the earlier release.
  task automatic drive_idle();
    wait (core_reset_ring_edges >= 5 || ring_reset_ring_edges >= 5);
    @(negedge clk);
    core_idle = 1'b1;
    act_valid = 1'b0;
    wgt_valid = 1'b0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    @(negedge ring_clk);
    ring_idle = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    $display("xcheck: control inputs idle at %0.3f ns", $realtime);
  endtask

  // main sequence
  logic [31:0] value;
  logic [1:0] status;
  int cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("xcheck: FAIL, no +case=DIR given");
      $finish;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    void'(draw());
    case (seed)
      1: start_unknown = '1;
      2: start_unknown = '0;
      default: start_unknown = 11'(draw());
    endcase
    ring_phase_ns = draw_range(100, 9900) / 1000.0;

    // load case
    $readmemh({case_dir, "/job.hex"}, job_words);
    act_count = job_words[4];
    wgt_count = job_words[5];
    res_count = job_words[6];
    $readmemh({case_dir, "/act.hex"}, act_beats, 0, act_count - 1);
    $readmemh({case_dir, "/wgt.hex"}, wgt_beats, 0, wgt_count - 1);
    $readmemh({case_dir, "/res.hex"}, res_beats, 0, res_count - 1);
    $display("xcheck: seed %0d, inputs starting at X %b, ring_clk phase %0.4f ns, case %s",
             seed, start_unknown, ring_phase_ns, case_dir);

    // start every input unknown or random
    rst_n = start_value(START_RST_N);
    ring_rst_n = start_value(START_RING_RST_N);

    // hold both resets for their minimum length
    fork
      core_reset();
      ring_reset();
      drive_idle();
    join

    // idle after reset
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("xcheck: %0d idle cycles after reset checked, %0d errors", IDLE_CYCLES, errors);

    // ring register in the ring domain
    read_register(ADDRESS_ID, value);
    if (value !== ID_VALUE) report($sformatf("ID reads %h", value));
    $display("xcheck: ID reads %h", value);

    // configure and start the job
    write_register(ADDRESS_LAYER, {16'd0, 8'(job_words[2] - 1), 4'(job_words[1] - 1), 3'd0, job_words[0][0]});
    write_register(ADDRESS_WINDOWS, job_words[3]);
    @(negedge clk);
    job_started = 1'b1;
    write_register(ADDRESS_CONTROL, 32'd1);
    streams_on = 1'b1;

    // run the job to its last result
    cycles = 0;
    while (res_index < res_count && cycles < JOB_LIMIT_CYCLES) begin
      @(negedge clk);
      cycles++;
      if (cycles % 500 == 0) begin
        $display("xcheck: cycle %0d of the job, %0d of %0d activation, %0d of %0d weight, %0d of %0d result beats",
                 cycles, act_index, act_count, wgt_index, wgt_count, res_index, res_count);
      end
    end
    if (res_index < res_count) begin
      report($sformatf("job stopped after %0d of %0d result beats", res_index, res_count));
    end
    $display("xcheck: job done in %0d cycles, %0d result beats compared", cycles, res_index);

    // job end in STATUS
    read_register(ADDRESS_STATUS, value);
    $display("xcheck: STATUS reads %h", value);
    if (value !== {16'(job_words[2] * job_words[3]), 16'd0}) report($sformatf("STATUS reads %h", value));

    repeat (TAIL_CYCLES) @(negedge clk);

    // summary
    if (errors == 0 && core_samples > 0 && ring_samples > 0) begin
      $display("xcheck: PASS, seed %0d, %0d clk and %0d ring_clk samples, no unknown control output",
               seed, core_samples, ring_samples);
    end else begin
      $display("xcheck: FAIL, seed %0d, %0d errors, %0d unknown samples in %0d clk and %0d ring_clk samples",
               seed, errors, unknown_samples, core_samples, ring_samples);
    end
    $finish;
  end

  // stop early on a broken design
  always @(negedge clk) begin
    if (errors >= ERROR_LIMIT) begin
      $display("xcheck: FAIL, seed %0d, stopped after %0d errors, %0d unknown samples in %0d clk and %0d ring_clk samples",
               seed, errors, unknown_samples, core_samples, ring_samples);
      $finish;
    end
  end

  // time limit
  initial begin
    #200000;
    $display("xcheck: FAIL, time limit reached at %0.3f ns", $realtime);
    $finish;
  end

endmodule
