module rh_argmax (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              sweep,
  output logic              sweep_last,
  input  logic              start,
  input  logic [3:0]        count,
  output logic              busy,
  output logic              take_valid,
  output logic [7:0]        take_addr,
  input  logic [3:0]        data_valid,
  input  logic [3:0][31:0]  data,
  output logic [7:0][3:0]   orientation,
  output logic [7:0][1:0]   ratio,
  output logic [7:0][2:0]   length,
  output logic [7:0][7:0]   votes
);

  logic                 searching;
  logic                 receiving;
  logic [7:0]           address;
  logic [7:0]           last_address;
  logic                 issue;
  logic [2:0]           outstanding;
  logic                 returned;
  logic [7:0]           received;

  // search pipeline
  logic [15:0][7:0]     word_votes;
  logic                 pair_valid;
  logic [7:0]           pair_tag;
  logic [7:0][7:0]      pair_votes;
  logic [7:0]           pair_index;
  logic [3:0][7:0]      quad_votes;
  logic [3:0][1:0]      quad_index;
  logic [1:0][7:0]      octet_votes;
  logic [1:0][2:0]      octet_index;
  logic                 half_valid;
  logic [7:0]           half_tag;
  logic [1:0][7:0]      half_votes;
  logic [1:0][2:0]      half_index;
  logic                 upper_wins;
  logic [7:0]           word_best_votes;
  logic [3:0]           word_best_orientation;
  logic [7:0]           held_votes;
  logic [8:0]           held_bin;
  logic [7:0]           best_votes;
  logic [8:0]           best_bin;
  logic [7:0]           next_votes;
  logic [8:0]           next_bin;

  // take ops: a clear sweep of all 256 words, or the 32 words of every candidate
  assign last_address = {count[2:0] - 3'd1, 5'h1F};
  assign issue        = sweep | searching;
  assign sweep_last   = sweep & (address == 8'hFF);
  assign returned     = &data_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching   <= 1'b0;
      address     <= 8'd0;
      take_valid  <= 1'b0;
      take_addr   <= 8'd0;
      outstanding <= 3'd0;
    end else if (flush) begin
      searching   <= 1'b0;
      address     <= 8'd0;
      take_valid  <= 1'b0;
      outstanding <= 3'd0;
    end else begin
      take_valid <= issue;
      if (issue) begin
        take_addr <= address;
      end
      if (start) begin
        searching <= (count != 4'd0);
        address   <= 8'd0;
      end else if (issue) begin
        if (searching & (address == last_address)) begin
          searching <= 1'b0;
          address   <= 8'd0;
        end else begin
          address <= address + 8'd1;
        end
      end
      if (take_valid & !returned) begin
        outstanding <= outstanding + 3'd1;
      end else if (returned & !take_valid & (outstanding != 3'd0)) begin
        outstanding <= outstanding - 3'd1;
      end
    end
  end

  // every word that returns during a search belongs to it, since the stage waits for the sweep's words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      received  <= 8'd0;
    end else if (flush) begin
      receiving <= 1'b0;
      received  <= 8'd0;
    end else if (start) begin
      receiving <= (count != 4'd0);
      received  <= 8'd0;
    end else if (half_valid & (half_tag == last_address)) begin
      receiving <= 1'b0;
    end else if (receiving & returned) begin
      received <= received + 8'd1;
    end
  end

  // byte b of bank k is orientation 4k + b
  for (genvar bank = 0; bank < 4; bank++) begin : g_word
    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
      assign word_votes[4 * bank + byte_index] = data[bank][8 * byte_index +: 8];
    end
  end

  // maximum of each pair, the lower orientation winning a tie
  // the pair registers load on every cycle of a search, so that the bank's take_valid drives no enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      half_valid <= 1'b0;
    end else if (flush) begin
      pair_valid <= 1'b0;
      half_valid <= 1'b0;
    end else begin
      pair_valid <= receiving & returned;
      half_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_tag   <= 8'd0;
      pair_votes <= '0;
      pair_index <= 8'd0;
    end else if (receiving) begin
      pair_tag <= received;
      for (int pair = 0; pair < 8; pair++) begin
        pair_index[pair] <= word_votes[2 * pair + 1] > word_votes[2 * pair];
        pair_votes[pair] <= (word_votes[2 * pair + 1] > word_votes[2 * pair]) ? word_votes[2 * pair + 1] : word_votes[2 * pair];
      end
    end
  end

  // maximum of each half word
  always_comb begin
    for (int quad = 0; quad < 4; quad++) begin
      if (pair_votes[2 * quad + 1] > pair_votes[2 * quad]) begin
        quad_votes[quad] = pair_votes[2 * quad + 1];
        quad_index[quad] = {1'b1, pair_index[2 * quad + 1]};
      end else begin
        quad_votes[quad] = pair_votes[2 * quad];
        quad_index[quad] = {1'b0, pair_index[2 * quad]};
      end
    end
    for (int octet = 0; octet < 2; octet++) begin
      if (quad_votes[2 * octet + 1] > quad_votes[2 * octet]) begin
        octet_votes[octet] = quad_votes[2 * octet + 1];
        octet_index[octet] = {1'b1, quad_index[2 * octet + 1]};
      end else begin
        octet_votes[octet] = quad_votes[2 * octet];
        octet_index[octet] = {1'b0, quad_index[2 * octet]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_tag   <= 8'd0;
      half_votes <= '0;
      half_index <= '0;
    end else if (pair_valid) begin
      half_tag   <= pair_tag;
      half_votes <= octet_votes;
      half_index <= octet_index;
    end
  end

  // running best over the words of a candidate, in the order ratio, length, orientation
  assign upper_wins            = half_votes[1] > half_votes[0];
  assign word_best_votes       = upper_wins ? half_votes[1] : half_votes[0];
  assign word_best_orientation = upper_wins ? {1'b1, half_index[1]} : {1'b0, half_index[0]};
  assign held_votes            = (half_tag[4:0] == 5'd0) ? 8'd0 : best_votes;
  assign held_bin              = (half_tag[4:0] == 5'd0) ? 9'd0 : best_bin;
  assign next_votes            = (word_best_votes > held_votes) ? word_best_votes : held_votes;
  assign next_bin              = (word_best_votes > held_votes) ? {half_tag[4:0], word_best_orientation} : held_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_votes  <= 8'd0;
      best_bin    <= 9'd0;
      orientation <= '0;
      ratio       <= '0;
      length      <= '0;
      votes       <= '0;
    end else if (half_valid) begin
      best_votes <= next_votes;
      best_bin   <= next_bin;
      if (half_tag[4:0] == 5'h1F) begin
        ratio[half_tag[7:5]]       <= next_bin[8:7];
        length[half_tag[7:5]]      <= next_bin[6:4];
        orientation[half_tag[7:5]] <= next_bin[3:0];
        votes[half_tag[7:5]]       <= next_votes;
      end
    end
  end

  assign busy = searching | receiving | take_valid | (outstanding != 3'd0) | pair_valid | half_valid;

endmodule
