// Activation stream writer

module wce_act_writer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  handshake_rst_n,
  input  logic                  scan_en,
  input  logic                  act_valid,
  output logic                  act_ready,
  input  logic [127:0]          act_data,
  input  logic                  job_start,
  input  logic                  job_running,
  input  logic [3:0]            cfg_channels_m1,
  input  logic [15:0]           cfg_windows_m1,
  input  logic                  release_valid,
  input  logic                  release_set,
  output logic [1:0]            set_full,
  output logic [7:0]            write_enable,
  output logic [31:0]           write_address,
  output logic [511:0]          write_data
);

  // latch the job configuration
  logic        config_clk;
  logic [3:0]  channels_m1;
  logic [15:0] windows_m1;

  wce_clock_gate u_gate_config (
    .clk     (clk),
    .enable  (job_start),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    channels_m1 <= cfg_channels_m1;
    windows_m1 <= cfg_windows_m1;
  end

  // track the stream position
  logic        position_clk;
  logic        beat;
  logic [1:0]  group;
  logic [2:0]  phase;
  logic [3:0]  channel;
  logic [15:0] window;
  logic        fill_set;
  logic        done;
  logic        beat_advanced;
  logic [1:0]  group_advanced;
  logic [2:0]  phase_advanced;
  logic [3:0]  channel_advanced;
  logic [15:0] window_advanced;
  logic        fill_set_advanced;
  logic        done_advanced;
  logic        channel_end;
  logic        window_end;
  logic        restart;
  logic        take;
  logic        take_first;
  logic        take_second;

  assign take = act_valid & act_ready;
  assign take_first = take & ~beat;
  assign take_second = take & beat;
  assign restart = ~rst_n | job_start;

  assign channel_end = (phase == 3'd5) && (group == 2'd3);
  assign window_end = channel_end && (channel == channels_m1);

  // The position after one more beat is formed from the registers alone. The
  // take reaches only the clock gate, because act_valid arrives late.
  always_comb begin
    beat_advanced = ~beat;
    group_advanced = group;
    phase_advanced = phase;
    channel_advanced = channel;
    window_advanced = window;
    fill_set_advanced = fill_set;
    done_advanced = done;

    if (beat) begin
      group_advanced = group + 2'd1;
    end
    if (beat && group == 2'd3) begin
      phase_advanced = (phase == 3'd5) ? 3'd0 : phase + 3'd1;
    end
    if (beat && channel_end) begin
      channel_advanced = (channel == channels_m1) ? 4'd0 : channel + 4'd1;
    end
    if (beat && window_end) begin
      window_advanced = window + 16'd1;
      fill_set_advanced = ~fill_set;
      done_advanced = (window == windows_m1);
    end
  end

  wce_clock_gate u_gate_position (
    .clk     (clk),
    .enable  (restart | take),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  // restart at set 0
  always_ff @(posedge position_clk) begin
    if (restart) begin
      beat <= 1'b0;
      group <= 2'd0;
      phase <= 3'd0;
      channel <= 4'd0;
      window <= 16'd0;
      fill_set <= 1'b0;
      done <= 1'b0;
    end else begin
      beat <= beat_advanced;
      group <= group_advanced;
      phase <= phase_advanced;
      channel <= channel_advanced;
      window <= window_advanced;
      fill_set <= fill_set_advanced;
      done <= done_advanced;
    end
  end

  // keep pixels 4 to 7 of the first beat
  logic        first_clk;
  logic [31:0] main_head;

  wce_clock_gate u_gate_first (
    .clk     (clk),
    .enable  (take_first),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    main_head <= act_data[63:32];
  end

  // build the main word and note where it goes
  logic         second_clk;
  logic [127:0] main_word;
  logic [3:0]   write_channel;
  logic [2:0]   write_phase;
  logic [1:0]   write_group;
  logic         write_set;
  logic         write_window_end;

  wce_clock_gate u_gate_second (
    .clk     (clk),
    .enable  (take_second),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    main_word <= {act_data[95:0], main_head};
    write_channel <= channel;
    write_phase <= phase;
    write_group <= group;
    write_set <= fill_set;
    write_window_end <= window_end;
  end

  // keep the outer pixels of the four rows of one phase
  logic [3:0] head_enable;
  logic [3:0] tail_enable;

  assign head_enable = {4{take_first}} & (4'b0001 << group);
  assign tail_enable = {4{take_second}} & (4'b0001 << group);

  for (genvar row = 0; row < 4; row++) begin : g_edge
    logic        head_clk;
    logic        tail_clk;
    logic [31:0] head;
    logic [31:0] tail;

    wce_clock_gate u_gate_head (
      .clk     (clk),
      .enable  (head_enable[row]),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    wce_clock_gate u_gate_tail (
      .clk     (clk),
      .enable  (tail_enable[row]),
      .scan_en (scan_en),
      .gclk    (tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= act_data[31:0];
    end

    always_ff @(posedge tail_clk) begin
      tail <= act_data[127:96];
    end
  end

  logic [127:0] edge_head;
  logic [127:0] edge_tail;

  assign edge_head = {g_edge[3].head, g_edge[2].head, g_edge[1].head, g_edge[0].head};
  assign edge_tail = {g_edge[3].tail, g_edge[2].tail, g_edge[1].tail, g_edge[0].tail};

  // sequence the writes
  logic pending_clk;
  logic write_main;
  logic write_left;
  logic write_right;

  wce_clock_gate u_gate_pending (
    .clk     (clk),
    .enable  (~rst_n | take_second | write_main | write_right),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  // Write the L word beside the main word, which always sits in another
  // macro, and the R word one cycle later. The next main word is at least two
  // cycles away, so no macro is written twice in a cycle at any stream rate.
  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      write_main <= 1'b0;
      write_left <= 1'b0;
      write_right <= 1'b0;
    end else begin
      write_main <= take_second;
      write_left <= take_second & group[1];
      write_right <= write_left;
    end
  end

  // assemble the edge words
  // Word L holds pixels 0 to 3 of triple row b in bits 32b+31:32b and pixel 20
  // in bits 96+8b+7:96+8b. Word R holds pixels 20 to 23 in bits 32b+31:32b.
  logic [7:0]   write_placement;
  logic [1:0]   main_macro;
  logic [1:0]   edge_macro;
  logic [95:0]  triple_head;
  logic [95:0]  triple_tail;
  logic [127:0] left_word;
  logic [127:0] right_word;
  logic [127:0] edge_word;
  logic [3:0]   main_slot;
  logic [3:0]   edge_slot;

  wce_act_placement u_write_placement (
    .phase          (write_phase),
    .macro_of_group (write_placement)
  );

  // Triple s completes with group 2 and goes to entry 3, triple s+6 with group 3 to entry 0.
  assign main_macro = write_placement[2*write_group +: 2];
  assign edge_macro = write_group[0] ? write_placement[1:0] : write_placement[7:6];
  assign triple_head = write_group[0] ? edge_head[127:32] : edge_head[95:0];
  assign triple_tail = write_group[0] ? edge_tail[127:32] : edge_tail[95:0];

  always_comb begin
    left_word = '0;
    right_word = '0;
    for (int b = 0; b < 3; b++) begin
      left_word[32*b +: 32] = triple_head[32*b +: 32];
      left_word[96 + 8*b +: 8] = triple_tail[32*b +: 8];
      right_word[32*b +: 32] = triple_tail[32*b +: 32];
    end
  end

  assign edge_word = write_right ? right_word : left_word;
  assign main_slot = {1'b0, write_phase};
  assign edge_slot = 4'd6 + {1'b0, write_phase[2:1], write_right};

  // drive the macro write ports
  logic [3:0] main_target;
  logic [3:0] edge_target;
  logic [3:0] target;

  assign main_target = {4{write_main}} & (4'b0001 << main_macro);
  assign edge_target = {4{write_left | write_right}} & (4'b0001 << edge_macro);
  assign target = main_target | edge_target;
  assign write_enable = {target & {4{write_set}}, target & {4{~write_set}}};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_address[8*m +: 8] = {write_channel, main_target[m] ? main_slot : edge_slot};
      write_data[128*m +: 128] = main_target[m] ? main_word : edge_word;
    end
  end

  // track the set status
  logic       status_clk;
  logic       fill_complete;
  logic [1:0] set_full_next;

  assign fill_complete = write_right & write_window_end;

  always_comb begin
    set_full_next = set_full;
    if (fill_complete) begin
      set_full_next[write_set] = 1'b1;
    end
    if (release_valid) begin
      set_full_next[release_set] = 1'b0;
    end
    if (!rst_n || job_start) begin
      set_full_next = 2'b00;
    end
  end

  wce_clock_gate u_gate_status (
    .clk     (clk),
    .enable  (~rst_n | job_start | fill_complete | release_valid),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    set_full <= set_full_next;
  end

  // register the stream handshake
  logic ready_clk;
  logic ready_held;
  logic ready_taken;
  logic ready_next;
  logic ready_change;

  // Form act_ready both with and without a take in this cycle, so that the
  // late act_valid only selects between two finished values.
  assign ready_held = rst_n & job_running & (restart | ~done & ~set_full_next[fill_set]);
  assign ready_taken = rst_n & job_running & (restart | ~done_advanced & ~set_full_next[fill_set_advanced]);
  assign ready_next = take ? ready_taken : ready_held;
  assign ready_change = take ? ~ready_taken : (ready_held ^ act_ready);

  // Clear act_ready from the earlier reset stage, so that no beat is taken
  // while the logic behind it is still in reset.
  wce_clock_gate u_gate_ready (
    .clk     (clk),
    .enable  (~handshake_rst_n | ready_change),
    .scan_en (scan_en),
    .gclk    (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    if (!handshake_rst_n) begin
      act_ready <= 1'b0;
    end else begin
      act_ready <= ready_next;
    end
  end

endmodule
