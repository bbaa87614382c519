// Result readout

module wce_readout (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               handshake_rst_n,
  input  logic               scan_en,
  input  logic [15:0][127:0] tile_results,
  input  logic               result_toggle,
  input  logic               result_write,
  output logic               result_busy_next,
  input  logic               job_start,
  input  logic [7:0]         cfg_outputs_m1,
  input  logic [15:0]        cfg_windows_m1,
  output logic               job_running,
  output logic [15:0]        job_channels_sent,
  output logic               res_valid,
  input  logic               res_ready,
  output logic [127:0]       res_data
);

  // Beats issued and not yet counted back. The queue beside the res_* pins returns a registered
  // copy of each transfer, so a place is freed six cycles after its issue at the earliest, and
  // six places keep the stream at one beat per cycle without res_ready in the issue.
  localparam int QUEUE_DEPTH = 6;
  localparam int SLOTS = QUEUE_DEPTH - 1;

  logic [2:0] outstanding_q;
  logic       room_q;
  logic       sent_q;
  logic       pop;
  logic       issue;

  // Detect a new result from tile 00's toggle, which sits beside the foot of the spine.
  logic seen_q;
  logic reading_q;
  logic [3:0] tile_q;
  logic last_tile_q;
  logic start;
  logic reading;

  assign start = ~reading_q & (result_toggle != seen_q);
  assign reading = reading_q | start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q <= 1'b0;
      reading_q <= 1'b0;
      tile_q <= 4'd0;
      last_tile_q <= 1'b0;
    end else begin
      if (start) begin
        seen_q <= result_toggle;
      end

      reading_q <= reading & ~(issue & last_tile_q);

      if (issue) begin
        tile_q <= tile_q + 4'd1;
        last_tile_q <= tile_q == 4'd14;
      end
    end
  end

  // issue one tile per cycle while the queue has room
  assign issue = reading & room_q;

  // Keep the room flag in a register of its own, so that the count's adder stays out of the
  // stall path through the release below.
  logic [2:0] outstanding_next;

  assign outstanding_next = outstanding_q + 3'(issue) - 3'(sent_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 3'd0;
      room_q <= 1'b1;
    end else begin
      outstanding_q <= outstanding_next;
      room_q <= outstanding_next != 3'(QUEUE_DEPTH);
    end
  end

  // capture control at the foot
  logic [3:0] capture_q;
  logic       write_q;
  logic       last_issued_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= 4'd0;
      write_q <= 1'b0;
      last_issued_q <= 1'b0;
    end else begin
      for (int row = 0; row < 4; row++) begin
        capture_q[row] <= issue & (tile_q[3:2] == 2'(row));
      end
      write_q <= |capture_q;
      last_issued_q <= issue & last_tile_q;
    end
  end

  // A result is held from its first byte write until its last tile is issued. That tile is
  // captured at the latest at the edge of the next first byte write, and still sees the old
  // byte. The release does not wait for res_ready, which stays out of the stall path.
  logic held_q;
  logic release_result;

  assign release_result = (issue & last_tile_q) | last_issued_q;
  assign result_busy_next = result_write | (held_q & ~release_result);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= result_busy_next;
    end
  end

  // Capture one tile per row register in the spine. The column select and the row's turn on the
  // bus are registered in each row, so that no select crosses the spine in the cycle it is used.
  logic [3:0][127:0] row_data;

  for (genvar row = 0; row < 4; row++) begin : g_row
    logic [1:0]   column_q;
    logic         selected_q;
    logic         row_clock;
    logic [127:0] data_q;

    (* keep *)
    always_ff @(posedge clk) begin
      column_q <= tile_q[1:0];
    end

    always_ff @(posedge clk) begin
      selected_q <= capture_q[row];
    end

    wce_clock_gate u_gate_row (
      .clk     (clk),
      .enable  (capture_q[row]),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      data_q <= tile_results[4 * row + column_q];
    end

    assign row_data[row] = data_q & {128{selected_q}};
  end

  // register the selected row at the foot
  logic         foot_valid_q;
  logic [127:0] foot_data_q;
  logic         foot_clock;

  wce_clock_gate u_gate_foot (
    .clk     (clk),
    .enable  (write_q),
    .scan_en (scan_en),
    .gclk    (foot_clock)
  );

  always_ff @(posedge foot_clock) begin
    foot_data_q <= row_data[0] | row_data[1] | row_data[2] | row_data[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      foot_valid_q <= 1'b0;
    end else begin
      foot_valid_q <= write_q;
    end
  end

  // The queue is the res_data register at its head and five slots behind it, written in turn.
  // Every beat is also written to a slot, so the slot enables never wait for res_ready.
  logic [2:0] write_slot_q;
  logic [2:0] read_slot_q;
  logic [2:0] stored_q;
  logic [SLOTS - 1:0][127:0] slot_data;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clock;
    logic [127:0] data_q;

    wce_clock_gate u_gate_slot (
      .clk     (clk),
      .enable  (foot_valid_q & (write_slot_q == 3'(slot))),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data_q <= foot_data_q;
    end

    assign slot_data[slot] = data_q;
  end

  // prepare the head's next beat, oldest stored beat first
  logic         stored;
  logic         head_source;
  logic [127:0] head_next;

  assign stored = stored_q != 3'd0;
  assign head_source = foot_valid_q | stored;
  assign head_next = stored ? slot_data[read_slot_q] : foot_data_q;

  // Let res_ready only select between prepared cases, because it arrives late in the cycle.
  logic       head_load;
  logic       valid_next;
  logic [2:0] stored_popped;
  logic [2:0] stored_kept;

  assign pop = res_valid & res_ready;
  assign head_load = pop ? head_source : (~res_valid & head_source);
  assign valid_next = pop ? head_source : (res_valid | head_source);
  assign stored_popped = stored_q + 3'(foot_valid_q) - 3'(head_source);
  assign stored_kept = res_valid ? stored_q + 3'(foot_valid_q) : stored_popped;

  logic head_clock;
  logic [127:0] head_q;

  wce_clock_gate u_gate_head (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_q <= head_next;
  end

  assign res_data = head_q;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= valid_next;
    end
  end

  // A beat that goes straight to the head is also written to a slot, and both pointers pass it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= 3'd0;
      read_slot_q <= 3'd0;
      stored_q <= 3'd0;
    end else begin
      if (foot_valid_q) begin
        write_slot_q <= (write_slot_q == 3'(SLOTS - 1)) ? 3'd0 : write_slot_q + 3'd1;
      end

      if (head_load) begin
        read_slot_q <= (read_slot_q == 3'(SLOTS - 1)) ? 3'd0 : read_slot_q + 3'd1;
      end

      stored_q <= pop ? stored_popped : stored_kept;
    end
  end

  // Count each transfer from a registered copy of it, a cycle late, to keep res_ready out of
  // the counters' carry logic and the issue. The counters take a second copy at the foot,
  // because the first stands beside the res_* pins. The job therefore ends two cycles after its
  // last beat has left.
  logic counted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
      counted_q <= 1'b0;
    end else begin
      sent_q <= pop;
      counted_q <= sent_q;
    end
  end

  // count channels sent and end the job
  logic [3:0]  beat_q;
  logic [7:0]  output_q;
  logic [15:0] window_q;
  logic [7:0]  outputs_m1_q;
  logic [15:0] windows_m1_q;
  logic        channel_sent;
  logic        job_clock;

  assign channel_sent = counted_q & (beat_q == 4'd15);

  wce_clock_gate u_gate_job (
    .clk     (clk),
    .enable  (counted_q | job_start | ~rst_n),
    .scan_en (scan_en),
    .gclk    (job_clock)
  );

  always_ff @(posedge job_clock) begin
    if (!rst_n) begin
      job_running <= 1'b0;
      job_channels_sent <= 16'd0;
      beat_q <= 4'd0;
    end else if (job_start) begin
      job_running <= 1'b1;
      job_channels_sent <= 16'd0;
      beat_q <= 4'd0;
      output_q <= 8'd0;
      window_q <= 16'd0;
      outputs_m1_q <= cfg_outputs_m1;
      windows_m1_q <= cfg_windows_m1;
    end else begin
      beat_q <= beat_q + 4'd1;

      if (channel_sent) begin
        job_channels_sent <= job_channels_sent + 16'd1;
        output_q <= (output_q == outputs_m1_q) ? 8'd0 : output_q + 8'd1;
      end

      if (channel_sent & (output_q == outputs_m1_q)) begin
        window_q <= window_q + 16'd1;
      end

      if (channel_sent & (output_q == outputs_m1_q) & (window_q == windows_m1_q)) begin
        job_running <= 1'b0;
      end
    end
  end

endmodule
