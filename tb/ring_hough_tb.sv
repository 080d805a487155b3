`timescale 1ns/1ps

module ring_hough_tb;

  localparam int VOTE_LANES = 4;
  localparam int HIT_CYCLES = 64 / VOTE_LANES;
  localparam int SWEEP_CYCLES = 256;
  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int QUEUE_DEPTH = 256;
  localparam int LOG_DEPTH = 1 << 14;
  localparam int EVENT_DEPTH = 4096;
  localparam longint CYCLE_LIMIT = 4000000;
  localparam logic [63:0] EXPECT_END = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] EXPECT_ANY = 64'hEEEE_EEEE_EEEE_EEEE;
  localparam logic [31:0] STIM_END = 32'hFFFF_FFFF;

  // the block leaves reset on the second edge after rst_n rises, then sweeps for 256 cycles
  localparam int FIRST_HIT_AFTER_RESET = 2 + SWEEP_CYCLES + 1;
  // bist_start passes two synchronizer stages before hit_ready is forced low
  localparam int BIST_HIT_STOP = 4;
  localparam int BIST_OUTPUT_HOLD = 5;

  localparam logic [5:0] REG_THRESHOLD = 6'h01;
  localparam logic [5:0] REG_WINDOW = 6'h02;
  localparam logic [5:0] REG_BASE = 6'h03;
  localparam logic [5:0] REG_AXIS = 6'h04;
  localparam logic [5:0] REG_LOCUS_DATA = 6'h08;
  localparam logic [5:0] REG_LOCUS_WRITE = 6'h09;
  localparam logic [5:0] REG_TABLE_VALID = 6'h0A;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hit_valid = 1'b0;
  logic [31:0] hit_data = '0;
  logic        hit_ready;
  logic        cand_valid;
  logic [63:0] cand_data;
  logic        cand_ready = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  ring_hough dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit_valid  (hit_valid),
    .hit_data   (hit_data),
    .hit_ready  (hit_ready),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .cand_ready (cand_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // run settings
  string test_name = "workload";
  string case_dir = "tests/cases";
  real period_ns = 7.5;
  bit self_predict = 1'b0;
  bit cross_check = 1'b0;
  bit verbose = 1'b0;
  int unsigned random_state = 32'h2545_F491;

  // results
  longint hit_taken_count = 0;
  longint cand_taken_count = 0;
  int error_count = 0;
  int note_count = 0;
  string first_error = "";
  longint cycle = 0;

  function automatic void fail_check(input string text);
    error_count++;
    if (error_count == 1) first_error = text;
    if (error_count <= 40) $display("ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, text);
  endfunction

  function automatic void note(input string text);
    note_count++;
    if (note_count <= 40) $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    $display("run %s: %0d cycles, %0d hit words, %0d candidate words, %0d errors", test_name, cycle,
             hit_taken_count, cand_taken_count, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // fitter ready pattern from the bench's own random source
  int ready_pattern = 0;
  int ready_force = -1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(negedge clk) begin
    if (ready_force >= 0) cand_ready = ready_force[0];
    else if (ready_pattern == 0 || ready_pattern >= 256) cand_ready = 1'b1;
    else cand_ready = (next_random() & 32'hFF) < ready_pattern;
  end

  // shadow of the registers and the locus table
  logic [7:0]  stage_threshold = 8'd20;
  logic [6:0]  stage_low = 7'd0;
  logic [6:0]  stage_high = 7'd127;
  logic [7:0]  stage_base = 8'd0;
  logic [7:0]  stage_axis [64];
  logic [7:0]  work_threshold = 8'd20;
  logic [6:0]  work_low = 7'd0;
  logic [6:0]  work_high = 7'd127;
  logic [7:0]  work_base = 8'd0;
  logic [7:0]  work_axis [64];
  logic [63:0] locus_holding = '0;
  logic [63:0] locus [256];
  bit          locus_known [256];
  bit          table_valid = 1'b0;

  // event being received on the hit stream
  bit          event_open = 1'b0;
  int          event_hits = 0;
  int          event_voted = 0;
  bit          event_no_table = 1'b0;
  bit          event_table_unknown = 1'b0;
  longint      event_first_hit = 0;
  int          events_in_epoch = 0;
  int          epoch = 0;
  logic [7:0]  histogram [4096];
  int          replay_x [256];
  int          replay_y [256];
  logic [7:0]  accumulator [8][4][16][8];
  int          cand_count = 0;
  int          cand_row [9];
  int          cand_col [9];
  int          cand_votes [9];

  // ended events waiting for their candidate words
  int          queue_head = 0;
  int          queue_count = 0;
  int          q_serial [QUEUE_DEPTH];
  int          q_hits [QUEUE_DEPTH];
  int          q_voted [QUEUE_DEPTH];
  bit          q_no_table [QUEUE_DEPTH];
  int          q_number [QUEUE_DEPTH];
  bit          q_partial [QUEUE_DEPTH];
  bit          q_known [QUEUE_DEPTH];
  int          q_words [QUEUE_DEPTH];
  logic [63:0] q_word [QUEUE_DEPTH][8];

  // per-event timing, by serial number
  int          event_serial = 0;
  int          s_hits [EVENT_DEPTH];
  bit          s_voting [EVENT_DEPTH];
  int          s_epoch [EVENT_DEPTH];
  longint      s_first_hit [EVENT_DEPTH];
  longint      s_end [EVENT_DEPTH];
  longint      s_first_word [EVENT_DEPTH];
  longint      s_last_word [EVENT_DEPTH];
  bit          s_done [EVENT_DEPTH];

  // candidate stream state
  bit          cand_in_event = 1'b0;
  int          cand_index = 0;
  logic [63:0] cand_first = '0;
  int          cand_previous_votes = 0;
  bit          cur_valid = 1'b0;
  int          cur_slot = 0;
  int          cur_serial = 0;
  int          completed_events = 0;
  bit          prev_cand_valid = 1'b0;
  bit          prev_cand_ready = 1'b0;
  logic [63:0] prev_cand_data = '0;

  // hit stream state
  int          hit_serial = 0;
  longint      hit_log [LOG_DEPTH];
  longint      last_voting_hit = -1;

  // reset and memory test state
  bit          in_reset = 1'b0;
  bit          powered = 1'b0;
  int          since_release = 0;
  bit          bist_requested = 1'b0;
  bit          bist_taken = 1'b0;
  bit          bist_done_at_request = 1'b0;
  longint      bist_request_cycle = 0;
  longint      bist_taken_cycle = 0;
  longint      sweep_end_cycle = 0;
  bit          prev_bist_start = 1'b0;
  bit          prev_bist_done = 1'b0;
  bit          prev_bist_fail = 1'b0;
  int          bist_rise_count = 0;
  int          bist_fall_count = 0;
  bit          ready_reported = 1'b0;
  bit          ready_seen = 1'b0;
  int          ready_edges = 0;
  bit          bypass_reset = 1'b0;
  int          last_bist_edges = 0;

  // expected words from the case file
  bit          use_expect = 1'b0;
  logic [63:0] expect_words [EXPECT_DEPTH];
  int          expect_pointer = 0;
  logic [63:0] stim_words [STIM_DEPTH];

  // watchdog on every wait of the stimulus
  string       wait_name = "";
  longint      wait_start = 0;
  longint      wait_limit = 0;

  function automatic void begin_wait(input string name, input longint limit);
    wait_name = name;
    wait_start = cycle;
    wait_limit = limit;
  endfunction

  function automatic void end_wait();
    wait_limit = 0;
  endfunction

  // word formats
  function automatic logic [31:0] hit_word(input int x, input int y);
    return {2'b00, 18'd0, y[5:0], x[5:0]};
  endfunction

  function automatic logic [31:0] end_word();
    return {2'b01, 30'd0};
  endfunction

  function automatic logic [31:0] config_word(input logic [5:0] number, input logic [7:0] index,
                                              input logic [15:0] data);
    return {2'b10, number, index, data};
  endfunction

  function automatic logic [63:0] candidate_word(input bit last, input bit empty, input bit partial,
                                                 input bit overflow, input bit no_table, input int index,
                                                 input int number, input int row, input int column,
                                                 input int votes, input int orientation, input int ratio,
                                                 input int length, input int axis_votes, input int hits);
    logic [63:0] word;
    word = '0;
    word[62] = last;
    word[61] = empty;
    word[60] = partial;
    word[59] = overflow;
    word[58] = no_table;
    word[57:55] = index[2:0];
    word[54:47] = number[7:0];
    word[46:41] = row[5:0];
    word[40:35] = column[5:0];
    word[34:27] = votes[7:0];
    word[26:23] = orientation[3:0];
    word[22:21] = ratio[1:0];
    word[20:18] = length[2:0];
    word[17:10] = axis_votes[7:0];
    word[9:0] = (hits > 1023) ? 10'd1023 : hits[9:0];
    return word;
  endfunction

  function automatic string describe(input logic [63:0] word);
    return $sformatf("%016h (last %0d empty %0d partial %0d overflow %0d no_table %0d index %0d event %0d row %0d column %0d votes %0d orientation %0d ratio %0d length %0d axis_votes %0d hits %0d)",
                     word, word[62], word[61], word[60], word[59], word[58], word[57:55], word[54:47],
                     word[46:41], word[40:35], word[34:27], word[26:23], word[22:21], word[20:18],
                     word[17:10], word[9:0]);
  endfunction

  // algorithm of the specification, for the bench's own cases
  function automatic void add_center_vote(input int x, input int y);
    if (x < 0 || x > 63 || y < 0 || y > 63) return;
    if (histogram[64 * y + x] != 8'd255) histogram[64 * y + x] = histogram[64 * y + x] + 8'd1;
  endfunction

  function automatic void vote_center(input int x, input int y);
    int address;
    int dx;
    int dy;
    logic [63:0] entry;
    for (int k = 0; k < 8; k++) begin
      address = 32 * (y / 8) + 8 * (x / 16) + k;
      entry = locus[address];
      if (!locus_known[address]) event_table_unknown = 1'b1;
      for (int j = 0; j < 4; j++) begin
        dx = $signed(entry[16 * j +: 8]);
        dy = $signed(entry[16 * j + 8 +: 8]);
        add_center_vote(x + dx, y + dy);
        add_center_vote(x - dx, y - dy);
      end
    end
  endfunction

  function automatic int bin_value(input int y, input int x);
    if (x < 0 || x > 63 || y < 0 || y > 63) return 0;
    return int'(histogram[64 * y + x]);
  endfunction

  function automatic void insert_candidate(input int y, input int x, input int votes);
    int place;
    for (int i = 0; i < cand_count; i++)
      if (cand_votes[i] == votes && (cand_row[i] > y ? cand_row[i] - y : y - cand_row[i]) <= 2 &&
          (cand_col[i] > x ? cand_col[i] - x : x - cand_col[i]) <= 2)
        return;
    place = 0;
    while (place < cand_count && cand_votes[place] >= votes) place++;
    for (int i = cand_count; i > place; i--) begin
      cand_row[i] = cand_row[i - 1];
      cand_col[i] = cand_col[i - 1];
      cand_votes[i] = cand_votes[i - 1];
    end
    cand_row[place] = y;
    cand_col[place] = x;
    cand_votes[place] = votes;
    if (cand_count < 8) cand_count++;
  endfunction

  function automatic void find_candidates(input int threshold);
    int v;
    cand_count = 0;
    for (int y = 0; y < 64; y++)
      for (int x = 0; x < 64; x++) begin
        v = bin_value(y, x);
        if (v > threshold &&
            v > bin_value(y, x + 1) && v > bin_value(y + 1, x - 1) &&
            v > bin_value(y + 1, x) && v > bin_value(y + 1, x + 1) &&
            v >= bin_value(y - 1, x - 1) && v >= bin_value(y - 1, x) &&
            v >= bin_value(y - 1, x + 1) && v >= bin_value(y, x - 1))
          insert_candidate(y, x, v);
      end
  endfunction

  function automatic void vote_axes(input int replayed);
    int dx;
    int dy;
    int square;
    int exponent;
    int radius;
    int a;
    int b;
    int sector;
    int direction;
    int n;
    for (int c = 0; c < 8; c++)
      for (int j = 0; j < 4; j++)
        for (int o = 0; o < 16; o++)
          for (int l = 0; l < 8; l++)
            accumulator[c][j][o][l] = 8'd0;
    for (int h = 0; h < replayed; h++)
      for (int c = 0; c < cand_count; c++) begin
        dx = replay_x[h] - cand_col[c];
        dy = replay_y[h] - cand_row[c];
        square = dx * dx + dy * dy;
        if (square == 0) continue;
        exponent = 0;
        while ((square >> (exponent + 1)) != 0) exponent++;
        radius = 8 * exponent + (((8 * square) >> exponent) % 8);
        if (radius < int'(work_low) || radius > int'(work_high)) continue;
        if (dy < 0 || (dy == 0 && dx < 0)) begin
          dx = -dx;
          dy = -dy;
        end
        a = (dx < 0) ? -dx : dx;
        b = dy;
        sector = 0;
        if (256 * b >= 51 * a) sector++;
        if (256 * b >= 106 * a) sector++;
        if (256 * b >= 171 * a) sector++;
        if (b >= a) sector++;
        if (171 * b >= 256 * a) sector++;
        if (106 * b >= 256 * a) sector++;
        if (51 * b >= 256 * a) sector++;
        direction = (dx >= 0) ? sector : 15 - sector;
        for (int j = 0; j < 4; j++)
          for (int o = 0; o < 16; o++) begin
            n = radius + int'(work_axis[16 * j + ((direction - o) & 15)]) - int'(work_base);
            if (n >= 0 && n < 32 && accumulator[c][j][o][n >> 2] != 8'd255)
              accumulator[c][j][o][n >> 2] = accumulator[c][j][o][n >> 2] + 8'd1;
          end
      end
  endfunction

  function automatic void predict_words(input int slot, input int number, input bit partial);
    int best;
    int best_ratio;
    int best_length;
    int best_orientation;
    find_candidates(int'(work_threshold));
    vote_axes(event_hits > 256 ? 256 : event_hits);
    q_known[slot] = !event_table_unknown;
    if (cand_count == 0) begin
      q_words[slot] = 1;
      q_word[slot][0] = candidate_word(1'b1, 1'b1, partial, event_hits > 256, event_no_table, 0, number,
                                       0, 0, 0, 0, 0, 0, 0, event_hits);
      return;
    end
    q_words[slot] = cand_count;
    for (int c = 0; c < cand_count; c++) begin
      best = -1;
      best_ratio = 0;
      best_length = 0;
      best_orientation = 0;
      for (int j = 0; j < 4; j++)
        for (int l = 0; l < 8; l++)
          for (int o = 0; o < 16; o++)
            if (int'(accumulator[c][j][o][l]) > best) begin
              best = int'(accumulator[c][j][o][l]);
              best_ratio = j;
              best_length = l;
              best_orientation = o;
            end
      q_word[slot][c] = candidate_word(c == cand_count - 1, 1'b0, partial, event_hits > 256, event_no_table,
                                       c, number, cand_row[c], cand_col[c], cand_votes[c], best_orientation,
                                       best_ratio, best_length, best, event_hits);
    end
  endfunction

  // register shadow
  function automatic void reset_registers();
    stage_threshold = 8'd20;
    stage_low = 7'd0;
    stage_high = 7'd127;
    stage_base = 8'd0;
    for (int i = 0; i < 64; i++) stage_axis[i] = 8'd0;
    locus_holding = '0;
    table_valid = 1'b0;
  endfunction

  function automatic void apply_config(input logic [31:0] word);
    case (word[29:24])
      REG_THRESHOLD: stage_threshold = word[7:0];
      REG_WINDOW: begin
        stage_low = word[6:0];
        stage_high = word[14:8];
      end
      REG_BASE: stage_base = word[7:0];
      REG_AXIS: stage_axis[word[21:16]] = word[7:0];
      REG_LOCUS_DATA: locus_holding[16 * word[17:16] +: 16] = word[15:0];
      REG_LOCUS_WRITE: begin
        locus[word[23:16]] = locus_holding;
        locus_known[word[23:16]] = 1'b1;
      end
      REG_TABLE_VALID: table_valid = word[0];
      default: ;
    endcase
  endfunction

  // hit stream events
  function automatic void open_event();
    event_open = 1'b1;
    event_hits = 0;
    event_voted = 0;
    event_no_table = 1'b0;
    event_table_unknown = 1'b0;
    work_threshold = stage_threshold;
    work_low = stage_low;
    work_high = stage_high;
    work_base = stage_base;
    for (int i = 0; i < 64; i++) work_axis[i] = stage_axis[i];
    if (self_predict || cross_check)
      for (int i = 0; i < 4096; i++) histogram[i] = 8'd0;
  endfunction

  function automatic void close_event();
    int slot;
    if (queue_count == QUEUE_DEPTH) begin
      fail_check("bench queue of ended events overflowed");
      return;
    end
    slot = (queue_head + queue_count) % QUEUE_DEPTH;
    queue_count++;
    q_serial[slot] = event_serial;
    q_hits[slot] = event_hits;
    q_voted[slot] = event_voted;
    q_no_table[slot] = event_no_table;
    q_number[slot] = events_in_epoch % 256;
    q_partial[slot] = events_in_epoch == 0;
    q_known[slot] = 1'b0;
    q_words[slot] = 0;
    if (self_predict || cross_check) predict_words(slot, events_in_epoch % 256, events_in_epoch == 0);
    if (event_serial < EVENT_DEPTH) begin
      s_hits[event_serial] = event_hits;
      s_voting[event_serial] = event_hits > 0 && event_voted == event_hits;
      s_epoch[event_serial] = epoch;
      s_first_hit[event_serial] = event_first_hit;
      s_end[event_serial] = cycle;
      s_done[event_serial] = 1'b0;
    end
    event_serial++;
    events_in_epoch++;
    event_open = 1'b0;
  endfunction

  function automatic void hit_accept(input logic [31:0] word);
    hit_taken_count++;
    case (word[31:30])
      2'b00: begin
        if (!event_open) open_event();
        event_hits++;
        if (event_hits == 1) event_first_hit = cycle;
        hit_log[hit_serial % LOG_DEPTH] = cycle;
        hit_serial++;
        if (table_valid) begin
          if (last_voting_hit >= 0 && cycle - last_voting_hit < HIT_CYCLES)
            fail_check($sformatf("voting hit accepted %0d cycles after the one before, at least %0d expected",
                                 cycle - last_voting_hit, HIT_CYCLES));
          last_voting_hit = cycle;
          event_voted++;
          if (self_predict || cross_check) vote_center(int'(word[5:0]), int'(word[11:6]));
        end else begin
          event_no_table = 1'b1;
        end
        if (event_hits <= 256) begin
          replay_x[event_hits - 1] = int'(word[5:0]);
          replay_y[event_hits - 1] = int'(word[11:6]);
        end
      end
      2'b01: begin
        if (!event_open) open_event();
        close_event();
      end
      2'b10: apply_config(word);
      default: ;
    endcase
  endfunction

  // a reset or a memory test ends every event in flight
  function automatic void discard_events();
    queue_count = 0;
    event_open = 1'b0;
    events_in_epoch = 0;
    table_valid = 1'b0;
    last_voting_hit = -1;
    epoch++;
  endfunction

  // candidate stream
  function automatic void compare_prediction(input logic [63:0] word);
    string text;
    if (!cur_valid) return;
    if (!q_known[cur_slot]) begin
      if (self_predict) fail_check("bench case voted with a locus table word that the bench does not know");
      return;
    end
    if (cand_index >= q_words[cur_slot]) text = $sformatf("event %0d: word %0d beyond the %0d predicted, got %s",
                                                          cur_serial, cand_index, q_words[cur_slot], describe(word));
    else if (word !== q_word[cur_slot][cand_index])
      text = $sformatf("event %0d word %0d: predicted %s, got %s", cur_serial, cand_index,
                       describe(q_word[cur_slot][cand_index]), describe(word));
    else return;
    if (self_predict) fail_check(text);
    else note({"bench algorithm differs: ", text});
  endfunction

  function automatic void compare_expected(input logic [63:0] word);
    if (expect_words[expect_pointer] === EXPECT_ANY) return;
    if (expect_words[expect_pointer] === EXPECT_END) begin
      fail_check($sformatf("candidate word after the last expected one: %s", describe(word)));
      return;
    end
    if (word !== expect_words[expect_pointer])
      fail_check($sformatf("expected word %0d: %s, got %s", expect_pointer, describe(expect_words[expect_pointer]),
                           describe(word)));
    expect_pointer++;
  endfunction

  function automatic void cand_accept(input logic [63:0] word);
    int index;
    int votes;
    cand_taken_count++;
    if (verbose) $display("cycle %0d word %s", cycle, describe(word));
    index = int'(word[57:55]);
    votes = int'(word[34:27]);
    if (word[63]) fail_check($sformatf("reserved bit 63 set: %s", describe(word)));
    if (!cand_in_event) begin
      if (queue_count == 0) begin
        fail_check($sformatf("candidate word with no ended event waiting for it: %s", describe(word)));
        cur_valid = 1'b0;
      end else begin
        cur_valid = 1'b1;
        cur_slot = queue_head;
        cur_serial = q_serial[queue_head];
        queue_head = (queue_head + 1) % QUEUE_DEPTH;
        queue_count--;
        if (int'(word[54:47]) != q_number[cur_slot])
          fail_check($sformatf("event number %0d, expected %0d: %s", word[54:47], q_number[cur_slot], describe(word)));
        if (word[60] != q_partial[cur_slot])
          fail_check($sformatf("partial flag %0d, expected %0d: %s", word[60], q_partial[cur_slot], describe(word)));
        if (int'(word[9:0]) != (q_hits[cur_slot] > 1023 ? 1023 : q_hits[cur_slot]))
          fail_check($sformatf("hits %0d, but %0d hits were accepted: %s", word[9:0], q_hits[cur_slot], describe(word)));
        if (word[59] != (q_hits[cur_slot] > 256))
          fail_check($sformatf("overflow flag %0d with %0d hits: %s", word[59], q_hits[cur_slot], describe(word)));
        if (word[58] != q_no_table[cur_slot])
          fail_check($sformatf("no_table flag %0d, expected %0d: %s", word[58], q_no_table[cur_slot], describe(word)));
        if (q_voted[cur_slot] == 0 && !word[61])
          fail_check($sformatf("candidate from an event in which no hit voted: %s", describe(word)));
        if (cur_serial < EVENT_DEPTH) s_first_word[cur_serial] = cycle;
      end
      if (index != 0) fail_check($sformatf("first word of an event has index %0d: %s", index, describe(word)));
      cand_in_event = 1'b1;
      cand_index = 0;
      cand_first = word;
    end else begin
      cand_index++;
      if (index != cand_index)
        fail_check($sformatf("index %0d, expected %0d: %s", index, cand_index, describe(word)));
      if ({word[60:58], word[54:47], word[9:0]} != {cand_first[60:58], cand_first[54:47], cand_first[9:0]})
        fail_check($sformatf("event fields differ from the event's first word: %s", describe(word)));
      if (word[61]) fail_check($sformatf("empty flag on a later word of an event: %s", describe(word)));
      if (votes > cand_previous_votes)
        fail_check($sformatf("candidate has more votes than the one before it: %s", describe(word)));
    end
    if (word[61] && (!word[62] || word[46:10] != '0))
      fail_check($sformatf("empty word without last or with candidate fields: %s", describe(word)));
    if (index == 7 && !word[62]) fail_check($sformatf("eighth candidate without last: %s", describe(word)));
    if (self_predict || cross_check) compare_prediction(word);
    if (use_expect) compare_expected(word);
    cand_previous_votes = votes;
    if (word[62]) begin
      if ((self_predict || cross_check) && cur_valid && q_known[cur_slot] && cand_index + 1 < q_words[cur_slot]) begin
        if (self_predict) fail_check($sformatf("event ended after %0d words, %0d predicted", cand_index + 1, q_words[cur_slot]));
        else note($sformatf("bench algorithm differs: event ended after %0d words, %0d predicted", cand_index + 1, q_words[cur_slot]));
      end
      if (cur_valid && cur_serial < EVENT_DEPTH) begin
        s_last_word[cur_serial] = cycle;
        s_done[cur_serial] = 1'b1;
      end
      cand_in_event = 1'b0;
      completed_events++;
    end
  endfunction

  // port monitor, sampled on every rising edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail_check($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
    if (wait_limit > 0 && cycle - wait_start > wait_limit) begin
      fail_check($sformatf("watchdog: %s not done after %0d cycles", wait_name, wait_limit));
      finish_run();
    end
    if (powered && ($isunknown(hit_ready) || $isunknown(cand_valid) || (cand_valid === 1'b1 && $isunknown(cand_data))))
      fail_check("unknown value on hit_ready, cand_valid or an offered cand_data");

    if (rst_n !== 1'b1) begin
      powered = 1'b1;
      if (hit_ready !== 1'b0) fail_check("hit_ready high while rst_n is low");
      if (cand_valid !== 1'b0) fail_check("cand_valid high while rst_n is low");
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail_check("bist_done or bist_fail high while rst_n is low");
      if (!in_reset) begin
        in_reset = 1'b1;
        if (cand_in_event) $display("reset at cycle %0d cut an event after %0d words", cycle, cand_index + 1);
        discard_events();
        reset_registers();
        cand_in_event = 1'b0;
        bist_requested = 1'b0;
        bist_taken = 1'b0;
      end
      since_release = 0;
      prev_cand_valid = 1'b0;
      prev_cand_ready = 1'b0;
      prev_bist_start = 1'b0;
      prev_bist_done = 1'b0;
      prev_bist_fail = 1'b0;
      ready_reported = 1'b0;
      ready_seen = 1'b0;
      bypass_reset = test_mode;
    end else if (powered) begin
      in_reset = 1'b0;
      if (since_release < 1000000) since_release++;

      // hit_ready rules
      if (hit_ready && !ready_seen) begin
        ready_seen = 1'b1;
        ready_edges = since_release;
      end
      if (hit_ready && !ready_reported) begin
        if (since_release < FIRST_HIT_AFTER_RESET - (bypass_reset ? 2 : 0)) begin
          fail_check($sformatf("hit_ready high %0d edges after rst_n rose, before the clear sweep can have ended",
                               since_release));
          ready_reported = 1'b1;
        end else if (bist_requested && cycle - bist_request_cycle >= BIST_HIT_STOP) begin
          fail_check($sformatf("hit_ready high %0d edges after bist_start rose", cycle - bist_request_cycle));
          ready_reported = 1'b1;
        end else if (bist_taken && cycle > bist_taken_cycle) begin
          fail_check($sformatf("hit_ready high %0d edges after bist_done fell", cycle - bist_taken_cycle));
          ready_reported = 1'b1;
        end else if (!bist_requested && cycle < sweep_end_cycle) begin
          fail_check($sformatf("hit_ready high %0d edges after bist_done rose, before the clear sweep can have ended",
                               cycle - (sweep_end_cycle - SWEEP_CYCLES)));
          ready_reported = 1'b1;
        end
      end
      if (hit_valid && hit_ready) hit_accept(hit_data);

      // candidate stream rules
      if (prev_cand_valid && !prev_cand_ready) begin
        if (!cand_valid) fail_check($sformatf("cand_valid fell without a transfer, word %016h", prev_cand_data));
        else if (cand_data !== prev_cand_data)
          fail_check($sformatf("cand_data changed from %016h to %016h while offered", prev_cand_data, cand_data));
      end
      if (cand_valid && !cand_in_event && !(prev_cand_valid && !prev_cand_ready)) begin
        if (bist_requested && cycle - bist_request_cycle >= BIST_OUTPUT_HOLD)
          fail_check($sformatf("new event offered %0d edges after bist_start rose: %s", cycle - bist_request_cycle,
                               describe(cand_data)));
      end
      if (cand_valid && cand_ready) cand_accept(cand_data);
      prev_cand_valid = cand_valid;
      prev_cand_ready = cand_ready;
      prev_cand_data = cand_data;

      // memory test
      if (bist_start && !prev_bist_start) begin
        if (!bist_requested) begin
          bist_requested = 1'b1;
          bist_request_cycle = cycle;
          bist_done_at_request = bist_done;
          for (int i = 0; i < 256; i++) locus_known[i] = 1'b0;
        end else begin
          $display("bist_start rose again at cycle %0d while a memory test was requested or running", cycle);
        end
      end
      prev_bist_start = bist_start;
      if (bist_fail !== prev_bist_fail && !bist_requested)
        fail_check($sformatf("bist_fail changed to %b with no memory test requested", bist_fail));
      if (bist_requested && bist_done_at_request && !bist_taken && cycle - bist_request_cycle >= BIST_OUTPUT_HOLD) begin
        fail_check($sformatf("bist_done still high %0d edges after bist_start rose", cycle - bist_request_cycle));
        bist_done_at_request = 1'b0;
      end
      if (bist_done !== prev_bist_done) begin
        if (bist_done === 1'b0) begin
          bist_fall_count++;
          if (!bist_requested) begin
            fail_check("bist_done fell with no memory test requested");
          end else begin
            bist_taken = 1'b1;
            bist_taken_cycle = cycle;
          end
        end else begin
          if (!bist_requested) begin
            fail_check("bist_done rose with no memory test requested");
          end else begin
            bist_rise_count++;
            if (cand_in_event) fail_check("memory test ended before the offered event's last word was taken");
            if (bist_fail !== 1'b0) fail_check("bist_fail set after a memory test of fault-free memories");
            $display("memory test done at cycle %0d, %0d edges after bist_start rose", cycle,
                     cycle - bist_request_cycle);
            last_bist_edges = int'(cycle - bist_request_cycle);
            bist_requested = 1'b0;
            bist_taken = 1'b0;
            sweep_end_cycle = cycle + SWEEP_CYCLES;
            ready_reported = 1'b0;
            discard_events();
            if (use_expect && expect_words[expect_pointer] === EXPECT_ANY) expect_pointer++;
          end
        end
      end
      prev_bist_done = bist_done;
      prev_bist_fail = bist_fail;
    end
  end

  // stimulus steps start and end just after a falling edge
  task automatic send_word(input logic [31:0] word);
    longint taken;
    taken = hit_taken_count;
    hit_valid = 1'b1;
    hit_data = word;
    begin_wait("hit word transfer", 200000);
    while (hit_taken_count == taken) @(negedge clk);
    end_wait();
  endtask

  task automatic idle(input int cycles);
    hit_valid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic apply_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_drain();
    hit_valid = 1'b0;
    begin_wait("delivery of every ended event", 400000);
    while (queue_count != 0 || cand_in_event) @(negedge clk);
    end_wait();
  endtask

  task automatic pulse_bist();
    bist_start = 1'b1;
    repeat (4) @(negedge clk);
    bist_start = 1'b0;
  endtask

  task automatic wait_bist_done(input int rises);
    begin_wait("memory test", 600000);
    while (bist_rise_count == rises) @(negedge clk);
    end_wait();
  endtask

  task automatic run_memory_test();
    int rises;
    hit_valid = 1'b0;
    rises = bist_rise_count;
    pulse_bist();
    wait_bist_done(rises);
  endtask

  // The power-on reset must reach flip-flops on gated clocks as an edge, which a two-state start of the reset
  // synchronizer can hide, so it falls before the first clock edge through the test_mode bypass.
  // No clock edge then meets unreset registers, whose unknown state fails assertions in a four-state simulator.
  task automatic power_on_reset();
    rst_n = 1'b1;
    test_mode = 1'b1;
    #0.001;
    rst_n = 1'b0;
    @(negedge clk);
    test_mode = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // stimulus and expected words from the case files
  task automatic run_case();
    string stim_name;
    string expect_name;
    int file;
    int pointer;
    logic [31:0] command;
    logic [31:0] argument;
    stim_name = {case_dir, "/", test_name, ".stim"};
    expect_name = {case_dir, "/", test_name, ".expect"};
    file = $fopen(stim_name, "r");
    if (file == 0) begin
      fail_check({"case file missing: ", stim_name});
      finish_run();
    end
    $fclose(file);
    file = $fopen(expect_name, "r");
    if (file == 0) begin
      fail_check({"case file missing: ", expect_name});
      finish_run();
    end
    $fclose(file);
    for (int i = 0; i < STIM_DEPTH; i++) stim_words[i] = {STIM_END, 32'd0};
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_words[i] = EXPECT_END;
    $readmemh(stim_name, stim_words);
    $readmemh(expect_name, expect_words);
    use_expect = 1'b1;

    power_on_reset();
    pointer = 0;
    forever begin
      command = stim_words[pointer][63:32];
      argument = stim_words[pointer][31:0];
      pointer++;
      if (command == STIM_END || pointer >= STIM_DEPTH) break;
      case (command)
        32'd0: send_word(argument);
        32'd1: idle(int'(argument));
        32'd2: wait_drain();
        32'd3: begin
          hit_valid = 1'b0;
          apply_reset(int'(argument));
        end
        32'd4: run_memory_test();
        32'd5: ready_pattern = int'(argument);
        32'd6: begin
          hit_valid = 1'b0;
          if (argument == 0) $display("FIGURE window_start_ns %0.3f", $realtime);
          else $display("FIGURE window_end_ns %0.3f", $realtime);
        end
        default: begin
          fail_check($sformatf("unknown stimulus command %08h at line %0d", command, pointer));
          finish_run();
        end
      endcase
      if (error_count > 40) finish_run();
    end
    wait_drain();
    idle(1000);
    if (expect_words[expect_pointer] !== EXPECT_END)
      fail_check($sformatf("expected word %0d not received: %s", expect_pointer, describe(expect_words[expect_pointer])));
    if (test_name == "workload") report_workload();
  endtask

  // throughput figures of the workload
  task automatic report_workload();
    int first_voting;
    longint center_cycles;
    longint center_hits;
    longint period_sum;
    longint axis_sum;
    int steady;
    first_voting = -1;
    for (int i = 0; i < event_serial && i < EVENT_DEPTH; i++)
      if (s_voting[i]) begin
        first_voting = i;
        break;
      end
    center_cycles = 0;
    center_hits = 0;
    period_sum = 0;
    axis_sum = 0;
    steady = 0;
    if (first_voting >= 0)
      for (int i = first_voting + 1; i < event_serial && i < EVENT_DEPTH; i++)
        if (s_voting[i] && s_done[i] && s_done[i - 1] && s_epoch[i] == s_epoch[first_voting] &&
            s_epoch[i - 1] == s_epoch[i]) begin
          center_cycles += s_end[i] - s_first_hit[i];
          center_hits += s_hits[i];
          period_sum += s_last_word[i] - s_last_word[i - 1];
          axis_sum += s_first_word[i] - s_end[i];
          steady++;
        end
    if (steady == 0) begin
      fail_check("workload has no steady-state event to measure");
      return;
    end
    $display("workload: %0d steady-state events, %0d hits", steady, center_hits);
    $display("FIGURE center_cycles_per_hit %0.3f", real'(center_cycles) / real'(center_hits));
    $display("FIGURE vote_lanes %0d", VOTE_LANES);
    $display("FIGURE event_period_cycles %0.3f", real'(period_sum) / real'(steady));
    $display("FIGURE axis_cycles %0.3f", real'(axis_sum) / real'(steady));
  endtask

  // the bench's own cases
  task automatic load_table_zero();
    for (int q = 0; q < 4; q++) send_word(config_word(REG_LOCUS_DATA, q[7:0], 16'h0000));
    for (int a = 0; a < 256; a++) send_word(config_word(REG_LOCUS_WRITE, a[7:0], 16'h0000));
    send_word(config_word(REG_TABLE_VALID, 8'd0, 16'h0001));
  endtask

  // half ellipse of semi-axes 7 and 4 in one region
  task automatic load_region_ellipse(input int region);
    int dx;
    int dy;
    real angle;
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 4; j++) begin
        angle = 3.14159265358979 * real'(4 * k + j) / 32.0;
        dx = $rtoi(7.0 * $cos(angle) + (($cos(angle) >= 0.0) ? 0.5 : -0.5));
        dy = $rtoi(4.0 * $sin(angle) + 0.5);
        send_word(config_word(REG_LOCUS_DATA, j[7:0], {dy[7:0], dx[7:0]}));
      end
      send_word(config_word(REG_LOCUS_WRITE, 8'(8 * region + k), 16'h0000));
    end
  endtask

  // distinct hits far enough apart that each is a peak of its own
  task automatic send_grid_event(input int count, input int x0, input int y0, input int step, input bit close);
    for (int i = 0; i < count; i++)
      send_word(hit_word((x0 + step * (i % 6)) % 64, (y0 + step * (i / 6)) % 64));
    if (close) send_word(end_word());
  endtask

  // a cluster whose hits lie 3 bins apart, so that the axis stage votes on them
  task automatic send_cluster_event(input int repeats, input bit close);
    for (int r = 0; r < repeats; r++)
      for (int i = 0; i < 9; i++)
        if (i <= r + 4) send_word(hit_word(20 + 3 * (i % 3), 30 + 3 * (i / 3)));
    if (close) send_word(end_word());
  endtask

  task automatic check_burst(input string name, input int first, input int count);
    longint gap;
    longint low;
    longint high;
    low = 1 << 30;
    high = 0;
    for (int i = 1; i < count; i++) begin
      gap = hit_log[(first + i) % LOG_DEPTH] - hit_log[(first + i - 1) % LOG_DEPTH];
      if (gap < low) low = gap;
      if (gap > high) high = gap;
      if (i == 1 && gap != HIT_CYCLES)
        fail_check($sformatf("%s: second hit accepted %0d cycles after the first, expected %0d", name, gap, HIT_CYCLES));
      else if (gap != HIT_CYCLES)
        fail_check($sformatf("%s: hit %0d accepted %0d cycles after the one before, expected %0d with no bank conflict",
                             name, i + 1, gap, HIT_CYCLES));
    end
    $display("%s: %0d hits, gaps %0d to %0d cycles", name, count, low, high);
  endtask

  task automatic run_latency();
    int first;
    self_predict = 1'b1;
    $display("FIGURE vote_lanes %0d", VOTE_LANES);
    power_on_reset();
    load_table_zero();

    // burst into idle lanes
    first = hit_serial;
    send_grid_event(16, 3, 4, 7, 1'b1);
    check_burst("burst after table load", first, 16);

    // next event waits for the readout, then bursts again
    first = hit_serial;
    send_grid_event(12, 6, 9, 9, 1'b0);
    send_grid_event(6, 6, 9, 9, 1'b1);
    check_burst("burst behind the readout", first, 18);
    wait_drain();

    // axis votes
    idle(37);
    first = hit_serial;
    send_cluster_event(3, 1'b1);
    check_burst("clustered burst", first, 18);
    wait_drain();

    // votes spread over the banks, where only the second hit's timing is fixed
    load_region_ellipse(9);
    load_region_ellipse(10);
    idle(5);
    first = hit_serial;
    for (int i = 0; i < 12; i++) send_word(hit_word(20 + (i % 4) * 7 + (i / 4), 17 + (i % 3) * 2));
    send_word(end_word());
    check_first_gap("burst on an ellipse table", first);
    wait_drain();
    idle(300);
  endtask

  task automatic check_first_gap(input string name, input int first);
    longint gap;
    gap = hit_log[(first + 1) % LOG_DEPTH] - hit_log[first % LOG_DEPTH];
    if (gap != HIT_CYCLES)
      fail_check($sformatf("%s: second hit accepted %0d cycles after the first, expected %0d", name, gap, HIT_CYCLES));
    $display("%s: second hit %0d cycles after the first", name, gap);
  endtask

  // offer a hit through a reset and check that it is taken once, after the sweep
  task automatic reset_with_offer(input string stage, input int x, input int y, input int cycles);
    longint words;
    longint released;
    words = cand_taken_count;
    hit_valid = 1'b1;
    hit_data = hit_word(x, y);
    apply_reset(cycles);
    released = cycle;
    send_word(hit_word(x, y));
    if (cycle - released > 2000) fail_check($sformatf("%s: hit offered after reset taken only after %0d cycles", stage, cycle - released));
    $display("%s: reset for %0d cycles, hit offered in the first cycle after it taken %0d edges later", stage, cycles,
             cycle - released);
  endtask

  // one empty event with no table, the first after a reset or test
  task automatic send_tail_event(input int hits);
    for (int i = 1; i < hits; i++) send_word(hit_word(10 + 5 * i, 50));
    send_word(end_word());
    wait_drain();
  endtask

  task automatic run_reset_stages();
    int serial;
    longint ended;
    longint latency;
    longint aim;
    longint words;
    int normal_edges;
    self_predict = 1'b1;
    power_on_reset();
    load_table_zero();
    normal_edges = ready_edges;
    $display("hit_ready first high %0d edges after rst_n rose", normal_edges);
    send_grid_event(6, 2, 2, 9, 1'b1);
    wait_drain();

    // intake, in mid-event
    send_grid_event(5, 5, 5, 8, 1'b0);
    reset_with_offer("reset during intake", 40, 40, 3);
    send_tail_event(5);
    load_table_zero();
    send_grid_event(3, 7, 3, 11, 1'b1);
    wait_drain();

    // peak readout
    words = cand_taken_count;
    send_grid_event(4, 4, 8, 10, 1'b1);
    idle(100);
    if (cand_taken_count != words || cand_valid) note("readout ended within 100 cycles, so the reset came after it");
    reset_with_offer("reset during peak readout", 33, 17, 2);
    send_tail_event(3);
    load_table_zero();

    // time the clustered event once, then reset it halfway through its axis stage
    serial = event_serial;
    send_cluster_event(4, 1'b1);
    wait_drain();
    latency = s_first_word[serial] - s_end[serial];
    aim = 256 + 30 + (latency - 256 - 30 - 32 * 8) / 2;
    if (aim < 256 + 30) aim = 256 + 30;
    $display("clustered event: first word %0d cycles after its end-of-event word, reset aimed at %0d", latency, aim);
    send_cluster_event(4, 1'b1);
    ended = cycle;
    words = cand_taken_count;
    while (cycle - ended < aim) @(negedge clk);
    if (cand_taken_count != words || cand_valid) note("the event was offered before the reset aimed at its axis stage");
    reset_with_offer("reset during axis vote", 50, 12, 4);
    send_tail_event(2);
    load_table_zero();

    // offered words with cand_ready low
    ready_force = 1;
    words = cand_taken_count;
    send_grid_event(5, 6, 20, 8, 1'b1);
    begin_wait("first word of the event", 100000);
    while (cand_taken_count == words) @(negedge clk);
    end_wait();
    ready_force = 0;
    cand_ready = 1'b0;
    begin_wait("second word offered", 100000);
    while (!cand_valid) @(negedge clk);
    end_wait();
    idle(20);
    if (!cand_valid) fail_check("offered word withdrawn with cand_ready low");
    reset_with_offer("reset while a word is offered", 22, 44, 3);
    ready_force = -1;
    send_tail_event(4);
    load_table_zero();
    send_grid_event(2, 30, 30, 9, 1'b1);
    wait_drain();

    // memory test
    idle(10);
    pulse_bist();
    hit_valid = 1'b1;
    hit_data = hit_word(1, 1);
    repeat (300) @(negedge clk);
    if (!bist_requested) note("memory test finished within 300 cycles, so the reset came after it");
    reset_with_offer("reset during memory test", 1, 1, 3);
    send_tail_event(3);
    load_table_zero();
    send_grid_event(7, 9, 1, 8, 1'b1);
    wait_drain();

    // reset while the votes of a hit wait in its bank queue, then the same bins again
    for (int round = 0; round < 3; round++) begin
      send_grid_event(2, 5, 10, 40, 1'b0);
      idle(8 + round);
      hit_valid = 1'b0;
      apply_reset(3);
      send_tail_event(1);
      load_table_zero();
      send_grid_event(2, 5, 10, 40, 1'b1);
      wait_drain();
    end

    // reset bypass: in test_mode the flip-flops take rst_n directly, so the block leaves reset two edges earlier
    idle(10);
    test_mode = 1'b1;
    send_grid_event(4, 12, 40, 9, 1'b0);
    reset_with_offer("reset in test_mode", 41, 3, 2);
    test_mode = 1'b0;
    if (ready_edges != normal_edges - 2)
      fail_check($sformatf("hit_ready first high %0d edges after rst_n rose in test_mode, expected %0d", ready_edges,
                           normal_edges - 2));
    send_tail_event(3);
    load_table_zero();
    send_grid_event(5, 3, 30, 10, 1'b1);
    wait_drain();
    reset_with_offer("reset after test_mode", 8, 8, 3);
    if (ready_edges != normal_edges)
      fail_check($sformatf("hit_ready first high %0d edges after rst_n rose, expected %0d", ready_edges, normal_edges));
    send_tail_event(2);
    idle(500);
  endtask

  bit sender_done = 1'b0;

  task automatic run_bist_traffic();
    longint words;
    int rises;
    int falls;
    int test_edges;
    self_predict = 1'b1;
    power_on_reset();
    load_table_zero();

    // memory test requested while a word is offered and cand_ready is low
    ready_force = 1;
    words = cand_taken_count;
    sender_done = 1'b0;
    fork
      begin
        send_grid_event(6, 3, 3, 9, 1'b1);
        send_grid_event(4, 8, 40, 7, 1'b1);
        send_grid_event(8, 1, 20, 7, 1'b0);
        send_word(end_word());
        send_grid_event(2, 50, 50, 5, 1'b1);
        sender_done = 1'b1;
      end
    join_none
    begin_wait("first word of the event", 100000);
    while (cand_taken_count == words) @(negedge clk);
    end_wait();
    ready_force = 0;
    cand_ready = 1'b0;
    begin_wait("second word offered", 100000);
    while (!cand_valid) @(negedge clk);
    end_wait();
    repeat (10) @(negedge clk);
    rises = bist_rise_count;
    pulse_bist();
    repeat (60) @(negedge clk);
    if (!cand_valid) fail_check("offered word withdrawn with cand_ready low after bist_start");
    if (bist_rise_count != rises) fail_check("memory test ended while an event was being offered");
    ready_force = -1;
    ready_pattern = 128;
    wait_bist_done(rises);
    ready_pattern = 0;
    begin_wait("hit stream after the memory test", 200000);
    while (!sender_done) @(negedge clk);
    end_wait();
    wait_drain();
    load_table_zero();
    send_grid_event(5, 10, 10, 10, 1'b1);
    wait_drain();

    // memory test during the readout, with a second start that must be ignored
    send_grid_event(4, 2, 30, 12, 1'b1);
    idle(50);
    rises = bist_rise_count;
    falls = bist_fall_count;
    pulse_bist();
    begin_wait("bist_done falling at the start of the test", 5000);
    while (bist_done !== 1'b0) @(negedge clk);
    end_wait();
    idle(200);
    pulse_bist();
    wait_bist_done(rises);
    test_edges = last_bist_edges;
    hit_valid = 1'b1;
    hit_data = hit_word(62, 61);
    send_word(hit_word(62, 61));
    if (bist_fall_count != falls + 1) fail_check("second bist_start during a test started another test");
    send_tail_event(2);
    idle(2000);
    if (bist_fall_count != falls + 1) fail_check("second bist_start during a test started another test");

    // bist_start held high through a reset starts a test when the reset ends
    // the synchronizer reads 0 until the block leaves reset, two edges after rst_n rises
    rises = bist_rise_count;
    bist_start = 1'b1;
    apply_reset(3);
    repeat (4) @(negedge clk);
    bist_start = 1'b0;
    hit_valid = 1'b1;
    hit_data = hit_word(5, 60);
    wait_bist_done(rises);
    if (last_bist_edges != test_edges + 2)
      fail_check($sformatf("memory test through a reset done %0d edges after rst_n rose, expected %0d", last_bist_edges,
                           test_edges + 2));
    send_word(hit_word(5, 60));
    send_tail_event(3);

    // a finished event waits behind the last word of the event before it; the request keeps it back
    load_table_zero();
    ready_force = 0;
    words = cand_taken_count;
    send_grid_event(1, 20, 20, 1, 1'b1);
    send_grid_event(2, 40, 10, 9, 1'b1);
    begin_wait("last word offered", 100000);
    while (!cand_valid) @(negedge clk);
    end_wait();
    idle(3000);
    if (cand_taken_count != words) fail_check("word taken with cand_ready low");
    rises = bist_rise_count;
    pulse_bist();
    idle(40);
    ready_force = -1;
    wait_bist_done(rises);
    if (cand_taken_count != words + 1)
      fail_check($sformatf("%0d words delivered across the memory test, expected only the offered one",
                           cand_taken_count - words));

    // held high through a reset in test_mode, where the reset bypasses its synchronizer
    test_mode = 1'b1;
    rises = bist_rise_count;
    bist_start = 1'b1;
    apply_reset(3);
    repeat (4) @(negedge clk);
    bist_start = 1'b0;
    test_mode = 1'b0;
    wait_bist_done(rises);
    if (last_bist_edges != test_edges)
      fail_check($sformatf("memory test through a reset in test_mode done %0d edges after rst_n rose, expected %0d",
                           last_bist_edges, test_edges));
    send_tail_event(2);

    // configuration words taken before hit_ready falls keep their values through the test
    // a threshold word waits behind a LOCUS_WRITE while the request arrives, or comes in a stream on the last edges
    for (int offset = 0; offset < 5; offset++) begin
      load_table_zero();
      send_word(config_word(REG_THRESHOLD, 8'd0, 16'd40));
      wait_drain();
      rises = bist_rise_count;
      words = hit_taken_count;
      fork
        begin
          if (offset < 3) begin
            send_word(hit_word(5, 5));
            send_word(config_word(REG_LOCUS_WRITE, 8'd0, 16'h0000));
          end else begin
            for (int i = 0; i < 4; i++) send_word({2'b11, 30'd0});
            for (int i = 0; i < 6 - offset; i++) send_word(config_word(REG_THRESHOLD, 8'd0, 16'd40));
          end
          send_word(config_word(REG_THRESHOLD, 8'd0, 16'd100));
          for (int i = 0; i < 6; i++) send_word({2'b11, 30'd0});
        end
        begin
          while (hit_taken_count == words) @(negedge clk);
          repeat ((offset < 3) ? 14 + offset : 3) @(negedge clk);
          pulse_bist();
        end
      join
      wait_bist_done(rises);
      load_table_zero();
      send_word(hit_word(30, 30));
      send_word(end_word());
      wait_drain();
    end
  endtask

  // run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("seed=%d", random_state));
    if ($test$plusargs("cross_check")) cross_check = 1'b1;
    if ($test$plusargs("verbose")) verbose = 1'b1;
    if (random_state == 0) random_state = 1;
    for (int i = 0; i < 64; i++) begin
      stage_axis[i] = 8'd0;
      work_axis[i] = 8'd0;
    end
    for (int i = 0; i < 256; i++) begin
      locus[i] = '0;
      locus_known[i] = 1'b0;
    end
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      s_done[i] = 1'b0;
      s_voting[i] = 1'b0;
    end
    $display("run %s, clock period %0.3f ns", test_name, period_ns);
    if (test_name == "latency") run_latency();
    else if (test_name == "reset_stages") run_reset_stages();
    else if (test_name == "bist_traffic") run_bist_traffic();
    else run_case();
    finish_run();
  end

endmodule
