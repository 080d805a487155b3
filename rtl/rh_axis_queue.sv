module rh_axis_queue #(
  parameter int DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            flush,
  input  logic            push,
  input  logic [2:0]      push_candidate,
  input  logic [1:0]      push_ratio,
  input  logic [3:0]      push_vote,
  input  logic [3:0][2:0] push_length,
  output logic            full,
  output logic            busy,
  output logic            op_valid,
  output logic [7:0]      op_addr,
  output logic [3:0]      op_increment
);

  localparam int                      POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST         = POINTER_BITS'(DEPTH - 1);

  typedef struct packed {
    logic [2:0]      candidate;
    logic [1:0]      ratio;
    logic [3:0]      vote;
    logic [3:0][2:0] length;
  } item_t;

  item_t [DEPTH-1:0]       items;
  item_t                   head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;
  logic                    filled;
  logic [3:0]              served;
  logic [3:0]              remaining;
  logic [1:0]              first;
  logic [2:0]              first_length;
  logic [3:0]              match;
  logic                    pop;

  // one word op per cycle: the bytes that share the first remaining byte's length
  assign head      = items[read_pointer];
  assign filled    = (fill != '0);
  assign remaining = head.vote & ~served;

  always_comb begin
    first = 2'd0;
    for (int byte_index = 3; byte_index >= 0; byte_index--) begin
      if (remaining[byte_index]) begin
        first = 2'(byte_index);
      end
    end
  end

  assign first_length = head.length[first];

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_match
    assign match[byte_index] = remaining[byte_index] & (head.length[byte_index] == first_length);
  end

  assign pop  = filled & ((remaining & ~match) == 4'd0);
  assign busy = filled | op_valid;

  // storage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      items <= '0;
    end else if (push) begin
      items[write_pointer] <= '{candidate: push_candidate, ratio: push_ratio, vote: push_vote, length: push_length};
    end
  end

  // pointers and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      full          <= 1'b0;
      served        <= 4'd0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      full          <= 1'b0;
      served        <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (push & !pop) begin
        fill <= fill + 1'b1;
        full <= (fill == (POINTER_BITS + 1)'(DEPTH - 1));
      end else if (pop & !push) begin
        fill <= fill - 1'b1;
        full <= 1'b0;
      end
      if (pop) begin
        served <= 4'd0;
      end else if (filled) begin
        served <= served | match;
      end
    end
  end

  // op register towards the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid     <= 1'b0;
      op_addr      <= 8'd0;
      op_increment <= 4'd0;
    end else begin
      op_valid <= filled & !flush;
      if (filled) begin
        op_addr      <= {head.candidate, head.ratio, first_length};
        op_increment <= match;
      end
    end
  end

endmodule
