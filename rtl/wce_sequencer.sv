// Step sequencer and stall

module wce_sequencer
  import wce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        job_start,
  input  logic        cfg_kernel7,
  input  logic [3:0]  cfg_channels_m1,
  input  logic [7:0]  cfg_outputs_m1,
  input  logic [15:0] cfg_windows_m1,
  input  logic [1:0]  set_full,
  input  logic [1:0]  bank_ready,
  input  logic [31:0] bank_scale,
  input  logic [11:0] bank_shift,
  input  logic        group_valid_next,
  output logic        group_take,
  output logic        read_enable,
  output logic        read_set,
  output logic [3:0]  read_channel,
  output logic [3:0]  read_triple,
  output logic [1:0]  read_offset,
  output logic        read_last,
  output logic        token_valid,
  output logic        token_first,
  output logic        token_last,
  output logic [15:0] token_scale,
  output logic [5:0]  token_shift,
  output logic [2:0]  token_cycle,
  output logic [2:0]  token_row1,
  output logic [2:0]  token_row2,
  output logic [1:0]  token_low_bus,
  output logic        result_write,
  input  logic        result_busy_next,
  output logic        stall,
  output logic [3:0]  stall_row
);

  // Pipeline depths in enabled cycles from an issued step cycle. The tile sees its row one
  // distribution register after the aligner, and its weights six cycles later through the
  // two broadcast registers, so a group is taken five cycles after the rows leave the aligner.
  localparam int READ_DELAY = ACT_READ_LATENCY;
  localparam int TAKE_DELAY = ACT_READ_LATENCY + 5;
  localparam int WRITE_DELAY = ACT_READ_LATENCY + 1 + TILE_RESULT_LATENCY;

  logic stall_q;

  // pipeline clock
  logic pipeline_clock;

  wce_clock_gate u_gate_pipeline (
    .clk     (clk),
    .enable  (~stall_q),
    .scan_en (scan_en),
    .gclk    (pipeline_clock)
  );

  // job and position
  logic        active_q;
  logic        kernel7_q;
  logic [3:0]  channels_m1_q;
  logic [7:0]  outputs_m1_q;
  logic [15:0] windows_m1_q;
  logic [15:0] window_q;
  logic [7:0]  output_q;
  logic [3:0]  channel_q;
  logic [3:0]  offset_y_q;
  logic [1:0]  offset_x_q;
  logic [2:0]  cycle_q;
  logic        bank_q;

  // decode position
  logic step_end;
  logic last_x;
  logic last_y;
  logic first_step;
  logic last_step;
  logic last_output;
  logic last_window;
  logic channel_ready;
  logic issue;

  assign step_end = (cycle_q == 3'd5);
  assign last_x = (offset_x_q == (kernel7_q ? 2'd2 : 2'd1));
  assign last_y = (offset_y_q == (kernel7_q ? 4'd6 : 4'd3));
  assign first_step = (channel_q == 4'd0) & (offset_y_q == 4'd0) & (offset_x_q == 2'd0);
  assign last_step = (channel_q == channels_m1_q) & last_y & last_x;
  assign last_output = (output_q == outputs_m1_q);
  assign last_window = (window_q == windows_m1_q);
  assign channel_ready = bank_ready[bank_q] & set_full[window_q[0]];

  // Decode the first and last cycle of a channel one cycle early into registers. Only the
  // first cycle waits for its bank and set, so the counters above the cycle advance on
  // these flags and never on the late readiness inputs.
  logic channel_start_q;
  logic channel_end_q;

  // A channel that cannot start yet gets empty cycles, so that the one before it drains
  // and is read out.
  assign issue = active_q & (~channel_start_q | channel_ready);

  // The pipeline clock sees the one-cycle job_start only because the stall is always clear
  // between jobs, once the last result write has passed.
  always_ff @(posedge pipeline_clock) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      channel_start_q <= 1'b1;
      channel_end_q <= 1'b0;
    end else begin
      if (!active_q) begin
        active_q <= job_start;
      end else if (channel_end_q & last_output & last_window) begin
        active_q <= 1'b0;
      end
      channel_start_q <= ~active_q | channel_end_q | (channel_start_q & ~channel_ready);
      channel_end_q <= active_q & (cycle_q == 3'd4) & last_step;
    end
  end

  // load the job while idle, then advance
  always_ff @(posedge pipeline_clock) begin
    if (!active_q) begin
      kernel7_q <= cfg_kernel7;
      channels_m1_q <= cfg_channels_m1;
      outputs_m1_q <= cfg_outputs_m1;
      windows_m1_q <= cfg_windows_m1;
      window_q <= 16'd0;
      output_q <= 8'd0;
      channel_q <= 4'd0;
      offset_y_q <= 4'd0;
      offset_x_q <= 2'd0;
      cycle_q <= 3'd0;
      bank_q <= 1'b0;
    end else begin
      if (issue) begin
        cycle_q <= step_end ? 3'd0 : cycle_q + 3'd1;
      end

      if (step_end) begin
        offset_x_q <= last_x ? 2'd0 : offset_x_q + 2'd1;
      end

      if (step_end & last_x) begin
        offset_y_q <= last_y ? 4'd0 : offset_y_q + 4'd3;
      end

      if (step_end & last_x & last_y) begin
        channel_q <= last_step ? 4'd0 : channel_q + 4'd1;
      end

      if (channel_end_q) begin
        output_q <= last_output ? 8'd0 : output_q + 8'd1;
        bank_q <= ~bank_q;
      end

      if (channel_end_q & last_output) begin
        window_q <= window_q + 16'd1;
      end
    end
  end

  // issue read request and control token
  logic [2:0] row1_index;
  logic [2:0] row2_index;

  assign row1_index = (cycle_q >= 3'd4) ? cycle_q - 3'd4 : cycle_q + 3'd2;
  assign row2_index = (cycle_q >= 3'd2) ? cycle_q - 3'd2 : cycle_q + 3'd4;

  logic        issue_q;
  logic        write_issued_q;
  logic        first_q;
  logic        last_q;
  logic [15:0] scale_q;
  logic [5:0]  shift_q;
  logic [2:0]  cycle_issued_q;
  logic [2:0]  row1_q;
  logic [2:0]  row2_q;
  logic [1:0]  low_bus_q;

  always_ff @(posedge pipeline_clock) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      write_issued_q <= 1'b0;
    end else begin
      issue_q <= issue;
      write_issued_q <= active_q & channel_end_q;
    end
  end

  always_ff @(posedge pipeline_clock) begin
    read_set <= window_q[0];
    read_channel <= channel_q;
    read_triple <= offset_y_q + {1'b0, cycle_q};
    read_offset <= offset_x_q;
    read_last <= active_q & channel_end_q & last_output;
    first_q <= first_step;
    last_q <= last_step;
    cycle_issued_q <= cycle_q;
    row1_q <= row1_index;
    row2_q <= row2_index;
    low_bus_q <= {cycle_q >= 3'd2, cycle_q >= 3'd4};
  end

  // Latch the header when the channel starts, because the kernel store may release the
  // bank and take the next header while this channel is still in the pipeline.
  always_ff @(posedge pipeline_clock) begin
    if (active_q & channel_start_q & channel_ready) begin
      scale_q <= bank_q ? bank_scale[31:16] : bank_scale[15:0];
      shift_q <= bank_q ? bank_shift[11:6] : bank_shift[5:0];
    end
  end

  assign read_enable = issue_q;

  // delay tokens to the aligner output
  logic [35:0] token_issued;
  logic [35:0] token_aligned;

  assign token_issued = {issue_q, first_q, last_q, scale_q, shift_q, cycle_issued_q, row1_q, row2_q, low_bus_q};

  if (READ_DELAY == 0) begin : g_token_direct
    assign token_aligned = token_issued;
  end else begin : g_token_delay
    logic [35:0] token_q [READ_DELAY];

    always_ff @(posedge pipeline_clock) begin
      token_q[0] <= token_issued;
      for (int stage = 1; stage < READ_DELAY; stage++) begin
        token_q[stage] <= token_q[stage - 1];
      end

      if (!rst_n) begin
        for (int stage = 0; stage < READ_DELAY; stage++) begin
          token_q[stage][35] <= 1'b0;
        end
      end
    end

    assign token_aligned = token_q[READ_DELAY - 1];
  end

  assign {token_valid, token_first, token_last, token_scale, token_shift, token_cycle, token_row1, token_row2, token_low_bus} = token_aligned;

  // delay weight takes and result writes
  logic [TAKE_DELAY:1] take_q;
  logic [WRITE_DELAY:1] write_delay_q;
  logic [TAKE_DELAY:0] take_line;
  logic [WRITE_DELAY:0] write_line;

  assign take_line = {take_q, issue_q};
  assign write_line = {write_delay_q, write_issued_q};

  always_ff @(posedge pipeline_clock) begin
    if (!rst_n) begin
      take_q <= '0;
      write_delay_q <= '0;
    end else begin
      take_q <= take_line[TAKE_DELAY - 1:0];
      write_delay_q <= write_line[WRITE_DELAY - 1:0];
    end
  end

  // Qualify both with the stall, because the lines hold their outputs while it is set.
  assign group_take = take_line[TAKE_DELAY] & ~stall_q;
  assign result_write = write_line[WRITE_DELAY] & ~stall_q;

  // stall decision
  logic take_next;
  logic write_next;
  logic stall_next;

  assign take_next = stall_q ? take_line[TAKE_DELAY] : take_line[TAKE_DELAY - 1];
  assign write_next = stall_q ? write_line[WRITE_DELAY] : write_line[WRITE_DELAY - 1];
  assign stall_next = (take_next & ~group_valid_next) | (write_next & result_busy_next);

  // The stall and its copies run on the ungated clock, or the stall would hold itself.
  // The copies share one D and are kept apart, one per tile row.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_next;
    end
  end

  logic [3:0] stall_row_q;

  for (genvar row = 0; row < 4; row++) begin : g_stall_row
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stall_row_q[row] <= 1'b0;
      end else begin
        stall_row_q[row] <= stall_next;
      end
    end
  end

  assign stall = stall_q;
  assign stall_row = stall_row_q;

endmodule
