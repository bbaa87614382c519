// Activation buffer

module wce_act_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         handshake_rst_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [127:0] act_data,
  input  logic         job_start,
  input  logic         job_running,
  input  logic [3:0]   cfg_channels_m1,
  input  logic [15:0]  cfg_windows_m1,
  output logic [1:0]   set_full,
  input  logic         read_enable,
  input  logic         read_set,
  input  logic [3:0]   read_channel,
  input  logic [3:0]   read_triple,
  input  logic [1:0]   read_offset,
  input  logic         read_last,
  output logic [431:0] read_rows
);

  logic         release_valid;
  logic         release_set;
  logic [7:0]   write_enable;
  logic [31:0]  write_address;
  logic [511:0] write_data;

  wce_act_writer u_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .handshake_rst_n (handshake_rst_n),
    .scan_en         (scan_en),
    .act_valid       (act_valid),
    .act_ready       (act_ready),
    .act_data        (act_data),
    .job_start       (job_start),
    .job_running     (job_running),
    .cfg_channels_m1 (cfg_channels_m1),
    .cfg_windows_m1  (cfg_windows_m1),
    .release_valid   (release_valid),
    .release_set     (release_set),
    .set_full        (set_full),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data)
  );

  // find the macros and slots of the triple
  logic        upper;
  logic [2:0]  phase;
  logic [7:0]  read_placement;
  logic [5:0]  row_macro;
  logic [1:0]  edge_macro;
  logic [3:0]  edge_target;
  logic [3:0]  main_slot;
  logic [3:0]  edge_slot;
  logic [31:0] macro_address;

  assign upper = (read_triple >= 4'd6);
  assign phase = upper ? read_triple[2:0] - 3'd6 : read_triple[2:0];

  wce_act_placement u_read_placement (
    .phase          (phase),
    .macro_of_group (read_placement)
  );

  // Triple s (groups 0 to 2) keeps its edge words in entry 3 and triple s+6
  // (groups 1 to 3) in entry 0, so the four words always come from four macros.
  assign row_macro = upper ? read_placement[7:2] : read_placement[5:0];
  assign edge_macro = upper ? read_placement[1:0] : read_placement[7:6];
  assign edge_target = 4'b0001 << edge_macro;
  assign main_slot = {1'b0, phase};
  assign edge_slot = 4'd6 + {1'b0, phase[2:1], read_offset[1]};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_address[8*m +: 8] = {read_channel, edge_target[m] ? edge_slot : main_slot};
    end
  end

  // register the request
  logic        valid_clk;
  logic        request_clk;
  logic        request_valid;
  logic        access_valid;
  logic        crossbar_valid;
  logic [31:0] request_address;
  logic [5:0]  request_row_macro;
  logic [1:0]  request_edge_macro;
  logic [1:0]  request_offset;
  logic        request_set;
  logic        request_last;

  wce_clock_gate u_gate_valid (
    .clk     (clk),
    .enable  (~rst_n | ~stall),
    .scan_en (scan_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      access_valid <= 1'b0;
      crossbar_valid <= 1'b0;
    end else begin
      request_valid <= read_enable;
      access_valid <= request_valid;
      crossbar_valid <= access_valid;
    end
  end

  wce_clock_gate u_gate_request (
    .clk     (clk),
    .enable  (~stall & read_enable),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= macro_address;
    request_row_macro <= row_macro;
    request_edge_macro <= edge_macro;
    request_offset <= read_offset;
    request_set <= read_set;
    request_last <= read_last;
  end

  // drive the macros, set A at index m and set B at index 4+m
  logic [1:0]  read_here;
  logic [7:0]  chip_enable;
  logic [7:0]  clock_enable;
  logic [63:0] address;

  assign read_here = {request_valid & request_set, request_valid & ~request_set};

  // The set being read is clocked only in unstalled cycles, so each macro
  // read register holds its word through a stall. The set being written
  // runs on its write enables alone.
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      for (int m = 0; m < 4; m++) begin
        chip_enable[4*n + m] = read_here[n] | write_enable[4*n + m];
        clock_enable[4*n + m] = (read_here[n] & ~stall) | write_enable[4*n + m];
        address[32*n + 8*m +: 8] = read_here[n] ? request_address[8*m +: 8] : write_address[8*m +: 8];
      end
    end
  end

  wire [7:0]    macro_clk;
  wire [1023:0] read_data;

  for (genvar i = 0; i < 8; i++) begin : g_gate
    wce_clock_gate u_gate_macro (
      .clk     (clk),
      .enable  (clock_enable[i]),
      .scan_en (scan_en),
      .gclk    (macro_clk[i])
    );
  end

  wce_sram_256x128 u_set_a_0 (
    .clk          (macro_clk[0]),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[7:0]),
    .write_data   (write_data[127:0]),
    .read_data    (read_data[127:0])
  );

  wce_sram_256x128 u_set_a_1 (
    .clk          (macro_clk[1]),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[15:8]),
    .write_data   (write_data[255:128]),
    .read_data    (read_data[255:128])
  );

  wce_sram_256x128 u_set_a_2 (
    .clk          (macro_clk[2]),
    .chip_enable  (chip_enable[2]),
    .write_enable (write_enable[2]),
    .address      (address[23:16]),
    .write_data   (write_data[383:256]),
    .read_data    (read_data[383:256])
  );

  wce_sram_256x128 u_set_a_3 (
    .clk          (macro_clk[3]),
    .chip_enable  (chip_enable[3]),
    .write_enable (write_enable[3]),
    .address      (address[31:24]),
    .write_data   (write_data[511:384]),
    .read_data    (read_data[511:384])
  );

  wce_sram_256x128 u_set_b_0 (
    .clk          (macro_clk[4]),
    .chip_enable  (chip_enable[4]),
    .write_enable (write_enable[4]),
    .address      (address[39:32]),
    .write_data   (write_data[127:0]),
    .read_data    (read_data[639:512])
  );

  wce_sram_256x128 u_set_b_1 (
    .clk          (macro_clk[5]),
    .chip_enable  (chip_enable[5]),
    .write_enable (write_enable[5]),
    .address      (address[47:40]),
    .write_data   (write_data[255:128]),
    .read_data    (read_data[767:640])
  );

  wce_sram_256x128 u_set_b_2 (
    .clk          (macro_clk[6]),
    .chip_enable  (chip_enable[6]),
    .write_enable (write_enable[6]),
    .address      (address[55:48]),
    .write_data   (write_data[383:256]),
    .read_data    (read_data[895:768])
  );

  wce_sram_256x128 u_set_b_3 (
    .clk          (macro_clk[7]),
    .chip_enable  (chip_enable[7]),
    .write_enable (write_enable[7]),
    .address      (address[63:56]),
    .write_data   (write_data[511:384]),
    .read_data    (read_data[1023:896])
  );

  // follow the macro access
  logic       access_clk;
  logic [5:0] access_row_macro;
  logic [1:0] access_edge_macro;
  logic [1:0] access_offset;
  logic       access_set;
  logic       access_last;

  wce_clock_gate u_gate_access (
    .clk     (clk),
    .enable  (~stall & request_valid),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_row_macro <= request_row_macro;
    access_edge_macro <= request_edge_macro;
    access_offset <= request_offset;
    access_set <= request_set;
    access_last <= request_last;
  end

  // Release the set at the edge that captures its last read, because the
  // writer may write it from the next cycle on. The stall term makes the
  // release exactly one cycle long.
  assign release_valid = access_valid & access_last & ~stall;
  assign release_set = access_set;

  // pick the three rows and the edge word
  logic         crossbar_clk;
  logic [511:0] set_words;
  logic [383:0] crossbar_main;
  logic [119:0] crossbar_edge;
  logic [1:0]   crossbar_offset;

  assign set_words = access_set ? read_data[1023:512] : read_data[511:0];

  wce_clock_gate u_gate_crossbar (
    .clk     (clk),
    .enable  (~stall & access_valid),
    .scan_en (scan_en),
    .gclk    (crossbar_clk)
  );

  always_ff @(posedge crossbar_clk) begin
    for (int b = 0; b < 3; b++) begin
      crossbar_main[128*b +: 128] <= set_words[128*access_row_macro[2*b +: 2] +: 128];
    end
    crossbar_edge <= set_words[128*access_edge_macro +: 120];
    crossbar_offset <= access_offset;
  end

  // align to the offset
  wce_aligner u_aligner (
    .clk        (clk),
    .scan_en    (scan_en),
    .stall      (stall),
    .valid      (crossbar_valid),
    .offset     (crossbar_offset),
    .main_words (crossbar_main),
    .edge_word  (crossbar_edge),
    .read_rows  (read_rows)
  );

endmodule
