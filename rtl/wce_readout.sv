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

  // Beats issued and not yet sent. Four cover the loop from an issue to the pop that frees
  // its place, so the stream runs at one beat per cycle without res_ready in the issue.
  localparam int QUEUE_DEPTH = 4;

  logic [2:0] outstanding_q;
  logic       pop;
  logic       issue;

  // Detect a new result from tile 00's toggle, which sits beside the foot of the spine.
  logic seen_q;
  logic reading_q;
  logic [3:0] tile_q;
  logic start;
  logic reading;

  assign start = ~reading_q & (result_toggle != seen_q);
  assign reading = reading_q | start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q <= 1'b0;
      reading_q <= 1'b0;
      tile_q <= 4'd0;
    end else begin
      if (start) begin
        seen_q <= result_toggle;
      end

      reading_q <= reading & ~(issue & (tile_q == 4'd15));

      if (issue) begin
        tile_q <= tile_q + 4'd1;
      end
    end
  end

  // issue one tile per cycle while there is room
  assign pop = res_valid & res_ready;
  assign issue = reading & (outstanding_q != 3'(QUEUE_DEPTH));

  // prepare both counts, pop picks one
  logic [2:0] outstanding_kept;
  logic [2:0] outstanding_popped;

  assign outstanding_kept = issue ? outstanding_q + 3'd1 : outstanding_q;
  assign outstanding_popped = issue ? outstanding_q : outstanding_q - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 3'd0;
    end else begin
      outstanding_q <= pop ? outstanding_popped : outstanding_kept;
    end
  end

  // capture control, one copy per tile row
  logic [3:0]      capture_q;
  logic [3:0][1:0] capture_column_q;
  logic [1:0]      capture_row_q;
  logic            write_q;
  logic [1:0]      write_row_q;
  logic            last_issued_q;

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
      last_issued_q <= issue & (tile_q == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      capture_column_q[row] <= tile_q[1:0];
    end
    capture_row_q <= tile_q[3:2];
    write_row_q <= capture_row_q;
  end

  // A result is held from its first byte write until its last tile is issued. That tile is
  // captured at the latest at the edge of the next first byte write, and still sees the old
  // byte. The release does not wait for res_ready, which stays out of the stall path.
  logic held_q;
  logic release_result;

  assign release_result = (reading & (tile_q == 4'd15) & (outstanding_q != 3'(QUEUE_DEPTH))) | last_issued_q;
  assign result_busy_next = result_write | (held_q & ~release_result);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= result_busy_next;
    end
  end

  // capture one tile per row register in the spine
  logic [3:0][127:0] row_data;

  for (genvar row = 0; row < 4; row++) begin : g_row
    logic row_clock;
    logic [127:0] data_q;

    wce_clock_gate u_gate_row (
      .clk     (clk),
      .enable  (capture_q[row]),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      data_q <= tile_results[4 * row + capture_column_q[row]];
    end

    assign row_data[row] = data_q;
  end

  // select the row at the foot
  logic [127:0] incoming;

  assign incoming = row_data[write_row_q];

  // The queue is the res_data register at its head and three slots behind it, written in turn.
  // Every beat is also written to a slot, so the slot enables never wait for res_ready.
  localparam int SLOTS = QUEUE_DEPTH - 1;

  logic [1:0] write_slot_q;
  logic [1:0] read_slot_q;
  logic [1:0] stored_q;
  logic [SLOTS - 1:0][127:0] slot_data;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clock;
    logic [127:0] data_q;

    wce_clock_gate u_gate_slot (
      .clk     (clk),
      .enable  (write_q & (write_slot_q == 2'(slot))),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data_q <= incoming;
    end

    assign slot_data[slot] = data_q;
  end

  // prepare the head's next beat, oldest stored beat first
  logic         stored;
  logic         head_source;
  logic [127:0] head_next;

  assign stored = stored_q != 2'd0;
  assign head_source = write_q | stored;
  assign head_next = stored ? slot_data[read_slot_q] : incoming;

  // Let res_ready only select between prepared cases, because it arrives late in the cycle.
  logic       head_load;
  logic       valid_next;
  logic [1:0] stored_popped;
  logic [1:0] stored_kept;

  assign head_load = pop ? head_source : (~res_valid & head_source);
  assign valid_next = pop ? head_source : (res_valid | head_source);
  assign stored_popped = stored_q + 2'(write_q) - 2'(head_source);
  assign stored_kept = res_valid ? stored_q + 2'(write_q) : stored_popped;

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
      write_slot_q <= 2'd0;
      read_slot_q <= 2'd0;
      stored_q <= 2'd0;
    end else begin
      if (write_q) begin
        write_slot_q <= (write_slot_q == 2'(SLOTS - 1)) ? 2'd0 : write_slot_q + 2'd1;
      end

      if (head_load) begin
        read_slot_q <= (read_slot_q == 2'(SLOTS - 1)) ? 2'd0 : read_slot_q + 2'd1;
      end

      stored_q <= pop ? stored_popped : stored_kept;
    end
  end

  // Count each transfer from a registered copy of it, a cycle late, to keep res_ready out of
  // the counters' carry logic. The job therefore ends one cycle after its last beat has left.
  logic sent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= pop;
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

  assign channel_sent = sent_q & (beat_q == 4'd15);

  wce_clock_gate u_gate_job (
    .clk     (clk),
    .enable  (sent_q | job_start | ~rst_n),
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
