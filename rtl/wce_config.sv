// Job configuration registers

module wce_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        acknowledge_toggle,
  output logic [31:0] acknowledge_data,
  output logic        cfg_kernel7,
  output logic [3:0]  cfg_channels_m1,
  output logic [7:0]  cfg_outputs_m1,
  output logic [15:0] cfg_windows_m1,
  output logic        job_start,
  input  logic        job_running,
  input  logic [15:0] job_channels_sent
);

  localparam logic [7:0] ADDRESS_LAYER = 8'h08;
  localparam logic [7:0] ADDRESS_WINDOWS = 8'h09;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h0A;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0B;

  logic ring_reset_sync_n;
  logic request_sync;
  logic request_seen;
  logic [15:0] windows;

  // synchronizers
  wce_sync u_sync_ring_reset (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_reset_sync_n)
  );

  wce_sync u_sync_request (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  // Either reset clears this half of the crossing. The ring half has cleared its toggle
  // well before this half restarts, so u_sync_request never shows a request from before.
  logic crossing_run;
  logic request_event;

  assign crossing_run = rst_n & ring_reset_sync_n;
  assign request_event = (request_sync ^ request_seen) & crossing_run;

  // decode access
  logic write_layer;
  logic write_windows;
  logic write_start;

  assign write_layer = request_event & request_write & (request_address == ADDRESS_LAYER);
  assign write_windows = request_event & request_write & (request_address == ADDRESS_WINDOWS);
  assign write_start = request_event & request_write & (request_address == ADDRESS_CONTROL)
                     & request_data[0];

  // select read data
  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      ADDRESS_LAYER: read_value = {16'd0, cfg_outputs_m1, cfg_channels_m1, 3'd0, cfg_kernel7};
      ADDRESS_WINDOWS: read_value = {16'd0, windows};
      ADDRESS_CONTROL: read_value = {31'd0, job_running};
      ADDRESS_STATUS: read_value = {job_channels_sent, 15'd0, job_running};
      default: read_value = 32'd0;
    endcase
  end

  // crossing and job start
  logic control_enable;
  logic control_clock;

  assign control_enable = request_event | job_start | ~crossing_run;

  wce_clock_gate u_gate_control (
    .clk     (clk),
    .enable  (control_enable),
    .scan_en (scan_en),
    .gclk    (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!crossing_run) begin
      request_seen <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (request_event) begin
      request_seen <= request_sync;
      acknowledge_toggle <= ~acknowledge_toggle;
    end

    if (!rst_n) begin
      job_start <= 1'b0;
    end else begin
      job_start <= write_start & ~job_running;
    end
  end

  // read data
  logic read_clock;

  wce_clock_gate u_gate_read (
    .clk     (clk),
    .enable  (request_event & ~request_write),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    acknowledge_data <= read_value;
  end

  // LAYER
  logic layer_clock;

  wce_clock_gate u_gate_layer (
    .clk     (clk),
    .enable  (write_layer | ~rst_n),
    .scan_en (scan_en),
    .gclk    (layer_clock)
  );

  always_ff @(posedge layer_clock) begin
    if (!rst_n) begin
      cfg_kernel7 <= 1'b0;
      cfg_channels_m1 <= 4'd0;
      cfg_outputs_m1 <= 8'd0;
    end else begin
      cfg_kernel7 <= request_data[0];
      cfg_channels_m1 <= request_data[7:4];
      cfg_outputs_m1 <= request_data[15:8];
    end
  end

  // WINDOWS
  logic windows_clock;

  wce_clock_gate u_gate_windows (
    .clk     (clk),
    .enable  (write_windows | ~rst_n),
    .scan_en (scan_en),
    .gclk    (windows_clock)
  );

  always_ff @(posedge windows_clock) begin
    if (!rst_n) begin
      windows <= 16'd0;
    end else begin
      windows <= request_data[15:0];
    end
  end

  // A WINDOWS value of 0 runs one window.
  assign cfg_windows_m1 = (windows == 16'd0) ? 16'd0 : windows - 16'd1;

endmodule
