module rh_axis_vote #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             start,
  input  logic [8:0]       hit_total,
  input  logic [3:0]       count,
  input  logic [7:0][5:0]  cand_row,
  input  logic [7:0][5:0]  cand_column,
  input  logic [6:0]       radius_min,
  input  logic [6:0]       radius_max,
  input  logic [7:0]       length_base,
  input  logic [63:0][7:0] axis_table,
  output logic             replay_read,
  output logic [7:0]       replay_addr,
  input  logic             replay_valid,
  input  logic [11:0]      replay_hit,
  output logic [3:0]       op_valid,
  output logic [3:0][7:0]  op_addr,
  output logic [3:0][3:0]  op_increment,
  output logic             busy
);

  localparam int FIFO_DEPTH = 4;

  // replay reads
  logic                  reading;
  logic [8:0]            read_next;
  logic [8:0]            read_total;
  logic                  read_issued;
  logic [2:0]            fifo_fill;
  logic [1:0]            fifo_write_pointer;
  logic [1:0]            fifo_read_pointer;
  logic [FIFO_DEPTH-1:0][11:0] fifo_hits;
  logic                  fifo_filled;
  logic                  fifo_pop;
  logic [5:0]            fifo_row;
  logic [5:0]            fifo_column;

  // offsets, distance and radius for every candidate
  logic                  offset_valid;
  logic                  sum_valid;
  logic                  offset_advance;
  logic                  sum_advance;
  logic [5:0]            offset_row;
  logic [5:0]            offset_column;
  logic [5:0]            sum_row;
  logic [5:0]            sum_column;
  logic [7:0][5:0]       offset_run;
  logic [7:0][5:0]       offset_rise;
  logic [7:0][12:0]      distance_square;
  logic [7:0][6:0]       distance_radius;
  logic [7:0]            in_window;

  // candidate walk
  logic [7:0]            walk_mask;
  logic [7:0][6:0]       walk_radius;
  logic [5:0]            walk_row;
  logic [5:0]            walk_column;
  logic [1:0]            walk_ratio;
  logic                  walk_single;
  logic                  walk_valid;
  logic [2:0]            walk_candidate;
  logic [7:0]            walk_first;
  logic [7:0]            walk_rest;
  logic                  walk_step;
  logic                  walk_accept;
  logic [6:0]            walk_pick_radius;
  logic [5:0]            walk_pick_row;
  logic [5:0]            walk_pick_column;

  // pair stages
  logic                  pair_valid;
  logic [2:0]            pair_candidate;
  logic [1:0]            pair_ratio;
  logic [6:0]            pair_radius;
  logic [5:0]            pair_row;
  logic [5:0]            pair_column;
  logic [5:0]            pair_center_row;
  logic [5:0]            pair_center_column;
  logic signed [6:0]     pair_dx;
  logic signed [6:0]     pair_dy;
  logic                  polar_valid;
  logic [2:0]            polar_candidate;
  logic [1:0]            polar_ratio;
  logic [5:0]            polar_run;
  logic [5:0]            polar_rise;
  logic                  polar_east;
  logic signed [9:0]     polar_base;
  logic [3:0]            polar_direction;
  logic [15:0]           polar_vote;
  logic [15:0][2:0]      polar_length;
  logic                  delta_valid;
  logic [2:0]            delta_candidate;
  logic [1:0]            delta_ratio;
  logic [3:0]            delta_direction;
  logic [15:0]           delta_vote;
  logic [15:0][2:0]      delta_length;
  logic [15:0]           turned_vote;
  logic [15:0][2:0]      turned_length;
  logic                  bank_valid;
  logic [2:0]            bank_candidate;
  logic [1:0]            bank_ratio;
  logic [3:0][3:0]       bank_vote;
  logic [3:0][3:0][2:0]  bank_length;
  logic [3:0]            bank_filled;
  logic [3:0]            queue_full;
  logic [3:0]            queue_busy;
  logic [3:0]            queue_push;
  logic                  hold;

  // replay read credit: the fifo has room for every read in flight
  assign replay_read = reading & ((fifo_fill + 3'(read_issued) + 3'(replay_valid)) < 3'(FIFO_DEPTH));
  assign replay_addr = read_next[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      read_next   <= 9'd0;
      read_total  <= 9'd0;
      read_issued <= 1'b0;
    end else if (flush) begin
      reading     <= 1'b0;
      read_next   <= 9'd0;
      read_issued <= 1'b0;
    end else begin
      read_issued <= replay_read;
      if (start) begin
        reading    <= (hit_total != 9'd0);
        read_next  <= 9'd0;
        read_total <= hit_total;
      end else if (replay_read) begin
        reading   <= (read_next + 9'd1 != read_total);
        read_next <= read_next + 9'd1;
      end
    end
  end

  // hit fifo
  assign fifo_filled = (fifo_fill != 3'd0);
  assign fifo_pop    = fifo_filled & offset_advance;
  assign fifo_row    = fifo_hits[fifo_read_pointer][11:6];
  assign fifo_column = fifo_hits[fifo_read_pointer][5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_hits <= '0;
    end else if (replay_valid) begin
      fifo_hits[fifo_write_pointer] <= replay_hit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_fill          <= 3'd0;
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer  <= 2'd0;
    end else if (flush) begin
      fifo_fill          <= 3'd0;
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer  <= 2'd0;
    end else begin
      if (replay_valid) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      if (replay_valid & !fifo_pop) begin
        fifo_fill <= fifo_fill + 3'd1;
      end else if (fifo_pop & !replay_valid) begin
        fifo_fill <= fifo_fill - 3'd1;
      end
    end
  end

  // hit pipeline moves on into any empty stage
  assign sum_advance    = walk_accept | !sum_valid;
  assign offset_advance = sum_advance | !offset_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      sum_valid    <= 1'b0;
    end else if (flush) begin
      offset_valid <= 1'b0;
      sum_valid    <= 1'b0;
    end else begin
      if (offset_advance) begin
        offset_valid <= fifo_filled;
      end
      if (sum_advance) begin
        sum_valid <= offset_valid;
      end
    end
  end

  // offsets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_row    <= 6'd0;
      offset_column <= 6'd0;
      offset_run    <= '0;
      offset_rise   <= '0;
    end else if (fifo_pop) begin
      offset_row    <= fifo_row;
      offset_column <= fifo_column;
      for (int candidate = 0; candidate < 8; candidate++) begin
        offset_run[candidate]  <= (fifo_column >= cand_column[candidate]) ? fifo_column - cand_column[candidate] : cand_column[candidate] - fifo_column;
        offset_rise[candidate] <= (fifo_row >= cand_row[candidate]) ? fifo_row - cand_row[candidate] : cand_row[candidate] - fifo_row;
      end
    end
  end

  // distance squares
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_row         <= 6'd0;
      sum_column      <= 6'd0;
      distance_square <= '0;
    end else if (sum_advance & offset_valid) begin
      sum_row    <= offset_row;
      sum_column <= offset_column;
      for (int candidate = 0; candidate < 8; candidate++) begin
        distance_square[candidate] <= 13'(offset_run[candidate] * offset_run[candidate]) + 13'(offset_rise[candidate] * offset_rise[candidate]);
      end
    end
  end

  // log radius and window
  for (genvar candidate = 0; candidate < 8; candidate++) begin : g_radius
    rh_log_radius u_log_radius (
      .square (distance_square[candidate]),
      .radius (distance_radius[candidate])
    );

    assign in_window[candidate] = (distance_square[candidate] != 13'd0)
                                & (distance_radius[candidate] >= radius_min)
                                & (distance_radius[candidate] <= radius_max)
                                & (4'(candidate) < count);
  end

  // candidate walk: every in-window candidate of the hit, one ratio per cycle
  // walk_single is kept in a flip-flop because the accept fans out to every hit register
  assign walk_valid = |walk_mask;
  assign walk_first = walk_mask & (~walk_mask + 8'd1);
  assign walk_rest  = walk_mask & ~walk_first;
  assign walk_step  = walk_valid & !hold;
  assign walk_accept = !walk_valid | (walk_step & (walk_ratio == 2'd3) & walk_single);

  always_comb begin
    walk_candidate   = 3'd0;
    walk_pick_radius = 7'd0;
    walk_pick_row    = 6'd0;
    walk_pick_column = 6'd0;
    for (int candidate = 0; candidate < 8; candidate++) begin
      if (walk_first[candidate]) begin
        walk_candidate   = 3'(candidate);
        walk_pick_radius = walk_radius[candidate];
        walk_pick_row    = cand_row[candidate];
        walk_pick_column = cand_column[candidate];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_mask   <= 8'd0;
      walk_single <= 1'b1;
      walk_ratio  <= 2'd0;
    end else if (flush) begin
      walk_mask   <= 8'd0;
      walk_single <= 1'b1;
      walk_ratio  <= 2'd0;
    end else begin
      if (walk_step) begin
        walk_ratio <= walk_ratio + 2'd1;
      end
      if (walk_accept & sum_valid) begin
        walk_mask   <= in_window;
        walk_single <= ((in_window & (in_window - 8'd1)) == 8'd0);
      end else if (walk_step & (walk_ratio == 2'd3)) begin
        walk_mask   <= walk_rest;
        walk_single <= ((walk_rest & (walk_rest - 8'd1)) == 8'd0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_radius <= '0;
      walk_row    <= 6'd0;
      walk_column <= 6'd0;
    end else if (walk_accept & sum_valid) begin
      walk_radius <= distance_radius;
      walk_row    <= sum_row;
      walk_column <= sum_column;
    end
  end

  // pair stages move together unless a queue is full; flush clears the valid bits only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      polar_valid <= 1'b0;
      delta_valid <= 1'b0;
      bank_valid  <= 1'b0;
    end else if (flush) begin
      pair_valid  <= 1'b0;
      polar_valid <= 1'b0;
      delta_valid <= 1'b0;
      bank_valid  <= 1'b0;
    end else if (!hold) begin
      pair_valid  <= walk_valid;
      polar_valid <= pair_valid;
      delta_valid <= polar_valid;
      bank_valid  <= delta_valid;
    end
  end

  // pair: hit, center, radius and ratio
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_candidate     <= 3'd0;
      pair_ratio         <= 2'd0;
      pair_radius        <= 7'd0;
      pair_row           <= 6'd0;
      pair_column        <= 6'd0;
      pair_center_row    <= 6'd0;
      pair_center_column <= 6'd0;
    end else if (walk_step) begin
      pair_candidate     <= walk_candidate;
      pair_ratio         <= walk_ratio;
      pair_radius        <= walk_pick_radius;
      pair_row           <= walk_row;
      pair_column        <= walk_column;
      pair_center_row    <= walk_pick_row;
      pair_center_column <= walk_pick_column;
    end
  end

  // polar offset, folded into the upper half plane
  assign pair_dx = 7'(pair_column) - 7'(pair_center_column);
  assign pair_dy = 7'(pair_row) - 7'(pair_center_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      polar_candidate <= 3'd0;
      polar_ratio     <= 2'd0;
      polar_run       <= 6'd0;
      polar_rise      <= 6'd0;
      polar_east      <= 1'b0;
      polar_base      <= 10'sd0;
    end else if (pair_valid & !hold) begin
      polar_candidate <= pair_candidate;
      polar_ratio     <= pair_ratio;
      polar_run       <= (pair_column >= pair_center_column) ? pair_column - pair_center_column : pair_center_column - pair_column;
      polar_rise      <= (pair_row >= pair_center_row) ? pair_row - pair_center_row : pair_center_row - pair_row;
      polar_east      <= (pair_dy == 7'sd0) | ((pair_dy > 7'sd0) & (pair_dx >= 7'sd0)) | ((pair_dy < 7'sd0) & (pair_dx <= 7'sd0));
      polar_base      <= signed'(10'(pair_radius)) - signed'(10'(length_base));
    end
  end

  // direction, and the length of every table step for the ratio
  rh_sector u_sector (
    .run       (polar_run),
    .rise      (polar_rise),
    .east      (polar_east),
    .direction (polar_direction)
  );

  always_comb begin
    for (int delta = 0; delta < 16; delta++) begin
      logic signed [7:0] quarter;
      quarter             = 8'((polar_base + signed'(10'(axis_table[{polar_ratio, 4'(delta)}]))) >>> 2);
      polar_vote[delta]   = (quarter[7:3] == 5'd0);
      polar_length[delta] = quarter[2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_candidate <= 3'd0;
      delta_ratio     <= 2'd0;
      delta_direction <= 4'd0;
      delta_vote      <= 16'd0;
      delta_length    <= '0;
    end else if (polar_valid & !hold) begin
      delta_candidate <= polar_candidate;
      delta_ratio     <= polar_ratio;
      delta_direction <= polar_direction;
      delta_vote      <= polar_vote;
      delta_length    <= polar_length;
    end
  end

  // orientation o takes table step (p - o) mod 16
  always_comb begin
    for (int orientation = 0; orientation < 16; orientation++) begin
      turned_vote[orientation]   = delta_vote[4'(delta_direction - 4'(orientation))];
      turned_length[orientation] = delta_length[4'(delta_direction - 4'(orientation))];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_candidate <= 3'd0;
      bank_ratio     <= 2'd0;
      bank_vote      <= '0;
      bank_length    <= '0;
      bank_filled    <= 4'd0;
    end else if (delta_valid & !hold) begin
      bank_candidate <= delta_candidate;
      bank_ratio     <= delta_ratio;
      bank_vote      <= turned_vote;
      bank_length    <= turned_length;
      for (int bank = 0; bank < 4; bank++) begin
        bank_filled[bank] <= |turned_vote[4 * bank +: 4];
      end
    end
  end

  // bank queues; a full queue holds the whole pair pipeline
  assign hold       = bank_valid & (|(bank_filled & queue_full));
  assign queue_push = {4{bank_valid & !hold}} & bank_filled;

  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    rh_axis_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .flush          (flush),
      .push           (queue_push[bank]),
      .push_candidate (bank_candidate),
      .push_ratio     (bank_ratio),
      .push_vote      (bank_vote[bank]),
      .push_length    (bank_length[bank]),
      .full           (queue_full[bank]),
      .busy           (queue_busy[bank]),
      .op_valid       (op_valid[bank]),
      .op_addr        (op_addr[bank]),
      .op_increment   (op_increment[bank])
    );
  end

  assign busy = reading | read_issued | replay_valid | fifo_filled | offset_valid | sum_valid
              | walk_valid | pair_valid | polar_valid | delta_valid | bank_valid | (|queue_busy);

endmodule
