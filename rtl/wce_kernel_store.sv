// Transformed-kernel store

module wce_kernel_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         handshake_rst_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [127:0] wgt_data,
  input  logic         job_start,
  input  logic         job_running,
  input  logic         cfg_kernel7,
  input  logic [3:0]   cfg_channels_m1,
  input  logic [7:0]   cfg_outputs_m1,
  input  logic [15:0]  cfg_windows_m1,
  output logic [1:0]   bank_ready,
  output logic [31:0]  bank_scale,
  output logic [11:0]  bank_shift,
  input  logic         group_take,
  output logic [47:0]  group_data,
  output logic         group_valid,
  output logic         group_valid_next
);

  localparam int ROW_BITS = 240;
  localparam int GROUP_BITS = 48;

  // job
  logic [9:0] job_groups;
  logic [7:0] job_outputs_m1;

  // writer
  logic write_header;
  logic write_second;
  logic write_bank;
  logic [9:0] write_groups_left;
  logic [127:0] low_half;
  logic staged_valid;
  logic staged_bank;
  logic [ROW_BITS-1:0] staged_row;

  // kernels of the job
  logic [7:0] kernels_left_in_window;
  logic [15:0] windows_left;
  logic writing_last_kernel;
  logic kernels_taken;

  // bank state
  logic [1:0] bank_busy;
  logic [7:0] rows_written_0;
  logic [7:0] rows_written_1;

  // reader
  logic fetch_bank;
  logic [7:0] fetch_row;
  logic [9:0] fetch_groups_left;
  logic fetch_inflight;
  logic inflight_bank;
  logic [ROW_BITS-1:0] fifo_row_0;
  logic [ROW_BITS-1:0] fifo_row_1;
  logic fifo_write_pointer;
  logic fifo_read_pointer;
  logic [1:0] fifo_count;
  logic [2:0] head_group;
  logic [9:0] head_groups_left;
  logic head_bank;

  // bits 255:240 of a row are unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] read_data_0;
  logic [255:0] read_data_1;
  /* verilator lint_on UNUSEDSIGNAL */

  // count groups per channel
  logic [4:0] channels;
  logic [9:0] channel_groups;

  assign channels = {1'b0, cfg_channels_m1} + 5'd1;
  assign channel_groups = {5'd0, channels} * (cfg_kernel7 ? 10'd54 : 10'd24);

  // weight beats
  logic beat_take;
  logic header_take;
  logic low_take;
  logic high_take;
  logic channel_done;

  assign beat_take = wgt_valid & wgt_ready;
  assign header_take = beat_take & write_header;
  assign low_take = beat_take & ~write_header & ~write_second;
  assign high_take = beat_take & ~write_header & write_second;
  assign channel_done = write_groups_left <= 10'd5;

  // head group
  logic head_last;
  logic pop;
  logic [1:0] release_bank;

  assign head_last = head_groups_left == 10'd1;
  assign pop = group_take & ((head_group == 3'd4) | head_last);
  assign release_bank = {2{group_take & head_last}} & (head_bank ? 2'b10 : 2'b01);

  assign group_valid = fifo_count != 2'd0;
  assign group_valid_next = ({1'b0, fifo_count} + {2'b0, fetch_inflight} - {2'b0, pop}) != 3'd0;

  // select head group
  logic [ROW_BITS-1:0] head_row;

  assign head_row = fifo_read_pointer ? fifo_row_1 : fifo_row_0;

  always_comb begin
    case (head_group)
      3'd1: group_data = head_row[GROUP_BITS*1 +: GROUP_BITS];
      3'd2: group_data = head_row[GROUP_BITS*2 +: GROUP_BITS];
      3'd3: group_data = head_row[GROUP_BITS*3 +: GROUP_BITS];
      3'd4: group_data = head_row[GROUP_BITS*4 +: GROUP_BITS];
      default: group_data = head_row[GROUP_BITS-1:0];
    endcase
  end

  // Fetch only with a free FIFO slot and never in the cycle after a fetch, so that a
  // staged row waits at most one cycle for the port. A fetch is held off while stalled
  // unless the FIFO runs empty, because the stall for a missing row clears only once
  // that row has been fetched.
  logic fetch_bank_busy;
  logic [7:0] fetch_bank_rows;
  logic fetch_now;

  assign fetch_bank_busy = fetch_bank ? bank_busy[1] : bank_busy[0];
  assign fetch_bank_rows = fetch_bank ? rows_written_1 : rows_written_0;
  assign fetch_now = fetch_bank_busy
                   & (fetch_row < fetch_bank_rows)
                   & ~fetch_inflight
                   & ((fifo_count != 2'd2) | pop)
                   & (~stall | ~group_valid_next);

  // bank port
  logic write_now;
  logic [1:0] bank_fetch;
  logic [1:0] bank_write;

  assign write_now = staged_valid & ~(fetch_now & (fetch_bank == staged_bank));
  assign bank_fetch = {fetch_now & fetch_bank, fetch_now & ~fetch_bank};
  assign bank_write = {write_now & staged_bank, write_now & ~staged_bank};

  // weight ready, one cycle ahead
  // A header waits while its bank is held, and no beat is taken after the job's last
  // kernel. Both outcomes, with and without a take in this cycle, come from registers, so
  // that wgt_valid only selects between them.
  logic [1:0] bank_held;
  logic held_blocked;
  logic taken_blocked;
  logic ready_held;
  logic ready_taken;
  logic ready_next;

  assign bank_held = bank_busy & ~release_bank;
  assign held_blocked = write_header & ((write_bank ? bank_held[1] : bank_held[0]) | kernels_taken);
  assign taken_blocked = ~write_header & write_second & channel_done
                       & ((write_bank ? bank_held[0] : bank_held[1]) | writing_last_kernel);
  assign ready_held = job_running & ~held_blocked;
  assign ready_taken = job_running & ~taken_blocked;
  assign ready_next = beat_take ? ready_taken : ready_held;

  logic ready_clock;

  wce_clock_gate u_gate_ready (
    .clk     (clk),
    .enable  (job_running | wgt_ready | ~handshake_rst_n),
    .scan_en (scan_en),
    .gclk    (ready_clock)
  );

  always_ff @(posedge ready_clock) begin
    if (!handshake_rst_n) begin
      wgt_ready <= 1'b0;
    end else begin
      wgt_ready <= ready_next;
    end
  end

  // job size
  logic job_clock;

  wce_clock_gate u_gate_job (
    .clk     (clk),
    .enable  (job_start),
    .scan_en (scan_en),
    .gclk    (job_clock)
  );

  always_ff @(posedge job_clock) begin
    job_groups <= channel_groups;
    job_outputs_m1 <= cfg_outputs_m1;
  end

  // writer and bank state
  logic writer_clock;

  wce_clock_gate u_gate_writer (
    .clk     (clk),
    .enable  (beat_take | staged_valid | group_take | job_start | ~rst_n),
    .scan_en (scan_en),
    .gclk    (writer_clock)
  );

  always_ff @(posedge writer_clock) begin
    if (!rst_n || job_start) begin
      write_header <= 1'b1;
      write_second <= 1'b0;
      write_bank <= 1'b0;
      write_groups_left <= 10'd0;
      staged_valid <= 1'b0;
      staged_bank <= 1'b0;
      bank_busy <= 2'b00;
      rows_written_0 <= 8'd0;
      rows_written_1 <= 8'd0;
      kernels_left_in_window <= cfg_outputs_m1;
      windows_left <= cfg_windows_m1;
      writing_last_kernel <= 1'b0;
      kernels_taken <= 1'b0;
    end else begin
      if (header_take) begin
        write_header <= 1'b0;
        write_groups_left <= job_groups;
      end else if (low_take) begin
        write_second <= 1'b1;
      end else if (high_take) begin
        write_second <= 1'b0;
        if (channel_done) begin
          write_header <= 1'b1;
          write_bank <= ~write_bank;
        end else begin
          write_groups_left <= write_groups_left - 10'd5;
        end
      end

      // count the job's kernels by their headers
      if (header_take) begin
        writing_last_kernel <= (kernels_left_in_window == 8'd0) & (windows_left == 16'd0);
        if (kernels_left_in_window == 8'd0) begin
          kernels_left_in_window <= job_outputs_m1;
          windows_left <= windows_left - 16'd1;
        end else begin
          kernels_left_in_window <= kernels_left_in_window - 8'd1;
        end
      end

      if (high_take && channel_done && writing_last_kernel) begin
        kernels_taken <= 1'b1;
      end

      staged_valid <= high_take | (staged_valid & ~write_now);
      if (high_take) begin
        staged_bank <= write_bank;
      end

      bank_busy <= (bank_busy & ~release_bank)
                 | {header_take & write_bank, header_take & ~write_bank};

      if (header_take && !write_bank) begin
        rows_written_0 <= 8'd0;
      end else if (bank_write[0]) begin
        rows_written_0 <= rows_written_0 + 8'd1;
      end

      if (header_take && write_bank) begin
        rows_written_1 <= 8'd0;
      end else if (bank_write[1]) begin
        rows_written_1 <= rows_written_1 + 8'd1;
      end
    end
  end

  // first beat of a row
  logic low_clock;

  wce_clock_gate u_gate_low (
    .clk     (clk),
    .enable  (low_take),
    .scan_en (scan_en),
    .gclk    (low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_half <= wgt_data;
  end

  // staged row
  logic staged_clock;

  wce_clock_gate u_gate_staged (
    .clk     (clk),
    .enable  (high_take),
    .scan_en (scan_en),
    .gclk    (staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    staged_row <= {wgt_data[ROW_BITS-129:0], low_half};
  end

  // header of bank 0
  logic [15:0] scale_0;
  logic [5:0] shift_0;
  logic header_0_clock;

  wce_clock_gate u_gate_header_0 (
    .clk     (clk),
    .enable  (header_take & ~write_bank),
    .scan_en (scan_en),
    .gclk    (header_0_clock)
  );

  always_ff @(posedge header_0_clock) begin
    scale_0 <= wgt_data[15:0];
    shift_0 <= wgt_data[21:16];
  end

  // header of bank 1
  logic [15:0] scale_1;
  logic [5:0] shift_1;
  logic header_1_clock;

  wce_clock_gate u_gate_header_1 (
    .clk     (clk),
    .enable  (header_take & write_bank),
    .scan_en (scan_en),
    .gclk    (header_1_clock)
  );

  always_ff @(posedge header_1_clock) begin
    scale_1 <= wgt_data[15:0];
    shift_1 <= wgt_data[21:16];
  end

  assign bank_scale = {scale_1, scale_0};
  assign bank_shift = {shift_1, shift_0};

  // A bank can start its channel once the two rows of the first step are written.
  assign bank_ready[0] = bank_busy[0] & (rows_written_0 >= 8'd2);
  assign bank_ready[1] = bank_busy[1] & (rows_written_1 >= 8'd2);

  // banks
  logic bank_0_clock;
  logic bank_1_clock;

  wce_clock_gate u_gate_bank_0 (
    .clk     (clk),
    .enable  (bank_fetch[0] | bank_write[0]),
    .scan_en (scan_en),
    .gclk    (bank_0_clock)
  );

  wce_sram_256x256 u_bank_0 (
    .clk          (bank_0_clock),
    .chip_enable  (bank_fetch[0] | bank_write[0]),
    .write_enable (bank_write[0]),
    .address      (bank_fetch[0] ? fetch_row : rows_written_0),
    .write_data   ({16'd0, staged_row}),
    .read_data    (read_data_0)
  );

  wce_clock_gate u_gate_bank_1 (
    .clk     (clk),
    .enable  (bank_fetch[1] | bank_write[1]),
    .scan_en (scan_en),
    .gclk    (bank_1_clock)
  );

  wce_sram_256x256 u_bank_1 (
    .clk          (bank_1_clock),
    .chip_enable  (bank_fetch[1] | bank_write[1]),
    .write_enable (bank_write[1]),
    .address      (bank_fetch[1] ? fetch_row : rows_written_1),
    .write_data   ({16'd0, staged_row}),
    .read_data    (read_data_1)
  );

  // reader state
  logic reader_clock;

  wce_clock_gate u_gate_reader (
    .clk     (clk),
    .enable  (fetch_now | fetch_inflight | group_take | job_start | ~rst_n),
    .scan_en (scan_en),
    .gclk    (reader_clock)
  );

  always_ff @(posedge reader_clock) begin
    if (!rst_n || job_start) begin
      fetch_bank <= 1'b0;
      fetch_row <= 8'd0;
      fetch_groups_left <= channel_groups;
      fetch_inflight <= 1'b0;
      inflight_bank <= 1'b0;
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer <= 1'b0;
      fifo_count <= 2'd0;
      head_group <= 3'd0;
      head_groups_left <= channel_groups;
      head_bank <= 1'b0;
    end else begin
      fetch_inflight <= fetch_now;
      if (fetch_now) begin
        inflight_bank <= fetch_bank;
        if (fetch_groups_left <= 10'd5) begin
          fetch_bank <= ~fetch_bank;
          fetch_row <= 8'd0;
          fetch_groups_left <= job_groups;
        end else begin
          fetch_row <= fetch_row + 8'd1;
          fetch_groups_left <= fetch_groups_left - 10'd5;
        end
      end

      if (fetch_inflight) begin
        fifo_write_pointer <= ~fifo_write_pointer;
      end
      if (pop) begin
        fifo_read_pointer <= ~fifo_read_pointer;
      end
      fifo_count <= fifo_count + {1'b0, fetch_inflight} - {1'b0, pop};

      if (group_take) begin
        if (head_last) begin
          head_group <= 3'd0;
          head_groups_left <= job_groups;
          head_bank <= ~head_bank;
        end else begin
          head_group <= (head_group == 3'd4) ? 3'd0 : head_group + 3'd1;
          head_groups_left <= head_groups_left - 10'd1;
        end
      end
    end
  end

  // The FIFO captures on the ungated clock in the cycle after the fetch, while the macro
  // still holds the row, so a stall can neither lose nor repeat it.
  logic [ROW_BITS-1:0] fetched_row;

  assign fetched_row = inflight_bank ? read_data_1[ROW_BITS-1:0] : read_data_0[ROW_BITS-1:0];

  logic fifo_0_clock;
  logic fifo_1_clock;

  wce_clock_gate u_gate_fifo_0 (
    .clk     (clk),
    .enable  (fetch_inflight & ~fifo_write_pointer),
    .scan_en (scan_en),
    .gclk    (fifo_0_clock)
  );

  always_ff @(posedge fifo_0_clock) begin
    fifo_row_0 <= fetched_row;
  end

  wce_clock_gate u_gate_fifo_1 (
    .clk     (clk),
    .enable  (fetch_inflight & fifo_write_pointer),
    .scan_en (scan_en),
    .gclk    (fifo_1_clock)
  );

  always_ff @(posedge fifo_1_clock) begin
    fifo_row_1 <= fetched_row;
  end

endmodule
