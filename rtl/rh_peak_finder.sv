module rh_peak_finder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             scan_en,
  input  logic             start,
  input  logic [7:0]       threshold,
  output logic             swept,
  output logic             done,
  output logic             take_valid,
  output logic [7:0]       take_addr,
  input  logic [7:0][15:0] take_data,
  output logic [3:0]       count,
  output logic [7:0][5:0]  cand_row,
  output logic [7:0][5:0]  cand_column,
  output logic [7:0][7:0]  cand_votes
);

  typedef enum logic [1:0] {
    SWEEP = 2'd0,
    IDLE  = 2'd1,
    SCAN  = 2'd2
  } state_t;

  // words 256 to 260 are zero rows below the plane that complete the last windows
  localparam logic [8:0] LAST_WORD = 9'd260;

  logic             main_clk;
  logic             shift_clk;
  logic             main_enable;

  state_t           state;
  logic [8:0]       issue_index;
  logic [3:0]       in_flight;
  logic [3:0]       pipe;
  logic [3:0]       elapsed;
  logic             issue_now;
  logic             gap_ok;
  logic [3:0]       gap_count;
  logic [8:0]       incoming;
  logic             evaluate;
  logic             scan_end;

  logic [4:0][15:0][7:0] value;
  logic [7:0]            value_last;
  logic [4:1][15:0]      window_peak;
  logic [4:1][3:0]       window_count;
  logic                  early_last;
  logic                  up_last;
  logic                  upright_before_last;
  logic                  upright_last;

  logic [15:0][7:0] value_in;
  logic [5:0]       row_in;
  logic [1:0]       quarter;
  logic [15:0]      ge_left;
  logic [15:0]      ge_up;
  logic [15:0]      ge_upleft;
  logic [15:0]      ge_upright;
  logic [15:0]      edge_left;
  logic [15:0]      edge_right;
  logic [15:0]      early;
  logic [15:0]      peak_new;
  logic [3:0]       count_new;
  logic [15:0]      below;
  logic [15:0]      below_left;
  logic [15:0]      column_first;
  logic [15:0]      column_last;
  logic [15:0]      late;
  logic [15:0]      peaks;

  logic [15:0]      pending;
  logic [7:0]       window_word;
  logic [3:0]       slot;
  logic [7:0]       slot_votes;
  logic [11:0]      slot_position;
  logic             candidate_valid;
  logic [7:0]       candidate_votes;
  logic [5:0]       candidate_row;
  logic [5:0]       candidate_column;
  logic [7:0]       list_valid;
  logic [7:0]       suppress;
  logic [7:0]       stays;
  logic [7:0][5:0]  row_distance;
  logic [7:0][6:0]  column_distance;

  // clocks
  assign main_enable = flush | start | (state != IDLE) | (|pipe) | evaluate | (|pending) | candidate_valid;

  rh_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_enable),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  rh_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (pipe[3]),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // take issue
  // a word is issued only when the window of the word five back has room for its possible maxima,
  // because the window's maxima are taken one a cycle while the window registers stand still
  assign in_flight = 4'(pipe[0]) + 4'(pipe[1]) + 4'(pipe[2]) + 4'(pipe[3]);

  always_comb begin
    case (in_flight)
      4'd3:    gap_count = window_count[1];
      4'd2:    gap_count = window_count[2];
      4'd1:    gap_count = window_count[3];
      default: gap_count = window_count[4];
    endcase
    if (issue_index < 9'd5) begin
      gap_ok = 1'b1;
    end else if (in_flight == 4'd4) begin
      gap_ok = ~(|peak_new);
    end else begin
      gap_ok = (gap_count == 4'd0) | (elapsed > gap_count);
    end
  end

  always_comb begin
    issue_now = 1'b0;
    if (state == SWEEP) begin
      issue_now = ~flush;
    end else if (state == SCAN) begin
      issue_now = (issue_index <= LAST_WORD) & gap_ok;
    end
  end

  assign scan_end = (state == SCAN) & (issue_index > LAST_WORD) & (pipe == 4'd0) & ~evaluate & (pending == '0) & ~candidate_valid;
  assign swept    = (state != SWEEP) & (pipe == 4'd0);

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= SWEEP;
      issue_index <= '0;
      take_valid  <= 1'b0;
      take_addr   <= '0;
      pipe        <= '0;
      elapsed     <= '0;
      incoming    <= '0;
      evaluate    <= 1'b0;
      done        <= 1'b0;
    end else if (flush) begin
      state       <= SWEEP;
      issue_index <= '0;
      take_valid  <= 1'b0;
      pipe        <= '0;
      evaluate    <= 1'b0;
      done        <= 1'b0;
    end else begin
      take_valid <= issue_now & ~issue_index[8];
      take_addr  <= issue_index[7:0];
      pipe       <= {pipe[2:0], issue_now};
      evaluate   <= pipe[3] & (state == SCAN);
      if (pipe[3]) begin
        incoming <= incoming + 1'b1;
      end
      if (issue_now) begin
        issue_index <= issue_index + 1'b1;
      end
      if (state == SCAN) begin
        elapsed <= issue_now ? 4'd1 : (elapsed + 4'(elapsed != 4'hf));
      end
      case (state)
        SWEEP: begin
          if (issue_now & (issue_index == 9'd255)) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            state       <= SCAN;
            issue_index <= '0;
            incoming    <= '0;
            elapsed     <= 4'hf;
            done        <= 1'b0;
          end
        end
        default: begin
          if (scan_end) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // arriving word in bin order
  // the sweep and the rows below the plane shift in zeros
  assign row_in = incoming[7:2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int bin = 0; bin < 8; bin++) begin
        value_in[8*half + bin] = take_data[rh_pkg::center_bank(row_in, 6'(bin))][8*half +: 8];
        if ((state != SCAN) | incoming[8]) begin
          value_in[8*half + bin] = 8'd0;
        end
      end
    end
  end

  // window registers, word w in value[0], w-4 in value[4], bin 15 of w-5 in value_last
  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      value               <= '0;
      value_last          <= '0;
      window_peak         <= '0;
      window_count        <= '0;
      early_last          <= 1'b0;
      up_last             <= 1'b0;
      upright_before_last <= 1'b0;
      upright_last        <= 1'b0;
    end else begin
      value[0]            <= value_in;
      value[4:1]          <= value[3:0];
      value_last          <= value[4][15];
      window_peak[1]      <= peak_new;
      window_peak[4:2]    <= window_peak[3:1];
      window_count[1]     <= count_new;
      window_count[4:2]   <= window_count[3:1];
      early_last          <= early[15];
      up_last             <= ge_up[15];
      upright_before_last <= ge_upright[14];
      upright_last        <= ge_upright[15];
    end
  end

  // compares of the newest word with its earlier neighbours
  // each compare also decides the later-neighbour rule of the neighbour, so every pair is compared once
  assign quarter = incoming[1:0] - 2'd1;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      ge_up[j] = value[0][j] >= value[4][j];
      if (j == 0) begin
        ge_left[j]   = value[0][j] >= value[1][15];
        ge_upleft[j] = value[0][j] >= value_last;
      end else begin
        ge_left[j]   = value[0][j] >= value[0][j-1];
        ge_upleft[j] = value[0][j] >= value[4][j-1];
      end
      if (j == 15) begin
        ge_upright[j] = value[0][j] >= value[3][0];
      end else begin
        ge_upright[j] = value[0][j] >= value[4][j+1];
      end
      edge_left[j]  = (j == 0) & (quarter == 2'd0);
      edge_right[j] = (j == 15) & (quarter == 2'd3);
      early[j]      = (value[0][j] > threshold) & (ge_left[j] | edge_left[j]) & ge_up[j] & (ge_upleft[j] | edge_left[j]) & (ge_upright[j] | edge_right[j]);
    end
  end

  // possible maxima from the earlier neighbours and the right neighbour
  // the window runs from bin 15 of the word before the newest to bin 14 of the newest
  always_comb begin
    peak_new[0] = early_last & (~ge_left[0] | edge_left[0]);
    for (int j = 1; j < 16; j++) begin
      peak_new[j] = early[j-1] & ~ge_left[j];
    end
    count_new = '0;
    for (int j = 0; j < 16; j++) begin
      count_new = count_new + 4'(peak_new[j]);
    end
  end

  // row below the window four words back
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      column_first[j] = (j == 1) & (quarter == 2'd0);
      column_last[j]  = (j == 0) & (quarter == 2'd0);
      if (j == 0) begin
        below[j]      = up_last;
        below_left[j] = upright_before_last;
      end else if (j == 1) begin
        below[j]      = ge_up[0];
        below_left[j] = upright_last;
      end else begin
        below[j]      = ge_up[j-1];
        below_left[j] = ge_upright[j-2];
      end
      late[j] = ~below[j] & (~below_left[j] | column_first[j]) & (~ge_upleft[j] | column_last[j]);
    end
  end

  assign peaks = window_peak[4] & late;

  // maxima of a window one a cycle in scan order
  always_comb begin
    slot = 4'd0;
    for (int j = 15; j >= 0; j--) begin
      if (pending[j]) begin
        slot = 4'(j);
      end
    end
  end

  assign slot_votes    = (slot == 4'd0) ? value_last : value[4][slot - 4'd1];
  assign slot_position = {window_word, 4'd0} + 12'(slot) - 12'd1;

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending          <= '0;
      window_word      <= '0;
      candidate_valid  <= 1'b0;
      candidate_votes  <= '0;
      candidate_row    <= '0;
      candidate_column <= '0;
    end else if (flush | start) begin
      pending          <= '0;
      candidate_valid  <= 1'b0;
    end else begin
      if (evaluate) begin
        pending     <= peaks;
        window_word <= 8'(incoming - 9'd5);
      end else if (pending != '0) begin
        pending[slot] <= 1'b0;
      end
      candidate_valid  <= (pending != '0);
      candidate_votes  <= slot_votes;
      candidate_row    <= slot_position[11:6];
      candidate_column <= slot_position[5:0];
    end
  end

  // candidate list, highest votes first, equal votes in scan order
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row_distance[i]    = candidate_row - cand_row[i];
      column_distance[i] = {1'b0, candidate_column} - {1'b0, cand_column[i]};
      suppress[i]        = list_valid[i] & (cand_votes[i] == candidate_votes) & (row_distance[i] <= 6'd2) & ((column_distance[i] <= 7'd2) | (column_distance[i] >= 7'h7e));
      stays[i]           = list_valid[i] & (cand_votes[i] >= candidate_votes);
    end
  end

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid  <= '0;
      cand_votes  <= '0;
      cand_row    <= '0;
      cand_column <= '0;
    end else if (flush | start) begin
      list_valid  <= '0;
    end else if (candidate_valid & ~(|suppress)) begin
      for (int i = 0; i < 8; i++) begin
        if (~stays[i]) begin
          if ((i == 0) || stays[(i + 7) % 8]) begin
            list_valid[i]  <= 1'b1;
            cand_votes[i]  <= candidate_votes;
            cand_row[i]    <= candidate_row;
            cand_column[i] <= candidate_column;
          end else begin
            list_valid[i]  <= list_valid[(i + 7) % 8];
            cand_votes[i]  <= cand_votes[(i + 7) % 8];
            cand_row[i]    <= cand_row[(i + 7) % 8];
            cand_column[i] <= cand_column[(i + 7) % 8];
          end
        end
      end
    end
  end

  always_comb begin
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + 4'(list_valid[i]);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n & ~flush & evaluate) begin
      assert (pending == '0)
        else $error("window maxima arrived before the previous window was taken");
    end
  end
`endif

endmodule
