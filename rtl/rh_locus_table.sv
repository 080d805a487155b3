module rh_locus_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  input  logic        write_request,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        table_busy,
  output logic        write_grant,
  output logic [63:0] read_data,
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data
);

  logic [63:0] macro_data;

  // a write waits until earlier hits have read the table and their read data has left the macro output
  assign write_grant = write_request & ~table_busy;

  rh_sram_1p_256x64 u_sram (
    .clk        (clk),
    .enable     (read_en | write_grant),
    .write      (write_grant),
    .addr       (write_grant ? write_addr : read_addr),
    .write_data (write_data),
    .read_data  (macro_data),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert (~(read_en & write_grant))
        else $error("locus table read and write in one cycle");
    end
  end
`endif

endmodule
