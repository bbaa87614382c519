// Mersin-WCE top level

module wce_top
  import wce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       act_valid,
  output logic                       act_ready,
  input  logic [STREAM_BITS-1:0]     act_data,
  input  logic                       wgt_valid,
  output logic                       wgt_ready,
  input  logic [STREAM_BITS-1:0]     wgt_data,
  output logic                       res_valid,
  input  logic                       res_ready,
  output logic [STREAM_BITS-1:0]     res_data,
  input  logic                       ring_in_valid,
  input  logic [RING_BITS-1:0]       ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_BITS-1:0]       ring_out_data,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  // resets
  logic handshake_rst_n;
  logic logic_rst_n;
  logic [3:0] tile_rst_n;

  wce_reset_pipeline u_reset_pipeline (
    .clk             (clk),
    .rst_n           (rst_n),
    .handshake_rst_n (handshake_rst_n),
    .logic_rst_n     (logic_rst_n),
    .tile_rst_n      (tile_rst_n)
  );

  // register ring
  logic        request_toggle;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic [31:0] acknowledge_data;

  wce_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_data   (acknowledge_data)
  );

  // job configuration
  logic        cfg_kernel7;
  logic [3:0]  cfg_channels_m1;
  logic [7:0]  cfg_outputs_m1;
  logic [15:0] cfg_windows_m1;
  logic        job_start;
  logic        job_running;
  logic [15:0] job_channels_sent;

  wce_config u_config (
    .clk                (clk),
    .rst_n              (logic_rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_data   (acknowledge_data),
    .cfg_kernel7        (cfg_kernel7),
    .cfg_channels_m1    (cfg_channels_m1),
    .cfg_outputs_m1     (cfg_outputs_m1),
    .cfg_windows_m1     (cfg_windows_m1),
    .job_start          (job_start),
    .job_running        (job_running),
    .job_channels_sent  (job_channels_sent)
  );

  // sequencer and stall
  logic         stall;
  logic [3:0]   stall_row;
  logic [1:0]   set_full;
  logic         read_enable;
  logic         read_set;
  logic [3:0]   read_channel;
  logic [3:0]   read_triple;
  logic [1:0]   read_offset;
  logic         read_last;
  logic [431:0] read_rows;
  logic [1:0]   bank_ready;
  logic [31:0]  bank_scale;
  logic [11:0]  bank_shift;
  logic         group_take;
  logic [47:0]  group_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         group_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         group_valid_next;
  logic         token_valid;
  logic         token_first;
  logic         token_last;
  logic [15:0]  token_scale;
  logic [5:0]   token_shift;
  logic [2:0]   token_cycle;
  logic [2:0]   token_row1;
  logic [2:0]   token_row2;
  logic [1:0]   token_low_bus;
  logic         result_write;
  logic         result_busy_next;

  wce_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .cfg_kernel7      (cfg_kernel7),
    .cfg_channels_m1  (cfg_channels_m1),
    .cfg_outputs_m1   (cfg_outputs_m1),
    .cfg_windows_m1   (cfg_windows_m1),
    .set_full         (set_full),
    .bank_ready       (bank_ready),
    .bank_scale       (bank_scale),
    .bank_shift       (bank_shift),
    .group_valid_next (group_valid_next),
    .group_take       (group_take),
    .read_enable      (read_enable),
    .read_set         (read_set),
    .read_channel     (read_channel),
    .read_triple      (read_triple),
    .read_offset      (read_offset),
    .read_last        (read_last),
    .token_valid      (token_valid),
    .token_first      (token_first),
    .token_last       (token_last),
    .token_scale      (token_scale),
    .token_shift      (token_shift),
    .token_cycle      (token_cycle),
    .token_row1       (token_row1),
    .token_row2       (token_row2),
    .token_low_bus    (token_low_bus),
    .result_write     (result_write),
    .result_busy_next (result_busy_next),
    .stall            (stall),
    .stall_row        (stall_row)
  );

  // activation buffer
  wce_act_buffer u_act_buffer (
    .clk             (clk),
    .rst_n           (logic_rst_n),
    .handshake_rst_n (handshake_rst_n),
    .scan_en         (scan_en),
    .stall           (stall),
    .act_valid       (act_valid),
    .act_ready       (act_ready),
    .act_data        (act_data),
    .job_start       (job_start),
    .job_running     (job_running),
    .cfg_channels_m1 (cfg_channels_m1),
    .cfg_windows_m1  (cfg_windows_m1),
    .set_full        (set_full),
    .read_enable     (read_enable),
    .read_set        (read_set),
    .read_channel    (read_channel),
    .read_triple     (read_triple),
    .read_offset     (read_offset),
    .read_last       (read_last),
    .read_rows       (read_rows)
  );

  // transformed-kernel store
  wce_kernel_store u_kernel_store (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .handshake_rst_n  (handshake_rst_n),
    .scan_en          (scan_en),
    .stall            (stall),
    .wgt_valid        (wgt_valid),
    .wgt_ready        (wgt_ready),
    .wgt_data         (wgt_data),
    .job_start        (job_start),
    .job_running      (job_running),
    .cfg_kernel7      (cfg_kernel7),
    .cfg_channels_m1  (cfg_channels_m1),
    .cfg_outputs_m1   (cfg_outputs_m1),
    .cfg_windows_m1   (cfg_windows_m1),
    .bank_ready       (bank_ready),
    .bank_scale       (bank_scale),
    .bank_shift       (bank_shift),
    .group_take       (group_take),
    .group_data       (group_data),
    .group_valid      (group_valid),
    .group_valid_next (group_valid_next)
  );

  // distribution and weight broadcast
  logic [3:0][143:0] row_pixels;
  logic [3:0][2:0]   row_index;
  logic [3:0][47:0]  row_weights;
  logic [3:0]        row_valid;
  logic [3:0]        row_first;
  logic [3:0]        row_last;
  logic [3:0][15:0]  row_scale;
  logic [3:0][5:0]   row_shift;

  wce_distribution u_distribution (
    .clk           (clk),
    .tile_rst_n    (tile_rst_n),
    .scan_en       (scan_en),
    .stall         (stall),
    .stall_row     (stall_row),
    .read_rows     (read_rows),
    .token_valid   (token_valid),
    .token_first   (token_first),
    .token_last    (token_last),
    .token_scale   (token_scale),
    .token_shift   (token_shift),
    .token_cycle   (token_cycle),
    .token_row1    (token_row1),
    .token_row2    (token_row2),
    .token_low_bus (token_low_bus),
    .group_data    (group_data),
    .row_pixels    (row_pixels),
    .row_index     (row_index),
    .row_weights   (row_weights),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .row_last      (row_last),
    .row_scale     (row_scale),
    .row_shift     (row_shift)
  );

  // result readout
  logic [TILES-1:0][RESULT_BITS-1:0] tile_results;

  // Tiles run in lock-step, so only tile 00's result toggle is watched.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0] tile_toggles;
  /* verilator lint_on UNUSEDSIGNAL */

  wce_readout u_readout (
    .clk               (clk),
    .rst_n             (logic_rst_n),
    .handshake_rst_n   (handshake_rst_n),
    .scan_en           (scan_en),
    .tile_results      (tile_results),
    .result_toggle     (tile_toggles[0]),
    .result_write      (result_write),
    .result_busy_next  (result_busy_next),
    .job_start         (job_start),
    .cfg_outputs_m1    (cfg_outputs_m1),
    .cfg_windows_m1    (cfg_windows_m1),
    .job_running       (job_running),
    .job_channels_sent (job_channels_sent),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data)
  );

  // tile array, row 0 next to the macros, column J taking pixels 4J to 4J+5 of its row
  wce_tile u_tile_00 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .stall      (stall_row[0]),
    .act_pixels (row_pixels[0][47:0]),
    .act_row    (row_index[0]),
    .wgt_data   (row_weights[0]),
    .ctl_valid  (row_valid[0]),
    .ctl_first  (row_first[0]),
    .ctl_last   (row_last[0]),
    .ctl_scale  (row_scale[0]),
    .ctl_shift  (row_shift[0]),
    .res_data   (tile_results[0]),
    .res_valid  (tile_toggles[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  wce_tile u_tile_01 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .stall      (stall_row[0]),
    .act_pixels (row_pixels[0][79:32]),
    .act_row    (row_index[0]),
    .wgt_data   (row_weights[0]),
    .ctl_valid  (row_valid[0]),
    .ctl_first  (row_first[0]),
    .ctl_last   (row_last[0]),
    .ctl_scale  (row_scale[0]),
    .ctl_shift  (row_shift[0]),
    .res_data   (tile_results[1]),
    .res_valid  (tile_toggles[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  wce_tile u_tile_02 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .stall      (stall_row[0]),
    .act_pixels (row_pixels[0][111:64]),
    .act_row    (row_index[0]),
    .wgt_data   (row_weights[0]),
    .ctl_valid  (row_valid[0]),
    .ctl_first  (row_first[0]),
    .ctl_last   (row_last[0]),
    .ctl_scale  (row_scale[0]),
    .ctl_shift  (row_shift[0]),
    .res_data   (tile_results[2]),
    .res_valid  (tile_toggles[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  wce_tile u_tile_03 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .stall      (stall_row[0]),
    .act_pixels (row_pixels[0][143:96]),
    .act_row    (row_index[0]),
    .wgt_data   (row_weights[0]),
    .ctl_valid  (row_valid[0]),
    .ctl_first  (row_first[0]),
    .ctl_last   (row_last[0]),
    .ctl_scale  (row_scale[0]),
    .ctl_shift  (row_shift[0]),
    .res_data   (tile_results[3]),
    .res_valid  (tile_toggles[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  wce_tile u_tile_10 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .stall      (stall_row[1]),
    .act_pixels (row_pixels[1][47:0]),
    .act_row    (row_index[1]),
    .wgt_data   (row_weights[1]),
    .ctl_valid  (row_valid[1]),
    .ctl_first  (row_first[1]),
    .ctl_last   (row_last[1]),
    .ctl_scale  (row_scale[1]),
    .ctl_shift  (row_shift[1]),
    .res_data   (tile_results[4]),
    .res_valid  (tile_toggles[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  wce_tile u_tile_11 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .stall      (stall_row[1]),
    .act_pixels (row_pixels[1][79:32]),
    .act_row    (row_index[1]),
    .wgt_data   (row_weights[1]),
    .ctl_valid  (row_valid[1]),
    .ctl_first  (row_first[1]),
    .ctl_last   (row_last[1]),
    .ctl_scale  (row_scale[1]),
    .ctl_shift  (row_shift[1]),
    .res_data   (tile_results[5]),
    .res_valid  (tile_toggles[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  wce_tile u_tile_12 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .stall      (stall_row[1]),
    .act_pixels (row_pixels[1][111:64]),
    .act_row    (row_index[1]),
    .wgt_data   (row_weights[1]),
    .ctl_valid  (row_valid[1]),
    .ctl_first  (row_first[1]),
    .ctl_last   (row_last[1]),
    .ctl_scale  (row_scale[1]),
    .ctl_shift  (row_shift[1]),
    .res_data   (tile_results[6]),
    .res_valid  (tile_toggles[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  wce_tile u_tile_13 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .stall      (stall_row[1]),
    .act_pixels (row_pixels[1][143:96]),
    .act_row    (row_index[1]),
    .wgt_data   (row_weights[1]),
    .ctl_valid  (row_valid[1]),
    .ctl_first  (row_first[1]),
    .ctl_last   (row_last[1]),
    .ctl_scale  (row_scale[1]),
    .ctl_shift  (row_shift[1]),
    .res_data   (tile_results[7]),
    .res_valid  (tile_toggles[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  wce_tile u_tile_20 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .stall      (stall_row[2]),
    .act_pixels (row_pixels[2][47:0]),
    .act_row    (row_index[2]),
    .wgt_data   (row_weights[2]),
    .ctl_valid  (row_valid[2]),
    .ctl_first  (row_first[2]),
    .ctl_last   (row_last[2]),
    .ctl_scale  (row_scale[2]),
    .ctl_shift  (row_shift[2]),
    .res_data   (tile_results[8]),
    .res_valid  (tile_toggles[8]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[17:16]),
    .scan_out   (scan_out[17:16])
  );

  wce_tile u_tile_21 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .stall      (stall_row[2]),
    .act_pixels (row_pixels[2][79:32]),
    .act_row    (row_index[2]),
    .wgt_data   (row_weights[2]),
    .ctl_valid  (row_valid[2]),
    .ctl_first  (row_first[2]),
    .ctl_last   (row_last[2]),
    .ctl_scale  (row_scale[2]),
    .ctl_shift  (row_shift[2]),
    .res_data   (tile_results[9]),
    .res_valid  (tile_toggles[9]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:18]),
    .scan_out   (scan_out[19:18])
  );

  wce_tile u_tile_22 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .stall      (stall_row[2]),
    .act_pixels (row_pixels[2][111:64]),
    .act_row    (row_index[2]),
    .wgt_data   (row_weights[2]),
    .ctl_valid  (row_valid[2]),
    .ctl_first  (row_first[2]),
    .ctl_last   (row_last[2]),
    .ctl_scale  (row_scale[2]),
    .ctl_shift  (row_shift[2]),
    .res_data   (tile_results[10]),
    .res_valid  (tile_toggles[10]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[21:20]),
    .scan_out   (scan_out[21:20])
  );

  wce_tile u_tile_23 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .stall      (stall_row[2]),
    .act_pixels (row_pixels[2][143:96]),
    .act_row    (row_index[2]),
    .wgt_data   (row_weights[2]),
    .ctl_valid  (row_valid[2]),
    .ctl_first  (row_first[2]),
    .ctl_last   (row_last[2]),
    .ctl_scale  (row_scale[2]),
    .ctl_shift  (row_shift[2]),
    .res_data   (tile_results[11]),
    .res_valid  (tile_toggles[11]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:22]),
    .scan_out   (scan_out[23:22])
  );

  wce_tile u_tile_30 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .stall      (stall_row[3]),
    .act_pixels (row_pixels[3][47:0]),
    .act_row    (row_index[3]),
    .wgt_data   (row_weights[3]),
    .ctl_valid  (row_valid[3]),
    .ctl_first  (row_first[3]),
    .ctl_last   (row_last[3]),
    .ctl_scale  (row_scale[3]),
    .ctl_shift  (row_shift[3]),
    .res_data   (tile_results[12]),
    .res_valid  (tile_toggles[12]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[25:24]),
    .scan_out   (scan_out[25:24])
  );

  wce_tile u_tile_31 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .stall      (stall_row[3]),
    .act_pixels (row_pixels[3][79:32]),
    .act_row    (row_index[3]),
    .wgt_data   (row_weights[3]),
    .ctl_valid  (row_valid[3]),
    .ctl_first  (row_first[3]),
    .ctl_last   (row_last[3]),
    .ctl_scale  (row_scale[3]),
    .ctl_shift  (row_shift[3]),
    .res_data   (tile_results[13]),
    .res_valid  (tile_toggles[13]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:26]),
    .scan_out   (scan_out[27:26])
  );

  wce_tile u_tile_32 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .stall      (stall_row[3]),
    .act_pixels (row_pixels[3][111:64]),
    .act_row    (row_index[3]),
    .wgt_data   (row_weights[3]),
    .ctl_valid  (row_valid[3]),
    .ctl_first  (row_first[3]),
    .ctl_last   (row_last[3]),
    .ctl_scale  (row_scale[3]),
    .ctl_shift  (row_shift[3]),
    .res_data   (tile_results[14]),
    .res_valid  (tile_toggles[14]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[29:28]),
    .scan_out   (scan_out[29:28])
  );

  wce_tile u_tile_33 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .stall      (stall_row[3]),
    .act_pixels (row_pixels[3][143:96]),
    .act_row    (row_index[3]),
    .wgt_data   (row_weights[3]),
    .ctl_valid  (row_valid[3]),
    .ctl_first  (row_first[3]),
    .ctl_last   (row_last[3]),
    .ctl_scale  (row_scale[3]),
    .ctl_shift  (row_shift[3]),
    .res_data   (tile_results[15]),
    .res_valid  (tile_toggles[15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:30]),
    .scan_out   (scan_out[31:30])
  );

  // Tie chain 32 until the flow stitches the top's own flops into the chains.
  assign scan_out[32] = 1'b0;

endmodule
