module rh_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             hold_output,
  input  logic             load,
  output logic             free,
  input  logic [9:0]       hits,
  input  logic             partial,
  input  logic             overflow,
  input  logic             no_table,
  input  logic [7:0]       number,
  input  logic [3:0]       count,
  input  logic [7:0][5:0]  cand_row,
  input  logic [7:0][5:0]  cand_column,
  input  logic [7:0][7:0]  cand_votes,
  input  logic [7:0][3:0]  orientation,
  input  logic [7:0][1:0]  ratio,
  input  logic [7:0][2:0]  length,
  input  logic [7:0][7:0]  axis_votes,
  output logic             cand_valid,
  output logic [63:0]      cand_data,
  input  logic             cand_ready,
  output logic             output_between
);

  logic             held;
  logic [2:0]       index;
  logic [9:0]       held_hits;
  logic             held_partial;
  logic             held_overflow;
  logic             held_no_table;
  logic [7:0]       held_number;
  logic [3:0]       held_count;
  logic [7:0][5:0]  held_row;
  logic [7:0][5:0]  held_column;
  logic [7:0][7:0]  held_center_votes;
  logic [7:0][3:0]  held_orientation;
  logic [7:0][1:0]  held_ratio;
  logic [7:0][2:0]  held_length;
  logic [7:0][7:0]  held_axis_votes;
  logic             empty;
  logic             last;
  logic [63:0]      word;
  logic             push;
  logic             spare_valid;
  logic [63:0]      spare_data;
  logic             taken;

  assign free = !held;

  // results of one event, kept while its words leave
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_hits         <= 10'd0;
      held_partial      <= 1'b0;
      held_overflow     <= 1'b0;
      held_no_table     <= 1'b0;
      held_number       <= 8'd0;
      held_count        <= 4'd0;
      held_row          <= '0;
      held_column       <= '0;
      held_center_votes <= '0;
      held_orientation  <= '0;
      held_ratio        <= '0;
      held_length       <= '0;
      held_axis_votes   <= '0;
    end else if (load) begin
      held_hits         <= hits;
      held_partial      <= partial;
      held_overflow     <= overflow;
      held_no_table     <= no_table;
      held_number       <= number;
      held_count        <= count;
      held_row          <= cand_row;
      held_column       <= cand_column;
      held_center_votes <= cand_votes;
      held_orientation  <= orientation;
      held_ratio        <= ratio;
      held_length       <= length;
      held_axis_votes   <= axis_votes;
    end
  end

  // candidate word; an event without candidates gives one empty word
  assign empty = (held_count == 4'd0);
  assign last  = empty | ({1'b0, index} == held_count - 4'd1);

  always_comb begin
    word        = 64'd0;
    word[62]    = last;
    word[61]    = empty;
    word[60]    = held_partial;
    word[59]    = held_overflow;
    word[58]    = held_no_table;
    word[54:47] = held_number;
    word[9:0]   = held_hits;
    if (!empty) begin
      word[57:55] = index;
      word[46:41] = held_row[index];
      word[40:35] = held_column[index];
      word[34:27] = held_center_votes[index];
      word[26:23] = held_orientation[index];
      word[22:21] = held_ratio[index];
      word[20:18] = held_length[index];
      word[17:10] = held_axis_votes[index];
    end
  end

  // words enter while the spare entry is free; a new event's first word also waits for hold_output low
  // and an empty buffer, so that it is offered at once
  assign push = held & !spare_valid & ((index != 3'd0) | (!hold_output & !cand_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held  <= 1'b0;
      index <= 3'd0;
    end else if (flush) begin
      held  <= 1'b0;
      index <= 3'd0;
    end else if (load) begin
      held  <= 1'b1;
      index <= 3'd0;
    end else if (push) begin
      held  <= !last;
      index <= last ? 3'd0 : index + 3'd1;
    end
  end

  // two-entry skid buffer, so cand_valid and cand_data come from flip-flops
  assign taken = cand_valid & cand_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (flush) begin
      cand_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!cand_valid | taken) begin
      cand_valid  <= spare_valid | push;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_data  <= 64'd0;
      spare_data <= 64'd0;
    end else if (!cand_valid | taken) begin
      if (spare_valid) begin
        cand_data <= spare_data;
      end else if (push) begin
        cand_data <= word;
      end
    end else if (push) begin
      spare_data <= word;
    end
  end

  // no event has been partly offered
  assign output_between = !cand_valid & !(held & (index != 3'd0));

endmodule
