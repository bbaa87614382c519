// Register ring node

module wce_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] acknowledge_data
);

  // frame fields
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_RING_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0B;
  localparam logic [31:0] ID_VALUE = 32'h5743_4501;

  // data beat sources
  localparam logic [2:0] SELECT_PASS = 3'd0;
  localparam logic [2:0] SELECT_ID = 3'd1;
  localparam logic [2:0] SELECT_RING_STATUS = 3'd2;
  localparam logic [2:0] SELECT_HELD = 3'd3;
  localparam logic [2:0] SELECT_ZERO = 3'd4;

  logic ring_reset_sync_n;
  logic ring_reset_late_n;
  logic logic_reset_n;
  logic core_reset_sync_n;
  logic acknowledge_sync;

  logic acknowledge_seen;
  logic frame_data_phase;
  logic frame_launch;
  logic [2:0] frame_select;
  logic [1:0] frame_register;
  logic [3:0] held_valid;
  logic [31:0] held_data [4];

  // synchronizers
  wce_sync u_sync_ring_reset (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_sync_n)
  );

  wce_sync u_sync_core_reset (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_reset_sync_n)
  );

  wce_sync u_sync_acknowledge (
    .clk (ring_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  // The port register is cleared by the synchronized reset and the frame logic one cycle
  // later, while both leave reset together so that a frame can follow the reset at once.
  assign logic_reset_n = ring_reset_sync_n | ring_reset_late_n;

  // Either reset clears this half of the crossing. A reset held for 7 ring_clk cycles has
  // cleared the request toggle by the fourth ring_clk edge after it falls (40 ns at most),
  // and u_sync_request passes the cleared value within three clk edges, while the core
  // half stays in reset for at least 70 ns. No toggle from before the reset can reach a
  // running core half, and the acknowledge toggle has the same margin the other way.
  logic crossing_run;
  assign crossing_run = logic_reset_n & core_reset_sync_n;

  // decode header
  logic [1:0] in_kind;
  logic [5:0] in_hop;
  logic [7:0] in_address;
  logic in_request;
  logic in_local;
  logic in_write;
  logic in_ring_register;
  logic in_core_register;
  logic pending;
  logic core_busy;
  logic held_hit;

  assign in_kind = ring_in_data[31:30];
  assign in_hop = ring_in_data[29:24];
  assign in_address = ring_in_data[7:0];
  assign in_request = (in_kind == KIND_WRITE) || (in_kind == KIND_READ);
  assign in_local = in_request && (in_hop == 6'd0);
  assign in_write = in_kind == KIND_WRITE;
  assign in_ring_register = (in_address == ADDRESS_ID) || (in_address == ADDRESS_RING_STATUS);
  assign in_core_register = in_address[7:2] == 6'b000010;
  assign pending = request_toggle ^ acknowledge_seen;
  assign core_busy = ~core_reset_sync_n | pending;
  assign held_hit = held_valid[in_address[1:0]];

  // answer local request
  logic [1:0] answer_status;
  logic [2:0] answer_select;
  logic answer_launch;
  logic answer_drop;

  always_comb begin
    answer_status = STATUS_DONE;
    answer_select = SELECT_PASS;
    answer_launch = 1'b0;
    answer_drop = 1'b0;
    if (in_ring_register) begin
      if (!in_write) begin
        answer_select = (in_address == ADDRESS_ID) ? SELECT_ID : SELECT_RING_STATUS;
      end
    end else if (in_write && in_address == ADDRESS_STATUS) begin
      answer_status = STATUS_DONE;
    end else if (in_core_register) begin
      if (core_busy) begin
        answer_status = STATUS_BUSY;
        answer_select = SELECT_ZERO;
      end else if (held_hit) begin
        answer_drop = 1'b1;
        answer_launch = in_write;
        answer_select = in_write ? SELECT_PASS : SELECT_HELD;
      end else if (in_write) begin
        answer_launch = 1'b1;
      end else begin
        answer_status = STATUS_BUSY;
        answer_launch = 1'b1;
        answer_select = SELECT_ZERO;
      end
    end else begin
      answer_status = STATUS_NO_REGISTER;
      answer_select = SELECT_ZERO;
    end
  end

  // build outgoing beat
  logic header_beat;
  logic data_beat;
  logic [31:0] out_header;
  logic [31:0] out_data;
  logic [31:0] out_beat;

  assign header_beat = ring_in_valid & ~frame_data_phase;
  assign data_beat = ring_in_valid & frame_data_phase;

  always_comb begin
    out_header = ring_in_data;
    if (in_local) begin
      out_header = {KIND_RESPONSE, 6'd0, answer_status, ring_in_data[21:0]};
    end else if (in_request) begin
      out_header = {in_kind, in_hop - 6'd1, ring_in_data[23:0]};
    end
  end

  always_comb begin
    case (frame_select)
      SELECT_ID: out_data = ID_VALUE;
      SELECT_RING_STATUS: out_data = {30'd0, pending, ~core_reset_sync_n};
      SELECT_HELD: out_data = held_data[frame_register];
      SELECT_ZERO: out_data = 32'd0;
      default: out_data = ring_in_data;
    endcase
  end

  assign out_beat = frame_data_phase ? out_data : out_header;

  // crossing events
  logic header_launch;
  logic data_launch;
  logic acknowledge_event;
  logic held_capture;

  assign header_launch = header_beat & in_local & answer_launch & crossing_run;
  assign data_launch = data_beat & frame_launch & crossing_run;
  assign acknowledge_event = acknowledge_sync ^ acknowledge_seen;
  assign held_capture = acknowledge_event & ~request_write & crossing_run;

  // control registers
  logic control_enable;
  logic control_clock;

  assign control_enable = ring_in_valid | ring_out_valid | acknowledge_event
                        | ~ring_reset_sync_n | ~ring_reset_late_n | ~core_reset_sync_n;

  wce_clock_gate u_gate_control (
    .clk     (ring_clk),
    .enable  (control_enable),
    .scan_en (scan_en),
    .gclk    (control_clock)
  );

  always_ff @(posedge control_clock) begin
    ring_reset_late_n <= ring_reset_sync_n;

    if (!ring_reset_sync_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end

    if (!logic_reset_n) begin
      frame_data_phase <= 1'b0;
      frame_launch <= 1'b0;
      frame_select <= SELECT_PASS;
      frame_register <= 2'd0;
    end else if (header_beat) begin
      frame_data_phase <= 1'b1;
      frame_launch <= header_launch;
      frame_select <= in_local ? answer_select : SELECT_PASS;
      frame_register <= in_address[1:0];
    end else if (data_beat) begin
      frame_data_phase <= 1'b0;
      frame_launch <= 1'b0;
    end

    if (!crossing_run) begin
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
      held_valid <= 4'd0;
    end else begin
      if (data_launch) begin
        request_toggle <= ~request_toggle;
      end
      acknowledge_seen <= acknowledge_sync;
      if (held_capture) begin
        held_valid[request_address[1:0]] <= 1'b1;
      end else if (header_beat && in_local && answer_drop) begin
        held_valid[in_address[1:0]] <= 1'b0;
      end
    end
  end

  // outgoing beat
  logic beat_clock;

  wce_clock_gate u_gate_beat (
    .clk     (ring_clk),
    .enable  (ring_in_valid),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    ring_out_data <= out_beat;
  end

  // request address and kind
  logic request_header_clock;

  wce_clock_gate u_gate_request_header (
    .clk     (ring_clk),
    .enable  (header_launch),
    .scan_en (scan_en),
    .gclk    (request_header_clock)
  );

  always_ff @(posedge request_header_clock) begin
    request_write <= in_write;
    request_address <= in_address;
  end

  // request data
  logic request_data_clock;

  wce_clock_gate u_gate_request_data (
    .clk     (ring_clk),
    .enable  (data_launch),
    .scan_en (scan_en),
    .gclk    (request_data_clock)
  );

  always_ff @(posedge request_data_clock) begin
    request_data <= ring_in_data;
  end

  // held read data, one entry for each core register
  logic [3:0] held_enable;

  assign held_enable = {4{held_capture}} & (4'b0001 << request_address[1:0]);

  for (genvar entry = 0; entry < 4; entry++) begin : g_held
    logic held_clock;

    wce_clock_gate u_gate_held (
      .clk     (ring_clk),
      .enable  (held_enable[entry]),
      .scan_en (scan_en),
      .gclk    (held_clock)
    );

    logic [31:0] entry_data;

    always_ff @(posedge held_clock) begin
      entry_data <= acknowledge_data;
    end

    assign held_data[entry] = entry_data;
  end

endmodule
