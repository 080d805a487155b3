module ring_hough #(
  parameter int VOTE_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hit_valid,
  input  logic [31:0] hit_data,
  output logic        hit_ready,
  output logic        cand_valid,
  output logic [63:0] cand_data,
  input  logic        cand_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  // scan chains are stitched in the layout, so the inputs stay unread here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  logic               rst_sync_n;
  logic               bist_request;
  logic               flush;
  logic               intake_stop;
  logic               hold_output;
  logic               output_between;
  logic               port_empty;
  logic               mbist_start;
  logic               mbist_busy;
  logic [14:0]        fail_map;

  logic               replay_write;
  logic               replay_buffer;
  logic [7:0]         replay_addr;
  logic [31:0]        replay_data;
  logic               event_valid;
  logic               event_ready;
  rh_pkg::event_t     event_data;

  logic [14:0]        bist_en;
  logic               bist_read;
  logic               bist_write;
  logic [7:0]         bist_addr;
  logic               bist_data;
  logic [7:0][15:0]   center_bank_data;
  logic [63:0]        locus_data;
  logic [3:0][31:0]   axis_bank_data;
  logic [1:0][31:0]   replay_test_data;

  assign scan_out = '0;

  // reset and test start
  rh_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  rh_sync u_bist_sync (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .async_in (bist_start),
    .sync_out (bist_request)
  );

  rh_control u_control (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .bist_request   (bist_request),
    .output_between (output_between),
    .port_empty     (port_empty),
    .mbist_busy     (mbist_busy),
    .mbist_fail     (|fail_map),
    .intake_stop    (intake_stop),
    .hold_output    (hold_output),
    .flush          (flush),
    .mbist_start    (mbist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  rh_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .start            (mbist_start),
    .busy             (mbist_busy),
    .bist_en          (bist_en),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .center_bank_data (center_bank_data),
    .axis_bank_data   (axis_bank_data),
    .locus_data       (locus_data),
    .replay_data      (replay_test_data),
    .fail_map         (fail_map)
  );

  // center vote and peak finder
  rh_center_stage #(
    .VOTE_LANES (VOTE_LANES)
  ) u_center (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .flush           (flush),
    .intake_stop     (intake_stop),
    .scan_en         (scan_en),
    .hit_valid       (hit_valid),
    .hit_data        (hit_data),
    .hit_ready       (hit_ready),
    .port_empty      (port_empty),
    .replay_write    (replay_write),
    .replay_buffer   (replay_buffer),
    .replay_addr     (replay_addr),
    .replay_data     (replay_data),
    .event_valid     (event_valid),
    .event_ready     (event_ready),
    .event_data      (event_data),
    .bist_en         ({bist_en[12], bist_en[7:0]}),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_bank_data  (center_bank_data),
    .bist_locus_data (locus_data)
  );

  // axis vote, argmax and output
  rh_axis_stage u_axis (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .flush            (flush),
    .hold_output      (hold_output),
    .scan_en          (scan_en),
    .replay_write     (replay_write),
    .replay_buffer    (replay_buffer),
    .replay_addr      (replay_addr),
    .replay_data      (replay_data),
    .event_valid      (event_valid),
    .event_ready      (event_ready),
    .event_data       (event_data),
    .cand_valid       (cand_valid),
    .cand_data        (cand_data),
    .cand_ready       (cand_ready),
    .output_between   (output_between),
    .bist_en          ({bist_en[14:13], bist_en[11:8]}),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_bank_data   (axis_bank_data),
    .bist_replay_data (replay_test_data)
  );

endmodule
