module rh_center_stage #(
  parameter int VOTE_LANES    = 8,
  parameter int QUEUE_DEPTH   = 8,
  parameter int ENQUEUE_WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             intake_stop,
  input  logic             scan_en,
  input  logic             hit_valid,
  input  logic [31:0]      hit_data,
  output logic             hit_ready,
  output logic             port_empty,
  output logic             replay_write,
  output logic             replay_buffer,
  output logic [7:0]       replay_addr,
  output logic [31:0]      replay_data,
  output logic             event_valid,
  input  logic             event_ready,
  output rh_pkg::event_t   event_data,
  input  logic [8:0]       bist_en,
  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  output logic [7:0][15:0] bist_bank_data,
  output logic [63:0]      bist_locus_data
);

  // a bin can take one vote from every lane in one cycle
  localparam int INC_BITS = $clog2(VOTE_LANES + 1);

  logic                                head_valid;
  logic [31:0]                         head_data;
  logic                                spare_valid;
  // only the type bit of the spare word matters to the intake
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                         spare_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                pop;
  logic                                admit;

  logic                                start;
  logic                                lanes_ready;
  logic                                lanes_credit;
  logic                                lanes_idle;
  logic                                table_busy;
  logic                                table_read;
  logic [7:0]                          table_addr;
  logic [63:0]                         table_data;
  logic                                write_request;
  logic                                write_grant;

  logic [VOTE_LANES-1:0]               vote_valid;
  logic [VOTE_LANES-1:0][5:0]          vote_row;
  logic [VOTE_LANES-1:0][5:0]          vote_column;
  logic                                advance;
  logic                                scatter_idle;
  logic [7:0]                          bank_valid;
  logic [7:0]                          bank_take;
  logic [7:0][7:0]                     bank_addr;
  logic [7:0][1:0][INC_BITS-1:0]       bank_increment;
  logic [7:0][15:0]                    take_data;

  logic                                config_write;
  logic                                event_start;
  logic                                table_valid;
  logic [7:0]                          peak_threshold;
  logic [63:0]                         locus_data;

  logic                                swept;
  logic                                readout_start;
  logic                                readout_done;
  logic                                take_valid;
  logic [7:0]                          take_addr;

  // hit port
  rh_skid #(
    .WIDTH (32)
  ) u_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .in_valid    (hit_valid),
    .in_data     (hit_data),
    .in_ready    (hit_ready),
    .admit       (admit),
    .out_valid   (head_valid),
    .out_data    (head_data),
    .spare_valid (spare_valid),
    .spare_data  (spare_data),
    .out_ready   (pop)
  );

  // the buffer holds no word and takes none
  assign port_empty = ~hit_ready & ~head_valid & ~spare_valid;

  rh_intake u_intake (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .intake_stop   (intake_stop),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_control   (hit_data[31]),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .spare_valid   (spare_valid),
    .spare_control (spare_data[31]),
    .pop           (pop),
    .admit         (admit),
    .lanes_ready   (lanes_ready),
    .lanes_credit  (lanes_credit),
    .lanes_idle    (lanes_idle),
    .start         (start),
    .write_request (write_request),
    .write_grant   (write_grant),
    .scatter_idle  (scatter_idle),
    .table_valid   (table_valid),
    .config_write  (config_write),
    .event_start   (event_start),
    .swept         (swept),
    .readout_start (readout_start),
    .readout_done  (readout_done),
    .event_valid   (event_valid),
    .event_ready   (event_ready),
    .buffer        (event_data.buffer),
    .hits          (event_data.hits),
    .partial       (event_data.partial),
    .overflow      (event_data.overflow),
    .no_table      (event_data.no_table),
    .number        (event_data.number),
    .replay_write  (replay_write),
    .replay_addr   (replay_addr),
    .replay_data   (replay_data)
  );

  assign replay_buffer = event_data.buffer;

  // settings
  rh_config u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .scan_en        (scan_en),
    .write          (config_write),
    .register       (head_data[29:24]),
    .index          (head_data[21:16]),
    .data           (head_data[15:0]),
    .event_start    (event_start),
    .peak_threshold (peak_threshold),
    .radius_min     (event_data.radius_min),
    .radius_max     (event_data.radius_max),
    .length_base    (event_data.length_base),
    .axis_table     (event_data.axis_table),
    .locus_data     (locus_data),
    .table_valid    (table_valid)
  );

  // locus table and lanes
  rh_locus_table u_locus_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_en       (table_read),
    .read_addr     (table_addr),
    .write_request (write_request),
    .write_addr    (head_data[23:16]),
    .write_data    (locus_data),
    .table_busy    (table_busy),
    .write_grant   (write_grant),
    .read_data     (table_data),
    .bist_en       (bist_en[8]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data)
  );

  assign bist_locus_data = table_data;

  rh_lanes #(
    .VOTE_LANES (VOTE_LANES)
  ) u_lanes (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .advance      (advance),
    .start        (start),
    .start_row    (head_data[11:6]),
    .start_column (head_data[5:0]),
    .ready        (lanes_ready),
    .credit       (lanes_credit),
    .table_busy   (table_busy),
    .idle         (lanes_idle),
    .table_read   (table_read),
    .table_addr   (table_addr),
    .table_data   (table_data),
    .vote_valid   (vote_valid),
    .vote_row     (vote_row),
    .vote_column  (vote_column)
  );

  // merge, bank queues and vote banks
  rh_scatter #(
    .VOTE_LANES    (VOTE_LANES),
    .INC_BITS      (INC_BITS),
    .QUEUE_DEPTH   (QUEUE_DEPTH),
    .ENQUEUE_WIDTH (ENQUEUE_WIDTH)
  ) u_scatter (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .vote_valid     (vote_valid),
    .vote_row       (vote_row),
    .vote_column    (vote_column),
    .advance        (advance),
    .idle           (scatter_idle),
    .take_valid     (take_valid),
    .take_addr      (take_addr),
    .bank_valid     (bank_valid),
    .bank_take      (bank_take),
    .bank_addr      (bank_addr),
    .bank_increment (bank_increment)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    rh_vote_bank #(
      .BYTES    (2),
      .INC_BITS (INC_BITS)
    ) u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .op_valid       (bank_valid[bank]),
      .op_take        (bank_take[bank]),
      .op_addr        (bank_addr[bank]),
      .op_increment   (bank_increment[bank]),
      /* verilator lint_off PINCONNECTEMPTY */
      .take_valid     (),
      /* verilator lint_on PINCONNECTEMPTY */
      .take_data      (take_data[bank]),
      /* verilator lint_off PINCONNECTEMPTY */
      .clamp          (),
      /* verilator lint_on PINCONNECTEMPTY */
      .bist_en        (bist_en[bank]),
      .bist_read      (bist_read),
      .bist_write     (bist_write),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_read_data (bist_bank_data[bank])
    );
  end

  // readout
  rh_peak_finder u_peak_finder (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .scan_en     (scan_en),
    .start       (readout_start),
    .threshold   (peak_threshold),
    .swept       (swept),
    .done        (readout_done),
    .take_valid  (take_valid),
    .take_addr   (take_addr),
    .take_data   (take_data),
    .count       (event_data.count),
    .cand_row    (event_data.cand_row),
    .cand_column (event_data.cand_column),
    .cand_votes  (event_data.cand_votes)
  );

endmodule
