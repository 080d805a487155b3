module rh_vote_bank #(
  parameter int BYTES    = 2,
  parameter int INC_BITS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           op_valid,
  input  logic                           op_take,
  input  logic [7:0]                     op_addr,
  input  logic [BYTES-1:0][INC_BITS-1:0] op_increment,
  output logic                           take_valid,
  output logic [BYTES*8-1:0]             take_data,
  output logic                           clamp,
  input  logic                           bist_en,
  input  logic                           bist_read,
  input  logic                           bist_write,
  input  logic [7:0]                     bist_addr,
  input  logic                           bist_data,
  output logic [BYTES*8-1:0]             bist_read_data
);

  localparam int WIDTH = BYTES * 8;

  logic                           read_valid;
  logic                           read_take;
  logic [7:0]                     read_addr;
  logic [BYTES-1:0][INC_BITS-1:0] read_increment;

  logic                           add_valid;
  logic                           add_take;
  logic [7:0]                     add_addr;
  logic [BYTES-1:0][INC_BITS-1:0] add_increment;
  logic                           forward_last;
  logic                           forward_older;

  logic [WIDTH-1:0]               macro_data;
  logic [WIDTH-1:0]               read_word;
  logic [WIDTH-1:0]               current_word;
  logic [BYTES-1:0][8:0]          total;
  logic [BYTES-1:0][7:0]          sum;
  logic [BYTES-1:0]               saturated;
  logic [WIDTH-1:0]               write_word;
  logic [WIDTH-1:0]               write_mask;

  logic                           last_valid;
  logic [7:0]                     last_addr;
  logic [WIDTH-1:0]               last_word;
  logic [WIDTH-1:0]               older_word;

  // memory
  if (BYTES == 2) begin : g_narrow
    rh_sram_2p_256x16 u_sram (
      .clk        (clk),
      .read_en    (op_valid),
      .read_addr  (op_addr),
      .read_data  (macro_data),
      .write_en   (add_valid),
      .write_addr (add_addr),
      .write_data (write_word),
      .write_mask (write_mask),
      .bist_en    (bist_en),
      .bist_read  (bist_read),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );
  end else begin : g_wide
    rh_sram_2p_256x32 u_sram (
      .clk        (clk),
      .read_en    (op_valid),
      .read_addr  (op_addr),
      .read_data  (macro_data),
      .write_en   (add_valid),
      .write_addr (add_addr),
      .write_data (write_word),
      .write_mask (write_mask),
      .bist_en    (bist_en),
      .bist_read  (bist_read),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );
  end

  // read and add stages
  // the address compares for forwarding are made while the op waits for its read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      read_take      <= 1'b0;
      read_addr      <= '0;
      read_increment <= '0;
      add_valid      <= 1'b0;
      add_take       <= 1'b0;
      add_addr       <= '0;
      add_increment  <= '0;
      forward_last   <= 1'b0;
      forward_older  <= 1'b0;
      read_word      <= '0;
      last_valid     <= 1'b0;
      last_addr      <= '0;
      last_word      <= '0;
      older_word     <= '0;
    end else begin
      read_valid     <= op_valid;
      read_take      <= op_take;
      read_addr      <= op_addr;
      read_increment <= op_increment;
      add_valid      <= read_valid;
      add_take       <= read_take;
      add_addr       <= read_addr;
      add_increment  <= read_increment;
      forward_last   <= read_valid & add_valid & (read_addr == add_addr);
      forward_older  <= read_valid & last_valid & (read_addr == last_addr);
      read_word      <= macro_data;
      last_valid     <= add_valid;
      last_addr      <= add_addr;
      last_word      <= write_word;
      older_word     <= last_word;
    end
  end

  // forwarded word and saturating add
  // the op one ahead wrote after this read, the op two ahead on the same edge, so both replace the whole word
  assign current_word = forward_last ? last_word : (forward_older ? older_word : read_word);

  always_comb begin
    for (int b = 0; b < BYTES; b++) begin
      total[b]     = {1'b0, current_word[8*b +: 8]} + 9'(add_increment[b]);
      saturated[b] = total[b][8];
      sum[b]       = total[b][8] ? 8'hff : total[b][7:0];
      write_mask[8*b +: 8] = {8{add_take | (add_increment[b] != '0)}};
    end
  end

  assign write_word     = add_take ? '0 : sum;
  assign take_valid     = add_valid & add_take;
  assign take_data      = current_word;
  assign clamp          = add_valid & ~add_take & (|saturated);
  assign bist_read_data = read_word;

`ifndef SYNTHESIS
  // the macro returns undefined data when both ports meet on one address
  logic collision_read;
  logic collision_add;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collision_read <= 1'b0;
      collision_add  <= 1'b0;
    end else begin
      collision_read <= op_valid & add_valid & (op_addr == add_addr) & ~bist_en;
      collision_add  <= collision_read;
      if (add_valid & collision_add) begin
        assert (forward_last | forward_older)
          else $error("vote bank used a read that met a write on address %0d", add_addr);
      end
    end
  end
`endif

endmodule
