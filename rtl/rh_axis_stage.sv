module rh_axis_stage #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             hold_output,
  input  logic             scan_en,
  input  logic             replay_write,
  input  logic             replay_buffer,
  input  logic [7:0]       replay_addr,
  input  logic [31:0]      replay_data,
  input  logic             event_valid,
  output logic             event_ready,
  input  rh_pkg::event_t   event_data,
  output logic             cand_valid,
  output logic [63:0]      cand_data,
  input  logic             cand_ready,
  output logic             output_between,
  input  logic [5:0]       bist_en,
  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  output logic [3:0][31:0] bist_bank_data,
  output logic [1:0][31:0] bist_replay_data
);

  typedef enum logic [2:0] {
    SWEEP   = 3'd0,
    DRAIN   = 3'd1,
    IDLE    = 3'd2,
    VOTE    = 3'd3,
    SEARCH  = 3'd4,
    HANDOFF = 3'd5
  } state_t;

  state_t            state;
  state_t            state_next;
  rh_pkg::event_t    record;
  logic              gated_clk;
  logic              clock_enable;
  logic              flushed;
  logic              accept;
  logic              handoff;
  logic              output_free;
  logic [8:0]        hit_total;

  logic              replay_read;
  logic [7:0]        replay_read_addr;
  logic              replay_hit_valid;
  logic [11:0]       replay_hit;
  logic              replay_active;

  logic              vote_start;
  logic              vote_busy;
  logic [3:0]        vote_op_valid;
  logic [3:0][7:0]   vote_op_addr;
  logic [3:0][3:0]   vote_op_increment;

  logic              sweep;
  logic              sweep_last;
  logic              search_start;
  logic              argmax_busy;
  logic              take_valid;
  logic [7:0]        take_addr;
  logic [3:0]        bank_take_valid;
  logic [3:0][31:0]  bank_take_data;
  logic [7:0][3:0]   result_orientation;
  logic [7:0][1:0]   result_ratio;
  logic [7:0][2:0]   result_length;
  logic [7:0][7:0]   result_votes;

  // own clock for everything but the banks, the buffers and the output
  // the enable decodes the state for the event handshake, because accept fans out to the whole record
  assign clock_enable = (flush & !flushed)
                      | (!flush & ((state == SWEEP) | (state == DRAIN)))
                      | (state == VOTE)
                      | (state == SEARCH)
                      | (event_valid & (state == IDLE))
                      | handoff
                      | vote_busy
                      | argmax_busy
                      | replay_active;

  rh_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // event sequence
  assign accept       = event_valid & event_ready;
  assign handoff      = (state == HANDOFF) & output_free;
  assign sweep        = (state == SWEEP) & !flush;
  assign vote_start   = accept;
  assign search_start = (state == VOTE) & !vote_busy & !flush;
  assign hit_total    = (event_data.count == 4'd0) ? 9'd0
                      : (event_data.hits > 10'd256) ? 9'd256
                      : event_data.hits[8:0];

  always_comb begin
    state_next = state;
    case (state)
      SWEEP: begin
        if (sweep_last) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!argmax_busy) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (accept) begin
          state_next = VOTE;
        end
      end
      VOTE: begin
        if (!vote_busy) begin
          state_next = SEARCH;
        end
      end
      SEARCH: begin
        if (!argmax_busy) begin
          state_next = HANDOFF;
        end
      end
      HANDOFF: begin
        if (handoff) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = SWEEP;
      end
    endcase
    if (flush) begin
      state_next = SWEEP;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= SWEEP;
      event_ready <= 1'b0;
      flushed     <= 1'b0;
    end else begin
      state       <= state_next;
      event_ready <= (state_next == IDLE);
      flushed     <= flush;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else if (accept) begin
      record <= event_data;
    end
  end

  // replay buffers
  rh_replay u_replay (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .write          (replay_write),
    .write_buffer   (replay_buffer),
    .write_addr     (replay_addr),
    .write_data     (replay_data),
    .read           (replay_read),
    .read_buffer    (record.buffer),
    .read_addr      (replay_read_addr),
    .hit_valid      (replay_hit_valid),
    .hit            (replay_hit),
    .capture_active (replay_active),
    .bist_en        (bist_en[5:4]),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .read_data      (bist_replay_data)
  );

  // axis vote
  rh_axis_vote #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_vote (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .start        (vote_start),
    .hit_total    (hit_total),
    .count        (record.count),
    .cand_row     (record.cand_row),
    .cand_column  (record.cand_column),
    .radius_min   (record.radius_min),
    .radius_max   (record.radius_max),
    .length_base  (record.length_base),
    .axis_table   (record.axis_table),
    .replay_read  (replay_read),
    .replay_addr  (replay_read_addr),
    .replay_valid (replay_hit_valid),
    .replay_hit   (replay_hit),
    .op_valid     (vote_op_valid),
    .op_addr      (vote_op_addr),
    .op_increment (vote_op_increment),
    .busy         (vote_busy)
  );

  // clear sweep and argmax
  rh_argmax u_argmax (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .sweep       (sweep),
    .sweep_last  (sweep_last),
    .start       (search_start),
    .count       (record.count),
    .busy        (argmax_busy),
    .take_valid  (take_valid),
    .take_addr   (take_addr),
    .data_valid  (bank_take_valid),
    .data        (bank_take_data),
    .orientation (result_orientation),
    .ratio       (result_ratio),
    .length      (result_length),
    .votes       (result_votes)
  );

  // accumulator banks, byte b of bank k holding orientation 4k + b
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    rh_vote_bank #(
      .BYTES    (4),
      .INC_BITS (1)
    ) u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .op_valid       (vote_op_valid[bank] | take_valid),
      .op_take        (take_valid),
      .op_addr        (take_valid ? take_addr : vote_op_addr[bank]),
      .op_increment   (vote_op_increment[bank]),
      .take_valid     (bank_take_valid[bank]),
      .take_data      (bank_take_data[bank]),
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

  // candidate words
  rh_output u_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .hold_output    (hold_output),
    .load           (handoff),
    .free           (output_free),
    .hits           (record.hits),
    .partial        (record.partial),
    .overflow       (record.overflow),
    .no_table       (record.no_table),
    .number         (record.number),
    .count          (record.count),
    .cand_row       (record.cand_row),
    .cand_column    (record.cand_column),
    .cand_votes     (record.cand_votes),
    .orientation    (result_orientation),
    .ratio          (result_ratio),
    .length         (result_length),
    .axis_votes     (result_votes),
    .cand_valid     (cand_valid),
    .cand_data      (cand_data),
    .cand_ready     (cand_ready),
    .output_between (output_between)
  );

endmodule
