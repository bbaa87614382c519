// Mersin-WCE top-level testbench

`timescale 1ns/1ps

module wce_tb;

  // case storage
  localparam int ACT_DEPTH = 4096;
  localparam int WGT_DEPTH = 8192;
  localparam int RES_DEPTH = 1024;
  localparam int MAX_CHANNELS = 4096;

  // A job one window past 2^14, so that a window count must reach bit 14 to end it
  localparam int LONG_WINDOWS = 16385;
  localparam int LONG_CYCLES_PER_WINDOW = 100;
  localparam int LONG_REPORT_WINDOWS = 4096;

  // bench limits
  localparam int PROGRESS_LIMIT = 2000;
  localparam int ERROR_LIMIT = 20;
  localparam int RING_TRIES = 200;
  localparam int HELD_ROUNDS = 4;
  localparam int RING_GAP_CYCLES = 8;

  // reset minimum from the specification
  localparam int RESET_CLK_CYCLES = 75;
  localparam real RESET_MIN_NS = 70.0;

  // ring clock, first edge off any multiple of the core period
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_FIRST_EDGE_NS = 3.7183;

  // ring frame fields
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  // registers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_RING_STATUS = 8'h01;
  localparam logic [7:0] ADDR_LAYER = 8'h08;
  localparam logic [7:0] ADDR_WINDOWS = 8'h09;
  localparam logic [7:0] ADDR_CONTROL = 8'h0A;
  localparam logic [7:0] ADDR_STATUS = 8'h0B;
  localparam logic [31:0] ID_VALUE = 32'h5743_4501;
  localparam logic [31:0] LAYER_MASK = 32'h0000_FFF1;
  localparam logic [31:0] WINDOWS_MASK = 32'h0000_FFFF;

  // random streams
  localparam int STREAM_ACT = 0;
  localparam int STREAM_WGT = 1;
  localparam int STREAM_RES = 2;
  localparam int STREAM_MAIN = 3;
  localparam int STREAM_RING = 4;

  // stream gating
  localparam int GATE_NONE = 0;
  localparam int GATE_WINDOW = 1;
  localparam int GATE_KERNEL = 2;
  localparam int GATE_LAG = 3;

  // result sink modes
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_PHASED = 2;
  localparam int SINK_LIMIT = 3;

  // reset kinds
  localparam int RESET_CORE = 1;
  localparam int RESET_RING = 2;
  localparam int RESET_BOTH = 3;

  // DUT ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic act_valid = 1'b0;
  logic act_ready;
  logic [127:0] act_data = '0;
  logic wgt_valid = 1'b0;
  logic wgt_ready;
  logic [127:0] wgt_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [127:0] res_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [32:0] scan_in = '0;
  logic [32:0] scan_out;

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

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.943;
  real reset_length_ns = 75.0;

  // counters
  longint cycle = 0;
  int error_count = 0;

  // phase watchdog
  string phase_name = "start";
  longint phase_start = 0;
  longint phase_limit = 0;

  // random generator state, one per stream so that threads do not disturb each other
  int unsigned random_state [5];

  // case data
  logic [31:0] job_words [7];
  logic [127:0] act_memory [ACT_DEPTH];
  logic [127:0] wgt_memory [WGT_DEPTH];
  logic [127:0] res_memory [RES_DEPTH];
  string case_name = "";
  int case_kernel7 = 0;
  int case_channels = 0;
  int case_kernels = 0;
  int case_windows = 0;
  int case_act_beats = 0;
  int case_wgt_beats = 0;
  int case_res_beats = 0;
  int kernel_beats = 0;
  bit weights_per_window = 1'b0;

  // job state
  int job_number = 0;
  bit job_open = 1'b0;
  bit start_sent = 1'b0;
  int job_windows = 0;
  int window_act_beats = 0;
  int act_total = 0;
  int wgt_total = 0;
  int res_total = 0;
  int act_count = 0;
  int wgt_count = 0;
  int res_count = 0;
  longint channel_cycle [MAX_CHANNELS];
  bit print_channels = 1'b1;

  // traffic profile
  int act_gap_percent = 0;
  int act_gap_max = 0;
  int wgt_gap_percent = 0;
  int wgt_gap_max = 0;
  int kernel_gap_percent = 0;
  int kernel_gap_max = 0;
  int act_gate = GATE_NONE;
  int wgt_gate = GATE_NONE;
  int sink_mode = SINK_ALWAYS;
  int sink_low_percent = 0;
  int sink_pause_permille = 0;
  int sink_pause_min = 0;
  int sink_pause_max = 0;
  int phased_channels = 0;
  int sink_limit = 0;

  // monitor state
  bit act_fire = 1'b0;
  bit wgt_fire = 1'b0;
  bit res_fire = 1'b0;
  bit hold_pending = 1'b0;
  logic [127:0] held_data = '0;
  int hold_reset_count = 0;
  int idle_cycles = 0;
  int core_reset_count = 0;
  int core_reset_edges = 0;
  bit core_quiet = 1'b0;
  bit outputs_judged = 1'b0;
  int ring_reset_count = 0;
  int ring_reset_edges = 0;
  int ring_beats_checked = 0;
  int stray_act_beats = 0;
  int stray_wgt_beats = 0;

  // ring beat sampled at the last rising edge
  bit sampled_valid = 1'b0;
  logic [31:0] sampled_data = '0;
  bit sampled_rst_n = 1'b0;
  int sampled_reset_count = 0;
  bit frame_expect_header = 1'b1;
  logic [31:0] frame_header = '0;
  logic [1:0] frame_status = '0;
  bit frame_passed = 1'b0;

  // request headers sent, for the reset sweeps
  int header_count = 0;

  // reporting

  task automatic fail(input string message);
    error_count++;
    $display("[%0d] ERROR %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopped", error_count);
      $finish;
    end
  endtask

  task automatic fatal(input string message);
    error_count++;
    $display("[%0d] ERROR %s", cycle, message);
    $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  task automatic phase(input string name, input longint limit);
    phase_name = name;
    phase_start = cycle;
    phase_limit = limit;
    $display("[%0d] phase %s", cycle, name);
  endtask

  // random numbers

  function automatic int unsigned draw(input int stream);
    int unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int draw_range(input int stream, input int low, input int high);
    return low + int'(draw(stream) % unsigned'(high - low + 1));
  endfunction

  function automatic int draw_gap(input int stream, input int percent, input int longest);
    if (longest <= 0 || int'(draw(stream) % 100) >= percent) return 0;
    return draw_range(stream, 1, longest);
  endfunction

  // clocks

  task automatic run_clocks();
    int period_ps;
    int high_ps;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    fork
      forever begin
        #((period_ps - high_ps) / 1000.0);
        clk = 1'b1;
        #(high_ps / 1000.0);
        clk = 1'b0;
      end
      begin
        #(RING_FIRST_EDGE_NS);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD_NS / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD_NS / 2.0);
        end
      end
    join_none
  endtask

  // core-side monitors

  always @(negedge rst_n) core_reset_count++;

  always @(posedge clk) begin
    bit grace;
    logic [127:0] expected;
    int channel;

    cycle++;

    // count edges of a core reset, since edges one to three may still move a beat
    grace = !rst_n && core_reset_edges < 3;
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 3) begin
        core_quiet = 1'b1;
        outputs_judged = 1'b1;
      end
    end else begin
      core_reset_edges = 0;
    end

    // sample the handshakes
    act_fire = act_valid && act_ready;
    wgt_fire = wgt_valid && wgt_ready;
    res_fire = res_valid && res_ready;

    // check unknowns
    if (outputs_judged && rst_n) begin
      if ($isunknown({act_ready, wgt_ready, res_valid})) begin
        fail("unknown value on act_ready, wgt_ready or res_valid");
      end else if (res_valid && $isunknown(res_data)) begin
        fail("unknown bits in res_data while res_valid is high");
      end
    end

    // activation transfers
    // Only the first stray beat of a job is an error, so that the run goes on to show
    // what the lost beats do to the next job.
    if (act_fire && !grace) begin
      if (!job_open || !start_sent || act_count >= act_total) begin
        stray_act_beats++;
        if (stray_act_beats == 1 && (!job_open || !start_sent)) begin
          fail($sformatf("activation beat accepted while no job runs (case %s)", case_name));
        end else if (stray_act_beats == 1) begin
          fail($sformatf("activation beat accepted beyond the job's %0d beats (case %s)", act_total, case_name));
        end
      end else begin
        act_count++;
      end
    end

    // weight transfers
    if (wgt_fire && !grace) begin
      if (!job_open || !start_sent || wgt_count >= wgt_total) begin
        stray_wgt_beats++;
        if (stray_wgt_beats == 1 && (!job_open || !start_sent)) begin
          fail($sformatf("weight beat accepted while no job runs (case %s)", case_name));
        end else if (stray_wgt_beats == 1) begin
          fail($sformatf("weight beat accepted beyond the job's %0d beats (case %s)", wgt_total, case_name));
        end
      end else begin
        wgt_count++;
      end
    end

    // result transfers against the expected stream
    if (res_fire && !grace) begin
      if (!job_open || !start_sent) begin
        fail("result beat offered while no job runs");
      end else if (res_count >= res_total) begin
        fail("result beat beyond the job");
      end else begin
        expected = res_memory[res_count % case_res_beats];
        channel = res_count / 16;
        if (res_data !== expected) begin
          fail($sformatf("case %s window %0d channel %0d tile %0d: result %h, expected %h",
                         case_name, channel / case_kernels, channel % case_kernels, res_count % 16,
                         res_data, expected));
        end
        if (res_count % 16 == 0 && channel < MAX_CHANNELS) begin
          channel_cycle[channel] = cycle;
        end
        res_count++;
        if (res_count % 16 == 0 && print_channels) begin
          $display("[%0d] %s: output channel %0d of %0d received", cycle, case_name, channel + 1,
                   res_total / 16);
        end
      end
    end else if (res_valid && rst_n && core_reset_edges == 0 && outputs_judged
                 && (!job_open || res_count >= res_total)) begin
      fail("res_valid high with no result due");
    end

    // hold rule: a result offered and not taken stays unchanged
    if (hold_pending && rst_n && hold_reset_count == core_reset_count) begin
      if (res_valid !== 1'b1) begin
        fail("res_valid fell while res_ready was low");
      end else if (res_data !== held_data) begin
        fail("res_data changed while res_ready was low");
      end
    end
    hold_pending = res_valid && !res_ready && rst_n;
    held_data = res_data;
    hold_reset_count = core_reset_count;

    // progress watchdog while inputs are offered and results are taken
    if (job_open && start_sent && rst_n && res_count < res_total) begin
      if (act_fire || wgt_fire || res_fire) begin
        idle_cycles = 0;
      end else if (res_ready) begin
        idle_cycles++;
      end
      if (idle_cycles >= PROGRESS_LIMIT) begin
        fatal($sformatf("no stream transfer for %0d cycles with res_ready high (case %s, act %0d/%0d, wgt %0d/%0d, res %0d/%0d)",
                        PROGRESS_LIMIT, case_name, act_count, act_total, wgt_count, wgt_total,
                        res_count, res_total));
      end
    end else begin
      idle_cycles = 0;
    end

    // phase watchdog
    if (phase_limit > 0 && cycle - phase_start > phase_limit) begin
      fatal($sformatf("phase %s took more than %0d cycles", phase_name, phase_limit));
    end
  end

  // ports stay idle from the third edge of a core reset until a job is started
  always @(negedge clk) begin
    if (core_quiet && (act_ready !== 1'b0 || wgt_ready !== 1'b0 || res_valid !== 1'b0)) begin
      fail($sformatf("stream port active during core reset or before a job start (act_ready %b, wgt_ready %b, res_valid %b)",
                     act_ready, wgt_ready, res_valid));
    end
  end

  // ring monitor

  always @(negedge ring_rst_n) ring_reset_count++;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
    end else begin
      ring_reset_edges = 0;
    end
    sampled_valid = ring_in_valid;
    sampled_data = ring_in_data;
    sampled_rst_n = ring_rst_n;
    sampled_reset_count = ring_reset_count;
  end

  function automatic logic [1:0] status_class(input logic [7:0] address);
    if (address == ADDR_ID || address == ADDR_RING_STATUS) return STATUS_DONE;
    if (address >= ADDR_LAYER && address <= ADDR_STATUS) return STATUS_BUSY;
    return STATUS_NO_REGISTER;
  endfunction

  // every beat leaves one ring cycle after it entered, changed only as a node may change it
  task automatic check_ring_beat();
    logic [1:0] kind;
    logic [5:0] hop;
    logic [1:0] status;
    logic [31:0] expected;

    if ($isunknown(ring_out_valid)) begin
      fail("unknown ring_out_valid");
      return;
    end
    if (ring_out_valid !== sampled_valid) begin
      fail($sformatf("ring_out_valid is %b one cycle after ring_in_valid was %b", ring_out_valid,
                     sampled_valid));
    end
    if (!sampled_valid) begin
      frame_expect_header = 1'b1;
      return;
    end
    ring_beats_checked++;
    if (ring_out_valid && $isunknown(ring_out_data)) begin
      fail("unknown bits in ring_out_data");
    end

    // header beat
    if (frame_expect_header) begin
      frame_header = sampled_data;
      frame_expect_header = 1'b0;
      kind = sampled_data[31:30];
      hop = sampled_data[29:24];
      frame_passed = kind == KIND_RESPONSE || kind == KIND_RESERVED || hop != 6'd0;
      if (frame_passed) begin
        expected = sampled_data;
        if (kind == KIND_WRITE || kind == KIND_READ) expected[29:24] = hop - 6'd1;
        if (ring_out_data !== expected) begin
          fail($sformatf("ring header %h left as %h, expected %h", sampled_data, ring_out_data, expected));
        end
      end else begin
        status = ring_out_data[23:22];
        frame_status = status;
        if (ring_out_data[31:30] !== KIND_RESPONSE || ring_out_data[29:24] !== 6'd0
            || ring_out_data[21:0] !== sampled_data[21:0]) begin
          fail($sformatf("request %h answered with header %h", sampled_data, ring_out_data));
        end else if (status_class(sampled_data[7:0]) == STATUS_BUSY) begin
          if (status != STATUS_DONE && status != STATUS_BUSY) begin
            fail($sformatf("request %h to a core register answered with status %0d", sampled_data, status));
          end
        end else if (status != status_class(sampled_data[7:0])) begin
          fail($sformatf("request %h answered with status %0d, expected %0d", sampled_data, status,
                         status_class(sampled_data[7:0])));
        end
      end
      return;
    end

    // data beat: passed on, the written data of a write answered done, or 0 after busy or status 2
    frame_expect_header = 1'b1;
    if (frame_passed || (frame_header[31:30] == KIND_WRITE && frame_status == STATUS_DONE)) begin
      if (ring_out_data !== sampled_data) begin
        fail($sformatf("ring data beat %h after header %h left as %h", sampled_data, frame_header,
                       ring_out_data));
      end
    end else if (frame_status != STATUS_DONE) begin
      if (ring_out_data !== 32'h0) begin
        fail($sformatf("request %h answered with status %0d and data beat %h, expected 0", frame_header,
                       frame_status, ring_out_data));
      end
    end
  endtask

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_expect_header = 1'b1;
      if (ring_reset_edges >= 3 && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high while the ring reset acts");
      end
    end else if (sampled_rst_n && sampled_reset_count == ring_reset_count) begin
      check_ring_beat();
    end else begin
      frame_expect_header = 1'b1;
    end
  end

  // ring access

  // drive one frame and collect the two beats that leave one cycle later
  // A ring reset during the frame drops it.
  task automatic ring_frame(input logic [31:0] header, input logic [31:0] data, input bit drive_now,
                            output logic [31:0] reply_header, output logic [31:0] reply_data,
                            output bit complete);
    int resets;
    bit header_seen;
    complete = 1'b0;
    reply_header = '0;
    reply_data = '0;
    if (!drive_now) @(negedge ring_clk);
    resets = ring_reset_count;
    if (!ring_rst_n) return;

    // header beat
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(posedge ring_clk);
    header_count++;
    @(negedge ring_clk);
    if (ring_reset_count != resets) begin
      ring_in_valid = 1'b0;
      return;
    end
    reply_header = ring_out_data;
    header_seen = ring_out_valid;

    // a start answered done may act before the data beat has left, so allow the job from here
    if (header_seen && header[31:24] == {KIND_WRITE, 6'd0} && header[7:0] == ADDR_CONTROL && data[0]
        && reply_header[23:22] == STATUS_DONE && job_open) begin
      start_sent = 1'b1;
      core_quiet = 1'b0;
    end

    // data beat
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if (ring_reset_count != resets) return;
    reply_data = ring_out_data;
    complete = header_seen && ring_out_valid;
  endtask

  task automatic ring_request(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                              input bit drive_now, output logic [1:0] status, output logic [31:0] reply,
                              output bit complete);
    logic [31:0] reply_header;
    logic [31:0] beat;
    // a read carries a random data beat, which the node must ignore
    beat = kind == KIND_READ ? draw(STREAM_RING) : data;
    ring_frame({kind, 6'd0, 2'd0, 14'd0, address}, beat, drive_now, reply_header, reply, complete);
    status = reply_header[23:22];
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [1:0] status;
    logic [31:0] reply;
    bit complete;
    for (int tries = 0; tries < RING_TRIES; tries++) begin
      ring_request(KIND_WRITE, address, value, 1'b0, status, reply, complete);
      if (!complete) begin
        fail($sformatf("write to %h lost on the ring", address));
        return;
      end
      if (status == STATUS_DONE) return;
    end
    fatal($sformatf("write to %h never answered done", address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value, output int tries);
    logic [1:0] status;
    bit complete;
    value = '0;
    for (tries = 1; tries <= RING_TRIES; tries++) begin
      ring_request(KIND_READ, address, 32'h0, 1'b0, status, value, complete);
      if (!complete) begin
        fail($sformatf("read of %h lost on the ring", address));
        return;
      end
      if (status == STATUS_DONE) return;
    end
    fatal($sformatf("read of %h never answered done", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    int tries;
    reg_read(address, value, tries);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // wait until nothing is pending and the core is out of reset
  task automatic wait_ring_idle(output bit core_reset_seen);
    logic [1:0] status;
    logic [31:0] value;
    bit complete;
    core_reset_seen = 1'b0;
    for (int tries = 0; tries < RING_TRIES; tries++) begin
      ring_request(KIND_READ, ADDR_RING_STATUS, 32'h0, 1'b0, status, value, complete);
      if (complete && value[0]) core_reset_seen = 1'b1;
      if (complete && value[1:0] == 2'b00) return;
    end
    fatal("RING_STATUS never reads idle");
  endtask

  // cases

  task automatic load_case(input string name);
    string folder;
    int steps;
    int groups;
    int rows;
    folder = {"tests/cases/", name, "/"};
    foreach (job_words[index]) job_words[index] = '0;
    $readmemh({folder, "job.hex"}, job_words);
    case_name = name;
    case_kernel7 = int'(job_words[0]);
    case_channels = int'(job_words[1]);
    case_kernels = int'(job_words[2]);
    case_windows = int'(job_words[3]);
    case_act_beats = int'(job_words[4]);
    case_wgt_beats = int'(job_words[5]);
    case_res_beats = int'(job_words[6]);

    // check the counts against the stream formats
    steps = case_kernel7 != 0 ? 9 : 4;
    groups = 6 * steps * case_channels;
    rows = (groups + 4) / 5;
    kernel_beats = 1 + 2 * rows;
    weights_per_window = case_wgt_beats == case_windows * case_kernels * kernel_beats;
    if (case_kernel7 > 1 || case_channels < 1 || case_channels > 16 || case_kernels < 1
        || case_windows < 1 || case_act_beats != 48 * case_channels * case_windows
        || case_res_beats != 16 * case_kernels * case_windows
        || (!weights_per_window && case_wgt_beats != case_kernels * kernel_beats)
        || case_act_beats > ACT_DEPTH || case_wgt_beats > WGT_DEPTH || case_res_beats > RES_DEPTH) begin
      fatal($sformatf("case %s: job.hex does not fit the stream formats", name));
    end

    $readmemh({folder, "act.hex"}, act_memory, 0, case_act_beats - 1);
    $readmemh({folder, "wgt.hex"}, wgt_memory, 0, case_wgt_beats - 1);
    $readmemh({folder, "res.hex"}, res_memory, 0, case_res_beats - 1);
  endtask

  function automatic logic [31:0] layer_value();
    return {16'h0, 8'(case_kernels - 1), 4'(case_channels - 1), 3'b000, 1'(case_kernel7)};
  endfunction

  // stream drivers

  task automatic act_driver(input int job);
    int window;
    int offset;
    @(negedge clk);
    if (job != job_number) return;
    act_valid = 1'b0;
    for (int beat = 0; beat < act_total; beat++) begin
      window = beat / window_act_beats;
      offset = beat % window_act_beats;

      // hold the next window until the previous one has left
      if (act_gate == GATE_WINDOW && offset == 0 && window > 0) begin
        while (res_count < window * case_kernels * 16) begin
          @(negedge clk);
          if (job != job_number) return;
        end
      end

      // insert a gap
      repeat (draw_gap(STREAM_ACT, act_gap_percent, act_gap_max)) @(negedge clk);
      if (job != job_number) return;

      // offer the beat until it is taken
      act_data = act_memory[(window % case_windows) * window_act_beats + offset];
      act_valid = 1'b1;
      do begin
        @(negedge clk);
        if (job != job_number) return;
      end while (!act_fire);
      act_valid = 1'b0;
    end
  endtask

  task automatic wgt_driver(input int job);
    int channel;
    int base;
    @(negedge clk);
    if (job != job_number) return;
    wgt_valid = 1'b0;
    for (int window = 0; window < job_windows; window++) begin
      for (int kernel = 0; kernel < case_kernels; kernel++) begin
        channel = window * case_kernels + kernel;

        // wait for earlier results as the user of this run would
        if (wgt_gate == GATE_WINDOW && kernel == 0 && window > 0) begin
          while (res_count < window * case_kernels * 16) begin
            @(negedge clk);
            if (job != job_number) return;
          end
        end else if (wgt_gate == GATE_KERNEL && channel > 0) begin
          while (res_count < channel * 16) begin
            @(negedge clk);
            if (job != job_number) return;
          end
        end else if (wgt_gate == GATE_LAG && channel > 1) begin
          while (res_count < (channel - 1) * 16) begin
            @(negedge clk);
            if (job != job_number) return;
          end
        end

        // delay the kernel header
        repeat (draw_gap(STREAM_WGT, kernel_gap_percent, kernel_gap_max)) @(negedge clk);
        if (job != job_number) return;

        base = weights_per_window ? ((window % case_windows) * case_kernels + kernel) * kernel_beats
                                  : kernel * kernel_beats;
        for (int part = 0; part < kernel_beats; part++) begin
          repeat (draw_gap(STREAM_WGT, wgt_gap_percent, wgt_gap_max)) @(negedge clk);
          if (job != job_number) return;
          wgt_data = wgt_memory[base + part];
          wgt_valid = 1'b1;
          do begin
            @(negedge clk);
            if (job != job_number) return;
          end while (!wgt_fire);
          wgt_valid = 1'b0;
        end
      end
    end
  endtask

  // result sink, running for the whole simulation
  task automatic result_sink();
    int pause_left;
    int scheduled;
    longint pause_start;
    longint pause_end;
    int lengths [7];
    lengths = '{2, 9, 31, 70, 140, 260, 600};
    pause_left = 0;
    scheduled = -1;
    pause_start = 0;
    pause_end = 0;
    forever begin
      @(negedge clk);
      case (sink_mode)
        SINK_RANDOM: begin
          if (pause_left > 0) begin
            pause_left--;
            res_ready = 1'b0;
          end else if (int'(draw(STREAM_RES) % 1000) < sink_pause_permille) begin
            pause_left = draw_range(STREAM_RES, sink_pause_min, sink_pause_max);
            res_ready = 1'b0;
          end else begin
            res_ready = int'(draw(STREAM_RES) % 100) >= sink_low_percent;
          end
        end
        SINK_PHASED: begin
          // pause at a different offset after each channel's first beat
          if (job_open && res_count > 0 && (res_count - 1) / 16 != scheduled) begin
            scheduled = (res_count - 1) / 16;
            pause_start = channel_cycle[scheduled] + (phased_channels * 13) % 48;
            pause_end = pause_start + longint'(lengths[phased_channels % 7]);
            phased_channels++;
          end
          res_ready = !(cycle >= pause_start && cycle < pause_end);
        end
        SINK_LIMIT: res_ready = res_count < sink_limit;
        default: res_ready = 1'b1;
      endcase
    end
  endtask

  // traffic profiles

  task automatic full_rate();
    act_gap_percent = 0;
    act_gap_max = 0;
    wgt_gap_percent = 0;
    wgt_gap_max = 0;
    kernel_gap_percent = 0;
    kernel_gap_max = 0;
    act_gate = GATE_NONE;
    wgt_gate = GATE_NONE;
    sink_mode = SINK_ALWAYS;
  endtask

  task automatic random_traffic(input int act_percent, input int act_longest, input int wgt_percent,
                                input int wgt_longest, input int low_percent, input int pause_permille,
                                input int pause_shortest, input int pause_longest);
    full_rate();
    act_gap_percent = act_percent;
    act_gap_max = act_longest;
    wgt_gap_percent = wgt_percent;
    wgt_gap_max = wgt_longest;
    sink_mode = SINK_RANDOM;
    sink_low_percent = low_percent;
    sink_pause_permille = pause_permille;
    sink_pause_min = pause_shortest;
    sink_pause_max = pause_longest;
  endtask

  // jobs

  // report stray beats beyond the first of a job
  task automatic report_stray();
    if (stray_act_beats > 1 || stray_wgt_beats > 1) begin
      $display("[%0d] case %s: %0d activation and %0d weight beats accepted outside the job in all", cycle,
               case_name, stray_act_beats, stray_wgt_beats);
    end
    stray_act_beats = 0;
    stray_wgt_beats = 0;
  endtask

  // load a case and offer its streams, repeating its windows up to the job's count
  // A job of the first kernels of a case alone takes the first window only.
  task automatic open_job(input string name, input int windows, input int kernels = 0,
                          input bit drive_weights = 1'b1);
    int job;
    report_stray();
    load_case(name);
    if (kernels > 0) begin
      if (kernels > case_kernels || windows != 1) begin
        fatal($sformatf("bench: case %s cut to %0d kernels over %0d windows", name, kernels, windows));
      end
      case_kernels = kernels;
    end
    job_number++;
    job = job_number;
    job_windows = windows > 0 ? windows : case_windows;
    window_act_beats = 48 * case_channels;
    act_total = window_act_beats * job_windows;
    wgt_total = kernel_beats * case_kernels * job_windows;
    res_total = 16 * case_kernels * job_windows;
    act_count = 0;
    wgt_count = 0;
    res_count = 0;
    start_sent = 1'b0;
    job_open = 1'b1;
    $display("[%0d] job %s: %0dx%0d, C %0d, K %0d, W %0d, %0d activation, %0d weight and %0d result beats",
             cycle, name, case_kernel7 != 0 ? 7 : 5, case_kernel7 != 0 ? 7 : 5, case_channels,
             case_kernels, job_windows, act_total, wgt_total, res_total);
    fork
      act_driver(job);
      if (drive_weights) wgt_driver(job);
    join_none
  endtask

  task automatic write_start();
    reg_write(ADDR_CONTROL, 32'h1);
    if (!start_sent) fail("start write answered done without a job set up in the bench");
  endtask

  task automatic configure_job();
    reg_write(ADDR_LAYER, layer_value());
    reg_write(ADDR_WINDOWS, 32'(job_windows));
    write_start();
  endtask

  task automatic wait_results();
    wait (res_count >= res_total);
    if (act_count != act_total || wgt_count != wgt_total) begin
      fail($sformatf("job %s ended with %0d of %0d activation and %0d of %0d weight beats taken",
                     case_name, act_count, act_total, wgt_count, wgt_total));
    end
  endtask

  // poll CONTROL until the job has ended, then check STATUS
  task automatic close_job();
    logic [31:0] value;
    int tries;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_CONTROL, value, tries);
      polls++;
      if (polls > 50) fatal($sformatf("CONTROL still reads %h after job %s", value, case_name));
    end while (value[0]);
    if (value !== 32'h0) fail($sformatf("CONTROL reads %h after the job", value));
    expect_register(ADDR_STATUS, {16'(res_total / 16), 16'h0}, "STATUS after the job");
    job_open = 1'b0;
    $display("[%0d] job %s done, %0d result beats checked", cycle, case_name, res_total);
  endtask

  task automatic run_job(input string name, input int windows);
    open_job(name, windows);
    configure_job();
    wait_results();
    close_job();
  endtask

  function automatic longint job_cycle_budget();
    return 20000 + longint'(res_total) / 16 * 4000;
  endfunction

  // mean spacing of the first beats of consecutive channels, without the first spacing
  function automatic real channel_spacing();
    int channels;
    channels = res_total / 16;
    if (channels < 3) return 0.0;
    return real'(channel_cycle[channels - 1] - channel_cycle[1]) / real'(channels - 2);
  endfunction

  function automatic string figure_text(input real value);
    if (value == real'(longint'(value))) return $sformatf("%0d", longint'(value));
    return $sformatf("%0.2f", value);
  endfunction

  // resets

  task automatic abort_job();
    job_number++;
    job_open = 1'b0;
    start_sent = 1'b0;
  endtask

  // offer junk beats so that any acceptance during and after the reset shows
  task automatic offer_junk();
    act_data = {draw(STREAM_MAIN), draw(STREAM_MAIN), draw(STREAM_MAIN), draw(STREAM_MAIN)};
    wgt_data = {draw(STREAM_MAIN), draw(STREAM_MAIN), draw(STREAM_MAIN), draw(STREAM_MAIN)};
    act_valid = 1'b1;
    wgt_valid = 1'b1;
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    abort_job();
  endtask

  task automatic initial_reset();
    phase("reset", 2000);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CLK_CYCLES + 25) @(negedge clk);
    #(draw_range(STREAM_MAIN, 1, 9000) / 1000.0);
    ring_rst_n = 1'b1;
    #(draw_range(STREAM_MAIN, 1, 9000) / 1000.0);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    repeat (10) @(negedge clk);
  endtask

  task automatic finish_bench();
    @(negedge clk);
    report_stray();
    $display("[%0d] %0d ring beats checked", cycle, ring_beats_checked);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // workload

  task automatic test_workload();
    real spacing_7x7;
    real spacing_5x5;
    full_rate();

    load_case("w7");
    phase("workload w7", job_cycle_budget());
    run_job("w7", 0);
    spacing_7x7 = channel_spacing();

    load_case("w5");
    phase("workload w5", job_cycle_budget());
    run_job("w5", 0);
    spacing_5x5 = channel_spacing();

    $display("FIGURE channel_cycles_7x7 %s", figure_text(spacing_7x7));
    $display("FIGURE channel_cycles_5x5 %s", figure_text(spacing_5x5));
    $display("FIGURE multipliers 6");
  endtask

  // stalls

  task automatic test_stalls();
    case (seed)
      1: begin
        // moderate gaps everywhere, some long result pauses
        random_traffic(30, 8, 40, 6, 25, 3, 50, 400);
        phase("stalls s7", 60000);
        run_job("s7", 0);
        random_traffic(50, 3, 20, 12, 40, 2, 100, 900);
        phase("stalls k1", 60000);
        run_job("k1", 0);
        random_traffic(20, 3, 50, 3, 30, 5, 20, 120);
        phase("stalls r1", 60000);
        run_job("r1", 4);
      end
      2: begin
        // weights trickle, so that the reader keeps catching the writer
        random_traffic(10, 4, 85, 10, 10, 1, 500, 1500);
        phase("stalls s5", 80000);
        run_job("s5", 0);
        random_traffic(10, 2, 70, 4, 5, 1, 300, 1200);
        phase("stalls s7", 80000);
        run_job("s7", 0);
        random_traffic(5, 2, 90, 6, 10, 0, 0, 0);
        phase("stalls f1", 80000);
        run_job("f1", 0);
      end
      default: begin
        // bursts with long gaps and a toggling result sink
        random_traffic(15, 100, 25, 30, 50, 2, 20, 200);
        kernel_gap_percent = 50;
        kernel_gap_max = 300;
        phase("stalls k1", 80000);
        run_job("k1", 0);
        random_traffic(60, 2, 60, 2, 60, 0, 0, 0);
        phase("stalls s5", 80000);
        run_job("s5", 0);
        random_traffic(10, 20, 40, 8, 35, 1, 100, 700);
        phase("stalls w5", 80000);
        run_job("w5", 0);
      end
    endcase
  endtask

  // throughput floor

  task automatic test_floor();
    real spacing;
    full_rate();
    load_case("f1");
    phase("floor f1", job_cycle_budget());
    run_job("f1", 0);
    spacing = channel_spacing();
    $display("FIGURE channel_cycles_5x5_c1 %s", figure_text(spacing));
    if (spacing < 32.0) begin
      fail($sformatf("5x5 channels with C = 1 are %s cycles apart, below the 32-cycle floor",
                     figure_text(spacing)));
    end
  endtask

  // long job, in a bench run of its own because it takes about 790,000 cycles

  task automatic test_long();
    // run the smallest layer past 16,384 windows, repeating m1's three windows
    full_rate();
    load_case("m1");
    print_channels = 1'b0;
    phase($sformatf("long job m1, %0d windows", LONG_WINDOWS), 20000 + LONG_CYCLES_PER_WINDOW * LONG_WINDOWS);
    open_job("m1", LONG_WINDOWS);
    configure_job();
    for (int window = LONG_REPORT_WINDOWS; window < LONG_WINDOWS; window += LONG_REPORT_WINDOWS) begin
      wait (res_count >= 16 * window * case_kernels);
      $display("[%0d] m1: %0d of %0d windows received", cycle, window, LONG_WINDOWS);
    end
    wait_results();
    close_job();

    // offer a beat on both input streams, which must not be taken after the job
    offer_junk();
    repeat (20) @(negedge clk);
    act_valid = 1'b0;
    wgt_valid = 1'b0;
  endtask

  // exact requantization

  // Run e5 at full rate and then with gaps. Its sums stay small and its gains keep every bit of
  // Y, whereas the other cases fit the shift to large sums and show only the top bits of Y.
  task automatic test_exact();
    full_rate();
    phase("exact e5", 20000);
    run_job("e5", 0);

    random_traffic(30, 6, 40, 6, 30, 4, 20, 200);
    phase("exact e5 with gaps", 40000);
    run_job("e5", 0);
  endtask

  // drain

  task automatic test_drain();
    full_rate();

    // a user that waits for every result of a window
    act_gate = GATE_WINDOW;
    wgt_gate = GATE_WINDOW;
    phase("drain by window s7", 40000);
    run_job("s7", 0);

    // a user that waits for every output channel before the next kernel
    act_gate = GATE_NONE;
    wgt_gate = GATE_KERNEL;
    phase("drain by kernel s5", 40000);
    run_job("s5", 0);

    // both, with one channel per window
    act_gate = GATE_WINDOW;
    wgt_gate = GATE_KERNEL;
    phase("drain by window and kernel k1", 40000);
    run_job("k1", 0);
  endtask

  // backpressure

  task automatic test_backpressure();
    full_rate();
    sink_mode = SINK_PHASED;
    wgt_gate = GATE_LAG;
    kernel_gap_percent = 60;
    kernel_gap_max = 180;
    phased_channels = 0;
    phase("backpressure s7", 80000);
    run_job("s7", 6);
    phase("backpressure s5", 80000);
    run_job("s5", 6);
    phase("backpressure f1", 80000);
    run_job("f1", 0);
    $display("[%0d] %0d result pauses placed", cycle, phased_channels);
  endtask

  // register ring

  // drive beats back to back and collect what leaves one cycle after each
  logic [31:0] burst_in [16];
  logic [31:0] burst_out [16];
  bit burst_out_valid [16];

  task automatic ring_burst(input int beats);
    @(negedge ring_clk);
    for (int index = 0; index <= beats; index++) begin
      if (index > 0) begin
        burst_out[index - 1] = ring_out_data;
        burst_out_valid[index - 1] = ring_out_valid;
      end
      if (index < beats) begin
        ring_in_valid = 1'b1;
        ring_in_data = burst_in[index];
        @(negedge ring_clk);
      end else begin
        ring_in_valid = 1'b0;
      end
    end
  endtask

  task automatic expect_status(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                               input logic [1:0] expected, input string what);
    logic [1:0] status;
    logic [31:0] reply;
    bit complete;
    ring_request(kind, address, data, 1'b0, status, reply, complete);
    if (!complete) begin
      fail($sformatf("%s: no response", what));
    end else if (status != expected) begin
      fail($sformatf("%s: status %0d, expected %0d", what, status, expected));
    end
  endtask

  task automatic test_ring();
    logic [1:0] status;
    logic [31:0] value;
    bit complete;
    bit seen;
    int tries;
    logic [31:0] layer_next;

    phase("ring identity and reset values", 20000);
    wait_ring_idle(seen);
    ring_request(KIND_READ, ADDR_ID, 32'h0, 1'b0, status, value, complete);
    if (!complete || status != STATUS_DONE || value !== ID_VALUE) begin
      fail($sformatf("ID read: status %0d, value %h", status, value));
    end
    expect_register(ADDR_RING_STATUS, 32'h0, "RING_STATUS at rest");
    expect_register(ADDR_LAYER, 32'h0, "LAYER reset value");
    expect_register(ADDR_WINDOWS, 32'h0, "WINDOWS reset value");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL reset value");
    expect_register(ADDR_STATUS, 32'h0, "STATUS reset value");

    // a first read is busy while it is pending, then done with the data
    phase("ring busy and repeat", 20000);
    wait_ring_idle(seen);
    expect_status(KIND_READ, ADDR_WINDOWS, 32'h0, STATUS_BUSY, "first read of WINDOWS");
    ring_request(KIND_READ, ADDR_RING_STATUS, 32'h0, 1'b0, status, value, complete);
    if (!complete || status != STATUS_DONE || value[1] !== 1'b1) begin
      fail($sformatf("RING_STATUS reads %h right after a core read, expected the pending bit", value));
    end
    wait_ring_idle(seen);
    ring_request(KIND_READ, ADDR_WINDOWS, 32'h0, 1'b0, status, value, complete);
    if (!complete || status != STATUS_DONE || value !== 32'h0) begin
      fail($sformatf("held WINDOWS read: status %0d, value %h", status, value));
    end
    expect_status(KIND_READ, ADDR_WINDOWS, 32'h0, STATUS_BUSY, "read after the held data was taken");
    reg_read(ADDR_WINDOWS, value, tries);
    $display("[%0d] core register read took %0d frames", cycle, tries);

    // a write to an address whose read data is held is done, drops the data and takes effect
    expect_status(KIND_READ, ADDR_WINDOWS, 32'h0, STATUS_BUSY, "read of WINDOWS to hold its data");
    wait_ring_idle(seen);
    expect_status(KIND_WRITE, ADDR_WINDOWS, 32'h0000_0055, STATUS_DONE, "write over held WINDOWS data");
    wait_ring_idle(seen);
    expect_status(KIND_READ, ADDR_WINDOWS, 32'h0, STATUS_BUSY, "read after a write dropped the held data");
    reg_read(ADDR_WINDOWS, value, tries);
    if (value !== 32'h0000_0055) begin
      fail($sformatf("WINDOWS reads %h after a write over held data, expected 00000055", value));
    end

    // unlisted bits read as zero
    phase("ring register write and read", 20000);
    reg_write(ADDR_LAYER, 32'hFFFF_FFFF);
    expect_register(ADDR_LAYER, LAYER_MASK, "LAYER all ones");
    reg_write(ADDR_LAYER, 32'h5A5A_2C61);
    expect_register(ADDR_LAYER, 32'h5A5A_2C61 & LAYER_MASK, "LAYER pattern");
    reg_write(ADDR_WINDOWS, 32'hFFFF_FFFF);
    expect_register(ADDR_WINDOWS, WINDOWS_MASK, "WINDOWS all ones");
    reg_write(ADDR_WINDOWS, 32'hA5A5_1234);
    expect_register(ADDR_WINDOWS, 32'h0000_1234, "WINDOWS pattern");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL without start");

    // read-only registers and missing addresses
    phase("ring read-only and missing registers", 20000);
    wait_ring_idle(seen);
    expect_status(KIND_WRITE, ADDR_ID, 32'h0, STATUS_DONE, "write to ID");
    wait_ring_idle(seen);
    expect_status(KIND_WRITE, ADDR_RING_STATUS, 32'hFFFF_FFFF, STATUS_DONE, "write to RING_STATUS");
    wait_ring_idle(seen);
    expect_status(KIND_WRITE, ADDR_STATUS, 32'hFFFF_FFFF, STATUS_DONE, "write to STATUS");
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
    wait_ring_idle(seen);
    expect_register(ADDR_RING_STATUS, 32'h0, "RING_STATUS after a write");
    expect_status(KIND_READ, 8'h02, 32'h0, STATUS_NO_REGISTER, "read of 0x02");
    expect_status(KIND_WRITE, 8'h07, 32'h1, STATUS_NO_REGISTER, "write to 0x07");
    expect_status(KIND_READ, 8'h0C, 32'h0, STATUS_NO_REGISTER, "read of 0x0C");
    expect_status(KIND_WRITE, 8'h88, 32'h1, STATUS_NO_REGISTER, "write to 0x88");
    expect_status(KIND_READ, 8'hFF, 32'h0, STATUS_NO_REGISTER, "read of 0xFF");
    expect_register(ADDR_LAYER, 32'h5A5A_2C61 & LAYER_MASK, "LAYER after missing writes");

    // forwarding, passing and back-to-back frames
    phase("ring forwarding and back-to-back frames", 20000);
    wait_ring_idle(seen);
    burst_in[0] = {KIND_WRITE, 6'd1, 2'd0, 14'h2A5A, ADDR_LAYER};
    burst_in[1] = 32'h0000_0F01;
    burst_in[2] = {KIND_READ, 6'd63, 2'd3, 14'h3FFF, ADDR_STATUS};
    burst_in[3] = 32'hDEAD_BEEF;
    burst_in[4] = {KIND_RESPONSE, 6'd5, STATUS_BUSY, 14'h1555, ADDR_LAYER};
    burst_in[5] = 32'h1234_5678;
    burst_in[6] = {KIND_RESERVED, 6'd0, 2'd2, 14'h0F0F, ADDR_WINDOWS};
    burst_in[7] = 32'hCAFE_F00D;
    burst_in[8] = {KIND_READ, 6'd0, 2'd0, 14'h1A5B, ADDR_ID};
    burst_in[9] = 32'h0BAD_0BAD;
    burst_in[10] = {KIND_WRITE, 6'd0, 2'd0, 14'h0, ADDR_LAYER};
    burst_in[11] = 32'h0000_0331;
    burst_in[12] = {KIND_WRITE, 6'd0, 2'd0, 14'h0, ADDR_LAYER};
    burst_in[13] = 32'h0000_0F71;
    burst_in[14] = {KIND_RESPONSE, 6'd0, STATUS_DONE, 14'h0, ADDR_WINDOWS};
    burst_in[15] = 32'h0000_0007;
    ring_burst(16);
    for (int index = 0; index < 16; index++) begin
      if (!burst_out_valid[index]) fail($sformatf("back-to-back beat %0d did not leave", index));
    end
    if (burst_out[8][23:22] != STATUS_DONE || burst_out[9] !== ID_VALUE) begin
      fail($sformatf("back-to-back ID read answered %h %h", burst_out[8], burst_out[9]));
    end
    if (burst_out[10][23:22] != STATUS_DONE) begin
      fail($sformatf("back-to-back LAYER write answered %h", burst_out[10]));
    end
    if (burst_out[12][23:22] != STATUS_BUSY) begin
      fail($sformatf("LAYER write while another is pending answered %h, expected busy", burst_out[12]));
    end
    expect_register(ADDR_LAYER, 32'h0000_0331, "LAYER after forwarded, passed and busy writes");
    expect_register(ADDR_WINDOWS, 32'h0000_1234, "WINDOWS after a passed response");

    // run a job with WINDOWS at 0, which counts as one window, held by the sink after one channel
    phase("ring job r1", 60000);
    full_rate();
    sink_mode = SINK_LIMIT;
    sink_limit = 16;
    open_job("r1", 0);
    reg_write(ADDR_LAYER, layer_value());
    reg_write(ADDR_WINDOWS, 32'h0);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL before the start");
    expect_register(ADDR_STATUS, 32'h0, "STATUS before the start");
    write_start();

    // registers while the job runs
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL while the job runs");
    wait (res_count == 16);
    repeat (40) @(negedge clk);
    expect_register(ADDR_STATUS, 32'h0001_0001, "STATUS after one channel");

    // a second start has no effect, new settings apply to the next job
    reg_write(ADDR_CONTROL, 32'h1);
    load_case("k1");
    layer_next = layer_value();
    load_case("r1");
    reg_write(ADDR_LAYER, layer_next);
    reg_write(ADDR_WINDOWS, 32'h3);
    expect_register(ADDR_STATUS, 32'h0001_0001, "STATUS after a second start");
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after a second start");
    sink_mode = SINK_ALWAYS;
    wait_results();
    close_job();
    expect_register(ADDR_LAYER, layer_next, "LAYER written during the job");
    expect_register(ADDR_WINDOWS, 32'h3, "WINDOWS written during the job");

    // start the next job with the settings written during the last one
    phase("ring job k1", 60000);
    full_rate();
    open_job("k1", 0);
    write_start();
    wait_results();
    close_job();
  endtask

  // ring answers

  task automatic expect_burst_beat(input int index, input logic [31:0] expected, input string what);
    if (!burst_out_valid[index]) begin
      fail($sformatf("%s: no beat left the ring", what));
    end else if (burst_out[index] !== expected) begin
      fail($sformatf("%s: %h, expected %h", what, burst_out[index], expected));
    end
  endtask

  task automatic show_burst(input int beats, input string what);
    string text;
    text = "";
    for (int index = 0; index < beats; index++) begin
      text = {text, $sformatf(" %h", burst_out[index])};
    end
    $display("[%0d] %s answered%s", cycle, what, text);
  endtask

  task automatic test_ring_answers();
    logic [1:0] status;
    logic [31:0] value;
    bit complete;
    bit seen;
    int tries;
    real release_time;

    // write to an unlisted address
    phase("ring_answers: write to 0x02", 20000);
    reg_write(ADDR_WINDOWS, 32'h0000_0033);
    wait_ring_idle(seen);
    burst_in[0] = 32'h0000_0002;
    burst_in[1] = 32'h610C_CD0A;
    ring_burst(2);
    show_burst(2, "write to 0x02");
    expect_burst_beat(0, 32'h8080_0002, "write to 0x02, response header");
    expect_burst_beat(1, 32'h0000_0000, "write to 0x02 answered status 2, data beat");

    // write while another write is pending
    phase("ring_answers: write while a write is pending", 20000);
    wait_ring_idle(seen);
    burst_in[0] = 32'h0000_0008;
    burst_in[1] = 32'h0000_0010;
    burst_in[2] = 32'h0000_0009;
    burst_in[3] = 32'h0000_0077;
    ring_burst(4);
    show_burst(4, "LAYER write, then WINDOWS write");
    expect_burst_beat(0, 32'h8000_0008, "LAYER write, response header");
    expect_burst_beat(1, 32'h0000_0010, "LAYER write answered done, data beat");
    expect_burst_beat(2, 32'h8040_0009, "WINDOWS write while LAYER is pending, response header");
    expect_burst_beat(3, 32'h0000_0000, "WINDOWS write answered busy, data beat");
    expect_register(ADDR_LAYER, 32'h0000_0010, "LAYER after its write answered done");
    expect_register(ADDR_WINDOWS, 32'h0000_0033, "WINDOWS after its write answered busy");

    // reads with a non-zero data beat, answered status 2, busy for nothing held, busy for pending
    phase("ring_answers: reads answered busy and status 2", 20000);
    wait_ring_idle(seen);
    burst_in[0] = {KIND_READ, 6'd0, 2'd0, 14'd0, 8'h02};
    burst_in[1] = 32'hFFFF_FFFF;
    burst_in[2] = {KIND_READ, 6'd0, 2'd0, 14'd0, ADDR_WINDOWS};
    burst_in[3] = 32'hA5A5_A5A5;
    burst_in[4] = {KIND_READ, 6'd0, 2'd0, 14'd0, ADDR_LAYER};
    burst_in[5] = 32'h5A5A_5A5A;
    ring_burst(6);
    show_burst(6, "reads of 0x02, WINDOWS and LAYER");
    expect_burst_beat(0, 32'h8080_0002, "read of 0x02, response header");
    expect_burst_beat(1, 32'h0000_0000, "read of 0x02 answered status 2, data beat");
    expect_burst_beat(2, 32'h8040_0009, "first read of WINDOWS, response header");
    expect_burst_beat(3, 32'h0000_0000, "first read of WINDOWS answered busy, data beat");
    expect_burst_beat(4, 32'h8040_0008, "read of LAYER while WINDOWS is pending, response header");
    expect_burst_beat(5, 32'h0000_0000, "read of LAYER answered busy, data beat");
    reg_read(ADDR_WINDOWS, value, tries);
    if (value !== 32'h0000_0033) fail($sformatf("WINDOWS reads %h, expected 00000033", value));

    // write and read while the core is in reset
    phase("ring_answers: accesses during a core reset", 20000);
    wait_ring_idle(seen);
    assert_core_reset();
    release_time = $realtime + reset_length_ns;
    tries = 0;
    do begin
      ring_request(KIND_READ, ADDR_RING_STATUS, 32'h0, 1'b0, status, value, complete);
      tries++;
      if (tries > RING_TRIES) fatal("RING_STATUS never showed the core in reset");
    end while (!(complete && value[0]));
    burst_in[0] = 32'h0000_0009;
    burst_in[1] = 32'h0000_ABCD;
    burst_in[2] = {KIND_READ, 6'd0, 2'd0, 14'd0, ADDR_LAYER};
    burst_in[3] = 32'hFFFF_FFFF;
    ring_burst(4);
    show_burst(4, "WINDOWS write and LAYER read during the core reset");
    expect_burst_beat(0, 32'h8040_0009, "WINDOWS write during the core reset, response header");
    expect_burst_beat(1, 32'h0000_0000, "WINDOWS write answered busy during the core reset, data beat");
    expect_burst_beat(2, 32'h8040_0008, "LAYER read during the core reset, response header");
    expect_burst_beat(3, 32'h0000_0000, "LAYER read answered busy during the core reset, data beat");
    if ($realtime < release_time) #(release_time - $realtime);
    rst_n = 1'b1;
    wait_ring_idle(seen);
    expect_register(ADDR_WINDOWS, 32'h0, "WINDOWS after the core reset");
    expect_register(ADDR_LAYER, 32'h0, "LAYER after the core reset");
  endtask

  // held read data

  function automatic string register_name(input logic [7:0] address);
    case (address)
      ADDR_LAYER: return "LAYER";
      ADDR_WINDOWS: return "WINDOWS";
      ADDR_CONTROL: return "CONTROL";
      ADDR_STATUS: return "STATUS";
      default: return $sformatf("register %h", address);
    endcase
  endfunction

  function automatic string status_name(input logic [1:0] status);
    case (status)
      STATUS_DONE: return "done";
      STATUS_BUSY: return "busy";
      STATUS_NO_REGISTER: return "no such register";
      default: return "reserved status";
    endcase
  endfunction

  // one read followed by idle ring cycles
  task automatic spaced_read(input logic [7:0] address, output logic [1:0] status, output logic [31:0] value);
    bit complete;
    ring_request(KIND_READ, address, 32'h0, 1'b0, status, value, complete);
    if (!complete) fail($sformatf("read of %s lost on the ring", register_name(address)));
    repeat (RING_GAP_CYCLES) @(negedge ring_clk);
  endtask

  // read registers in turn, each until it is answered done, and check the round of each answer
  task automatic read_in_turn(input logic [7:0] addresses [3], input logic [31:0] expected [3], input int count);
    bit answered [3];
    logic [1:0] status;
    logic [31:0] value;
    string names;
    int left;
    int round;

    names = register_name(addresses[0]);
    for (int index = 1; index < count; index++) begin
      names = {names, index == count - 1 ? " and " : ", ", register_name(addresses[index])};
    end
    answered = '{1'b0, 1'b0, 1'b0};
    left = count;
    round = 0;
    while (round < HELD_ROUNDS && left > 0) begin
      round++;
      for (int index = 0; index < count; index++) begin
        if (answered[index]) continue;
        spaced_read(addresses[index], status, value);
        $display("[%0d] round %0d: %s read answered %s, data %h", cycle, round, register_name(addresses[index]),
                 status_name(status), value);
        if (status == STATUS_DONE) begin
          answered[index] = 1'b1;
          left--;
          if (round == 1) begin
            fail($sformatf("first read of %s answered done with nothing held", register_name(addresses[index])));
          end
          if (value !== expected[index]) begin
            fail($sformatf("%s reads %h, expected %h", register_name(addresses[index]), value, expected[index]));
          end
        end else if (status != STATUS_BUSY) begin
          fail($sformatf("read of %s answered with status %0d", register_name(addresses[index]), status));
        end else if (round == 2) begin
          fail($sformatf("second read of %s answered busy: its data, held since round 1, was dropped by a read of another register",
                         register_name(addresses[index])));
        end
      end
    end
    if (left > 0) begin
      fail($sformatf("%s read in turn: %0d not answered done in %0d rounds, so a user polling them never finishes",
                     names, left, HELD_ROUNDS));
    end
  endtask

  task automatic test_ring_held();
    logic [7:0] addresses [3];
    logic [31:0] expected [3];
    logic [1:0] status;
    logic [31:0] value;
    bit seen;
    int tries;

    // learn STATUS by reading it alone, then set LAYER and WINDOWS
    phase("ring_held: set up", 20000);
    wait_ring_idle(seen);
    addresses = '{ADDR_LAYER, ADDR_STATUS, ADDR_WINDOWS};
    reg_read(ADDR_STATUS, expected[1], tries);
    expected[0] = 32'h0000_5551;
    expected[2] = 32'h0000_00A7;
    reg_write(ADDR_LAYER, expected[0]);
    reg_write(ADDR_WINDOWS, expected[2]);
    wait_ring_idle(seen);
    $display("[%0d] LAYER written %h, WINDOWS written %h, STATUS reads %h", cycle, expected[0], expected[2],
             expected[1]);

    // two registers in turn, then three
    phase("ring_held: LAYER and STATUS read in turn", 20000);
    read_in_turn(addresses, expected, 2);
    phase("ring_held: LAYER, STATUS and WINDOWS read in turn", 20000);
    wait_ring_idle(seen);
    read_in_turn(addresses, expected, 3);

    // held LAYER data survives a write to WINDOWS and a read of ID
    phase("ring_held: held data across other accesses", 20000);
    wait_ring_idle(seen);
    spaced_read(ADDR_LAYER, status, value);
    if (status != STATUS_BUSY) fail($sformatf("read of LAYER to hold its data answered %s", status_name(status)));
    expect_status(KIND_WRITE, ADDR_WINDOWS, 32'h0000_0021, STATUS_DONE, "write to WINDOWS with LAYER held");
    repeat (RING_GAP_CYCLES) @(negedge ring_clk);
    expect_status(KIND_READ, ADDR_ID, 32'h0, STATUS_DONE, "read of ID with LAYER held");
    spaced_read(ADDR_LAYER, status, value);
    $display("[%0d] LAYER read after a WINDOWS write and an ID read answered %s, data %h", cycle,
             status_name(status), value);
    if (status != STATUS_DONE || value !== expected[0]) begin
      fail($sformatf("LAYER read after a write to WINDOWS and a read of ID: %s, data %h, expected done with %h",
                     status_name(status), value, expected[0]));
    end

    // held data is dropped once read
    spaced_read(ADDR_LAYER, status, value);
    if (status != STATUS_BUSY) begin
      fail($sformatf("LAYER read after its held data was taken answered %s, expected busy", status_name(status)));
    end
    reg_read(ADDR_LAYER, value, tries);
    if (value !== expected[0]) fail($sformatf("LAYER reads %h, expected %h", value, expected[0]));
    expect_register(ADDR_WINDOWS, 32'h0000_0021, "WINDOWS written with LAYER held");
  endtask

  // weight stream across job ends

  // beats offered back to back, whichever job is running
  logic [127:0] weight_queue [$];
  bit weight_source_on = 1'b0;
  int weight_source_taken = 0;

  task automatic weight_source();
    wgt_valid = 1'b0;
    while (weight_source_on) begin
      @(negedge clk);
      if (wgt_valid && wgt_fire) begin
        void'(weight_queue.pop_front());
        weight_source_taken++;
      end
      if (weight_source_on && weight_queue.size() > 0) begin
        wgt_data = weight_queue[0];
        wgt_valid = 1'b1;
      end else begin
        wgt_valid = 1'b0;
      end
    end
  endtask

  // beats of the next job taken before its start
  task automatic check_next_waiting(input int own_beats);
    int early;
    early = weight_source_taken - own_beats;
    $display("[%0d] weight_end: %s done, %0d beats of the next job taken before its start", cycle, case_name,
             early);
    if (early != 0) begin
      fail($sformatf("weight_end: %s took %0d beats of the next job after its own kernels (wgt_ready high once the job's kernels were taken or after the job), so they are lost",
                     case_name, early));
    end
  endtask

  task automatic test_weight_end();
    logic [127:0] r1_beats [42];
    logic [127:0] f1_beats [22];
    logic [127:0] k1_beats [135];
    logic [31:0] k1_layer;
    longint end_cycle;
    longint start_cycle;

    // take the kernels of r1, k1 and the first two of f1
    load_case("f1");
    foreach (f1_beats[beat]) f1_beats[beat] = wgt_memory[beat];
    load_case("k1");
    foreach (k1_beats[beat]) k1_beats[beat] = wgt_memory[beat];
    k1_layer = layer_value();
    load_case("r1");
    foreach (r1_beats[beat]) r1_beats[beat] = wgt_memory[beat];

    full_rate();
    weight_queue.delete();
    weight_source_taken = 0;
    weight_source_on = 1'b1;
    fork
      weight_source();
    join_none

    // r1, with the next job's kernels offered right after its own
    phase("weight_end: r1 with f1's kernels behind its own", 20000);
    foreach (r1_beats[beat]) weight_queue.push_back(r1_beats[beat]);
    foreach (f1_beats[beat]) weight_queue.push_back(f1_beats[beat]);
    open_job("r1", 1, 0, 1'b0);
    configure_job();
    wait (wgt_count == wgt_total);
    $display("[%0d] weight_end: r1's 42 weight beats taken, f1's 22 offered from the next cycle", cycle);
    wait_results();
    close_job();
    check_next_waiting(42);

    // f1 cut to K = 2, started with its kernels waiting at the port
    phase("weight_end: f1 (K 2) started with its kernels waiting", 20000);
    open_job("f1", 1, 2, 1'b0);
    configure_job();
    wait (wgt_count == wgt_total);
    $display("[%0d] weight_end: f1's 22 weight beats taken after its start, k1's 135 offered next", cycle);
    foreach (k1_beats[beat]) weight_queue.push_back(k1_beats[beat]);

    // settings for the next job, written during this one
    reg_write(ADDR_LAYER, k1_layer);
    reg_write(ADDR_WINDOWS, 32'h3);
    wait_results();
    end_cycle = cycle;

    // start k1 at once, its kernels already waiting, then offer r1's behind its three windows
    phase("weight_end: k1 (W 3) started right after f1's end", 30000);
    open_job("k1", 3, 0, 1'b0);
    fork
      begin
        wait (act_count > 0 || wgt_count > 0);
        start_cycle = cycle;
      end
    join_none
    write_start();
    wait (wgt_count == wgt_total);
    @(negedge clk);
    $display("[%0d] weight_end: k1's first beat taken %0d cycles after f1's last result beat", cycle,
             start_cycle - end_cycle);
    $display("[%0d] weight_end: k1's 135 weight beats taken, r1's 42 offered from the next cycle", cycle);
    if (weight_source_taken != 199) begin
      fail($sformatf("weight_end: %0d beats of k1 taken before its start, in f1's last cycles or between the jobs",
                     weight_source_taken - 199));
    end
    foreach (r1_beats[beat]) weight_queue.push_back(r1_beats[beat]);
    wait_results();
    close_job();
    check_next_waiting(199);

    // r1 takes its kernels from the port
    phase("weight_end: r1 started with its kernels waiting", 20000);
    open_job("r1", 1, 0, 1'b0);
    configure_job();
    wait_results();
    close_job();

    // stop the source
    weight_source_on = 1'b0;
    repeat (2) @(negedge clk);
    if (weight_queue.size() != 0 || weight_source_taken != 241) begin
      fail($sformatf("weight_end: %0d of 241 weight beats taken, %0d left at the port", weight_source_taken,
                     weight_queue.size()));
    end
  endtask

  // reset runs

  // first access after a ring reset, taken at the third edge after the release, when the
  // synchronized reset has ended as it began: two edges after the port
  task automatic access_after_ring_reset(input int iteration, input bit write_allowed);
    logic [1:0] status;
    logic [31:0] reply;
    bit complete;
    logic [31:0] value;
    int tries;
    repeat (2) @(posedge ring_clk);
    case (write_allowed ? iteration % 3 : iteration % 2)
      0: begin
        ring_request(KIND_READ, ADDR_ID, 32'h0, 1'b0, status, reply, complete);
        if (!complete || status != STATUS_DONE || reply !== ID_VALUE) begin
          fail($sformatf("ID read in the first cycle after the ring reset: status %0d, value %h", status, reply));
        end
      end
      1: begin
        ring_request(KIND_READ, ADDR_RING_STATUS, 32'h0, 1'b0, status, reply, complete);
        if (!complete || status != STATUS_DONE || (rst_n && reply !== 32'h0)) begin
          fail($sformatf("RING_STATUS read in the first cycle after the ring reset: status %0d, value %h",
                         status, reply));
        end
      end
      default: begin
        value = 32'h0000_0700 + iteration;
        ring_request(KIND_WRITE, ADDR_WINDOWS, value, 1'b0, status, reply, complete);
        if (!complete || (rst_n && status != STATUS_DONE)) begin
          fail($sformatf("WINDOWS write in the first cycle after the ring reset: status %0d", status));
        end else if (status == STATUS_DONE) begin
          reg_read(ADDR_WINDOWS, reply, tries);
          if (reply !== value) begin
            fail($sformatf("WINDOWS reads %h after a write in the first cycle after the ring reset, expected %h",
                           reply, value));
          end
        end
      end
    endcase
  endtask

  // first access after a core reset, in the first ring cycle after the release
  task automatic access_after_core_reset(input int iteration);
    logic [1:0] status;
    logic [31:0] reply;
    bit complete;
    if (iteration % 2 == 0) begin
      ring_request(KIND_READ, ADDR_ID, 32'h0, 1'b1, status, reply, complete);
      if (!complete || status != STATUS_DONE || reply !== ID_VALUE) begin
        fail($sformatf("ID read right after the core reset: status %0d, value %h", status, reply));
      end
    end else begin
      // nothing is held after a reset, so a read is passed on and answered busy
      ring_request(KIND_READ, ADDR_LAYER, 32'h0, 1'b1, status, reply, complete);
      if (!complete || status != STATUS_BUSY) begin
        fail($sformatf("LAYER read right after the core reset: status %0d", status));
      end
    end
  endtask

  // one write or read crossing to the core, with the reset asserted at an offset from its header
  task automatic reset_during_access(input int kind, input int iteration, input real offset_ns,
                                     input real ring_delay_ns, input logic [1:0] access_kind,
                                     input logic [7:0] address, input logic [31:0] value,
                                     output bit core_reset_seen);
    int headers;
    real core_release;
    bit ring_in_use;
    core_reset_seen = 1'b0;
    headers = header_count;
    core_release = 0.0;
    ring_in_use = 1'b1;
    fork
      // the access in flight, then the ring during a core reset
      begin
        logic [1:0] status;
        logic [31:0] reply;
        bit complete;
        ring_request(access_kind, address, value, 1'b0, status, reply, complete);
        if (kind == RESET_CORE) begin
          wait (core_release != 0.0);
          while ($realtime + 4.0 * RING_PERIOD_NS < core_release) begin
            ring_request(KIND_READ, ADDR_RING_STATUS, 32'h0, 1'b0, status, reply, complete);
            if (complete && reply[0]) core_reset_seen = 1'b1;
          end
        end
        ring_in_use = 1'b0;
      end

      // the core reset
      if (kind != RESET_RING) begin
        wait (header_count != headers);
        #(offset_ns);
        assert_core_reset();
        core_release = $realtime + reset_length_ns;
        @(negedge clk);
        @(negedge clk);
        offer_junk();
        #(core_release - $realtime);
        rst_n = 1'b1;
        if (kind == RESET_CORE) begin
          if (ring_in_use) fail("bench: ring still busy at the core reset release");
          access_after_core_reset(iteration);
        end
      end

      // the ring reset
      if (kind != RESET_CORE) begin
        real ring_release;
        wait (header_count != headers);
        #(offset_ns + ring_delay_ns);
        ring_rst_n = 1'b0;
        ring_release = $realtime + reset_length_ns;

        // feed junk beats while the reset acts, none of which may leave
        repeat (2) @(negedge ring_clk);
        while ($realtime + 1.5 * RING_PERIOD_NS < ring_release) begin
          ring_in_valid = 1'b1;
          ring_in_data = draw(STREAM_RING);
          @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        #(ring_release - $realtime);
        ring_rst_n = 1'b1;
        wait (!ring_in_use);
        access_after_ring_reset(iteration, kind == RESET_RING);
      end
    join
  endtask

  // after a core reset: every register at its reset value, then r1 from the start
  task automatic check_after_core_reset(input int iteration, input bit core_reset_seen, input int kind);
    bit seen;
    wait_ring_idle(seen);
    if (kind == RESET_CORE && !core_reset_seen && !seen) begin
      fail("RING_STATUS never showed the core in reset");
    end
    expect_register(ADDR_WINDOWS, 32'h0, "WINDOWS after the core reset");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after the core reset");
    if (iteration % 4 == 0) begin
      expect_register(ADDR_LAYER, 32'h0, "LAYER after the core reset");
      expect_register(ADDR_STATUS, 32'h0, "STATUS after the core reset");
    end
    full_rate();
    print_channels = 1'b0;
    run_job("r1", 0);
  endtask

  task automatic test_reset_core_or_both(input int kind, input int points);
    real step;
    real offset;
    real ring_delay;
    bit seen;
    step = 64.0 / points;
    for (int iteration = 0; iteration < points; iteration++) begin
      offset = iteration * step + draw_range(STREAM_MAIN, 0, int'(step * 1000.0) - 1) / 1000.0;
      ring_delay = kind == RESET_BOTH ? draw_range(STREAM_MAIN, 0, 30000) / 1000.0 : 0.0;
      phase($sformatf("reset %0d of %0d at %0.3f ns into an access", iteration + 1, points, offset), 20000);

      // a random start: r1 or s5 with random gaps, cut at a random time
      random_traffic(20, 5, 20, 5, 20, 0, 0, 0);
      open_job(iteration % 3 == 1 ? "s5" : "r1", 0);
      configure_job();
      repeat (draw_range(STREAM_MAIN, 0, 400)) @(negedge clk);

      if (iteration % 4 == 3) begin
        reset_during_access(kind, iteration, offset, ring_delay, KIND_READ, ADDR_LAYER, 32'h0, seen);
      end else begin
        reset_during_access(kind, iteration, offset, ring_delay, KIND_WRITE, ADDR_WINDOWS,
                            32'h0000_0100 + iteration, seen);
      end
      check_after_core_reset(iteration, seen, kind);
    end
  endtask

  task automatic test_reset_ring(input int points);
    real step;
    real offset;
    bit seen;
    logic [31:0] layer_old;
    logic [31:0] layer_new;
    logic [31:0] first_read;
    logic [31:0] second_read;
    int tries;
    int iteration;
    int job_index;
    string cases [3];
    cases = '{"s7", "s5", "k1"};
    step = 64.0 / points;
    iteration = 0;
    job_index = 0;
    print_channels = 1'b0;

    // jobs run on while the ring node is reset under them
    while (iteration < points || job_index < 3) begin
      random_traffic(15, 4, 15, 4, 15, 0, 0, 0);
      phase($sformatf("ring resets during job %s", cases[job_index % 3]), 120000);
      open_job(cases[job_index % 3], 9);
      configure_job();
      expect_register(ADDR_LAYER, layer_value(), "LAYER of the running job");
      layer_old = layer_value();
      while (iteration < points && res_count < res_total - 32) begin
        offset = iteration * step + draw_range(STREAM_MAIN, 0, int'(step * 1000.0) - 1) / 1000.0;
        layer_new = (32'h0000_1231 + iteration * 32'h0000_0910) & LAYER_MASK;
        $display("[%0d] ring reset %0d of %0d at %0.3f ns into an access", cycle, iteration + 1, points, offset);
        reset_during_access(RESET_RING, iteration, offset, 0.0, KIND_WRITE, ADDR_LAYER, layer_new, seen);

        // the write before the reset took effect or not, but never later
        wait_ring_idle(seen);
        reg_read(ADDR_LAYER, first_read, tries);
        if (first_read !== layer_old && first_read !== layer_new) begin
          fail($sformatf("LAYER reads %h after a ring reset, expected %h or %h", first_read, layer_old,
                         layer_new));
        end
        repeat (60) @(negedge clk);
        reg_read(ADDR_LAYER, second_read, tries);
        if (second_read !== first_read) begin
          fail($sformatf("LAYER changed from %h to %h after the ring reset ended", first_read, second_read));
        end
        layer_old = second_read;
        iteration++;
      end
      wait_results();
      close_job();
      job_index++;
    end
  endtask

  // main

  task automatic run_test(input string name);
    $display("[%0d] test %s", cycle, name);
    case (name)
      "workload": test_workload();
      "stalls": test_stalls();
      "floor": test_floor();
      "long": test_long();
      "exact": test_exact();
      "drain": test_drain();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "ring_answers": test_ring_answers();
      "ring_held": test_ring_held();
      "weight_end": test_weight_end();
      "reset_core": test_reset_core_or_both(RESET_CORE, 40);
      "reset_ring": test_reset_ring(48);
      "reset_both": test_reset_core_or_both(RESET_BOTH, 32);
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int stream = 0; stream < 5; stream++) begin
      random_state[stream] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (stream + 1);
      if (random_state[stream] == 0) random_state[stream] = 1;
    end
    reset_length_ns = RESET_CLK_CYCLES * period_ns;
    if (reset_length_ns < RESET_MIN_NS) reset_length_ns = RESET_MIN_NS;
    $display("wce_tb: test %s, seed %0d, clk period %0.3f ns, resets held %0.3f ns", test_name, seed,
             period_ns, reset_length_ns);

    run_clocks();
    fork
      result_sink();
    join_none
    initial_reset();

    // run the listed tests in turn
    first = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        run_test(test_name.substr(first, index - 1));
        first = index + 1;
      end
    end
    finish_bench();
  end

endmodule
