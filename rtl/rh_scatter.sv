module rh_scatter #(
  parameter int VOTE_LANES    = 8,
  parameter int INC_BITS      = 4,
  parameter int QUEUE_DEPTH   = 8,
  parameter int ENQUEUE_WIDTH = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                flush,
  input  logic [VOTE_LANES-1:0]               vote_valid,
  input  logic [VOTE_LANES-1:0][5:0]          vote_row,
  input  logic [VOTE_LANES-1:0][5:0]          vote_column,
  output logic                                advance,
  output logic                                idle,
  input  logic                                take_valid,
  input  logic [7:0]                          take_addr,
  output logic [7:0]                          bank_valid,
  output logic [7:0]                          bank_take,
  output logic [7:0][7:0]                     bank_addr,
  output logic [7:0][1:0][INC_BITS-1:0]       bank_increment
);

  localparam int LANES      = VOTE_LANES;
  localparam int RANK_BITS  = $clog2(LANES);
  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int SUB_DEPTH  = QUEUE_DEPTH / ENQUEUE_WIDTH;
  localparam int SLOT_BITS  = $clog2(ENQUEUE_WIDTH);
  localparam int ENTRY_BITS = $clog2(SUB_DEPTH);
  localparam int LEVEL_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int LIMIT_BITS = SLOT_BITS + 1;
  localparam int OP_BITS    = 8 + 2 * INC_BITS;

  // each bank queue is ENQUEUE_WIDTH interleaved sub-queues, so one group writes each sub-queue at most once
  if ((ENQUEUE_WIDTH < 2) || (SUB_DEPTH < 2) || ((1 << SLOT_BITS) != ENQUEUE_WIDTH) ||
      ((1 << ENTRY_BITS) != SUB_DEPTH) || (SUB_DEPTH * ENQUEUE_WIDTH != QUEUE_DEPTH) ||
      (INC_BITS < COUNT_BITS)) begin : g_bad_parameters
    $error("scatter queue parameters must be powers of two with QUEUE_DEPTH >= 2 x ENQUEUE_WIDTH");
  end

  logic [LANES-1:0][2:0]               vote_bank;
  logic [LANES-1:0][LANES-1:0]         same_word;
  logic [LANES-1:0]                    first_vote;
  logic [LANES-1:0][1:0][INC_BITS-1:0] vote_increment;
  logic [LANES-1:0][RANK_BITS-1:0]     vote_rank;
  logic [7:0][COUNT_BITS-1:0]          vote_count;

  logic [LANES-1:0]                    merged_pending;
  logic [LANES-1:0][2:0]               merged_bank;
  logic [LANES-1:0][7:0]               merged_word;
  logic [LANES-1:0][1:0][INC_BITS-1:0] merged_increment;
  logic [LANES-1:0][RANK_BITS-1:0]     merged_rank;
  logic [7:0][COUNT_BITS-1:0]          merged_count;

  logic [7:0][LEVEL_BITS-1:0]          level;
  logic [7:0][LEVEL_BITS-1:0]          free;
  logic [7:0][LIMIT_BITS-1:0]          limit;
  logic [7:0]                          bank_fits;
  logic [7:0][COUNT_BITS-1:0]          accepted;
  logic [LANES-1:0]                    enqueue;

  logic [7:0][SLOT_BITS-1:0]           tail;
  logic [7:0][SLOT_BITS-1:0]           head;
  logic [7:0][ENQUEUE_WIDTH-1:0][ENTRY_BITS-1:0]              write_pointer;
  logic [7:0][ENQUEUE_WIDTH-1:0][ENTRY_BITS-1:0]              read_pointer;
  logic [7:0][ENQUEUE_WIDTH-1:0][SUB_DEPTH-1:0][OP_BITS-1:0]  entry;
  logic [7:0][ENQUEUE_WIDTH-1:0][SLOT_BITS-1:0]               needed_rank;
  logic [7:0][ENQUEUE_WIDTH-1:0]                              write_enable;
  logic [7:0][ENQUEUE_WIDTH-1:0][OP_BITS-1:0]                 write_data;
  logic [7:0]                          issue;
  logic [7:0][OP_BITS-1:0]             issue_data;

  // bank map and same-word compares
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      vote_bank[i] = rh_pkg::center_bank(vote_row[i], vote_column[i]);
      for (int j = 0; j < LANES; j++) begin
        same_word[i][j] = (vote_row[i] == vote_row[j]) & (vote_column[i][5:4] == vote_column[j][5:4]) & (vote_column[i][2:0] == vote_column[j][2:0]);
      end
    end
  end

  // merge
  // the first vote to a word carries the counts of all votes to that word
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      first_vote[i] = vote_valid[i];
      for (int j = 0; j < i; j++) begin
        if (vote_valid[j] & same_word[i][j]) begin
          first_vote[i] = 1'b0;
        end
      end
    end
    for (int i = 0; i < LANES; i++) begin
      vote_increment[i] = '0;
      for (int k = i; k < LANES; k++) begin
        if (vote_valid[k] & same_word[i][k]) begin
          vote_increment[i][vote_column[k][3]] = vote_increment[i][vote_column[k][3]] + 1'b1;
        end
      end
    end
  end

  // place of each op within its bank
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      vote_rank[i] = '0;
      for (int j = 0; j < i; j++) begin
        if (first_vote[j] & (vote_bank[j] == vote_bank[i])) begin
          vote_rank[i] = vote_rank[i] + 1'b1;
        end
      end
    end
    for (int b = 0; b < 8; b++) begin
      vote_count[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (first_vote[i] & (vote_bank[i] == 3'(b))) begin
          vote_count[b] = vote_count[b] + 1'b1;
        end
      end
    end
  end

  // room in each queue
  // the head leaves in this cycle, so its place counts as free
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      free[b]      = LEVEL_BITS'(QUEUE_DEPTH) - level[b] + LEVEL_BITS'(level[b] != '0);
      limit[b]     = (free[b] >= LEVEL_BITS'(ENQUEUE_WIDTH)) ? LIMIT_BITS'(ENQUEUE_WIDTH) : LIMIT_BITS'(free[b]);
      bank_fits[b] = (32'(merged_count[b]) <= 32'(limit[b]));
      accepted[b]  = bank_fits[b] ? merged_count[b] : COUNT_BITS'(limit[b]);
    end
    for (int i = 0; i < LANES; i++) begin
      enqueue[i] = merged_pending[i] & (32'(merged_rank[i]) < 32'(limit[merged_bank[i]]));
    end
  end

  assign advance = &bank_fits;

  // sub-queue writes
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < ENQUEUE_WIDTH; s++) begin
        needed_rank[b][s]  = SLOT_BITS'(s) - tail[b];
        write_enable[b][s] = 1'b0;
        write_data[b][s]   = '0;
        for (int i = 0; i < LANES; i++) begin
          if (enqueue[i] & (merged_bank[i] == 3'(b)) & (32'(merged_rank[i]) == 32'(needed_rank[b][s]))) begin
            write_enable[b][s] = 1'b1;
            write_data[b][s]   = write_data[b][s] | {merged_word[i], merged_increment[i]};
          end
        end
      end
    end
  end

  // one op a cycle per bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      issue[b]      = (level[b] != '0);
      issue_data[b] = entry[b][head[b]][read_pointer[b][head[b]]];
    end
  end

  assign idle = ~(|merged_pending) & ~(|issue);

  // merged group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_pending   <= '0;
      merged_bank      <= '0;
      merged_word      <= '0;
      merged_increment <= '0;
      merged_rank      <= '0;
      merged_count     <= '0;
    end else if (flush) begin
      merged_pending   <= '0;
      merged_count     <= '0;
    end else if (advance) begin
      merged_pending   <= first_vote;
      merged_increment <= vote_increment;
      merged_rank      <= vote_rank;
      merged_count     <= vote_count;
      for (int i = 0; i < LANES; i++) begin
        merged_bank[i] <= vote_bank[i];
        merged_word[i] <= {vote_row[i], vote_column[i][5:4]};
      end
    end else begin
      merged_pending   <= merged_pending & ~enqueue;
      for (int i = 0; i < LANES; i++) begin
        merged_rank[i] <= merged_rank[i] - RANK_BITS'(limit[merged_bank[i]]);
      end
      for (int b = 0; b < 8; b++) begin
        merged_count[b] <= merged_count[b] - accepted[b];
      end
    end
  end

  // bank queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level         <= '0;
      tail          <= '0;
      head          <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      entry         <= '0;
    end else if (flush) begin
      level         <= '0;
      tail          <= '0;
      head          <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        level[b] <= level[b] + LEVEL_BITS'(accepted[b]) - LEVEL_BITS'(issue[b]);
        tail[b]  <= tail[b] + SLOT_BITS'(accepted[b]);
        for (int s = 0; s < ENQUEUE_WIDTH; s++) begin
          if (write_enable[b][s]) begin
            entry[b][s][write_pointer[b][s]] <= write_data[b][s];
            write_pointer[b][s]              <= write_pointer[b][s] + 1'b1;
          end
        end
        if (issue[b]) begin
          read_pointer[b][head[b]] <= read_pointer[b][head[b]] + 1'b1;
          head[b]                  <= head[b] + 1'b1;
        end
      end
    end
  end

  // op registers beside the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid     <= '0;
      bank_take      <= '0;
      bank_addr      <= '0;
      bank_increment <= '0;
    end else if (flush) begin
      bank_valid     <= '0;
      bank_take      <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_valid[b]     <= take_valid | issue[b];
        bank_take[b]      <= take_valid;
        bank_addr[b]      <= take_valid ? take_addr : issue_data[b][OP_BITS-1 -: 8];
        bank_increment[b] <= issue_data[b][2*INC_BITS-1:0];
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n & ~flush & take_valid) begin
      assert ((issue == '0) & (merged_pending == '0))
        else $error("take op met a queued vote op");
    end
  end
`endif

endmodule
