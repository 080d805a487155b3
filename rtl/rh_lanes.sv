module rh_lanes #(
  parameter int VOTE_LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,
  input  logic                       advance,
  input  logic                       start,
  input  logic [5:0]                 start_row,
  input  logic [5:0]                 start_column,
  output logic                       ready,
  output logic                       credit,
  output logic                       table_busy,
  output logic                       idle,
  output logic                       table_read,
  output logic [7:0]                 table_addr,
  input  logic [63:0]                table_data,
  output logic [VOTE_LANES-1:0]      vote_valid,
  output logic [VOTE_LANES-1:0][5:0] vote_row,
  output logic [VOTE_LANES-1:0][5:0] vote_column
);

  localparam int READS     = 64 / VOTE_LANES;
  localparam int STEP_BITS = $clog2(READS);

  if ((VOTE_LANES != 8) && (VOTE_LANES != 4)) begin : g_bad_lanes
    $error("VOTE_LANES must be 8 or 4");
  end

  logic                 busy;
  logic [STEP_BITS-1:0] step;
  logic [5:0]           hit_row;
  logic [5:0]           hit_column;
  logic                 issue;
  logic                 next_half;

  logic                 read_last;
  logic [5:0]           read_row;
  logic [5:0]           read_column;
  logic                 read_half;
  logic                 data_valid;
  logic [5:0]           data_row;
  logic [5:0]           data_column;
  logic                 data_half;
  logic                 hold_valid;
  logic [63:0]          hold_data;
  logic [5:0]           hold_row;
  logic [5:0]           hold_column;
  logic                 hold_half;

  logic                 item_valid;
  logic [63:0]          item_data;
  logic [5:0]           item_row;
  logic [5:0]           item_column;
  logic                 item_half;

  logic [VOTE_LANES-1:0]      lane_mirror;
  logic [VOTE_LANES-1:0][7:0] lane_offset_column;
  logic [VOTE_LANES-1:0][7:0] lane_offset_row;
  logic [VOTE_LANES-1:0]      lane_valid;
  logic [VOTE_LANES-1:0][9:0] lane_row;
  logic [VOTE_LANES-1:0][9:0] lane_column;

  // table reads, one per cycle while the scatter takes groups
  assign issue      = advance & (start | busy);
  assign ready      = ~busy & advance;
  assign table_read = issue;
  assign table_addr = start ? {start_row[5:3], start_column[5:4], 3'd0} : {hit_row[5:3], hit_column[5:4], step[STEP_BITS-1 -: 3]};
  assign next_half  = (VOTE_LANES == 4) & ~start & step[0];

  // a hit accepted now starts reading right after the last read of the current hit
  assign credit     = ~start & (~busy | (32'(step) + 32'(advance) >= READS - 1));
  assign table_busy = busy | read_last | data_valid;
  assign idle       = ~busy & ~read_last & ~data_valid & ~hold_valid & ~(|vote_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      step       <= '0;
      hit_row    <= '0;
      hit_column <= '0;
    end else if (flush) begin
      busy       <= 1'b0;
    end else if (issue) begin
      if (start) begin
        busy       <= 1'b1;
        step       <= STEP_BITS'(1);
        hit_row    <= start_row;
        hit_column <= start_column;
      end else begin
        busy       <= (step != STEP_BITS'(READS - 1));
        step       <= step + 1'b1;
      end
    end
  end

  // table read data
  // during a stall no read is issued, so the macro keeps its output and the data flop takes the same word again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last   <= 1'b0;
      read_row    <= '0;
      read_column <= '0;
      read_half   <= 1'b0;
      data_valid  <= 1'b0;
      data_row    <= '0;
      data_column <= '0;
      data_half   <= 1'b0;
      hold_valid  <= 1'b0;
      hold_data   <= '0;
      hold_row    <= '0;
      hold_column <= '0;
      hold_half   <= 1'b0;
    end else if (flush) begin
      read_last   <= 1'b0;
      data_valid  <= 1'b0;
      hold_valid  <= 1'b0;
    end else begin
      read_last   <= issue;
      if (issue) begin
        read_row    <= start ? start_row : hit_row;
        read_column <= start ? start_column : hit_column;
        read_half   <= next_half;
      end
      data_row    <= read_row;
      data_column <= read_column;
      data_half   <= read_half;
      data_valid  <= hold_valid ? data_valid : read_last;
      hold_valid  <= ~advance & (hold_valid | data_valid);
      if (~advance & ~hold_valid & data_valid) begin
        hold_data   <= table_data;
        hold_row    <= data_row;
        hold_column <= data_column;
        hold_half   <= data_half;
      end
    end
  end

  // votes
  // lane 2j takes point j and lane 2j+1 its mirror, and four lanes take the four points before their mirrors
  assign item_valid  = hold_valid | data_valid;
  assign item_data   = hold_valid ? hold_data : table_data;
  assign item_row    = hold_valid ? hold_row : data_row;
  assign item_column = hold_valid ? hold_column : data_column;
  assign item_half   = hold_valid ? hold_half : data_half;

  always_comb begin
    for (int l = 0; l < VOTE_LANES; l++) begin
      if (VOTE_LANES == 8) begin
        lane_mirror[l]        = (l % 2) == 1;
        lane_offset_column[l] = item_data[16*(l/2) +: 8];
        lane_offset_row[l]    = item_data[16*(l/2) + 8 +: 8];
      end else begin
        lane_mirror[l]        = item_half;
        lane_offset_column[l] = item_data[16*l +: 8];
        lane_offset_row[l]    = item_data[16*l + 8 +: 8];
      end
      if (lane_mirror[l]) begin
        lane_column[l] = {4'd0, item_column} - {{2{lane_offset_column[l][7]}}, lane_offset_column[l]};
        lane_row[l]    = {4'd0, item_row} - {{2{lane_offset_row[l][7]}}, lane_offset_row[l]};
      end else begin
        lane_column[l] = {4'd0, item_column} + {{2{lane_offset_column[l][7]}}, lane_offset_column[l]};
        lane_row[l]    = {4'd0, item_row} + {{2{lane_offset_row[l][7]}}, lane_offset_row[l]};
      end
      lane_valid[l] = item_valid & (lane_column[l][9:6] == 4'd0) & (lane_row[l][9:6] == 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_valid  <= '0;
      vote_row    <= '0;
      vote_column <= '0;
    end else if (flush) begin
      vote_valid  <= '0;
    end else if (advance) begin
      vote_valid  <= lane_valid;
      for (int l = 0; l < VOTE_LANES; l++) begin
        vote_row[l]    <= lane_row[l][5:0];
        vote_column[l] <= lane_column[l][5:0];
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n & ~flush & start) begin
      assert (ready)
        else $error("hit started while the lanes were busy");
    end
  end
`endif

endmodule
